# ---------------------------------------------------------------------------
# top_abstract_bad.py : spoiled copies of the top's abstract views
# ---------------------------------------------------------------------------
# python3 top_abstract_bad.py GOOD_FOLDER BAD_FOLDER writes, each into a
# subfolder of its own with the good views beside it:
#   obstruction/  the LEF less its first Metal3 obstruction rectangle
#   pin/          the LEF less its pin trst_n
#   arc/          the typical view with the timing arcs of pin ldpc_valid removed
#   corner/       a fast view that holds the slow view's delays under the fast
#                 corner's name and conditions, as a session with several
#                 corners loaded can write it
import re
import shutil
import sys
from pathlib import Path

good, bad = Path(sys.argv[1]), Path(sys.argv[2])
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def copy_good(case):
    folder = bad / case
    folder.mkdir(parents=True, exist_ok=True)
    for name in ["bsm_top.lef"] + [f"bsm_top_{corner}.lib" for corner in CORNERS]:
        shutil.copy(good / name, folder / name)
    return folder


def replace_once(text, old, new, what):
    if text.count(old) < 1:
        sys.exit(f"top_abstract_bad: {what} not found")
    return text.replace(old, new, 1)


lef = (good / "bsm_top.lef").read_text()

found = re.search(r"^(\s*LAYER Metal3 ;\n)(\s*RECT [^\n]*\n)", lef[lef.index("  OBS"):], re.M)
if not found:
    sys.exit("top_abstract_bad: no Metal3 obstruction")
start = lef.index("  OBS") + found.start(2)
(copy_good("obstruction") / "bsm_top.lef").write_text(lef[:start] + lef[start + len(found.group(2)):])
print("bad: top LEF less one Metal3 obstruction rectangle")

found = re.search(r"^  PIN trst_n\n.*?^  END trst_n\n", lef, re.M | re.S)
if not found:
    sys.exit("top_abstract_bad: no pin trst_n")
(copy_good("pin") / "bsm_top.lef").write_text(lef[:found.start()] + lef[found.end():])
print("bad: top LEF less pin trst_n")

typical = (good / "bsm_top_typ_1p20V_25C.lib").read_text()
found = re.search(r'pin\("ldpc_valid"\)\s*\{', typical)
if not found:
    sys.exit("top_abstract_bad: no pin ldpc_valid")
end = typical.index('pin("', found.end())
(copy_good("arc") / "bsm_top_typ_1p20V_25C.lib").write_text(
    typical[:found.end()] + typical[found.end():end].replace("timing_type", "timing_kind") + typical[end:])
print("bad: typical view without the arcs of ldpc_valid")

slow = (good / "bsm_top_slow_1p08V_125C.lib").read_text()
fast = replace_once(slow, "library (bsm_top_slow_1p08V_125C)", "library (bsm_top_fast_1p32V_m40C)", "library name")
fast = re.sub(r"nom_temperature(\s*):\s*[-\d.]+;", r"nom_temperature\1: -40.0;", fast)
fast = re.sub(r"nom_voltage(\s*):\s*[-\d.]+;", r"nom_voltage\1: 1.32;", fast)
(copy_good("corner") / "bsm_top_fast_1p32V_m40C.lib").write_text(fast)
print("bad: fast view with the slow view's delays")
