#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([^;]+);", re.M)


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    sys.exit(1)


def compile_function(text):
    """A Liberty function as Python over bit-parallel integers; ~ is masked by the caller's MASK."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!'&|^*+]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(MASK & ~{primary()})"
        elif token == "(":
            result = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            result = "0" if token == "0" else "MASK"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK & ~{result})"
        return result

    def product():
        terms = [primary()]
        while peek() in ("&", "*") or (peek() not in (None, ")", "|", "+", "^") and peek() != "'"):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")"

    def xor():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return "(" + " ^ ".join(terms) + ")"

    def expression():
        terms = [xor()]
        while peek() in ("|", "+"):
            take()
            terms.append(xor())
        return "(" + " | ".join(terms) + ")"

    body = expression()
    if position != len(tokens):
        raise ValueError(f"unread tokens in function {text}")
    return eval(f"lambda v, MASK: {body}")


def read_liberty(paths):
    """{cell: {pin: direction}}, the set of sequential cells (those with an ff, latch or clock-gate group)
    and {cell: {output pin: function}}."""
    directions = {}
    sequential = set()
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
                    continue
                if cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank|clock_gating_integrated_cell)\b", line):
                    sequential.add(cell)
    return directions, sequential, functions


class Netlist:
    def __init__(self, path, directions, sequential, macros):
        text = Path(path).read_text()
        body = text[text.index(";") + 1:]
        self.ports = {}
        for direction, bus, names in PORT.findall(body):
            for name in names.split(","):
                name = name.strip().lstrip("\\").strip()
                if bus:
                    high, low = map(int, re.findall(r"\d+", bus))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        for cell, name, pins in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            if cell not in directions and cell not in macros:
                if PIN.search(pins):
                    fail(f"{path}: cell {cell} of {name} has no Liberty")
                continue
            connections = {}
            for pin, net in self.bits(PIN.findall(pins)):
                net = net.lstrip("\\").strip()
                if not net:
                    continue
                connections[pin] = net
                direction = self.direction(cell, pin, directions, macros)
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.cells[name] = (cell, connections)
        self.directions = directions
        self.sequential = sequential
        self.macros = macros
        for assign in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            fail(f"{path}: assign statements are not handled ({assign[0]} = {assign[1]})")

    @staticmethod
    def bits(pins):
        """A bus pin joined to a concatenation becomes one pin a bit, the first element the highest."""
        for pin, net in pins:
            if not net.startswith("{"):
                yield pin, net
                continue
            elements = [element.strip() for element in net.strip("{}").split(",")]
            if any("'" in element for element in elements):
                fail(f"constant in the concatenation at pin {pin}")
            for index, element in enumerate(elements):
                yield f"{pin}[{len(elements) - 1 - index}]", element

    @staticmethod
    def direction(cell, pin, directions, macros):
        if cell in macros:
            return macros[cell].get(pin, "input")
        if pin not in directions[cell]:
            fail(f"cell {cell} has no pin {pin}")
        return directions[cell][pin]

    def kind(self, name):
        cell = self.cells[name][0]
        if cell in self.macros:
            return "macro"
        if cell in self.sequential:
            return "register"
        if cell.startswith("TIEHI"):
            return "one"
        if cell.startswith("TIELO"):
            return "zero"
        return "gate"

    def leaf(self, net):
        """The leaf that a net is, or None where a gate drives it."""
        if net in self.ports and self.ports[net] == "input":
            return ("port", net)
        if net not in self.drivers:
            if net in ("1'b0", "1'h0"):
                return ("const", "0")
            if net in ("1'b1", "1'h1"):
                return ("const", "1")
            return ("undriven", net)
        name, pin = self.drivers[net]
        kind = self.kind(name)
        if kind in ("register", "macro"):
            return (kind, name, pin)
        if kind == "one":
            return ("const", "1")
        if kind == "zero":
            return ("const", "0")
        return None

    def cone(self, net):
        """(gates, leaves) of the combinational cone that drives a net."""
        gates, leaves, stack, seen = [], set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf:
                leaves.add(leaf)
                continue
            name, _ = self.drivers[current]
            if name not in gates:
                gates.append(name)
            cell, connections = self.cells[name]
            for pin, source in connections.items():
                if self.direction(cell, pin, self.directions, self.macros) != "output":
                    stack.append(source)
        return gates, leaves

    def value(self, net, leaves, functions, memo, mask):
        """The net's value as a bit-parallel integer, from random values at the leaves."""
        if net in memo:
            return memo[net]
        leaf = self.leaf(net)
        if leaf:
            if leaf[0] == "const":
                result = mask if leaf[1] == "1" else 0
            else:
                result = leaves(leaf)
        else:
            gate, pin = self.drivers[net]
            cell, connections = self.cells[gate]
            if cell not in functions or pin not in functions[cell]:
                fail(f"cell {cell} has no function for {pin}")
            inputs = {p: self.value(n, leaves, functions, memo, mask) for p, n in connections.items()
                      if self.direction(cell, p, self.directions, self.macros) != "output"}
            result = functions[cell][pin](inputs, mask)
        memo[net] = result
        return result

    def ends(self, skip_ports, data_pins):
        """{end: net}: register and macro inputs and output ports, with the net that drives each."""
        ends = {}
        for name, (cell, connections) in self.cells.items():
            kind = self.kind(name)
            for pin, net in connections.items():
                if self.direction(cell, pin, self.directions, self.macros) == "output":
                    continue
                if kind == "register" and pin in data_pins:
                    ends[("pin", name, pin)] = net
                elif kind == "macro":
                    ends[("pin", name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output" and not any(re.fullmatch(pattern, port) for pattern in skip_ports):
                ends[("port", port)] = port
        return ends


def macro_pins(lef_paths):
    pins = {}
    for path in lef_paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].rstrip(";").lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


def main():
    parser = argparse.ArgumentParser(description="Lists the edits that bring a routed netlist to a resynthesized one.")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--data-pins", nargs="+", default=["D", "RESETN", "SETN", "ENA"],
                        help="register inputs compared; scan pins are left out since the new netlist has no scan")
    parser.add_argument("--skip-ports", nargs="*", default=[], help="regular expressions of outputs not compared")
    parser.add_argument("--prefix", default="eco_", help="prefix of every new instance and net")
    parser.add_argument("--scan-flops", nargs="*", default=[], metavar="PLAIN=SCAN",
                        help="masters of new registers to take as their scan twins, which the layout stitches")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--frozen", help="sign-off include with the [frozen] exceptions of the change")
    parser.add_argument("--spares", default="spare_*", help="name pattern of the spare cells")
    args = parser.parse_args()

    directions, sequential, texts = read_liberty(args.liberty)
    functions = {}
    for cell, pins in texts.items():
        if cell in sequential:
            continue
        try:
            functions[cell] = {pin: compile_function(text) for pin, text in pins.items()}
        except (ValueError, SyntaxError) as error:
            fail(f"cell {cell}: {error}")
    macros = macro_pins(args.macro_lef)
    layout = Netlist(args.layout, directions, sequential, macros)
    new = Netlist(args.new, directions, sequential, macros)

    # REGISTERS
    layout_registers = {n for n in layout.cells if layout.kind(n) == "register"}
    new_registers = {n for n in new.cells if new.kind(n) == "register"}
    gone = sorted(layout_registers - new_registers)
    if gone:
        fail(f"registers of the layout missing from the new netlist: {' '.join(gone[:10])}")
    added_registers = sorted(new_registers - layout_registers)

    # CHANGED ENDS
    # Registers, ports and macro pins keep their names between the netlists, so the cone in front of each
    # register input, output port and macro input is described by the registers, ports, macro pins and
    # constants at its leaves. An end whose leaves differ gets a copy of its new cone; the others keep their
    # routed logic, and sign-off's equivalence check with the new netlist stands behind both.
    new_ends = new.ends(args.skip_ports, args.data_pins)
    layout_ends = layout.ends(args.skip_ports, args.data_pins)
    # Ends whose leaves agree are also compared by function, on random values of the leaves (bit-parallel,
    # the same values in both netlists).
    random_source = random.Random(1)
    leaf_values = {}
    MASK = (1 << 256) - 1

    def leaf_value(leaf):
        if leaf not in leaf_values:
            leaf_values[leaf] = random_source.getrandbits(256)
        return leaf_values[leaf]

    new_memo, layout_memo = {}, {}
    changed = []
    differing = []
    for end, net in sorted(new_ends.items()):
        if end[0] == "pin" and end[1] in added_registers:
            changed.append(end)
            continue
        if end not in layout_ends:
            if end[0] == "pin" and layout.kind(end[1]) == "register":
                # A scan flop's D can be absent where the pin is tied in one netlist only.
                fail(f"end {end} of the new netlist has no partner in the layout")
            fail(f"end {end} of the new netlist has no partner in the layout")
        if new.cone(net)[1] != layout.cone(layout_ends[end])[1]:
            changed.append(end)
        elif new.value(net, leaf_value, functions, new_memo, MASK) != \
                layout.value(layout_ends[end], leaf_value, functions, layout_memo, MASK):
            # Same leaves, another function: an inverted term, say.
            changed.append(end)
            differing.append(end)

    # COPY
    names = {}
    net_names = {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}{kind}_{counter[0]}"

    edits = []
    copied = []
    tie_cells = {"1": next(c for c in directions if c.startswith("TIEHIx1") and c.endswith("_R")),
                 "0": next(c for c in directions if c.startswith("TIELOx1") and c.endswith("_R"))}

    def layout_net(leaf, user):
        """The routed netlist's net for a leaf, or a new one for a new register or a constant."""
        if leaf[0] == "port":
            # An input keeps its one input buffer: the copy reads the buffer's output, as the routed
            # logic does.
            loads = layout.loads.get(leaf[1], [])
            if len(loads) == 1 and layout.cells[loads[0][0]][0].startswith("BUF"):
                return layout.cells[loads[0][0]][1]["Y"]
            return leaf[1]
        if leaf[0] == "const":
            tie = new_name("tie")
            net = new_name("tie_net")
            edits.append(f"eco::add_inst {tie} {tie_cells[leaf[1]]} {user}")
            edits.append(f"eco::add_net {net}")
            edits.append(f"eco::connect {tie} {'H' if leaf[1] == '1' else 'L'} {net}")
            copied.append((tie, tie_cells[leaf[1]]))
            return net
        if leaf[0] == "undriven":
            fail(f"the new netlist reads an undriven net {leaf[1]}")
        _, name, pin = leaf
        if name in added_registers:
            key = (name, pin)
            if key not in net_names:
                net_names[key] = new_name("net")
                edits.append(f"eco::add_net {net_names[key]}")
            return net_names[key]
        cell, connections = layout.cells[name]
        if pin not in connections:
            fail(f"{name} has no {pin} in the layout")
        return connections[pin]

    def copy_cone(net, user):
        """The layout net that carries the new netlist's net, copying gates where needed."""
        leaf = new.leaf(net)
        if leaf:
            return layout_net(leaf, user)
        if ("net", net) in net_names:
            return net_names[("net", net)]
        target = new_name("net")
        net_names[("net", net)] = target
        edits.append(f"eco::add_net {target}")
        gate, out_pin = new.drivers[net]
        cell, connections = new.cells[gate]
        instance = new_name("cell")
        names[gate] = instance
        copied.append((instance, cell))
        edits.append(f"eco::add_inst {instance} {cell} {user}")
        edits.append(f"eco::connect {instance} {out_pin} {target}")
        for pin, source in connections.items():
            if pin == out_pin:
                continue
            if Netlist.direction(cell, pin, directions, macros) == "output":
                continue
            edits.append(f"eco::connect {instance} {pin} {copy_cone(source, instance)}")
        return target

    scan_twins = dict(pair.split("=", 1) for pair in args.scan_flops)
    for register in added_registers:
        cell, connections = new.cells[register]
        cell = scan_twins.get(cell, cell)
        edits.append(f"eco::add_inst {register} {cell} -")
        copied.append((register, cell))
        for pin, net in connections.items():
            if Netlist.direction(cell, pin, directions, macros) == "output":
                key = (register, pin)
                if key not in net_names:
                    net_names[key] = new_name("net")
                    edits.append(f"eco::add_net {net_names[key]}")
                edits.append(f"eco::connect {register} {pin} {net_names[key]}")

    # The clock of a new register comes from the routed clock tree: the leaf net of a register of the
    # same clock that feeds it.
    def feeding(register, seen):
        """Registers of the layout that feed a register, through new registers in between."""
        found = []
        for leaf in new.cone(new.cells[register][1]["D"])[1]:
            if leaf[0] != "register" or leaf[1] in seen:
                continue
            seen.add(leaf[1])
            found += [leaf[1]] if leaf[1] in layout_registers else feeding(leaf[1], seen)
        return found

    for register in added_registers:
        cell, connections = new.cells[register]
        clock_port = new.cone(connections["CLK"])[1]
        partners = [name for name in feeding(register, {register})
                    if new.cone(new.cells[name][1]["CLK"])[1] == clock_port]
        if not partners:
            fail(f"no register of the same clock feeds {register}")
        edits.append(f"eco::connect {register} CLK {layout.cells[sorted(partners)[0]][1]['CLK']}")

    moved = []
    freed = []
    buffer_cell = next(c for c in directions if c.startswith("BUFx2_") and c.endswith("_R"))
    for end in changed:
        source = copy_cone(new_ends[end], end[1] if end[0] == "pin" else "-")
        if end[0] == "pin":
            edits.append(f"eco::connect {end[1]} {end[2]} {source}")
            moved.append(f"{end[1]}/{end[2]}")
        else:
            # The port keeps its output buffers: the copy drives the first of them. A netlist without
            # them (a synthesized one) gets a buffer of its own, and the old driver lets go of the port.
            net = end[1]
            last = None
            while net in layout.drivers and layout.cells[layout.drivers[net][0]][0].startswith("BUF"):
                buffer = layout.drivers[net][0]
                net = layout.cells[buffer][1]["A"]
                last = buffer
            if last is not None:
                edits.append(f"eco::connect {last} A {source}")
                moved.append(f"{end[1]} (through {last})")
                continue
            buffer = new_name("buffer")
            edits.append(f"eco::add_inst {buffer} {buffer_cell} -")
            edits.append(f"eco::connect {buffer} A {source}")
            if net in layout.drivers:
                gate, pin = layout.drivers[net]
                edits.append(f"eco::disconnect {gate} {pin}")
                freed.append(gate)
            edits.append(f"eco::connect {buffer} Y {net}")
            copied.append((buffer, buffer_cell))
            moved.append(f"{end[1]} (through the new {buffer})")

    # SWEEP
    # Gates of the layout that drive nothing once the ends have moved.
    removed_loads = {}
    for line in edits:
        words = line.split()
        if words[0] == "eco::connect" and words[1] in layout.cells:
            old = layout.cells[words[1]][1].get(words[2])
            if old is not None:
                removed_loads.setdefault(old, set()).add((words[1], words[2]))
    loads = {net: {tuple(load) for load in layout.loads.get(net, [])} - removed_loads.get(net, set())
             for net in set(layout.loads) | set(removed_loads)}
    # The copies' own reads of the layout's nets (an input buffer's output, say) keep their drivers.
    for line in edits:
        words = line.split()
        if words[0] == "eco::connect" and words[1] not in layout.cells and words[3] in layout.drivers:
            loads.setdefault(words[3], set()).add((words[1], words[2]))
    removed = []
    queue = list(removed_loads)
    for gate in freed:
        if layout.kind(gate) != "gate" or gate in removed:
            continue
        cell, connections = layout.cells[gate]
        outputs = [n for p, n in connections.items() if Netlist.direction(cell, p, directions, macros) == "output"]
        if any(loads.get(n) for n in outputs):
            continue
        removed.append(gate)
        for pin, source in connections.items():
            if Netlist.direction(cell, pin, directions, macros) != "output":
                loads.setdefault(source, set()).discard((gate, pin))
                queue.append(source)
    while queue:
        net = queue.pop()
        if loads.get(net) or net in layout.ports or net not in layout.drivers:
            continue
        gate = layout.drivers[net][0]
        if gate in removed or layout.kind(gate) in ("register", "macro"):
            continue
        cell, connections = layout.cells[gate]
        outputs = [n for p, n in connections.items() if Netlist.direction(cell, p, directions, macros) == "output"]
        if any(loads.get(n) or n in layout.ports for n in outputs):
            continue
        removed.append(gate)
        for pin, source in connections.items():
            if Netlist.direction(cell, pin, directions, macros) != "output":
                loads.setdefault(source, set()).discard((gate, pin))
                queue.append(source)
    for gate in removed:
        edits.append(f"eco::remove_inst {gate}")

    # Names carry $ and brackets, so every argument is braced for Tcl.
    lines = [" ".join([words[0]] + ["{" + word + "}" for word in words[1:]]) for words in map(str.split, edits)]
    Path(args.tcl).write_text("# Generated by flow/common/eco_patch.py from "
                              f"{args.layout} and {args.new}\n" + "\n".join(lines) + "\n")
    with open(args.summary, "w") as out:
        out.write("# Generated by flow/common/eco_patch.py\n")
        for register in added_registers:
            out.write(f"register_added\t{register}\n")
        for end in moved:
            out.write(f"end_moved\t{end}\n")
        for instance, cell in copied:
            out.write(f"cell_added\t{instance}\t{cell}\n")
        for gate in removed:
            out.write(f"cell_removed\t{gate}\t{layout.cells[gate][0]}\n")
    if args.frozen:
        with open(args.frozen, "w") as out:
            out.write("# Generated by flow/common/eco_patch.py; make eco-frozen compares it with a fresh copy.\n")
            out.write("[frozen]\nexcept = [\n")
            out.write("  # new registers, which join the clock tree\n")
            for register in added_registers:
                out.write(f'  "{register}",\n')
            out.write("  # spare cells; their flip-flops have no clock\n")
            out.write(f'  "{args.spares}",\n')
            out.write("  # gates that drove only the changed ends, removed\n")
            for gate in sorted(removed):
                out.write(f'  "{gate}",\n')
            out.write("]\n")
    print(f"eco_patch: {len(differing)} ends with the same leaves but another function")
    print(f"eco_patch: {len(changed)} ends changed, {len(added_registers)} registers added, "
          f"{len(copied)} cells added, {len(removed)} cells removed")


if __name__ == "__main__":
    main()
