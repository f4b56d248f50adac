#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
import time
from collections import defaultdict, deque
from dataclasses import dataclass, field
from pathlib import Path

from verilog_netlist import InputError, Parser, net_bits

REPOSITORY = Path(__file__).resolve().parent.parent

# Scan pins of flip-flops, dead in the functional mode.
SCAN_PINS = {"SI", "SE"}

HELP = """\
Reset-domain check of a flat gate-level netlist in the functional mode.

R1 (foreign clear): a register whose asynchronous clear or set comes from the reset of another clock (or from
a register of another clock) must be the first stage of a synchronizer. Its output reaches, through buffers and
inverters only, exactly one D pin of a register of its own clock with no foreign clear, and that register's
output likewise reaches exactly one D pin of a third such register.

R2 (assertion reaches only synchronizer stages): every register reached combinationally from the output of a
register cleared or set from a reset port must either be cleared or set from the same reset, or be a
resynchronizing stage, whose output reaches through buffers and inverters only D or SI pins of registers of its
own clock. No output port and no macro pin may be reached.

Clocks are traced from each register's clock pin back through buffers, inverters and clock gates to a clock
port. Held ports (--hold) and tie cells are propagated as constants through combinational cells, using the
Liberty functions. A gate that the constants reduce to one live input (a test multiplexer, say) counts as a
buffer or an inverter, and a gate input that the constants make dead is not followed. SI and SE of flip-flops
and the test pin of clock gates are scan-only and never followed. Registers whose clock and asynchronous pins
are all held constant (spare cells) are listed and left out.

Not judged: the timing of any path, the logic function of a synchronizer, glitches on a reset tree built of
gates other than buffers and inverters (such a source is a failure), latches as synchronizer stages, and
anything inside a macro.

Example, the top in the functional mode:
  check_reset_domains.py --netlist final.v --top yushan_dds --liberty LIBS_SS MACRO_LIBS \\
    --clock core_clk reg_clk --reset core_rst_n=core_clk reg_rst_n=reg_clk \\
    --macro yushan_tile fakeram_256x128 fakeram_256x64 fakeregfile_128x64 --hold test_mode=0 scan_en=0
"""


# REPORT
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def line(self, verdict, name, figure, text=""):
        print(f"{verdict} {name} {figure}" + (f" {text}" if text else ""), flush=True)
        self.passed += verdict == "PASS"
        self.failed += verdict == "FAIL"

    def check(self, name, ok, figure, text=""):
        self.line("PASS" if ok else "FAIL", name, figure, text)

    def info(self, name, figure, text=""):
        self.line("INFO", name, figure, text)

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed or not self.passed else 0


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(REPOSITORY)) if REPOSITORY in path.parents else str(path)


def noun(count, word):
    return word if count == 1 else f"{word}s"


def plural(count, word):
    return f"{count} {noun(count, word)}"


