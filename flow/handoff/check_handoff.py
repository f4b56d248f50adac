#!/usr/bin/env python3
import argparse
import filecmp
import fnmatch
import hashlib
import math
import re
import sys
from collections import Counter
from pathlib import Path
from types import SimpleNamespace

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parent.parent / "scripts"))
from check_m7_tracks import InputError, Shape, Tracks, judge, read_lef  # noqa: E402
from lef import LefError, macro_of  # noqa: E402
from liberty import LibertyError, cell_pins, parse  # noqa: E402

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
RESERVED_LAYER = "M7"
EDGES = ("west", "east", "south", "north")
SOURCE = re.compile(r"^\s*source\s+(.*?)\s*(;.*)?$")
LOCAL_SOURCE = re.compile(r"^\[file join \[file dirname \[info script\]\] (\S+)\]$")
NO_PIN = SimpleNamespace(ports=[], statements=[])
HELPER_COMMANDS = re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b")


# REPORT
class Report:
    def __init__(self, prefix):
        self.prefix = prefix
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, figure, text=""):
        print(f"{'PASS' if ok else 'FAIL'} {self.prefix}_{name} {figure} {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def listed(names, limit=5):
    names = sorted(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


# NETLIST
def netlist_ports(path, cell):
    text = Path(path).read_text()
    match = re.search(rf"^\s*module\s+{re.escape(cell)}\b(.*?)^\s*endmodule\b", text, re.S | re.M)
    if not match:
        raise ValueError(f"no module {cell} in {path}")
    ports = []
    for kind, first, last, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?([^;]+);",
            match.group(1), re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if not first:
                ports.append(name)
            else:
                step = 1 if int(last) >= int(first) else -1
                ports += [f"{name}[{index}]" for index in range(int(first), int(last) + step, step)]
    if not ports:
        raise ValueError(f"module {cell} in {path} declares no ports")
    return ports


# LEF
def bands_of(outline, offset, pitch, reach):
    """Reserved tracks whose wire, grown by the spacing, meets the outline, as (track, low, high)."""
    first = math.ceil((outline[0] - reach - offset) / pitch - 1e-9)
    last = math.floor((outline[2] + reach - offset) / pitch + 1e-9)
    bands = []
    for index in range(first, last + 1):
        track = offset + index * pitch
        if track + reach > outline[0] + 1e-9 and track - reach < outline[2] - 1e-9:
            bands.append((track, track - reach, track + reach))
    return bands


def uncovered(outline, rects):
    """x ranges of the outline that no full-height rectangle covers."""
    spans = sorted((rect[0], rect[2]) for rect in rects
                   if rect[1] <= outline[1] + 1e-9 and rect[3] >= outline[3] - 1e-9)
    gaps, reach = [], outline[0]
    for low, high in spans:
        if low > reach + 1e-9:
            gaps.append((reach, min(low, outline[2])))
        reach = max(reach, high)
    if reach < outline[2] - 1e-9:
        gaps.append((reach, outline[2]))
    return [gap for gap in gaps if gap[1] - gap[0] > 1e-9]


def on_edge(rect, outline, edge):
    index, bound = {"west": (0, outline[0]), "south": (1, outline[1]), "east": (2, outline[2]),
                    "north": (3, outline[3])}[edge]
    return abs(rect[index] - bound) < 1e-6


def pin_rules(texts):
    """[(pattern, edge, layer)] from PATTERN=EDGE:LAYER."""
    rules = []
    for text in texts:
        match = re.fullmatch(r"(.+)=(\w+):(\w+)", text)
        if not match or match.group(2) not in EDGES:
            raise ValueError(f"--pins {text}: give PATTERN=EDGE:LAYER with an edge of {', '.join(EDGES)}")
        rules.append(match.groups())
    return rules


def check_lef(report, options, ports):
    macro = macro_of(Path(options.lef).read_text(), options.cell)
    pins = {pin.name: pin for pin in macro.pins}
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports) - set(SUPPLIES)
    report.check("lef_pins", not missing and not extra, str(len(pins)),
                 f"pins of {options.cell} in {options.lef} against {len(ports)} netlist ports and {len(SUPPLIES)} supplies"
                 + (f"; missing {listed(missing)}" if missing else "") + (f"; not in the netlist {listed(extra)}" if extra else ""))

    # PIN PLACES
    # Each port's shapes lie on the layer that the plan gives it, and one of them reaches the edge.
    if options.pins:
        rules = pin_rules(options.pins)
        misplaced = []
        for name in sorted(set(ports) & set(pins)):
            rule = next((rule for rule in rules if fnmatch.fnmatchcase(name, rule[0])), None)
            shapes = [(layer, rect) for port in pins[name].ports for layer, rect in port]
            if rule is None:
                misplaced.append(f"{name} (no rule)")
            elif not shapes or any(layer != rule[2] for layer, _ in shapes):
                misplaced.append(f"{name} on {'/'.join(sorted({layer for layer, _ in shapes})) or 'nothing'}, not {rule[2]}")
            elif not any(on_edge(rect, macro.outline, rule[1]) for _, rect in shapes):
                misplaced.append(f"{name} off the {rule[1]} edge")
        report.check("lef_pin_places", not misplaced, f"{len(misplaced)}",
                     f"of {len(set(ports) & set(pins))} ports off the edge or layer that the plan gives "
                     f"({'; '.join(f'{pattern} {edge} {layer}' for pattern, edge, layer in rules)})"
                     + (f": {'; '.join(misplaced[:5])}" + (f" and {len(misplaced) - 5} more" if len(misplaced) > 5 else "")
                        if misplaced else ""))

    # Pins that abut a neighbour's pin: each input at exactly the height of its output partner.
    if options.abut:
        before, after = options.abut
        pairs, apart = 0, []
        for name in sorted(pins):
            if before not in name:
                continue
            partner = name.replace(before, after)
            span = {(rect[1], rect[3]) for port in pins[name].ports for _, rect in port}
            other = {(rect[1], rect[3]) for port in pins.get(partner, NO_PIN).ports for _, rect in port}
            pairs += 1
            if not other or span != other:
                apart.append(f"{name} and {partner}")
        report.check("lef_abutment", pairs > 0 and not apart, f"{len(apart)}/{pairs}",
                     f"pin pairs ({before} against {after}) not at the same height"
                     + (f": {'; '.join(apart[:3])}" if apart else ""))

    for name, height in options.pin_y:
        shapes = [rect for port in pins.get(name, NO_PIN).ports for _, rect in port]
        centres = sorted({round((rect[1] + rect[3]) / 2, 4) for rect in shapes})
        report.check(f"lef_{name}_height", len(centres) == 1 and abs(centres[0] - height) < 5e-4,
                     " ".join(f"{centre:.3f}um" for centre in centres) or "none", f"centre of {name}, planned at y = {height:.3f} um")

    # SUPPLY PINS
    faults = []
    for name, use in SUPPLIES.items():
        shapes = [(layer, rect) for port in pins.get(name, NO_PIN).ports for layer, rect in port]
        if name not in pins or f"USE {use}" not in pins[name].statements:
            faults.append(f"{name} without USE {use}")
        elif not shapes:
            faults.append(f"{name} without shapes")
        elif options.supply_layer and any(layer != options.supply_layer for layer, _ in shapes):
            faults.append(f"{name} with shapes off {options.supply_layer}")
    counts = ", ".join(f"{name} {sum(len(port) for port in pins.get(name, NO_PIN).ports)}" for name in SUPPLIES)
    report.check("lef_supplies", not faults, counts,
                 f"shapes of the supply pins" + (f", all on {options.supply_layer}" if options.supply_layer else "")
                 + (f"; {'; '.join(faults)}" if faults else ""))

    # OBSTRUCTIONS
    for layer in options.blocked:
        gaps = uncovered(macro.outline, macro.obstructions.get(layer, []))
        report.check(f"lef_blocked_{layer}", not gaps, f"{sum(high - low for low, high in gaps):.3f}um",
                     f"of the outline's width left open on {layer}"
                     + (f", from x = {gaps[0][0]:.3f}" if gaps else ""))
    for layer in options.obstructed:
        count = len(macro.obstructions.get(layer, []))
        report.check(f"lef_obstructed_{layer}", count > 0, str(count), f"obstructions on {layer}")

    if options.reserved is None:
        return
    check_reserved(report, options, macro)


# RESERVED TRACKS
# The same test as scripts/check_m7_tracks.py makes on the layout: no obstruction or pin shape of the
# abstract on M7 meets a reserved track's wire, and every other keeps the M7 spacing from it. The rest of
# M7 stays blocked.
def check_reserved(report, options, macro):
    technology = read_lef([options.tech])
    offset, pitch = options.reserved
    units = 1000
    outline = tuple(round(value * units) for value in macro.outline)
    tracks = Tracks(units, technology.width, technology.spacing, outline)
    tracks.offset, tracks.pitch = offset * units, pitch * units
    shapes = [Shape(*(value * units for value in rect), "obstruction", "OBS")
              for rect in macro.obstructions.get(RESERVED_LAYER, [])]
    shapes += [Shape(*(value * units for value in rect), "pin", pin.name)
               for pin in macro.pins for port in pin.ports for layer, rect in port if layer == RESERVED_LAYER]
    print(f"INFO {options.cell}_lef_m7 {tracks.count()} reserved tracks of {technology.width:.3f} um "
          f"at x = {offset:g} + {pitch:g} i um across {macro.outline[2] - macro.outline[0]:.3f} um", flush=True)

    def describe(shape):
        return f"{shape.kind} {shape.owner} x {shape.x0 / units:.3f}..{shape.x1 / units:.3f}"

    judge(report, "lef_m7", shapes, tracks, Path(options.lef).name, describe)

    reach = technology.width / 2 + technology.spacing
    bands = bands_of(macro.outline, offset, pitch, reach)
    gaps = uncovered(macro.outline, macro.obstructions.get(RESERVED_LAYER, []))
    open_off_track = [gap for gap in gaps if not any(low - 1e-9 <= gap[0] and gap[1] <= high + 1e-9 for _, low, high in bands)]
    report.check(f"lef_blocked_{RESERVED_LAYER}", not open_off_track, f"{sum(high - low for low, high in open_off_track):.3f}um",
                 f"of the outline's width left open on {RESERVED_LAYER} off the reserved tracks"
                 + (f", from x = {open_off_track[0][0]:.3f}" if open_off_track else ""))


# LIBERTY
def check_liberty(report, path, cell, ports):
    name = "liberty_" + re.sub(r"\W", "_", Path(path).stem.replace(cell, "").strip("_") or "view")
    try:
        library = parse(Path(path).read_text())
        pins = cell_pins(library, cell)
    except (LibertyError, OSError, KeyError, ValueError, IndexError) as error:
        report.check(name, False, "unread", f"{path}: {error}")
        return
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports)
    doubled = len(pins) - len(set(pins))
    report.check(name, library.kind == "library" and not missing and not extra and not doubled, str(len(pins)),
                 f"pins of {cell} in {path} against {len(ports)} netlist ports"
                 + (f"; missing {listed(missing)}" if missing else "") + (f"; not in the netlist {listed(extra)}" if extra else "")
                 + (f"; {doubled} named twice" if doubled else "") + ("" if library.kind == "library" else f"; top group {library.kind}"))


