#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_breakdown.py : sign-off power run by unit, cell and clock
# ---------------------------------------------------------------------------

import argparse
import collections
import json
import math
import pathlib
import re
import subprocess
import sys
import time

import pandas as pd

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]

# The report adds the very rows of instances.tsv, in another order, so only
# float rounding may separate the sums.
TOLERANCE_MW   = 1e-6
FLOAT_ROUNDING = 2.0 ** -22
UNIT_DEPTH     = 2

PHYSICAL    = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
REPAIR      = re.compile(r"^(place|wire|fanout|input|output|rebuffer|split|max_cap|load_slew)_?\d+$")
HOLD        = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(input\d+|output\d+|scan_(in|out)_buffer_\d+)$")
WRAPPER     = re.compile(r"^u_\w*(gate|sram|sync)\w*$")
GENERATE    = re.compile(r"^gen\w*\[\d+\]$")
DOTS        = re.compile(r"\.(?![^\[]*\])")

# Clock network families, in the order of the split table
CLOCK_FAMILIES = [
    ("clock gates (lgcp, slgcp)",        None),
    ("leveling stages clock_level_*",    re.compile(r"^clock_level_")),
    ("SRAM clock stages clock_sram_*",   re.compile(r"^clock_sram_")),
    ("CTS trees behind clock gates",     re.compile(r"^clkbuf_")),
    ("CTS trees from the clock roots",   re.compile(r"^clkbuf_")),
    ("CTS dummy loads clkload*",         re.compile(r"^clkload\d")),
    ("CTS delay buffers delaybuf_*",     re.compile(r"^delaybuf_")),
    ("trunk and H-tree clock_trunk/h1/h2", re.compile(r"^clock_(trunk|h1|h2)_")),
    ("partition and tap leaves",         re.compile(r"^clock_(partition|tap)_")),
    ("register splits and fanouts",      re.compile(r"^clock_(split|fanout)_")),
    ("balance delays clock_delay_*",     re.compile(r"^clock_delay_")),
]
GATE_CELL = re.compile(r"^sg13g2_\w*lgcp")


class Unreadable(Exception):
    pass


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Unreadable(f"missing file {path}")
    return path


def close(a, b, tolerance=TOLERANCE_MW):
    return abs(a - b) <= tolerance


def matches(series, pattern):
    return series.map(lambda text: bool(pattern.match(text)))


# ---------------------------------------------------------------------------
# Inputs of the run
# ---------------------------------------------------------------------------

def read_report(run):
    path = need(run / "report.json")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        raise Unreadable(f"{path}: no figures ({error})")
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise Unreadable(f"{path}: figures.{name} is missing or not a number")
    return path, figures