def listing(names, limit=6):
    names = sorted(names)
    text = ", ".join(str(name) for name in names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


# BOOLEAN FUNCTIONS
# A function of n variables is held as an integer truth table of 2**n bits; bit k is the value when
# variable i takes bit i of k.
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def variable_mask(index, count):
    size = 1 << count
    return sum(1 << row for row in range(size) if row >> index & 1)


class Function:
    def __init__(self, text):
        self.text = text
        tokens = []
        for match in FUNCTION_TOKEN.finditer(text.strip()):
            name, constant, operator = match.groups()
            if name:
                tokens.append(("name", name))
            elif constant:
                tokens.append(("constant", int(constant)))
            elif operator and not operator.isspace():
                tokens.append(("operator", operator))
        self.variables = tuple(sorted({value for kind, value in tokens if kind == "name"}))
        self.count = len(self.variables)
        if self.count > 12:
            raise InputError(f"function {text!r} has too many inputs")
        self.full = (1 << (1 << self.count)) - 1
        self.masks = {name: variable_mask(index, self.count) for index, name in enumerate(self.variables)}
        self.tokens = tokens
        self.position = 0
        self.table = self.either()
        if self.position != len(tokens):
            raise InputError(f"cannot read the function {text!r}")
        del self.tokens

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def either(self):
        value = self.both()
        while self.peek() in (("operator", "+"), ("operator", "|")):
            self.position += 1
            value |= self.both()
        return value

    def both(self):
        value = self.exclusive()
        while True:
            kind, token = self.peek()
            if token in ("*", "&"):
                self.position += 1
            elif not (kind in ("name", "constant") or token in ("!", "(")):
                return value
            value &= self.exclusive()

    def exclusive(self):
        value = self.unary()
        while self.peek() == ("operator", "^"):
            self.position += 1
            value ^= self.unary()
        return value

    def unary(self):
        kind, token = self.peek()
        if token == "!":
            self.position += 1
            return self.full ^ self.unary()
        self.position += 1
        if kind == "name":
            value = self.masks[token]
        elif kind == "constant":
            value = self.full if token else 0
        elif token == "(":
            value = self.either()
            if self.peek() != ("operator", ")"):
                raise InputError(f"unbalanced parentheses in {self.text!r}")
            self.position += 1
        else:
            raise InputError(f"cannot read the function {self.text!r}")
        while self.peek() == ("operator", "'"):
            self.position += 1
            value = self.full ^ value
        return value

    def restrict(self, table, name, value):
        """The table with one variable held; the result no longer depends on it."""
        mask = self.masks[name]
        shift = 1 << self.variables.index(name)
        if value:
            kept = table & mask
            return kept | kept >> shift
        kept = table & (self.full ^ mask)
        return kept | kept << shift

    def depends(self, table, name):
        return self.restrict(table, name, 0) != self.restrict(table, name, 1)


# LIBERTY
LIBERTY_CELL = re.compile(r'\bcell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{')
LIBERTY_TABLE = re.compile(r'\b(?:values|index_\d)\s*\((?:[^()"]|"[^"]*")*\)\s*;')
LIBERTY_ITEM = re.compile(r'(\w+)\s*\(((?:[^(){}"]|"[^"]*")*)\)\s*\{|(\})|(\{)|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*?)\s*;')
LIBERTY_GROUPS = {"cell", "pin", "bus", "ff", "latch", "statetable"}
LIBERTY_ATTRIBUTES = {"direction", "function", "clock", "clocked_on", "next_state", "clear", "preset", "enable",
                      "data_in", "clock_gating_integrated_cell", "clock_gate_clock_pin", "clock_gate_enable_pin",
                      "clock_gate_test_pin", "clock_gate_out_pin", "state_function"}


@dataclass
class Cell:
    name: str
    source: str
    kind: str = "comb"                                # comb, flop, latch, clock_gate, macro
    directions: dict = field(default_factory=dict)    # pin or bus: input, output, inout, internal
    functions: dict = field(default_factory=dict)     # output pin: Function
    clock_pins: set = field(default_factory=set)
    data_pins: set = field(default_factory=set)
    scan_pins: set = field(default_factory=set)
    async_pins: set = field(default_factory=set)
    async_functions: list = field(default_factory=list)
    fault: str = None

    def direction(self, pin):
        found = self.directions.get(pin)
        if found is None and "[" in pin:
            found = self.directions.get(pin.split("[", 1)[0])
        return found


def liberty_groups(text):
    """Cell records of one Liberty cell's text: [(group, argument, {attribute: value}, parent index)]."""
    text = LIBERTY_TABLE.sub(" ", text)
    records = []
    stack = []
    for match in LIBERTY_ITEM.finditer(text):
        group, argument, close, brace, attribute, value = match.groups()
        if group:
            kept = group in LIBERTY_GROUPS and (not stack or stack[-1] is not None)
            if kept:
                parent = stack[-1] if stack else None
                records.append((group, argument.replace('"', "").strip(), {}, parent))
                stack.append(len(records) - 1)
            else:
                stack.append(None)
        elif close:
            if not stack:
                break
            stack.pop()
            if not stack:
                break
        elif brace:
            stack.append(None)
        elif attribute in LIBERTY_ATTRIBUTES and stack and stack[-1] is not None:
            records[stack[-1]][2][attribute] = value.strip().strip('"')
    return records


def read_cell(name, text, source):
    cell = Cell(name, source)
    records = liberty_groups(text)
    if not records or records[0][0] != "cell":
        raise InputError(f"{source}: cannot read cell {name}")
    attributes = records[0][2]
    pins = {}
    for group, argument, values, parent in records[1:]:
        if group in ("pin", "bus"):
            for pin in (part.strip() for part in argument.split(",")):
                if parent is not None and records[parent][0] == "bus" and "direction" not in values:
                    values = dict(values, direction=records[parent][2].get("direction"))
                pins[pin] = values
                cell.directions[pin] = values.get("direction")
    sequential = [(group, values) for group, _, values, _ in records if group in ("ff", "latch")]

    def variables(expression):
        return set(Function(expression).variables) if expression else set()

    try:
        if attributes.get("clock_gating_integrated_cell"):
            cell.kind = "clock_gate"
            for pin, values in pins.items():
                if values.get("clock_gate_clock_pin") == "true":
                    cell.clock_pins.add(pin)
                if values.get("clock_gate_enable_pin") == "true":
                    cell.data_pins.add(pin)
                if values.get("clock_gate_test_pin") == "true":
                    cell.scan_pins.add(pin)
            if not cell.clock_pins:
                cell.fault = "clock gate without a clock pin"
        elif sequential:
            group, values = sequential[0]
            cell.kind = "flop" if group == "ff" else "latch"
            if group == "ff":
                cell.clock_pins = variables(values.get("clocked_on"))
                inputs = variables(values.get("next_state"))
                cell.data_pins = inputs - SCAN_PINS
                cell.scan_pins = inputs & SCAN_PINS
            else:
                cell.clock_pins = variables(values.get("enable"))
                cell.data_pins = variables(values.get("data_in"))
            for key in ("clear", "preset"):
                if values.get(key):
                    function = Function(values[key])
                    cell.async_functions.append(function)
                    cell.async_pins |= set(function.variables)
            if not cell.clock_pins:
                cell.fault = f"{group} group without a clock"
        else:
            for pin, values in pins.items():
                if values.get("direction") in ("output", "inout"):
                    if "function" not in values:
                        cell.fault = f"output {pin} has no function (a macro must be named by --macro)"
                        break
                    cell.functions[pin] = Function(values["function"])
            if any(group == "statetable" for group, *_ in records):
                cell.fault = "state table without a flip-flop, latch or clock gate"
            elif not cell.functions and not cell.fault:
                cell.fault = "no output"
    except InputError as error:
        cell.fault = str(error)
    return cell


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"no Liberty file {shown(path)}")
        try:
            data = gzip.open(path, "rt", errors="replace").read() if str(path).endswith(".gz") \
                else Path(path).read_text(errors="replace")
        except OSError as error:
            raise InputError(f"{shown(path)}: {error}") from error
        starts = list(LIBERTY_CELL.finditer(data))
        if not starts:
            raise InputError(f"{shown(path)}: no cell group")
        for number, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(data)
            cells[name] = read_cell(name, data[match.start():end], shown(path))
    return cells


