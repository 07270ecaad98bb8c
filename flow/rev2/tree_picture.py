# ---------------------------------------------------------------------------
# tree_picture.py : one level's core_clk tree, or the tree of another input
# port, drawn from its database
# ---------------------------------------------------------------------------
# Run by openroad -python with IN_DB, TITLE and OUT_PNG set, PORT (core_clk
# unless set) and PANELS (1 unless set): the area that the tree covers is
# cut into that many vertical strips, west to east, drawn one above the
# other, so that the top's long band stays readable. From the port through
# buffers and inverters, and for core_clk clock gates, or for another port
# through buffers and delay cells, each net is drawn as a star from its
# driver to its loads, in the colour of the driver's drive strength; the
# other loads are grey dots, macros and partitions grey boxes.
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb


def fail(message):
    sys.exit(f"tree_picture: {message}")


paths = {}
for variable in ("IN_DB", "TITLE", "OUT_PNG"):
    paths[variable] = os.environ.get(variable, "")
    if not paths[variable]:
        fail(f"{variable} is not set")
if not os.path.isfile(paths["IN_DB"]) or os.path.getsize(paths["IN_DB"]) == 0:
    fail(f"IN_DB {paths['IN_DB']} is missing or empty")

database = odb.dbDatabase.create()
odb.read_db(database, paths["IN_DB"])
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    fail(f"{paths['IN_DB']} holds no block")
die = block.getDieArea()
micron = block.getDbUnitsPerMicron()
port_name = os.environ.get("PORT", "") or "core_clk"
port = block.findBTerm(port_name)
if port is None or port.getNet() is None:
    fail(f"no {port_name} port with a net")

if port_name == "core_clk":
    TREE = re.compile(r"^sg13g2_(buf|inv|.*lgcp)")
    SINK = "clock sink"
else:
    TREE = re.compile(r"^sg13g2_(buf|dlygate)")
    SINK = "load"


def kind_of(master):
    if "lgcp" in master:
        return "gate"
    match = re.search(r"_(\d+)$", master)
    drive = int(match.group(1)) if match else 1
    return {1: "d1", 2: "d2", 4: "d4", 8: "d8"}.get(drive, "d16")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


