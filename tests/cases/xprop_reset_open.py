#!/usr/bin/env python3
# Usage: tests/cases/xprop_reset_open.py NETLIST OUT [PORT]
# Ties high the reset of the flip-flop behind PORT in a copy of NETLIST.
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
PASSING_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: xprop_reset_open.py NETLIST OUT [PORT]")
    netlist, out = sys.argv[1], sys.argv[2]
    # The scan_phase register holds its value outside shift, so an unknown
    # start value stays on the port.
    port = sys.argv[3] if len(sys.argv) == 4 else "scan_phase"
    text = open(netlist).read()

    # INSTANCES BY OUTPUT NET
    statements = text.split(";")
    driver = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, pins = match.groups()
        connections = dict(PIN.findall(pins))
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                driver[net] = (index, cell, name.strip(), connections)

    # TRACE BACK FROM THE PORT
    net = port
    for _ in range(64):
        if net not in driver:
            sys.exit(f"FAIL: nothing in {netlist} drives net '{net}' on the way back from {port}")
        index, cell, name, connections = driver[net]
        if "RESET_B" in connections:
            break
        if not PASSING_CELLS.match(cell) or "A" not in connections:
            sys.exit(f"FAIL: {name} ({cell}) drives {net} and is neither a buffer nor a flip-flop with reset")
        net = connections["A"]
    else:
        sys.exit(f"FAIL: no flip-flop within 64 cells of {port}")

    # TIE THE RESET OFF
    reset = connections["RESET_B"]
    if reset.startswith("1'b"):
        sys.exit(f"FAIL: {name} ({cell}) has its reset tied to {reset} already")
    statement, count = re.subn(r"\.RESET_B\(\s*" + re.escape(reset) + r"\s*\)", ".RESET_B(1'b1)", statements[index])
    if count != 1:
        sys.exit(f"FAIL: cannot find the RESET_B connection of {name}")
    statements[index] = statement
    with open(out, "w") as handle:
        handle.write(";".join(statements))
    print(f"xprop_reset_open: reset of {name} ({cell}, was {reset}) tied high; it drives {port}")


if __name__ == "__main__":
    main()