# CONNECTIVITY
@dataclass
class Load:
    kind: str          # port, cell
    name: str          # port bit, or instance index as text
    instance: int = -1
    pin: str = ""


class Design:
    def __init__(self, module, cells, macros):
        self.module = module
        self.cells = cells
        self.macros = macros
        self.net_ids = {}
        self.net_names = []
        self.parents = []
        self.instances = []          # (name, master, {pin: [net]})
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.constants = {}
        self.problems = []
        self.physical = 0
        self.build()

    def net(self, bit):
        found = self.net_ids.get(bit)
        if found is None:
            found = self.net_ids[bit] = len(self.net_names)
            self.net_names.append(bit)
            self.parents.append(found)
        return found

    def root(self, net):
        while self.parents[net] != net:
            self.parents[net] = self.parents[self.parents[net]]
            net = self.parents[net]
        return net

    def build(self):
        module = self.module
        for target, source in module.assigns:
            first, second = self.root(self.net(target)), self.root(self.net(source))
            if first != second:
                # Keep a constant as the root, so it stays a constant.
                if self.net_names[first].startswith("'"):
                    first, second = second, first
                self.parents[first] = second
        for value in ("0", "1"):
            if f"'{value}" in self.net_ids:
                self.constants[self.root(self.net_ids[f"'{value}"])] = int(value)
        self.port_bits = {}
        for port in module.ports:
            direction = module.directions.get(port)
            if direction is None:
                self.problems.append((port, "port without a direction"))
                continue
            for bit in net_bits(module, port):
                net = self.root(self.net(bit))
                self.port_bits[bit] = (port, net)
                if direction in ("input", "inout"):
                    self.drivers[net].append(("port", bit))
                if direction in ("output", "inout"):
                    self.loads[net].append(Load("port", bit))
        for instance in module.instances:
            cell = self.cells.get(instance.master)
            connected = any(instance.pins.values())
            if cell is None:
                if connected:
                    self.problems.append((instance.name, f"no Liberty cell {instance.master}"))
                else:
                    self.physical += 1
                continue
            index = len(self.instances)
            pins = {}
            for pin, bits in instance.pins.items():
                direction = cell.direction(pin)
                if direction is None:
                    self.problems.append((instance.name, f"{instance.master} has no pin {pin}"))
                    continue
                nets = [self.root(self.net(bit)) for bit in bits]
                pins[pin] = nets
                for net in nets:
                    if self.net_names[net] == "'x":
                        continue
                    if direction in ("output", "inout"):
                        self.drivers[net].append(("cell", index, pin))
                    if direction in ("input", "inout"):
                        self.loads[net].append(Load("cell", instance.name, index, pin))
            self.instances.append((instance.name, instance.master, pins))
        for net, drivers in self.drivers.items():
            if len(drivers) > 1 or (drivers and net in self.constants):
                names = [driver[1] if driver[0] == "port" else f"{self.instances[driver[1]][0]}/{driver[2]}"
                         for driver in drivers]
                self.problems.append((self.net_names[net], f"net with {len(drivers)} drivers ({listing(names)})"))

    def pin_net(self, index, pin):
        nets = self.instances[index][2].get(pin)
        return nets[0] if nets and len(nets) == 1 else None

    def cell_of(self, index):
        return self.cells[self.instances[index][1]]


