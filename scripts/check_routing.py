#!/usr/bin/env python3
import argparse
import os
import re
import sys
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
TILE = "yushan_tile"
TOP = "yushan_dds"

TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
SRAM_LEFS = ["fakeram_256x128.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef"]
DEFAULT_GRID_UM = "0.001"
CORNERS = ("SS", "FF")


class InputError(Exception):
    pass


# LEVELS
# The stages are the routed ones in flow order. Router violations come from the last stage that routed
# and slack from the stage that wrote final.def.
@dataclass
class LevelFlow:
    name: str
    stages: tuple
    writer: str
    violations: dict            # stage -> (prefix, line with the count)
    slack_prefix: re.Pattern
    slack: re.Pattern
    macro_lefs: tuple = ()


LEVELS = {
    TILE: LevelFlow(
        name=TILE,
        stages=("route",),
        writer="route",
        violations={"route": (re.compile(r"^route: router violations\b"),
                              re.compile(r"^route: router violations (\d+)\s*$"))},
        slack_prefix=re.compile(r"^route: extracted, "),
        slack=re.compile(r"^route: extracted, (\w+) setup WNS (\S+) ps, TNS (\S+) ps, "
                         r"hold WNS (\S+) ps, TNS (\S+) ps\s*$"),
    ),
    TOP: LevelFlow(
        name=TOP,
        stages=("route", "eco", "final"),
        writer="final",
        violations={"route": (re.compile(r"^route: .*violations left by the router"),
                              re.compile(r"^route: (\d+) violations left by the router\s*$")),
                    "eco": (re.compile(r"^eco: .*router violations"),
                            re.compile(r"^eco: round \d+, .*, (\d+) router violations\s*$"))},
        slack_prefix=re.compile(r"^final: \w+ worst setup slack"),
        slack=re.compile(r"^final: (\w+) worst setup slack (\S+) ps, TNS (\S+) ps, "
                         r"worst hold slack (\S+) ps, hold TNS (\S+) ps\s*$"),
        macro_lefs=tuple(SRAM_LEFS),
    ),
}

# Release 1.2's layouts come from ECO stages on the routed 1.1 databases, in folders of their own: the
# tile's spares are routed by the tile's route stage, and the top's change by the functional ECO, its
# hold repair and the final stage.
ECO_LEVELS = {
    TILE: LEVELS[TILE],
    TOP: LevelFlow(
        name=TOP,
        stages=("function", "hold", "final"),
        writer="final",
        violations={"function": (re.compile(r"^eco_function: .*router violations"),
                                 re.compile(r"^eco_function: (\d+) router violations\s*$")),
                    "hold": (re.compile(r"^eco: .*router violations"),
                             re.compile(r"^eco: round \d+, .*, (\d+) router violations\s*$"))},
        slack_prefix=LEVELS[TOP].slack_prefix,
        slack=LEVELS[TOP].slack,
        macro_lefs=LEVELS[TOP].macro_lefs,
    ),
}

# Release 1.3's top comes from the metal-only ECO on release 1.2's routed top, which routes and reports in
# one stage; the tile is release 1.2's.
METAL_TOP = LevelFlow(
    name=TOP,
    stages=("metal",),
    writer="metal",
    violations={"metal": (re.compile(r"^eco_metal: .*router violations"),
                          re.compile(r"^eco_metal: (\d+) router violations\s*$"))},
    slack_prefix=re.compile(r"^eco_metal: after, \w+ worst setup slack"),
    slack=re.compile(r"^eco_metal: after, (\w+) worst setup slack (\S+) ps, TNS (\S+) ps, "
                     r"worst hold slack (\S+) ps, hold TNS (\S+) ps\s*$"),
    macro_lefs=LEVELS[TOP].macro_lefs,
)

