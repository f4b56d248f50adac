#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

# TARGETS
# Routing layers come from the locked limits; the rest are the specification's floorplan targets.
TILE = "yushan_tile"
TOP = "yushan_dds"
TILE_UTILIZATION = 70.0
TILE_UTILIZATION_BAND = 3.0
TILE_ASPECT = (1.8, 2.2)
CHAIN_PIN_LAYER = "M4"
CORE_CLK_FROM_CENTRE_UM = 2.0
TOP_UTILIZATION = 62.0
TOP_UTILIZATION_BAND = 5.0
CHANNEL_MAX_UM = 10.0
EAST_STRIP_MIN_UM = 5.0
TILE_COUNT = 12
LOWER_ORIENT = "FS"   # DEF name of MX
UPPER_ORIENT = "FN"   # DEF name of MY

# Segment queue, efficiency table and tone mirror, from the south.
SRAM_STACK = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"]

SOUTH_PINS = ["core_clk", "core_rst_n", "scan_en", "test_mode", "scan_in[*]", "scan_out[*]", "tile_index[*]"]

# Cells that the channel and the east strip may hold: clock buffers, ties and repeaters.
KEEPOUT_CELLS = re.compile(r"^(BUF|HB\d|INV|CKINV|TIEHI|TIELO)")
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "ENDCAP", "ENDCAP PRE", "ENDCAP POST", "ENDCAP TOPLEFT",
                    "ENDCAP TOPRIGHT", "ENDCAP BOTTOMLEFT", "ENDCAP BOTTOMRIGHT"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLIP_FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")

# The chain passes buffers, inverters and lock-up latches from the first pin to the second.
SCAN_PASS = [(re.compile(r"^(BUF|HB\d|INV|CKINV)"), "A", "Y"), (re.compile(r"^(DHL|DLL)"), "D", "Q")]
SCAN_PASS_DEPTH = 8


class InputError(Exception):
    pass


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

    def skip(self, name, figure, text):
        self.line("SKIP", name, figure, text)


def shown(path):
    path = Path(path).resolve()
    return str(path.relative_to(REPOSITORY)) if REPOSITORY in path.parents else str(path)


def listing(names, limit=6):
    names = list(names)
    text = ", ".join(str(name) for name in names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


def by_kind(masters):
    kinds = Counter(re.sub(r"(x\d[\w]*)?_ASAP7.*$", "", master) for master in masters)
    return ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "none"


# GEOMETRY
@dataclass(frozen=True)
class Box:
    x0: int
    y0: int
    x1: int
    y1: int

    @property
    def width(self):
        return self.x1 - self.x0

    @property
    def height(self):
        return self.y1 - self.y0

    def overlaps(self, other):
        return self.x0 < other.x1 and other.x0 < self.x1 and self.y0 < other.y1 and other.y0 < self.y1

    def union(self, other):
        return Box(min(self.x0, other.x0), min(self.y0, other.y0), max(self.x1, other.x1), max(self.y1, other.y1))


def box_of(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return Box(min(xs), min(ys), max(xs), max(ys))


# A DEF orientation as a map of a point about the origin.
ROTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def rotate_box(box, orient):
    turn = ROTATIONS[orient]
    return box_of([turn(box.x0, box.y0), turn(box.x1, box.y1)])


def place_box(box, orient, size, origin):
    """A macro's box (in its own frame, size w x h) placed with its bounding box's corner at origin."""
    turned = rotate_box(box, orient)
    frame = rotate_box(Box(0, 0, size[0], size[1]), orient)
    return Box(turned.x0 - frame.x0 + origin[0], turned.y0 - frame.y0 + origin[1],
               turned.x1 - frame.x0 + origin[0], turned.y1 - frame.y0 + origin[1])


# TOKENS
TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;]+')


def tokens_of(text):
    return [token for token in TOKEN.findall(text) if not token.startswith("#")]


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise InputError(f"statement without ';': {' '.join(statement[:8])}")


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise InputError(f"{where}: '{token}' is not a number") from None


# LEF
@dataclass
class LefPin:
    use: str = "SIGNAL"
    direction: str = ""
    shapes: list = field(default_factory=list)   # (layer, Box in nm)


@dataclass
class Macro:
    name: str
    kind: str = ""
    size: tuple = None                            # (w, h) in nm
    pins: dict = field(default_factory=dict)
    obstruction_layers: set = field(default_factory=set)


@dataclass
class Library:
    macros: dict = field(default_factory=dict)
    sites: dict = field(default_factory=dict)
    routing_layers: list = field(default_factory=list)


def nm(value, where):
    return round(number(value, where) * 1000)


class LefReader:
    def __init__(self, library, path):
        self.library = library
        self.path = path
        text = Path(path).read_text(errors="replace")
        self.tokens = tokens_of(text)
        self.at = 0

    def take(self):
        if self.at >= len(self.tokens):
            raise InputError(f"{self.path}: ends early")
        token = self.tokens[self.at]
        self.at += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def skip_to_end(self, name):
        while True:
            token = self.take()
            if token == "END" and self.at < len(self.tokens) and self.tokens[self.at] == name:
                self.at += 1
                return

    def read(self):
        while self.at < len(self.tokens):
            keyword = self.take()
            if keyword == "END":
                if self.take() == "LIBRARY":
                    return
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                self.skip_to_end(keyword)
            elif keyword == "LAYER":
                self.layer(self.take())
            elif keyword == "SITE":
                self.site(self.take())
            elif keyword in ("VIA", "VIARULE", "NONDEFAULTRULE"):
                self.skip_to_end(self.take())
            elif keyword == "MACRO":
                self.macro(self.take())
            else:
                self.at -= 1
                self.statement()

    def layer(self, name):
        while True:
            if self.tokens[self.at] == "END" and self.tokens[self.at + 1] == name:
                self.at += 2
                return
            words = self.statement()
            if words[:2] == ["TYPE", "ROUTING"] and name not in self.library.routing_layers:
                self.library.routing_layers.append(name)

    def site(self, name):
        while True:
            if self.tokens[self.at] == "END":
                self.at += 2
                return
            words = self.statement()
            if words[0] == "SIZE":
                self.library.sites[name] = (nm(words[1], self.path), nm(words[3], self.path))

    def macro(self, name):
        macro = Macro(name)
        origin = (0, 0)
        while True:
            keyword = self.take()
            if keyword == "END":
                if self.take() != name:
                    raise InputError(f"{self.path}: MACRO {name} has an unexpected END")
                break
            if keyword == "PIN":
                pin_name = self.take()
                macro.pins[pin_name] = self.pin(pin_name)
            elif keyword == "OBS":
                for layer, _ in self.geometry():
                    macro.obstruction_layers.add(layer)
            elif keyword == "DENSITY":
                while self.take() != "END":
                    pass
            else:
                self.at -= 1
                words = self.statement()
                if words[0] == "CLASS":
                    macro.kind = " ".join(words[1:])
                elif words[0] == "SIZE":
                    macro.size = (nm(words[1], self.path), nm(words[3], self.path))
                elif words[0] == "ORIGIN":
                    origin = (nm(words[1], self.path), nm(words[2], self.path))
        if macro.size is None:
            raise InputError(f"{self.path}: MACRO {name} has no SIZE")
        for pin in macro.pins.values():
            pin.shapes = [(layer, Box(box.x0 + origin[0], box.y0 + origin[1], box.x1 + origin[0], box.y1 + origin[1]))
                          for layer, box in pin.shapes]
        self.library.macros[name] = macro

    def pin(self, name):
        pin = LefPin()
        while True:
            keyword = self.take()
            if keyword == "END" and self.tokens[self.at] == name:
                self.at += 1
                return pin
            if keyword == "PORT":
                pin.shapes.extend(self.geometry())
            else:
                self.at -= 1
                words = self.statement()
                if words[0] == "USE":
                    pin.use = words[1]
                elif words[0] == "DIRECTION":
                    pin.direction = words[1]

    def geometry(self):
        """Shapes of a PORT or OBS, up to its END."""
        shapes = []
        layer = None
        while True:
            if self.tokens[self.at] == "END":
                self.at += 1
                return shapes
            words = self.statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                values = [word for word in words[1:] if word not in ("MASK", "ITERATE")]
                if words[1] == "MASK":
                    values = values[1:]
                coordinates = [nm(value, self.path) for value in values if value not in ("(", ")")]
                points = list(zip(coordinates[0::2], coordinates[1::2]))
                shapes.append((layer, box_of(points)))


def read_library(paths):
    library = Library()
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"no LEF file {path}")
        LefReader(library, path).read()
    return library