def read_instances(path):
    lines = need(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Unreadable(f"{path}:1: header is not {' '.join(COLUMNS)}")
    rows = []
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Unreadable(f"{path}:{number}: {len(fields)} columns, {len(COLUMNS)} expected: {line!r}")
        name, cell = fields[0], fields[1]
        if not name or not cell:
            raise Unreadable(f"{path}:{number}: empty instance or cell: {line!r}")
        if name in seen:
            raise Unreadable(f"{path}:{number}: instance {name} appears twice")
        seen.add(name)
        values = []
        for column, text in zip(COLUMNS[2:], fields[2:]):
            try:
                value = float(text)
            except ValueError:
                raise Unreadable(f"{path}:{number}: column {column} is not a number: {text!r}")
            if not math.isfinite(value):
                raise Unreadable(f"{path}:{number}: column {column} holds {text}")
            values.append(value)

        # The timer adds the parts in single precision. Antenna diodes have
        # negative internal power in Liberty.
        internal, switching, leakage, total = values
        if abs(total - (internal + switching + leakage)) > 1e-18 + FLOAT_ROUNDING * (abs(internal) + switching + leakage):
            raise Unreadable(f"{path}:{number}: total_w {total} is not the sum of its three parts")
        rows.append([name, cell, *values])
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return pd.DataFrame(rows, columns=COLUMNS).set_index("instance")


def read_groups(path):
    text = need(path).read_text()
    if not re.search(r"^SCRIPT FINISHED$", text, re.M):
        raise Unreadable(f"{path}: the sign-off's clock session did not finish")
    groups = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("GROUP"):
            continue
        match = re.fullmatch(r"GROUP (\w+) (\S+)", line)
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed line {line!r}")
        groups[match[2]] = match[1]
    if not groups:
        raise Unreadable(f"{path}: no GROUP lines")
    return groups


def read_power_tcl(path):
    text = need(path).read_text()
    found = {}
    for key in ("odb", "spef", "annotate"):
        match = re.search(rf'^set ::so::{key} "([^"]*)"$', text, re.M)
        if not match:
            raise Unreadable(f"{path}: no 'set ::so::{key}' line")
        found[key] = match[1]
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no 'set ::so::libs' line")
    found["libs"] = re.findall(r'"([^"]*)"', match[1])
    for key in ("odb", "spef", "annotate"):
        need(found[key])
    for lib in found["libs"]:
        need(lib)

    # The measurement repeats power.tcl up to the table, so the session reads
    # the same files in the same order.
    head, mark, _ = text.partition("set table [open instances.tsv w]")
    if not mark:
        raise Unreadable(f"{path}: writes no instances.tsv, not the power script this breakdown knows")
    at = 0
    for step in ["if {[catch {", "foreach lib $::so::libs { read_liberty $lib }", "read_db $::so::odb",
                 "read_spef $::so::spef", "source ports.sdc", "source $::so::annotate"]:
        at = head.find(step, at)
        if at < 0:
            raise Unreadable(f"{path}: no {step!r} in its place, not the power script this breakdown knows")
    ports = need(path.parent / "ports.sdc")
    found["prelude"] = head.replace("source ports.sdc", "source {%s}" % ports.resolve())
    return found


def parse_macro_mw(pairs):
    result = {}
    for pair in pairs:
        name, _, value = pair.partition("=")
        try:
            result[name] = float(value)
        except ValueError:
            raise Unreadable(f"--macro-mw {pair}: give MASTER=MW")
    return result


# ---------------------------------------------------------------------------
# OpenROAD session
# ---------------------------------------------------------------------------

NETS_TCL = r"""
proc ::pb::write_nets {path} {
    set out [open $path w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        puts $out "N\t[string map {\\ {}} [$net getName]]"
        foreach iterm [$net getITerms] {
            set inst [string map {\\ {}} [[$iterm getInst] getName]]
            if {[$iterm isOutputSignal]} {
                puts $out "D\t$inst\t[[$iterm getMTerm] getName]"
            } elseif {[$iterm isInputSignal]} {
                puts $out "L\t$inst\t[[$iterm getMTerm] getName]"
            }
        }
        foreach bterm [$net getBTerms] {
            switch [$bterm getIoType] {
                INPUT  { puts $out "D\t<port>\t[$bterm getName]" }
                OUTPUT { puts $out "L\t<port>\t[$bterm getName]" }
            }
        }
    }
    close $out
}
"""

MEASURE_TCL = r"""
set ::pb::wanted [dict create]
set file [open {%(registers_in)s}]
foreach name [split [string trim [read $file]] \n] { dict set ::pb::wanted $name 1 }
close $file
set ::pb::scene [sta::cmd_scene]

proc ::pb::is_clock {cell port} {
    if {![info exists ::pb::clock($cell/$port)]} {
        set ::pb::clock($cell/$port) [get_property [get_lib_pins $cell/$port] is_register_clock]
    }
    return $::pb::clock($cell/$port)
}
proc ::pb::capacitance {cell port} {
    if {![info exists ::pb::cap($cell/$port)]} {
        set ::pb::cap($cell/$port) [get_property [get_lib_pins $cell/$port] capacitance]
    }
    return $::pb::cap($cell/$port)
}
proc ::pb::activity {pin} {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($key)]} { return $::so::activity($key) }
    incr ::pb::unannotated
    lrange [get_property $pin activity] 0 1
}

# Registers at the workload, as the sign-off read them
set ::pb::unannotated 0
set registers {}
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    if {![dict exists $::pb::wanted $name]} continue
    set cell    [get_property $inst ref_name]
    set clocks  {}
    set others  {}
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd]} continue
        set port [get_property $pin lib_pin_name]
        if {[::pb::is_clock $cell $port]} {
            lappend clocks [list [lindex [::pb::activity $pin] 0] [::pb::capacitance $cell $port]]
        } else {
            lappend others [list $pin [lindex [::pb::activity $pin] 1]]
        }
    }
    if {![llength $clocks]} { error "register $name ($cell) has no clock pin in Liberty" }
    lappend registers [list $name $inst $cell $clocks $others [sta::instance_power $inst $::pb::scene]]
}
if {[llength $registers] != [dict size $::pb::wanted]} {
    error "found [llength $registers] of the [dict size $::pb::wanted] registers"
}

# Clock alone: every other pin still, at its workload duty
foreach register $registers {
    foreach other [lindex $register 4] { sta::set_power_pin_activity [lindex $other 0] 0.0 [lindex $other 1] }
}
set kept {}
foreach register $registers { lappend kept [sta::instance_power [lindex $register 1] $::pb::scene] }

# Clock alone: every other pin still at 0
foreach register $registers {
    foreach other [lindex $register 4] { sta::set_power_pin_activity [lindex $other 0] 0.0 0.0 }
}
set zero {}
foreach register $registers { lappend zero [sta::instance_power [lindex $register 1] $::pb::scene] }

set table [open {%(registers_out)s} w]
puts $table "instance\tcell\tclock_density\tclock_cap_pf\tinternal_w\tswitching_w\tleakage_w\tkept_internal_w\tkept_switching_w\tkept_leakage_w\tzero_internal_w\tzero_switching_w\tzero_leakage_w"
foreach register $registers power_kept $kept power_zero $zero {
    lassign $register name inst cell clocks
    set density 0.0
    set cap 0.0
    foreach clock $clocks {
        set density [expr {max($density, [lindex $clock 0])}]
        set cap [expr {$cap + [lindex $clock 1]}]
    }
    set power [lrange [lindex $register 5] 0 2]
    puts $table [join [list $name $cell $density $cap {*}$power {*}[lrange $power_kept 0 2] {*}[lrange $power_zero 0 2]] \t]
}
close $table
puts "UNANNOTATED $::pb::unannotated"
"""


def run_openroad(arguments, power, out):
    registers_in = out / "registers.txt"
    nets = out / "nets.tsv"
    script = out / "measure.tcl"
    log = out / "openroad.log"
    text = power["prelude"] + "namespace eval ::pb {}\n" + NETS_TCL
    text += MEASURE_TCL % {"registers_in": registers_in, "registers_out": out / "registers.tsv"}
    if arguments.odb is None:
        text += "::pb::write_nets {%s}\n" % nets
    text += '} ::so::error]} { puts "Error: $::so::error"; exit 1 }\nputs "SCRIPT FINISHED"\n'
    script.write_text(text)
    command = [arguments.openroad, "-threads", str(arguments.threads), "-no_init", "-no_splash", "-exit", str(script)]
    sessions = [(command, log)]

    # A netlist other than the one the power run read gets a session of its own.
    if arguments.odb is not None:
        alone = out / "nets.tcl"
        alone.write_text("namespace eval ::pb {}\n" + NETS_TCL +
                         "read_db {%s}\n::pb::write_nets {%s}\nputs \"SCRIPT FINISHED\"\n" % (arguments.odb, nets))
        sessions.append(([arguments.openroad, "-threads", str(arguments.threads), "-no_init", "-no_splash",
                          "-exit", str(alone)], out / "nets.log"))
    for command, log in sessions:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=out)
        text = log.read_text()
        if result.returncode != 0 or not re.search(r"^SCRIPT FINISHED$", text, re.M):
            tail = "\n".join(text.splitlines()[-5:])
            raise Unreadable(f"openroad failed (exit {result.returncode}), see {log}:\n{tail}")
    unannotated = re.search(r"^UNANNOTATED (\d+)$", (out / "openroad.log").read_text(), re.M)
    if not unannotated:
        raise Unreadable(f"{out / 'openroad.log'}: no UNANNOTATED line")
    return out / "registers.tsv", nets, int(unannotated[1])


