#!/usr/bin/env python3
import argparse
import os
import math
import re
import sys
from dataclasses import dataclass
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

# RESERVED TRACKS
# The chip keeps one M7 track in three free over the whole outline for the other slices' sample buses:
# x = 0.016 + 0.192 i um, every third track of the 0.064 um grid.
LAYER = "M7"
TRACK_OFFSET_UM = 0.016
TRACK_PITCH_UM = 0.192

# GDS layer of M7 in the kit's layer map. Labels (datatype 2) and blockages (4) carry no metal.
GDS_LAYER = 70
GDS_NOT_METAL = {2, 4}

# Shape overlap
# A reserved track is the band that a minimum-width M7 wire centred on it occupies, from x = t - w/2 to
# x = t + w/2. A shape of the top conflicts with the track when its x extent [x0, x1] meets that band,
# touching included, that is when x0 - w/2 <= t <= x1 + w/2. Grown by half the M7 width, the shape then
# covers the track's centre line. Touching counts because abutting metal of two nets is a short. The
# band runs the full height of the outline, so y is not tested. A shape that misses every band must still
# keep the layer's minimum spacing from the nearest band, since the other slices draw there later.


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


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(REPOSITORY)) if REPOSITORY in path.parents else str(path)


@dataclass
class Shape:
    x0: float
    y0: float
    x1: float
    y1: float
    kind: str      # wire, via, pin, strap, fill
    owner: str     # net, pin or via name


# TOKENS
TOKEN = re.compile(r'"[^"]*"|\(|\)|;|[^\s;()]+')


SECTION_END = re.compile(r"^\s*END\s+[A-Z]+\s*$")


def tokens_of(text):
    return TOKEN.findall(re.sub(r"#[^\n]*", "", text))


def statements_of(lines):
    """Statements ended by ';', each as its token list, from an iterable of lines."""
    statement = []
    for text in lines:
        # Section ends carry no ';'.
        if not statement and SECTION_END.match(text):
            yield text.split()
            continue
        for token in tokens_of(text):
            if token == ";":
                if statement:
                    yield statement
                statement = []
            else:
                statement.append(token)
    if statement:
        raise InputError(f"statement without ';': {' '.join(statement[:10])}")


def number(token):
    try:
        return float(token)
    except ValueError:
        raise InputError(f"'{token}' is not a number") from None


# ORIENTATION
# A DEF orientation as a map of a point about the origin.
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def turned(rect, orient, dx=0, dy=0):
    turn = TURNS[orient]
    (ax, ay), (bx, by) = turn(rect[0], rect[1]), turn(rect[2], rect[3])
    return (min(ax, bx) + dx, min(ay, by) + dy, max(ax, bx) + dx, max(ay, by) + dy)


# LEF
@dataclass
class Technology:
    width: float = None      # M7 width in um
    spacing: float = None    # M7 minimum spacing in um
    vias: dict = None        # via name: [(layer, rect in um)]


def read_lef(paths):
    technology = Technology(vias={})
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"no LEF {shown(path)}")
        block = None          # ("LAYER", name) or ("VIA", name)
        layer = None
        for text in Path(path).read_text().splitlines():
            words = text.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA") and len(words) >= 2 and words[-1] != ";":
                    block = (words[0], words[1])
                    layer = None
                    if words[0] == "VIA":
                        technology.vias[words[1]] = []
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == block[1]:
                block = None
                continue
            if block == ("LAYER", LAYER):
                # The spacing table's rows also start with WIDTH, without the ';' right after.
                if words[0] == "WIDTH" and words[2:3] == [";"] and technology.width is None:
                    technology.width = number(words[1])
                elif words[0] == "SPACING" and words[2:3] == [";"] and technology.spacing is None:
                    technology.spacing = number(words[1])
            elif block[0] == "VIA":
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    values = [number(value) for value in words[1:5] if value != "MASK"]
                    technology.vias[block[1]].append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                                              max(values[0], values[2]), max(values[1], values[3]))))
    if technology.width is None:
        raise InputError(f"no WIDTH of layer {LAYER} in the LEF files")
    if technology.spacing is None:
        raise InputError(f"no SPACING of layer {LAYER} in the LEF files")
    return technology