# CONSTRAINTS
# A mode's file sources nothing from outside the folder and calls none of the sign-off helper's commands.
def check_sdc(report, paths):
    folder = Path(paths[0]).parent
    faults, helpers, seen, pending = [], [], set(), list(paths)
    while pending:
        path = Path(pending.pop())
        if path in seen:
            continue
        seen.add(path)
        if not path.is_file():
            faults.append(f"no file {path}")
            continue
        for number, line in enumerate(path.read_text().splitlines(), 1):
            code = re.sub(r";\s*#.*$", "", line)
            if code.lstrip().startswith("#"):
                continue
            match = SOURCE.match(code)
            if match:
                local = LOCAL_SOURCE.match(match.group(1))
                if local and (folder / local.group(1)).is_file():
                    pending.append(folder / local.group(1))
                else:
                    faults.append(f"{path.name}:{number} sources {match.group(1)}, which is not in {folder}")
            helper = HELPER_COMMANDS.search(code)
            if helper:
                helpers.append(f"{path.name}:{number} calls {helper.group(1)}")
    report.check("sdc_sources", not faults, str(len(faults)),
                 f"sources from outside the folder in {len(seen)} constraint files" + (f": {'; '.join(faults[:3])}" if faults else ""))
    report.check("sdc_helper", not helpers, str(len(helpers)),
                 "calls of the sign-off helper's commands" + (f": {'; '.join(helpers[:3])}" if helpers else ""))