def read_registers(path):
    columns = ["instance", "cell", "clock_density", "clock_cap_pf", "internal_w", "switching_w", "leakage_w",
               "kept_internal_w", "kept_switching_w", "kept_leakage_w", "zero_internal_w", "zero_switching_w",
               "zero_leakage_w"]
    try:
        frame = pd.read_csv(need(path), sep="\t", dtype=str, keep_default_na=False)
        if list(frame.columns) != columns:
            raise ValueError(f"columns {' '.join(frame.columns)}")
        frame[columns[2:]] = frame[columns[2:]].astype(float)
    except (ValueError, pd.errors.ParserError) as error:
        raise Unreadable(f"{path}: {error}")
    return frame.set_index("instance")


def read_nets(path):
    loads = collections.defaultdict(collections.Counter)
    drivers = collections.defaultdict(collections.Counter)
    net_drivers, net_loads = [], []

    def flush():
        for driver in net_drivers:
            for load in net_loads:
                if load != driver:
                    loads[driver][load] += 1
                    drivers[load][driver] += 1

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "N" and len(fields) == 2:
                flush()
                net_drivers, net_loads = [], []
            elif fields[0] == "D" and len(fields) == 3:
                net_drivers.append(fields[1])
            elif fields[0] == "L" and len(fields) == 3:
                net_loads.append(fields[1])
            else:
                raise Unreadable(f"{path}:{number}: unparsed line {line.rstrip()!r}")
    flush()
    return loads, drivers


# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------

def cut(components):
    """Module path of at most UNIT_DEPTH instances, wrappers with their parent."""
    path = []
    for component in components:
        if GENERATE.match(component):
            continue
        if path and WRAPPER.match(component):
            break
        path.append(component)
    return ".".join(path[:UNIT_DEPTH])


