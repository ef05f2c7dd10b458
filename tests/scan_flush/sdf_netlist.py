#!/usr/bin/env python3
"""Rewrite a flat netlist and its SDF into a form that Icarus Verilog annotates.

The installed Icarus Verilog looks up every SDF CELL and every INTERCONNECT port
by a linear search of its scope, so on a flat netlist of about 38,000 instances
the annotation alone runs for hours. It also cannot annotate an INTERCONNECT
between two pins that lie in different modules ("Could not insert intermodpath"),
and splits port paths at escaped dots. This script therefore:

- renames every escaped instance to a plain identifier;
- puts a delay cell (sdf_wire) in front of every cell input that the SDF gives an
  INTERCONNECT delay, and writes that delay as the cell's IOPATH;
- groups the standard cells, in netlist order, into modules of PART_SIZE instances,
  so that each lookup searches a few hundred items;
- drops the SDF's COND entries (which Icarus does not support) and its TIMINGCHECK
  entries (which it ignores), and the wires to antenna diodes, which the netlist
  leaves out, to macro pins and to output ports, and the macros' own delays, since
  Icarus does not parse an IOPATH to a bus bit. The macros are not clocked in shift.

Every dropped wire is counted in the summary line.
"""

import argparse
import re
import sys
from collections import defaultdict