# DEF
class Def:
    def __init__(self, path, technology):
        self.path = Path(path)
        self.technology = technology
        self.units = None
        self.die = None
        self.vias = {}               # name: [(layer, rect in DBU)]
        self.rules = {}              # nondefault rule: M7 width in DBU
        self.shapes = []
        self.counts = {}

    @staticmethod
    def dbu(value):
        return round(number(value))

    def add(self, rect, kind, owner):
        self.counts[kind] = self.counts.get(kind, 0) + 1
        self.shapes.append(Shape(*rect, kind, owner))

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.technology.vias:
            return [(layer, tuple(round(value * self.units) for value in rect))
                    for layer, rect in self.technology.vias[name]]
        raise InputError(f"via {name} is defined neither in the DEF nor in the LEF")

    def place_via(self, name, x, y, orient, kind, owner):
        for layer, rect in self.via_shapes(name):
            if layer == LAYER:
                self.add(turned(rect, orient, x, y), kind, owner)

    def read(self):
        if not self.path.is_file():
            raise InputError(f"no DEF {shown(self.path)}")
        section = None
        with open(self.path) as stream:
            for words in statements_of(stream):
                head = words[0]
                if head == "END" and len(words) > 1 and section == words[1]:
                    section = None
                    continue
                if section is None:
                    if head == "UNITS":
                        self.units = int(number(words[3]))
                    elif head == "DIEAREA":
                        points = self.points(words[1:])
                        xs, ys = [x for x, _ in points], [y for _, y in points]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif head in ("VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "NETS", "FILLS"):
                        section = head
                        if self.units is None:
                            raise InputError(f"{shown(self.path)}: {head} comes before UNITS")
                    elif head in ("COMPONENTS", "BLOCKAGES", "GROUPS", "REGIONS", "PINPROPERTIES", "STYLES",
                                  "PROPERTYDEFINITIONS", "SCANCHAINS", "SLOTS"):
                        section = head
                    continue
                if section == "VIAS":
                    self.via(words)
                elif section == "NONDEFAULTRULES":
                    self.rule(words)
                elif section == "PINS":
                    self.pin(words)
                elif section == "SPECIALNETS":
                    self.net(words, special=True)
                elif section == "NETS":
                    self.net(words, special=False)
                elif section == "FILLS":
                    self.fill(words)
        if self.units is None or self.die is None:
            raise InputError(f"{shown(self.path)} has no UNITS or DIEAREA")
        return self

    def points(self, words):
        """Points '( x y )' in order; '*' repeats the previous coordinate."""
        points, index, previous = [], 0, (0, 0)
        while index < len(words):
            if words[index] == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = previous[0] if values[0] == "*" else self.dbu(values[0])
                y = previous[1] if values[1] == "*" else self.dbu(values[1])
                previous = (x, y)
                points.append(previous)
                index = end + 1
            else:
                index += 1
        return points

    # VIAS
    def via(self, words):
        if words[0] != "-":
            return
        name = words[1]
        shapes = []
        options = {}
        index = 2
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                (ax, ay), (bx, by) = self.points(words[index + 3:index + 11])
                shapes.append((layer, (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))))
                index += 3
            elif key == "POLYGON":
                layer = words[index + 2]
                end = index + 3
                while end < len(words) and words[end] != "+":
                    end += 1
                points = self.points(words[index + 3:end])
                xs, ys = [x for x, _ in points], [y for _, y in points]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                index = end
            else:
                end = index + 2
                while end < len(words) and words[end] != "+":
                    end += 1
                options[key] = words[index + 2:end]
                index = end
        if "VIARULE" in options:
            shapes = self.generated(name, options)
        self.vias[name] = shapes

    def generated(self, name, options):
        """The metal of a via made by a VIARULE: the cut array with its enclosures, origin and offsets."""
        try:
            cut_x, cut_y = (self.dbu(value) for value in options["CUTSIZE"])
            bottom, _, top = options["LAYERS"]
            space_x, space_y = (self.dbu(value) for value in options["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (self.dbu(value) for value in options["ENCLOSURE"])
        except (KeyError, ValueError):
            raise InputError(f"via {name}: VIARULE without CUTSIZE, LAYERS, CUTSPACING or ENCLOSURE") from None
        rows, columns = (int(number(value)) for value in options.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (self.dbu(value) for value in options.get("ORIGIN", ["0", "0"]))
        offsets = [self.dbu(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        shapes = []
        for layer, enclose_x, enclose_y, offset_x, offset_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                                (top, top_x, top_y, offsets[2], offsets[3])):
            x = origin_x + offset_x
            y = origin_y + offset_y
            shapes.append((layer, (x - width / 2 - enclose_x, y - height / 2 - enclose_y,
                                   x + width / 2 + enclose_x, y + height / 2 + enclose_y)))
        return shapes

    # NONDEFAULT RULES
    def rule(self, words):
        if words[0] != "-":
            return
        for index, token in enumerate(words):
            if token == "LAYER" and words[index + 1] == LAYER and "WIDTH" in words[index:]:
                self.rules[words[1]] = self.dbu(words[words.index("WIDTH", index) + 1])

    # PINS
    def pin(self, words):
        if words[0] != "-":
            return
        name = words[1]
        ports = [[]]
        for token in words[2:]:
            if token == "PORT":
                ports.append([])
            else:
                ports[-1].append(token)
        for port in ports:
            shapes, vias, place = [], [], None
            index = 0
            while index < len(port):
                token = port[index]
                if token == "LAYER":
                    layer = port[index + 1]
                    end = index + 2
                    while port[end] != "(":
                        end += 2 if port[end] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
                    (ax, ay), (bx, by) = self.points(port[end:end + 8])
                    shapes.append((layer, (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))))
                    index = end + 8
                elif token == "POLYGON":
                    layer = port[index + 1]
                    end = index + 2
                    while end < len(port) and port[end] != "+":
                        end += 1
                    points = self.points(port[index + 2:end])
                    xs, ys = [x for x, _ in points], [y for _, y in points]
                    shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                    index = end
                elif token == "VIA":
                    end = port.index(")", index)
                    point = self.points(port[index + 2:end + 1])[0]
                    vias.append((port[index + 1], point))
                    index = end + 1
                elif token in ("PLACED", "FIXED", "COVER"):
                    point = self.points(port[index + 1:index + 5])[0]
                    place = (point, port[index + 5])
                    index += 6
                else:
                    index += 1
            if not shapes and not vias:
                continue
            (dx, dy), orient = place if place else ((0, 0), "N")
            for layer, rect in shapes:
                if layer == LAYER:
                    self.add(turned(rect, orient, dx, dy), "pin", name)
            for via, (x, y) in vias:
                x, y = TURNS[orient](x, y)
                self.place_via(via, x + dx, y + dy, orient, "pin", name)

    # SPECIAL AND REGULAR WIRING
    def net(self, words, special):
        if words[0] != "-":
            return
        name = words[1]
        text = " ".join(words)
        if LAYER not in text and not any(via in text for via in self.m7_vias()):
            return
        kind_of = "strap" if special else "wire"
        rule_width = None
        if "NONDEFAULTRULE" in words:
            rule_width = self.rules.get(words[words.index("NONDEFAULTRULE") + 1])

        index = 2
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
                    index = self.path_list(words, index + 2 + (key == "SHIELD"), special, rule_width, kind_of, name)
                    continue
                if key == "RECT" and special:
                    layer = words[index + 2]
                    (ax, ay), (bx, by) = self.points(words[index + 3:index + 11])
                    if layer == LAYER:
                        self.add((min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)), kind_of, name)
                    index += 11
                    continue
                if key == "POLYGON" and special:
                    layer = words[index + 2]
                    end = index + 3
                    while end < len(words) and words[end] != "+":
                        end += 1
                    points = self.points(words[index + 3:end])
                    xs, ys = [x for x, _ in points], [y for _, y in points]
                    if layer == LAYER:
                        self.add((min(xs), min(ys), max(xs), max(ys)), kind_of, name)
                    index = end
                    continue
                if key == "VIA" and special:
                    via = words[index + 2]
                    orient = words[index + 3] if words[index + 3] in TURNS else "N"
                    end = index + 3
                    while end < len(words) and words[end] != "+":
                        end += 1
                    for x, y in self.points(words[index + 3:end]):
                        self.place_via(via, x, y, orient, "via", name)
                    index = end
                    continue
            index += 1

    def m7_vias(self):
        if not hasattr(self, "_m7_vias"):
            names = {name for name, shapes in self.vias.items() if any(layer == LAYER for layer, _ in shapes)}
            names |= {name for name, shapes in self.technology.vias.items()
                      if any(layer == LAYER for layer, _ in shapes)}
            self._m7_vias = names
        return self._m7_vias

    def path_list(self, words, index, special, rule_width, kind, name):
        """Paths after ROUTED: 'layer [width] [+ SHAPE s] [+ STYLE n] points and vias', joined by NEW."""
        while index < len(words):
            layer = words[index]
            index += 1
            width = None
            if special and index < len(words) and re.fullmatch(r"[-+]?\d+(\.\d+)?", words[index]):
                width = self.dbu(words[index])
                index += 1
            # Options before the first point.
            while index < len(words) and words[index] != "(":
                if words[index] in ("TAPER",):
                    index += 1
                elif words[index] in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                elif words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                else:
                    break
            if width is None:
                width = rule_width if rule_width and layer == LAYER else round(self.technology.width * self.units)
            previous = None
            while index < len(words):
                token = words[index]
                if token == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    x = previous[0] if values[0] == "*" else self.dbu(values[0])
                    y = previous[1] if values[1] == "*" else self.dbu(values[1])
                    # An end past the point, given or half the width by default.
                    extension = round(number(values[2])) if len(values) > 2 else width / 2
                    point = (x, y, extension)
                    if previous is not None and layer == LAYER:
                        self.segment(previous, point, width, kind, name)
                    previous = point
                    index = end + 1
                elif token == "NEW":
                    index += 1
                    break
                elif token == "+" or token == "-":
                    return index
                elif token == "RECT":
                    values = [self.dbu(value) for value in words[index + 2:index + 6]]
                    if layer == LAYER and previous is not None:
                        self.add((previous[0] + min(values[0], values[2]), previous[1] + min(values[1], values[3]),
                                  previous[0] + max(values[0], values[2]), previous[1] + max(values[1], values[3])),
                                 kind, name)
                    index += 7
                elif token == "VIRTUAL":
                    end = words.index(")", index)
                    values = words[index + 2:end]
                    x = previous[0] if values[0] == "*" else self.dbu(values[0])
                    y = previous[1] if values[1] == "*" else self.dbu(values[1])
                    previous = (x, y, width / 2)
                    index = end + 1
                elif token == "MASK":
                    index += 2
                elif token in ("STYLE",):
                    index += 2
                else:
                    # A via at the last point, with an optional orientation.
                    orient = "N"
                    if index + 1 < len(words) and words[index + 1] in TURNS:
                        orient = words[index + 1]
                    if previous is None:
                        raise InputError(f"net {name}: via {token} before any point")
                    self.place_via(token, previous[0], previous[1], orient, "via", name)
                    index += 2 if index + 1 < len(words) and words[index + 1] in TURNS else 1
            else:
                return index
        return index

    def segment(self, start, end, width, kind, name):
        half = width / 2
        if start[0] == end[0] and start[1] == end[1]:
            self.add((start[0] - half, start[1] - half, start[0] + half, start[1] + half), kind, name)
        elif start[0] == end[0]:
            low, high = sorted((start, end), key=lambda point: point[1])
            self.add((start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2]), kind, name)
        elif start[1] == end[1]:
            low, high = sorted((start, end), key=lambda point: point[0])
            self.add((low[0] - low[2], start[1] - half, high[0] + high[2], start[1] + half), kind, name)
        else:
            raise InputError(f"net {name}: diagonal segment on {LAYER}")

    # FILLS
    def fill(self, words):
        if words[0] != "-":
            return
        if words[1] == "LAYER":
            if words[2] != LAYER:
                return
            index = 3
            while index < len(words):
                if words[index] == "RECT":
                    (ax, ay), (bx, by) = self.points(words[index + 1:index + 9])
                    self.add((min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)), "fill", "fill")
                    index += 9
                elif words[index] == "POLYGON":
                    end = index + 1
                    while end < len(words) and words[end] not in ("RECT", "POLYGON"):
                        end += 1
                    points = self.points(words[index + 1:end])
                    xs, ys = [x for x, _ in points], [y for _, y in points]
                    self.add((min(xs), min(ys), max(xs), max(ys)), "fill", "fill")
                    index = end
                else:
                    index += 1
        elif words[1] == "VIA":
            via = words[2]
            for x, y in self.points(words[3:]):
                self.place_via(via, x, y, "N", "fill", via)


