#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_gds.py : a bad case for scripts/antenna_strict.py
# ---------------------------------------------------------------------------
# Writes a GDS (argument 1) whose top cell antenna_bad holds one gate
# (GatPoly 0.5 um over Activ 1.0 um, 0.5 um2) joined through Cont, Metal1
# and Via1 to a 12 by 12 um Metal2 plate (144 um2, a ratio of about 290
# against the bar of 200), with no diffusion on the net. The check must
# fail on it with Ant.b on Metal2 and above. With "diode" as argument 2 a
# 1 um2 Activ region joins the net on Metal1, and the check must pass.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_bad")


def box(layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)
box(ACTIV, 0.0, 0.0, 2.0, 1.0)
box(GATPOLY, 0.75, -0.3, 1.25, 2.0)
box(GATPOLY, 0.6, 1.4, 1.4, 2.2)
box(CONT, 0.92, 1.72, 1.08, 1.88)
box(METAL1, 0.8, 1.6, 1.2, 2.0)
box(VIA1, 0.905, 1.705, 1.095, 1.895)
box(METAL2, -5.0, 1.5, 7.0, 13.5)
if len(sys.argv) > 2 and sys.argv[2] == "diode":
    box(ACTIV, 3.0, 0.0, 4.0, 1.0)
    box(CONT, 3.42, 0.42, 3.58, 0.58)
    box(METAL1, 3.3, 0.3, 3.7, 2.0)
    box(METAL1, 0.8, 1.6, 3.7, 2.0)
layout.write(sys.argv[1])
print(f"make_gds: wrote {sys.argv[1]}")
