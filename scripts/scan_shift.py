#!/usr/bin/env python3
import argparse
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

from verilog_netlist import InputError, Parser, net_bits

REPOSITORY = Path(__file__).resolve().parent.parent
CLOCK_GATE_MODEL = REPOSITORY / "scripts" / "scan_clock_gate.sv"

# Inputs held through the shift: scan mode on, resets off. Every other input is 0.
HELD = {"scan_en": 1, "test_mode": 1, "core_rst_n": 1, "reg_rst_n": 1}
CLOCKS = ("core_clk", "reg_clk")

# Cells that a chain may pass: scan flip-flops, buffers, inverters and lock-up latches.
SCAN_FLOP = re.compile(r"^SDF([HL])x")
PLAIN_FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|HB\dx)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^D([HL])Lx")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Bits shifted after the longest chain has filled; each compared bit is random, so a chain one flop
# longer or shorter than traced can't match by chance.
TAIL_BITS = 256


# REPORT
class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def line(self, verdict, name, figure, text=""):
        print(f"{verdict} {name} {figure}" + (f" {text}" if text else ""), flush=True)
        if verdict == "PASS":
            self.passed += 1
        elif verdict == "FAIL":
            self.failed += 1

    def check(self, name, ok, figure, text=""):
        self.line("PASS" if ok else "FAIL", name, figure, text)

    def fail(self, name, figure, text=""):
        self.line("FAIL", name, figure, text)


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(REPOSITORY)) if REPOSITORY in path.parents else str(path)


def listing(names, limit=4):
    names = list(names)
    text = ", ".join(str(name) for name in names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


# STRUCTURAL VERILOG
def read_netlists(paths):
    modules = {}
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"no netlist {shown(path)}")
        found = Parser(Path(path).read_text(), shown(path)).modules()
        for name in found:
            if name in modules:
                raise InputError(f"module {name} is defined twice ({shown(path)})")
        modules.update(found)
    return modules


# CELL LIBRARY
def cell_pins(cells_file):
    """Pin directions of every cell model, from the generated cell file."""
    pins = {}
    current = None
    for text in Path(cells_file).read_text().splitlines():
        match = re.match(r"\s*module\s+(\S+)\s*\(", text)
        if match:
            current = pins.setdefault(match.group(1), {})
            continue
        match = re.match(r"\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text)
        if match and current is not None:
            current[match.group(2)] = match.group(1)
    return pins


def build_cells(liberty, work):
    """Cell models from the Liberty files (read_liberty leaves out clock gates), cached by their list."""
    key = hashlib.sha256("\n".join(str(path) for path in liberty).encode()).hexdigest()[:16]
    cells = work / f"cells_{key}.v"
    if cells.is_file():
        return cells
    for path in liberty:
        if not Path(path).is_file():
            raise InputError(f"no Liberty file {shown(path)}")
    # Two checks may build the same models side by side, so each writes its own file and renames it.
    partial = f"{cells}.{os.getpid()}.tmp"
    script = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in liberty) + f"; write_verilog -noattr {partial}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"yosys could not read the Liberty files: {result.stderr.strip()[-400:]}")
    os.replace(partial, cells)
    return cells


