#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# partition_ir.py: top-level grid drop at the partitions' supply pins
# ----------------------------------------------------------------------------
#
# Usage: partition_ir.py DEF PART_LEF BUMPS PART_LOAD TOP_POWER LIMIT_PCT [IR_DIR]
#
# Solves the static drop of the top's upper grid (the partitions' M6 supply
# pins, M7, M8 and M9) from the bumps to the loads, for VDD and for VSS. Each
# partition draws the load that the top's sign-off configuration gives it
# (macro_mw.hge_part in the generated fragment PART_LOAD),
# spread evenly over the vias that join its M6 pins to the top's M7 straps;
# each of the top's own instances draws its power from the top run's
# instance table (TOP_POWER) at the spine's M5-M6 via nearest to it, where
# its rails' current reaches the M6 straps, and a macro over the M5-M6 vias
# under its outline. The bumps' feed points (the sign-off
# configuration fragment BUMPS) hold the supply. Straps and vias are read from
# the routed DEF, pins from the partition's LEF; sheet and via resistances
# come from the platform's RC settings and the flow's M8 and M9 values.
#
# The drop below M6 (the partition's own grid and the spine's rails) is not
# modelled here: the partition's sign-off run holds its own share. Prints the
# worst drop at the partition pins and over the grid, and exits 1 when either
# exceeds LIMIT_PCT of the supply.
#
# With IR_DIR, the sign-off command's ir folder of the same top run, the model
# is compared with the command where both apply: at the top's own cells in
# the spine, well away from the partitions, whose power the command draws at
# one node each. The model's drop at the nearest M5-M6 via must lie within
# COMPARE_TOLERANCE_MV of the command's drop at the cell; the command's part
# below M6 (the spine's rails, a fraction of a millivolt) is in that allowance.

import re
import sys

import numpy

VDD_VOLTS = 0.7
PLATFORM = "/opt/orfs/flow/platforms/asap7"
LAYERS = ["M6", "M7", "M8", "M9"]
VIA_BELOW = {"M6": None, "M7": "V6", "M8": "V7", "M9": "V8"}
FEED_VIA = ("M5", "M6")

# Comparison with the sign-off command: cells this far from a partition's
# outline are left out, and the drops may differ by this much
COMPARE_KEEPOUT = 20.0
COMPARE_TOLERANCE_MV = 1.0
COMPARE_MEAN_MV = (-1.0, 0.5)
COMPARE_PERCENTILE = 90


def fail(message):
    print("PARTITION IR ERROR: " + message)
    sys.exit(2)


# ----------------------------------------------------------------------------
# Resistances
# ----------------------------------------------------------------------------

def read_resistances(platform, settings):
    """Ohms a square for each layer and ohms a cut for each via layer."""
    widths = {}
    text = open(platform + "/lef/asap7_tech_1x_201209.lef").read()
    for name, body in re.findall(r"\nLAYER (\w+)\n(.*?)\nEND \1", text, re.S):
        match = re.search(r"\n\s*WIDTH ([\d.]+) ;", body)
        if match:
            widths[name] = float(match.group(1))
    per_um = {}
    vias = {}
    for line in open(platform + "/setRC.tcl"):
        match = re.match(r"set_layer_rc -layer (\w+) -resistance ([\d.Ee+-]+)", line)
        if match:
            per_um[match.group(1)] = float(match.group(2))
        match = re.match(r"set_layer_rc -via (\w+) -resistance ([\d.Ee+-]+)", line)
        if match:
            vias[match.group(1)] = float(match.group(2)) * 1000.0
    settings_text = open(settings).read()
    match = re.search(r"set upper_layer_rc\s+\{([^}]*)\}", settings_text)
    if not match:
        fail("no upper_layer_rc in " + settings)
    values = match.group(1).split()
    for index in range(0, len(values), 2):
        per_um[values[index]] = float(values[index + 1])
    sheet = {}
    for layer in LAYERS:
        if layer not in per_um or layer not in widths:
            fail("no resistance or width for " + layer)
        sheet[layer] = per_um[layer] * 1000.0 * widths[layer]
    for via in ("V6", "V7", "V8"):
        if via not in vias:
            fail("no resistance for " + via)
    return sheet, vias


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    via_cuts = {}
    via_section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    if via_section:
        for name, layers, rows, cols in re.findall(
                r"- (\S+) \+ VIARULE \S+ .*?\+ LAYERS (\w+ \w+ \w+) .*?\+ ROWCOL (\d+) (\d+)",
                via_section.group(1)):
            via_cuts[name] = (layers.split(), int(rows) * int(cols))
    parts = []
    for name, x, y, orient in re.findall(r"- (\S+) hge_part \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text):
        parts.append((name, float(x) / units, float(y) / units, orient))
    if not parts:
        fail("no hge_part instance in " + path)
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not section:
        fail("no SPECIALNETS in " + path)
    nets = {}
    for net_text in section.group(1).split("\n    - ")[1:]:
        name = net_text.split()[0]
        stripes = []
        vias = []
        feeds = []
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)",
                net_text):
            if layer not in LAYERS:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = float(width) / units / 2
            xa, xb = sorted([float(x1) / units, float(x2) / units])
            ya, yb = sorted([float(y1) / units, float(y2) / units])
            if xa == xb:
                stripes.append((layer, "v", xa - half, ya, xb + half, yb))
            else:
                stripes.append((layer, "h", xa, ya - half, xb, yb + half))
        for x, y, via in re.findall(r"NEW M\d 0 \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) (\S+)", net_text):
            if via not in via_cuts:
                continue
            (lower, cut, upper), cuts = via_cuts[via]
            if lower in LAYERS and upper in LAYERS:
                vias.append((float(x) / units, float(y) / units, lower, upper, cut, cuts))
            elif (lower, upper) == FEED_VIA:
                feeds.append((float(x) / units, float(y) / units))
        nets[name] = (stripes, vias, feeds)
    return parts, nets


