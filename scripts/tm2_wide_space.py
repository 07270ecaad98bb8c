#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# tm2_wide_space.py : TopMetal2 space beside a wide line (TM2.bR) on a GDS
# ---------------------------------------------------------------------------
# The kit's rule TM2.bR: TopMetal2 lines at least 5.0 um apart where one of
# them is wider than 5.0 um and they run side by side for more than
# 50.0 um. The kit's KLayout deck (rule_decks/beol/5_25_topmetal2.drc, a
# recommended rule) writes it as a separation between TopMetal2 and its
# wide part, which finds no error on two 40 um lines 4.0 um apart
# (tests/cases/tm2_bad), so this script measures the rule as written:
# every pair of TopMetal2 edges (134/0, merged) less than 5.0 um apart
# with a projection of more than 50.0 um, of which one edge bounds a part
# wider than 5.0 um.
#
#   tm2_wide_space.py GDS [TOPCELL]
#
# Prints each pair found and a last line with the count. Exit 0 with none,
# 1 with any, 2 when the GDS cannot be read or holds no TopMetal2.
import sys

import klayout.db as db

UM = 1000
SPACE = 5 * UM
WIDE = 5 * UM
RUN = 50 * UM


def fail(message):
    print("tm2_wide_space: " + message)
    sys.exit(2)


if len(sys.argv) < 2:
    fail("usage: tm2_wide_space.py GDS [TOPCELL]")
layout = db.Layout()
try:
    layout.read(sys.argv[1])
except RuntimeError as error:
    fail(f"cannot read {sys.argv[1]}: {error}")
if abs(layout.dbu - 0.001) > 1e-9:
    fail(f"database unit {layout.dbu} um, not 0.001 um")
top = layout.cell(sys.argv[2]) if len(sys.argv) > 2 else layout.top_cell()
if top is None:
    fail("no such top cell")
metal = db.Region(top.begin_shapes_rec(layout.layer(134, 0)))
metal.merge()
if metal.is_empty():
    fail("no TopMetal2 (134/0) in the top cell")

wide = metal.sized(-WIDE // 2).sized(WIDE // 2) & metal
pairs = metal.space_check(SPACE, False, db.Metrics.Projection, None, RUN + 1, None)
found = 0
for pair in pairs.each():
    first = db.Edges([pair.first])
    second = db.Edges([pair.second])
    if first.interacting(wide).is_empty() and second.interacting(wide).is_empty():
        continue
    found += 1
    box = pair.bbox()
    length = min(pair.first.length(), pair.second.length()) / UM
    print(f"tm2_wide_space: TM2.bR at ({box.center().x / UM:.2f}, {box.center().y / UM:.2f}), "
          f"{pair.distance() / UM:.3f} um apart over {length:.2f} um: {pair}")
print(f"tm2_wide_space: {sys.argv[1]} ({top.name}), {metal.count()} TopMetal2 polygons, "
      f"{found} pairs closer than 5.0 um beside a line wider than 5.0 um over more than 50.0 um"
      + (" FAIL" if found else " PASS"))
sys.exit(1 if found else 0)