# TRACK TEST
class Tracks:
    """Reserved track centres and the band half width, in one unit (DBU or GDS database units)."""

    def __init__(self, units_per_um, width_um, spacing_um, die):
        self.offset = TRACK_OFFSET_UM * units_per_um
        self.pitch = TRACK_PITCH_UM * units_per_um
        self.half = width_um * units_per_um / 2
        self.spacing = spacing_um * units_per_um
        self.units = units_per_um
        self.die = die

    def count(self):
        low = math.ceil((self.die[0] - self.offset) / self.pitch - 1e-9)
        high = math.floor((self.die[2] - self.offset) / self.pitch + 1e-9)
        return max(0, high - low + 1)

    def hits(self, x0, x1):
        """Reserved tracks whose band meets [x0, x1], touching included."""
        low = math.ceil((x0 - self.half - self.offset) / self.pitch - 1e-9)
        high = math.floor((x1 + self.half - self.offset) / self.pitch + 1e-9)
        return [self.offset + index * self.pitch for index in range(low, high + 1)
                if self.die[0] <= self.offset + index * self.pitch <= self.die[2]]

    def clearance(self, x0, x1):
        """Distance from [x0, x1] to the nearest band edge, for a shape that meets no band."""
        below = math.floor((x0 - self.offset) / self.pitch)
        left_band_edge = self.offset + below * self.pitch + self.half
        right_band_edge = self.offset + (below + 1) * self.pitch - self.half
        return min(x0 - left_band_edge, right_band_edge - x1)