# CHAIN TRACE
@dataclass
class Chain:
    index: int
    elements: list = field(default_factory=list)   # (kind, edge or level, hierarchical name, inverted), scan_in first
    inversions: int = 0
    head: str = None                                # the scan input that starts the chain
    fault: str = None

    @property
    def flops(self):
        return [name for kind, _, name, _ in self.elements if kind == "flop"]

    def delay(self):
        """Cycles from a bit at scan_in, set while the clock is low, to scan_out sampled before a rising edge."""
        arrival = -0.5
        for kind, edge, _, _ in self.elements:
            if kind == "block":
                continue
            fraction = arrival - int(arrival // 1)
            if kind == "flop" and edge == "H":
                arrival = (arrival // 1) + 1
            elif kind == "flop":
                arrival = ((arrival - 0.5) // 1) + 1.5
            elif edge == "L":
                arrival = arrival if fraction >= 0.5 else (arrival // 1) + 0.5
            else:
                arrival = arrival if fraction < 0.5 else (arrival // 1) + 1
        return int(arrival // 1) + 1


class Tracer:
    def __init__(self, modules, pins, top):
        self.modules = modules
        self.pins = pins
        self.top = modules[top]
        self.drivers = {}

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin)
        return self.pins.get(master, {}).get(pin)

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for port in module.ports:
            if module.directions.get(port) == "input":
                for position, bit in enumerate(net_bits(module, port)):
                    drivers[bit] = ("port", port, bit)
        for target, value in module.aliases.items():
            drivers[target] = ("alias", value)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                direction = self.direction(instance.master, pin)
                if direction is None and instance.master not in self.modules and instance.master not in self.pins:
                    continue
                if direction == "output":
                    width = len(bits)
                    for position, bit in enumerate(bits):
                        if not bit.startswith("'"):
                            drivers[bit] = ("pin", instance, pin, width - 1 - position)
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, index, limit):
        """Walk back from scan_out[index] through the hierarchy to a scan input of the top."""
        chain = Chain(index)
        stack = [(self.top, None)]      # (module, instance that holds it)
        bit = f"scan_out[{index}]" if "scan_out" in self.top.ranges else "scan_out"
        seen = set()
        elements = []
        while True:
            module = stack[-1][0]
            key = (tuple(id(entry[1]) for entry in stack), bit)
            if key in seen:
                chain.fault = f"the chain runs in a loop at {self.where(stack, bit)}"
                break
            seen.add(key)
            if len(elements) > limit:
                chain.fault = f"more than {limit} elements; the trace gives up"
                break
            if bit.startswith("'"):
                chain.fault = f"the chain starts at the constant {bit[1:]} ({len(elements)} elements traced)"
                break
            driver = self.driver_map(module).get(bit)
            if driver is None:
                chain.fault = f"{self.where(stack, bit)} has no driver ({len(elements)} elements traced)"
                break
            if driver[0] == "alias":
                bit = driver[1]
                continue
            if driver[0] == "port":
                if len(stack) == 1:
                    port = driver[1]
                    if port != "scan_in":
                        chain.fault = f"the chain starts at the input {bit}, not at scan_in"
                        break
                    chain.head = bit
                    break
                position = net_bits(module, driver[1]).index(bit)
                holder = stack.pop()[1]
                elements.append(("block", None, self.where(stack, holder.name), chain.inversions))
                connected = holder.pins.get(driver[1])
                if connected is None:
                    chain.fault = f"{self.where(stack, holder.name)} leaves its pin {driver[1]} open"
                    break
                bit = connected[position]
                continue
            _, instance, pin, pin_bit = driver
            master = instance.master
            if master in self.modules:
                inner = self.modules[master]
                stack.append((inner, instance))
                bits = net_bits(inner, pin)
                bit = bits[len(bits) - 1 - pin_bit]
                continue
            name = self.where(stack, instance.name)
            scan = SCAN_FLOP.match(master)
            latch = LATCH.match(master)
            if scan:
                chain.inversions += pin == "QN"
                elements.append(("flop", scan.group(1), name, chain.inversions))
                bit = self.input_bit(instance, "SI")
            elif BUFFER.match(master):
                bit = self.input_bit(instance, "A")
            elif INVERTER.match(master):
                chain.inversions += 1
                bit = self.input_bit(instance, "A")
            elif latch:
                elements.append(("latch", latch.group(1), name, chain.inversions))
                bit = self.input_bit(instance, "D")
            elif PLAIN_FLOP.match(master):
                chain.fault = f"the chain passes {name} ({master}), which has no scan input"
                break
            else:
                chain.fault = f"the chain meets {name} ({master}, pin {pin}), which is no scan element"
                break
            if bit is None:
                chain.fault = f"{name} has an open input"
                break
        # Inversions counted from scan_out become the polarity at each element's scan input.
        chain.elements = [(kind, edge, name, (chain.inversions - after) % 2)
                          for kind, edge, name, after in reversed(elements)]
        return chain

    @staticmethod
    def input_bit(instance, pin):
        bits = instance.pins.get(pin)
        return bits[0] if bits else None

    @staticmethod
    def where(stack, name):
        path = [entry[1].name for entry in stack if entry[1] is not None]
        return "/".join(path + [name])

    def scan_flops(self):
        """Every scan and plain flip-flop below the top, by hierarchical name. Spare flip-flops stay off
        the chains and are left out."""
        scan, plain_flops = [], []

        def walk(module, prefix):
            for instance in module.instances:
                name = prefix + instance.name
                if instance.master in self.modules:
                    walk(self.modules[instance.master], name + "/")
                elif instance.name.startswith("spare_"):
                    continue
                elif SCAN_FLOP.match(instance.master):
                    scan.append(name)
                elif PLAIN_FLOP.match(instance.master):
                    plain_flops.append((name, instance.master))

        walk(self.top, "")
        return scan, plain_flops

    def clock_gates(self):
        found = []

        def walk(module, prefix):
            for instance in module.instances:
                if instance.master in self.modules:
                    walk(self.modules[instance.master], prefix + instance.name + "/")
                elif CLOCK_GATE.match(instance.master):
                    found.append(prefix + instance.name)

        walk(self.top, "")
        return found

    def masters(self):
        found = set()

        def walk(module):
            for instance in module.instances:
                if instance.master in self.modules:
                    walk(self.modules[instance.master])
                else:
                    found.add(instance.master)

        walk(self.top)
        return found


# CHAIN LIST
def read_chain_list(path):
    """Rows of chain, position, instance and polarity at its scan input, by chain, in position order."""
    chains = {}
    if not Path(path).is_file():
        raise InputError(f"no chain list {shown(path)}")
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        words = text.split("#")[0].split()
        if not words:
            continue
        if len(words) != 4 or not all(word.isdigit() for word in (words[0], words[1], words[3])):
            raise InputError(f"{shown(path)} line {number}: not 'chain position instance inverted': {text.strip()!r}")
        chains.setdefault(int(words[0]), []).append((int(words[1]), words[2].replace("\\", ""), int(words[3])))
    if not chains:
        raise InputError(f"{shown(path)} lists no chain")
    return {chain: sorted(rows) for chain, rows in chains.items()}


def listed_view(chain):
    """The chain as a level's list gives it: its own flops and latches, and each block once where its chain
    enters. A tile's list names no latch, a top's names its lock-up latches, so latches count only where the
    list has one."""
    return [(name, inverted) for kind, _, name, inverted in chain.elements
            if "/" not in name and kind in ("block", "flop", "latch")]


def compare_chain_list(report, listed, chains):
    for chain in chains:
        rows = listed.get(chain.index)
        name = f"chain_list_{chain.index}"
        if rows is None:
            report.fail(name, "missing", f"the chain list has no chain {chain.index}")
            continue
        if [position for position, _, _ in rows] != list(range(len(rows))):
            report.fail(name, str(len(rows)), "positions are not 0, 1, 2 and so on")
            continue
        theirs = [(instance, inverted) for _, instance, inverted in rows]
        latches = {name for kind, _, name, _ in chain.elements if kind == "latch"}
        named = {instance for instance, _ in theirs}
        mine = [(name, inverted) for name, inverted in listed_view(chain) if name not in latches or name in named]
        if mine == theirs:
            block_names = {name for kind, _, name, _ in chain.elements if kind == "block"}
            blocks = sum(item in block_names for item, _ in mine)
            report.check(name, True, str(len(rows)), f"entries ({blocks} blocks) in the netlist's order and polarity")
            continue
        first = next((position for position, (a, b) in enumerate(zip(theirs, mine)) if a != b),
                     min(len(theirs), len(mine)))
        report.fail(name, f"{len(theirs)}/{len(mine)}",
                    f"the list differs from the netlist at position {first}: "
                    f"{theirs[first] if first < len(theirs) else 'end'} against "
                    f"{mine[first] if first < len(mine) else 'end'}")
    extra = sorted(set(listed) - {chain.index for chain in chains})
    if extra:
        report.fail("chain_list_extra", str(len(extra)), f"chains {extra} are listed but not in the netlist")


# SIMULATION
def bench_text(top, chains, cycles, clocks, held, others):
    width = len(chains)
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_bench;",
        f"  logic [{width - 1}:0] pattern [{cycles}];",
        f"  logic [{width - 1}:0] scan_in;",
        f"  wire [{width - 1}:0] scan_out;",
        "  logic clock = 1'b0;",
        "",
        f"  {top} dut (",
    ]
    connections = [f"    .{clock}(clock)" for clock in clocks]
    connections += [f"    .{name}({value})" for name, value in held.items()]
    connections += [f"    .{name}('0)" for name in others]
    connections += ["    .scan_in(scan_in)", "    .scan_out(scan_out)"]
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // Scan input changes while the clock is low; scan output is read just before the rising edge.",
        "  initial begin",
        '    $readmemb("patterns.mem", pattern);',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = pattern[cycle];",
        "      #4;",
        '      $display("OUT %b", scan_out);',
        "      #1 clock = 1'b1;",
        "      #5 clock = 1'b0;",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def simulate(options, tracer, chains, cells, work, seed):
    top = tracer.top
    width = len(chains)
    if net_bits(top, "scan_in") and len(net_bits(top, "scan_in")) != width:
        raise InputError(f"scan_in has {len(net_bits(top, 'scan_in'))} bits for {width} chains")
    longest = max(chain.delay() for chain in chains)
    cycles = longest + TAIL_BITS
    generator = random.Random(seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]

    clocks = [port for port in top.ports if port in CLOCKS]
    held = {port: f"1'b{value}" for port, value in HELD.items() if port in top.ports}
    others = [port for port in top.ports
              if top.directions.get(port) == "input" and port not in clocks and port not in held and port != "scan_in"]

    # Clock gates get the project's model, the other cells Liberty's.
    # Tap, fill and decap cells have no pins and get empty modules.
    # With gates_closed every gate ignores ENA, so a gate whose SE misses scan_en stops its flops.
    gates = sorted(master for master in tracer.masters() if CLOCK_GATE.match(master))
    physical = sorted(master for master in tracer.masters() if PHYSICAL.match(master) and master not in tracer.pins)
    gate_macro = "SCAN_CLOCK_GATE_CLOSED" if options.gates_closed else "SCAN_CLOCK_GATE"
    gate_file = work / "clock_gates.sv"
    gate_file.write_text(f'`include "{CLOCK_GATE_MODEL}"\n' + "".join(f"`{gate_macro}({gate})\n" for gate in gates)
                         + "".join(f"module {master}; endmodule\n" for master in physical))
    (work / "bench.sv").write_text(bench_text(top.name, chains, cycles, clocks, held, others))
    (work / "patterns.mem").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))

    # The simulator reads copies. A block's netlist is built once as a hierarchical block, since a flat
    # build of a top with twelve tiles had not left the front end after a quarter of an hour. An
    # instance that has the name of a net is renamed, which the simulator's C++ needs.
    netlists = []
    blocks = {instance.master for instance in top.instances if instance.master in tracer.modules}
    for index, path in enumerate(options.netlist):
        text = Path(path).read_text()
        for module in tracer.modules.values():
            for instance in module.instances:
                if instance.name in module.nets:
                    name = re.escape(instance.name)
                    text = re.sub(rf"(\b{re.escape(instance.master)}\s+)(\\{name}\s|{name}\b)",
                                  lambda found: found.group(1) + found.group(2).rstrip() + "_cell ", text, count=1)
        if index:
            for block in blocks:
                text = re.sub(rf"(\bmodule\s+\\?{re.escape(block)}\s*\(.*?\)\s*;)", r"\1\n /*verilator hier_block*/",
                              text, count=1, flags=re.S)
        copy = work / f"netlist_{index}_{Path(path).name}"
        copy.write_text(text)
        netlists.append(str(copy))
    sources = [str(cells), str(gate_file)] + netlists + [os.path.abspath(path) for path in options.model] \
        + [str(work / "bench.sv")]
    build = work / "obj"
    if build.exists():
        shutil.rmtree(build)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique", "-O1", "--top-module", "scan_shift_bench",
               "-j", str(options.threads), "--build-jobs", str(options.threads), "-Mdir", str(build),
               "-o", "scan_shift"] + (["--hierarchical"] if len(netlists) > 1 else []) + sources
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True, cwd=work)
    log = result.stdout + result.stderr
    # Under a heavy load the compiler has died with a bus error on the hierarchical build's precompiled
    # headers. Such a build is made once more with one job, and the log keeps both.
    if result.returncode != 0 and "internal compiler error" in log:
        shutil.rmtree(build)
        retry = [word if word != str(options.threads) or command[index - 1] != "--build-jobs" else "1"
                 for index, word in enumerate(command)]
        result = subprocess.run(retry, capture_output=True, text=True, cwd=work)
        log += "\nscan_shift: the compiler failed internally, so the build was made again with one job\n"
        log += result.stdout + result.stderr
    (work / "build.log").write_text(log)
    if result.returncode != 0:
        errors = [text for text in result.stderr.splitlines() if "%Error" in text][:3]
        raise InputError(f"the simulator build failed; see {shown(work / 'build.log')}: {' | '.join(errors)}")
    built = time.time() - started
    result = subprocess.run([str(build / "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                            capture_output=True, text=True, cwd=work)
    (work / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise InputError(f"the simulation stopped with exit {result.returncode}; see {shown(work / 'run.log')}")
    outputs = [text.split()[1] for text in result.stdout.splitlines() if text.startswith("OUT ")]
    if len(outputs) != cycles:
        raise InputError(f"the simulation printed {len(outputs)} of {cycles} cycles; see {shown(work / 'run.log')}")
    ran = time.time() - started - built
    print(f"INFO scan_sim {cycles} cycles, build {built:.0f} s, run {ran:.0f} s, in {shown(work)}", flush=True)
    # Row strings are most significant first.
    return pattern, [[text[width - 1 - bit] for bit in range(width)] for text in outputs]


def judge_shift(report, chains, pattern, outputs, prefix=""):
    cycles = len(pattern)
    for chain in chains:
        delay = chain.delay()
        parity = chain.inversions % 2
        column = [row[chain.index] for row in outputs]
        expected = [str(pattern[cycle - delay][chain.index] ^ parity) for cycle in range(delay, cycles)]
        seen = column[delay:]
        wrong = [cycle for cycle, (want, got) in enumerate(zip(expected, seen)) if want != got]
        # The delay at which the output does follow the input, if any, tells a miscount from a break.
        found = None
        for shift in range(max(0, delay - 64), min(cycles - 32, delay + 65)):
            for flip in (parity, 1 - parity):
                if all(column[cycle] == str(pattern[cycle - shift][chain.index] ^ flip) for cycle in range(shift, cycles)):
                    found = (shift, flip)
                    break
            if found:
                break
        text = (f"{len(chain.flops)} flops, {sum(kind == 'latch' for kind, _, _, _ in chain.elements)} latches, "
                f"{'inverting' if parity else 'not inverting'}, {len(seen)} bits compared after {delay} cycles")
        if wrong:
            text += f"; {len(wrong)} differ, first at cycle {delay + wrong[0]}"
            text += (f"; the output follows the input after {found[0]} cycles"
                     + (" with the opposite polarity" if found[1] != parity else "")) if found else \
                "; the output follows the input at no delay near the traced length"
        report.check(f"{prefix}shift_chain_{chain.index}", not wrong, str(len(chain.flops)), text)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then its blocks'")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty files of the cells")
    parser.add_argument("--model", action="append", default=[], help="models of macros")
    parser.add_argument("--chains", type=int, required=True, help="expected number of chains")
    parser.add_argument("--chain-list", help="the flow's chain list to compare with the netlist")
    parser.add_argument("--work", default=REPOSITORY / "build/own_checks/scan")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--gates-closed", action="store_true",
                        help="hold every clock gate's functional enable closed, so that scan_en alone opens it")
    options = parser.parse_args()

    report = Report()
    work = Path(os.path.abspath(options.work)) / (options.top + ("_gates_closed" if options.gates_closed else ""))
    work.mkdir(parents=True, exist_ok=True)
    try:
        for path in options.netlist + options.model:
            if not Path(path).is_file():
                raise InputError(f"no file {shown(path)}")
        if not options.liberty:
            raise InputError("no Liberty file given")
        cells = build_cells(options.liberty, work.parent)
        modules = read_netlists(options.netlist)
        if options.top not in modules:
            raise InputError(f"no module {options.top} in {listing(shown(path) for path in options.netlist)}")
        tracer = Tracer(modules, cell_pins(cells), options.top)
        missing = sorted(master for master in tracer.masters()
                         if master not in tracer.pins and not CLOCK_GATE.match(master)
                         and not PHYSICAL.match(master))
        model_names = set()
        for path in options.model:
            model_names |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
        missing = [master for master in missing if master not in model_names]
        if missing:
            raise InputError(f"no model for {listing(missing)}")
    except InputError as error:
        report.fail("scan_inputs", "missing", str(error))
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    # Chains in the netlist
    top = tracer.top
    width = len(net_bits(top, "scan_in")) if "scan_in" in top.ports else 0
    outputs = len(net_bits(top, "scan_out")) if "scan_out" in top.ports else 0
    report.check("scan_ports", width == options.chains and outputs == options.chains, str(width),
                 f"scan_in and scan_out have {width} and {outputs} bits for {options.chains} chains")
    chains = [tracer.trace(index, limit=200000) for index in range(outputs)]
    for chain in chains:
        name = f"trace_chain_{chain.index}"
        if chain.fault:
            report.fail(name, str(len(chain.flops)), chain.fault)
        elif chain.head != f"scan_in[{chain.index}]" and width > 1:
            report.fail(name, str(len(chain.flops)), f"scan_out[{chain.index}] is fed from {chain.head}")
        elif not chain.flops:
            report.fail(name, "0", "the chain holds no flop")
        else:
            latches = sum(kind == "latch" for kind, _, _, _ in chain.elements)
            report.check(name, True, str(len(chain.flops)),
                         f"from {chain.head}: {len(chain.flops)} flops, {latches} lock-up latches, "
                         f"{chain.inversions} inversions, {chain.delay()} shift cycles; first {chain.flops[0]}, "
                         f"last {chain.flops[-1]}")

    scan, plain_flops = tracer.scan_flops()
    on_chains = {flop for chain in chains for flop in chain.flops}
    left = [flop for flop in scan if flop not in on_chains]
    report.check("scan_flops_on_chains", not left and len(on_chains) == len(scan), f"{len(on_chains)}/{len(scan)}",
                 "scan flops on a chain" + (f"; off every chain: {listing(left)}" if left else "")
                 + (f"; {len(plain_flops)} flops without scan ({listing(sorted({m for _, m in plain_flops}))})"
                    if plain_flops else ""))

    if options.chain_list:
        try:
            compare_chain_list(report, read_chain_list(options.chain_list), chains)
        except (InputError, OSError) as error:
            report.fail("chain_list", "missing", str(error))

    # A closed-gate shift proves nothing without gates
    prefix = ""
    if options.gates_closed:
        prefix = "gated_"
        gates = tracer.clock_gates()
        report.check("gated_clock_gates", bool(gates), str(len(gates)),
                     "clock gates with ENA held at 0 through the shift" if gates else "the netlist has no clock gate")

    # Shift simulation of the chains that traced
    good = [chain for chain in chains if not chain.fault and chain.flops]
    if good and len(good) == len(chains):
        try:
            pattern, rows = simulate(options, tracer, chains, cells, work, options.seed)
            judge_shift(report, chains, pattern, rows, prefix)
        except InputError as error:
            report.fail("shift_simulation", "error", str(error))
    else:
        report.fail("shift_simulation", "not_run", "every chain must trace before the shift is simulated")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