def name_path(name):
    """(module components, RTL-named) of a leaf instance name."""
    scopes = name.split("/")
    leaf = scopes[-1]
    components = [part for scope in scopes[:-1] for part in DOTS.split(scope)]
    if "$" in leaf or "." in leaf:
        parts = DOTS.split(leaf.split("$")[0])
        return components + parts[:-1], True
    return components, False


def category(name, cell, group):
    leaf = name.split("/")[-1]
    if PHYSICAL.match(cell):
        return "physical cells"
    if not cell.startswith("sg13g2_"):
        return "SRAM macros" if cell.startswith("RM_IHPSG13_") else "partitions"
    if group == "clock" or GATE_CELL.match(cell) or any(family and family.match(name) for _, family in CLOCK_FAMILIES):
        return "clock network"
    if name.startswith("spare_"):
        return "spare cells"
    if PORT_BUFFER.match(leaf):
        return "port buffers"
    return "logic"


def assign_units(frame, loads, drivers, top):
    root = f"top level ({top})"
    to_partitions = "partition pins"
    direct, prefix, kind = {}, {}, {}
    for name, row_kind in frame["category"].items():
        kind[name] = row_kind
        components, named = name_path(name)
        path = cut(components)
        prefix[name] = path
        if named or path.count(".") + 1 >= UNIT_DEPTH:
            direct[name] = path or root

    def inside(unit, scope):
        return not scope or unit == scope or unit.startswith(scope + ".")

    def seen_as(other, walk):
        if other == "<port>":
            return root
        if other not in kind:
            return None
        if kind[other] == "partitions":
            return to_partitions
        if kind[other] in ("physical cells", "spare cells"):
            return None
        if other in direct:
            return direct[other]
        if kind[other] == "clock network":
            return None
        return walk(other) or (prefix[other] or None)

    def majority(counter, scope):
        votes = collections.Counter()
        for unit, count in counter.items():
            if unit is not None and inside(unit, scope):
                votes[unit] += count
        if not votes:
            return None
        best = max(votes.values())
        return min(unit for unit, count in votes.items() if count == best)

    forward, backward = {}, {}

    def walk_forward(name):
        if name in forward:
            return forward[name]
        forward[name] = None
        counter = collections.Counter()
        for load, count in loads.get(name, {}).items():
            counter[seen_as(load, walk_forward)] += count
        forward[name] = majority(counter, prefix[name])
        return forward[name]

    def walk_backward(name):
        if name in backward:
            return backward[name]
        backward[name] = None
        counter = collections.Counter()
        for driver, count in drivers.get(name, {}).items():
            counter[seen_as(driver, lambda other: walk_forward(other) or walk_backward(other))] += count
        backward[name] = majority(counter, prefix[name])
        return backward[name]

    sys.setrecursionlimit(max(10000, 4 * len(frame)))
    units, how = {}, {}
    for name in frame.index:
        if kind[name] != "logic":
            units[name], how[name] = kind[name], "row"
        elif name in direct:
            units[name], how[name] = direct[name], "name"
        elif walk_forward(name):
            units[name], how[name] = forward[name], "loads"
        elif walk_backward(name):
            units[name], how[name] = backward[name], "drivers"
        else:
            units[name], how[name] = prefix[name] or root, "name"
    return pd.Series(units), pd.Series(how)


def behind_gates(clock, drivers):
    """Whether each clock cell is fed, through other clock cells, by a clock gate."""
    gates = set(clock.index[matches(clock["cell"], GATE_CELL)])
    found = {}

    def fed(name):
        if name not in found:
            found[name] = False
            found[name] = any(driver in gates or (driver in clock.index and fed(driver))
                              for driver in drivers.get(name, {}))
        return found[name]

    return pd.Series({name: fed(name) for name in clock.index})


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def render(title, notes, header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    lines = [title, "=" * len(title)] + notes
    for position, row in enumerate(cells):
        parts = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(parts).rstrip())
        if position == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value * 1e3:.4f}"


def power_row(label, part, total_w, extra=()):
    mark = "" if part["split"].all() else "*"
    parts = [mw(part[column].sum()) + mark for column in ("internal_w", "switching_w", "leakage_w")]
    total = part["power_w"].sum()
    return [label, len(part), *extra, *parts, mw(total), f"{100 * total / total_w:.2f}"]


POWER_HEADER = ["internal mW", "switching mW", "leakage mW", "total mW", "share %"]


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

