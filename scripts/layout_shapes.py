#!/usr/bin/env python3
"""List the shapes of a GDS inside a window, by layer.

Usage: $PYTHON_EXE scripts/layout_shapes.py GDS X0 Y0 X1 Y1 LAYER...

X0 Y0 X1 Y1 is the window in um; each LAYER is one of Metal1 to Metal5,
Via1 to Via4 (the kit's GDS numbers are listed below). For every layer the
shapes that touch the window are printed with their box in um, in the top
cell's coordinates, and the cell that holds them (the top cell for routed
wires, a via cell for a via). A router's marker can be set against the
written layout this way. It stops with an error on an unknown layer or a
layer that the GDS does not hold.
"""
import sys

import klayout.db as kdb

# IHP SG13G2 GDS layer numbers (datatype 0, drawing)
LAYERS = {
    'Metal1': 8, 'Via1': 19, 'Metal2': 10, 'Via2': 29, 'Metal3': 30,
    'Via3': 49, 'Metal4': 50, 'Via4': 66, 'Metal5': 67,
}


def main(argv):
    if len(argv) < 7:
        sys.exit(__doc__)
    gds = argv[1]
    x0, y0, x1, y1 = (float(v) for v in argv[2:6])
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    window = kdb.DBox(x0, y0, x1, y1)
    for name in argv[6:]:
        if name not in LAYERS:
            sys.exit(f'unknown layer {name}')
        index = layout.find_layer(LAYERS[name], 0)
        if index is None:
            sys.exit(f'{gds}: no layer {name} ({LAYERS[name]}/0)')
        shapes = set()
        it = top.begin_shapes_rec_touching(index, window)
        while not it.at_end():
            box = it.shape().dbbox().transformed(it.dtrans())
            shapes.add((round(box.left, 3), round(box.bottom, 3),
                        round(box.right, 3), round(box.top, 3), it.cell().name))
            it.next()
        print(f'{name}: {len(shapes)} shapes touch the window')
        for shape in sorted(shapes):
            print('  %10.3f %10.3f %10.3f %10.3f  %s' % shape)


if __name__ == '__main__':
    main(sys.argv)
