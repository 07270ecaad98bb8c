# ---------------------------------------------------------------------------
# mask_diff.py : layer by layer XOR of two releases' GDS
# ---------------------------------------------------------------------------
# Run by klayout -zz -rd old=GDS -rd new=GDS -rd report=FILE -r mask_diff.py,
# with -rd layers=LYP and -rd threads=N as options. Exit status 0 when no
# base layer differs, 1 when one does, 2 when the files were not compared.
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layer classes
# Base layers are those below Metal1, Cont included. A kit layer in none of
# the three sets (MIM, Passiv, the back-side, bond and photonic layers) has
# no class, and a file holding one is not compared.
BASE_LAYERS = {
    "Activ", "GatPoly", "Cont", "NWell", "PWell", "isoNWell", "nBuLay", "nBuLayCut", "RedBuLay",
    "nSD", "pSD", "SalBlock", "ThickGateOx", "EXTBlock", "PolyRes", "Varicap",
    "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt", "NExtHV", "PExtHV", "INLDPWL",
    "BiWind", "BasPoly", "EmWind", "EmWind3", "EmWiHV", "EmWiHV3", "EmPoly", "DeepCo", "ColOpen", "ColWind",
}
METAL_LAYERS = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
    "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2",
}
MARKER_LAYERS = {
    "prBoundary", "TEXT", "Recog", "DigiBnd", "DigiSub", "Substrate", "RES", "SRAM", "TRANS",
    "HeatTrans", "HeatRes", "NoRCX", "NoMetFiller", "NoDRC", "EdgeSeal", "dfpad", "IND", "IC",
    "RadHard", "MemCap", "SMOS", "Exchange0", "Exchange1", "Exchange2", "Exchange3", "Exchange4",
}

# Purposes
# Pin and text purposes never reach a mask, and neither do the other
# recognition purposes of a process layer.
MASK_PURPOSES = {"drawing", "filler", "slit", "mask", "block", "OPC", "iOPC"}
MARKER_PURPOSES = {"pin", "text", "label", "net", "boundary", "lvs", "nofill", "noqrc", "res", "iprobe", "diffprb"}

UNCLASSIFIED = "none"


class Refusal(Exception):
    pass