class Run:
    """One sign-off power run, checked against its report."""

    def __init__(self, arguments):
        self.folder = pathlib.Path(arguments.run)
        report_path, self.figures = read_report(self.folder)
        self.top = json.loads(report_path.read_text()).get("top", self.folder.name)
        self.frame = read_instances(self.folder / "power" / "instances.tsv")
        self.groups = read_groups(self.folder / "power" / "clocks.log")
        self.power = read_power_tcl(self.folder / "power" / "power.tcl")
        self.macro_mw = parse_macro_mw(arguments.macro_mw)
        self.partitions = {}
        for pair in arguments.partition_report:
            name, _, path = pair.partition("=")
            if not path.endswith("report.json"):
                raise Unreadable(f"--partition-report {pair}: give MASTER=path/report.json")
            self.partitions[name] = read_report(pathlib.Path(path).parent)[1]
        if missing := sorted(set(self.groups) - set(self.frame.index)):
            raise Unreadable(f"clocks.log groups instances that instances.tsv lacks: {', '.join(missing[:5])}")
        self.total_w = self.figures["power_mw"] / 1e3
        self.add_macros()
        self.regroup()

    def add_macros(self):
        frame = self.frame
        frame["power_w"] = frame["total_w"]
        frame["split"] = True
        self.explained = 0.0
        for master, milliwatts in self.macro_mw.items():
            copies = frame["cell"] == master
            if not copies.any():
                raise Unreadable(f"--macro-mw {master}: no instance of that master in instances.tsv")
            frame.loc[copies, "power_w"] = frame.loc[copies, "total_w"] + milliwatts / 1e3
            frame.loc[copies, "split"] = False
            self.explained += milliwatts * copies.sum()
        self.rows_mw = frame["total_w"].sum() * 1e3
        power_mw = self.figures["power_mw"]
        gap = power_mw - self.rows_mw - self.explained
        if close(gap, 0.0):
            return
        hint = ""
        silent = frame[(frame["total_w"] == 0) & ~frame["cell"].str.startswith("sg13g2_")]
        if len(silent):
            hint = "; rows without power: " + ", ".join(
                f"{count} x {cell} (--macro-mw {cell}={(power_mw - self.rows_mw) / count:.6g} if all of it is theirs)"
                for cell, count in silent.groupby("cell").size().items())
        raise Unreadable(f"power_mw {power_mw:.6f} mW and the sum of instances.tsv {self.rows_mw:.6f} mW plus"
                         f" {self.explained:.6f} mW of --macro-mw differ by {gap:.6f} mW, more than"
                         f" {TOLERANCE_MW} mW{hint}")

    def regroup(self):
        frame = self.frame
        frame["group"] = [self.groups.get(name, "combinational") for name in frame.index]
        frame.loc[~frame["cell"].str.startswith("sg13g2_"), "group"] = "macro"
        self.recomputed = {
            "power_mw": frame["power_w"].sum() * 1e3,
            "internal_power_mw": frame["internal_w"].sum() * 1e3,
            "switching_power_mw": frame["switching_w"].sum() * 1e3,
            "leakage_power_mw": frame["leakage_w"].sum() * 1e3,
        }
        for group in ("clock", "sequential", "combinational", "macro"):
            self.recomputed[f"{group}_power_mw"] = frame.loc[frame["group"] == group, "power_w"].sum() * 1e3
        for name in FIGURES:
            if not close(self.recomputed[name], self.figures[name]):
                raise Unreadable(f"{name}: the report has {self.figures[name]:.6f} mW, its rows and groups give"
                                 f" {self.recomputed[name]:.6f} mW")

    def measure(self, arguments, out):
        frame = self.frame
        if arguments.odb is not None:
            arguments.odb = need(arguments.odb).resolve()
            if arguments.odb == pathlib.Path(self.power["odb"]).resolve():
                arguments.odb = None
        registers = frame.index[(frame["group"] == "sequential") & frame["cell"].str.startswith("sg13g2_")]
        (out / "registers.txt").write_text("\n".join(registers) + "\n")
        registers_path, nets_path, self.unannotated = run_openroad(arguments, self.power, out)

        self.measured = read_registers(registers_path)
        if set(self.measured.index) != set(registers):
            raise Unreadable(f"{registers_path}: not the registers asked for")
        for column in ("internal_w", "switching_w", "leakage_w"):
            expected = frame.loc[self.measured.index, column]
            difference = (self.measured[column] - expected).abs().max()
            if difference > 1e-15 + 1e-9 * expected.abs().max():
                raise Unreadable(f"the session does not reproduce instances.tsv: registers' {column} differ by"
                                 f" up to {difference:.3g} W")

        self.loads, self.drivers = read_nets(nets_path)
        if strangers := sorted((set(self.loads) | set(self.drivers)) - set(frame.index) - {"<port>"}):
            raise Unreadable(f"{nets_path}: the netlist has {len(strangers)} instances that instances.tsv lacks,"
                             f" e.g. {strangers[0]}")

    def classify(self, out):
        frame = self.frame
        frame["category"] = [category(name, cell, group) for name, cell, group
                             in zip(frame.index, frame["cell"], frame["group"])]
        frame["unit"], frame["how"] = assign_units(frame, self.loads, self.drivers, self.top)
        frame["leaf"] = [name.split("/")[-1] for name in frame.index]
        physical = matches(frame["cell"], PHYSICAL)
        macros = ~frame["cell"].str.startswith("sg13g2_")
        frame["function"] = frame["cell"].str.replace(r"^sg13g2_", "", regex=True).str.replace(r"_\d+$", "", regex=True)
        frame.loc[macros, "function"] = "macro " + frame.loc[macros, "cell"]
        frame["drive"] = frame["cell"].str.extract(r"^sg13g2_\w+?_(\d+)$", expand=False).fillna("none")
        frame.loc[physical, "drive"] = "physical"
        frame.loc[macros, "drive"] = "macro"

        clock = frame[frame["category"] == "clock network"]
        other = "other cells of the clock group"
        family = pd.Series(other, index=clock.index)
        names = pd.Series(clock.index, index=clock.index)
        gated = behind_gates(clock, self.drivers)
        for label, pattern in CLOCK_FAMILIES:
            chosen = matches(clock["cell"], GATE_CELL) if pattern is None else matches(names, pattern)
            if label == "CTS trees behind clock gates":
                chosen &= gated
            family[chosen & (family == other)] = label
        frame["family"] = family.reindex(frame.index).fillna("")
        frame[["cell", "category", "group", "family", "unit", "how"]].to_csv(out / "units.tsv", sep="\t")
        self.starred = (["* the sum holds partitions whose power is macro_mw alone, in none of the three parts."]
                        if self.explained else [])

    def row(self, label, part, extra=()):
        return power_row(label, part, self.total_w, extra)

    def row_of(self, label, cells, watts, column):
        """A row of one measured figure, in the column of its kind."""
        values = ["-", "-", "-"]
        if column is not None:
            values[column] = mw(watts)
        return [label, cells, *values, mw(watts), f"{100 * watts / self.total_w:.2f}"]


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def table_groups(run):
    figures, frame = run.figures, run.frame
    rows = [[name, f"{figures[name]:.4f}", f"{run.recomputed[name]:.4f}",
             f"{figures[name] - run.recomputed[name]:+.1e}"] for name in FIGURES]
    notes = [f"{run.folder}: top {run.top}, {len(frame)} rows in power/instances.tsv.",
             f"Rows' sum of total_w: {run.rows_mw:.4f} mW, which is internal + switching + leakage."]
    if run.explained:
        copies = ", ".join(f"{(frame['cell'] == master).sum()} x {master} at {value:g} mW"
                           for master, value in run.macro_mw.items())
        notes.append(f"power_mw = rows' sum + {run.explained:.4f} mW of macro_mw ({copies}). These rows read 0 W"
                     " in instances.tsv and count in macro_power_mw but in none of the three parts.")
    else:
        notes.append("power_mw = rows' sum.")
    notes.append("Groups as the sign-off makes them: clock = an output carries a clock, sequential ="
                 " all_registers (clocks.log), macro = block masters, combinational = the rest.")
    notes.append(f"Each pair must agree within {TOLERANCE_MW} mW, else this script stops.")
    return render("1. Sign-off groups (mW)", notes, ["figure", "report", "recomputed", "difference"], rows)


