# ---------------------------------------------------------------------------
# picture.py : ECO cells and new wiring of the partition
# ---------------------------------------------------------------------------
# Run by openroad -python with IN_DB, ECO_NETS, ECO_ROUTE_DEF, SPARE_USED
# and OUT_PNG set. The new wiring is read from the routed DEF, because the
# database also holds the old wires of the branched nets.
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb


def fail(message):
    sys.exit(f"eco_picture: {message}")


# Inputs
paths = {}
for variable in ("IN_DB", "ECO_NETS", "ECO_ROUTE_DEF", "SPARE_USED", "OUT_PNG"):
    paths[variable] = os.environ.get(variable, "")
    if not paths[variable]:
        fail(f"{variable} is not set")
for variable in ("IN_DB", "ECO_NETS", "ECO_ROUTE_DEF", "SPARE_USED"):
    if not os.path.isfile(paths[variable]) or os.path.getsize(paths[variable]) == 0:
        fail(f"{variable} {paths[variable]} is missing or empty")


# Words of one Tcl list, as lindex reads them
def tcl_words(line):
    words = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        if line[index] == "{":
            depth, end = 1, index + 1
            while end < len(line) and depth:
                if line[end] == "\\":
                    end += 1
                elif line[end] == "{":
                    depth += 1
                elif line[end] == "}":
                    depth -= 1
                end += 1
            if depth:
                raise ValueError(f"open brace in: {line}")
            words.append(line[index + 1:end - 1])
            index = end
            continue
        quoted = line[index] == '"'
        end = index + 1 if quoted else index
        word = []
        while end < len(line) and (line[end] != '"' if quoted else not line[end].isspace()):
            if line[end] == "\\" and end + 1 < len(line):
                end += 1
            word.append(line[end])
            end += 1
        words.append("".join(word))
        index = end + 1 if quoted else end
    return words


# ECO nets and their lanes
# A net of an existing name takes the lane of its bus bit (entry[k] is on lane k div 5).
eco_nets = {}
with open(paths["ECO_NETS"]) as lines:
    for line in lines:
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        try:
            words = tcl_words(line.strip())
        except ValueError as error:
            fail(f"{paths['ECO_NETS']}: {error}")
        if len(words) < 2 or words[1] not in ("route", "branch", "trimmed"):
            fail(f"{paths['ECO_NETS']}: bad line: {line.strip()}")
        eco_nets[words[0]] = words[1]
if not eco_nets:
    fail(f"{paths['ECO_NETS']} lists no net")

lane_count = 7
net_lanes = {}
for name in eco_nets:
    new_net = re.match(r"eco1_lane(\d+)_", name)
    bus_bit = re.match(r".*?\\?\[(\d+)\\?\]$", name)
    if re.match(r"spare_\d+_(low|high)$", name):
        net_lanes[name] = "tie"
        continue
    if new_net:
        lane = int(new_net.group(1))
    elif bus_bit:
        lane = int(bus_bit.group(1)) // 5
    else:
        fail(f"no lane for net {name}")
    if lane >= lane_count:
        fail(f"net {name} is on lane {lane}, lanes run 0 to {lane_count - 1}")
    net_lanes[name] = f"lane{lane}"

used_names = []
with open(paths["SPARE_USED"]) as lines:
    for line in lines:
        line = line.split("#", 1)[0].split()
        if line:
            used_names.append(line[0])
if not used_names:
    fail(f"{paths['SPARE_USED']} lists no cell")

# Database
database = odb.dbDatabase.create()
odb.read_db(database, paths["IN_DB"])
chip = database.getChip()
block = chip.getBlock() if chip else None
if block is None:
    fail(f"{paths['IN_DB']} holds no block")
die = block.getDieArea()
core = block.getCoreArea()
micron = block.getDbUnitsPerMicron()

# ---------------------------------------------------------------------------
# New wiring from the routed DEF
# ---------------------------------------------------------------------------
with open(paths["ECO_ROUTE_DEF"]) as source:
    text = source.read()
