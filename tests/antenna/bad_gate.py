"""Writes a GDS that breaks the antenna rule, for a run of the antenna check
that must fail: one transistor gate (GatPoly over Activ) whose poly reaches,
through a contact, a Metal1 plate of 20 x 20 um with no diode.

  python3 tests/antenna/bad_gate.py OUT.gds
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad_gate")


def box(layer, datatype, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x0, y0, x1, y1))


box(1, 0, 0.0, 0.0, 1.0, 0.5)        # Activ
box(5, 0, 0.435, -0.3, 0.565, 1.2)   # GatPoly, 0.13 um wide across the Activ
box(5, 0, 0.3, 1.0, 0.7, 1.4)        # poly landing for the contact
box(6, 0, 0.42, 1.12, 0.58, 1.28)    # Cont
box(8, 0, 0.0, 1.0, 20.0, 21.0)      # Metal1 plate over the contact
layout.write(sys.argv[1])
