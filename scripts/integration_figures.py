#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# integration_figures.py: measured figures of the integration datasheet
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from port_budgets import read_table  # noqa: E402

CLASSES = ("inside_part", "top_to_part", "part_to_top", "inside_top",
           "port_to_part", "part_to_port", "port_to_top", "top_to_port", "port_to_port", "crossing")

# Checks that may find no path, with the text of their table cell. The
# crossings carry no hold check in the constraints. In functional mode no
# input port reaches a partition register, since the scan inputs end at SI
# pins whose checks are off, and no input port reaches an output port.
EMPTY_CELLS = {
    ("crossing", "hold"): "no check",
    ("port_to_part", "setup"): "no path", ("port_to_part", "hold"): "no path",
    ("port_to_port", "setup"): "no path", ("port_to_port", "hold"): "no path",
}

# The flat-timing report groups the partition ports by bus; each datasheet
# group reads the figures of its bus. Reset and scan have no bus of their own:
# the reset is timed in the top-to-partition class and scan in shift mode.
REPORT_GROUP = {
    "point_request": "pt", "point_record": "pt",
    "kernel_request": "kr", "kernel_row": "kr",
    "configuration": "cfg",
    "sample_credit": "smp", "samples": "smp",
    "status": "st",
}
CLASS_NAMES = {
    "inside_part": "Inside a partition",
    "top_to_part": "Top register to partition register",
    "part_to_top": "Partition register to top register",
    "inside_top": "Top register to top register",
    "port_to_part": "Input port to partition register",
    "part_to_port": "Partition register to output port",
    "port_to_top": "Input port to top register",
    "top_to_port": "Top register to output port",
    "port_to_port": "Input port to output port",
    "crossing": "Clock crossings and reset inputs",
}
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
CORNERS = {"slow": "SS", "fast": "FF"}

TAP_SPREAD_LIMIT_PS = 15
PORT_HOLD_PLAN_PS = 40


class Missing(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Missing(message)


def read_text(path):
    need(os.path.isfile(path), f"{path} is missing")
    text = open(path).read()
    need(text.strip(), f"{path} is empty")
    return text


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Missing(f"{where}: '{text}' is not a number")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Missing(f"{path} is not JSON: {error}")
    need("figures" in report and "verdict" in report, f"{path} has no figures or verdict")
    return report


def figure(report, name, path):
    value = report["figures"].get(name)
    need(isinstance(value, (int, float)), f"{path} has no figure {name}")
    return float(value)


def read_paths(path, corner):
    """{(class, check): (slack, start, end)} and {(group, check): slack}, the worst of each, and the
    (class, check) pairs that the report gives as without a path."""
    classes = {}
    ports = {}
    empty = set()
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        where = f"{path}:{line_number}"
        if not words or words[0] not in ("PATHCLASS", "PORTPATH"):
            continue
        if words[0] == "PATHCLASS":
            need(len(words) == 7, f"{where}: PATHCLASS needs class, corner, check, slack, start and end")
            _, name, line_corner, check, slack, start, end = words
            need(name in CLASSES, f"{where}: unknown path class {name}")
            if slack == "none":
                need((name, check) in EMPTY_CELLS and start == end == "none",
                     f"{where}: no {check} path of class {name}")
                need(line_corner == corner, f"{where}: corner {line_corner} in the {corner} report")
                empty.add((name, check))
                continue
            key, store, value = (name, check), classes, (number(slack, where), start, end)
        else:
            need(len(words) == 5, f"{where}: PORTPATH needs group, corner, check and slack")
            _, name, line_corner, check, slack = words
            key, store, value = (name, check), ports, number(slack, where)
        need(line_corner == corner, f"{where}: corner {line_corner} in the {corner} report")
        need(check in ("setup", "hold"), f"{where}: check {check} is neither setup nor hold")
        old = store.get(key)
        slack_of = (lambda item: item[0]) if store is classes else (lambda item: item)
        if old is None or slack_of(value) < slack_of(old):
            store[key] = value
    return classes, ports, empty


def read_htree(path, corner):
    points = {}
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0] != "HTREE" or words[1:2] == ["REPORT"]:
            continue
        where = f"{path}:{line_number}"
        need(len(words) == 4, f"{where}: HTREE needs point, corner and time")
        _, point, line_corner, value = words
        if point.startswith("tap_u_part"):
            point = point[len("tap_"):]
        need(line_corner == corner, f"{where}: corner {line_corner} in the {corner} report")
        need(point not in points, f"{where}: point {point} given twice")
        points[point] = number(value, where)
    for point in PARTITIONS + ("tap_spread",):
        need(point in points, f"{path} has no HTREE {point} {corner} line")
    return points