# CASE ANALYSIS
class Analysis:
    """Constants of the held ports and tie cells, and what each combinational cell passes under them."""

    def __init__(self, design, held):
        self.design = design
        self.constant = dict(design.constants)
        self.arcs_cache = {}
        for port, value in held.items():
            for bit, (name, net) in design.port_bits.items():
                if name == port:
                    self.constant[net] = value
        queue = deque(self.constant)
        for index, (_, master, _) in enumerate(design.instances):
            cell = design.cells[master]
            if cell.kind == "comb" and any(not function.variables for function in cell.functions.values()):
                queue.extend(self.settle(index))
        while queue:
            net = queue.popleft()
            for load in design.loads.get(net, ()):
                if load.kind == "cell" and design.cell_of(load.instance).kind == "comb":
                    queue.extend(self.settle(load.instance))

    def held(self, index):
        pins = self.design.instances[index][2]
        return tuple(sorted((pin, self.constant[nets[0]]) for pin, nets in pins.items()
                            if len(nets) == 1 and nets[0] in self.constant))

    def reduced(self, index):
        """{output: (function, table under the constants)} of a combinational instance."""
        cell = self.design.cell_of(index)
        held = dict(self.held(index))
        result = {}
        for output, function in cell.functions.items():
            table = function.table
            for pin, value in held.items():
                if pin in function.masks:
                    table = function.restrict(table, pin, value)
            result[output] = (function, table)
        return result

    def settle(self, index):
        changed = []
        for output, (function, table) in self.reduced(index).items():
            net = self.design.pin_net(index, output)
            if net is None or net in self.constant:
                continue
            if table in (0, function.full):
                self.constant[net] = int(table != 0)
                changed.append(net)
        self.arcs_cache.pop(index, None)
        return changed

    def arcs(self, index):
        """{input pin: [(output pin, relation)]}; relation is buffer, inverter or logic under the constants."""
        found = self.arcs_cache.get(index)
        if found is not None:
            return found
        found = defaultdict(list)
        for output, (function, table) in self.reduced(index).items():
            if table in (0, function.full):
                continue
            live = [name for name in function.variables if function.depends(table, name)]
            for name in live:
                if len(live) == 1 and table == function.masks[name]:
                    relation = "buffer"
                elif len(live) == 1 and table == function.full ^ function.masks[name]:
                    relation = "inverter"
                else:
                    relation = "logic"
                found[name].append((output, relation))
        self.arcs_cache[index] = found
        return found