start = re.search(r"\nNETS \d+ ;\n", text)
end = re.search(r"\nEND NETS", text)
if not start or not end:
    fail(f"{paths['ECO_ROUTE_DEF']} has no NETS section")
def_scale = re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text)
if not def_scale or int(def_scale.group(1)) != micron:
    fail(f"{paths['ECO_ROUTE_DEF']} is not in {micron} units a micron")

statements = {}
for statement in re.finditer(r"\n\s*- [^;]*;", "\n" + text[start.end():end.start()]):
    words = statement.group(0).split()
    if "ROUTED" in words:
        statements[words[1]] = words
del text


# Segments (x1, y1, x2, y2), via points (x, y) and patches (x1, y1, x2, y2)
def wire_pieces(words):
    segments, vias, patches = [], [], []
    index = words.index("ROUTED") + 2
    point = None
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                segments.append((point[0], point[1], x, y))
            point = (x, y)
            index = close + 1
        elif word == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
            patches.append((point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            index += 7
        elif word == "NEW":
            point = None
            index += 2
        elif word == ";":
            break
        elif word in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE", "+"):
            raise ValueError(f"unsupported wiring word {word}")
        elif point is None:
            raise ValueError(f"via {word} without a point")
        else:
            vias.append(point)
            index += 1
    return segments, vias, patches


# A trimmed net only lost pieces, and has no new wiring to draw.
wiring = {}
for name, kind in eco_nets.items():
    if block.findNet(name) is None:
        fail(f"{paths['IN_DB']} has no net {name}")
    if kind == "trimmed":
        continue
    if name not in statements:
        fail(f"{name} has no routing in {paths['ECO_ROUTE_DEF']}")
    try:
        wiring[name] = wire_pieces(statements[name])
    except (ValueError, TypeError, IndexError) as error:
        fail(f"{name}: {error}")
    if not any(wiring[name]):
        fail(f"{name} has no routing in {paths['ECO_ROUTE_DEF']}")
other_nets = len(statements) - len(wiring)

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
srams, spares, groups = [], {}, set()
for inst in block.getInsts():
    group = re.match(r"spare_(\d+)_(flop|nand|nor|inv|buf|tie)_", inst.getName())
    if inst.getMaster().isBlock():
        srams.append(inst)
    elif group:
        spares[inst.getName()] = inst
        groups.add(int(group.group(1)))
if not srams:
    fail("no SRAM macro")
if not spares:
    fail("no spare group")
for name in used_names:
    if name not in spares:
        fail(f"used cell {name} is not a spare cell")
used = set(used_names)


def find_register(name):
    inst = block.findInst(name)
    if inst is None:
        fail(f"no register {name}")
    return inst


entry_registers = [(bit // 5, find_register(f"u_dsp.u_demapper/entry\\[{bit}\\]$_DFF_PN0_"))
                   for bit in range(5 * lane_count)]
write_registers = [(lane, find_register(f"u_fifo.write_data{port}\\[{5 * lane}\\]$_DFF_PN0_"))
                   for lane in range(lane_count) for port in (0, 1)]

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
layout = kdb.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("eco1")

lane_colours = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2"]

# name, fill, frame, dither pattern, frame width in pixels
# Each layer is drawn over the ones before it. The cells thus cover the ends
# of their wires, and the register frames lie over everything.
styles = [
    ("die",      "#fafafa", "#505050", 0, 1),
    ("core",     "#ffffff", "#a0a0a0", 1, 1),
    ("sram",     "#d8d8d8", "#707070", 0, 1),
    ("group",    "#eef2f8", "#8090a8", 0, 1),
    ("tie",      "#8c8c8c", "#8c8c8c", 0, 1),
] + [(f"lane{lane}", colour, colour, 0, 1) for lane, colour in enumerate(lane_colours)] + [
    ("spare",    "#a9bcd6", "#a9bcd6", 0, 0),
    ("used",     "#101010", "#101010", 0, 0),
    ("entry",    "#000000", "#000000", 1, 2),
    ("write",    "#000000", "#000000", 1, 2),
    ("text",     "#202020", "#202020", 0, 0),
]
layers = {name: layout.layer(index + 1, 0) for index, (name, *_) in enumerate(styles)}


def add_box(name, x1, y1, x2, y2):
    top.shapes(layers[name]).insert(kdb.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


def add_text(string, x, y, height, centred=False):
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(string, layout.dbu, height * layout.dbu / generator.dheight())
    if centred:
        x -= region.bbox().width() // 2
        y -= region.bbox().height() // 2
    top.shapes(layers["text"]).insert(region.moved(x, y))
    return region.bbox().width()


add_box("die", die.xMin(), die.yMin(), die.xMax(), die.yMax())
add_box("core", core.xMin(), core.yMin(), core.xMax(), core.yMax())

# SRAMs
for inst in srams:
    box = inst.getBBox()
    add_box("sram", box.xMin(), box.yMin(), box.xMax(), box.yMax())
    label = re.search(r"u_sram\d+", inst.getName())
    size = re.search(r"\dP_\d+x\d+", inst.getMaster().getName())
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    add_text(label.group(0) if label else inst.getName(), x, y + 15 * micron, 16 * micron, True)
    if size:
        add_text(size.group(0).replace("_", " "), x, y - 15 * micron, 12 * micron, True)

# Spare groups, framed
margin = 3 * micron
group_frames = {}
for group in sorted(groups):
    boxes = [inst.getBBox() for name, inst in spares.items() if name.startswith(f"spare_{group}_")]
    group_frames[group] = kdb.Box(min(box.xMin() for box in boxes) - margin,
                                  min(box.yMin() for box in boxes) - margin,
                                  max(box.xMax() for box in boxes) + margin,
                                  max(box.yMax() for box in boxes) + margin)
    top.shapes(layers["group"]).insert(group_frames[group])

# New wiring, widened so that it shows at picture scale
half = int(1.25 * micron)
pieces = 0
for name, (segments, vias, patches) in wiring.items():
    layer = net_lanes[name]
    for x1, y1, x2, y2 in segments:
        add_box(layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
    for x, y in vias:
        add_box(layer, x - half, y - half, x + half, y + half)
    for x1, y1, x2, y2 in patches:
        x, y = (x1 + x2) // 2, (y1 + y2) // 2
        add_box(layer, min(x1, x - half), min(y1, y - half), max(x2, x + half), max(y2, y + half))
    pieces += len(segments) + len(vias) + len(patches)

# Spare cells over the wires, the used ones enlarged
grow = int(1.2 * micron)
for name, inst in spares.items():
    box = inst.getBBox()
    if name in used:
        add_box("used", box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow)
    else:
        add_box("spare", box.xMin(), box.yMin(), box.xMax(), box.yMax())

# Entry registers in their lane's colour, write-data registers framed
markers = list(group_frames.values())
for lane, inst in entry_registers:
    box = inst.getBBox()
    add_box(f"lane{lane}", box.xMin(), box.yMin(), box.xMax(), box.yMax())
    add_box("entry", box.xMin(), box.yMin(), box.xMax(), box.yMax())
    markers.append(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
ring = 3 * micron
rings = []
for lane, inst in write_registers:
    box = inst.getBBox()
    add_box(f"lane{lane}", box.xMin(), box.yMin(), box.xMax(), box.yMax())
    add_box("write", box.xMin() - ring, box.yMin() - ring, box.xMax() + ring, box.yMax() + ring)
    rings.append((lane, kdb.Box(box.xMin() - ring, box.yMin() - ring, box.xMax() + ring, box.yMax() + ring)))
    markers.append(rings[-1][1])


# Label on the first side of a box where it covers no marker and no label
def place_label(string, box, height, sides):
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(string, layout.dbu, height * layout.dbu / generator.dheight())
    width, tall = region.bbox().width(), region.bbox().height()
    gap = 3 * micron
    spots = {
        "above": (box.center().x - width // 2, box.top + gap),
        "below": (box.center().x - width // 2, box.bottom - gap - tall),
        "right": (box.right + gap, box.center().y - tall // 2),
        "left":  (box.left - gap - width, box.center().y - tall // 2),
    }
    candidates = [kdb.Box(spots[side][0], spots[side][1], spots[side][0] + width, spots[side][1] + tall)
                  for side in sides]
    clear = [spot for spot in candidates
             if not any(spot.enlarged(micron, micron).overlaps(other) for other in markers)]
    spot = (clear or candidates)[0]
    markers.append(spot)
    top.shapes(layers["text"]).insert(region.moved(spot.left, spot.bottom))


for lane, box in rings:
    place_label(f"L{lane}", box, 10 * micron, ("right", "left", "above", "below"))
for group, box in group_frames.items():
    place_label(str(group), box, 9 * micron, ("above", "below", "right", "left"))

# Title above the die, legend below
add_text("bsm_carrier release 1.1: ECO cells and new wiring", die.xMin(), die.yMax() + 25 * micron,
         30 * micron)

x = die.xMin()
y = die.yMin() - 50 * micron
swatch = 20 * micron


def legend_label(string):
    return add_text(string, x + 10 * micron, y + 3 * micron, 14 * micron) + 40 * micron


add_box("spare", x, y, x + swatch, y + swatch)
x += swatch
x += legend_label("spare cell")
add_box("used", x, y, x + swatch, y + swatch)
x += swatch
x += legend_label("used spare cell")
for lane in range(3):
    add_box(f"lane{lane}", x, y + 6 * micron, x + 24 * micron, y + 14 * micron)
    add_box("entry", x, y + 6 * micron, x + 24 * micron, y + 14 * micron)
    x += 28 * micron
x += legend_label("entry registers")
add_box("lane0", x + ring, y + 6 * micron, x + 24 * micron + ring, y + 14 * micron)
add_box("write", x, y + 6 * micron - ring, x + 24 * micron + 2 * ring, y + 14 * micron + ring)
x += 24 * micron + 2 * ring
legend_label("fixed write-data register of lane Ln")

x = die.xMin()
y -= 35 * micron
x += add_text("new wiring of lane", x, y + 3 * micron, 14 * micron) + 20 * micron
for lane in range(lane_count):
    add_box(f"lane{lane}", x, y + 7 * micron, x + 2 * swatch, y + 13 * micron)
    x += 2 * swatch
    x += legend_label(str(lane)) - 15 * micron
x += 25 * micron
add_box("tie", x, y + 7 * micron, x + 2 * swatch, y + 13 * micron)
x += 2 * swatch
x += legend_label("tie net")
add_box("group", x, y, x + 2 * swatch, y + swatch)
add_box("spare", x + 5 * micron, y + 5 * micron, x + 15 * micron, y + 15 * micron)
add_box("used", x + 25 * micron, y + 5 * micron, x + 35 * micron, y + 15 * micron)
x += 2 * swatch
legend_label("spare group n")

# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "1")
index = view.show_layout(layout, False)

# The default styles that show_layout adds would hatch the hollow frames and
# are cleared first.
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
height = round(width * frame.height() / frame.width())
view.resize(width, height)
view.save_image_with_options(paths["OUT_PNG"], width, height, 0, 3, 0, frame, False)

used_count = sum(1 for name in spares if name in used)
print(f"eco_picture: {paths['OUT_PNG']} {width}x{height}, {len(wiring)} ECO nets in {pieces} pieces, "
      f"{used_count} used and {len(spares) - used_count} unused spare cells in {len(groups)} groups, "
      f"{len(entry_registers)} entry and {len(write_registers)} write-data registers, {len(srams)} SRAMs, "
      f"{other_nets} other routed nets left out")
