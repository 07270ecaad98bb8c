#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_bad.py : carrier netlist spoiled for the scan shift check
# ---------------------------------------------------------------------------

import pathlib
import re
import sys

SCAN_FLOP = re.compile(r"^ (sg13g2_sdf\w+) (\S+) +\((.*?)\);", re.M | re.S)
MUTATIONS = ("swap", "reset")


def pin(body, name):
    match = re.search(rf"\.{name}\(([^()]*)\)", body)
    if not match:
        sys.exit(f"make_bad.py: scan flop without pin {name}")
    return match


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MUTATIONS:
        sys.exit(f"usage: make_bad.py {{{'|'.join(MUTATIONS)}}} GOOD_NETLIST BAD_NETLIST")
    mutation, good, bad = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    text = good.read_text()
    flops = list(SCAN_FLOP.finditer(text))
    if len(flops) < 200:
        sys.exit(f"make_bad.py: {good} holds only {len(flops)} scan flops")

    # Scan inputs of the 100th and 200th scan flop in netlist order swapped.
    # Any such swap either closes a loop within a chain or crosses two chains.
    if mutation == "swap":
        first, second = flops[99], flops[199]
        first_scd, second_scd = pin(first.group(3), "SCD"), pin(second.group(3), "SCD")
        edits = [
            (first.start(3) + first_scd.start(1), first.start(3) + first_scd.end(1), second_scd.group(1)),
            (second.start(3) + second_scd.start(1), second.start(3) + second_scd.end(1), first_scd.group(1)),
        ]
        names = f"{first.group(2)} and {second.group(2)}"

    # The 100th scan flop held in reset by a new tie cell. Its chain still
    # traces, so only the shift simulation can find it.
    else:
        flop = flops[99]
        reset = pin(flop.group(3), "RESET_B")
        edits = [(flop.start(3) + reset.start(1), flop.start(3) + reset.end(1), "scan_bad_low")]
        tie = " sg13g2_tielo scan_bad_tie (.L_LO(scan_bad_low));\n"
        edits.append((flop.start(), flop.start(), tie))
        declaration = re.search(r"^ wire ", text, re.M)
        edits.append((declaration.start(), declaration.start(), " wire scan_bad_low;\n"))
        names = flop.group(2)

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    bad.parent.mkdir(parents=True, exist_ok=True)
    bad.write_text(text)
    print(f"make_bad.py: {mutation} on {names}, written to {bad}")


if __name__ == "__main__":
    main()