# Release 1.4 swaps cells of both released layouts to a higher threshold in one stage each, which routes
# nothing: router violations stay those of the routed 1.3 layouts, checked above, and the slack is the
# stage's own.
POWER_LEVELS = {
    TILE: LevelFlow(
        name=TILE,
        stages=("recovery",),
        writer="recovery",
        violations={},
        slack_prefix=re.compile(r"^eco_power: after, "),
        slack=re.compile(r"^eco_power: after, (\w+) setup WNS (\S+) ps, TNS (\S+) ps, "
                         r"hold WNS (\S+) ps, TNS (\S+) ps\s*$"),
    ),
    TOP: LevelFlow(
        name=TOP,
        stages=("recovery",),
        writer="recovery",
        violations={},
        slack_prefix=re.compile(r"^eco_power: after, \w+ worst setup slack"),
        slack=re.compile(r"^eco_power: after, (\w+) worst setup slack (\S+) ps, TNS (\S+) ps, "
                         r"worst hold slack (\S+) ps, hold TNS (\S+) ps\s*$"),
        macro_lefs=LEVELS[TOP].macro_lefs,
    ),
}

# Release 1.6 changes each grade's released top by a functional ECO in the same three stages as release
# 1.2's, in build/LEVEL_status or build/LEVEL_GRADE_status.
STATUS_TOP = ECO_LEVELS[TOP]

# TIMER WARNINGS
# Message numbers of the timer's warnings for SDC objects that match nothing, and the same in words
# for a timer that numbers them otherwise.
UNMATCHED_IDS = {"STA-0138", "STA-0349", "STA-0351", "STA-0353", "STA-0354", "STA-0355", "STA-0356",
                 "STA-0359", "STA-0361", "STA-0363", "STA-0366", "STA-0391", "STA-0453", "STA-0471",
                 "STA-0472", "STA-0473"}
MESSAGE = re.compile(r"^\s*(?:\[(WARNING|ERROR) ([A-Z]+-\d+)\]|(Warning|Error|WARNING|ERROR):)\s*(.*)$")
UNMATCHED_TEXT = re.compile(
    r"\b(port|pin|instance|cell|net|clock|library|object)s?\b.*\bnot found\b"
    r"|\bno valid objects\b|\bno \w+ matched\b|\bmatched no\b|\bmatches nothing\b", re.IGNORECASE)
UNCONSTRAINED = re.compile(r"There (?:are|is) (\d+) unconstrained endpoints?")
INPUTS_WITHOUT_DELAY = re.compile(r"There (?:are|is) (\d+) input ports? missing set_input_delay")
UNCONSTRAINED_PATH = re.compile(r"\(Path is unconstrained\)")


# REPORT
class Report:
    def __init__(self, pending):
        self.pending = pending
        self.passed = 0
        self.failed = 0
        self.stage = ""

    def emit(self, verdict, name, figure, text=""):
        # Items of a later stage on the same level carry its name after the level's.
        for level in (TILE, TOP):
            if self.stage and name.startswith(level + "_"):
                name = f"{level}_{self.stage}_{name[len(level) + 1:]}"
                break
        print(f"{verdict} {name} {figure}" + (f" {text}" if text else ""), flush=True)
        if verdict == "PASS":
            self.passed += 1
        elif verdict == "FAIL":
            self.failed += 1

    def fail(self, name, figure, text):
        self.emit("FAIL", name, figure, text)

    def judge(self, level, check, item, ok, figure, text):
        """A finding that a pending row may list; a pass is printed as it is."""
        name = f"{level}_{item}"
        if ok:
            self.emit("PASS", name, figure, text)
            return
        reason = self.pending.reason(level, check, item)
        if reason is None:
            self.emit("FAIL", name, figure, text)
        else:
            self.emit("LISTED", name, figure, reason)


def listing(names, limit=5, separator=", "):
    names = list(names)
    text = separator.join(str(name) for name in names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(REPOSITORY)) if REPOSITORY in path.parents else str(path)