def table_units(run):
    frame = run.frame
    traced = frame["how"].isin(["loads", "drivers"])
    rows = []
    logic = frame[frame["category"] == "logic"]
    for unit, part in sorted(logic.groupby("unit"), key=lambda item: -item[1]["power_w"].sum()):
        found = traced[part.index]
        rows.append(run.row(unit, part, [int(found.sum()), mw(part.loc[found, "power_w"].sum())]))
    for label in ["clock network", "SRAM macros", "partitions", "port buffers", "spare cells", "physical cells"]:
        part = frame[frame["category"] == label]
        if len(part):
            rows.append(run.row(label, part, [0, mw(0.0)]))
    rows.append(run.row("total", frame, [int(traced.sum()), mw(frame.loc[traced, "power_w"].sum())]))
    counts = frame["how"].value_counts()
    notes = [
        "Unit: the RTL module instance path in the cell's name (before '/' for kept hierarchy, before the",
        f"register or instance name otherwise), cut to {UNIT_DEPTH} levels. Generate scopes (gen_*[i]) are skipped,",
        "and clock-gate, SRAM and synchronizer wrappers (u_*gate*, u_*sram*, u_*sync*) count with their parent.",
        "A cell without an RTL name (_N_, place/wire/fanout/hold/rebuffer/split buffers, tie cells) takes the",
        "unit that most of its load pins have, following through other such cells, else that of its drivers,",
        "and only a unit inside the module its name places it in ('traced' columns). Ports count as the top",
        "level, partition input pins as 'partition pins'. Own rows: the sign-off's clock group, SRAM macros,",
        "partitions (macro_mw), input/output/scan port buffers, spare_* cells, fill/decap/antenna cells.",
        f"Assigned by name {counts.get('name', 0)}, by loads {counts.get('loads', 0)}, by drivers"
        f" {counts.get('drivers', 0)}, own rows {counts.get('row', 0)}.",
    ] + run.starred
    return render("2. Power by unit", notes, ["unit", "cells", "traced", "traced mW"] + POWER_HEADER, rows)