stars = {kind: [] for kind in ("d1", "d2", "d4", "d8", "d16", "gate")}
cells = {kind: 0 for kind in stars}
sinks = []
root = port.getBBox()
queue = [(port.getNet(), ((root.xMin() + root.xMax()) // 2, (root.yMin() + root.yMax()) // 2), "d16")]
seen = set()
while queue:
    net, origin, kind = queue.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    for iterm in net.getITerms():
        if not iterm.isInputSignal() or iterm.getMTerm().getName() == "GATE":
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        point = centre(inst)
        stars[kind].append((origin, point))
        if TREE.match(master):
            cell_kind = kind_of(master)
            cells[cell_kind] += 1
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    queue.append((output.getNet(), point, cell_kind))
        elif not inst.getMaster().isBlock() and not master.startswith("sg13g2_antenna"):
            sinks.append(point)
if not sum(cells.values()):
    fail(f"no tree cell below {port_name}")

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
layout = kdb.Layout()
layout.dbu = 1.0 / micron
content = layout.create_cell("content")
top = layout.create_cell("tree")
styles = [
    ("die",  "#fafafa", "#505050"),
    ("macro", "#e4e4e4", "#909090"),
    ("sink", "#b0b0b0", "#b0b0b0"),
    ("d1",   "#8fd18f", "#8fd18f"),
    ("d2",   "#2ca02c", "#2ca02c"),
    ("d4",   "#1f77b4", "#1f77b4"),
    ("d8",   "#ff7f0e", "#ff7f0e"),
    ("d16",  "#d62728", "#d62728"),
    ("gate", "#9467bd", "#9467bd"),
    ("text", "#202020", "#202020"),
]
layers = {name: layout.layer(index + 1, 0) for index, (name, *_) in enumerate(styles)}
scale = max(die.xMax() - die.xMin(), die.yMax() - die.yMin()) / micron


def add_box(name, x1, y1, x2, y2, cell=None):
    (cell or content).shapes(layers[name]).insert(kdb.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


add_box("die", die.xMin(), die.yMin(), die.xMax(), die.yMax())
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        add_box("macro", box.xMin(), box.yMin(), box.xMax(), box.yMax())
dot = int(max(1.0, scale / 900.0) * micron)
for x, y in sinks:
    add_box("sink", x - dot, y - dot, x + dot, y + dot)
width = int(max(0.8, scale / 1200.0) * micron)
for kind in ("d1", "d2", "d4", "d8", "d16", "gate"):
    for (x1, y1), (x2, y2) in stars[kind]:
        # drawn as an L, as the wires run
        content.shapes(layers[kind]).insert(kdb.Path([kdb.Point(x1, y1), kdb.Point(x2, y1), kdb.Point(x2, y2)], width))

# The area the tree covers, cut into panels placed one above the other
panels = int(os.environ.get("PANELS", "1") or "1")
points = sinks + [point for kind in stars for pair in stars[kind] for point in pair]
if panels == 1:
    area = kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax())
else:
    margin = int(10 * micron)
    area = kdb.Box(min(x for x, _ in points) - margin, min(y for _, y in points) - margin,
                   max(x for x, _ in points) + margin, max(y for _, y in points) + margin)
strip = (area.right - area.left + panels - 1) // panels
gap = max(area.height() // 6, int(5 * micron))
for index in range(panels):
    cut = kdb.Box(area.left + index * strip, area.bottom, area.left + (index + 1) * strip, area.top)
    shift = kdb.Trans(-index * strip, -index * (area.height() + gap))
    for name in layers:
        region = kdb.Region(content.begin_shapes_rec(layers[name])) & kdb.Region(cut)
        top.shapes(layers[name]).insert(region.transformed(shift))
left = area.left
right = area.left + strip
bottom = area.bottom - (panels - 1) * (area.height() + gap)
height = int((right - left) / micron / 40.0 * micron)
generator_top = area.top


def add_label(string, x, y, size):
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(string, layout.dbu, size * layout.dbu / generator.dheight())
    top.shapes(layers["text"]).insert(region.moved(x, y))


title = paths["TITLE"] + (f", {panels} strips from west to east" if panels > 1 else "")
add_label(title, left, generator_top + height, int(min(1.2 * height, 1.25 * (right - left) / len(title))))
# The legend in rows of three, under the die
labels = [(kind, f"{label} ({cells[kind]})") for kind, label in
          (("d1", "drive 1"), ("d2", "drive 2"), ("d4", "drive 4"), ("d8", "drive 8"), ("d16", "drive 16"),
           ("gate", "clock gate")) if cells[kind]] + [("sink", f"{SINK} ({len(sinks)})")]
column = (right - left) // 3
for index, (kind, label) in enumerate(labels):
    x = left + (index % 3) * column
    y = bottom - (3 + 2 * (index // 3)) * height
    add_box(kind, x, y, x + height, y + height, top)
    add_label(label, x + height + height // 2, y, height)

# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------
layout.delete_cell(content.cell_index())
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "1")
index = view.show_layout(layout, False)
view.clear_layers()
for name, fill, outline in styles:
    properties = klay.LayerProperties()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(outline[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

frame = top.dbbox().enlarged(12, 12)
image_width = 1800
image_height = round(image_width * frame.height() / frame.width())
view.resize(image_width, image_height)
view.save_image_with_options(paths["OUT_PNG"], image_width, image_height, 0, 3, 0, frame, False)
print(f"tree_picture: {paths['OUT_PNG']} {image_width}x{image_height}, " +
      ", ".join(f"{cells[kind]} {kind}" for kind in cells) + f", {len(sinks)} sinks")