# CONSTRAINTS IN THE TIMER
# The hand-off constraints of a mode, read alone in a fresh session, against the project's constraints in a
# session set up alike (slack_report.tcl): no message while they are read, the same worst slack at each
# corner and the same constraints as the timer holds them.
def read_slacks(path):
    """{(corner, check, group): (slack or None, start, end)} and (listed, loaded, names) of the drivers
    without parasitics."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} is cut short (no end line)")
    slacks, parasitics = {}, None
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if len(fields) == 7 and fields[0] == "slack":
            _, corner, check, group, value, start, end = fields
            slacks[(corner, check, group)] = (None if value == "none" else float(value), start, end)
        elif len(fields) == 4 and fields[0] == "parasitics":
            parasitics = (int(fields[1]), int(fields[2]), fields[3])
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line[:120]}")
    if not slacks or parasitics is None:
        raise ValueError(f"{path} holds no slack or no parasitics record")
    return slacks, parasitics


def reading_messages(log):
    """Warnings and errors that the timer printed between the session's markers."""
    lines = Path(log).read_text(errors="replace").splitlines()
    try:
        begin = lines.index("handoff: constraints begin")
        end = lines.index("handoff: constraints end")
    except ValueError:
        raise ValueError(f"{log} has no markers around the reading of the constraints") from None
    return [line for line in lines[begin + 1:end] if re.search(r"warning|error", line, re.I)]