# DEF
@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    location: tuple = None
    orient: str = "N"
    halo: tuple = None


@dataclass
class DefPin:
    name: str
    net: str = ""
    use: str = "SIGNAL"
    direction: str = ""
    shapes: list = field(default_factory=list)   # (layer, Box) in the design's frame


@dataclass
class Design:
    name: str = ""
    dbu: int = 0
    die: Box = None
    rows: list = field(default_factory=list)      # (site, x, y, orient, count_x, count_y, step_x, step_y)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)      # net -> [(instance or "PIN", pin)]


SKIPPED_SECTIONS = {"SPECIALNETS", "BLOCKAGES", "VIAS", "REGIONS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
                    "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES"}
READ_SECTIONS = {"COMPONENTS", "PINS", "NETS"}


def read_def(path):
    design = Design()
    header = []
    bodies = {}
    section = None
    body = []
    ended = False
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if section is None:
                if words[:2] == ["END", "DESIGN"]:
                    ended = True
                    break
                if words and words[0] in READ_SECTIONS | SKIPPED_SECTIONS:
                    section = words[0]
                    body = [line]
                else:
                    header.append(line)
            elif words[:2] == ["END", section]:
                if section in READ_SECTIONS:
                    bodies[section] = "".join(body)
                section = None
            elif section in READ_SECTIONS:
                body.append(line)
    if section is not None:
        raise InputError(f"{path}: section {section} has no END")
    if not ended:
        raise InputError(f"{path}: no END DESIGN")

    for words in statements(tokens_of("".join(header))):
        if words[0] == "DESIGN":
            design.name = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design.dbu = int(number(words[3], path))
        elif words[0] == "DIEAREA":
            values = [int(number(word, path)) for word in words[1:] if word not in ("(", ")")]
            design.die = box_of(list(zip(values[0::2], values[1::2])))
        elif words[0] == "ROW":
            count = (int(words[7]), int(words[9])) if len(words) > 9 and words[6] == "DO" else (1, 1)
            step = (int(words[11]), int(words[12])) if len(words) > 12 and words[10] == "STEP" else (0, 0)
            design.rows.append((words[2], int(words[3]), int(words[4]), words[5], *count, *step))
    if design.dbu == 0:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if design.dbu != 1000:
        raise InputError(f"{path}: {design.dbu} units per micron, the LEF geometry is read at 1000")
    if design.die is None:
        raise InputError(f"{path}: no DIEAREA")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in bodies:
            raise InputError(f"{path}: no {section} section")

    for words in section_statements(bodies, "COMPONENTS", path):
        component = read_component(words, path)
        design.components[component.name] = component
    for words in section_statements(bodies, "PINS", path):
        pin = read_pin(words, path)
        design.pins[pin.name] = pin
    for words in section_statements(bodies, "NETS", path):
        name, connections = read_net(words, path)
        design.nets[name] = connections
    return design


def section_statements(bodies, section, path):
    """The statements of a section, which must number what its first line says."""
    found = list(statements(tokens_of(bodies[section])))
    if not found or found[0][0] != section or len(found[0]) != 2:
        raise InputError(f"{path}: {section} has no count")
    count = int(number(found[0][1], path))
    if len(found) - 1 != count:
        raise InputError(f"{path}: {section} says {count} and holds {len(found) - 1}")
    return found[1:]


def options(words, path):
    """Splits '- name ... + KEY values + KEY values' into (head, [[KEY, values...], ...])."""
    if words[0] != "-":
        raise InputError(f"{path}: statement '{' '.join(words[:6])}' does not start with '-'")
    groups = [[]]
    depth = 0
    for word in words[1:]:
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        if word == "+" and depth == 0:
            groups.append([])
        else:
            groups[-1].append(word)
    return groups[0], groups[1:]


def point(words, at, path):
    if words[at] != "(" or words[at + 3] != ")":
        raise InputError(f"{path}: expected a point in '{' '.join(words)}'")
    return (int(number(words[at + 1], path)), int(number(words[at + 2], path)))


def read_component(words, path):
    head, groups = options(words, path)
    if len(head) < 2:
        raise InputError(f"{path}: component without a master: {' '.join(words[:6])}")
    component = Component(head[0], head[1])
    for group in groups:
        if group and group[0] in ("PLACED", "FIXED", "COVER"):
            component.status = group[0]
            component.location = point(group, 1, path)
            component.orient = group[5]
            if component.orient not in ROTATIONS:
                raise InputError(f"{path}: {component.name} has orientation {component.orient}")
        elif group and group[0] == "UNPLACED":
            component.status = "UNPLACED"
        elif group and group[0] == "HALO":
            values = [int(number(word, path)) for word in group[1:] if word != "SOFT"]
            component.halo = tuple(values)
    return component


