#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py: chain table of a scan netlist for the shift bench
# ----------------------------------------------------------------------------

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
SPARE = re.compile(r"^spare_")


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


def split_top_level(text):
    items = []
    depth = 0
    start = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:index])
            start = index + 1
        index += 1
    items.append(text[start:])
    return [item.strip() for item in items if item.strip()]


def expression_bits(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        bits = []
        for item in split_top_level(text[1:-1]):
            bits.extend(expression_bits(item))
        return bits
    part = re.match(r"^(\w+)\[(\d+):(\d+)\]$", text)
    if part:
        high, low = int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return [f"{part.group(1)}[{index}]" for index in range(high, low + step, step)]
    return [net_name(text)]


def connections(text):
    pins = {}
    for item in split_top_level(text):
        match = re.match(r"\.(\w+)\s*\((.*)\)\s*$", item, re.S)
        if match:
            pins[match.group(1)] = expression_bits(match.group(2))
    return pins


def read_netlist(path, top):
    with open(path) as handle:
        source = re.sub(r"//[^\n]*", "", handle.read())
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), source, re.S)
    if not match:
        sys.exit(f"scan_chains: no module {top} in {path}")
    body = match.group(1)

    instances = []
    statement = ""
    for piece in re.split(r"(;)", body):
        if piece != ";":
            statement += piece
            continue
        text = statement.strip()
        statement = ""
        head = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", text, re.S)
        if not head or head.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        instances.append((head.group(1), net_name(head.group(2)), connections(head.group(3))))
    return instances


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def trace(chain, drivers, instances_by_name):
    """Walk back from scan_out[chain] to scan_in[chain]; return flops, inversions, crossings, fault."""
    net = f"scan_out[{chain}]"
    flops = 0
    inversions = 0
    crossings = []
    for _ in range(1_000_000):
        if net == f"scan_in[{chain}]":
            return flops, inversions, crossings, None
        if net.startswith("scan_in["):
            return flops, inversions, crossings, f"reaches {net}"
        if net not in drivers:
            return flops, inversions, crossings, f"net {net} has no driver"
        name, master, pin, bit = drivers[net]
        pins = instances_by_name[name][1]
        if SCAN_FLOP.match(master):
            flops += 1
            inversions += 1
            net = pins["SI"][0]
        elif BUFFER.match(master):
            net = pins["A"][0]
        elif INVERTER.match(master):
            inversions += 1
            net = pins["A"][0]
        elif pin == "scan_out" and "scan_in" in pins:
            # A hardened partition: its own chain is checked at its level, and its
            # stand-in passes scan_in straight to scan_out.
            width = len(pins["scan_in"])
            crossings.append(f"{name}.scan_out[{bit}]")
            net = pins["scan_in"][width - 1 - bit]
        else:
            return flops, inversions, crossings, f"{name} ({master}) drives the chain"
    return flops, inversions, crossings, "no end after a million steps"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("chains", type=int)
    parser.add_argument("output")
    args = parser.parse_args()

    instances = read_netlist(args.netlist, args.top)
    instances_by_name = {name: (master, pins) for master, name, pins in instances}

    drivers = {}
    for master, name, pins in instances:
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS or (pin == "scan_out" and master == "hge_part"):
                for position, net in enumerate(bits):
                    drivers[net] = (name, master, pin, len(bits) - 1 - position)

    # Spare flops stand off the chains by plan, and the spare check holds them there.
    spare_flops = sum(1 for master, name, _ in instances if SCAN_FLOP.match(master) and SPARE.match(name))
    scan_flops = sum(1 for master, name, _ in instances
                     if SCAN_FLOP.match(master) and not SPARE.match(name))
    lengths = []
    inverts = []
    for chain in range(args.chains):
        flops, inversions, crossings, fault = trace(chain, drivers, instances_by_name)
        lengths.append(flops)
        inverts.append(inversions % 2)
        line = f"chain {chain:2d}  flops {flops:5d}  inversions {inversions:5d}"
        if crossings:
            line += "  through " + " ".join(crossings)
        if fault:
            line += f"  BROKEN: {fault}"
        print(line)
    print(f"scan flops {scan_flops}, on chains {sum(lengths)}, spare flops left out {spare_flops}")

    with open(args.output, "w") as handle:
        handle.write(f"// Generated by scripts/scan_chains.py from {args.netlist}\n")
        handle.write(f"localparam int CHAINS = {args.chains};\n")
        handle.write(f"localparam int SCAN_FLOPS = {scan_flops};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
        handle.write("localparam bit CHAIN_INVERTS [CHAINS] = '{%s};\n" % ", ".join(map(str, inverts)))


if __name__ == "__main__":
    main()
