#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# worst_paths.py : worst setup and hold paths per mode and corner
# ---------------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path

TOLERANCE_NS = 0.001
SLOW_CORNER  = "slow_1p08V_125C"
MODES        = ("func", "bist", "shift", "capture")
CORNERS      = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SIDE         = {"setup": "max", "hold": "min"}
ITEM_KINDS   = {"setup": ("setup", "output_setup", "recovery"),
                "hold":  ("hold", "output_hold", "removal")}

POINT     = re.compile(r"\s*(\S+)(?:\s+\((.*)\))?\s*$")
NOTE      = re.compile(r"\s+\((.*)\)\s*$")
CLOCK     = re.compile(r"(?:clocked by|clock) (\S+?)\)?$")
ROW       = re.compile(r"\s*(?:-?\d+(?:\.\d+)?\s+)+\S")
PIN_ROW   = re.compile(r"\s*(?:-?\d+(?:\.\d+)?\s+)+[\^v] (\S+)(?: \(.*\))?\s*$")
SLACK     = re.compile(r"\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)\s*$")
WARNING   = re.compile(r"(\[WARNING [^\]]*\]|Warning \d+:) ")
COLUMNS   = re.compile(r"\s*(Fanout\s+Cap\s+Slew\s+)?Delay\s+Time\s+Description\s*$")
FIG_SLACK = re.compile(r"(\S+)\s+(setup|hold)\s+wns\s+(-?\d+\.\d+) ns")
ITEM_TEXT = re.compile(r"(-?[0-9.eE+-]+) ns \([^)]*\), (\S+) to (\S+)$")


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# Report parsing
# ---------------------------------------------------------------------------
def clock_of(description):
    match = CLOCK.search(description or "")
    return match.group(1) if match else None


def read_paths(path):
    """Every path of a report_checks listing, in the order of the file."""
    try:
        lines = path.read_text().splitlines()
    except FileNotFoundError:
        raise Unreadable(f"{path} is missing")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not any(line.strip() for line in lines):
        raise Unreadable(f"{path} is empty")

    paths = []
    current = None
    waiting = None
    last_pin = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        text = line.strip()

        if line.startswith("Startpoint:"):
            if current:
                raise Unreadable(f"{where}: a new path starts before the slack line "
                                 f"of the path at line {current['line']}")
            name, description = POINT.match(line[len("Startpoint:"):]).groups()
            current = {"file": str(path), "line": number, "start": name, "start_clock": clock_of(description)}
            waiting = "start_clock" if description is None else None
            last_pin = None
            continue

        if current is None:
            if text and not WARNING.match(line):
                raise Unreadable(f"{where}: cannot read {text!r} where a path was expected")
            continue

        # Inside a path
        if line.startswith("Endpoint:"):
            name, description = POINT.match(line[len("Endpoint:"):]).groups()
            current["end"] = name
            current["end_clock"] = clock_of(description)
            waiting = "end_clock" if description is None else None
        elif waiting and NOTE.match(line):
            current[waiting] = clock_of(NOTE.match(line).group(1))
            waiting = None
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            current["type"] = line.split(":", 1)[1].strip()
        elif not text or set(text) == {"-"} or COLUMNS.match(line):
            pass
        elif SLACK.match(line):
            current["slack"] = float(SLACK.match(line).group(1))
            for field in ("end", "group", "type", "end_pin"):
                if not current.get(field):
                    raise Unreadable(f"{where}: the path at line {current['line']} has no {field.replace('_', ' ')}")
            end = current["end"]
            if current["end_pin"] != end and not current["end_pin"].startswith(end + "/"):
                raise Unreadable(f"{where}: the path at line {current['line']} arrives at "
                                 f"{current['end_pin']}, not at its endpoint {end}")
            paths.append(current)
            current = None
        elif "slack" in text:
            raise Unreadable(f"{where}: cannot read the slack line {text!r}")
        elif ROW.match(line):
            if text.endswith("data arrival time") and "end_pin" not in current:
                current["end_pin"] = last_pin
            pin = PIN_ROW.match(line)
            if pin:
                last_pin = pin.group(1)
        else:
            raise Unreadable(f"{where}: cannot read {text!r} in the path at line {current['line']}")

    if current:
        raise Unreadable(f"{path}: the path at line {current['line']} ends without a slack line")
    if not paths:
        raise Unreadable(f"{path} holds no path")
    return paths