def kit_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        match = re.match(r"\s*(\d+)/(\d+)", source or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        raise Refusal(f"{path} names no layer")
    return names


def layer_class(name):
    if name is None:
        return UNCLASSIFIED
    layer, _, purpose = name.partition(".")
    if layer in MARKER_LAYERS:
        return "other"
    if layer not in BASE_LAYERS | METAL_LAYERS:
        return UNCLASSIFIED
    if purpose in MARKER_PURPOSES:
        return "other"
    if purpose not in MASK_PURPOSES:
        return UNCLASSIFIED
    return "base" if layer in BASE_LAYERS else "metal"


def read(path):
    if not os.path.isfile(path):
        raise Refusal(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise Refusal(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise Refusal(f"{path} has {len(tops)} top cells: {' '.join(tops[:5])}")
    return layout


def layer_indexes(layout):
    return {(info.layer, info.datatype): index
            for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


# Texts are compared by string and position. Each becomes a small box that
# carries its string, and a box counts as changed when the other file has
# no box of that string over it.
def text_marks(layout, index, store):
    if index is None:
        return db.Region()
    return db.Texts(layout.top_cell().begin_shapes_rec(index), store).polygons(1, "text")


def text_changes(old_marks, new_marks):
    if old_marks.is_empty() and new_marks.is_empty():
        return None
    same = db.Region.SamePropertiesConstraint
    return (old_marks.not_(new_marks, same) + new_marks.not_(old_marks, same)).count()


def region(layout, index, store):
    if index is None:
        return None
    return db.Region(layout.top_cell().begin_shapes_rec(index), store)


def xor_area(old_region, new_region):
    if old_region is None and new_region is None:
        return 0
    if old_region is None:
        return new_region.area()
    if new_region is None:
        return old_region.area()
    return (old_region ^ new_region).area()


def compare(old_path, new_path, names, threads, log):
    old_layout, new_layout = read(old_path), read(new_path)
    top = old_layout.top_cell().name
    if new_layout.top_cell().name != top:
        raise Refusal(f"top cells differ: {top} in {old_path}, {new_layout.top_cell().name} in {new_path}")
    if abs(old_layout.dbu - new_layout.dbu) > 1e-9:
        raise Refusal(f"database units differ: {old_layout.dbu} and {new_layout.dbu} um")
    dbu = old_layout.dbu

    old_indexes, new_indexes = layer_indexes(old_layout), layer_indexes(new_layout)
    keys = sorted(old_indexes.keys() | new_indexes.keys())
    rows = []
    for key in keys:
        name = names.get(key)
        rows.append({"key": key, "name": name, "class": layer_class(name)})
    unclassified = [f"{row['key'][0]}/{row['key'][1]} ({row['name'] or 'not in the kit'})"
                    for row in rows if row["class"] == UNCLASSIFIED]
    if unclassified:
        raise Refusal("layers without a class: " + ", ".join(unclassified))

    # Deep mode
    store = db.DeepShapeStore()
    store.threads = threads
    store.wants_all_cells = True

    # Layers
    for row in rows:
        start = time.time()
        old_index, new_index = old_indexes.get(row["key"]), new_indexes.get(row["key"])
        row["area"] = xor_area(region(old_layout, old_index, store), region(new_layout, new_index, store)) * dbu * dbu
        row["texts"] = text_changes(text_marks(old_layout, old_index, store), text_marks(new_layout, new_index, store))
        row["differs"] = row["area"] > 0 or bool(row["texts"])
        log(f"mask_diff: {row['key'][0]}/{row['key'][1]} {row['name']} in {time.time() - start:.1f} s")

    # Masks
    # A mask is one GDS layer number with its drawn, fill and slit datatypes.
    # It counts as changed when any of them differs, since a slit is cut out
    # of the drawn shapes and a plain merge would hide it.
    masks = []
    for number in sorted({row["key"][0] for row in rows if row["class"] in ("base", "metal")}):
        members = [row for row in rows if row["key"][0] == number and row["class"] in ("base", "metal")]
        masks.append({"name": members[0]["name"].partition(".")[0], "number": number,
                      "class": members[0]["class"], "datatypes": [row["key"][1] for row in members],
                      "differing": [row["key"][1] for row in members if row["differs"]]})
    return top, dbu, rows, masks


def report_lines(old_path, new_path, top, dbu, threads, rows, masks):
    lines = [f"old       {old_path}", f"new       {new_path}",
             f"top cell  {top}, database unit {dbu:g} um, {threads} threads", ""]

    lines.append("Layers")
    lines.append(f"{'layer':<9} {'name':<22} {'class':<6} {'differs':<8} {'xor area (um2)':>16} {'texts changed':>14}")
    for row in rows:
        key = f"{row['key'][0]}/{row['key'][1]}"
        texts_changed = "-" if row["texts"] is None else str(row["texts"])
        lines.append(f"{key:<9} {row['name']:<22} {row['class']:<6} {'yes' if row['differs'] else 'no':<8} "
                     f"{row['area']:>16.6f} {texts_changed:>14}")
    lines.append("")

    lines.append("Masks")
    lines.append(f"{'mask':<12} {'layer':>5}  {'datatypes':<12} {'class':<6} {'changed':<8} {'differing datatypes'}")
    for mask in masks:
        datatypes = " ".join(str(datatype) for datatype in mask["datatypes"])
        differing = " ".join(str(datatype) for datatype in mask["differing"]) or "-"
        lines.append(f"{mask['name']:<12} {mask['number']:>5}  {datatypes:<12} {mask['class']:<6} "
                     f"{'yes' if mask['differing'] else 'no':<8} {differing}")
    lines.append("")

    changed = [mask["name"] for mask in masks if mask["differing"]]
    lines.append("changed masks: " + (" ".join(changed) if changed else "none"))
    differing = [row for row in rows if row["differs"]]
    base = [row["name"] for row in differing if row["class"] == "base"]
    if base:
        lines.append("verdict: FAIL, base layers differ: " + " ".join(base))
        return lines, 1
    if differing:
        classes = sorted({row["class"] for row in differing})
        lines.append(f"verdict: PASS, base layers identical, {len(differing)} {' and '.join(classes)} layers differ")
    else:
        lines.append("verdict: PASS, no layer differs")
    return lines, 0


def write(path, lines):
    print("\n".join(lines))
    if path:
        with open(path, "w") as file:
            file.write("\n".join(lines) + "\n")


def main(settings):
    old_path, new_path, report = settings.get("old"), settings.get("new"), settings.get("report")
    lines = [f"old       {old_path}", f"new       {new_path}"]
    try:
        if not old_path or not new_path:
            raise Refusal("both old and new GDS must be given")
        threads = int(settings.get("threads") or 4)
        kit = settings.get("layers") or os.path.join(os.environ.get("PDK_ROOT", ""),
                                                     "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
        if not os.path.isfile(kit):
            raise Refusal(f"no layer properties {kit}")
        start = time.time()
        top, dbu, rows, masks = compare(old_path, new_path, kit_names(kit), threads, print)
        lines, status = report_lines(old_path, new_path, top, dbu, threads, rows, masks)
        print(f"mask_diff: compared in {time.time() - start:.1f} s")
    except Refusal as reason:
        lines, status = lines + ["", f"verdict: NOT COMPARED, {reason}"], 2
    except Exception as error:
        lines, status = lines + ["", f"verdict: NOT COMPARED, {type(error).__name__}: {error}"], 2
    try:
        write(report, lines)
    except OSError as error:
        print(f"mask_diff: cannot write {report}: {error}")
        status = 2
    return status


# A crash, even one in the report's writing, must end with status 2: the
# application itself exits with 1 on an uncaught exception, which would
# read as a base layer change.
try:
    exit_status = main({name: globals().get(name) for name in ("old", "new", "report", "layers", "threads")})
except BaseException as error:
    print(f"mask_diff: {type(error).__name__}: {error}")
    exit_status = 2
sys.exit(exit_status)
