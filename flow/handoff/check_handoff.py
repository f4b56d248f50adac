#!/usr/bin/env python3
import argparse
import filecmp
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lef import LefError, macro_of, read_layer_rules  # noqa: E402
from liberty import LibertyError, cell_pins, parse  # noqa: E402

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
RESERVED_LAYER = "M7"
SOURCE = re.compile(r"^\s*source\s+(.*?)\s*$")
LOCAL_SOURCE = re.compile(r"^\[file join \[file dirname \[info script\]\] (\S+)\]$")


# REPORT
class Report:
    def __init__(self, prefix):
        self.prefix = prefix
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, figure, text):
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


def check_lef(report, options, ports):
    macro = macro_of(Path(options.lef).read_text(), options.cell)
    pins = {pin.name: pin for pin in macro.pins}
    missing = set(ports) - set(pins)
    extra = set(pins) - set(ports) - set(SUPPLIES)
    supplies = [name for name, use in SUPPLIES.items()
                if name in pins and f"USE {use}" in pins[name].statements and any(pins[name].ports)]
    report.check("lef_pins", not missing and not extra and len(supplies) == len(SUPPLIES), str(len(pins)),
                 f"pins of {options.cell} in {options.lef} against {len(ports)} netlist ports and {len(SUPPLIES)} supplies"
                 + (f"; missing {listed(missing)}" if missing else "") + (f"; not in the netlist {listed(extra)}" if extra else "")
                 + (f"; supply pins with shapes and use: {', '.join(supplies) or 'none'}" if len(supplies) != len(SUPPLIES) else ""))

    for layer in options.blocked:
        gaps = uncovered(macro.outline, macro.obstructions.get(layer, []))
        report.check(f"lef_blocked_{layer}", not gaps, f"{sum(high - low for low, high in gaps):.3f}um",
                     f"of the outline's width left open on {layer}"
                     + (f", from x = {gaps[0][0]:.3f}" if gaps else ""))

    if options.reserved is None:
        return
    rules = read_layer_rules([options.tech], [RESERVED_LAYER])[RESERVED_LAYER]
    offset, pitch = options.reserved
    reach = rules.width / 2 + rules.spacing
    bands = bands_of(macro.outline, offset, pitch, reach)

    # A shape blocks a reserved track when it comes nearer than the spacing to the track's wire.
    shapes = [("obstruction", rect) for rect in macro.obstructions.get(RESERVED_LAYER, [])]
    shapes += [(f"pin {pin.name}", rect) for pin in macro.pins for port in pin.ports
               for layer, rect in port if layer == RESERVED_LAYER]
    conflicts, closest = [], None
    for kind, rect in shapes:
        low = math.ceil((rect[0] - reach - offset) / pitch - 1e-9)
        high = math.floor((rect[2] + reach - offset) / pitch + 1e-9)
        hits = [offset + index * pitch for index in range(low, high + 1)
                if rect[0] < offset + index * pitch + reach - 1e-9 and rect[2] > offset + index * pitch - reach + 1e-9]
        if hits:
            conflicts.append(f"{kind} x {rect[0]:.3f}..{rect[2]:.3f} on track x = {hits[0]:.3f}")
            continue
        below = math.floor((rect[0] - offset) / pitch + 1e-9)
        gap = min(rect[0] - (offset + below * pitch + rules.width / 2), (offset + (below + 1) * pitch - rules.width / 2) - rect[2])
        closest = gap if closest is None else min(closest, gap)
    report.check("lef_reserved_tracks", not conflicts, str(len(conflicts)),
                 f"of {len(shapes)} {RESERVED_LAYER} shapes come nearer than {rules.spacing:.3f} um to one of "
                 f"{len(bands)} reserved tracks"
                 + (f" (closest {closest:.3f} um)" if closest is not None else "")
                 + (f": {'; '.join(conflicts[:3])}" + (f" and {len(conflicts) - 3} more" if len(conflicts) > 3 else "")
                    if conflicts else ""))

    # Everything else of the layer stays blocked.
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
def check_sdc(report, paths, manifest):
    folder = Path(paths[0]).parent
    manifest_text = Path(manifest).read_text() if manifest and Path(manifest).is_file() else ""
    faults, seen, pending = [], set(), list(paths)
    while pending:
        path = Path(pending.pop())
        if path in seen:
            continue
        seen.add(path)
        if not path.is_file():
            faults.append(f"no file {path}")
            continue
        for number, line in enumerate(path.read_text().splitlines(), 1):
            match = SOURCE.match(line)
            if not match:
                continue
            local = LOCAL_SOURCE.match(match.group(1))
            if local:
                pending.append(folder / local.group(1))
            elif not match.group(1).startswith("/") or match.group(1) not in manifest_text:
                faults.append(f"{path.name}:{number} sources {match.group(1)}, neither beside it nor in {Path(manifest).name if manifest else 'a MANIFEST'}")
    report.check("sdc_sources", not faults, str(len(faults)),
                 f"faults in the sources of {len(seen)} constraint files" + (f": {'; '.join(faults[:3])}" if faults else ""))


def main():
    parser = argparse.ArgumentParser(description="Checks one level's hand-off views.")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--sdc", action="append", default=[], help="constraints of a mode")
    parser.add_argument("--manifest", help="MANIFEST that lists what the constraints source from outside")
    parser.add_argument("--files", nargs="*", default=[], help="views that must exist and not be empty")
    parser.add_argument("--copy", nargs=2, action="append", default=[], metavar=("SOURCE", "COPY"),
                        help="a view copied from the build, which must still equal its source")
    parser.add_argument("--blocked", nargs="*", default=[], help="layers blocked over the whole outline")
    parser.add_argument("--tech", help="technology LEF, for the M7 width and spacing")
    parser.add_argument("--reserved", nargs=2, type=float, metavar=("OFFSET", "PITCH"),
                        help="reserved M7 tracks in um: x = OFFSET + PITCH * i")
    options = parser.parse_args()
    if options.reserved and not options.tech:
        parser.error("--reserved needs --tech")

    report = Report(options.cell)
    if options.files:
        absent = [path for path in options.files if not Path(path).is_file() or Path(path).stat().st_size == 0]
        report.check("files", not absent, f"{len(options.files) - len(absent)}/{len(options.files)}",
                     "views present and not empty" + (f"; absent or empty {listed(absent)}" if absent else ""))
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
            except (LefError, OSError) as error:
                report.check("lef", False, "unread", f"{options.lef}: {error}")
        for path in options.liberty:
            check_liberty(report, path, options.cell, ports)
    if options.sdc:
        check_sdc(report, options.sdc, options.manifest)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
