#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_gds.py : a bad case for scripts/tm2_wide_space.py
# ---------------------------------------------------------------------------
# Writes a GDS (argument 1) whose top cell tm2_bad holds two TopMetal2 bars
# 40 um wide and 200 um long, 4.0 um apart, as release 1.0's grid draws the
# top's supply collectors: TM2.bR (5.0 um beside a line wider than 5.0 um
# over more than 50 um) must fail once. With "wide" as argument 2 the bars
# are 5.0 um apart, and the check must pass.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("tm2_bad")
gap = 5.0 if len(sys.argv) > 2 and sys.argv[2] == "wide" else 4.0
metal = layout.layer(134, 0)
cell.shapes(metal).insert(db.DBox(0.0, 0.0, 200.0, 40.0))
cell.shapes(metal).insert(db.DBox(0.0, 40.0 + gap, 200.0, 80.0 + gap))
layout.write(sys.argv[1])
print(f"make_gds: wrote {sys.argv[1]}, bars {gap} um apart")