def judge(report, name, shapes, tracks, source, describe):
    conflicts = []
    tightest = None
    for shape in shapes:
        hits = tracks.hits(shape.x0, shape.x1)
        if hits:
            conflicts.append((shape, hits))
            continue
        gap = tracks.clearance(shape.x0, shape.x1)
        if tightest is None or gap < tightest[0]:
            tightest = (gap, shape)

    examples = "; ".join(f"{describe(shape)} on track x={hits[0] / tracks.units:.3f}"
                         + (f" and {len(hits) - 1} more" if len(hits) > 1 else "")
                         for shape, hits in conflicts[:5])
    report.check(f"{name}_reserved", not conflicts, str(len(conflicts)),
                 f"of {len(shapes)} {LAYER} shapes in {source} meet a reserved track"
                 + (f": {examples}" + (f" and {len(conflicts) - 5} more" if len(conflicts) > 5 else "")
                    if conflicts else ""))
    if tightest is None:
        report.check(f"{name}_clearance", True, "none", f"no {LAYER} shape off the reserved tracks in {source}")
    else:
        gap, shape = tightest
        report.check(f"{name}_clearance", gap >= tracks.spacing - 1e-6, f"{gap / tracks.units:.3f}um",
                     f"closest approach to a reserved track's band (at least {tracks.spacing / tracks.units:.3f} um), "
                     f"{describe(shape)}")