# PENDING ROWS
def wildcard(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


class Pending:
    def __init__(self, rows=()):
        self.rows = list(rows)        # (name pattern, check, item pattern or None, reason)

    @classmethod
    def read(cls, path):
        """Rows of NAME:CHECK[:ITEM] and a reason; project keys without a colon are not ours."""
        if not path.exists():
            return cls()
        rows = []
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, *rest = line.split(None, 1)
            reason = rest[0].strip() if rest else ""
            if ":" not in key:
                continue
            parts = key.split(":")
            if len(parts) > 3 or not all(parts):
                raise InputError(f"{shown(path)}:{number}: key '{key}' is not NAME:CHECK or NAME:CHECK:ITEM")
            if not reason:
                raise InputError(f"{shown(path)}:{number}: row {key} gives no reason")
            item = wildcard(parts[2]) if len(parts) == 3 else None
            rows.append((wildcard(parts[0]), parts[1], item, reason))
        return cls(rows)

    def reason(self, level, check, item):
        for name, row_check, row_item, reason in self.rows:
            if name.match(level) and row_check == check and (row_item is None or row_item.match(item)):
                return reason
        return None


# LEF
@dataclass
class Macro:
    name: str
    kind: str = ""
    size: tuple = None            # (w, h) in um, exact
    supplies: dict = field(default_factory=dict)   # pin -> POWER or GROUND


@dataclass
class Library:
    macros: dict = field(default_factory=dict)
    grid: Fraction = None


LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;]+')


def read_lef(library, path):
    if not Path(path).is_file():
        raise InputError(f"no LEF file {shown(path)}")
    tokens = [token for token in LEF_TOKEN.findall(Path(path).read_text(errors="replace"))
              if not token.startswith("#")]
    count = len(tokens)
    at = 0

    def until(stop):
        nonlocal at
        words = []
        while at < count and tokens[at] != stop:
            words.append(tokens[at])
            at += 1
        at += 1
        return words

    while at < count:
        token = tokens[at]
        at += 1
        if token == "PROPERTYDEFINITIONS":
            while at < count and not (tokens[at] == "END" and tokens[at + 1] == "PROPERTYDEFINITIONS"):
                at += 1
            at += 2
        elif token == "MANUFACTURINGGRID":
            library.grid = exact(tokens[at], path)
            until(";")
        elif token == "MACRO":
            name = tokens[at]
            at += 1
            macro = Macro(name)
            while True:
                if at >= count:
                    raise InputError(f"{shown(path)}: MACRO {name} has no END")
                word = tokens[at]
                at += 1
                if word == "END" and tokens[at] == name:
                    at += 1
                    break
                if word == "CLASS":
                    macro.kind = " ".join(until(";"))
                elif word == "SIZE":
                    words = until(";")
                    if len(words) != 3 or words[1] != "BY":
                        raise InputError(f"{shown(path)}: MACRO {name} has SIZE {' '.join(words)}")
                    macro.size = (exact(words[0], path), exact(words[2], path))
                elif word == "PIN":
                    pin = tokens[at]
                    at += 1
                    while not (tokens[at] == "END" and tokens[at + 1] == pin):
                        if tokens[at] == "USE" and tokens[at + 1] in ("POWER", "GROUND"):
                            macro.supplies[pin] = tokens[at + 1]
                        at += 1
                    at += 2
            if macro.size is None:
                raise InputError(f"{shown(path)}: MACRO {name} has no SIZE")
            library.macros[name] = macro


def exact(token, path):
    try:
        return Fraction(token)
    except ValueError:
        raise InputError(f"{shown(path)}: '{token}' is not a number") from None


def read_library(paths):
    library = Library()
    for path in paths:
        read_lef(library, path)
    return library


# DEF
@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class Design:
    name: str = ""
    dbu: int = 0
    die: tuple = None
    components: list = field(default_factory=list)
    signal_nets: int = 0
    unrouted: list = field(default_factory=list)
    supply_nets: dict = field(default_factory=dict)      # net -> POWER or GROUND
    connections: dict = field(default_factory=dict)      # (component, pin) -> set of nets
    global_connections: list = field(default_factory=list)   # (component pattern, pin, net)


WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
READ = {"COMPONENTS", "NETS", "SPECIALNETS"}
SKIPPED = {"VIAS", "NONDEFAULTRULES", "PINS", "BLOCKAGES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS",
           "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES"}
BRACKETS = {"(", ")", ";"}


def integer(token, where):
    try:
        return int(token)
    except ValueError:
        raise InputError(f"{where}: '{token}' is not a whole number") from None


class NetStatement:
    """One statement of NETS or SPECIALNETS, read for its connections, USE and whether it has wiring."""

    def __init__(self, name):
        self.name = name
        self.pins = []
        self.use = ""
        self.wired = False
        self.in_options = False
        self.group = None

    def feed(self, words):
        at = 0
        while at < len(words):
            word = words[at]
            if self.group is not None:
                if word == ")":
                    if len(self.group) >= 2:
                        if self.group[0] == "MUSTJOIN":
                            self.group = self.group[1:]
                        self.pins.append((self.group[0], self.group[1]))
                    self.group = None
                else:
                    self.group.append(word)
            elif word == "+":
                self.in_options = True
                option = words[at + 1] if at + 1 < len(words) else ""
                if option in WIRING:
                    self.wired = True
                elif option == "USE" and at + 2 < len(words):
                    self.use = words[at + 2]
            elif word == "(" and not self.in_options:
                self.group = []
            at += 1


def read_def(path):
    design = Design()
    section = None
    expected = 0
    found = 0
    statement = None
    ended = False
    where = shown(path)
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                words = stripped.split()
                head = words[0]
                if head == "END" and words[1:2] == ["DESIGN"]:
                    ended = True
                    break
                if head in READ or head in SKIPPED:
                    section = head
                    if head in READ:
                        if len(words) < 2:
                            raise InputError(f"{where}:{number}: {head} has no count")
                        expected = integer(words[1], f"{where}:{number}")
                    found = 0
                    statement = None
                elif head == "DESIGN":
                    design.name = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design.dbu = integer(words[3], f"{where}:{number}")
                elif head == "DIEAREA":
                    values = [integer(word, f"{where}:{number}") for word in words[1:] if word not in BRACKETS]
                    xs, ys = values[0::2], values[1::2]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                continue
            if stripped.startswith("END ") and stripped.split()[1:2] == [section]:
                if statement is not None:
                    raise InputError(f"{where}:{number}: a statement in {section} has no ';'")
                if section in READ and found != expected:
                    raise InputError(f"{where}: {section} holds {found} statements, its head says {expected}")
                section = None
                continue
            if section in SKIPPED:
                continue
            if section in ("NETS", "SPECIALNETS") and statement is not None and stripped.startswith("NEW "):
                if stripped.endswith(";"):
                    finish(design, section, statement)
                    statement = None
                continue
            words = stripped.split()
            if words[0] == "-":
                if statement is not None:
                    raise InputError(f"{where}:{number}: the statement before this one in {section} has no ';'")
                found += 1
                if section == "COMPONENTS":
                    statement = []
                else:
                    if len(words) < 2:
                        raise InputError(f"{where}:{number}: {section} statement without a name")
                    statement = NetStatement(words[1])
                    words = words[2:]
            elif statement is None:
                raise InputError(f"{where}:{number}: '{stripped[:40]}' is outside any statement in {section}")
            closes = words and words[-1] == ";"
            if closes:
                words = words[:-1]
            elif words and words[-1].endswith(";"):
                words[-1] = words[-1][:-1]
                closes = True
            if section == "COMPONENTS":
                statement.extend(words)
                if closes:
                    design.components.append(component_of(statement, f"{where}:{number}"))
                    statement = None
            else:
                statement.feed(words)
                if closes:
                    finish(design, section, statement)
                    statement = None
    if section is not None:
        raise InputError(f"{where}: {section} has no END")
    if not ended:
        raise InputError(f"{where}: no END DESIGN")
    if design.dbu <= 0:
        raise InputError(f"{where}: no UNITS DISTANCE MICRONS")
    if design.die is None:
        raise InputError(f"{where}: no DIEAREA")
    return design


