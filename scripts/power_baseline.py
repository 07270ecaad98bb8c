#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_baseline.py : checks and prints the release 1.1 power baseline
# ---------------------------------------------------------------------------
import argparse
import json
import re
import sys

GROUPS = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
          "internal_power_mw", "switching_power_mw", "leakage_power_mw"]


def fail(message):
    print(f"power_baseline: FAIL, {message}")
    sys.exit(1)


def read_report(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--verdict", help="verdict the run must give")
    parser.add_argument("--check", action="append", default=[], help="a check that must have passed")
    parser.add_argument("--macro-mw", help="top configuration whose macro_mw.bsm_carrier must equal the report's power")
    parser.add_argument("--print", action="store_true")
    args = parser.parse_args()

    for path in args.reports:
        report = read_report(path)
        figures = report.get("figures", {})
        if args.verdict and report.get("verdict") != args.verdict:
            fail(f"{path} gives verdict {report.get('verdict')}, not {args.verdict}")
        checks = {name: check.get("status") for name, check in report.get("checks", {}).items()}
        for name in args.check:
            if checks.get(name) != "pass":
                fail(f"{path}: check {name} is {checks.get(name, 'missing')}")
        for name in GROUPS:
            if not isinstance(figures.get(name), (int, float)):
                fail(f"{path} has no figure {name}")

        if args.macro_mw:
            with open(args.macro_mw) as handle:
                match = re.search(r"^macro_mw\.bsm_carrier\s*=\s*([0-9.]+)\s*$", handle.read(), re.MULTILINE)
            if not match:
                fail(f"{args.macro_mw} states no macro_mw.bsm_carrier")
            stated = float(match.group(1))
            if abs(stated - figures["power_mw"]) > 0.0005:
                fail(f"{args.macro_mw} counts the partition at {stated} mW, its windowed run gives "
                     f"{figures['power_mw']:.3f} mW")

        if args.print:
            print(f"{report.get('name')}: " + "  ".join(f"{name} {figures[name]:.3f}" for name in GROUPS))


if __name__ == "__main__":
    main()
