# ---------------------------------------------------------------------------
# move_cell.py : layout copy with one standard cell moved by a site
# ---------------------------------------------------------------------------
# Run by klayout -zz -rd gds=GDS -rd copy=GDS -rd moved=GDS -r move_cell.py.
# Both outputs are written by the same writer, so that they differ only in
# the moved cell.
import re
import sys

import klayout.db as db

SITE_WIDTH = 0.48
LOGIC_CELL = re.compile(r"sg13g2_(?!fill|decap)")
ACTIV = (1, 0)
GATPOLY = (5, 0)


def draws(layout, cell, key):
    index = layout.find_layer(*key)
    return index is not None and not cell.bbox(index).empty()


layout = db.Layout()
layout.read(gds)  # noqa: F821 (set by -rd)
top = layout.top_cell()
layout.write(copy)  # noqa: F821

# Cell to move
# The logic cell nearest the middle of the layout is taken, one drawing
# both Activ and GatPoly so that the move must show on base layers. Fill
# and decap cells are left out, because one moved beside its own kind can
# leave the layout as it was.
center = top.bbox().center()
candidates = []
for instance in top.each_inst():
    cell = instance.cell
    if instance.is_regular_array() or not LOGIC_CELL.match(cell.name):
        continue
    if not (draws(layout, cell, ACTIV) and draws(layout, cell, GATPOLY)):
        continue
    candidates.append((instance.bbox().center().distance(center), instance))
if not candidates:
    print(f"move_cell: {gds} places no logic cell in {top.name}")  # noqa: F821
    sys.exit(1)
instance = min(candidates, key=lambda candidate: candidate[0])[1]

before = instance.dcplx_trans
instance.transform(db.Trans(round(SITE_WIDTH / layout.dbu), 0))
layout.write(moved)  # noqa: F821
print(f"move_cell: {instance.cell.name} at {before.disp} um moved east by {SITE_WIDTH} um")
