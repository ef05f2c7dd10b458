#!/usr/bin/env python3
"""Excerpt of the worst setup and hold path of each mode and corner.

Usage: scripts/path_excerpt.py TIMING_FOLDER TITLE > runs/route_RUN_paths.txt

TIMING_FOLDER is a sign-off run's timing folder (MODE/CORNER/setup.rpt and
hold.rpt). For each report the path of least slack is printed: its header,
the data path from the startpoint on (the launch clock's network left out),
and the clock uncertainty, library time, required time and slack lines.
It stops with an error on a missing report or a path without a slack line.
"""
import os
import re
import sys


def paths(text):
    blocks = re.split(r'(?m)^(?=Startpoint: )', text)
    return [b for b in blocks if b.startswith('Startpoint: ')]


def slack(block, name):
    match = re.search(r'(?m)^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)', block)
    if not match:
        sys.exit(f'{name}: a path without a slack line')
    return float(match.group(1))


def excerpt(block):
    lines = block.rstrip('\n').split('\n')
    start = lines[0].split()[1]
    out, i = [], 0
    while i < len(lines) and not lines[i].startswith('Fanout'):
        if lines[i].strip():
            out.append(lines[i])
        i += 1
    first = next((j for j in range(i, len(lines))
                  if re.search(r'\s' + re.escape(start) + r'(/| \(in\))', lines[j])), None)
    if first is None:
        sys.exit(f'startpoint {start} not found in its path')
    arrival = next(j for j in range(first, len(lines)) if 'data arrival time' in lines[j])
    out.append(lines[i])
    out.extend(lines[first:arrival + 1])
    for line in lines[arrival + 1:]:
        if re.search(r'clock uncertainty|clock reconvergence pessimism|library (setup|hold) time|data required time|slack \(', line):
            out.append(line)
    return '\n'.join(dict.fromkeys(out))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, title = sys.argv[1], sys.argv[2]
    print(title)
    print('Written by scripts/path_excerpt.py from the sign-off run\'s timing reports;'
          ' for each mode and corner the worst setup and hold path, the launch clock network left out.')
    modes = sorted(d for d in os.listdir(folder) if os.path.isdir(os.path.join(folder, d)))
    if not modes:
        sys.exit(f'{folder}: no mode folder')
    for mode in modes:
        for corner in sorted(os.listdir(os.path.join(folder, mode))):
            for kind in ('setup', 'hold'):
                name = os.path.join(folder, mode, corner, kind + '.rpt')
                if not os.path.exists(name):
                    sys.exit(f'{name}: missing')
                blocks = paths(open(name).read())
                if not blocks:
                    print(f'\n== {mode}/{corner} {kind}: no path reported')
                    continue
                worst = min(blocks, key=lambda b: slack(b, name))
                print(f'\n== {mode}/{corner} {kind}, worst of {len(blocks)} paths reported')
                print(excerpt(worst))


if __name__ == '__main__':
    main()
