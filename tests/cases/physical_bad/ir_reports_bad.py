#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_reports_bad.py : partition sign-off report with its VDD drop raised
# ---------------------------------------------------------------------------
import copy
import json
import pathlib
import re
import sys

BAD_DROP_PCT = 1.7

good_path, out = sys.argv[1], pathlib.Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)
with open(good_path) as stream:
    good = json.load(stream)
name = good.get("name") or ""
if not re.fullmatch(r"bsm_carrier(_\w+)?", name) or "ir" not in good.get("checks", {}):
    sys.exit(f"ir_reports_bad: {good_path} is no sign-off report of bsm_carrier with an ir check")

# The top has no routed sign-off run yet, so the partition's own report
# stands in for it under the top's name.
standin = copy.deepcopy(good)
standin["name"] = "bsm_top"
(out / "bsm_top_standin.json").write_text(json.dumps(standin, indent=1) + "\n")

# VDD at 1.7% of the supply is over 2% at 1.25 times the same power, so it
# fails at any scaling to full load.
bad = copy.deepcopy(good)
ir = bad["checks"]["ir"]
drops = []
for item in ir["items"]:
    if item["name"] == "drop/VDD":
        item["text"], replaced = re.subn(r"^[-+0-9.eE]+ %", f"{BAD_DROP_PCT:.5g} %", item["text"])
        if not replaced:
            sys.exit(f"ir_reports_bad: unexpected item text {item['text']!r}")
        item["status"] = "fail"
    if item["name"].startswith("drop/"):
        drops.append(float(re.match(r"[-+0-9.eE]+", item["text"]).group(0)))
if BAD_DROP_PCT not in drops:
    sys.exit(f"ir_reports_bad: {good_path} has no drop/VDD item")
bad["figures"]["ir_drop_pct"] = max(drops)
if "ir_drop_pct" in ir.get("figures", {}):
    ir["figures"]["ir_drop_pct"]["value"] = max(drops)
ir["status"] = "fail"
(out / "bsm_carrier_bad.json").write_text(json.dumps(bad, indent=1) + "\n")
print(f"ir_reports_bad: bsm_carrier_bad.json with VDD at {BAD_DROP_PCT}%, bsm_top_standin.json")
