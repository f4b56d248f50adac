#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from flat_timing import Verdicts, load  # noqa: E402

TOLERANCE_PS = 10.0

# Ports whose model arcs must meet a flat figure. Others (strapped index, scan and test controls) are constant
# or disabled in the functional mode and are only listed.
TIMED_PORTS = ["chain_*", "core_rst_n"]


# LIBERTY
TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    at = 0
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            raise ValueError(f"unreadable Liberty at offset {at}: {text[at:at + 40]!r}")
        at = match.end()
        word = match.group(0)
        if word.isspace() or word == "\\\n" or word.startswith("/*") or word.startswith("//"):
            continue
        yield word


def parse_liberty(path):
    words = list(tokens(Path(path).read_text()))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            raise ValueError(f"{path}: ends inside a group")
        word = words[position]
        if expected is not None and word != expected:
            raise ValueError(f"{path}: expected {expected!r}, read {word!r} (token {position})")
        position += 1
        return word

    def value(word):
        return word[1:-1] if word.startswith('"') else word

    def statements(group):
        while words[position] != "}":
            name = take()
            if words[position] == ":":
                take(":")
                parts = []
                while words[position] != ";":
                    parts.append(value(take()))
                take(";")
                group.attributes[name] = " ".join(parts)
                continue
            take("(")
            arguments = []
            while words[position] != ")":
                word = take()
                if word != ",":
                    arguments.append(value(word))
            take(")")
            if words[position] == "{":
                take("{")
                child = Group(name, arguments)
                statements(child)
                take("}")
                group.groups.append(child)
            else:
                if words[position] == ";":
                    take(";")
                group.complex[name].append(arguments)

    root = Group("root", [])
    while position < len(words):
        name = take()
        take("(")
        arguments = []
        while words[position] != ")":
            word = take()
            if word != ",":
                arguments.append(value(word))
        take(")")
        take("{")
        child = Group(name, arguments)
        statements(child)
        take("}")
        root.groups.append(child)
    return root