def table_functions(run):
    frame = run.frame
    rows = [run.row(function, part) for function, part
            in sorted(frame.groupby("function"), key=lambda item: -item[1]["power_w"].sum())]
    rows.append(run.row("total", frame))
    notes = ["Cell name without sg13g2_ and the drive suffix."] + run.starred
    return render("3. Power by cell function", notes, ["function", "cells"] + POWER_HEADER, rows)


def table_drives(run):
    frame = run.frame
    order = {"1": 1, "2": 2, "4": 4, "8": 8, "16": 16}
    rows = [run.row(drive, part) for drive, part
            in sorted(frame.groupby("drive"), key=lambda item: (order.get(item[0], 99), item[0]))]
    rows.append(run.row("total", frame))
    notes = ["Suffix _1 to _16. 'none' are tie cells, 'physical' fill, decap and antenna cells."] + run.starred
    return render("4. Power by drive strength", notes, ["drive", "cells"] + POWER_HEADER, rows)


def table_clock(run):
    frame, measured = run.frame, run.measured
    clock = frame[frame["category"] == "clock network"]
    rows = []
    for label, _ in CLOCK_FAMILIES + [("other cells of the clock group", None)]:
        part = clock[clock["family"] == label]
        if len(part):
            rows.append(run.row(label, part))
    rows.append(run.row("clock network = clock_power_mw", clock))
    if not close(clock["power_w"].sum() * 1e3, run.figures["clock_power_mw"]):
        raise Unreadable("the clock families do not add up to clock_power_mw")
    tree = clock[~clock["family"].isin(["clock gates (lgcp, slgcp)", "other cells of the clock group"])]
    rows.append(run.row("  of which buffers and inverters", tree))

    # Registers' clock pins
    sequential = frame[frame["group"] == "sequential"]
    spare = measured.index.str.startswith("spare_")
    kept_w = measured["kept_internal_w"].sum()
    rows.append(run.row("registers (sequential group)", sequential))
    rows.append(run.row_of("  clock pins, internal (clock alone)", len(measured), kept_w, 0))
    rows.append(run.row_of("    of which spare flops", int(spare.sum()), measured.loc[spare, "kept_internal_w"].sum(), 0))
    rest = sequential["power_w"].sum() - kept_w
    rows.append(["  rest: data pins, Q, leakage", len(measured), mw(sequential["internal_w"].sum() - kept_w),
                 mw(sequential["switching_w"].sum()), mw(sequential["leakage_w"].sum()), mw(rest),
                 f"{100 * rest / run.total_w:.2f}"])
    rows.append(run.row_of("  clock pins, other pins at duty 0", len(measured), measured["zero_internal_w"].sum(), 0))

    library = pathlib.Path(run.power["libs"][0])
    volts = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", library.read_text(), re.M)
    if not volts:
        raise Unreadable(f"{library}: no nom_voltage")
    volts = float(volts[1])
    pin_w = (0.5 * measured["clock_cap_pf"] * 1e-12 * volts ** 2 * measured["clock_density"]).sum()
    rows.append(run.row_of("register clock pin capacitance, switching", len(measured), pin_w, 1))
    notes = [
        "Clock network is the sign-off's clock group, split into families by instance name (first match in",
        "table order). A clkbuf_* is behind a clock gate when a gate drives it, directly or through clock cells.",
        "Clock pins, internal: Liberty internal power of the sequential group's standard cells with the clock",
        "alone toggling, measured with OpenROAD on power.tcl's own inputs (Liberty, odb, SPEF, ports.sdc,",
        "activity.tcl, in that order) after the activity of every pin but the Liberty clock pin (D, SCD, SCE,",
        "RESET_B, Q, ...) was set to 0 at its workload duty, so that Liberty's 'when' states weigh as in the",
        "workload, and read with sta::instance_power as power.tcl does. It is part of sequential_power_mw, and",
        "'rest' is the remainder of that group. 'other pins at duty 0' repeats it with duty 0 as well, which",
        "holds RESET_B low and so picks the reset-state tables.",
        f"Register clock pin capacitance: 0.5 x Liberty CLK capacitance x ({volts:g} V)^2 x the CLK pin's toggle",
        "rate in activity.tcl, summed. It is part of the switching power of the clock buffers that drive the",
        f"registers, inside the clock network above. {run.unannotated} register pins had no activity.tcl entry.",
        f"The families add up to clock_power_mw {run.figures['clock_power_mw']:.4f} mW (checked). Before the change the",
        "session gave every register the three figures of instances.tsv (checked). The clock pins are"
        f" {100 * kept_w / sequential['internal_w'].sum():.1f} % of the registers' internal power.",
    ]
    return render("5. Clock network split", notes, ["part", "cells"] + POWER_HEADER, rows)


