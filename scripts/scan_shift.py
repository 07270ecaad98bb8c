#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py : scan chain trace and shift simulation of a netlist
# ---------------------------------------------------------------------------

import argparse
import os
import pathlib
import random
import re
import subprocess
import sys
import time
import traceback

ROOT     = pathlib.Path(__file__).resolve().parent.parent
TEMPLATE = ROOT / "tb" / "scan_shift_tb.sv.in"
GATES    = ROOT / "tb" / "scan_shift_gates.v"
CELL_LIB = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_KIT = "ihp-sg13g2/libs.ref/sg13g2_sram"

PASS, FAIL, BROKEN = 0, 1, 2


class CheckError(Exception):
    """The check could not run: missing file, unparsed input or tool failure."""


# ---------------------------------------------------------------------------
# Liberty cells
# ---------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>(?:\s|\\\n|/\*.*?\*/)+)
  | (?P<open>(?P<group>[\w.]+)\s*\((?P<args>[^)]*)\)\s*\{)
  | (?P<complex>[\w.]+\s*\([^)]*\)\s*;)
  | (?P<simple>(?P<name>[\w.]+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;"{}]*?)\s*;)
  | (?P<close>\})
""", re.S | re.X)


class Group:
    def __init__(self, kind, args):
        self.kind       = kind
        self.args       = args
        self.attributes = {}
        self.children   = []

    def child(self, kind):
        return [group for group in self.children if group.kind == kind]


def read_liberty(path):
    text = path.read_text()
    stack = [Group("root", "")]
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: unparsed Liberty text {text[position:position + 40]!r}")
        position = match.end()
        if match.group("open"):
            group = Group(match.group("group"), match.group("args").strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group("simple"):
            stack[-1].attributes[match.group("name")] = match.group("value").strip().strip('"')
        elif match.group("close"):
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    return stack[0]


def plain(function):
    return re.sub(r"[\s()]", "", function)


class Cell:
    """Pins of a cell, macro or module, and what the trace needs of its function."""

    def __init__(self, name):
        self.name       = name
        self.directions = {}
        self.widths     = {}
        self.inverting  = None
        self.flop       = False
        self.clock      = None
        self.clock_fall = False
        self.polarity   = {}
        self.gate_clock = None
        self.gate_out   = None
        self.gate_test  = None
        self.module     = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    @property
    def scan_flop(self):
        return self.flop and "SCD" in self.directions and "SCE" in self.directions

    @property
    def transparent(self):
        return self.inverting is not None


def liberty_cells(path):
    cells = {}
    for library in read_liberty(path).child("library"):
        for group in library.child("cell"):
            cell = Cell(group.args)
            functions = {}
            for pin in group.child("pin"):
                direction = pin.attributes.get("direction", "")
                if direction not in ("input", "output", "inout"):
                    continue
                cell.directions[pin.args] = direction
                cell.widths[pin.args] = None
                if "function" in pin.attributes:
                    functions[pin.args] = plain(pin.attributes["function"])
                if pin.attributes.get("clock_gate_clock_pin") == "true":
                    cell.gate_clock = pin.args
                if pin.attributes.get("clock_gate_out_pin") == "true":
                    cell.gate_out = pin.args
                if pin.attributes.get("clock_gate_test_pin") == "true":
                    cell.gate_test = pin.args

            # Buffers and inverters, the only cells a trace passes
            inputs, outputs = cell.inputs(), cell.outputs()
            if len(inputs) == 1 and len(outputs) == 1 and not group.child("ff") and not group.child("latch"):
                function = functions.get(outputs[0], "")
                if function == inputs[0]:
                    cell.inverting = 0
                elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                    cell.inverting = 1

            # Flops, with the polarity of each output
            for ff in group.child("ff"):
                state, inverse = [name.strip() for name in ff.args.split(",")]
                clock = plain(ff.attributes.get("clocked_on", ""))
                cell.flop       = True
                cell.clock_fall = clock.startswith("!") or clock.endswith("'")
                cell.clock      = clock.strip("!'")
                for pin, function in functions.items():
                    if function == state:
                        cell.polarity[pin] = 0
                    elif function == inverse:
                        cell.polarity[pin] = 1
            cells[cell.name] = cell
    return cells


def macro_cells(directory, names):
    """Pins of the SRAM macros, and the model files, from the kit's Verilog models."""
    cells, files = {}, []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+);", re.M)
    for name in sorted(names):
        path = directory / f"{name}.v"
        if not path.is_file():
            continue
        text = path.read_text()
        cell = Cell(name)
        for direction, msb, lsb, ports in declaration.findall(text.split("`ifdef")[0]):
            for port in ports.split(","):
                cell.directions[port.strip()] = direction
                cell.widths[port.strip()] = (int(msb), int(lsb)) if msb else None
        if not cell.directions:
            raise CheckError(f"{path}: no port declarations found")
        cells[name] = cell
        files.append(path)

        # Behavioural cores of the functional branch
        functional = text.split("`ifdef FUNCTIONAL")[-1].split("`else")[0]
        for core in re.findall(r"^\s*(\w+)\s*#", functional, re.M):
            owner = [model for model in sorted(directory.glob("*.v"))
                     if re.search(rf"^\s*module\s+{core}\b", model.read_text(), re.M)]
            if not owner:
                raise CheckError(f"{path}: no model of {core} in {directory}")
            files.append(owner[0])
    return cells, list(dict.fromkeys(files))