def read_part_pins(path):
    text = open(path).read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for net in ("VDD", "VSS"):
        block = re.search(r"PIN %s\n(.*?)\n  END %s" % (net, net), text, re.S)
        if not block:
            fail("no pin %s in %s" % (net, path))
        rects = []
        layer = None
        for line in block.group(1).splitlines():
            line = line.strip()
            match = re.match(r"LAYER (\w+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s*;", line)
            if match and layer == "M6":
                rects.append(tuple(float(value) for value in match.groups()))
        if not rects:
            fail("no M6 shape on pin %s in %s" % (net, path))
        pins[net] = rects
    return width, height, pins


def place_rect(rect, part, width, height):
    _, x0, y0, orient = part
    x1, y1, x2, y2 = rect
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    return (x0 + x1, y0 + y1, x0 + x2, y0 + y2)


def read_bumps(path, net):
    text = open(path).read()
    block = re.search(r"sources\.%s = \[(.*?)\n\]" % net, text, re.S)
    if not block:
        fail("no sources.%s in %s" % (net, path))
    points = [(float(x), float(y)) for x, y in re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', block.group(1))]
    if not points:
        fail("no M9 point for %s in %s" % (net, path))
    return points


def read_part_load(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("no partition load %s (%s)" % (path, error))
    match = re.search(r"^macro_mw\.hge_part\s*=\s*([\d.]+)\s*$", text, re.M)
    if not match:
        fail("no macro_mw.hge_part in " + path)
    return float(match.group(1))


def read_command_voltages(ir_dir, net, parts, part_size):
    """The command's cell terminals outside the partitions' keep-out, as (x, y, drop)."""
    path = "%s/%s.voltage.csv" % (ir_dir, net)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("no voltage table %s (%s)" % (path, error))
    if not lines or lines[0].split(",") != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
        fail("unexpected header in " + path)
    width, height = part_size
    cells = []
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 6:
            fail("unparsed line in %s: %s" % (path, line))
        x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
        near = any(x0 - COMPARE_KEEPOUT <= x <= x0 + width + COMPARE_KEEPOUT and
                   y0 - COMPARE_KEEPOUT <= y <= y0 + height + COMPARE_KEEPOUT
                   for _, x0, y0, _ in parts)
        if near:
            continue
        drop = VDD_VOLTS - volts if net == "VDD" else volts
        cells.append((x, y, drop))
    if not cells:
        fail("no cell terminal of %s outside the partitions in %s" % (net, path))
    return cells


def macro_size(master):
    """A macro's outline (um) from its LEF in the platform, or None for a standard cell."""
    try:
        text = open("%s/lef/%s.lef" % (PLATFORM, master)).read()
    except OSError:
        return None
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not size:
        fail("no SIZE in the LEF of " + master)
    return float(size.group(1)), float(size.group(2))


def read_top_loads(path, def_path):
    """Each top instance's power (mW) with its origin, and its far corner if it is a macro."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("no instance power table %s (%s)" % (path, error))
    header = lines[0].split("\t") if lines else []
    if "instance" not in header or "cell" not in header or "total_w" not in header:
        fail("unexpected header in " + path)
    name_at = header.index("instance")
    cell_at = header.index("cell")
    total_at = header.index("total_w")
    powers = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            fail("unparsed line in %s: %s" % (path, line))
        if fields[cell_at] != "hge_part" and float(fields[total_at]) > 0.0:
            powers[fields[name_at]] = float(fields[total_at]) * 1000.0
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    loads = []
    placed = set()
    sizes = {}
    for name, master, x, y, orient in re.findall(
            r"\n    - (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        name = name.replace("\\", "")
        if name not in powers:
            continue
        x, y = float(x) / units, float(y) / units
        if master not in sizes:
            sizes[master] = macro_size(master)
        if sizes[master]:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            loads.append((x, y, powers[name], x + width, y + height))
        else:
            loads.append((x, y, powers[name], None, None))
        placed.add(name)
    missing = len(powers) - len(placed)
    if missing:
        fail("%d instances of %s are not placed in %s" % (missing, path, def_path))
    return loads


# ----------------------------------------------------------------------------
# Network
# ----------------------------------------------------------------------------

class Network:
    def __init__(self):
        self.nodes = {}
        self.key_of = []
        self.on_shape = {}
        self.branches = []

    def node(self, shape, position):
        key = (shape, round(position, 4))
        if key not in self.nodes:
            self.nodes[key] = len(self.nodes)
            self.key_of.append(key)
            self.on_shape.setdefault(shape, []).append((position, self.nodes[key]))
        return self.nodes[key]

    def connect(self, first, second, ohms):
        if first != second:
            self.branches.append((first, second, max(ohms, 1e-6)))


def network_position(shapes, network, node):
    shape, position = network.key_of[node]
    layer, direction, x1, y1, x2, y2 = shapes[shape]
    return ((x1 + x2) / 2, position) if direction == "v" else (position, (y1 + y2) / 2)


def containing(shapes, layer, x, y):
    for index, (shape_layer, _, x1, y1, x2, y2) in enumerate(shapes):
        if shape_layer == layer and x1 - 1e-6 <= x <= x2 + 1e-6 and y1 - 1e-6 <= y <= y2 + 1e-6:
            return index
    return None


def position_on(shape, x, y):
    return y if shape[1] == "v" else x


def solve(count, branches, fixed, loads):
    """Node voltages below the supply, by conjugate gradients."""
    free = numpy.ones(count, dtype=bool)
    free[list(fixed)] = False
    index = -numpy.ones(count, dtype=numpy.int64)
    index[free] = numpy.arange(int(free.sum()))
    size = int(free.sum())
    rows, cols, values = [], [], []
    diagonal = numpy.zeros(size)
    for first, second, ohms in branches:
        conductance = 1.0 / ohms
        for a, b in ((first, second), (second, first)):
            if free[a]:
                diagonal[index[a]] += conductance
                if free[b]:
                    rows.append(index[a])
                    cols.append(index[b])
                    values.append(-conductance)
    rows = numpy.array(rows, dtype=numpy.int64)
    cols = numpy.array(cols, dtype=numpy.int64)
    values = numpy.array(values)
    current = numpy.zeros(size)
    for node, amps in loads.items():
        if free[node]:
            current[index[node]] += amps

    def multiply(vector):
        result = diagonal * vector
        numpy.add.at(result, rows, values * vector[cols])
        return result

    drop = numpy.zeros(size)
    residual = current - multiply(drop)
    preconditioned = residual / diagonal
    direction = preconditioned.copy()
    product = residual @ preconditioned
    for _ in range(20000):
        step = multiply(direction)
        alpha = product / (direction @ step)
        drop += alpha * direction
        residual -= alpha * step
        if numpy.linalg.norm(residual) <= 1e-12 * max(1.0, numpy.linalg.norm(current)):
            break
        preconditioned = residual / diagonal
        new_product = residual @ preconditioned
        direction = preconditioned + (new_product / product) * direction
        product = new_product
    else:
        fail("the grid solution did not converge")
    result = numpy.zeros(count)
    result[free] = drop
    return result


def analyse(net, parts, shapes, vias, feeds, part_size, pins, bumps, sheet, via_ohms, part_amps, top_loads):
    network = Network()
    width, height = part_size
    shapes = list(shapes)
    pin_shapes = set()
    part_of_shape = {}
    for part in parts:
        for rect in pins[net]:
            x1, y1, x2, y2 = place_rect(rect, part, width, height)
            direction = "h" if (x2 - x1) >= (y2 - y1) else "v"
            part_of_shape[len(shapes)] = part[0]
            pin_shapes.add(len(shapes))
            shapes.append(("M6", direction, x1, y1, x2, y2))

    # vias join the shapes of two layers where they are placed
    part_vias = {part[0]: [] for part in parts}
    spine_vias = []
    unplaced = 0
    for x, y, lower, upper, cut, cuts in vias:
        below = containing(shapes, lower, x, y)
        above = containing(shapes, upper, x, y)
        if below is None or above is None:
            unplaced += 1
            continue
        first = network.node(below, position_on(shapes[below], x, y))
        second = network.node(above, position_on(shapes[above], x, y))
        network.connect(first, second, via_ohms[cut] / cuts)
        if lower == "M6" and below in part_of_shape:
            part_vias[part_of_shape[below]].append(first)

    # the spine's cells reach the M6 straps through the M5-M6 vias
    for x, y in feeds:
        shape = containing(shapes, "M6", x, y)
        if shape is None or shape in part_of_shape:
            unplaced += 1
            continue
        spine_vias.append(network.node(shape, position_on(shapes[shape], x, y)))

    # bump points on the M9 straps
    fixed = set()
    for x, y in bumps:
        shape = containing(shapes, "M9", x, y)
        if shape is None:
            fail("bump point (%.3f, %.3f) is on no M9 strap of %s" % (x, y, net))
        fixed.add(network.node(shape, position_on(shapes[shape], x, y)))

    # each shape conducts between its nodes
    for shape, points in network.on_shape.items():
        layer, direction, x1, y1, x2, y2 = shapes[shape]
        strap_width = (x2 - x1) if direction == "v" else (y2 - y1)
        points.sort()
        for (first_at, first), (second_at, second) in zip(points, points[1:]):
            network.connect(first, second, sheet[layer] * (second_at - first_at) / strap_width)

    loads = {}
    for part in parts:
        nodes = part_vias[part[0]]
        if not nodes:
            fail("no via reaches the %s pins of %s" % (net, part[0]))
        for node in nodes:
            loads[node] = loads.get(node, 0.0) + part_amps / len(nodes)
    if top_loads:
        if not spine_vias:
            fail("no M5-M6 via of %s in the spine" % net)
        positions = numpy.array([network_position(shapes, network, node) for node in spine_vias])
        cells = []
        for x1, y1, milliwatts, x2, y2 in top_loads:
            inside = [] if x2 is None else numpy.nonzero(
                (positions[:, 0] >= x1) & (positions[:, 0] <= x2) &
                (positions[:, 1] >= y1) & (positions[:, 1] <= y2))[0]
            if len(inside):
                for index in inside:
                    node = spine_vias[int(index)]
                    loads[node] = loads.get(node, 0.0) + milliwatts / len(inside) / 1000.0 / VDD_VOLTS
            else:
                cells.append((x1, y1, milliwatts))
        for start in range(0, len(cells), 2000):
            chunk = numpy.array(cells[start:start + 2000])
            distance = ((chunk[:, 0:1] - positions[None, :, 0]) ** 2 +
                        (chunk[:, 1:2] - positions[None, :, 1]) ** 2)
            for nearest, milliwatts in zip(numpy.argmin(distance, axis=1), chunk[:, 2]):
                node = spine_vias[int(nearest)]
                loads[node] = loads.get(node, 0.0) + milliwatts / 1000.0 / VDD_VOLTS

    drop = solve(len(network.nodes), network.branches, fixed, loads)
    where = {}
    for (shape, position), node in network.nodes.items():
        layer, direction, x1, y1, x2, y2 = shapes[shape]
        if direction == "v":
            where[node] = ((x1 + x2) / 2, position)
        else:
            where[node] = (position, (y1 + y2) / 2)
    worst_part = {}
    for part in parts:
        node = max(part_vias[part[0]], key=lambda candidate: drop[candidate])
        worst_part[part[0]] = (float(drop[node]), where[node])
    spine = [(where[node][0], where[node][1], float(drop[node])) for node in spine_vias]
    return worst_part, float(drop.max()), len(network.nodes), unplaced, spine


def compare(net, cells, spine):
    """The model's drop at the nearest M5-M6 via against the command's at each cell."""
    points = numpy.array([(x, y) for x, y, _ in spine])
    model = numpy.array([drop for _, _, drop in spine])
    differences = []
    for x, y, command_drop in cells:
        nearest = int(numpy.argmin((points[:, 0] - x) ** 2 + (points[:, 1] - y) ** 2))
        differences.append(model[nearest] - command_drop)
    differences = numpy.array(differences) * 1000.0
    spread = numpy.abs(differences)
    mean = float(differences.mean())
    typical = float(numpy.percentile(spread, COMPARE_PERCENTILE))
    command_worst = max(drop for _, _, drop in cells) * 1000.0
    low, high = COMPARE_MEAN_MV
    verdict = "PASS" if low <= mean <= high and typical <= COMPARE_TOLERANCE_MV else "FAIL"
    print("%s %s  model against the command at %d spine cells: mean %+.2f mV (%+.1f to %+.1f), "
          "%d%% within %.2f mV (at most %.1f), worst %.2f mV; command's worst there %.2f mV, "
          "model's worst M5-M6 via %.2f mV"
          % (verdict, net, len(cells), mean, low, high, COMPARE_PERCENTILE, typical,
             COMPARE_TOLERANCE_MV, float(spread.max()), command_worst, float(model.max()) * 1000.0))
    return verdict == "PASS"


def main():
    if len(sys.argv) not in (7, 8):
        print("usage: partition_ir.py DEF PART_LEF BUMPS PART_LOAD TOP_POWER LIMIT_PCT [IR_DIR]")
        sys.exit(2)
    def_path, lef_path, bumps_path, part_load, top_power = sys.argv[1:6]
    limit = float(sys.argv[6])
    ir_dir = sys.argv[7] if len(sys.argv) == 8 else None
    part_mw = read_part_load(part_load)
    top_loads = read_top_loads(top_power, def_path)
    top_mw = sum(load[2] for load in top_loads)
    if part_mw <= 0.0 or top_mw <= 0.0 or limit <= 0.0:
        fail("powers and limit must be positive")
    print("loads: %.1f mW a partition, %.1f mW of the top's own instances" % (part_mw, top_mw))
    sheet, via_ohms = read_resistances(PLATFORM, "flow/top/settings.tcl")
    parts, nets = read_def(def_path)
    width, height, pins = read_part_pins(lef_path)
    status = 0
    for net in ("VDD", "VSS"):
        if net not in nets:
            fail("no special net " + net)
        stripes, vias, feeds = nets[net]
        worst_part, worst, count, unplaced, spine = analyse(
            net, parts, stripes, vias, feeds, (width, height), pins, read_bumps(bumps_path, net),
            sheet, via_ohms, part_mw / 1000.0 / VDD_VOLTS, top_loads)
        for name in sorted(worst_part):
            drop, (x, y) = worst_part[name]
            print("%s %-8s pins  %6.2f mV  %5.2f %%  at (%.1f, %.1f)" % (
                net, name, drop * 1000.0, 100.0 * drop / VDD_VOLTS, x, y))
        pin_worst = max(drop for drop, _ in worst_part.values())
        verdict = "PASS" if max(pin_worst, worst) <= limit / 100.0 * VDD_VOLTS else "FAIL"
        if verdict == "FAIL":
            status = 1
        print("%s %s  worst at partition pins %.2f %%, over the grid %.2f %% (limit %.2f %%), %d nodes, %d vias off the model"
              % (verdict, net, 100.0 * pin_worst / VDD_VOLTS, 100.0 * worst / VDD_VOLTS, limit, count, unplaced))
        if ir_dir and not compare(net, read_command_voltages(ir_dir, net, parts, (width, height)), spine):
            status = 1
    print("PARTITION IR %s" % ("PASS" if status == 0 else "FAIL"))
    sys.exit(status)


if __name__ == "__main__":
    main()
