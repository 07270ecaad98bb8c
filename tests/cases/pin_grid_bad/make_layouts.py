# ---------------------------------------------------------------------------
# make_layouts.py : good and bad layouts for the pin grid check
# ---------------------------------------------------------------------------
# Run by klayout -zz -rd out=FOLDER -r make_layouts.py. Both layouts hold a
# stand-in for a kit SRAM with an off-grid Metal1 pin, which the check must
# leave out. The bad layout also has a Metal1 pin of its own 2 nm off the
# grid.
import klayout.db as db

for name, offset in (("good", 0), ("bad", 2)):
    layout = db.Layout()
    layout.dbu = 0.001
    pin = layout.layer(8, 2)
    sram = layout.create_cell("RM_IHPSG13_1P_STANDIN")
    sram.shapes(pin).insert(db.Box(1003, 0, 2003, 1000))
    top = layout.create_cell("pin_grid_" + name)
    top.insert(db.CellInstArray(sram.cell_index(), db.Trans(db.Point(10000, 10000))))
    top.shapes(pin).insert(db.Box(20000 + offset, 0, 21000 + offset, 1000))
    layout.write(f"{out}/pin_grid_{name}.gds")  # noqa: F821 (set by -rd)