# ---------------------------------------------------------------------------
# Verilog netlist
# ---------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    (?P<space>(?:\s|//[^\n]*|/\*.*?\*/)+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<identifier>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.S | re.X)

# Keywords that a structural netlist from write_verilog never holds
KEYWORDS = {
    "always", "initial", "reg", "integer", "parameter", "localparam", "defparam", "function", "task",
    "generate", "specify", "supply0", "supply1", "tri", "wand", "wor", "begin", "end", "module",
}


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


def expand(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [bit_name(name, index) for index in range(msb, lsb + step, step)]


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if any(digit in "xXzZ?" for digit in digits):
        return ["1'bx"] * (int(size) if size else 1)
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(size) if size else max(1, number.bit_length())
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(width))]


class Location:
    """File and line of an instance, counted only when a message names it."""

    def __init__(self, path, text, position):
        self.path     = path
        self.text     = text
        self.position = position

    def __str__(self):
        return f"{self.path}:{self.text.count(chr(10), 0, self.position) + 1}"


class Instance:
    def __init__(self, name, cell, location):
        self.name     = name
        self.cell     = cell
        self.location = location
        self.pins     = {}
        self.bits     = {}


class Module:
    def __init__(self, name, path):
        self.name      = name
        self.path      = path
        self.ports     = {}
        self.order     = []
        self.wires     = {}
        self.instances = []
        self.assigns   = []

    def width(self, name):
        if name in self.ports:
            return self.ports[name][1]
        return self.wires.get(name)


class VerilogReader:
    """Structural Verilog as write_verilog gives it. Anything else stops the check."""

    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.tokens = []
        position = 0
        for match in VERILOG_TOKEN.finditer(self.text):
            if match.start() != position:
                break
            position = match.end()
            kind = match.lastgroup
            if kind == "space":
                continue
            value = match.group()
            if kind == "escaped":
                value, kind = value[1:], "identifier"
            self.tokens.append((kind, value, match.start()))
        if position != len(self.text):
            self.fail(position, "unparsed text")
        self.index = 0

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        excerpt = self.text[position:position + 60].split("\n")[0]
        raise CheckError(f"{self.path}:{line}: {message} near {excerpt!r}")

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self.fail(token[2], f"expected {value or kind}")
        self.index += 1
        return token

    def modules(self):
        result = []
        while self.peek()[0] != "end":
            _, value, position = self.take()
            if value != "module":
                self.fail(position, "unparsed statement")
            result.append(self.module())
        if not result:
            self.fail(0, "no module")
        return result

    def module(self):
        module = Module(self.take(kind="identifier")[1], self.path)
        self.take("(")
        while self.peek()[1] != ")":
            module.order.append(self.take(kind="identifier")[1])
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, position = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout"):
                self.take()
                for port, width in self.declaration():
                    module.ports[port] = (value, width)
            elif value == "wire":
                self.take()
                for wire, width in self.declaration():
                    module.wires[wire] = width
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail(position, "assign of unequal widths")
                module.assigns.extend(zip(left, right))
            elif kind == "identifier" and value not in KEYWORDS:
                module.instances.append(self.instance(module))
            else:
                self.fail(position, "unparsed statement")

    def declaration(self):
        width = None
        if self.peek()[1] == "wire":
            self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take(kind="number")[1])
            self.take(":")
            lsb = int(self.take(kind="number")[1])
            self.take("]")
            width = (msb, lsb)
        names = [self.take(kind="identifier")[1]]
        while self.peek()[1] == ",":
            self.take(",")
            names.append(self.take(kind="identifier")[1])
        self.take(";")
        return [(name, width) for name in names]

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take()
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        name = self.take(kind="identifier")[1]
        if self.peek()[1] != "[":
            return expand(name, module.width(name))
        self.take("[")
        msb = int(self.take(kind="number")[1])
        if self.peek()[1] != ":":
            self.take("]")
            return [bit_name(name, msb)]
        self.take(":")
        lsb = int(self.take(kind="number")[1])
        self.take("]")
        return expand(name, (msb, lsb))

    def instance(self, module):
        _, cell, position = self.take(kind="identifier")
        instance = Instance(self.take(kind="identifier")[1], cell, Location(self.path, self.text, position))
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="identifier")[1]
            self.take("(")
            instance.pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return instance