def in_order(names, known):
    return sorted(set(names), key=lambda name: (known.index(name) if name in known else len(known), name))


def worst(paths):
    return min(paths, key=lambda path: path["slack"])


def apart(first, second):
    # Round to 0.01 ps so that a difference of exactly 1 ps is not failed by float error
    return round(abs(first - second), 5) > TOLERANCE_NS


# ---------------------------------------------------------------------------
# Sign-off run
# ---------------------------------------------------------------------------
def read_run(run, errors, notes):
    try:
        report = json.loads((run / "report.json").read_text())
        figures = report["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        errors.append(f"{run / 'report.json'}: cannot read its figures ({error})")
        return None

    # Modes and corners expected from the figures, then any extra folders
    combos = []
    for key in figures:
        match = re.fullmatch(r"(?:setup|hold)_slack_([a-z]+)_(.+)_ns", key)
        if match and match.groups() not in combos:
            combos.append(match.groups())
    timing = run / "timing"
    if timing.is_dir():
        for mode in sorted(timing.iterdir()):
            for corner in sorted(mode.iterdir()) if mode.is_dir() else []:
                if corner.is_dir() and (mode.name, corner.name) not in combos:
                    combos.append((mode.name, corner.name))
    if not combos:
        errors.append(f"{run}: neither report.json nor {timing} names a mode and corner")

    # The slack check's items, worst per check, mode and corner
    items = {}
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        kind, _, place = item.get("name", "").partition("/")
        check = next((name for name, kinds in ITEM_KINDS.items() if kind in kinds), None)
        if not check:
            continue
        match = ITEM_TEXT.match(item.get("text", ""))
        if not match:
            errors.append(f"{run / 'report.json'}: cannot read the slack item {item.get('name')}: {item.get('text')!r}")
            continue
        slack, start, end = float(match.group(1)), match.group(2), match.group(3)
        key = (check, *place.split("/", 1))
        if key not in items or slack < items[key][0]:
            items[key] = (slack, start, end, item["name"])

    rows = []
    for mode, corner in combos:
        for check in ("setup", "hold"):
            file = timing / mode / corner / f"{check}.rpt"
            try:
                paths = read_paths(file)
            except Unreadable as error:
                errors.append(str(error))
                continue
            wrong = [path for path in paths if path["type"] != SIDE[check]]
            if wrong:
                errors.append(f"{file}:{wrong[0]['line']}: path type {wrong[0]['type']}, expected {SIDE[check]}")
                continue
            row = dict(worst(paths), check=check, mode=mode, corner=corner)

            key = f"{check}_slack_{mode}_{corner}_ns"
            row["figure"] = figures.get(key)
            if not isinstance(row["figure"], (int, float)):
                errors.append(f"report.json has no figure {key}")
            elif apart(row["slack"], row["figure"]):
                errors.append(f"{file}: worst {check} {row['slack']:.4f} ns, report.json {key} "
                              f"{row['figure']:.6f} ns, more than 1 ps apart")

            item = items.get((check, mode, corner))
            if not item:
                errors.append(f"report.json's slack check has no {check} item for {mode}/{corner}")
            elif apart(row["slack"], item[0]):
                errors.append(f"{file}: worst {check} {row['slack']:.4f} ns, slack item {item[3]} "
                              f"{item[0]} ns, more than 1 ps apart")
            elif not (item[1] == row["start"] or item[1].startswith(row["start"] + "/")) or item[2] != row["end_pin"]:
                notes.append(f"{check} {mode} {corner}: the slack item names {item[1]} to {item[2]}, "
                             f"the report's first path at that slack {row['start']} to {row['end_pin']}")
            rows.append(row)

    if not errors:
        for check in ("setup", "hold"):
            key = f"{check}_slack_ns"
            level = figures.get(key)
            found = min(row["slack"] for row in rows if row["check"] == check)
            if not isinstance(level, (int, float)) or apart(found, level):
                errors.append(f"report.json {key} {level!r}, worst {check} path in the reports {found:.4f} ns")
    return {"name": report.get("name", run.name), "verdict": report.get("verdict"),
            "slack_status": report.get("checks", {}).get("slack", {}).get("status"),
            "figures": figures, "rows": rows}


# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------
def read_flat(folder, errors):
    rows = []

    # Corners and modes named by the corner reports or found as files
    modes = {}
    for report in folder.glob("flat_timing_*.rpt"):
        corner = report.stem[len("flat_timing_"):]
        modes.setdefault(corner, set()).update(
            match.group(1) for match in map(FIG_SLACK.match, report.read_text().splitlines()) if match)
    for corner in folder.iterdir() if folder.is_dir() else []:
        if corner.is_dir():
            modes.setdefault(corner.name, set()).update(fig.stem for fig in corner.glob("*.fig"))
    if not modes:
        errors.append(f"{folder}: no flat timing reports or corner folders")

    for corner in in_order(modes, CORNERS):
        if not modes[corner]:
            errors.append(f"{folder / corner}: no mode figures (MODE.fig)")
        for mode in in_order(modes[corner], MODES):
            fig = folder / corner / f"{mode}.fig"
            log = fig.with_suffix(".log")
            status = fig.with_suffix(".rc")
            if not fig.is_file():
                errors.append(f"{fig} is missing")
                continue
            lines = fig.read_text().splitlines()
            if not status.is_file() or status.read_text().strip() != "0" or lines[-1:] != ["complete"]:
                errors.append(f"{fig}: the session did not complete (see {status.name} and {log.name})")
                continue
            wns = {}
            for line in lines:
                match = FIG_SLACK.match(line)
                if match and match.group(1) == mode:
                    wns[match.group(2)] = float(match.group(3))
            try:
                paths = read_paths(log)
            except Unreadable as error:
                errors.append(str(error))
                continue
            for check in ("setup", "hold"):
                chosen = [path for path in paths if path["type"] == SIDE[check]]
                if not chosen:
                    errors.append(f"{log}: no {check} path")
                    continue
                row = dict(worst(chosen), check=check, mode=mode, corner=corner, figure=wns.get(check))
                if row["figure"] is None:
                    errors.append(f"{fig}: no {check} wns line")
                elif apart(row["slack"], row["figure"]):
                    errors.append(f"{log}: worst {check} {row['slack']:.3f} ns, {fig.name} wns "
                                  f"{row['figure']:.3f} ns, more than 1 ps apart")
                rows.append(row)
    return rows


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------
def clock(row):
    return row.get("end_clock") or row.get("start_clock") or "-"


def table(rows, digits, figure_digits):
    header = ("check", "mode", "corner", "slack ns", "figure ns", "group", "clock", "start point", "end point")
    cells = [(row["check"], row["mode"], row["corner"], f"{row['slack']:.{digits}f}",
              "-" if row["figure"] is None else f"{row['figure']:.{figure_digits}f}",
              row["group"], clock(row), row["start"], row["end_pin"]) for row in rows]
    widths = [max(len(line[column]) for line in [header] + cells) for column in range(len(header))]
    numeric = {3, 4}
    out = []
    for line in [header, tuple("-" * width for width in widths)] + cells:
        out.append("  ".join(value.rjust(width) if column in numeric else value.ljust(width)
                             for column, (value, width) in enumerate(zip(line, widths))).rstrip())
    return out


def summary(label, rows, digits):
    if not rows:
        return f"{label:<32} no paths"
    first = worst(rows)
    ties = [row for row in rows
            if row is not first and round(row["slack"], digits) == round(first["slack"], digits)]
    places = [row["mode"] if row["corner"] == first["corner"] else f"{row['mode']} {row['corner']}"
              for row in ties]
    also = f" (also {', '.join(places)})" if places else ""
    return (f"{label:<32} {first['slack']:.{digits}f} ns  {first['mode']} {first['corner']}{also}\n"
            f"{'':<32} {first['start']} to {first['end_pin']}")


def level_text(run, level, notes):
    rows = level["rows"]
    setup = [row for row in rows if row["check"] == "setup"]
    hold = [row for row in rows if row["check"] == "hold"]
    figures = level["figures"]
    out = [f"Worst paths of {level['name']} from {run}/timing",
           f"report.json gives verdict {level['verdict']} and slack check {level['slack_status']}.",
           "The figure column is its setup_slack_MODE_CORNER_ns or hold_slack_MODE_CORNER_ns.",
           ""]
    out += table(rows, 4, 6)
    out += ["",
            summary(f"Worst setup at {SLOW_CORNER}", [row for row in setup if row["corner"] == SLOW_CORNER], 4),
            summary("Worst setup, every corner", setup, 4),
            summary("Worst hold, every corner", hold, 4),
            "",
            f"report.json setup_slack_ns {figures['setup_slack_ns']:.6f} ns and hold_slack_ns "
            f"{figures['hold_slack_ns']:.6f} ns agree with the reports within 1 ps, as do "
            f"{len(rows)} mode and corner figures and the slack check's items."]
    if notes:
        out += ["", "Notes"] + [f"  {note}" for note in notes]
    return out


def flat_text(folder, rows):
    setup = [row for row in rows if row["check"] == "setup"]
    hold = [row for row in rows if row["check"] == "hold"]
    out = [f"Worst paths of flat timing from {folder}",
           "The figure column is the wns of CORNER/MODE.fig and the paths come from CORNER/MODE.log.",
           ""]
    out += table(rows, 3, 3)
    out += ["",
            summary(f"Worst setup at {SLOW_CORNER}", [row for row in setup if row["corner"] == SLOW_CORNER], 3),
            summary("Worst setup, every corner", setup, 3),
            summary("Worst hold, every corner", hold, 3),
            "",
            f"The wns of {len(rows)} mode and corner figures agree with the logged paths within 1 ps."]
    return out


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold paths of a sign-off run folder.")
    parser.add_argument("run", nargs="?", type=Path, help="sign-off run folder (build/signoff/NAME)")
    parser.add_argument("--flat", type=Path, metavar="DIR", help="flat timing folder (build/eco1/flat_timing)")
    parser.add_argument("-o", "--output", type=Path, help="also write the listing to this file")
    args = parser.parse_args()
    if not args.run and not args.flat:
        parser.error("give a run folder, --flat DIR, or both")

    errors, notes, out = [], [], []
    if args.run:
        level = read_run(args.run, errors, notes)
        if level and not errors:
            out += level_text(args.run, level, notes)
    if args.flat:
        flat_errors = []
        rows = read_flat(args.flat, flat_errors)
        errors += flat_errors
        if not flat_errors:
            out += ([""] if out else []) + flat_text(args.flat, rows)

    # Drop an old listing on failure so that it cannot pass for this one
    if errors:
        if args.output and args.output.exists():
            args.output.unlink()
        for error in errors:
            print(f"worst_paths: {error}", file=sys.stderr)
        count = f"{len(errors)} problem" + ("s" if len(errors) > 1 else "")
        print(f"worst_paths: FAIL, {count}, no listing written", file=sys.stderr)
        return 1

    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
