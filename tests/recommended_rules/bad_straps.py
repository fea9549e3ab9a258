"""Writes a GDS that breaks the kit's recommended rule TM2.bR, for a run of
the recommended-rules check that must fail: two TopMetal2 lines 16 um wide
and 200 um long, side by side 4 um apart, where the rule asks 5 um.

  python3 tests/recommended_rules/bad_straps.py OUT.gds
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("bad_straps")
topmetal2 = layout.layer(134, 0)
top.shapes(topmetal2).insert(db.DBox(0.0, 0.0, 200.0, 16.0))
top.shapes(topmetal2).insert(db.DBox(0.0, 20.0, 200.0, 36.0))
layout.write(sys.argv[1])