def check_timing(report, mode, project, handoff, log, tolerance):
    try:
        messages = reading_messages(log)
    except (OSError, ValueError) as error:
        report.check(f"sdc_{mode}_messages", False, "unread", str(error))
    else:
        report.check(f"sdc_{mode}_messages", not messages, str(len(messages)),
                     f"warnings or errors while a fresh session read the {mode} constraints"
                     + (f": {'; '.join(messages[:3])}" if messages else ""))

    try:
        (expected, _), (found, parasitics) = read_slacks(project), read_slacks(handoff)
    except (OSError, ValueError) as error:
        report.check(f"sdc_{mode}_slack", False, "unread", str(error))
    else:
        listed, loaded, names = parasitics
        report.check(f"sdc_{mode}_parasitics", loaded == 0, str(loaded),
                     f"loaded drivers without parasitics in the folder's netlist ({listed} drivers listed by the timer)"
                     + (f": {names}" if loaded else ""))
        faults, worst, shown = [], 0.0, None
        for key in sorted(set(expected) | set(found)):
            if key not in expected or key not in found:
                faults.append(f"{' '.join(key)} in one session only")
                continue
            (want, _, _), (have, start, end) = expected[key], found[key]
            if (want is None) != (have is None):
                faults.append(f"{' '.join(key)}: {want} against {have}")
                continue
            if want is None:
                continue
            if abs(have - want) >= worst:
                worst, shown = abs(have - want), key
            if abs(have - want) > tolerance:
                faults.append(f"{' '.join(key)}: {have:.4f} ps against {want:.4f} ps ({start} -> {end})")
        setup = min((value[0] for key, value in found.items() if key[1] == "setup" and value[0] is not None), default=None)
        hold = min((value[0] for key, value in found.items() if key[1] == "hold" and value[0] is not None), default=None)
        report.check(f"sdc_{mode}_slack", not faults, f"{worst:.4f}ps",
                     f"largest difference from the project's constraints over {len(expected)} worst slacks"
                     f" (corners, setup and hold, all paths and port paths), tolerance {tolerance:g} ps"
                     + (f"; worst setup {setup:.2f} ps, hold {hold:.2f} ps" if setup is not None and hold is not None else "")
                     + (f"; {'; '.join(faults[:3])}" if faults else ""))

    written = [Path(path).with_suffix(".sdc") for path in (project, handoff)]
    if not all(path.is_file() for path in written):
        report.check(f"sdc_{mode}_effective", False, "unread", f"no {' or '.join(str(path) for path in written)}")
        return
    # The timer writes some groups of lines in an order of its own, so the lines are compared as a whole.
    want, have = (Counter(path.read_text().splitlines()) for path in written)
    differing = sorted((want - have) + (have - want))
    report.check(f"sdc_{mode}_effective", not differing, f"{len(differing)}",
                 f"lines that differ between the constraints as the timer holds them ({sum(want.values())} lines)"
                 + (f": {differing[0][:150]}" if differing else ""))