def component_of(words, where):
    if len(words) < 3:
        raise InputError(f"{where}: component statement '{' '.join(words)}' is short")
    component = Component(words[1], words[2])
    for status in ("PLACED", "FIXED", "COVER", "UNPLACED"):
        if status in words:
            at = words.index(status)
            if words[at - 1] != "+":
                continue
            component.status = status
            if status != "UNPLACED":
                place = words[at + 1:at + 6]
                if len(place) < 5 or place[0] != "(" or place[3] != ")":
                    raise InputError(f"{where}: {component.name} has no location")
                component.x = integer(place[1], where)
                component.y = integer(place[2], where)
                component.orient = place[4]
            break
    return component


def finish(design, section, statement):
    if section == "SPECIALNETS" or statement.use in ("POWER", "GROUND"):
        if statement.use in ("POWER", "GROUND"):
            design.supply_nets[statement.name] = statement.use
        for component, pin in statement.pins:
            if "*" in component:
                design.global_connections.append((component, pin, statement.name))
            else:
                design.connections.setdefault((component, pin), set()).add(statement.name)
        return
    if len(statement.pins) >= 2:
        design.signal_nets += 1
        if not statement.wired:
            design.unrouted.append(statement.name)


# DEF CHECKS
SWAPPED = {"W", "E", "FW", "FE"}


def whole(value):
    return int(value) if value.denominator == 1 else value


