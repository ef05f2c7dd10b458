#!/usr/bin/env python3
"""Summary of a global-route congestion report (congestion.rpt of the flow).

Usage: congestion_summary.py CONGESTION_RPT [--column-left X]

Prints one line for each over-full gcell (lower-left corner in um, direction,
capacity, usage, overflow, nets), then the totals, and the overflow in tracks
west of the column's west edge, at the channel mouths (within 60 um of the
west edge, either side) and east of them. Exits 1 when the report holds an
entry it cannot read, or none at all while its file is not empty.
"""
import re
import sys


def main():
    args = sys.argv[1:]
    if not args:
        print(__doc__)
        return 2
    path = args[0]
    column_left = 758.7
    if "--column-left" in args:
        column_left = float(args[args.index("--column-left") + 1])
    text = open(path).read()
    blocks = [b for b in text.split("violation type:")[1:]]
    pattern = re.compile(
        r"\s*(\w+) congestion\s*\n\s*srcs:(.*?)\n\s*comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\s*\n"
        r"\s*bbox = \(([\d.]+), ([\d.]+)\)")
    rows = []
    for block in blocks:
        match = pattern.match(block)
        if not match:
            print("FAIL: cannot read the entry '" + block.strip().splitlines()[0] + "'")
            return 1
        direction, nets, capacity, usage, overflow, x, y = match.groups()
        rows.append((float(x), float(y), direction, int(capacity), int(usage), int(overflow), len(nets.split())))
    if not rows and text.strip():
        print("FAIL: no entry could be read in " + path)
        return 1
    print(f"{'x_um':>8} {'y_um':>8} {'direction':<10} {'capacity':>8} {'usage':>5} {'overflow':>8} {'nets':>4}")
    for x, y, direction, capacity, usage, overflow, nets in sorted(rows):
        print(f"{x:8.1f} {y:8.1f} {direction:<10} {capacity:8d} {usage:5d} {overflow:8d} {nets:4d}")
    total = sum(r[5] for r in rows)
    west = sum(r[5] for r in rows if r[0] < column_left - 60.0)
    mouths = sum(r[5] for r in rows if column_left - 60.0 <= r[0] < column_left + 60.0)
    east = total - west - mouths
    print(f"over-full gcells {len(rows)}, overflow {total} tracks: west {west}, mouths {mouths}, column and east {east}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