def read_pin(words, path):
    head, groups = options(words, path)
    pin = DefPin(head[0])
    ports = [{"shapes": [], "location": None, "orient": "N"}]
    for group in groups:
        keyword = group[0] if group else ""
        if keyword == "NET":
            pin.net = group[1]
        elif keyword == "USE":
            pin.use = group[1]
        elif keyword == "DIRECTION":
            pin.direction = group[1]
        elif keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["location"]:
                ports.append({"shapes": [], "location": None, "orient": "N"})
        elif keyword in ("LAYER", "POLYGON"):
            values = [word for word in group[2:] if word not in ("(", ")")]
            while values and values[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                values = values[2:]
            coordinates = [int(number(value, path)) for value in values]
            ports[-1]["shapes"].append((group[1], box_of(list(zip(coordinates[0::2], coordinates[1::2])))))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            ports[-1]["location"] = point(group, 1, path)
            ports[-1]["orient"] = group[5]
            if group[5] not in ROTATIONS:
                raise InputError(f"{path}: pin {pin.name} has orientation {group[5]}")
    for port in ports:
        if port["shapes"] and port["location"] is None:
            raise InputError(f"{path}: pin {pin.name} has a shape but no place")
        for layer, box in port["shapes"]:
            turned = rotate_box(box, port["orient"])
            x, y = port["location"]
            pin.shapes.append((layer, Box(turned.x0 + x, turned.y0 + y, turned.x1 + x, turned.y1 + y)))
    return pin


def read_net(words, path):
    head, _ = options(words, path)
    connections = []
    at = 1
    while at < len(head):
        if head[at] != "(":
            raise InputError(f"{path}: net {head[0]} has '{head[at]}' where a connection should start")
        end = head.index(")", at)
        if end - at < 3:
            raise InputError(f"{path}: net {head[0]} has a short connection")
        connections.append((head[at + 1], head[at + 2]))
        at = end + 1
    return head[0], connections


# LEVEL DATA
class Level:
    """A placed DEF with its library, and the sets that the checks share."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        unknown = sorted({c.master for c in design.components.values() if c.master not in library.macros})
        if unknown:
            raise InputError(f"masters in no LEF: {listing(unknown)}")
        unplaced = [c.name for c in design.components.values() if c.location is None]
        if unplaced:
            raise InputError(f"{len(unplaced)} unplaced components: {listing(unplaced)}")
        self.boxes = {name: place_box(Box(0, 0, *self.master(c).size), c.orient, self.master(c).size, c.location)
                      for name, c in design.components.items()}
        self.standard = [c for c in design.components.values() if self.master(c).kind.startswith("CORE")
                         or self.master(c).kind.startswith("ENDCAP")]
        self.physical = [c for c in self.standard if self.is_physical(c)]
        self.logic = [c for c in self.standard if not self.is_physical(c)]
        self.blocks = [c for c in design.components.values() if self.master(c).kind.startswith("BLOCK")]
        self.pin_of = {}
        for net, connections in design.nets.items():
            for connection in connections:
                self.pin_of[connection] = net

    def master(self, component):
        return self.library.macros[component.master]

    def driver(self, net):
        """The output pin or input port that drives a net, if one does."""
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN":
                port = self.design.pins.get(pin)
                if port is not None and port.direction == "INPUT":
                    return instance, pin
                continue
            component = self.design.components.get(instance)
            macro_pin = self.master(component).pins.get(pin) if component else None
            if macro_pin is not None and macro_pin.direction == "OUTPUT":
                return instance, pin
        return None

    def is_physical(self, component):
        return self.master(component).kind in PHYSICAL_CLASSES or bool(PHYSICAL_NAMES.match(component.master))

    def um(self, value):
        return value / self.design.dbu

    def area_um2(self, components):
        return sum(self.boxes[c.name].width * self.boxes[c.name].height for c in components) / self.design.dbu ** 2

    def core(self):
        """The core is the bounding box of the rows, as the database takes it."""
        boxes = []
        for site, x, y, orient, count_x, count_y, step_x, step_y in self.design.rows:
            if site not in self.library.sites:
                raise InputError(f"site {site} is in no LEF")
            width, height = self.library.sites[site]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append(Box(x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
        if not boxes:
            raise InputError("the DEF has no rows")
        core = boxes[0]
        for box in boxes[1:]:
            core = core.union(box)
        return core

    def edges(self, pin):
        """Die edges that a pin's shapes reach."""
        die = self.design.die
        found = set()
        for _, box in pin.shapes:
            if box.x0 == die.x0:
                found.add("west")
            if box.x1 == die.x1:
                found.add("east")
            if box.y0 == die.y0:
                found.add("south")
            if box.y1 == die.y1:
                found.add("north")
        return found


def is_supply(pin):
    return pin.use in ("POWER", "GROUND")


def bus_pins(pins, pattern):
    """Pins that a name or a 'bus[*]' pattern names."""
    if pattern.endswith("[*]"):
        stem = pattern[:-3]
        return sorted((name for name in pins if re.fullmatch(re.escape(stem) + r"\[\d+\]", name)),
                      key=lambda name: int(name[len(stem) + 1:-1]))
    return [pattern] if pattern in pins else []


def bit_of(name):
    return int(name[name.rindex("[") + 1:-1])


def pin_box(pin):
    box = pin.shapes[0][1]
    for _, other in pin.shapes[1:]:
        box = box.union(other)
    return box


# SETTINGS
ROUTING_COMMAND = re.compile(r"^\s*set_routing_layers\b(.*)$")
LAYER_RANGE = re.compile(r"^\{?\s*([A-Za-z]\w*)\s*-\s*([A-Za-z]\w*)\s*\}?$")
MAKE_SETTING = re.compile(r"^\s*(?:export\s+)?(\w*MAX_ROUTING_LAYER)\s*[:?+]?=\s*(\S*)\s*$")


def routing_settings(flow, level):
    """Every routing layer setting that the level's scripts make: (place, option, top layer or None)."""
    files = sorted((flow / level).glob("*.tcl")) + sorted((flow / "common").glob("*.tcl"))
    files += [path for path in [flow / f"{level}.mk"] + sorted((flow / level).glob("*.mk")) if path.is_file()]
    found = []
    for path in files:
        # A command continued over several lines is read as one, at its first line.
        text = path.read_text(errors="replace")
        lines = re.sub(r"\\\n", " ", text).splitlines()
        raw = text.splitlines()
        starts = [at for at in range(1, len(raw) + 1) if at == 1 or not raw[at - 2].endswith("\\")]
        for line_number, line in zip(starts, lines):
            place = f"{shown(path)}:{line_number}"
            command = ROUTING_COMMAND.match(line)
            if command:
                words = command.group(1).split()
                for option in ("-signal", "-clock"):
                    if option in words:
                        at = words.index(option) + 1
                        text = words[at] if at < len(words) else ""
                        if text.startswith("{") and not text.endswith("}") and at + 1 < len(words):
                            text = " ".join(words[at:at + 3])
                        match = LAYER_RANGE.match(text)
                        found.append((place, option, match.group(2) if match else None, text))
                if "-signal" not in words:
                    found.append((place, "-signal", None, "no -signal range"))
            setting = MAKE_SETTING.match(line)
            if setting:
                value = setting.group(2)
                found.append((place, setting.group(1), value if re.fullmatch(r"[A-Za-z]\w*", value) else None, value))
    return files, found


def read_limits(limits_dir, design):
    path = limits_dir / f"{design}.limits.toml"
    with open(path, "rb") as stream:
        return tomllib.load(stream)


def check_routing_setting(report, name, flow, level, target, library):
    files, settings = routing_settings(flow, level)
    if not files:
        report.fail(name, "-", f"no settings files under {flow / level}")
        return
    if not settings:
        report.fail(name, "none", f"no set_routing_layers or MAX_ROUTING_LAYER in {listing(shown(p) for p in files)}, "
                    f"target {target}")
        return
    problems = []
    for place, option, layer, text in settings:
        if layer is None:
            problems.append(f"{place} {option} '{text}' is not a literal layer range")
        elif library is not None and library.routing_layers and layer not in library.routing_layers:
            problems.append(f"{place} {option} names {layer}, which the technology LEF lacks")
        elif option == "-clock" and library is not None and layer in library.routing_layers \
                and target in library.routing_layers \
                and library.routing_layers.index(layer) > library.routing_layers.index(target):
            problems.append(f"{place} -clock reaches {layer}, over {target}")
        elif option != "-clock" and library is not None and layer in library.routing_layers \
                and target in library.routing_layers \
                and library.routing_layers.index(layer) > library.routing_layers.index(target):
            problems.append(f"{place} {option} tops at {layer}, over {target}")
    tops = sorted({layer or "?" for _, option, layer, _ in settings if option != "-clock"})
    figure = "/".join(tops)
    places = listing(f"{place} {option} {text}" for place, option, _, text in settings)
    if problems:
        report.fail(name, figure, "; ".join(problems))
    else:
        report.check(name, True, figure, f"at most {target}: {places}")


# SCAN
# The kit has no scan flip-flop with an asynchronous clear, so the stages of each synchronizer wrapper
# stay plain: two, or three in the ready synchronizers that the other domain's reset clears. In test
# mode the reset synchronizers are bypassed, and the crossing synchronizers only delay a handshake that
# scan does not use.
SYNCHRONIZER_STAGE = re.compile(r"(^|\.)u_\w+_sync\.u_(first|second|third)$")


def check_scan_flops(report, name, level):
    flops = [c for c in level.standard if FLIP_FLOP.match(c.master)]
    kept_out = [c for c in flops if not SCAN_FLOP.match(c.master) and SYNCHRONIZER_STAGE.search(c.name)]
    flops = [c for c in flops if c not in kept_out]
    scan = [c for c in flops if SCAN_FLOP.match(c.master)]
    other = [c for c in flops if not SCAN_FLOP.match(c.master)]
    figure = f"{len(scan)}/{len(flops)}"
    text = f"scan flip-flops ({by_kind(c.master for c in scan)}); {len(kept_out)} synchronizer stages kept out"
    if not flops:
        report.fail(name, figure, "no flip-flops found")
    elif other:
        report.fail(name, figure, f"{text}; without scan: {by_kind(c.master for c in other)} "
                    f"({listing(c.name for c in other)})")
    else:
        report.check(name, True, figure, text)


def pass_pins(master):
    for pattern, data_in, data_out in SCAN_PASS:
        if pattern.match(master):
            return data_in, data_out
    return None


def scan_steps(level, net, skip_instance, tile_master):
    """Scan elements that a net reaches directly or through buffers, inverters and lock-up latches."""
    found = []
    frontier = [net]
    seen = {net}
    for _ in range(SCAN_PASS_DEPTH):
        following = []
        for current in frontier:
            for instance, pin in level.design.nets.get(current, []):
                if instance == "PIN":
                    if re.fullmatch(r"scan_out\[\d+\]", pin):
                        found.append(("port", pin))
                    continue
                component = level.design.components.get(instance)
                if component is None or instance == skip_instance:
                    continue
                if SCAN_FLOP.match(component.master) and pin == "SI":
                    found.append(("flop", instance))
                elif component.master == tile_master and re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append(("tile", instance, pin))
                else:
                    passing = pass_pins(component.master)
                    if passing and pin == passing[0]:
                        out = level.pin_of.get((instance, passing[1]))
                        if out and out not in seen:
                            seen.add(out)
                            following.append(out)
        frontier = following
        if not frontier:
            break
    return found


def scan_source(level, flop):
    """What drives a flip-flop's SI pin, looking back through buffers, inverters and latches."""
    net = level.pin_of.get((flop, "SI"))
    for _ in range(SCAN_PASS_DEPTH):
        source = level.driver(net) if net else None
        if source is None or source[0] == "PIN":
            return source
        passing = pass_pins(level.design.components[source[0]].master)
        if not passing or source[1] != passing[1]:
            return source
        net = level.pin_of.get((source[0], passing[0]))
    return None


def check_scan_chains(report, name, level, tile_master=None):
    flops = [c for c in level.standard if SCAN_FLOP.match(c.master)]
    if not flops:
        report.fail(name, "-", "no scan flip-flops to chain")
        return
    stitched = [c for c in flops if scan_source(level, c.name) != (c.name, "QN")]
    if not stitched:
        report.skip(name, f"0/{len(flops)}", "stitched: the SI pin of every scan flip-flop is driven by its own QN, "
                    "directly or through buffers and inverters, so the chains are not stitched yet and are not checked")
        return

    problems = []
    chains = []
    on_chain = Counter()
    inputs = bus_pins(level.design.pins, "scan_in[*]")
    outputs = set(bus_pins(level.design.pins, "scan_out[*]"))
    if not inputs:
        problems.append("no scan_in ports")
    ends = Counter()
    for port in inputs:
        net = level.pin_of.get(("PIN", port))
        length = 0
        tiles = 0
        previous = None
        visited = set()
        while True:
            if net is None:
                problems.append(f"{port}: chain is open after {length} flip-flop" + ("" if length == 1 else "s"))
                break
            steps = scan_steps(level, net, previous, tile_master)
            if len(steps) != 1:
                what = "ends" if not steps else f"forks to {listing(step[1] for step in steps)}"
                problems.append(f"{port}: chain {what} on net {net} after {length} flip-flop"
                                + ("" if length == 1 else "s") + (f" and {tiles} tiles" if tiles else ""))
                break
            step = steps[0]
            if step[0] == "port":
                chains.append(f"{port}->{step[1]} {length}" + (f"+{tiles} tiles" if tiles else ""))
                ends[step[1]] += 1
                break
            if step[1] in visited:
                problems.append(f"{port}: chain loops at {step[1]}")
                break
            visited.add(step[1])
            if step[0] == "flop":
                length += 1
                on_chain[step[1]] += 1
                previous = step[1]
                net = level.pin_of.get((step[1], "QN"))
            else:
                tiles += 1
                previous = step[1]
                net = level.pin_of.get((step[1], step[2].replace("scan_in", "scan_out")))
    missing = [c.name for c in flops if on_chain[c.name] == 0]
    if missing:
        problems.append(f"{len(missing)} scan flip-flops on no chain ({listing(missing)})")
    shared = [port for port, count in ends.items() if count > 1]
    if shared:
        problems.append(f"outputs reached by more than one chain: {listing(shared)}")
    unused = sorted(outputs - set(ends))
    if unused:
        problems.append(f"outputs reached by no chain: {listing(unused)}")
    figure = f"{sum(on_chain.values())}/{len(flops)}"
    text = f"flip-flops reached from the scan inputs; {len(chains)} whole chains ({listing(chains, 8) or 'none'})"
    if problems:
        report.fail(name, figure, f"{text}; " + "; ".join(problems))
    else:
        report.check(name, True, figure, text)


# TILE CHECKS
def check_tile(report, level, limits):
    design = level.design

    # UTILIZATION
    try:
        core = level.core()
        cell_area = level.area_um2(level.logic)
        tap_area = level.area_um2(level.physical)
        core_area = core.width * core.height / design.dbu ** 2
        utilization = 100.0 * cell_area / core_area
        low, high = TILE_UTILIZATION - TILE_UTILIZATION_BAND, TILE_UTILIZATION + TILE_UTILIZATION_BAND
        report.check("tile_utilization", low <= utilization <= high, f"{utilization:.1f}%",
                     f"target {TILE_UTILIZATION:.0f} +-{TILE_UTILIZATION_BAND:.0f} points: {cell_area:.1f} um2 of "
                     f"{len(level.logic)} cells over a core of {core_area:.1f} um2 ({level.um(core.width):.3f} x "
                     f"{level.um(core.height):.3f} um); {len(level.physical)} tap, fill and decap cells "
                     f"({tap_area:.1f} um2) not counted, {100.0 * (cell_area + tap_area) / core_area:.1f}% with them")
    except InputError as error:
        report.fail("tile_utilization", "-", str(error))

    # ASPECT RATIO
    ratio = design.die.height / design.die.width
    report.check("tile_aspect_ratio", TILE_ASPECT[0] <= ratio <= TILE_ASPECT[1], f"{ratio:.2f}",
                 f"height over width of the die, {level.um(design.die.width):.3f} x "
                 f"{level.um(design.die.height):.3f} um, target {TILE_ASPECT[0]} to {TILE_ASPECT[1]}")

    # CHAIN PINS
    pins = design.pins
    for side, suffix in (("west", "in"), ("east", "out")):
        names = bus_pins(pins, f"chain_sum_{suffix}[*]") + bus_pins(pins, f"chain_bus_{suffix}[*]")
        problems = []
        if not bus_pins(pins, f"chain_sum_{suffix}[*]") or not bus_pins(pins, f"chain_bus_{suffix}[*]"):
            problems.append(f"no chain_sum_{suffix} or chain_bus_{suffix} pins")
        wrong_edge = [name for name in names if level.edges(pins[name]) != {side}]
        if wrong_edge:
            problems.append(f"not on the {side} edge alone: {listing(wrong_edge)}")
        wrong_layer = [name for name in names if {layer for layer, _ in pins[name].shapes} != {CHAIN_PIN_LAYER}]
        if wrong_layer:
            problems.append(f"not on {CHAIN_PIN_LAYER}: " + listing(
                f"{name} on {'/'.join(sorted({layer for layer, _ in pins[name].shapes})) or 'no layer'}"
                for name in wrong_layer))
        good = len(names) - len(set(wrong_edge) | set(wrong_layer))
        figure = f"{good}/{len(names)}"
        text = f"chain_*_{suffix} pins on the {side} edge on {CHAIN_PIN_LAYER}"
        report.check(f"tile_pins_{side}", not problems, figure, text + ("; " + "; ".join(problems) if problems else ""))

    # EAST PINS AT THEIR WEST PARTNERS
    problems = []
    pairs = 0
    for bus in ("chain_sum", "chain_bus"):
        west = {bit_of(name): name for name in bus_pins(pins, f"{bus}_in[*]")}
        east = {bit_of(name): name for name in bus_pins(pins, f"{bus}_out[*]")}
        for index in sorted(set(west) ^ set(east)):
            problems.append(f"{bus} bit {index} has no partner")
        for index in sorted(set(west) & set(east)):
            def offsets(name):
                return sorted((layer, box.y0 - design.die.y0, box.y1 - design.die.y0) for layer, box in pins[name].shapes)
            if offsets(west[index]) != offsets(east[index]):
                problems.append(f"{east[index]} at {describe_offsets(level, offsets(east[index]))}, "
                                f"{west[index]} at {describe_offsets(level, offsets(west[index]))}")
            else:
                pairs += 1
    total = pairs + len(problems)
    report.check("tile_pins_partners", not problems and pairs > 0, f"{pairs}/{total}",
                 "east chain pins at exactly the y offset and layer of their west partners"
                 + ("; " + "; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else "")
                    if problems else "") + ("" if pairs or problems else "; no chain pins"))

    # SOUTH PINS
    problems = []
    south = []
    for pattern in SOUTH_PINS:
        names = bus_pins(pins, pattern)
        if not names:
            problems.append(f"no {pattern}")
        for name in names:
            edges = level.edges(pins[name])
            if edges != {"south"}:
                problems.append(f"{name} on {'/'.join(sorted(edges)) or 'no edge'}")
            else:
                south.append(name)
    report.check("tile_pins_south", not problems, f"{len(south)}/{len(south) + len(problems)}",
                 "clock, reset, scan and tile_index pins on the south edge" + ("; " + "; ".join(problems[:8])
                                                                              if problems else ""))

    # CORE_CLK AT THE CENTRE
    clock = pins.get("core_clk")
    if clock is None or not clock.shapes:
        report.fail("tile_core_clk_centre", "-", "no core_clk pin")
    else:
        box = pin_box(clock)
        offset = abs((box.x0 + box.x1) - (design.die.x0 + design.die.x1)) / 2 / design.dbu
        report.check("tile_core_clk_centre", offset <= CORE_CLK_FROM_CENTRE_UM and "south" in level.edges(clock),
                     f"{offset:.3f}um", f"from the centre of the south edge, at most {CORE_CLK_FROM_CENTRE_UM} um"
                     + ("" if "south" in level.edges(clock) else "; core_clk is not on the south edge"))

    # SUPPLY PINS
    supply_layer = limits.get("routing", {}).get("top_supply_layer")
    supplies = [pin for pin in pins.values() if is_supply(pin)]
    layers = Counter(layer for pin in supplies for layer, _ in pin.shapes)
    problems = []
    if supply_layer is None:
        problems.append("the tile's limits have no routing.top_supply_layer")
    if not any(pin.use == "POWER" for pin in supplies) or not any(pin.use == "GROUND" for pin in supplies):
        problems.append("no power or no ground pin")
    off = sorted(f"{pin.name} on {layer}" for pin in supplies for layer in {layer for layer, _ in pin.shapes}
                 if layer != supply_layer)
    if off:
        problems.append("off " + str(supply_layer) + ": " + listing(off))
    figure = "/".join(sorted(layers)) or "none"
    report.check("tile_supply_pins", not problems, figure,
                 f"{len(supplies)} supply pins with {sum(layers.values())} shapes, target {supply_layer}"
                 + ("; " + "; ".join(problems) if problems else ""))

    check_scan_flops(report, "tile_scan_flops", level)
    check_scan_chains(report, "tile_scan_chains", level)


def describe_offsets(level, offsets):
    return ", ".join(f"{layer} y {level.um(y0):.3f}-{level.um(y1):.3f}" for layer, y0, y1 in offsets) or "no shape"


# TOP CHECKS
TILE_GEOMETRY_CHECKS = ["top_tile_rows", "top_tile_orientation", "top_tile_abutment", "top_channel",
                        "top_channel_cells", "top_east_strip", "top_east_strip_cells", "top_utilization",
                        "top_core_clk_channel"]


def check_top(report, level, tile_master):
    tiles = check_top_tiles(report, level, tile_master)
    srams = check_top_srams(report, level)
    if tiles is None:
        for name in TILE_GEOMETRY_CHECKS:
            report.fail(name, "-", "not measured without the twelve tiles")
    else:
        array = check_top_array(report, level, tiles)
        check_top_utilization(report, level, array, srams)
        check_top_clock_pin(report, level, array)
    check_top_pins(report, level, srams)
    check_scan_flops(report, "top_scan_flops", level)
    check_scan_chains(report, "top_scan_chains", level, tile_master)


def check_top_tiles(report, level, tile_master):
    tiles = {}
    strays = []
    for component in level.blocks:
        if component.master != tile_master:
            continue
        match = re.fullmatch(r"u_tile_(\d+)", component.name)
        if match and int(match.group(1)) < TILE_COUNT:
            tiles[int(match.group(1))] = component
        else:
            strays.append(component.name)
    complete = sorted(tiles) == list(range(TILE_COUNT)) and not strays
    missing = [f"u_tile_{index}" for index in range(TILE_COUNT) if index not in tiles]
    report.check("top_tiles", complete, f"{len(tiles)}/{TILE_COUNT}",
                 f"instances u_tile_0 to u_tile_{TILE_COUNT - 1} of {tile_master}"
                 + (f"; missing {listing(missing)}" if missing else "")
                 + (f"; also {listing(strays)}" if strays else ""))
    return tiles if complete else None


def check_top_array(report, level, tiles):
    """Rows, orientation, abutment, channel and east strip; returns the array's edges."""
    um = level.um
    die = level.design.die
    boxes = {index: level.boxes[component.name] for index, component in tiles.items()}
    lower = [boxes[index] for index in range(6)]
    upper = [boxes[index] for index in range(6, 12)]

    # ROWS AND ORDER
    problems = []
    if len({box.y0 for box in lower}) != 1:
        problems.append("u_tile_0..5 are not in one row")
    if len({box.y0 for box in upper}) != 1:
        problems.append("u_tile_6..11 are not in one row")
    if not all(west.x0 < east.x0 for west, east in zip(lower, lower[1:])):
        problems.append("u_tile_0..5 do not run west to east")
    if not all(east.x0 > west.x0 for east, west in zip(upper, upper[1:])):
        problems.append("u_tile_6..11 do not run east to west")
    if min(box.y0 for box in upper) <= max(box.y0 for box in lower):
        problems.append("u_tile_6..11 are not above u_tile_0..5")
    order = "lower " + " ".join(str(i) for i in sorted(range(6), key=lambda i: boxes[i].x0)) + \
            ", upper " + " ".join(str(i) for i in sorted(range(6, 12), key=lambda i: boxes[i].x0))
    report.check("top_tile_rows", not problems, "2x6", f"west to east {order}"
                 + ("; " + "; ".join(problems) if problems else ""))

    # ORIENTATION
    wrong = [f"u_tile_{i} {tiles[i].orient}" for i in range(12)
             if tiles[i].orient != (LOWER_ORIENT if i < 6 else UPPER_ORIENT)]
    report.check("top_tile_orientation", not wrong, f"{12 - len(wrong)}/12",
                 f"lower row {LOWER_ORIENT} (MX), upper row {UPPER_ORIENT} (MY)"
                 + (f"; wrong: {listing(wrong)}" if wrong else ""))

    # ABUTMENT
    gaps = [(f"u_tile_{i}-u_tile_{i + 1}", lower[i + 1].x0 - lower[i].x1) for i in range(5)]
    gaps += [(f"u_tile_{i + 6}-u_tile_{i + 7}", upper[i].x0 - upper[i + 1].x1) for i in range(5)]
    open_gaps = [f"{pair} {um(gap):.3f} um" for pair, gap in gaps if gap != 0]
    worst = max(abs(gap) for _, gap in gaps)
    report.check("top_tile_abutment", not open_gaps, f"{um(worst):.3f}um",
                 "largest gap between neighbours in a row, target 0" + (f"; {listing(open_gaps)}" if open_gaps else ""))

    # MIDDLE CHANNEL
    array = {"channel_bottom": max(box.y1 for box in lower), "channel_top": min(box.y0 for box in upper),
             "west": min(box.x0 for box in boxes.values()), "east": max(box.x1 for box in boxes.values())}
    channel = um(array["channel_top"] - array["channel_bottom"])
    shift = um(min(box.x0 for box in upper) - min(box.x0 for box in lower))
    report.check("top_channel", 0 <= channel <= CHANNEL_MAX_UM, f"{channel:.3f}um",
                 f"between the rows at y {um(array['channel_bottom']):.3f} to {um(array['channel_top']):.3f} um, "
                 f"at most {CHANNEL_MAX_UM} um; the upper row starts {shift:.3f} um east of the lower")
    channel_box = Box(array["west"], array["channel_bottom"], array["east"], array["channel_top"])
    inside = [c for c in level.standard if channel > 0 and level.boxes[c.name].overlaps(channel_box)]
    check_keepout(report, "top_channel_cells", level, inside, f"{channel:.3f} um channel")

    # EAST STRIP
    strip = um(die.x1 - array["east"])
    report.check("top_east_strip", strip >= EAST_STRIP_MIN_UM, f"{strip:.3f}um",
                 f"from the tiles' east edge at x {um(array['east']):.3f} um to the die's, at least {EAST_STRIP_MIN_UM} um")
    inside = [c for c in level.standard if level.boxes[c.name].x1 > array["east"]]
    check_keepout(report, "top_east_strip_cells", level, inside, f"{strip:.3f} um strip")
    return array


def check_keepout(report, name, level, cells, where):
    logic = [c for c in cells if not level.is_physical(c)]
    physical = [c for c in cells if level.is_physical(c)]
    barred = [c for c in logic if not KEEPOUT_CELLS.match(c.master)]
    text = f"barred cells in the {where}: {len(logic)} cells ({by_kind(c.master for c in logic)}), " \
           f"{len(physical)} tap or fill cells"
    if barred:
        text += f"; barred: {by_kind(c.master for c in barred)} ({listing([c.name for c in barred], 4)})"
    report.check(name, not barred, f"{len(barred)}", text)


def check_top_srams(report, level):
    um = level.um
    die = level.design.die

    # STACK
    srams = {}
    problems = []
    for master in SRAM_STACK:
        found = [c for c in level.blocks if c.master == master]
        if len(found) != 1:
            problems.append(f"{len(found)} instances of {master}")
        else:
            srams[master] = found[0]
    placed = [(master, level.boxes[srams[master].name]) for master in SRAM_STACK if master in srams]
    for master, box in placed:
        if box.x0 != die.x0:
            problems.append(f"{master} starts {um(box.x0 - die.x0):.3f} um from the west edge")
        if not srams[master].halo or min(srams[master].halo) <= 0:
            problems.append(f"{master} has no halo")
    for (first, below), (second, above) in zip(placed, placed[1:]):
        if above.y0 < below.y1:
            problems.append(f"{second} is not above {first}")
    for at, (first, one) in enumerate(placed):
        for second, other in placed[at + 1:]:
            if one.overlaps(other):
                problems.append(f"{first} overlaps {second}")
    stack = ", ".join(f"{master} y {um(box.y0):.3f}-{um(box.y1):.3f}"
                      + (f" halo {um(min(srams[master].halo)):.3f}" if srams[master].halo else "") for master, box in placed)
    report.check("top_sram_stack", not problems, f"{len(placed)}/{len(SRAM_STACK)}",
                 f"on the west edge from the south: {stack}" + ("; " + "; ".join(problems) if problems else ""))

    # PINS FACE EAST
    problems = []
    facing = []
    for master, box in placed:
        component = srams[master]
        macro = level.master(component)
        sides = Counter()
        for pin in macro.pins.values():
            if pin.use in ("POWER", "GROUND"):
                continue
            for _, shape in pin.shapes:
                shape = place_box(shape, component.orient, macro.size, component.location)
                sides["east" if shape.x1 == box.x1 else "west" if shape.x0 == box.x0
                      else "south" if shape.y0 == box.y0 else "north" if shape.y1 == box.y1 else "inside"] += 1
        facing.append(f"{master} {component.orient}")
        if set(sides) != {"east"}:
            problems.append(f"{master} {component.orient} has pin shapes "
                            + ", ".join(f"{count} {side}" for side, count in sorted(sides.items())))
    good = len(placed) - len(problems)
    report.check("top_sram_pins", good == len(SRAM_STACK), f"{good}/{len(SRAM_STACK)}",
                 "SRAM pins face east: " + (", ".join(facing) or "no SRAMs")
                 + ("; " + "; ".join(problems) if problems else ""))
    return srams


def check_top_utilization(report, level, array, srams):
    um = level.um
    dbu = level.design.dbu
    try:
        core = level.core()
    except InputError as error:
        report.fail("top_utilization", "-", str(error))
        return
    column = Box(core.x0, core.y0, array["west"], core.y1)
    column_area = max(column.width, 0) * column.height / dbu ** 2
    cell_area = level.area_um2(level.logic)
    sram_area = level.area_um2(srams.values())
    outside = [c for c in level.logic if not level.boxes[c.name].overlaps(column)]
    utilization = 100.0 * (cell_area + sram_area) / column_area if column_area > 0 else float("inf")
    low, high = TOP_UTILIZATION - TOP_UTILIZATION_BAND, TOP_UTILIZATION + TOP_UTILIZATION_BAND
    report.check("top_utilization", low <= utilization <= high and len(srams) == len(SRAM_STACK),
                 f"{utilization:.1f}%",
                 f"target {TOP_UTILIZATION:.0f} +-{TOP_UTILIZATION_BAND:.0f} points: {len(level.logic)} cells of "
                 f"{cell_area:.1f} um2 ({len(outside)} of them outside the column) and {len(srams)} SRAMs of "
                 f"{sram_area:.1f} um2 over the column of {column_area:.1f} um2 ({um(column.width):.3f} x "
                 f"{um(column.height):.3f} um); {len(level.physical)} tap cells "
                 f"({level.area_um2(level.physical):.1f} um2) not counted")


def check_top_clock_pin(report, level, array):
    um = level.um
    clock = level.design.pins.get("core_clk")
    if clock is None or not clock.shapes:
        report.fail("top_core_clk_channel", "-", "no core_clk pin")
        return
    box = pin_box(clock)
    inside = array["channel_bottom"] <= box.y0 and box.y1 <= array["channel_top"]
    report.check("top_core_clk_channel", inside, f"{um((box.y0 + box.y1) / 2):.3f}um",
                 f"core_clk at y {um(box.y0):.3f}-{um(box.y1):.3f} um, channel at y {um(array['channel_bottom']):.3f} "
                 f"to {um(array['channel_top']):.3f} um")


def check_top_pins(report, level, srams):
    # WEST EDGE
    signals = [pin for pin in level.design.pins.values() if not is_supply(pin)]
    wrong = [f"{pin.name} on {'/'.join(sorted(level.edges(pin))) or 'no edge'}" for pin in signals
             if level.edges(pin) != {"west"}]
    supplies = [pin.name for pin in level.design.pins.values() if is_supply(pin)]
    report.check("top_pins_west", bool(signals) and not wrong, f"{len(signals) - len(wrong)}/{len(signals)}",
                 f"signal pins on the west edge, supply pins ({listing(supplies) or 'none'}) not counted"
                 + (f"; {listing(wrong)}" if wrong else "") + ("" if signals else "; no signal pins"))

    # LAYERS BESIDE THE SRAMS
    # A pin beside an SRAM has to come in above every layer that the SRAM uses.
    layers = level.library.routing_layers
    problems = []
    beside = 0
    for master, component in srams.items():
        box = level.boxes[component.name]
        macro = level.master(component)
        used = {layer for pin in macro.pins.values() for layer, _ in pin.shapes} | macro.obstruction_layers
        top = max((layers.index(layer) for layer in used if layer in layers), default=-1)
        for pin in signals:
            shapes = [(layer, shape) for layer, shape in pin.shapes
                      if shape.y0 < box.y1 and box.y0 < shape.y1 and shape.x0 < box.x1]
            if shapes:
                beside += 1
                low = [layer for layer, _ in shapes if layer not in layers or layers.index(layer) <= top]
                if low:
                    problems.append(f"{pin.name} on {'/'.join(sorted(set(low)))} beside {master}, which uses "
                                    f"layers up to {layers[top] if top >= 0 else 'none'}")
    report.check("top_pin_layers", not problems, f"{beside - len(problems)}/{beside}",
                 "pins beside an SRAM on layers above its own" + ("; " + listing(problems, 4) if problems else ""))


# MAIN
def default_lefs(platform):
    lef = platform / "lef"
    return [lef / "asap7_tech_1x_201209.lef"] + sorted(lef.glob("asap7sc7p5t_28_*_1x_220121a.lef"))


def arguments():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser = argparse.ArgumentParser(description="Holds the placed tile and top to the floorplan and scan targets.")
    parser.add_argument("--level", choices=["tile", "top", "all"], default="all")
    parser.add_argument("--tile-def", type=Path, default=REPOSITORY / "build" / TILE / "place.def")
    parser.add_argument("--top-def", type=Path, default=REPOSITORY / "build" / TOP / "place.def")
    parser.add_argument("--tile-lef", type=Path, default=REPOSITORY / "build" / TILE / f"{TILE}.lef")
    parser.add_argument("--lef", type=Path, action="append",
                        help="technology and cell LEF, repeated (default: the platform's tech and cell LEFs)")
    parser.add_argument("--sram-lef", type=Path, action="append",
                        help="SRAM LEF, repeated (default: the platform's LEF of each SRAM in the stack)")
    parser.add_argument("--flow", type=Path, default=REPOSITORY / "flow", help="the flow's settings")
    parser.add_argument("--limits", type=Path, default=REPOSITORY / "signoff", help="folder of NAME.limits.toml")
    parser.add_argument("--platform", type=Path, default=flow_home / "platforms" / "asap7")
    return parser.parse_args()


def load_level(report, name, def_path, library, extra_lefs=()):
    """Reads a level's DEF against the library, plus the LEFs of its macros."""
    if not def_path.is_file():
        report.fail(f"{name}_def", "missing", f"{def_path} does not exist")
        return None
    try:
        if isinstance(library, Exception):
            raise library
        for path in extra_lefs:
            if not Path(path).is_file():
                raise InputError(f"no LEF file {path}")
            LefReader(library, path).read()
    except (InputError, OSError, ValueError, IndexError) as error:
        report.fail(f"{name}_lef", "unreadable", f"{error}; the {name} DEF is not checked")
        return None
    try:
        return Level(read_def(def_path), library)
    except (InputError, OSError, ValueError, IndexError) as error:
        text = str(error)
        report.fail(f"{name}_def", "unreadable", text if str(def_path) in text else f"{def_path}: {text}")
        return None


def routing_target(report, name, limits_dir, design):
    try:
        limits = read_limits(limits_dir, design)
    except (OSError, tomllib.TOMLDecodeError) as error:
        report.fail(name, "-", f"can't read the limits of {design}: {error}")
        return None, {}
    target = limits.get("routing", {}).get("top_layer")
    if target is None:
        report.fail(name, "-", f"the limits of {design} have no routing.top_layer")
    return target, limits


def main():
    args = arguments()
    report = Report()
    lefs = args.lef or default_lefs(args.platform)
    srams = args.sram_lef or [args.platform / "lef" / f"{name}.lef" for name in SRAM_STACK]
    try:
        library = read_library(lefs)
    except (InputError, OSError, ValueError, IndexError) as error:
        library = error
    technology = None if isinstance(library, Exception) else library

    if args.level in ("tile", "all"):
        target, limits = routing_target(report, "tile_routing_layer", args.limits, TILE)
        if target:
            check_routing_setting(report, "tile_routing_layer", args.flow, "tile", target, technology)
        level = load_level(report, "tile", args.tile_def, library)
        if level is not None:
            try:
                check_tile(report, level, limits)
            except Exception as error:
                report.fail("tile_checks", "stopped", f"{type(error).__name__}: {error}")

    if args.level in ("top", "all"):
        target, _ = routing_target(report, "top_routing_layer", args.limits, TOP)
        if target:
            check_routing_setting(report, "top_routing_layer", args.flow, "top", target, technology)
        level = load_level(report, "top", args.top_def, library, srams + [args.tile_lef])
        if level is not None:
            try:
                check_top(report, level, TILE)
            except Exception as error:
                report.fail("top_checks", "stopped", f"{type(error).__name__}: {error}")

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