# MANIFEST
# Each file of the folder with its checksum, its generator and its corner or mode, and the commit.
def check_manifest(report, path, files):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        report.check("manifest", False, "unread", str(error))
        return
    commit = next((re.search(r"\bcommit ([0-9a-f]{40})\b", line) for line in lines if "commit" in line), None)
    rows = {}
    for line in lines:
        words = line.split(maxsplit=5)
        if len(words) == 6 and re.fullmatch(r"[0-9a-f]{64}", words[2]):
            rows[words[0]] = words
    faults = []
    for file in files:
        name = Path(file).name
        if name == Path(path).name:
            continue
        if name not in rows:
            faults.append(f"{name} not listed")
            continue
        _, size, digest, setting, generator, _ = rows[name]
        if not Path(file).is_file() or int(size) != Path(file).stat().st_size or digest != sha256(file):
            faults.append(f"{name} listed with another size or checksum")
        if not re.fullmatch(r"[\w./+-]+\.(py|tcl)(\+[\w./-]+\.(py|tcl))*", generator):
            faults.append(f"{name} without a generating script")
        expected = re.search(r"_(ss|tt|ff|func|shift)\.(lib|sdc)$", name)
        if expected and setting.lower() != expected.group(1):
            faults.append(f"{name} given {setting}, not {expected.group(1)}")
    report.check("manifest", commit is not None and not faults, f"{len(rows)}",
                 f"files listed in {path} with checksum, generator and corner or mode"
                 + ("" if commit else "; no commit") + (f"; {'; '.join(faults[:3])}" if faults else ""))


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Checks one level's hand-off views.")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--sdc", action="append", default=[], help="constraints of a mode")
    parser.add_argument("--timing", nargs=4, action="append", default=[], metavar=("MODE", "PROJECT", "HANDOFF", "LOG"),
                        help="slack_report.tcl's figures under the project's and the hand-off constraints of a mode, "
                             "and the log of the hand-off session")
    parser.add_argument("--tolerance", type=float, default=0.01, help="slack difference allowed (ps)")
    parser.add_argument("--manifest", help="MANIFEST of the folder")
    parser.add_argument("--files", nargs="*", default=[], help="views that must exist and not be empty, and all the "
                                                                "folder may hold")
    parser.add_argument("--copy", nargs=2, action="append", default=[], metavar=("SOURCE", "COPY"),
                        help="a view copied from the build, which must still equal its source")
    parser.add_argument("--pins", nargs="*", default=[], metavar="PATTERN=EDGE:LAYER",
                        help="the edge and layer of the ports that match, first match first")
    parser.add_argument("--abut", nargs=2, metavar=("IN", "OUT"), help="pins whose partner (IN replaced by OUT) "
                                                                        "must lie at the same height")
    parser.add_argument("--pin-y", nargs=2, action="append", default=[], metavar=("PIN", "Y"),
                        type=lambda text: float(text) if re.fullmatch(r"-?[\d.]+", text) else text,
                        help="the planned centre height of a pin (um)")
    parser.add_argument("--supply-layer", help="the one layer of the supply pins' shapes")
    parser.add_argument("--blocked", nargs="*", default=[], help="layers blocked over the whole outline")
    parser.add_argument("--obstructed", nargs="*", default=[], help="layers that hold obstructions")
    parser.add_argument("--tech", help="technology LEF, for the M7 width and spacing")
    parser.add_argument("--reserved", nargs=2, type=float, metavar=("OFFSET", "PITCH"),
                        help="reserved M7 tracks in um: x = OFFSET + PITCH * i")
    options = parser.parse_args()
    if options.reserved and not options.tech:
        parser.error("--reserved needs --tech")

    report = Report(options.cell)
    if options.files:
        absent = [path for path in options.files if not Path(path).is_file() or Path(path).stat().st_size == 0]
        folders = {Path(path).parent for path in options.files}
        stray = [str(path) for folder in folders if folder.is_dir() for path in folder.iterdir()
                 if str(path) not in options.files and path not in {Path(file) for file in options.files}]
        report.check("files", not absent and not stray, f"{len(options.files) - len(absent)}/{len(options.files)}",
                     "views present and not empty" + (f"; absent or empty {listed(absent)}" if absent else "")
                     + (f"; made by no rule {listed(stray)}" if stray else ""))
    if options.copy:
        # A level rebuilt while the views were made leaves copies that no longer match their source.
        stale = [copy for source, copy in options.copy
                 if not Path(source).is_file() or not Path(copy).is_file() or not filecmp.cmp(source, copy, shallow=False)]
        report.check("copies", not stale, f"{len(options.copy) - len(stale)}/{len(options.copy)}",
                     "copies equal to their source in the build" + (f"; differing or absent {listed(stale)}" if stale else ""))
    try:
        ports = netlist_ports(options.netlist, options.cell)
    except (OSError, ValueError) as error:
        report.check("netlist", False, "unread", str(error))
        ports = None
    if ports is not None:
        if options.lef:
            try:
                check_lef(report, options, ports)
            except (LefError, InputError, OSError, ValueError) as error:
                report.check("lef", False, "unread", f"{options.lef}: {error}")
        for path in options.liberty:
            check_liberty(report, path, options.cell, ports)
    if options.sdc:
        check_sdc(report, options.sdc)
    for mode, project, handoff, log in options.timing:
        check_timing(report, mode, project, handoff, log, options.tolerance)
    if options.manifest:
        check_manifest(report, options.manifest, options.files)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