def read_clock_targets(path):
    """Insertion delay, its limit and sink, and skew with its limit, at SS."""
    text = read_text(path)
    insertion = re.search(r"^\w+ insertion delay\s+slow max ([\d.]+) ps \(limit ([\d.]+)\) at (\S+),", text, re.M)
    need(insertion, f"{path} has no insertion delay line")
    skew = re.search(r"^\w+ skew\s+slow ([\d.]+) ps \(limit ([\d.]+)\)", text, re.M)
    need(skew, f"{path} has no skew line")
    return (float(insertion.group(1)), float(insertion.group(2)), insertion.group(3),
            float(skew.group(1)), float(skew.group(2)))


def read_ir_limit(path):
    match = re.search(r"^ir_drop_pct\s*=\s*([\d.]+)", read_text(path), re.M)
    need(match, f"{path} has no ir_drop_pct")
    return float(match.group(1))


def read_partition_ir(path):
    text = read_text(path)
    found = {}
    for net in ("VDD", "VSS"):
        match = re.search(r"^\w+ %s\s+worst at partition pins ([\d.]+) %%" % net, text, re.M)
        need(match, f"{path} has no worst {net} line")
        found[net] = float(match.group(1))
    return found


# ----------------------------------------------------------------------------
# Register to pin distances in the routed top level
# ----------------------------------------------------------------------------

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
TRACE_DEPTH = 12


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    need(units, f"{path} has no units")
    scale = float(units.group(1))
    places = {}
    section = text.split("\nCOMPONENTS ", 1)[-1].split("\nEND COMPONENTS", 1)[0]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                             section, re.M):
        places[match.group(1)] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale,
                                  match.group(5))
    ports = {}
    section = text.split("\nPINS ", 1)[-1].split("\nEND PINS", 1)[0]
    for match in re.finditer(r"- (\S+) \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", section, re.S):
        ports[match.group(1)] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    nets = {}
    cells = {}
    section = text.split("\nNETS ", 1)[-1].split("\nEND NETS", 1)[0]
    for block in section.split(";\n"):
        name = re.match(r"\s*- (\S+)", block)
        if not name:
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED")[0])
        nets[name.group(1)] = connections
        for instance, pin in connections:
            cells.setdefault(instance, {}).setdefault(pin, []).append(name.group(1))
    need(places and nets, f"{path} has no placed components or nets")
    return places, ports, nets, cells


def trace(net, forward, layout, depth=0):
    """Registers (or block ports) that launch into or capture from a partition pin's net."""
    places, ports, nets, cells = layout
    found = []
    for instance, pin in nets.get(net, []):
        if instance == "PIN":
            found.append(("port", pin))
            continue
        if instance.startswith("u_part") or (pin in OUTPUT_PINS) == forward:
            continue
        if REGISTER.match(places[instance][0]):
            found.append(("cell", instance))
        elif depth < TRACE_DEPTH:
            for other, other_nets in cells[instance].items():
                if (other in OUTPUT_PINS) != forward:
                    continue
                for other_net in other_nets:
                    if other_net not in ("VDD", "VSS"):
                        found += trace(other_net, forward, layout, depth + 1)
    return found


def pin_offsets(path):
    text = read_text(path)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    need(size, f"{path} has no SIZE")
    offsets = {}
    for match in re.finditer(r"  PIN (\S+)\n.*?RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", text, re.S):
        offsets[match.group(1)] = ((float(match.group(2)) + float(match.group(4))) / 2,
                                   (float(match.group(3)) + float(match.group(5))) / 2)
    return float(size.group(1)), offsets