def numbers(text):
    return [float(item) for item in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0] if group.arguments else "scalar")
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            variable = template.attributes.get(f"variable_{axis}") if template else None
            own = group.complex.get(f"index_{axis}") or (template.complex.get(f"index_{axis}") if template else None)
            index = own[0][0] if own else None
            if variable and index is not None:
                self.variables.append(variable)
                self.indices.append(numbers(index))
        rows = [numbers(row) for row in group.complex["values"][0]]
        self.values = rows

    def lookup(self, point):
        """Bilinear interpolation, straight-line extrapolation beyond the table, as the timer does."""
        if not self.indices:
            return self.values[0][0]
        if len(self.indices) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.indices[0], row, point[self.variables[0]])
        first, second = self.indices
        column = [interpolate(second, row, point[self.variables[1]]) for row in self.values]
        return interpolate(first, column, point[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[at], index[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - x0) / (x1 - x0)


def model_arcs(path, cell_name):
    """{(port, kind, rf, side): (edge, Table)}; kind setup/hold/output, side max/min for outputs."""
    library = parse_liberty(path)
    libraries = library.children("library")
    if not libraries:
        raise ValueError(f"{path}: no library group")
    library = libraries[0]
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.arguments and cell.arguments[0] == cell_name]
    if not cells:
        raise ValueError(f"{path}: no cell {cell_name}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))
    arcs = {}
    for pin in pins:
        port = pin.arguments[0]
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "")
            match = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
            if match:
                check, edge = match.groups()
                for rf in ("rise", "fall"):
                    tables = timing.children(f"{rf}_constraint")
                    if tables:
                        arcs[(port, check, rf, "")] = (edge, Table(tables[0], templates))
                continue
            match = re.fullmatch(r"(rising|falling)_edge", kind)
            if match:
                # The writer keeps the early times in the group that has an sdf_cond.
                side = "min" if "sdf_cond" in timing.attributes else "max"
                for rf in ("rise", "fall"):
                    tables = timing.children(f"cell_{rf}")
                    if tables:
                        arcs[(port, "output", rf, side)] = (match.group(1), Table(tables[0], templates))
    for (port, kind, rf, side), arc in list(arcs.items()):
        if kind == "output" and (port, kind, rf, "min") not in arcs:
            arcs[(port, kind, rf, "min")] = arc
    return arcs


# TOP DERATES
# The top times a tile by its model with the top's own derates, which reach the model's delay arcs (clock to
# output) but not its setup and hold checks. Global derates and those on the tile's library cell count.
def top_derates(sdc_path, cell):
    derates = {"early": 1.0, "late": 1.0}
    named = {}
    for line in Path(sdc_path).read_text().splitlines():
        words = line.split()
        if not words or words[0] != "set_timing_derate":
            continue
        if "-net_delay" in words or "-cell_check" in words:
            continue
        side = "early" if "-early" in words else "late" if "-late" in words else None
        values = [word for word in words[1:] if re.fullmatch(r"\d+(\.\d*)?", word)]
        if side is None or len(values) != 1:
            raise ValueError(f"{sdc_path}: cannot read {line.strip()!r}")
        if "[" not in line:
            derates[side] = float(values[0])
        elif re.search(rf"get_lib_cells \{{?\S*/{re.escape(cell)}\}}?\]", line):
            named[side] = float(values[0])
    derates.update(named)
    return derates


# FLAT FIGURES
# A timing model gives, for each input, the setup and hold that the port needs against the edge at the tile's
# clock pin, and for each output the delay from that edge. The tile's model is written with the 5% derates
# and without clock uncertainty, so the flat session reads the same quantities in the same way:
#   setup = period - required time (max) at the port + early clock arrival at the tile's clock pin
#   hold  = required time (min) at the port - late clock arrival at the tile's clock pin
#   clock to output = late (early) arrival at the port - late (early) clock arrival at the tile's clock pin
# where a required time is that of the worst register that the port reaches, so each is the worst over the
# tile's own registers. The model is looked up at the clock slew at the tile's clock pin, the data slew at the
# input or the load on the output, all as the flat session sees them in each copy of the tile, and its clock
# to output is derated as the top derates it.
def flat_figures(facts):
    period = facts.number(facts.records["period"][0][0], "period") if facts.records["period"] else None
    clocks = {}
    for tile, rise_early, rise_late, fall_early, fall_late, rise_slew, fall_slew, *_ in facts.records["tile_clock"]:
        number = facts.number
        clocks[tile] = {
            "rising": (number(rise_early, "clock arrival"), number(rise_late, "clock arrival"),
                       number(rise_slew, "clock slew")),
            "falling": (number(fall_early, "clock arrival") if fall_early != "none" else None,
                        number(fall_late, "clock arrival") if fall_late != "none" else None,
                        number(fall_slew, "clock slew")),
        }
    # The timer leaves a required time of exactly 0 where no check reaches the pin.
    figures = defaultdict(list)
    for tile, port, rf, check, required, slew, _ in (record[:7] for record in facts.records["in"]):
        if facts.number(required, "required time") == 0.0:
            continue
        figures[(tile, port, check, rf, "")].append((facts.number(required, "required time"),
                                                     facts.number(slew, "slew")))
    for tile, port, rf, side, edge, arrival, load, _ in (record[:8] for record in facts.records["out"]):
        figures[(tile, port, "output", rf, side, edge)].append((facts.number(arrival, "arrival"),
                                                               facts.number(load, "load")))
    gaps = [(facts.number(record[2], "gap"), record[0], record[1])
            for record in facts.records["gap"] if record[2] != "none"]
    constants = {(record[0], record[1]) for record in facts.records["constant"]}
    return period, clocks, figures, gaps, constants


def compare(corner, arcs, facts, verdicts, timed, cell):
    period, clocks, figures, gaps, constants = flat_figures(facts)
    if period is None or not clocks:
        verdicts.judge(False, f"views {corner}: {facts.path} has no period or tile clock records")
        return
    try:
        derates = top_derates(facts.records["sdc"][0][0], cell)
    except (IndexError, OSError, ValueError) as error:
        verdicts.judge(False, f"views {corner}: no derates of the top: {error}")
        return
    results = defaultdict(list)
    missing = []
    unjudged = set()
    tied = set()
    for tile, clock in sorted(clocks.items()):
        for (port, kind, rf, side), (edge, table) in sorted(arcs.items(), key=lambda item: item[0]):
            early, late, clock_slew = clock[edge]
            if early is None or late is None:
                missing.append(f"{tile} {port}: no {edge} clock edge at the tile clock pin")
                continue
            if kind in ("setup", "hold"):
                found = figures.get((tile, port, kind, rf, ""))
                if not found:
                    if (tile, port) in constants:
                        tied.add(f"{tile} {port}")
                    elif is_timed(port, timed):
                        missing.append(f"{tile} {port} {kind} {rf}: no flat path")
                    else:
                        unjudged.add(port)
                    continue
                if kind == "setup":
                    flat, slew = max(((period - required + early, slew) for required, slew in found))
                else:
                    flat, slew = max(((required - late, slew) for required, slew in found))
                model = table.lookup({"related_pin_transition": clock_slew, "constrained_pin_transition": slew})
                results[kind].append((abs(model - flat), model, model, flat, tile, port, rf))
            else:
                source = "^" if edge == "rising" else "v"
                found = figures.get((tile, port, "output", rf, side, source))
                if not found:
                    if is_timed(port, timed):
                        missing.append(f"{tile} {port} clock to output {side} {rf}: no flat arrival")
                    else:
                        unjudged.add(port)
                    continue
                pick, reference, derate = (max, late, derates["late"]) if side == "max" else \
                    (min, early, derates["early"])
                flat, load = pick((value - reference, load) for value, load in found)
                raw = table.lookup({"input_net_transition": clock_slew, "related_pin_transition": clock_slew,
                                    "total_output_net_capacitance": load})
                model = raw * derate
                results[f"clock to output {side}"].append((abs(model - flat), model, raw, flat, tile, port, rf))

    print(f"INFO  views {corner}: the top derates the models' clock to output by {derates['early']:.3f} early and"
          f" {derates['late']:.3f} late")
    for kind in ("setup", "hold", "clock to output max", "clock to output min"):
        rows = results.get(kind, [])
        if not rows:
            verdicts.judge(False, f"views {corner} {kind}: no arc compared")
            continue
        over = sorted((row for row in rows if row[0] > TOLERANCE_PS), reverse=True)
        difference, model, raw, flat, tile, port, rf = max(rows)
        as_written = f" ({raw:.1f} as written)" if raw != model else ""
        verdicts.judge(not over, f"views {corner} {kind}: {len(rows)} arcs, {len(over)} beyond {TOLERANCE_PS:.0f} ps;"
                                 f" worst {tile} {port} {rf}: model {model:.1f} ps{as_written}, flat {flat:.1f} ps")
        for difference, model, raw, flat, tile, port, rf in over[:10]:
            print(f"      {tile} {port} {rf}: model {model:.1f} ps, flat {flat:.1f} ps, {difference:.1f} apart")
    for line in missing[:20]:
        verdicts.judge(False, f"views {corner} {line}")
    if len(missing) > 20:
        verdicts.judge(False, f"views {corner}: {len(missing) - 20} more arcs without a flat figure")
    if unjudged:
        print(f"INFO  views {corner}: not timed in the flat functional mode, so not compared: "
              f"{', '.join(sorted(unjudged))}")
    if tied:
        names = sorted(tied)
        more = f" and {len(names) - 12} more" if len(names) > 12 else ""
        print(f"INFO  views {corner}: held constant in the block, so not compared: {', '.join(names[:12])}{more}")
    if gaps:
        gap, tile, port = max(gaps)
        print(f"INFO  views {corner}: the widest wire across a tile pin takes {gap:.1f} ps ({tile} {port});"
              f" the figures count it outside the tile")


def is_timed(port, patterns):
    return any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description="Compares the tile's Liberty models with flat extracted timing.")
    parser.add_argument("facts", nargs="+", help="functional facts files of flat_timing.tcl, one a corner")
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE",
                        help="the tile's Liberty at a corner")
    parser.add_argument("--cell", default="yushan_tile")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--timed", action="append", help="ports that must meet a flat figure (patterns)")
    args = parser.parse_args()

    verdicts = Verdicts()
    sessions = load(args.facts, verdicts)
    for item in args.liberty:
        corner, path = item.split("=", 1)
        if not Path(path).is_file():
            verdicts.judge(False, f"views {corner}: {path} missing")
            continue
        try:
            arcs = model_arcs(path, args.cell)
        except (ValueError, KeyError, IndexError) as error:
            verdicts.judge(False, f"views {corner}: cannot read {path}: {error}")
            continue
        facts = sessions.get((args.mode, corner))
        if facts is None:
            verdicts.judge(False, f"views {corner}: no {args.mode} facts at this corner")
            continue
        compare(corner, arcs, facts, verdicts, args.timed or TIMED_PORTS, args.cell)
    return verdicts.close()


if __name__ == "__main__":
    sys.exit(main())
