# ---------------------------------------------------------------------------
# check_pin_grid.py : pin shapes on the 5 nm grid outside kit SRAMs
# ---------------------------------------------------------------------------
# Run by klayout -zz -rd gds=FILE -r check_pin_grid.py. The kit's SRAM
# layouts are left out, as black boxes; their own off-grid pin vertices are
# counted and printed, not judged.
import sys

import klayout.db as db

GRID = 5  # nm
PIN_LAYERS = {
    "Metal1": (8, 2), "Metal2": (10, 2), "Metal3": (30, 2), "Metal4": (50, 2),
    "Metal5": (67, 2), "TopMetal1": (126, 2), "TopMetal2": (134, 2),
}
KIT_SRAMS = "RM_IHPSG13_*"

try:
    layout = db.Layout()
    layout.read(gds)  # noqa: F821 (set by -rd)
except Exception as error:  # a file that cannot be read fails the check
    print(f"FAIL pin_grid cannot read the layout: {error}")
    sys.exit(1)
if layout.dbu != 0.001:
    print(f"FAIL pin_grid database unit {layout.dbu} um, 0.001 expected")
    sys.exit(1)
top = layout.top_cell()


def off_grid(layer, inside_srams):
    shapes = top.begin_shapes_rec(layer)
    if inside_srams:
        shapes.unselect_all_cells()
        shapes.select_cells(KIT_SRAMS)
    else:
        shapes.unselect_cells(KIT_SRAMS)
    count = 0
    first = None
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            polygon = shape.polygon.transformed(shapes.trans())
            for point in polygon.each_point_hull():
                if point.x % GRID or point.y % GRID:
                    count += 1
                    first = first or (point.x * layout.dbu, point.y * layout.dbu)
        shapes.next()
    return count, first


pins = 0
failed = 0
for name, (number, datatype) in PIN_LAYERS.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    if not top.begin_shapes_rec(index).at_end():
        pins += 1
    outside, first = off_grid(index, inside_srams=False)
    inside, _ = off_grid(index, inside_srams=True)
    if inside:
        print(f"note pin_grid {name}: {inside} off-grid pin vertices inside the kit's SRAMs (black boxes)")
    if outside:
        print(f"FAIL pin_grid {name}: {outside} pin vertices off the {GRID} nm grid, the first at {first}")
        failed += 1
if not pins:
    print("FAIL pin_grid no pin shapes found")
    sys.exit(1)
if failed:
    sys.exit(1)
print(f"PASS pin_grid every pin vertex outside the kit's SRAMs lies on the {GRID} nm grid")