def pin_distances(def_path, lef_path, rows):
    """{group: (um, from, to)}: the longest Manhattan distance from a top register to a partition pin."""
    layout = read_def(def_path)
    places, ports, nets, cells = layout
    width, offsets = pin_offsets(lef_path)
    worst = {}
    for partition in PARTITIONS:
        need(partition in places, f"{def_path} places no {partition}")
        _, origin_x, origin_y, orientation = places[partition]
        need(orientation in ("N", "FN"), f"{partition} is placed {orientation}, neither N nor FN")
        for row in rows:
            for port in row["ports"]:
                need(port in offsets, f"{lef_path} has no pin {port}")
                x, y = offsets[port]
                pin_x = origin_x + (width - x if orientation == "FN" else x)
                pin_y = origin_y + y
                escaped = re.sub(r"\[(\d+)\]$", r"\\[\1\\]", port)
                for net in cells.get(partition, {}).get(port, []) + cells.get(partition, {}).get(escaped, []):
                    for kind, name in trace(net, row["direction"] == ("output",), layout):
                        if kind == "port":
                            if not row["group"].startswith("scan"):
                                continue
                            where = ports[name]
                        else:
                            where = places[name][1:3]
                        distance = abs(where[0] - pin_x) + abs(where[1] - pin_y)
                        if distance > worst.get(row["group"], (-1,))[0]:
                            worst[row["group"]] = (distance, name.replace("\\", ""), f"{partition}/{port}")
    return worst


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    border = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [border, line(header), border] + [line(row) for row in rows] + [border, ""]


def ps(value):
    return f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--measure", default="build/measure")
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--def", dest="def_file", default="build/signoff/hge_top/layout/final.def")
    parser.add_argument("--part-lef", default="build/hge_part/pnr/hge_part.lef")
    parser.add_argument("--out", default="doc/integration_figures.rst")
    args = parser.parse_args()
    known = subprocess.run(["git", "rev-parse", "--verify", "--quiet", args.commit + "^{commit}"],
                           capture_output=True, text=True)
    if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit) or known.returncode != 0:
        print(f"INTEGRATION FIGURES ERROR: '{args.commit}' is no commit of this repository")
        sys.exit(2)

    try:
        lines = collect(args)
    except Missing as error:
        print(f"INTEGRATION FIGURES ERROR: {error}")
        sys.exit(2)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print(f"wrote {args.out} from run {args.run}, commit {args.commit}")