# TRACING
class Tracer:
    def __init__(self, design, analysis, clocks):
        self.design = design
        self.analysis = analysis
        self.clocks = clocks
        self.clock_of_net = {}

    def describe(self, index):
        return self.design.instances[index][0]

    def back_through_buffers(self, net):
        """The source of a net through buffers and inverters: (kind, name, index, inversions)."""
        design = self.design
        inversions = 0
        seen = set()
        while True:
            if net in self.analysis.constant:
                return ("constant", str(self.analysis.constant[net] ^ (inversions & 1)), -1, inversions)
            if net in seen:
                return ("loop", design.net_names[net], -1, inversions)
            seen.add(net)
            drivers = design.drivers.get(net)
            if not drivers:
                return ("undriven", design.net_names[net], -1, inversions)
            driver = drivers[0]
            if driver[0] == "port":
                return ("port", design.port_bits[driver[1]][0], -1, inversions)
            _, index, pin = driver
            cell = design.cell_of(index)
            if cell.kind != "comb":
                return (cell.kind, self.describe(index), index, inversions)
            passing = [(name, relation) for name, arcs in self.analysis.arcs(index).items()
                       for output, relation in arcs if output == pin]
            if len(passing) != 1 or passing[0][1] == "logic":
                return ("logic", f"{self.describe(index)} ({design.instances[index][1]})", index, inversions)
            name, relation = passing[0]
            inversions += relation == "inverter"
            net = design.pin_net(index, name)
            if net is None:
                return ("undriven", f"{self.describe(index)}/{name}", -1, inversions)

    def clock(self, index):
        """(clock port, None) of a register or clock gate, or (None, reason)."""
        cell = self.design.cell_of(index)
        found = set()
        for pin in cell.clock_pins:
            net = self.design.pin_net(index, pin)
            if net is None:
                return None, f"clock pin {pin} is open"
            port, reason = self.clock_of(net)
            if port is None:
                return None, reason
            found.add(port)
        if len(found) != 1:
            return None, f"clocked by {listing(found)}"
        return found.pop(), None

    def clock_of(self, net):
        if net in self.clock_of_net:
            return self.clock_of_net[net]
        self.clock_of_net[net] = (None, "the clock path runs in a loop")
        kind, name, index, _ = self.back_through_buffers(net)
        if kind == "port":
            result = (name, None) if name in self.clocks else (None, f"the clock comes from port {name}, "
                                                                     f"which is not a declared clock")
        elif kind == "constant":
            result = (None, f"the clock is held at {name}")
        elif kind == "clock_gate":
            result = self.clock(index)
            if result[0] is None:
                result = (None, f"through clock gate {name}: {result[1]}")
        else:
            result = (None, f"the clock comes from {kind} {name}")
        self.clock_of_net[net] = result
        return result

    def forward(self, nets, buffers_only):
        """Endpoints reached from nets: [(kind, index or port bit, pin)]; through buffers and inverters only,
        or through any combinational cell."""
        design = self.design
        endpoints = []
        queue = deque(nets)
        seen = set(nets)
        while queue:
            net = queue.popleft()
            for load in design.loads.get(net, ()):
                if load.kind == "port":
                    endpoints.append(("port", load.name, ""))
                    continue
                index, pin = load.instance, load.pin
                cell = design.cell_of(index)
                if cell.kind == "macro":
                    endpoints.append(("macro", index, pin))
                elif cell.kind == "comb":
                    arcs = self.analysis.arcs(index).get(pin, ())
                    if buffers_only and any(relation == "logic" for _, relation in arcs):
                        endpoints.append(("logic", index, pin))
                        continue
                    for output, _ in arcs:
                        target = design.pin_net(index, output)
                        if target is not None and target not in seen:
                            seen.add(target)
                            queue.append(target)
                elif pin in cell.scan_pins:
                    continue
                elif pin in cell.data_pins:
                    endpoints.append(("data", index, pin))
                elif pin in cell.clock_pins:
                    endpoints.append(("clock", index, pin))
                elif pin in cell.async_pins:
                    endpoints.append(("async", index, pin))
                else:
                    endpoints.append(("other", index, pin))
        return endpoints

    def output_nets(self, index):
        cell = self.design.cell_of(index)
        return [nets[0] for pin, nets in self.design.instances[index][2].items()
                if cell.direction(pin) == "output" and len(nets) == 1]


# CHECK
@dataclass
class Register:
    index: int
    name: str
    master: str
    kind: str
    clock: str = None
    sources: dict = field(default_factory=dict)       # async pin: (kind, name, index, inversions)
    resets: set = field(default_factory=set)          # reset ports on its async pins
    foreign: list = field(default_factory=list)       # reasons its clear or set is foreign
    bad_sources: list = field(default_factory=list)


def async_held_inactive(cell, pin, value):
    """True when holding the pin at value never asserts the clear or preset."""
    for function in cell.async_functions:
        if pin not in function.masks:
            continue
        held = function.restrict(function.table, pin, value)
        other = function.restrict(function.table, pin, 1 - value)
        if held & (function.full ^ other):
            return False
    return True


def endpoint_text(design, endpoint):
    kind, where, pin = endpoint
    if kind == "port":
        return f"output port {where}"
    name, master = design.instances[where][0], design.instances[where][1]
    return {"macro": f"macro pin {name}/{pin}", "logic": f"gate {name}/{pin} ({master})",
            "data": f"{name}/{pin}", "clock": f"clock pin {name}/{pin}", "async": f"async pin {name}/{pin}",
            "other": f"pin {name}/{pin} ({master})"}[kind]