PART_SIZE = 256
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE_START = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s+\((.*)$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
NET = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?")
PLAIN = re.compile(r"[^A-Za-z0-9_]")
MODULE = re.compile(r"^\s*module\s+(\w+)")
DIRECTION = re.compile(r"^\s*(input|output|inout)\b(?:\s*\[[^]]*\])?\s*([^;]*);")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def sdf_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_port(path):
    position = None
    index = 0
    while index < len(path):
        if path[index] == "\\":
            index += 2
            continue
        if path[index] == "/":
            position = index
        index += 1
    if position is None:
        return None, path
    return sdf_unescape(path[:position]), path[position + 1:]


def read_directions(files):
    directions = {}
    module = None
    for name in files:
        with open(name) as source:
            for line in source:
                match = MODULE.match(line)
                if match:
                    module = match.group(1)
                    directions.setdefault(module, {})
                    continue
                match = DIRECTION.match(line)
                if match and module:
                    for pin in match.group(2).split(","):
                        pin = pin.strip()
                        if pin:
                            directions[module][pin] = match.group(1)
    return directions


def local_name(net):
    """Name of a net inside a part: a top-level bus bit becomes an escaped identifier."""
    if net.startswith("\\"):
        return net
    if "[" in net:
        return "\\" + net
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("sdf")
    parser.add_argument("antennas")
    parser.add_argument("out_netlist")
    parser.add_argument("out_sdf")
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()
    directions = read_directions(arguments.models)

    # FLAT NETLIST
    header = []
    instances = []   # [cell, name, {pin: expression}]
    with open(arguments.netlist) as source:
        text = source.read()
    body_start = None
    statements = text.split(";")
    position = 0
    for statement in statements:
        stripped = statement.strip()
        first = stripped.split(None, 1)[0] if stripped else ""
        if first in ("module", "input", "output", "inout", "wire") or not stripped:
            if first != "wire":
                header.append(stripped)
            continue
        if first == "endmodule":
            break
        match = INSTANCE_START.match(stripped.replace("\n", " "))
        if not match:
            fail(f"cannot read the netlist statement '{stripped[:80]}'")
        cell, name = match.group(1), match.group(2)
        if cell not in directions:
            fail(f"no model gives the pins of {cell}")
        pins = {}
        for pin, expression in CONNECTION.findall(stripped.replace("\n", " ")):
            pins[pin] = expression.strip()
        instances.append([cell, name[1:].rstrip() if name.startswith("\\") else name, pins])
    if not instances:
        fail(f"no instances in {arguments.netlist}")

    # PLAIN INSTANCE NAMES
    taken = {instance[1] for instance in instances if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance[1])}
    plain = {}
    for instance in instances:
        name = instance[1]
        if name in taken and name not in plain:
            plain[name] = name
            continue
        candidate = PLAIN.sub("_", name)
        if not re.match(r"[A-Za-z_]", candidate):
            candidate = "i_" + candidate
        base = candidate
        suffix = 1
        while candidate in taken:
            candidate = f"{base}_{suffix}"
            suffix += 1
        taken.add(candidate)
        plain[name] = candidate

    # PARTS
    macros = {index for index, instance in enumerate(instances) if instance[0].startswith("RM_")}
    part_of = {}
    cells = [index for index in range(len(instances)) if index not in macros]
    for order, index in enumerate(cells):
        part_of[index] = order // PART_SIZE
    by_name = {instance[1]: index for index, instance in enumerate(instances)}

    # WIRES
    with open(arguments.antennas) as source:
        antennas = {line.strip() for line in source if line.strip()}
    wires = []   # (part, source net, wire net, rise, fall)
    dropped = defaultdict(int)
    cell_blocks = []
    interconnect = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) (\([^)]*\)) (\([^)]*\))\)\s*$")
    with open(arguments.sdf) as source:
        sdf_lines = source.read().rstrip().split("\n")
    if sdf_lines[-1].strip() != ")":
        fail(f"{arguments.sdf} does not end its DELAYFILE")
    sdf_lines.pop()
    for line in sdf_lines:
        match = interconnect.match(line)
        if not match:
            continue
        load, pin = split_port(match.group(2))
        if load is None:
            dropped["to output ports"] += 1
            continue
        if load in antennas:
            dropped["to antenna diodes"] += 1
            continue
        if load not in by_name:
            fail(f"the SDF names {load}, which is not in the netlist")
        index = by_name[load]
        if index in macros:
            dropped["to macro pins"] += 1
            continue
        pins = instances[index][2]
        if pin not in pins:
            fail(f"{load} has no pin {pin} in the netlist")
        net = pins[pin]
        wire = f"sdf_wire_net_{len(wires)}"
        pins[pin] = wire
        wires.append((part_of[index], net, wire, match.group(3), match.group(4)))

    # NET USE BY PART
    top_ports = set()
    for statement in header:
        match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
        if match:
            top_ports.add(match.group(5))
    drivers = {}
    users = defaultdict(set)
    for index, instance in enumerate(instances):
        part = part_of.get(index, "top")
        for pin, expression in instance[2].items():
            for net in NET.findall(expression):
                users[net].add(part)
                if directions[instance[0]].get(pin) == "output":
                    drivers[net] = part
    for part, net, wire, _, _ in wires:
        users[net].add(part)
        users[wire].add(part)
        drivers[wire] = part

    def is_top_port(net):
        return net.split("[")[0] in top_ports

    # WRITE NETLIST
    parts = defaultdict(list)
    for index in cells:
        parts[part_of[index]].append(index)
    wires_by_part = defaultdict(list)
    for wire in wires:
        wires_by_part[wire[0]].append(wire)
    with open(arguments.out_netlist, "w") as target:
        target.write("`timescale 1ns / 1ps\n\n")
        target.write("module sdf_wire (input A, output X);\n  buf (X, A);\n  specify\n    (A => X) = (0.0, 0.0);\n  endspecify\nendmodule\n\n")
        part_ports = {}
        for part in sorted(parts):
            nets = set()
            for index in parts[part]:
                for expression in instances[index][2].values():
                    nets.update(NET.findall(expression))
            for _, net, wire, _, _ in wires_by_part[part]:
                nets.add(net)
                nets.add(wire)
            ports = sorted(net for net in nets if is_top_port(net) or len(users[net]) > 1)
            part_ports[part] = ports
            target.write(f"module sdf_part_{part} (\n")
            target.write(",\n".join(f"  {local_name(net)} " for net in ports) + ");\n")
            for net in ports:
                direction = "output" if drivers.get(net) == part else "input"
                target.write(f"  {direction} {local_name(net)} ;\n")
            for net in sorted(nets - set(ports)):
                target.write(f"  wire {local_name(net)} ;\n")
            for index in parts[part]:
                cell, name, pins = instances[index]
                connections = ", ".join(f".{pin}({local_name(expression) if expression else ''} )"
                                        for pin, expression in pins.items())
                target.write(f"  {cell} {plain[name]} ({connections});\n")
            for number, (_, net, wire, _, _) in enumerate(wires_by_part[part]):
                target.write(f"  sdf_wire {wire}_cell (.A({local_name(net)} ), .X({wire} ));\n")
            target.write("endmodule\n\n")

        target.write(";\n".join(header) + ";\n")
        top_nets = set()
        for part, ports in part_ports.items():
            top_nets.update(net for net in ports if not is_top_port(net))
        for index in macros:
            for expression in instances[index][2].values():
                top_nets.update(net for net in NET.findall(expression) if not is_top_port(net))
        for net in sorted(top_nets):
            target.write(f"  wire {net} ;\n")
        for part in sorted(parts):
            connections = ", ".join(f".{local_name(net)} ({net} )" for net in part_ports[part])
            target.write(f"  sdf_part_{part} part_{part} ({connections});\n")
        for index in macros:
            cell, name, pins = instances[index]
            connections = ", ".join(f".{pin}({expression} )" for pin, expression in pins.items())
            target.write(f"  {cell} {plain[name]} ({connections});\n")
        target.write("endmodule\n")

    # WRITE SDF
    cell_start = re.compile(r"^ \(CELL\s*$")
    kept = 0
    macro_cells = 0
    with open(arguments.out_sdf, "w") as target:
        index = 0
        while index < len(sdf_lines) and not cell_start.match(sdf_lines[index]):
            # The operating point is written as min::max, which Icarus rejects without a typical value
            if not re.match(r"^\s*\((VOLTAGE|PROCESS|TEMPERATURE) ", sdf_lines[index]):
                target.write(sdf_lines[index] + "\n")
            index += 1
        block = []
        blocks = []
        for line in sdf_lines[index:]:
            if cell_start.match(line) and block:
                blocks.append(block)
                block = []
            block.append(line)
        blocks.append(block)
        for block in blocks:
            celltype = None
            instance = None
            for line in block[:4]:
                match = re.match(r'^\s*\(CELLTYPE "([^"]+)"\)', line)
                if match:
                    celltype = match.group(1)
                match = re.match(r"^\s*\(INSTANCE ?(\S*)\)", line)
                if match:
                    instance = match.group(1)
            if celltype is None or instance is None:
                continue
            if instance == "":
                continue   # the top cell: its INTERCONNECT entries are the wires above
            name = sdf_unescape(instance)
            if name not in by_name:
                fail(f"the SDF gives delays of {name}, which is not in the netlist")
            cell_index = by_name[name]
            if cell_index in macros:
                macro_cells += 1   # Icarus does not parse IOPATH to a bus bit
                continue
            path = f"part_{part_of[cell_index]}/{plain[name]}"
            target.write(f' (CELL\n  (CELLTYPE "{celltype}")\n  (INSTANCE {path})\n')
            skip_next = False
            in_check = False
            depth = 0
            for line in block[3:]:
                stripped = line.strip()
                if in_check:
                    depth += line.count("(") - line.count(")")
                    if depth <= 0:
                        in_check = False
                    continue
                if stripped.startswith("(TIMINGCHECK"):
                    in_check = True
                    depth = line.count("(") - line.count(")")
                    continue
                if skip_next:
                    skip_next = False
                    continue
                if stripped.startswith("(COND"):
                    if not re.search(r"\(IOPATH", line):
                        skip_next = True
                    continue
                target.write(line + "\n")
            kept += 1
        if target.tell() and not blocks:
            fail("the SDF holds no cells")
        for part, net, wire, rise, fall in wires:
            target.write(f' (CELL\n  (CELLTYPE "sdf_wire")\n  (INSTANCE part_{part}/{wire}_cell)\n'
                         f"  (DELAY\n   (ABSOLUTE\n    (IOPATH A X {rise} {fall})\n   )\n  )\n )\n")
        target.write(")\n")
    if kept == 0 or not wires:
        fail(f"the SDF gives {kept} cells and {len(wires)} wires")
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(dropped.items()))
    print(f"sdf_netlist: {len(instances)} instances in {len(parts)} parts, {kept} cells with delays, "
          f"{len(wires)} wire delays as cells; dropped: {macro_cells} macro cells, wires {summary or 'none'}")


if __name__ == "__main__":
    main()
