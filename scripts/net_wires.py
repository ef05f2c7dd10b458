#!/usr/bin/env python3
"""List the routed wire of one net in an OpenROAD database.

Usage: openroad -no_splash -threads 1 -python scripts/net_wires.py ODB NET [X0 Y0 X1 Y1]

NET is the net's name as the database holds it (with its backslashes).
Each path of the wire is printed with its layer and points in um, each via
with its name; with a window in um, only the paths with a point inside it.
It stops with an error on a net that is missing or has no wire.
"""
import sys

import odb


def main(argv):
    if len(argv) not in (3, 7):
        sys.exit(__doc__)
    db = odb.dbDatabase.create()
    odb.read_db(db, argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    net = block.findNet(argv[2])
    if net is None:
        sys.exit(f'net {argv[2]} not found')
    wire = net.getWire()
    if wire is None:
        sys.exit(f'net {argv[2]} has no wire')
    window = None
    if len(argv) == 7:
        window = [float(v) * dbu for v in argv[3:7]]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = []
    current = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            current = {'layer': decoder.getLayer().getName(), 'points': [], 'vias': []}
            paths.append(current)
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            current['points'].append(decoder.getPoint()[:2])
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            current['vias'].append(decoder.getTechVia().getName())
        elif opcode == odb.dbWireDecoder.VIA:
            current['vias'].append(decoder.getVia().getName())
        elif opcode == odb.dbWireDecoder.RECT:
            current['vias'].append('patch')
    shown = 0
    for path in paths:
        if window and not any(window[0] <= x <= window[2] and window[1] <= y <= window[3]
                              for x, y in path['points']):
            continue
        shown += 1
        points = ' '.join('(%.3f %.3f)' % (x / dbu, y / dbu) for x, y in path['points'])
        print(f"{path['layer']:<9} {points} {' '.join(path['vias'])}".rstrip())
    print(f'{shown} of {len(paths)} paths of {net.getName()}')


if __name__ == '__main__':
    main(sys.argv)