def run(args, report):
    started = time.monotonic()
    clocks = set(args.clock)
    resets = {}
    for item in args.reset:
        port, _, clock = item.partition("=")
        if not port or clock not in clocks:
            report.check("arguments", False, item, "a reset is given as PORT=CLOCK, with a declared clock")
            return
        resets[port] = clock
    held = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            report.check("arguments", False, item, "a held port is given as PORT=0 or PORT=1")
            return
        held[port] = int(value)

    # Netlist
    netlist = Path(args.netlist)
    if not netlist.is_file():
        report.check("netlist", False, shown(netlist), "missing")
        return
    try:
        modules = Parser(netlist.read_text(errors="replace"), strict=True).modules()
    except (InputError, ValueError) as error:
        report.check("netlist", False, shown(netlist), str(error))
        return
    if args.top not in modules:
        report.check("netlist", False, shown(netlist), f"no module {args.top} (found {listing(modules)})")
        return
    module = modules[args.top]
    nested = {instance.master for instance in module.instances if instance.master in modules}
    if nested - set(args.macro):
        report.check("netlist", False, shown(netlist), f"{args.top} is hierarchical ({listing(nested)}); "
                                                       f"the check reads flat netlists only")
        return
    missing_ports = [port for port in list(clocks) + list(resets) + list(held) if port not in module.directions]
    if missing_ports:
        report.check("netlist", False, shown(netlist), f"{args.top} has no port {listing(missing_ports)}")
        return
    report.check("netlist", True, shown(netlist), f"module {args.top}, {len(module.instances)} instances, "
                                                  f"{len(module.ports)} ports")

    # Liberty
    masters = {instance.master for instance in module.instances}
    try:
        cells = read_liberty(args.liberty, masters)
    except (InputError, OSError, EOFError) as error:
        report.check("liberty", False, "read", str(error))
        return
    for name in args.macro:
        if name in cells:
            cells[name].kind = "macro"
            cells[name].fault = None
    faults = {name: cell.fault for name, cell in cells.items() if cell.fault}
    report.check("liberty", not faults, f"{len(args.liberty)}", f"files give {len(cells)} of the "
                                                               f"{len(masters)} masters in the netlist")
    for name, fault in sorted(faults.items()):
        report.check("liberty", False, name, fault)
    if faults:
        return

    # Connectivity
    design = Design(module, cells, set(args.macro))
    unknown = sorted({instance.master for instance in module.instances if instance.master not in cells
                      and any(instance.pins.values())})
    report.check("cells", not design.problems, f"{len(design.instances)}",
                 f"of {len(module.instances) - design.physical} connected instances known by their Liberty "
                 f"({design.physical} physical cells without connections, "
                 f"{sum(cells[master].kind == 'macro' for _, master, _ in design.instances)} macros)")
    for subject, problem in design.problems[:200]:
        report.check("cells", False, subject, problem)
    if len(design.problems) > 200:
        report.check("cells", False, f"{len(design.problems) - 200}", "more problems not listed")
    if design.problems:
        if unknown:
            print(f"INFO cells unknown masters: {listing(unknown, 20)}")
        return

    # Case analysis
    analysis = Analysis(design, held)
    reduced = 0
    for index, (_, master, _) in enumerate(design.instances):
        if cells[master].kind == "comb" and analysis.held(index):
            arcs = analysis.arcs(index)
            if len(arcs) == 1 and all(relation != "logic" for found in arcs.values() for _, relation in found):
                reduced += 1
    scan_flops = [index for index, (_, master, _) in enumerate(design.instances) if cells[master].scan_pins]
    scan_held = sum(1 for index in scan_flops if all(
        analysis.constant.get(design.pin_net(index, pin)) == 0
        for pin in cells[design.instances[index][1]].scan_pins if pin != "SI"))
    report.info("case_analysis", ",".join(f"{port}={value}" for port, value in sorted(held.items())) or "none",
                f"{len(analysis.constant)} nets held constant, {reduced} gates reduced to a buffer or "
                f"inverter, scan enable held 0 at {scan_held} of {len(scan_flops)} scan registers and clock gates")

    # Clocks
    tracer = Tracer(design, analysis, clocks)
    registers = []
    untraced = []
    idle = []
    for index, (name, master, _) in enumerate(design.instances):
        cell = cells[master]
        if cell.kind not in ("flop", "latch", "clock_gate"):
            continue
        # A register with its clock and every asynchronous pin held (a spare cell) can never change.
        held_pins = [tracer.back_through_buffers(net)[0] == "constant" if net is not None else False
                     for net in (design.pin_net(index, pin) for pin in cell.clock_pins | cell.async_pins)]
        if all(held_pins):
            idle.append(name)
            continue
        register = Register(index, name, master, cell.kind)
        register.clock, reason = tracer.clock(index)
        if register.clock is None:
            untraced.append((name, reason))
        registers.append(register)
    by_clock = defaultdict(int)
    for register in registers:
        by_clock[register.clock or "untraced"] += 1
    counts = ", ".join(f"{clock} {count}" for clock, count in sorted(by_clock.items()))
    report.check("clocks", not untraced, f"{len(registers)}",
                 f"registers, latches and clock gates traced to a clock port ({counts or 'none'})")
    for name, reason in untraced:
        report.check("clocks", False, name, reason)
    if idle:
        report.info("clocks_idle", f"{len(idle)}", f"registers with the clock and every asynchronous pin held "
                                                   f"constant, left out ({listing(idle, 4)})")
    clock_of = {register.index: register.clock for register in registers}

    # Asynchronous pins
    asynchronous = [register for register in registers if cells[register.master].async_pins]
    for register in asynchronous:
        cell = cells[register.master]
        for pin in sorted(cell.async_pins):
            net = design.pin_net(register.index, pin)
            if net is None:
                register.bad_sources.append(f"{pin} is open")
                continue
            source = tracer.back_through_buffers(net)
            register.sources[pin] = source
            kind, name, index, _ = source
            if kind == "constant":
                if not async_held_inactive(cell, pin, int(name)):
                    register.bad_sources.append(f"{pin} is held active ({name})")
            elif kind == "port" and name in resets:
                register.resets.add(name)
                if register.clock and resets[name] != register.clock:
                    register.foreign.append(f"{pin} from {name} ({resets[name]})")
            elif kind == "port":
                register.bad_sources.append(f"{pin} from port {name}, which is not a declared reset")
            elif kind in ("flop", "latch"):
                if register.clock and clock_of.get(index) and clock_of[index] != register.clock:
                    register.foreign.append(f"{pin} from register {name} ({clock_of[index]})")
            else:
                register.bad_sources.append(f"{pin} from {kind} {name}")
    driven = [register for register in asynchronous if register.resets or register.foreign]
    tied = [register for register in asynchronous if not register.sources or all(
        source[0] == "constant" for source in register.sources.values())]
    report.info("async_registers", f"{len(asynchronous)}",
                f"of {len(registers)} registers have an asynchronous clear or set pin; "
                f"{len(driven)} are driven from a reset or register, {len(tied)} are tied inactive")
    table = defaultdict(lambda: defaultdict(int))
    for register in asynchronous:
        keys = sorted(register.resets) or ["tied" if register in tied else "register"]
        for key in keys:
            table[key][register.clock or "untraced"] += 1
    for key in sorted(table):
        report.info("async_by_reset", key, ", ".join(f"{clock} {count}" for clock, count in sorted(table[key].items())))
    for port in sorted(set(resets) - set(table)):
        report.info("async_by_reset", port, "reaches no asynchronous clear or set pin")
    bad = [register for register in asynchronous if register.bad_sources]
    report.check("async_sources", not bad, f"{len(asynchronous)}",
                 f"{noun(len(asynchronous), 'register')} with asynchronous pins, every pin from a declared reset, "
                 f"a register or held inactive")
    for register in bad:
        report.check("async_sources", False, register.name, "; ".join(register.bad_sources))
    by_index = {register.index: register for register in registers}

    # R1 foreign clear
    def next_stage(register, stage):
        """The one clean register of the same clock that the register's output alone reaches, or a reason."""
        endpoints = tracer.forward(tracer.output_nets(register.index), buffers_only=True)
        if len(endpoints) != 1 or endpoints[0][0] != "data":
            shown_endpoints = [endpoint_text(design, endpoint) for endpoint in endpoints]
            return None, (f"its output reaches {plural(len(endpoints), 'endpoint')} through buffers and inverters "
                          f"({listing(shown_endpoints) or 'none'}), not exactly one D pin of a {stage} stage")
        _, index, pin = endpoints[0]
        target = by_index.get(index)
        if target is None or target.kind != "flop":
            return None, f"its {stage} stage {design.instances[index][0]} is not a flip-flop"
        if target.clock != register.clock:
            return None, f"its {stage} stage {target.name} is clocked by {target.clock}, not {register.clock}"
        if target.foreign:
            return None, f"its {stage} stage {target.name} has a foreign clear or set ({'; '.join(target.foreign)})"
        return target, None

    first_stages = sorted((register for register in asynchronous if register.foreign), key=lambda item: item.name)
    r1_faults = []
    for register in first_stages:
        second, reason = next_stage(register, "second")
        third = None
        if second is not None:
            third, reason = next_stage(second, "third")
            if reason:
                reason = f"second stage {second.name}: {reason.replace('its output', 'output')}"
        report.info("r1_looked_at", register.name,
                    f"{register.master}, clock {register.clock}, {'; '.join(register.foreign)}"
                    + (f", stages {second.name}, {third.name}" if third else ""))
        if reason:
            r1_faults.append((register.name, reason))
    report.check("r1_foreign_clear", not r1_faults, f"{len(first_stages)}",
                 f"{noun(len(first_stages), 'register')} cleared or set from another clock's reset, "
                 f"{len(r1_faults)} not the first stage of a clean three-stage synchronizer"
                 + ("" if first_stages else " (nothing to judge)"))
    for name, reason in r1_faults:
        report.check("r1_foreign_clear", False, name, reason)

    # R2 assertion reach
    resynchronizing = {}

    def resynchronizes(target):
        if target.index not in resynchronizing:
            endpoints = tracer.forward(tracer.output_nets(target.index), buffers_only=True)
            reasons = []
            for endpoint in endpoints:
                kind, index, _ = endpoint
                if kind != "data" or by_index.get(index) is None or by_index[index].kind != "flop":
                    reasons.append(endpoint_text(design, endpoint))
                elif by_index[index].clock != target.clock:
                    reasons.append(f"{endpoint_text(design, endpoint)} of {by_index[index].clock}")
            resynchronizing[target.index] = reasons
        return resynchronizing[target.index]

    cleared = sorted((register for register in asynchronous if register.resets), key=lambda item: item.name)
    r2_faults = []
    for register in cleared:
        endpoints = tracer.forward(tracer.output_nets(register.index), buffers_only=False)
        stages, resync, distributed, sinks, samplers = [], [], [], [], []
        for endpoint in endpoints:
            kind, index, _ = endpoint
            if kind in ("port", "macro", "clock", "other"):
                sinks.append(endpoint_text(design, endpoint))
                continue
            target = by_index[index]
            if kind == "async":
                distributed.append(target.name)
            elif target.resets & register.resets:
                stages.append(target.name)
            elif resynchronizes(target):
                samplers.append((endpoint_text(design, endpoint), resynchronizes(target)))
            else:
                resync.append(target.name)
        report.info("r2_looked_at", register.name,
                    f"clock {register.clock}, reset {listing(register.resets)}, {plural(len(endpoints), 'endpoint')}: "
                    f"stages {listing(stages, 3) or 'none'}; resynchronizing {listing(resync, 3) or 'none'}"
                    + (f"; async pins {listing(distributed, 3)}" if distributed else ""))
        if sinks or samplers:
            r2_faults.append((register, sinks, samplers))
    report.check("r2_assertion_reach", not r2_faults, f"{len(cleared)}",
                 f"{noun(len(cleared), 'register')} cleared or set from a reset port, "
                 f"{len(r2_faults)} whose output reaches more than synchronizer stages"
                 + ("" if cleared else " (nothing to judge)"))
    for register, sinks, samplers in r2_faults:
        reasons = []
        if sinks:
            reasons.append(f"reaches {listing(sinks, 4)}")
        if samplers:
            reasons.append(f"reaches {plural(len(samplers), 'register')} neither cleared from "
                           f"{listing(register.resets)} nor resynchronizing "
                           f"({listing([where for where, _ in samplers], 3)})")
        report.check("r2_assertion_reach", False, register.name, "; ".join(reasons))
        for where, why in samplers[:10]:
            report.info("r2_sampled_by", register.name, f"{where}, whose output reaches {listing(why, 3)}")
        if len(samplers) > 10:
            report.info("r2_sampled_by", register.name, f"and {len(samplers) - 10} more registers")
    print(f"INFO runtime {time.monotonic() - started:.1f} s")


def main():
    parser = argparse.ArgumentParser(description=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True, help="flat gate-level Verilog")
    parser.add_argument("--top", required=True, help="module to check")
    parser.add_argument("--liberty", required=True, nargs="+", action="extend",
                        help="Liberty files (.lib or .lib.gz) of every cell and macro in the netlist")
    parser.add_argument("--clock", required=True, nargs="+", action="extend", default=[],
                        help="clock ports")
    parser.add_argument("--reset", nargs="+", action="extend", default=[], metavar="PORT=CLOCK",
                        help="asynchronous reset ports and the clock each belongs to")
    parser.add_argument("--macro", nargs="+", action="extend", default=[],
                        help="cells read as black boxes: their pins are sinks and sources only")
    parser.add_argument("--hold", nargs="+", action="extend", default=[], metavar="PORT=VALUE",
                        help="ports held by case analysis in the functional mode (test_mode=0, scan_en=0)")
    args = parser.parse_args()
    report = Report()
    try:
        run(args, report)
    except (InputError, RecursionError, MemoryError) as error:
        report.check("run", False, "error", str(error))
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