def collect(args):
    part_path = os.path.join(args.signoff, "hge_part", "report.json")
    top_path = os.path.join(args.signoff, "hge_top", "report.json")
    part = read_report(part_path)
    top = read_report(top_path)
    paths = {corner: read_paths(os.path.join(args.measure, f"flat_paths_{corner}.rpt"), corner)
             for corner in CORNERS}
    htree = {corner: read_htree(os.path.join(args.measure, f"htree_{corner}.rpt"), corner)
             for corner in CORNERS}
    targets_path = os.path.join(args.measure, "clock_targets_func_slow.rpt")
    insertion, insertion_limit, insertion_pin, skew, skew_limit = read_clock_targets(targets_path)
    ir_limit = sum(read_ir_limit(f"signoff/{level}.limits.toml") for level in ("hge_part", "hge_top"))
    ir_path = os.path.join(args.measure, "partition_ir.rpt")
    top_grid_ir = read_partition_ir(ir_path)
    rows = [row for row in read_table(args.doc) if row["group"] != "clock"]
    groups = [row["group"] for row in rows]
    distances = pin_distances(args.def_file, args.part_lef, rows)
    for group in groups:
        need(group in distances, f"no register or port of the top level reaches the {group} pins in {args.def_file}")

    inputs = [part_path, top_path] + \
             [os.path.join(args.measure, f"{kind}_{corner}.rpt") for kind in ("flat_paths", "htree")
              for corner in CORNERS] + [targets_path, ir_path, args.def_file, args.part_lef,
                                       "signoff/hge_part.limits.toml", "signoff/hge_top.limits.toml"]
    lines = [f".. Generated by scripts/integration_figures.py from run {args.run} at commit {args.commit},",
             "   do not edit. Inputs:"] + [f"   {path}" for path in inputs] + [
        "",
        "The figures in this section are generated by ``scripts/integration_figures.py`` from the",
        f"last sign-off run of each level, the top level's being run {args.run} (commit {args.commit}),",
        "and from the flat measurements made on their netlists and parasitics.",
        "",
    ]

    # Level figures
    level_rows = []
    for label, name, scale, form in (
            ("Sign-off verdict", None, None, None),
            ("Die width (um)", "die_width_um", 1, "{:.3f}"),
            ("Die height (um)", "die_height_um", 1, "{:.3f}"),
            ("Die area (um2)", "die_area_um2", 1, "{:,.0f}"),
            ("Setup slack, SS (ps)", "setup_slack_ns", 1000, "{:+.1f}"),
            ("Hold slack, FF (ps)", "hold_slack_ns", 1000, "{:+.1f}"),
            ("Mean ``clk`` latency, SS (ps)", "clock_arrival_clk_func_SS_ns", 1000, "{:.1f}"),
            ("Mean ``clk`` latency, FF (ps)", "clock_arrival_clk_func_FF_ns", 1000, "{:.1f}"),
            ("Power, TT workload (mW)", "power_mw", 1, "{:.1f}"),
            ("SRAM share of power (mW)", "macro_power_mw", 1, "{:.1f}"),
            ("Static IR drop (%)", "ir_drop_pct", 1, "{:.2f}"),
            ("Static IR drop (mV)", "ir_drop_mv", 1, "{:.1f}")):
        if name is None:
            level_rows.append((label, part["verdict"], top["verdict"]))
            continue
        level_rows.append((label, form.format(figure(part, name, part_path) * scale),
                           form.format(figure(top, name, top_path) * scale)))
    level_rows.insert(8, ("Mean ``pclk`` latency, SS (ps)", "",
                          "{:.1f}".format(figure(top, "clock_arrival_pclk_func_SS_ns", top_path) * 1000)))
    lines += ["The sign-off command gives the following figures for each level. The power of the",
              "top level includes the four partitions, and both powers rest on the SRAM models'",
              "Liberty power, so they are estimates.", ""]
    lines += table(("Figure", "hge_part", "hge_top"), level_rows)

    # Clock
    lines += ["The clock figures are given in the following table. Insertion delay and skew are",
              "measured at SS over both levels, the tap arrivals from the ``clk`` pin.", ""]
    clock_rows = [("Insertion delay, most (ps)", f"{insertion:.1f}", f"at most {insertion_limit:g}", "SS"),
                  ("Skew over both levels (ps)", f"{skew:.1f}", f"at most {skew_limit:g}", "SS")]
    for corner, tag in CORNERS.items():
        for partition in PARTITIONS:
            clock_rows.append((f"H-tree tap of ``{partition}`` (ps)", f"{htree[corner][partition]:.1f}",
                               "", tag))
        clock_rows.append(("Spread of the four taps (ps)", f"{htree[corner]['tap_spread']:.1f}",
                           f"at most {TAP_SPREAD_LIMIT_PS}", tag))
    lines += table(("Figure", "Measured", "Limit", "Corner"), clock_rows)
    lines += [f"The latest sink is ``{insertion_pin}``.", ""]

    # Path classes
    class_rows = []
    missing = []
    empty = set()
    for name in CLASSES:
        cells = []
        for corner, check in (("slow", "setup"), ("fast", "hold")):
            path = paths[corner][0].get((name, check))
            if path is not None:
                cells.append(ps(path[0]))
            elif (name, check) in paths[corner][2]:
                cells.append(EMPTY_CELLS[(name, check)])
                empty.add(name)
            else:
                missing.append(f"PATHCLASS {name} {corner} {check}")
        if len(cells) == 2:
            class_rows.append((CLASS_NAMES[name], *cells))
    for group in groups:
        if group not in REPORT_GROUP:
            continue
        for corner, check in (("slow", "setup"), ("fast", "hold")):
            if (REPORT_GROUP[group], check) not in paths[corner][1]:
                missing.append(f"PORTPATH {REPORT_GROUP[group]} {corner} {check}")
    for corner in CORNERS:
        unknown = sorted({group for group, _ in paths[corner][1]} - set(REPORT_GROUP.values()))
        need(not unknown, f"flat_paths_{corner}.rpt names port groups that the datasheet lacks: {unknown}")
    need(not missing, "the flat path reports lack " + ", ".join(missing))

    lines += ["Flat timing of both levels in functional mode gives the worst slack of each class",
              "of path in the following table, setup at SS and hold at FF. Paths between registers",
              "come first, then those that begin or end at a port of the top level.", ""]
    lines += table(("Paths", "Setup SS (ps)", "Hold FF (ps)"), class_rows)
    if "port_to_part" in empty:
        lines += ["No input port reaches a partition register in functional mode. The partitions'",
                  "functional inputs are registered at the top level and the resets are crossings.",
                  "The scan inputs end at SI pins, whose checks the flat timing disables while",
                  "``scan_en`` holds SE at 0, because SI is then not selected.", ""]
    if "port_to_port" in empty:
        lines += ["No input port reaches an output port without a register between them.", ""]
    lines += ["The worst path of each class is the following.", ""]
    worst_rows = []
    for name in CLASSES:
        for corner, check in (("slow", "setup"), ("fast", "hold")):
            if (name, check) not in paths[corner][0]:
                continue
            slack, start, end = paths[corner][0][(name, check)]
            worst_rows.append((f"{name} {check}", f"``{start}``", f"``{end}``"))
    lines += table(("Class", "Startpoint", "Endpoint"), worst_rows)

    # Port paths
    port_rows = []
    short = []
    for group in groups:
        if group not in REPORT_GROUP:
            port_rows.append((f"``{group}``", f"{distances[group][0]:.1f}", "see text", "see text", ""))
            continue
        setup = paths["slow"][1][(REPORT_GROUP[group], "setup")]
        hold = paths["fast"][1][(REPORT_GROUP[group], "hold")]
        port_rows.append((f"``{group}``", f"{distances[group][0]:.1f}", ps(setup), ps(hold),
                          "yes" if hold >= PORT_HOLD_PLAN_PS else "no"))
        if hold < PORT_HOLD_PLAN_PS:
            short.append(group)
    lines += [f"The paths through each port group of the partitions, worst over the four",
              f"instances, have the following slack. The last column tells whether the hold",
              f"slack at FF is at least the planned port hold margin of {PORT_HOLD_PLAN_PS} ps.",
              "Groups of one bus share its figures. The reset is timed in the top-to-partition",
              "class above, and the scan groups in shift mode by the sign-off run.", ""]
    lines += table(("Group", "Distance (um)", "Setup SS (ps)", "Hold FF (ps)", f"Over {PORT_HOLD_PLAN_PS} ps"),
                   port_rows)
    lines += ["The distance is the longest Manhattan distance in the routed top level from a",
              "register of the top level to a pin of the group (for the scan groups, from the",
              "block's port), over the four partitions. It is reached at the following pins.", ""]
    lines += table(("Group", "Top level", "Pin"),
                   [(f"``{group}``", f"``{distances[group][1]}``", f"``{distances[group][2]}``")
                    for group in groups])
    if short:
        lines += ["Hold slack under the planned margin: " + ", ".join(f"``{group}``" for group in short) + ".", ""]

    # IR drop
    part_ir = figure(part, "ir_drop_pct", part_path)
    top_ir = figure(top, "ir_drop_pct", top_path)
    worst_top = max(top_ir, *top_grid_ir.values())
    lines += ["The static drop of each rail adds over the levels as given in the following table.",
              "The top's grid is given twice: by the sign-off command, which joins each partition's",
              "load to the middle of its M6 straps, and by the project's own model of the top grid",
              "at the partitions' supply pins, which spreads that load over all their supply vias.",
              "The sum takes the larger of the top's figures.", ""]
    ir_rows = [("Partition, worst rail (sign-off)", f"{part_ir:.2f}"),
               ("Top level, worst rail (sign-off)", f"{top_ir:.2f}"),
               ("Top grid at the partitions' pins, VDD", f"{top_grid_ir['VDD']:.2f}"),
               ("Top grid at the partitions' pins, VSS", f"{top_grid_ir['VSS']:.2f}"),
               ("Sum of the two levels' worst rails", f"{part_ir + worst_top:.2f}"),
               ("Limit for both levels", f"{ir_limit:.2f}"),
               ("Margin to the limit", f"{ir_limit - part_ir - worst_top:+.2f}")]
    lines += table(("Item", "Drop (% of VDD)"), ir_rows)

    # Throughput at the sink
    lines += ["The top's testbench on RTL gives the following tile intervals at 270 points a tile",
              "for three sinks.", ""]
    sink_rows = []
    for label, name in (("Sink always ready", "bench_tile_interval_cycles"),
                        ("Sink taking 12 beats in every 60 cycles", "bench_slow_sink_interval_cycles"),
                        ("Sink taking one beat in 14 cycles", "bench_sink14_interval_cycles")):
        sink_rows.append((label, f"{figure(top, name, top_path):,.0f}"))
    lines += table(("Sink", "Tile interval (cycles)"), sink_rows)
    return lines


if __name__ == "__main__":
    main()