def box_of(component, size):
    width, height = size
    if component.orient in SWAPPED:
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def check_design(report, level, design, library):
    dbu = design.dbu
    unknown = sorted({c.master for c in design.components if c.master not in library.macros})
    if unknown:
        report.fail(f"{level}_lef", "unreadable", f"{len(unknown)} masters in the DEF that no LEF gives: "
                    f"{listing(unknown)}; the DEF checks are not run")
        return

    # UNROUTED NETS
    report.judge(level, "routing", "unrouted_nets", not design.unrouted, len(design.unrouted),
                 f"of {design.signal_nets} signal nets with two or more connections have no wiring"
                 + (f": {listing(design.unrouted)}" if design.unrouted else ""))

    # SUPPLY PINS
    patterns = [(wildcard(pattern), pin, net) for pattern, pin, net in design.global_connections if pattern != "*"]
    everyone = {}
    for pattern, pin, net in design.global_connections:
        if pattern == "*":
            everyone.setdefault(pin, set()).add(net)
    covered = {name: all(any(design.supply_nets.get(net) == use for net in everyone.get(pin, ()))
                          for pin, use in macro.supplies.items())
               for name, macro in library.macros.items()}
    missing = []
    wrong = []
    checked = 0
    for component in design.components:
        supplies = library.macros[component.master].supplies
        checked += len(supplies)
        if covered[component.master] and not patterns:
            continue
        for pin, use in supplies.items():
            nets = set(everyone.get(pin, ())) | design.connections.get((component.name, pin), set())
            nets |= {net for pattern, name, net in patterns if name == pin and pattern.match(component.name)}
            kinds = {design.supply_nets[net] for net in nets if net in design.supply_nets}
            if not kinds:
                missing.append(f"{component.name}/{pin}")
            elif use not in kinds:
                on = "/".join(sorted(net for net in nets if net in design.supply_nets))
                wrong.append(f"{component.name}/{pin} ({use}) on {on}")
    bad = len(missing) + len(wrong)
    text = f"of {checked} supply pins are on no supply net or on one of the other kind; supply nets " \
           + (", ".join(f"{net} {use}" for net, use in sorted(design.supply_nets.items())) or "none")
    if missing:
        text += f"; on none: {listing(missing)}"
    if wrong:
        text += f"; wrong kind: {listing(wrong)}"
    report.judge(level, "grid", "supply_pins", bad == 0, bad, text)

    # PLACEMENT
    # Boxes are in database units, exact, so a size off the unit grid stays a fraction.
    die = design.die
    sizes = {name: tuple(whole(value * dbu) for value in macro.size) for name, macro in library.macros.items()}
    unplaced = [c.name for c in design.components if c.status not in ("PLACED", "FIXED", "COVER")]
    boxes = {c.name: box_of(c, sizes[c.master]) for c in design.components if c.status in ("PLACED", "FIXED", "COVER")}
    outside = {name for name, box in boxes.items()
               if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]}
    text = f"of {len(design.components)} components are unplaced or leave the die " \
           f"({(die[2] - die[0]) / dbu:g} x {(die[3] - die[1]) / dbu:g} um)"
    if unplaced:
        text += f"; unplaced: {listing(unplaced)}"
    if outside:
        text += f"; outside: {listing(sorted(outside))}"
    report.judge(level, "placement", "placement", not unplaced and not outside, len(unplaced) + len(outside), text)

    # MACROS
    grid = library.grid or Fraction(DEFAULT_GRID_UM)
    blocks = [c for c in design.components if library.macros[c.master].kind.split()[:1] == ["BLOCK"]]
    illegal = set()
    problems = []
    for component in blocks:
        box = boxes.get(component.name)
        if box is None:
            problems.append(f"{component.name} unplaced")
        elif component.name in outside:
            problems.append(f"{component.name} outside the die")
        elif any((Fraction(value) / dbu / grid).denominator != 1 for value in box):
            x0, y0, x1, y1 = (f"{float(Fraction(value) / dbu):g}" for value in box)
            problems.append(f"{component.name} off the grid at ({x0}, {y0})-({x1}, {y1})")
        else:
            continue
        illegal.add(component.name)
    placed = [c for c in blocks if c.name in boxes]
    for at, first in enumerate(placed):
        one = boxes[first.name]
        for second in placed[at + 1:]:
            other = boxes[second.name]
            if one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]:
                problems.append(f"{first.name} overlaps {second.name}")
                illegal.update((first.name, second.name))
    text = f"of {len(blocks)} macros overlap, leave the die or lie off the {float(grid):g} um grid"
    if problems:
        text += ": " + listing(problems, separator="; ")
    report.judge(level, "macros", "macros", not illegal, len(illegal), text)


# LOGS
def read_log(path):
    return path.read_text(errors="replace").splitlines()


def check_logs(report, flow, logs_dir, def_path):
    logs = {}
    for stage in flow.stages:
        path = logs_dir / f"{stage}.log"
        if not path.is_file():
            report.fail(f"{flow.name}_log_{stage}", "missing", f"{shown(path)} does not exist")
            continue
        logs[stage] = (path, read_log(path))
    stale = []
    times = [(stage, logs[stage][0].stat().st_mtime) for stage in flow.stages if stage in logs]
    for (before, earlier), (after, later) in zip(times, times[1:]):
        if later < earlier:
            stale.append(f"{after}.log is older than {before}.log")
    if flow.writer in logs and def_path.is_file() and logs[flow.writer][0].stat().st_mtime < def_path.stat().st_mtime:
        stale.append(f"{flow.writer}.log is older than {def_path.name}")
    if stale:
        report.fail(f"{flow.name}_logs", "stale", "; ".join(stale) + ", so the figures may not be this DEF's")

    check_violations(report, flow, logs)
    check_slack(report, flow, logs)
    check_timer_warnings(report, flow, logs)


