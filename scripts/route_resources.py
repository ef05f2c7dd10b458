#!/usr/bin/env python3
"""Check of the global router's resource table (GRT-0053) in a flow log.

Usage: route_resources.py LOG

The router prints, for each routing layer, the tracks that the layer offers
(original) and those left after the obstructions and the adjustments of
flow/global_route.tcl (derated). Adjustments only take tracks away, so a layer
with more derated than original tracks shows capacities that wrapped round,
which hides overflow. Prints every table's rows and exits 1 when a layer has
more derated than original tracks, when a row of a table cannot be read, or
when the log holds no table.
"""
import re
import sys

ROW = re.compile(r"^(\S+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+(-?[\d.]+)%\s*$")


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    lines = open(sys.argv[1]).read().splitlines()
    tables = 0
    failed = False
    index = 0
    while index < len(lines):
        if "GRT-0053" not in lines[index]:
            index += 1
            continue
        tables += 1
        # header (two lines), a rule, the layer rows, a closing rule
        index += 1
        while index < len(lines) and not lines[index].startswith("-----"):
            index += 1
        index += 1
        rows = 0
        while index < len(lines) and not lines[index].startswith("-----"):
            match = ROW.match(lines[index].strip())
            if not match:
                print(f"FAIL: table {tables}: cannot read the row '{lines[index]}'")
                return 1
            layer, direction, original, derated, reduction = match.groups()
            verdict = "ok"
            if int(derated) > int(original):
                verdict = "FAIL: more tracks than the layer has"
                failed = True
            print(f"table {tables} {layer:8s} {direction:10s} original {original:>9s} derated {derated:>9s} ({reduction}%) {verdict}")
            rows += 1
            index += 1
        if rows == 0:
            print(f"FAIL: table {tables} has no layer rows")
            return 1
    if tables == 0:
        print(f"FAIL: no resource table (GRT-0053) in {sys.argv[1]}")
        return 1
    if failed:
        print("FAIL: a layer has more derated than original tracks; its capacities wrapped round")
        return 1
    print(f"PASS: {tables} resource tables, no layer above its tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
