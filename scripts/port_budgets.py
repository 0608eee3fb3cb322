#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_budgets.py: port budget tables against the constraints
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import subprocess
import sys

TABLE_MARK = ".. port budget table of {level}"
NO_DELAY = "-"
LEADING = ["Group", "Ports", "Dir", "Clock"]

# Each value column of the table: the mode, the corner and the side of the
# delay that the constraints give for it
COLUMNS = (("func", "slow", "max"), ("func", "fast", "min"), ("shift", "slow", "max"))

SESSION = """\
source scripts/measure_views.tcl
catch {{set_thread_count 1}}
read_cell_libraries
read_verilog {netlist}
if {{![link_design {level}]}} {{
  puts "PORT BUDGETS ERROR: {netlist} does not link as {level}"
  exit 2
}}
read_sdc {sdc}
foreach port [get_ports *] {{
  puts "PORT [get_full_name $port] [get_property $port direction]"
}}
write_sdc -no_timestamp {written}
"""


def fail(message):
    print(f"PORT BUDGETS ERROR: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Table in the datasheet
# ----------------------------------------------------------------------------

def expand_ports(text):
    """Port names and patterns (with * or a bit range) of one table cell."""
    ports = []
    for item in re.split(r"[,\s]+", text.replace("`", "").strip()):
        if not item:
            continue
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", item)
        if bus:
            high, low = int(bus.group(2)), int(bus.group(3))
            ports += [f"{bus.group(1)}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        elif re.fullmatch(r"\w+(\[\d+\])?|\w+\*", item):
            ports.append(item)
        else:
            raise ValueError(f"cannot read port '{item}'")
    return ports


def read_table(path, level="hge_part"):
    """Rows of the simple table after the level's mark: group, ports, direction, clock, values."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    mark = TABLE_MARK.format(level=level)
    starts = [index for index, line in enumerate(lines) if line.strip().startswith(mark)]
    if len(starts) != 1:
        fail(f"{path} holds {len(starts)} lines starting '{mark}', expected one")

    borders = []
    index = starts[0] + 1
    while index < len(lines) and len(borders) < 3:
        if re.fullmatch(r"=+( +=+)+", lines[index].strip()):
            borders.append(index)
        elif borders and not lines[index].strip():
            break
        index += 1
    if len(borders) != 3:
        fail(f"no simple table after '{TABLE_MARK}' in {path}")

    # Column spans from the border line
    border = lines[borders[0]]
    spans = [match.span() for match in re.finditer(r"=+", border)]
    header = [border_cell(lines[borders[0] + 1], spans, column) for column in range(len(spans))]
    if header[:len(LEADING)] != LEADING or len(header) < len(LEADING) + len(COLUMNS):
        fail(f"table header in {path} is {header}, expected {LEADING} and {len(COLUMNS)} delay columns")

    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        cells = [border_cell(line, spans, column) for column in range(len(spans))]
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
        else:
            fail(f"table in {path} starts with a continuation line")

    table = []
    for cells in rows:
        group = cells[0].strip("`")
        try:
            ports = expand_ports(cells[1])
        except ValueError as error:
            fail(f"group {group}: {error}")
        direction = {"in": ("input",), "out": ("output",), "both": ("input", "output")}.get(cells[2])
        if direction is None:
            fail(f"group {group}: direction '{cells[2]}' is neither in, out nor both")
        clock = cells[3].strip("`").replace("\\", "")
        values = []
        for text in cells[len(LEADING):len(LEADING) + len(COLUMNS)]:
            text = text.replace("\\", "").replace(",", "").strip()
            if text == NO_DELAY:
                values.append(None)
            elif re.fullmatch(r"-?\d+(\.\d+)?", text):
                values.append(float(text))
            else:
                fail(f"group {group}: '{text}' is no delay")
        table.append({"group": group, "ports": ports, "direction": direction, "clock": clock, "values": values})
    return table


def border_cell(line, spans, column):
    start = spans[column][0]
    end = spans[column + 1][0] if column + 1 < len(spans) else len(line)
    return line[start:end].strip()


# ----------------------------------------------------------------------------
# Delays that the constraints give
# ----------------------------------------------------------------------------

def evaluate(sdc, level, netlist, corner, work, timer):
    """Port directions, {port: {min, max}} and {port: clock} of one constraint file read in the timer."""
    os.makedirs(work, exist_ok=True)
    name = os.path.splitext(os.path.basename(sdc))[0] + "_" + corner
    script = os.path.join(work, name + ".tcl")
    written = os.path.join(work, name + ".sdc")
    log = os.path.join(work, name + ".log")
    if os.path.exists(written):
        os.remove(written)
    with open(script, "w") as handle:
        handle.write(SESSION.format(level=level, netlist=netlist, sdc=sdc, written=written))

    environment = dict(os.environ, CORNER=corner)
    with open(log, "w") as handle:
        status = subprocess.call(timer + [script], stdout=handle, stderr=subprocess.STDOUT, env=environment)
    text = open(log).read()
    if status != 0 or not os.path.exists(written):
        fail(f"the timer failed on {sdc} at {corner} (exit {status}), see {log}")
    for line in text.splitlines():
        if line.startswith(("Error", "PORT BUDGETS ERROR", "MEASURE ERROR")):
            fail(f"{sdc} at {corner}: {line}")

    directions = dict(re.findall(r"^PORT (\S+) (\w+)$", text, re.M))
    if not directions:
        fail(f"the timer listed no port of {level}, see {log}")

    delays = {}
    clocks = {}
    period = None
    for line in open(written):
        clock = re.match(r"create_clock -name (\S+) -period ([\d.]+)", line)
        if clock and clock.group(1) == "clk":
            period = float(clock.group(2))
        match = re.match(r"set_(input|output)_delay (-?[\d.]+) (.*)\[get_ports \{(.*)\}\]\s*$", line)
        if not match:
            continue
        kind, value, options, port = match.groups()
        clock = re.search(r"-clock \[get_clocks \{(\w+)\}\]", options)
        if "-reference_pin" in options or not clock:
            fail(f"{sdc}: {port} has a delay on no clock or on a reference pin: {line.strip()}")
        if clocks.setdefault(port, clock.group(1)) != clock.group(1):
            fail(f"{sdc}: {port} has delays on two clocks")
        if "-rise" in options or "-fall" in options:
            fail(f"{sdc}: {port} has edge-specific delays: {line.strip()}")
        sides = [side for side in ("min", "max") if f"-{side}" in options] or ["min", "max"]
        for side in sides:
            entry = delays.setdefault(port, {})
            if side in entry and entry[side] != float(value):
                fail(f"{sdc}: {port} has two {side} delays, {entry[side]} and {value}")
            entry[side] = float(value)
    if period is None:
        fail(f"{sdc} creates no clock clk")
    return directions, delays, clocks, period


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("hge_part", "hge_top"), default="hge_part")
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", default="build/integration/port_budgets")
    parser.add_argument("--timer", default="sta -no_init -threads 1 -exit")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist} of {args.level}")
    table = read_table(args.doc, args.level)

    evaluated = {}
    directions = None
    for mode, corner, _ in COLUMNS:
        if (mode, corner) in evaluated:
            continue
        sdc = os.path.join(args.constraints, f"{args.level}_{mode}.sdc")
        if not os.path.isfile(sdc):
            fail(f"no constraint file {sdc}")
        found, delays, clocks, period = evaluate(sdc, args.level, args.netlist, corner, args.work,
                                                 args.timer.split())
        if mode == "func" and period != 714:
            fail(f"{sdc} gives clk a period of {period}, not 714 ps: the session's time unit is not ps")
        directions = directions or found
        evaluated[(mode, corner)] = (delays, clocks)

    # Patterns stand for every port they match that no plain name of the table lists.
    errors = []
    named = {port for row in table for port in row["ports"] if "*" not in port}
    for row in table:
        ports = []
        for port in row["ports"]:
            if "*" not in port:
                ports.append(port)
                continue
            matched = [name for name in directions if fnmatch.fnmatchcase(name, port) and name not in named]
            if not matched:
                errors.append(f"group {row['group']}: {port} matches no port of {args.level}")
            ports += sorted(matched)
        row["ports"] = ports

    listed = {}
    for row in table:
        for port in row["ports"]:
            if port in listed:
                errors.append(f"{port} is in groups {listed[port]} and {row['group']}")
            listed[port] = row["group"]
            if port not in directions:
                errors.append(f"group {row['group']}: {args.level} has no port {port}")
            elif directions[port] not in row["direction"]:
                errors.append(f"group {row['group']}: {port} is an {directions[port]}")
    for port in sorted(set(directions) - set(listed)):
        errors.append(f"port {port} is in no group of the table")

    for row in table:
        for (mode, corner, side), wanted in zip(COLUMNS, row["values"]):
            delays, clocks = evaluated[(mode, corner)]
            for port in row["ports"]:
                given = delays.get(port, {}).get(side)
                if given != wanted:
                    shown = NO_DELAY if given is None else f"{given:g}"
                    expected = NO_DELAY if wanted is None else f"{wanted:g}"
                    errors.append(f"group {row['group']}: {port} {mode} {side} delay at {corner} is "
                                  f"{shown} ps in the constraints, {expected} ps in the table")
                    break
                if given is not None and clocks.get(port) != row["clock"]:
                    errors.append(f"group {row['group']}: {port} has its {mode} delay on "
                                  f"{clocks.get(port)}, not {row['clock']}")
                    break

    for row in table:
        values = "  ".join(NO_DELAY if value is None else f"{value:g}" for value in row["values"])
        print(f"{row['group']:16s} {len(row['ports']):4d} ports  {'/'.join(row['direction']):12s}  "
              f"{row['clock']:5s}  {values}")
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        print(f"PORT BUDGETS FAIL: {len(errors)} differences between {args.doc} and the constraints of "
              f"{args.level}")
        sys.exit(1)
    print(f"PORT BUDGETS PASS: {len(table)} groups, {len(listed)} ports of {args.level} agree with the "
          f"constraints")


if __name__ == "__main__":
    main()