def check_violations(report, flow, logs):
    if not flow.violations:
        return
    if any(stage not in logs for stage in flow.violations):
        return
    found = None
    for stage, (prefix, pattern) in flow.violations.items():
        path, lines = logs[stage]
        for number, line in enumerate(lines, 1):
            if prefix.match(line):
                match = pattern.match(line)
                if not match:
                    report.fail(f"{flow.name}_router_violations", "unreadable",
                                f"{shown(path)}:{number}: '{line.strip()}' gives no count")
                    return
                found = (int(match.group(1)), stage, line.strip())
    if found is None:
        report.fail(f"{flow.name}_router_violations", "unreadable",
                    f"no routing stage of {', '.join(f'{s}.log' for s in flow.violations)} printed its violations")
        return
    count, stage, line = found
    report.judge(flow.name, "routing", "router_violations", count == 0, count, f"from {stage}.log: {line}")


def check_slack(report, flow, logs):
    stage = flow.writer
    if stage not in logs:
        return
    path, lines = logs[stage]
    corners = {}
    for number, line in enumerate(lines, 1):
        if not flow.slack_prefix.match(line):
            continue
        match = flow.slack.match(line)
        try:
            if not match:
                raise ValueError
            corner = match.group(1)
            corners[corner] = [float(value) for value in match.groups()[1:]]
        except ValueError:
            report.fail(f"{flow.name}_slack", "unreadable", f"{shown(path)}:{number}: '{line.strip()}' can't be read")
            return
    for corner in CORNERS:
        if corner not in corners:
            report.fail(f"{flow.name}_slack_{corner}", "unreadable", f"{shown(path)} has no slack line for {corner}")
            continue
        setup, setup_tns, hold, hold_tns = corners[corner]
        report.judge(flow.name, "slack", f"setup_{corner}", setup >= 0, f"{setup:.1f}ps",
                     f"worst setup slack at {corner}, TNS {setup_tns:.1f} ps, from {stage}.log")
        report.judge(flow.name, "slack", f"hold_{corner}", hold >= 0, f"{hold:.1f}ps",
                     f"worst hold slack at {corner}, TNS {hold_tns:.1f} ps, from {stage}.log")


def check_timer_warnings(report, flow, logs):
    complete = all(stage in logs for stage in flow.stages)
    unmatched = []
    unconstrained = {}
    for stage in flow.stages:
        if stage not in logs:
            continue
        path, lines = logs[stage]
        endpoints = inputs = paths = 0
        for line in lines:
            message = MESSAGE.match(line)
            if message:
                identifier, text = message.group(2), message.group(4)
                if identifier in UNMATCHED_IDS or UNMATCHED_TEXT.search(text):
                    unmatched.append((stage, line.strip()))
            found = UNCONSTRAINED.search(line)
            if found:
                endpoints += int(found.group(1))
            found = INPUTS_WITHOUT_DELAY.search(line)
            if found:
                inputs += int(found.group(1))
            if UNCONSTRAINED_PATH.search(line):
                paths += 1
        unconstrained[stage] = (max(endpoints, paths), inputs)

    names = ", ".join(f"{stage}.log" for stage in flow.stages if stage in logs)
    if not complete:
        for item in ("unmatched_constraints", "unconstrained_endpoints"):
            report.fail(f"{flow.name}_{item}", "incomplete", f"a routed stage's log is missing; read {names}")
        return

    distinct = list(dict.fromkeys(line for _, line in unmatched))
    text = f"distinct warnings of SDC objects that match nothing in {names}"
    if unmatched:
        text += f" ({len(unmatched)} lines): {listing(distinct, 3, '; ')}"
    report.judge(flow.name, "sdc", "unmatched_constraints", not distinct, len(distinct), text)

    worst = max(unconstrained, key=lambda stage: sum(unconstrained[stage]))
    endpoints, inputs = unconstrained[worst]
    total = endpoints + inputs
    if any(sum(found) for found in unconstrained.values()):
        text = f"unconstrained endpoints {endpoints} and inputs without a delay {inputs}, in {worst}.log"
    else:
        text = f"the timer printed no unconstrained endpoint in {names}"
    report.judge(flow.name, "constrained", "unconstrained_endpoints", total == 0, total, text)


