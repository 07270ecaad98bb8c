#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_ir_scaled.py : both levels' IR drop at 1.25 times full load
# ---------------------------------------------------------------------------
import argparse
import hashlib
import json
import re
import sys

LIMIT_PCT   = 2.0
LOAD_FACTOR = 1.25


class Unreadable(Exception):
    pass


def result(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL':<4} {name:<20} {detail}")
    return ok


def read_level(path, level):
    """Each rail's drop in percent and the power it was analysed at, from a sign-off report."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    # A release's configuration of the level (bsm_carrier_eco1) counts as the level
    name = report.get("name") or ""
    if name != level and not name.startswith(level + "_"):
        raise Unreadable(f"{path} is the report of {name!r}, not of {level}")
    if report.get("early"):
        raise Unreadable(f"{path} is an early run, which has no IR drop")

    ir = report.get("checks", {}).get("ir")
    if not ir:
        raise Unreadable(f"{path} holds no ir check")
    rails = {}
    for item in ir.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise Unreadable(f"{path}: {item.get('name')} gives no drop ({item.get('text')})")
        rails[match.group(1)] = float(value.group(1))
    if not rails:
        raise Unreadable(f"{path}: the ir check has no drop/RAIL item (status {ir.get('status')})")

    # The items round to five digits, so they are held to the check's own
    # figure to catch a changed format.
    figures = report.get("figures", {})
    worst = figures.get("ir_drop_pct")
    if not isinstance(worst, (int, float)) or abs(max(rails.values()) - worst) > 1e-3 * max(worst, 1e-3):
        raise Unreadable(f"{path}: the rails {rails} disagree with ir_drop_pct {worst!r}")
    power = figures.get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        raise Unreadable(f"{path}: no power_mw figure, so the power of the IR analysis is not known")

    # A report is held to the database that the level has now, so that a
    # rebuilt layout is never judged by its predecessor's drop.
    databases = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")}
    if not databases:
        raise Unreadable(f"{path} names no database among its inputs")
    for name, digest in databases.items():
        try:
            with open(name, "rb") as stream:
                current = hashlib.sha256(stream.read()).hexdigest()
        except OSError as error:
            raise Unreadable(f"{path}: its database cannot be read ({error})")
        if current != digest:
            raise Unreadable(f"{path} was made from an older {name}")
    return rails, power, ir.get("status")


def main():
    parser = argparse.ArgumentParser(description="IR drop of both levels at 1.25 times full-load power")
    parser.add_argument("--partition", required=True, help="report.json of the bsm_carrier sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the bsm_top sign-off run")
    parser.add_argument("--partition-load", help="report.json whose power_mw is the partition's full load "
                        "(default: the partition's own run, when its power is taken over the 256-QAM window)")
    parser.add_argument("--top-load", help="report.json whose power_mw is the top's full load "
                        "(default: the top's own run, when it counts each partition at its windowed figure)")
    arguments = parser.parse_args()

    # A drop is taken as linear in power. Each level's drop is scaled from
    # the power of its own analysis to 1.25 times its measured full load:
    # the partition's power over the 256-QAM section of its workload, and the
    # top's own workload, which runs at full load throughout, with each
    # partition counted at that figure.
    loads = {}
    wanted = {"bsm_carrier": arguments.partition_load, "bsm_top": arguments.top_load}
    for level, path in wanted.items():
        if not path:
            continue
        try:
            with open(path) as stream:
                load = json.load(stream).get("figures", {}).get("power_mw")
        except (OSError, ValueError, AttributeError) as error:
            result(False, f"full load {level}", f"{path}: {error}")
            continue
        if not isinstance(load, (int, float)) or load <= 0:
            result(False, f"full load {level}", f"{path} has no power_mw")
            continue
        loads[level] = load
        result(True, f"full load {level}", f"{load:.4g} mW from {path}")

    levels = {}
    for level, path in (("bsm_carrier", arguments.partition), ("bsm_top", arguments.top)):
        try:
            rails, power, status = read_level(path, level)
        except Unreadable as error:
            result(False, f"report {level}", str(error))
            continue
        except (AttributeError, TypeError, KeyError) as error:
            result(False, f"report {level}", f"{path} is not laid out as a sign-off report ({error})")
            continue
        if wanted[level] and level not in loads:
            continue
        load = loads.get(level, power)
        scale = LOAD_FACTOR * load / power
        levels[level] = {rail: drop * scale for rail, drop in rails.items()}
        drops = ", ".join(f"{rail} {drop:.4g}%" for rail, drop in sorted(rails.items()))
        result(True, f"report {level}", f"{path}: ir {status}, {drops} at {power:.4g} mW, "
                                        f"full load {load:.4g} mW, scaled by {scale:.3f}")

    failed = len(levels) != 2
    if not failed:
        partition, top = levels["bsm_carrier"], levels["bsm_top"]
        for rail in sorted(partition.keys() | top.keys()):
            if rail not in partition or rail not in top:
                failed |= not result(False, f"drop {rail}", "the rail is in one report only")
                continue
            total = partition[rail] + top[rail]
            failed |= not result(total <= LIMIT_PCT, f"drop {rail}",
                                 f"partition {partition[rail]:.3f}% + top {top[rail]:.3f}% = {total:.3f}% "
                                 f"at {LOAD_FACTOR:g} x full load (at most {LIMIT_PCT:g}%)")

    print(f"check_ir_scaled: {'FAILED' if failed else 'all passed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