def table_ranking(run, partition_reports):
    frame = run.frame
    clock = frame[frame["category"] == "clock network"]
    outside = frame[frame["category"] != "clock network"]
    logic_cells = outside["cell"].str.startswith("sg13g2_") & ~matches(outside["cell"], PHYSICAL)
    strong = outside[logic_cells & outside["drive"].isin(["2", "4", "8", "16"])]
    repair = outside[logic_cells & matches(outside["leaf"], REPAIR)]
    hold = outside[logic_cells & (matches(outside["leaf"], HOLD) | outside["cell"].str.contains("dlygate"))]
    leveling = clock["family"] == "leveling stages clock_level_*"
    tree = clock[~clock["family"].isin(["clock gates (lgcp, slgcp)", "other cells of the clock group"]) & ~leveling]
    sequential = frame[frame["group"] == "sequential"]
    rows = [
        run.row("(a) drive 2 and above, outside the clock network", strong),
        run.row("    of which repair buffers", strong[strong.index.isin(repair.index)]),
        run.row("    of which registers", strong[strong["group"] == "sequential"]),
        run.row("    of which spare cells", strong[strong["category"] == "spare cells"]),
        run.row("(b) repair buffers outside the clock network", repair),
        run.row("    of which drive 1", repair[repair["drive"] == "1"]),
        run.row("(b) hold buffers (holdN, dlygate)", hold),
        run.row("(c) leveling stages clock_level_*", clock[leveling]),
        run.row("(d) other tree buffers and inverters", tree),
        run.row("    clock gates, for reference", clock[clock["family"] == "clock gates (lgcp, slgcp)"]),
        run.row("(e) frozen: SRAM macros", frame[frame["category"] == "SRAM macros"]),
        run.row("(e) frozen: registers (sequential group, no spares)",
                sequential[~sequential.index.str.startswith("spare_")]),
    ]
    if (frame["category"] == "partitions").any():
        rows.append(run.row("(e) frozen: partitions (macro_mw)", frame[frame["category"] == "partitions"]))
        for master, figures in run.partitions.items():
            copies = int((frame["cell"] == master).sum())
            rows.append(run.row_of(f"    of which {master} clock network", copies,
                                   copies * figures["clock_power_mw"] / 1e3, None))
    rows.append(run.row("spare cells, for reference", frame[frame["category"] == "spare cells"]))
    notes = [
        "Repair buffers: place, wire, fanout, input, output, rebuffer, split, max_cap or load_slew and a number.",
        "Hold buffers: holdN and dlygate cells. (a) overlaps (b) and the registers as shown. (d) holds every",
        "buffer and inverter of the clock network but the leveling stages, SRAM clock stages included.",
    ] + run.starred
    if run.partitions:
        notes.append("Partition clock network: copies x clock_power_mw of " + ", ".join(partition_reports)
                     + ", inside the partitions' macro_mw.")
    return render("6. Ranking input", notes, ["item", "cells"] + POWER_HEADER, rows)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Break a sign-off power run down by unit, cell and clock.")
    parser.add_argument("run", help="sign-off output folder, e.g. build/signoff/baseline/bsm_carrier_eco1_window")
    parser.add_argument("--out", required=True, help="folder for the tables and the OpenROAD session")
    parser.add_argument("--odb", help="netlist for the unit tracing; default the odb that power.tcl reads")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="MASTER=MW",
                        help="power the sign-off added to each copy of a macro (its power.macro_mw)")
    parser.add_argument("--partition-report", action="append", default=[], metavar="MASTER=REPORT",
                        help="the partition's own report.json, for its clock network in the ranking")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()
    started = time.time()
    try:
        run = Run(arguments)
        out = pathlib.Path(arguments.out).resolve()
        out.mkdir(parents=True, exist_ok=True)
        run.measure(arguments, out)
        run.classify(out)
        text = "\n".join([table_groups(run), table_units(run), table_functions(run), table_drives(run),
                          table_clock(run), table_ranking(run, arguments.partition_report)])
    except Unreadable as error:
        sys.exit(f"power_breakdown.py: error: {error}")
    except RecursionError:
        sys.exit("power_breakdown.py: error: the unit tracing ran too deep")
    (out / "breakdown.txt").write_text(text)
    print(text, end="")
    print(f"\nfinished in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