# MAIN
def check_level(report, flow, build, platform, suffix="", tile_suffix=None):
    level_dir = build / (flow.name + suffix)
    def_path = level_dir / "final.def"
    lefs = [platform / "lef" / TECH_LEF] + [platform / "lef" / name for name in CELL_LEFS]
    lefs += [platform / "lef" / name for name in flow.macro_lefs]
    if flow.name == TOP:
        lefs.append(build / (TILE + (suffix if tile_suffix is None else tile_suffix)) / f"{TILE}.lef")

    if not def_path.is_file():
        report.fail(f"{flow.name}_def", "missing", f"{shown(def_path)} does not exist")
    else:
        try:
            library = read_library(lefs)
        except (InputError, OSError, IndexError) as error:
            report.fail(f"{flow.name}_lef", "unreadable", f"{error}; the DEF checks are not run")
            library = None
        design = None
        if library is not None:
            try:
                design = read_def(def_path)
            except (InputError, OSError, IndexError) as error:
                report.fail(f"{flow.name}_def", "unreadable", str(error))
        if design is not None:
            if design.name != flow.name:
                report.fail(f"{flow.name}_def", "unreadable", f"{shown(def_path)} holds design {design.name}")
            else:
                check_design(report, flow.name, design, library)

    check_logs(report, flow, level_dir / "logs", def_path)


def arguments():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser = argparse.ArgumentParser(
        description="Checks each level's routed DEF and the routed stages' logs against signoff/pending.")
    parser.add_argument("--level", choices=[TILE, TOP, "both"], default="both")
    parser.add_argument("--build", type=Path, default=REPOSITORY / "build", help="folder of the levels' builds")
    parser.add_argument("--pending", type=Path, default=REPOSITORY / "signoff" / "pending")
    parser.add_argument("--eco", action="store_true", help="the ECO stages' layouts, in build/LEVEL_eco")
    parser.add_argument("--release", action="store_true",
                        help="the released layouts: the routed tile in build/LEVEL_eco and top in build/LEVEL_metal, "
                             "both after the power recovery in build/LEVEL_power, and the top after the functional "
                             "ECO in build/LEVEL_status")
    parser.add_argument("--grade", help="a later speed grade's layouts, in build/LEVEL_GRADE, and its top after the "
                                        "functional ECO in build/LEVEL_GRADE_status")
    parser.add_argument("--platform", type=Path, default=flow_home / "platforms" / "asap7",
                        help="the kit's platform folder, whose lef/ has the technology, cell and SRAM LEFs")
    return parser.parse_args()


def main():
    args = arguments()
    try:
        pending = Pending.read(args.pending)
        broken = None
    except (InputError, OSError) as error:
        pending = Pending()
        broken = error
    report = Report(pending)
    if broken:
        report.fail("pending", "unreadable", f"{broken}; no row is applied")
    for name in (TILE, TOP):
        if args.level in (name, "both"):
            if args.grade:
                check_level(report, LEVELS[name], args.build, args.platform, f"_{args.grade}", tile_suffix=f"_{args.grade}")
                if name == TOP:
                    report.stage = "status"
                    check_level(report, STATUS_TOP, args.build, args.platform, f"_{args.grade}_status",
                                tile_suffix=f"_{args.grade}")
                    report.stage = ""
            elif args.release and name == TOP:
                check_level(report, METAL_TOP, args.build, args.platform, "_metal", tile_suffix="_eco")
                report.stage = "power"
                check_level(report, POWER_LEVELS[name], args.build, args.platform, "_power")
                report.stage = "status"
                check_level(report, STATUS_TOP, args.build, args.platform, "_status", tile_suffix="_power")
                report.stage = ""
            elif args.release:
                check_level(report, ECO_LEVELS[name], args.build, args.platform, "_eco")
                report.stage = "power"
                check_level(report, POWER_LEVELS[name], args.build, args.platform, "_power")
                report.stage = ""
            elif args.eco:
                check_level(report, ECO_LEVELS[name], args.build, args.platform, "_eco")
            else:
                check_level(report, LEVELS[name], args.build, args.platform)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
