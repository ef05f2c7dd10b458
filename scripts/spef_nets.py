#!/usr/bin/env python3
"""Compare the total capacitance of each net between two SPEF files.

Usage: scripts/spef_nets.py BEFORE.spef AFTER.spef [COUNT]

A diagnostic for ECO rounds: it lists the nets whose extracted capacitance grew
the most from one database to the next, with both values in the files' unit.
Nets in only one file, and nets under 5 fF before, are left out and counted.
It stops with an error on a file that has no *D_NET section or no *C_UNIT.
"""
import sys


def load(path):
    names, caps, unit = {}, {}, None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                unit = ' '.join(line.split()[1:3])
            elif line.startswith('*NAME_MAP'):
                in_map = True
            elif in_map and line.startswith('*') and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif in_map and line.strip() and not line.startswith('*'):
                in_map = False
            elif line.startswith('*D_NET'):
                in_map = False
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f'{path}: unreadable line: {line.strip()}')
                caps[names.get(fields[1], fields[1])] = float(fields[2])
    if unit is None or not caps:
        sys.exit(f'{path}: no *C_UNIT or no *D_NET section')
    return unit, caps


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    unit_a, before = load(sys.argv[1])
    unit_b, after = load(sys.argv[2])
    if unit_a != unit_b:
        sys.exit(f'capacitance units differ: {unit_a} and {unit_b}')
    count = int(sys.argv[3]) if len(sys.argv) == 4 else 25
    rows = [(after[n] - c, c, after[n], n) for n, c in before.items() if n in after and c >= 0.005]
    only = len(set(before) ^ set(after))
    rows.sort(reverse=True)
    grew = [r for r in rows if r[0] > 0.001]
    shrank = [r for r in rows if r[0] < -0.001]
    print(f'# capacitance in {unit_a}; {len(rows)} nets in both files from 5 fF up; {only} nets in one file only')
    print(f'# grew by more than 1 fF: {len(grew)} nets, {sum(r[0] for r in grew):.3f} in all;'
          f' shrank: {len(shrank)} nets, {sum(r[0] for r in shrank):.3f}')
    print(f'{"growth":>8} {"before":>8} {"after":>8} net')
    for growth, c_before, c_after, name in rows[:count]:
        print(f'{growth:8.4f} {c_before:8.4f} {c_after:8.4f} {name}')


if __name__ == '__main__':
    main()