# ---------------------------------------------------------------------------
# Connectivity of one module
# ---------------------------------------------------------------------------

def pin_root(key):
    return key.split("[")[0]


def pin_bits(cell, pin):
    if pin in cell.directions:
        return expand(pin, cell.widths.get(pin))
    root = pin_root(pin)
    if cell.widths.get(root) and pin in expand(root, cell.widths[root]):
        return [pin]
    return None


def module_cell(module):
    cell = Cell(module.name)
    cell.module = module.name
    for port, (direction, width) in module.ports.items():
        cell.directions[port] = direction
        cell.widths[port] = width
    return cell


class Netlist:
    """Nets, drivers and loads of one module, with assigned nets merged."""

    def __init__(self, module, cells):
        self.module = module
        self.cells  = cells
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)

        self.port_bits = {}
        for port, (direction, width) in module.ports.items():
            for bit in expand(port, width):
                self.port_bits[bit] = direction

        self.drivers = {}
        self.loads   = {}
        for bit, direction in self.port_bits.items():
            table = self.drivers if direction == "input" else self.loads
            table.setdefault(self.net(bit), []).append(("port", bit))

        self.instances = {}
        for instance in module.instances:
            cell = cells.get(instance.cell)
            where = instance.location
            if cell is None:
                raise CheckError(f"{where}: cell {instance.cell} of {instance.name} has no model")
            if instance.name in self.instances:
                raise CheckError(f"{where}: a second instance named {instance.name}")
            self.instances[instance.name] = instance
            for pin, bits in instance.pins.items():
                keys = pin_bits(cell, pin)
                if keys is None:
                    raise CheckError(f"{where}: {instance.cell} has no pin {pin}")
                if bits and len(bits) != len(keys):
                    raise CheckError(f"{where}: pin {pin} of {instance.name} takes {len(keys)} bits, "
                                     f"given {len(bits)}")
                for key, bit in zip(keys, bits):
                    net = self.net(bit)
                    instance.bits[key] = net
                    table = self.drivers if cell.directions[pin_root(key)] == "output" else self.loads
                    table.setdefault(net, []).append((instance.name, key))

    def join(self, left, right):
        left, right = self.net(left), self.net(right)
        if left != right:
            if right.startswith("1'b"):
                left, right = right, left
            self.parent[right] = left

    def net(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def cell(self, name):
        return self.cells[self.instances[name].cell]


# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------

class Stage:
    """One flop of a chain. Its value is the one before it, inverted by inversion."""

    def __init__(self, name, inversion, clock, fall, local=True):
        self.name      = name
        self.inversion = inversion
        self.clock     = clock
        self.fall      = fall
        self.local     = local


class Chain:
    def __init__(self, scan_in):
        self.scan_in   = scan_in
        self.index     = bit_index(scan_in)
        self.scan_out  = None
        self.stages    = []
        self.inversion = 0
        self.segments  = []
        self.errors    = []
        self.clock     = None
        self.latency   = None
        self.shift     = None

    @property
    def edge(self):
        edges = {"fall" if stage.fall else "rise" for stage in self.stages}
        return "+".join(sorted(edges, reverse=True)) or "-"


def listed(names, limit=3):
    names = sorted(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


class Level:
    """Chains of one module. The chains of a sub-module count as segments."""

    def __init__(self, module, cells, settings, levels, stitch):
        self.module   = module
        self.settings = settings
        self.netlist  = Netlist(module, cells)
        self.levels   = levels
        self.stitch   = stitch
        self.chains   = []
        self.errors   = []
        self.notes    = []
        self.flops    = 0
        self.spares   = 0

    def forward(self, net, inversion):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found, stack, seen = [], [(net, inversion)], set()
        while stack:
            net, inversion = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.netlist.loads.get(net, []):
                if owner == "port":
                    if pin_root(pin) == self.settings.scan_out:
                        found.append(("out", pin, inversion, None))
                    continue
                cell = self.netlist.cell(owner)
                if cell.transparent:
                    output = self.netlist.instances[owner].bits.get(cell.outputs()[0])
                    if output is not None:
                        stack.append((output, inversion ^ cell.inverting))
                elif cell.scan_flop and pin == "SCD":
                    found.append(("flop", owner, inversion, None))
                elif (owner, pin) in self.segment_inputs:
                    found.append(("segment", owner, inversion, pin))
        return found

    def backward(self, net):
        """Driver of a net behind buffers and inverters: kind, owner, pin, inversion."""
        inversion = 0
        for _ in range(10000):
            if net.startswith("1'b"):
                return "constant", net, None, inversion
            drivers = self.netlist.drivers.get(net, [])
            if len(drivers) != 1:
                return ("multiple" if drivers else "undriven"), net, None, inversion
            owner, pin = drivers[0]
            if owner == "port":
                return "port", pin, None, inversion
            cell = self.netlist.cell(owner)
            if not cell.transparent:
                return "cell", owner, pin, inversion
            inversion ^= cell.inverting
            net = self.netlist.instances[owner].bits.get(cell.inputs()[0], "1'bx")
        return "loop", net, None, inversion

    def on_scan_enable(self, instance, pin):
        kind, owner, _, inversion = self.backward(instance.bits.get(pin, "1'bx"))
        return kind == "port" and owner == self.settings.scan_enable and inversion == 0

    def clock_root(self, net):
        """Clock port behind a clock pin, through buffers, inverters and clock gates."""
        inversion = 0
        for _ in range(100):
            kind, owner, pin, step = self.backward(net)
            inversion ^= step
            if kind == "port":
                return owner, inversion, None
            if kind != "cell":
                return None, inversion, f"clock net {owner} is {kind}"
            cell = self.netlist.cell(owner)
            instance = self.netlist.instances[owner]
            if pin != cell.gate_out:
                return None, inversion, f"clock passes through {owner} ({cell.name})"
            if cell.gate_test is None:
                return None, inversion, f"clock gate {owner} ({cell.name}) has no test enable"
            if not self.on_scan_enable(instance, cell.gate_test):
                return None, inversion, f"test enable of clock gate {owner} is not on {self.settings.scan_enable}"
            net = instance.bits.get(cell.gate_clock, "1'bx")
        return None, inversion, "clock trace does not end"

    def trace(self):
        self.segment_inputs = {}
        for owner, instance in self.netlist.instances.items():
            below = self.levels.get(self.netlist.cell(owner).module)
            if below:
                for chain in below.chains:
                    self.segment_inputs[(owner, chain.scan_in)] = chain

        # Scan flops, spares and plain flops
        scan_flops, plain_flops, enables = set(), [], []
        for name, instance in self.netlist.instances.items():
            cell = self.netlist.cell(name)
            if not cell.flop:
                continue
            if re.match(self.settings.spare, name):
                self.spares += 1
            elif not cell.scan_flop:
                plain_flops.append(name)
            else:
                scan_flops.add(name)
                if not self.on_scan_enable(instance, "SCE"):
                    enables.append(name)
        self.flops = len(scan_flops)
        if enables:
            self.errors.append(f"SCE of {len(enables)} scan flops is not on {self.settings.scan_enable}: "
                               f"{listed(enables)}")
        if plain_flops:
            self.notes.append(f"{len(plain_flops)} flops without scan that are not spares: {listed(plain_flops)}")

        # Chains
        scan_in = sorted((bit for bit, direction in self.netlist.port_bits.items()
                          if pin_root(bit) == self.settings.scan_in and direction == "input"), key=bit_index)
        if not scan_in:
            raise CheckError(f"{self.module.name} has no input {self.settings.scan_in}")
        self.chains = [self.trace_chain(bit) for bit in scan_in]

        # Every scan flop, segment and scan output on exactly one chain
        count = {}
        for chain in self.chains:
            for stage in chain.stages:
                if stage.local:
                    count[stage.name] = count.get(stage.name, 0) + 1
        missing = scan_flops - set(count)
        if missing:
            self.errors.append(f"{len(missing)} scan flops on no chain: {listed(missing)}")
        doubled = [name for name, times in count.items() if times > 1]
        if doubled:
            self.errors.append(f"{len(doubled)} scan flops on more than one chain: {listed(doubled)}")
        used = [segment for chain in self.chains for segment in chain.segments]
        for owner, pin in self.segment_inputs:
            if (owner, pin) not in used:
                self.errors.append(f"the chain of {owner} from {pin} is on no chain")
        ends = {chain.scan_out for chain in self.chains}
        for bit, direction in self.netlist.port_bits.items():
            if pin_root(bit) == self.settings.scan_out and bit not in ends:
                self.errors.append(f"{bit} ends no chain")

        for owner in sorted({owner for owner, _ in self.segment_inputs}):
            if not self.on_scan_enable(self.netlist.instances[owner], self.settings.scan_enable):
                self.errors.append(f"{self.settings.scan_enable} of {owner} is not on {self.settings.scan_enable}")

        self.compare_stitch()

    def trace_chain(self, bit):
        chain = Chain(bit)
        net, inversion = self.netlist.net(bit), 0
        visited, clock_errors = set(), set()
        while True:
            found = self.forward(net, inversion)
            where = chain.stages[-1].name if chain.stages else bit
            if not found:
                chain.errors.append(f"broken after {where}: no scan input or {self.settings.scan_out} follows")
                break
            if len(found) > 1:
                chain.errors.append(f"forks after {where} to {listed(str(item[1]) for item in found)}")
                break
            kind, owner, inversion, pin = found[0]
            if kind == "out":
                chain.scan_out, chain.inversion = owner, inversion
                break
            if (owner, pin) in visited:
                chain.errors.append(f"loops back to {owner}")
                break
            visited.add((owner, pin))
            instance = self.netlist.instances[owner]
            cell = self.netlist.cell(owner)

            if kind == "flop":
                clock, clock_inversion, error = self.clock_root(instance.bits.get(cell.clock, "1'bx"))
                if error:
                    clock_errors.add(error)
                chain.stages.append(Stage(owner, inversion, clock, bool(cell.clock_fall ^ clock_inversion)))
                outputs = [(instance.bits[output], polarity)
                           for output, polarity in cell.polarity.items() if output in instance.bits]

            # A sub-module's chain stands in for its flops
            else:
                segment = self.segment_inputs[(owner, pin)]
                chain.segments.append((owner, pin))
                for position, stage in enumerate(segment.stages):
                    clock, clock_inversion, error = self.clock_root(instance.bits.get(stage.clock or "", "1'bx"))
                    if error:
                        clock_errors.add(error)
                    chain.stages.append(Stage(f"{owner}/{stage.name}",
                                              stage.inversion ^ (inversion if position == 0 else 0),
                                              clock, bool(stage.fall ^ clock_inversion), local=False))
                if segment.errors or segment.scan_out is None:
                    chain.errors.append(f"the chain of {owner} from {pin} fails in {cell.module}")
                    break
                through = segment.inversion ^ (0 if segment.stages else inversion)
                outputs = [(instance.bits.get(segment.scan_out, "1'bx"), through)]

            # A flop with both outputs in use goes on from the one that leads on
            live = [(output, polarity) for output, polarity in outputs if self.forward(output, polarity)]
            if len(live) != 1:
                chain.errors.append(f"both outputs of {owner} lead on" if live else
                                    f"broken after {owner}: no scan input or {self.settings.scan_out} follows")
                break
            net, inversion = live[0]
        chain.errors.extend(sorted(clock_errors))

        # Clock, edge order and end
        clocks = sorted({stage.clock for stage in chain.stages if stage.clock})
        chain.clock = "+".join(clocks) or None
        if len(clocks) > 1:
            chain.errors.append(f"flops of more than one clock: {', '.join(clocks)}")
        for before, after in zip(chain.stages, chain.stages[1:]):
            if before.fall and not after.fall:
                chain.errors.append(f"mis-ordered: {after.name} on the rising edge follows "
                                    f"{before.name} on the falling edge")
                break
        if not chain.stages and not chain.errors:
            chain.errors.append("no flops")
        if chain.scan_out is not None and bit_index(chain.scan_out) != chain.index:
            chain.errors.append(f"ends on {chain.scan_out}, not {bit_name(self.settings.scan_out, chain.index)}")
        chain.latency = latency(chain)
        return chain

    def compare_stitch(self):
        if self.stitch is None:
            return
        path, lines = self.stitch
        if not lines:
            self.errors.append(f"{path} lists no chain")
        chains = {chain.index: chain for chain in self.chains}
        for index, clock, count, last in lines:
            chain = chains.get(index)
            if chain is None:
                self.errors.append(f"chain {index} of {path} is not in the netlist")
                continue
            if chain.clock != clock:
                chain.errors.append(f"clock {chain.clock}, stitched on {clock}")
            if len(chain.stages) != count:
                chain.errors.append(f"{len(chain.stages)} flops, stitched with {count}")
            if chain.stages and chain.stages[-1].name.replace("\\", "") != last:
                chain.errors.append(f"ends on {chain.stages[-1].name}, stitched to end on {last}")


def read_stitch_log(path):
    if not path.is_file():
        raise CheckError(f"{path}: no such file")
    pattern = re.compile(r"^scan_stitch: chain (\d+) on (\S+), (\d+) flops, ends on (\S+)$")
    lines = []
    for line in path.read_text().splitlines():
        match = pattern.match(line.strip())
        if match:
            lines.append((int(match.group(1)), match.group(2), int(match.group(3)),
                          match.group(4).replace("\\", "")))
    return lines


# ---------------------------------------------------------------------------
# Expected shift response
# ---------------------------------------------------------------------------
# Time runs in quarter cycles: the clocks rise at 0, scan_in changes at 1,
# the clocks fall at 2 and scan_out is sampled at 3. Each flop takes a bit at
# its first edge after the bit reached it, so a flop on the falling edge after
# one on the rising edge adds half a cycle, and a chain delays scan_in by its
# latency in cycles rather than by its length.

def latency(chain):
    arrival = 1
    for stage in chain.stages:
        edge = 2 if stage.fall else 0
        arrival += (edge - arrival) % 4 or 4
    return max(0, -(-(arrival - 3) // 4))


def expected(chain, stimulus):
    """Samples of scan_out, None while the flops still show their start state."""
    inversion = chain.inversion
    for stage in chain.stages:
        inversion ^= stage.inversion
    return [None if cycle < chain.latency else stimulus[cycle - chain.latency] ^ inversion
            for cycle in range(len(stimulus))]


def observed_delay(source, got, limit):
    for delay in range(limit):
        for inversion in (0, 1):
            if all(got[cycle] == source[cycle - delay] ^ inversion for cycle in range(delay, len(got))):
                return delay
    return None


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def run(command, log, cwd, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{pathlib.Path(command[0]).name} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"{command[0]}: {error}")
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{pathlib.Path(command[0]).name} failed with status {result.returncode}, see {log}\n  "
                         + "\n  ".join(tail))


def testbench(module, clocks, settings, cycles):
    declarations, connections, hold = [], [], []
    for port in module.order:
        direction, width = module.ports[port]
        size = "" if width is None else f"[{width[0]}:{width[1]}] "
        declarations.append(f"    logic {size}{port};")
        connections.append(f"        .{port}({port})")
        if direction == "input" and port not in clocks and port != settings.scan_in:
            hold.append(f"        {port} = '{settings.hold.get(port, '0')};")
    width = module.ports[settings.scan_in][1]
    replacements = {
        "@LEVEL@":        module.name,
        "@CYCLES@":       str(cycles),
        "@IN_WIDTH@":     str(abs(width[0] - width[1]) + 1 if width else 1),
        "@SCAN_IN@":      settings.scan_in,
        "@SCAN_OUT@":     settings.scan_out,
        "@DECLARATIONS@": "\n".join(declarations),
        "@CONNECTIONS@":  ",\n".join(connections),
        "@HOLD@":         "\n".join(hold),
        "@CLOCKS_LOW@":   "\n".join(f"        {clock} = 1'b0;" for clock in clocks),
        "@CLOCKS_HIGH@":  "\n".join(f"            {clock} = 1'b1;" for clock in clocks),
        "@CLOCKS_FALL@":  "\n".join(f"            {clock} = 1'b0;" for clock in clocks),
    }
    text = TEMPLATE.read_text()
    for key, value in replacements.items():
        text = text.replace(key, value)
    if re.search(r"@[A-Z_]+@", text):
        raise CheckError(f"{TEMPLATE}: placeholder left in the testbench")
    return text


def simulate(level, netlists, models, settings, out):
    module = level.module
    chains = [chain for chain in level.chains if chain.latency is not None and chain.scan_out is not None]
    clocks = sorted({chain.clock for chain in chains if chain.clock and "+" not in chain.clock})
    if not clocks:
        for chain in level.chains:
            chain.shift = "not simulated, no chain has a clock port to drive"
        return 0, 0.0, 0.0
    for port in clocks:
        if module.ports.get(port, ("", None))[0] != "input":
            raise CheckError(f"clock {port} is not an input of {module.name}")
    cycles = max(chain.latency for chain in chains) + settings.extra

    # Stimulus words, bit 0 of scan_in in the least significant place
    bits = expand(settings.scan_in, module.ports[settings.scan_in][1])
    generator = random.Random(settings.seed)
    stimulus = {bit: [generator.getrandbits(1) for _ in range(cycles)] for bit in bits}
    with open(out / "stimulus.hex", "w") as handle:
        for cycle in range(cycles):
            handle.write(f"{sum(stimulus[bit][cycle] << bit_index(bit) for bit in bits):x}\n")
    (out / "scan_shift_tb.sv").write_text(testbench(module, clocks, settings, cycles))

    # Build with the Liberty cell models and the kit's functional SRAM models.
    # C++ at -O0 builds several times faster, and the few thousand cycles
    # run in seconds all the same.
    build = out / "obj"
    sources = [out / "cells.v", GATES] + models + [path.resolve() for path in netlists] + [out / "scan_shift_tb.sv"]
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "+define+FUNCTIONAL",
               "--Mdir", str(build), "-o", "scan_shift_sim", "--threads", "1",
               "--build-jobs", str(settings.threads), "--verilate-jobs", str(settings.threads),
               "-CFLAGS", "-O0"] + [str(path) for path in sources]
    start = time.monotonic()
    run(command, out / "verilator.log", out, settings.timeout)
    compiled = time.monotonic() - start

    # Flops start from random values
    start = time.monotonic()
    run([str(build / "scan_shift_sim"), f"+stimulus={out / 'stimulus.hex'}", f"+samples={out / 'samples.hex'}",
         "+verilator+rand+reset+2", f"+verilator+seed+{settings.seed}"],
        out / "simulation.log", out, settings.timeout)
    simulated = time.monotonic() - start

    lines = (out / "samples.hex").read_text().split()
    if len(lines) != cycles:
        raise CheckError(f"{out / 'samples.hex'}: {len(lines)} samples, expected {cycles}")
    try:
        words = [int(line, 16) for line in lines]
    except ValueError:
        raise CheckError(f"{out / 'samples.hex'}: unknown bits on {settings.scan_out}")

    # Compare
    for chain in level.chains:
        if chain not in chains or chain.clock not in clocks:
            chain.shift = "not simulated"
            continue
        source = stimulus[chain.scan_in]
        want = expected(chain, source)
        got = [(word >> bit_index(chain.scan_out)) & 1 for word in words]
        checked = [cycle for cycle, value in enumerate(want) if value is not None]
        wrong = [cycle for cycle in checked if got[cycle] != want[cycle]]
        if len(checked) < settings.extra:
            chain.shift = f"only {len(checked)} cycles checked"
        elif wrong:
            delay = observed_delay(source, got, cycles - settings.extra // 2)
            seen = f", {settings.scan_out} follows {settings.scan_in} {delay} cycles late" if delay is not None else ""
            chain.shift = f"{len(wrong)} of {len(checked)} cycles wrong, first at cycle {wrong[0]}{seen}"
        else:
            chain.shift = "PASS"
    return cycles, compiled, simulated


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def report(levels, level, settings, cycles, times):
    lines = [f"scan_shift: {settings.level} from {', '.join(map(str, settings.netlist))}"]
    status = PASS
    for name, traced in levels.items():
        lines.append(f"module {name}: {traced.flops} scan flops, {traced.spares} spare flops ignored")
        lines.append(f"  {'chain':<28} {'clock':<10} {'edge':<10} {'flops':>6} {'latency':>8}  result")
        for chain in traced.chains:
            notes = list(chain.errors)
            if traced is level and not settings.trace_only and chain.shift != "PASS":
                notes.append(f"shift: {chain.shift}")
            status = FAIL if notes else status
            route = f"{chain.scan_in} -> {chain.scan_out or '?'}"
            through = "".join(f"  through {owner} {pin}" for owner, pin in chain.segments)
            lines.append(f"  {route:<28} {str(chain.clock):<10} {chain.edge:<10} {len(chain.stages):>6} "
                         f"{str(chain.latency):>8}  {'FAIL' if notes else 'PASS'}{through}")
            lines.extend(f"      {note}" for note in notes)
        for error in traced.errors:
            lines.append(f"  FAIL {error}")
            status = FAIL
        lines.extend(f"  note: {note}" for note in traced.notes)
    if settings.trace_only:
        lines.append("shift not simulated")
    else:
        lines.append(f"shift: {cycles} cycles, seed {settings.seed}")
    lines.append("time: " + ", ".join(f"{step} {seconds:.1f} s" for step, seconds in times))
    lines.append(f"{'PASS' if status == PASS else 'FAIL'} scan_shift {settings.level}")
    return "\n".join(lines) + "\n", status


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def arguments():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation of a level's netlist.")
    parser.add_argument("--level", required=True, help="module simulated as the top")
    parser.add_argument("--netlist", action="append", required=True, type=pathlib.Path,
                        help="gate netlist, once for every module below the level as well")
    parser.add_argument("--stitch-log", action="append", default=[], metavar="MODULE=LOG",
                        help="scan_stitch log whose chains the module must match")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held during shift, all others held low")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--spare", default="spare_", help="start of the names of spare cells")
    parser.add_argument("--extra", type=int, default=64, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains without simulation")
    return parser.parse_args()


def check(settings, out):
    started = time.monotonic()
    settings.hold = dict(item.partition("=")[::2] for item in settings.hold)
    for port, value in settings.hold.items():
        if value not in ("0", "1"):
            raise CheckError(f"--hold {port}={value}: the value must be 0 or 1")
    for path in settings.netlist:
        if not path.is_file():
            raise CheckError(f"{path}: no such file")
    flow_home, pdk_root = os.environ.get("FLOW_HOME"), os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        raise CheckError("FLOW_HOME and PDK_ROOT must be set")

    # Cell models from the Liberty view
    liberty = pathlib.Path(flow_home) / CELL_LIB
    if not liberty.is_file():
        raise CheckError(f"{liberty}: no such file")
    cells = liberty_cells(liberty)
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {out / 'cells.v'}"],
        out / "yosys.log", out, 600)

    # Netlists, and the macros that they hold
    modules = {}
    for path in settings.netlist:
        for module in VerilogReader(path).modules():
            modules[module.name] = module
    if settings.level not in modules:
        raise CheckError(f"module {settings.level} is not in {', '.join(map(str, settings.netlist))}")
    top = modules[settings.level]
    for port in list(settings.hold) + [settings.scan_in, settings.scan_out, settings.scan_enable]:
        if port not in top.ports:
            raise CheckError(f"{settings.level} has no port {port}")
    used = {instance.cell for module in modules.values() for instance in module.instances}
    macros, models = macro_cells(pathlib.Path(pdk_root) / SRAM_KIT / "verilog", used - set(cells) - set(modules))
    cells.update(macros)
    cells.update({name: module_cell(module) for name, module in modules.items()})
    parsed = time.monotonic() - started

    stitch = {}
    for item in settings.stitch_log:
        name, _, path = item.partition("=")
        if name not in modules:
            raise CheckError(f"--stitch-log names {name}, which is in no netlist")
        stitch[name] = (path, read_stitch_log(pathlib.Path(path)))

    # Modules below the level first
    levels = {}

    def visit(name, path):
        if name in path:
            raise CheckError(f"{name} instantiates itself")
        for instance in modules[name].instances:
            if instance.cell in modules and instance.cell not in levels:
                visit(instance.cell, path + [name])
        levels[name] = Level(modules[name], cells, settings, levels, stitch.get(name))
        levels[name].trace()

    visit(settings.level, [])
    level = levels[settings.level]
    traced = time.monotonic() - started - parsed

    cycles = compiled = simulated = 0
    if not settings.trace_only:
        cycles, compiled, simulated = simulate(level, settings.netlist, models, settings, out)
    times = [("parse", parsed), ("trace", traced), ("build", compiled), ("simulation", simulated)]
    return report(levels, level, settings, cycles, times)


def main():
    settings = arguments()
    out = settings.out.resolve()
    try:
        out.mkdir(parents=True, exist_ok=True)
        text, status = check(settings, out)
    except CheckError as error:
        text, status = f"scan_shift: {settings.level}: the check did not run: {error}\n" \
                       f"FAIL scan_shift {settings.level}\n", BROKEN
    if out.is_dir():
        (out / "report.txt").write_text(text)
    print(text, end="")
    return status


if __name__ == "__main__":
    # A fault of the script itself counts as a check that did not run
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("FAIL scan_shift: internal error")
        sys.exit(BROKEN)
