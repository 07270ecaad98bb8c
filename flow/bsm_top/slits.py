# ---------------------------------------------------------------------------
# slits.py : TopMetal2 slits in the top's wide supply collectors
# ---------------------------------------------------------------------------
# Run by klayout -zz -rd gds=FILE -r slits.py. The file is rewritten in place
# with the slits in its top cell, and the run fails when a rule that the
# slits must meet is left unmet.
import sys

import klayout.db as db

UM = 1000

# IHP SG13G2 layers
TOPMETAL2      = (134, 0)
TOPMETAL2_SLIT = (134, 24)
TOPVIA2        = (133, 0)
TOPMETAL2_TEXT = (134, 25)

# Slit rules (Slt.a, Slt.b, Slt.c, Slt.f, Slt.h4, Slt.i)
SLIT_LENGTH     = 18 * UM
SLIT_HEIGHT     = 4 * UM
ROW_OFFSET      = 8 * UM
SLIT_GAP        = 8 * UM
MIN_SLIT_LENGTH = 4 * UM
VIA_CLEARANCE   = 1.5 * UM
LABEL_CLEARANCE = 2 * UM
ENCLOSURE       = 1 * UM
MAX_WIDTH       = 30 * UM
PLATE           = 35 * UM
MIN_SLIT_DENSITY = 0.06


def fail(message):
    print("slits: " + message)
    sys.exit(1)


layout = db.Layout()
layout.read(gds)  # noqa: F821 (set by -rd)
top = layout.top_cell()
metal_layer = layout.layer(*TOPMETAL2)
slit_layer = layout.layer(*TOPMETAL2_SLIT)
metal = db.Region(top.begin_shapes_rec(metal_layer)).merged()
vias = db.Region(top.begin_shapes_rec(layout.layer(*TOPVIA2))).merged()
if metal.is_empty():
    fail("no TopMetal2 in " + gds)  # noqa: F821

# Collectors
# Every stretch of TopMetal2 wider than 30 um is a collector running east to
# west. Two rows of slits run 8 um either side of its middle, clear of the
# TopVia2 arrays that join it to the TopMetal1 straps below and of the
# labels on its centre line.
wide = metal.sized(-MAX_WIDTH // 2).sized(MAX_WIDTH // 2)
keep_out = vias.sized(int(VIA_CLEARANCE))

# The taps' labels sit at the middle of their pins, on the collector's
# centre line: a label over a slit lands on no metal, and LVS then finds
# the port on no net.
labels = db.Region()
texts = top.begin_shapes_rec(layout.layer(*TOPMETAL2_TEXT))
while not texts.at_end():
    if texts.shape().is_text():
        position = texts.trans() * texts.shape().text_pos
        labels.insert(db.Box(position.x - LABEL_CLEARANCE, position.y - LABEL_CLEARANCE,
                             position.x + LABEL_CLEARANCE, position.y + LABEL_CLEARANCE))
    texts.next()
if labels.is_empty():
    fail("no TopMetal2 label found")
keep_out += labels
slits = db.Region()
for polygon in wide.each():
    box = polygon.bbox()
    center_y = (box.bottom + box.top) // 2
    reach = db.Box(box.left - MAX_WIDTH, box.bottom - MAX_WIDTH, box.right + MAX_WIDTH, box.top + MAX_WIDTH)
    band = db.Region()
    for row_y in (center_y - ROW_OFFSET, center_y + ROW_OFFSET):
        band.insert(db.Box(box.left, row_y - SLIT_HEIGHT // 2, box.right, row_y + SLIT_HEIGHT // 2))
    band &= (metal & db.Region(reach)).sized(-ENCLOSURE)
    band -= keep_out & db.Region(reach)
    for piece in band.merged().each():
        if not piece.is_box():
            continue
        piece_box = piece.bbox()
        x = piece_box.left
        while piece_box.right - x >= MIN_SLIT_LENGTH:
            right = min(x + SLIT_LENGTH, piece_box.right)
            slits.insert(db.Box(x, piece_box.bottom, right, piece_box.top))
            x = right + SLIT_GAP
slits.merge()
if slits.is_empty():
    fail("no slit placed")

# Checks
# Slt.c as the kit's deck measures it: the metal between slits, shrunk by
# 15 um in two steps, must vanish.
rest = (metal - slits).sized(-3 * UM).sized(-12 * UM).sized(15 * UM)
if not rest.is_empty():
    boxes = ", ".join(str(polygon.bbox()) for polygon in list(rest.each())[:5])
    fail(f"{rest.count()} places still wider than 30 um without a slit: {boxes}")
if not (slits & vias.sized(int(VIA_CLEARANCE) - 1)).is_empty():
    fail("a slit lies within 1.5 um of TopVia2")
if not (slits & labels).is_empty():
    fail("a slit lies under a label")

# Slt.i: 6% of slit in every plate over 35 um square
plates = metal.sized(-PLATE // 2).sized(PLATE // 2)
lowest = 1.0
for plate in plates.each():
    plate_region = db.Region(plate)
    density = (slits & plate_region).area() / plate_region.area()
    lowest = min(lowest, density)
    if density < MIN_SLIT_DENSITY:
        fail(f"slit density {100 * density:.2f}% in the plate at {plate.bbox()}")

top.shapes(slit_layer).insert(slits)
layout.write(gds)  # noqa: F821
print(f"slits: {slits.count()} TopMetal2 slits in {wide.count()} collectors, "
      f"lowest slit density {100 * lowest:.2f}%")
