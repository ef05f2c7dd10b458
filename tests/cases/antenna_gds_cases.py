#!/usr/bin/env python3
"""Writes the layouts on which scripts/antenna_gds.py is tried (tests/bad_inputs.sh).

Usage: antenna_gds_cases.py FOLDER

Each layout, top cell antenna_case, has one transistor gate of 0.13 um2 (GatPoly
over Activ) whose poly is contacted on the field and joined through Metal1 and
Via1 to a Metal2 wire of 0.4 um by 300 um (120 um2, a ratio over 900 against
Ant.b's 200). The layouts differ in the diffusion of 1 um2 that drives the net:

- long_wire.gds: none. Ant.b must be marked.
- late_driver.gds: it joins the net only through Via2 and Metal3. On Metal2 the
  gate has no protection, so Ant.b must be marked, although the net has a
  driver (the kit's deck, as it stands, passes this layout).
- early_driver.gds: it joins the Metal2 wire itself. No marker may be left.

Layer numbers are those of the kit's layer table (Activ 1, GatPoly 5, Cont 6,
Metal1 8, Metal2 10, Via1 19, Via2 29, Metal3 30).
"""

import os
import sys

import klayout.db as db

LAYERS = {"Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Metal2": 10, "Via1": 19, "Via2": 29, "Metal3": 30}


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(LAYERS[layer], 0)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def gate_and_wire(cell, layout):
    box(cell, layout, "Activ", 0.0, 0.0, 1.0, 1.0)
    box(cell, layout, "GatPoly", 0.435, -0.3, 0.565, 1.4)
    box(cell, layout, "GatPoly", 0.3, 1.4, 0.7, 2.0)
    box(cell, layout, "Cont", 0.42, 1.62, 0.58, 1.78)
    box(cell, layout, "Metal1", 0.3, 1.5, 0.7, 1.9)
    box(cell, layout, "Via1", 0.41, 1.61, 0.59, 1.79)
    box(cell, layout, "Metal2", 0.3, 1.5, 300.3, 1.9)


def driver(cell, layout):
    box(cell, layout, "Activ", 10.0, 5.0, 11.0, 6.0)
    box(cell, layout, "Cont", 10.42, 5.42, 10.58, 5.58)
    box(cell, layout, "Metal1", 10.3, 5.3, 10.7, 5.7)
    box(cell, layout, "Via1", 10.41, 5.41, 10.59, 5.59)


def write(folder, name, build):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    build(cell, layout)
    layout.write(os.path.join(folder, name))


def long_wire(cell, layout):
    gate_and_wire(cell, layout)


def late_driver(cell, layout):
    gate_and_wire(cell, layout)
    driver(cell, layout)
    box(cell, layout, "Metal2", 10.3, 5.3, 10.7, 5.7)
    box(cell, layout, "Via2", 10.41, 5.41, 10.59, 5.59)
    box(cell, layout, "Metal3", 10.3, 1.5, 10.7, 5.7)
    box(cell, layout, "Via2", 10.41, 1.61, 10.59, 1.79)


def early_driver(cell, layout):
    gate_and_wire(cell, layout)
    driver(cell, layout)
    box(cell, layout, "Metal2", 10.3, 1.5, 10.7, 5.7)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(folder, "long_wire.gds", long_wire)
    write(folder, "late_driver.gds", late_driver)
    write(folder, "early_driver.gds", early_driver)


if __name__ == "__main__":
    main()