def check_def(report, options, technology):
    layout = Def(options.def_file, technology).read()
    tracks = Tracks(layout.units, technology.width, technology.spacing, layout.die)
    counts = ", ".join(f"{kind} {layout.counts.get(kind, 0)}" for kind in ("wire", "via", "pin", "strap", "fill"))
    print(f"INFO m7_def {shown(options.def_file)}: {counts}; {tracks.count()} reserved tracks of "
          f"{2 * tracks.half / layout.units:.3f} um across the die", flush=True)

    def describe(shape):
        units = layout.units
        return (f"{shape.kind} of {shape.owner} x {shape.x0 / units:.3f}..{shape.x1 / units:.3f} "
                f"y {shape.y0 / units:.3f}..{shape.y1 / units:.3f}")

    judge(report, "m7_def", layout.shapes, tracks, shown(options.def_file), describe)


def check_gds(report, options, technology):
    try:
        import klayout.db as db
    except ImportError:
        raise InputError("the Python module klayout.db is missing; run with the Python that has it") from None
    if not Path(options.gds).is_file():
        raise InputError(f"no GDS {shown(options.gds)}")
    layout = db.Layout()
    layout.read(str(options.gds))
    top = layout.top_cell() if not options.gds_top else layout.cell(options.gds_top)
    if top is None:
        raise InputError(f"{shown(options.gds)} has no single top cell")
    units = 1 / layout.dbu
    box = top.bbox()
    tracks = Tracks(units, technology.width, technology.spacing, (box.left, box.bottom, box.right, box.top))

    shapes = []
    datatypes = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != GDS_LAYER or info.datatype in GDS_NOT_METAL:
            continue
        datatypes.add(info.datatype)
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shape = iterator.shape()
            if not shape.is_text():
                found = shape.bbox().transformed(iterator.trans())
                shapes.append(Shape(found.left, found.bottom, found.right, found.top,
                                    f"{GDS_LAYER}/{info.datatype}", layout.cell(iterator.cell_index()).name))
            iterator.next()
    print(f"INFO m7_gds {shown(options.gds)}: {len(shapes)} shapes on layer {GDS_LAYER} "
          f"(datatypes {sorted(datatypes) or 'none'}) in {top.name}", flush=True)

    def describe(shape):
        return (f"{shape.kind} in cell {shape.owner} x {shape.x0 / units:.3f}..{shape.x1 / units:.3f} "
                f"y {shape.y0 / units:.3f}..{shape.y1 / units:.3f}")

    judge(report, "m7_gds", shapes, tracks, shown(options.gds), describe)


def main():
    parser = argparse.ArgumentParser(description="Keep the top's M7 shapes off the reserved tracks.")
    parser.add_argument("--def", dest="def_file", default=REPOSITORY / "build/yushan_dds/final.def")
    parser.add_argument("--gds", default=REPOSITORY / "build/yushan_dds/final.gds",
                        help="'none' leaves the GDS out, with a line that says so")
    parser.add_argument("--gds-top", default=None)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF (layers and fixed vias)")
    options = parser.parse_args()

    report = Report()
    try:
        technology = read_lef(options.lef)
    except InputError as error:
        report.fail("m7_technology", "missing", str(error))
        technology = None

    if technology:
        try:
            check_def(report, options, technology)
        except (InputError, OSError, IndexError, ValueError) as error:
            report.fail("m7_def_read", "error", str(error) or type(error).__name__)
        if str(options.gds) == "none":
            report.line("SKIP", "m7_gds", "none", "no GDS was asked for")
        else:
            try:
                check_gds(report, options, technology)
            except (InputError, OSError, RuntimeError) as error:
                report.fail("m7_gds_read", "error", str(error))

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
