#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# group_latency.py : clock latency by group against an earlier release
# ---------------------------------------------------------------------------
import argparse
import collections
import csv
import sys


def read(path):
    sinks = {}
    try:
        with open(path) as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"group_latency: {error}")
    if not rows or rows[0] != ["sink", "driver", "slow_ps", "fast_ps"]:
        sys.exit(f"group_latency: {path} has no header")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 4:
            sys.exit(f"group_latency: {path}:{number}: {len(row)} columns")
        try:
            sinks[row[0]] = (row[1], float(row[2]), float(row[3]))
        except ValueError:
            sys.exit(f"group_latency: {path}:{number}: unreadable times {row[2:]}")
    if not sinks:
        sys.exit(f"group_latency: {path} lists no sink")
    return sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--limit-ps", type=float, default=10.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before, after = read(args.before), read(args.after)
    missing = sorted(set(before) ^ set(after))
    if missing:
        sys.exit(f"group_latency: {len(missing)} sinks in one release only, such as {missing[:3]}")

    groups = collections.defaultdict(list)
    for sink, (driver, slow, fast) in after.items():
        groups[driver].append(sink)

    lines = [f"{'group (clock net driver, release 1.2)':<48} {'sinks':>5}  "
             f"{'slow 1.1':>9} {'slow 1.2':>9} {'shift':>7}  {'fast 1.1':>9} {'fast 1.2':>9} {'shift':>7}  {'worst sink':>10}"]
    worst_group, worst_sink = (0.0, ""), (0.0, "")
    over = []
    for driver in sorted(groups):
        names = groups[driver]
        means = []
        for index in (1, 2):
            old = sum(before[name][index] for name in names) / len(names)
            new = sum(after[name][index] for name in names) / len(names)
            means.append((old, new, new - old))
        shift = max(abs(after[name][index] - before[name][index]) for name in names for index in (1, 2))
        if max(abs(means[0][2]), abs(means[1][2])) > abs(worst_group[0]):
            worst_group = (max(means[0][2], means[1][2], key=abs), driver)
        if shift > worst_sink[0]:
            worst_sink = (shift, driver)
        if shift > args.limit_ps:
            over.append(driver)
        lines.append(f"{driver:<48} {len(names):>5}  {means[0][0]:>9.1f} {means[0][1]:>9.1f} {means[0][2]:>+7.1f}  "
                     f"{means[1][0]:>9.1f} {means[1][1]:>9.1f} {means[1][2]:>+7.1f}  {shift:>10.1f}")

    summary = []
    for index, corner in ((1, "slow"), (2, "fast")):
        old = [value[index] for value in before.values()]
        new = [value[index] for value in after.values()]
        summary.append(f"{corner}: insertion {min(old):.1f} to {max(old):.1f} ps at 1.1, {min(new):.1f} to {max(new):.1f} ps "
                       f"at 1.2; skew over these sinks {max(old) - min(old):.1f} and {max(new) - min(new):.1f} ps")
    summary.append(f"{len(groups)} groups, {len(after)} sinks; worst group mean shift {worst_group[0]:+.1f} ps "
                   f"({worst_group[1]}), worst sink shift {worst_sink[0]:.1f} ps ({worst_sink[1]}), "
                   f"{len(over)} groups with a sink over {args.limit_ps:g} ps")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines + [""] + summary) + "\n")
    print("\n".join(summary))
    print(f"group_latency: {'FAIL' if over else 'PASS'}, {len(over)} groups over {args.limit_ps:g} ps"
          + (f": {' '.join(over[:10])}" if over else ""))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
