# ---------------------------------------------------------------------------
# picture.py : resized and removed cells of an ECO 2 level
# ---------------------------------------------------------------------------
# Run by openroad -python with IN_DB, START_DB, ECO_CELLS, TITLE and OUT_PNG
# set. Removed cells are drawn where they stood in the start database.
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb


def fail(message):
    sys.exit(f"eco2_picture: {message}")


paths = {}
for variable in ("IN_DB", "START_DB", "ECO_CELLS", "TITLE", "OUT_PNG"):
    paths[variable] = os.environ.get(variable, "")
    if not paths[variable]:
        fail(f"{variable} is not set")
for variable in ("IN_DB", "START_DB", "ECO_CELLS"):
    if not os.path.isfile(paths[variable]) or os.path.getsize(paths[variable]) == 0:
        fail(f"{variable} {paths[variable]} is missing or empty")

# Changed cells: instance, master before, master after or 'removed'
changes = []
with open(paths["ECO_CELLS"]) as lines:
    header = lines.readline().split()
    if header[:3] != ["instance", "before", "after"]:
        fail(f"{paths['ECO_CELLS']} does not start with its header")
    for line in lines:
        words = line.split()
        if len(words) != 3:
            fail(f"{paths['ECO_CELLS']}: bad line: {line.strip()}")
        changes.append(words)


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return database, chip.getBlock()


database, block = read_block(paths["IN_DB"])
start_database, start_block = read_block(paths["START_DB"])
die = block.getDieArea()
micron = block.getDbUnitsPerMicron()


def kind_of(before, after):
    return "removed" if after == "removed" else "resized"


# Cells by kind, each as its box
boxes = {"resized": [], "removed": [], "buffer": [], "stage": []}
for name, before, after in changes:
    # fill and decap that a wider cell took are not drawn
    if re.match(r"sg13g2_(fill|decap)_", before):
        continue
    if after == "removed":
        inst = start_block.findInst(name)
        if inst is None:
            fail(f"removed cell {name} is not in the start database")
        if block.findInst(name) is not None:
            fail(f"removed cell {name} is still in the database")
    else:
        inst = block.findInst(name)
        if inst is None:
            fail(f"resized cell {name} is not in the database")
        if inst.getMaster().getName() != after:
            fail(f"{name} is {inst.getMaster().getName()}, not {after}")
    if "clock_level" in name:
        kind = "stage" if after == "removed" else "buffer"
    else:
        kind = kind_of(before, after)
    box = inst.getBBox()
    boxes[kind].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
layout = kdb.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("eco2")
styles = [
    ("die",     "#fafafa", "#505050", 0, 1),
    ("macro",   "#d8d8d8", "#707070", 0, 1),
    ("resized", "#1f77b4", "#1f77b4", 0, 0),
    ("buffer",  "#2ca02c", "#2ca02c", 0, 0),
    ("removed", "#d62728", "#d62728", 0, 0),
    ("stage",   "#ff7f0e", "#ff7f0e", 0, 0),
    ("text",    "#202020", "#202020", 0, 0),
]
layers = {name: layout.layer(index + 1, 0) for index, (name, *_) in enumerate(styles)}


def add_box(name, x1, y1, x2, y2):
    top.shapes(layers[name]).insert(kdb.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


def add_text(string, x, y, height):
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(string, layout.dbu, height * layout.dbu / generator.dheight())
    top.shapes(layers["text"]).insert(region.moved(x, y))
    return region.bbox().width()


add_box("die", die.xMin(), die.yMin(), die.xMax(), die.yMax())
for box in macros:
    add_box("macro", box.xMin(), box.yMin(), box.xMax(), box.yMax())

# Cells grown so that each shows at picture scale, removed cells last
scale = max(die.xMax() - die.xMin(), die.yMax() - die.yMin()) / micron
grow = int(max(1.5, scale / 600.0) * micron)
for kind in ("resized", "buffer", "removed", "stage"):
    for x1, y1, x2, y2 in boxes[kind]:
        add_box(kind, x1 - grow, y1 - grow, x2 + grow, y2 + grow)

height = int(scale / 45.0 * micron)
add_text(paths["TITLE"], die.xMin(), die.yMax() + height, int(1.6 * height))
x = die.xMin()
y = die.yMin() - 3 * height
swatch = height
for kind, label in (("resized", "downsized cell"), ("buffer", "resized leveling stage"),
                    ("removed", "removed repair buffer"), ("stage", "removed leveling stage")):
    if not boxes[kind]:
        continue
    add_box(kind, x, y, x + swatch, y + swatch)
    x += swatch + height // 2
    x += add_text(f"{label} ({len(boxes[kind])})", x, y, height) + 2 * height

# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "1")
index = view.show_layout(layout, False)
view.clear_layers()
for name, fill, outline, dither, width in styles:
    properties = klay.LayerProperties()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(outline[1:], 16)
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

frame = top.dbbox().enlarged(12, 12)
width = 1600
image_height = round(width * frame.height() / frame.width())
view.resize(width, image_height)
view.save_image_with_options(paths["OUT_PNG"], width, image_height, 0, 3, 0, frame, False)
print(f"eco2_picture: {paths['OUT_PNG']} {width}x{image_height}, " +
      ", ".join(f"{len(boxes[kind])} {kind}" for kind in ("resized", "buffer", "removed", "stage")))
