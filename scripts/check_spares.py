#!/usr/bin/env python3
import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

DEFAULT_MIX = ("SDFHx1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "INVx1_ASAP7_75t_R",
               "BUFx2_ASAP7_75t_R", "XOR2x1_ASAP7_75t_R", "AOI21x1_ASAP7_75t_R", "OAI21x1_ASAP7_75t_R",
               "AO22x1_ASAP7_75t_R")
ITEMS = ("inputs", "count", "mix", "reach", "ties", "outputs", "used")
NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|BUF|TIE)")
TIE = re.compile(r"^TIE(LO|HI)")
TIE_LOW = re.compile(r"^TIELO")
CLUSTER = re.compile(r"^(?:tie_)?c(\d+)_")
ROTATED = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


# LEF
@dataclass
class Master:
    name: str
    width: float = 0.0
    height: float = 0.0
    block: bool = False
    pins: dict = field(default_factory=dict)    # name -> (direction, use)


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"can't read {path}: {error.strerror}")
        master = pin = site = None
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) > 1:
                master = Master(words[1])
                masters[master.name] = master
            elif key == "SITE" and master is None and len(words) > 1:
                site = words[1]
            elif key == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}:{number}: SIZE out of format")
                size = (float(words[1]), float(words[3]))
                if master is not None and pin is None:
                    master.width, master.height = size
                elif site is not None:
                    sites[site] = size
            elif key == "CLASS" and master is not None and pin is None and len(words) > 1:
                master.block = words[1] == "BLOCK"
            elif key == "PIN" and master is not None and len(words) > 1:
                pin = words[1]
                master.pins[pin] = ["", "SIGNAL"]
            elif key == "DIRECTION" and pin is not None:
                master.pins[pin][0] = words[1]
            elif key == "USE" and pin is not None:
                master.pins[pin][1] = words[1].rstrip(";")
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif master is not None and words[1] == master.name:
                    master = None
                elif site is not None and words[1] == site:
                    site = None
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters, sites


# DEF
@dataclass
class Component:
    name: str
    master: str
    x: float = None
    y: float = None
    orient: str = "N"
    halo: tuple = (0.0, 0.0, 0.0, 0.0)


@dataclass
class Design:
    name: str = ""
    units: float = 0.0
    rows: list = field(default_factory=list)         # (site, x, y, nx, ny, step_x, step_y)
    components: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)         # name -> [(component or "PIN", pin)]
    pin_nets: dict = field(default_factory=dict)     # (component, pin) -> net


def sections(text, name):
    start = re.search(rf"^\s*{name}\s+\d+\s*;", text, re.M)
    if not start:
        return None
    end = re.search(rf"^\s*END\s+{name}\b", text[start.end():], re.M)
    if not end:
        raise InputError(f"{name} has no END")
    return text[start.end():start.end() + end.start()]


PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
HALO = re.compile(r"\+\s*HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)")


def read_def(path, spare_prefix):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"can't read {path}: {error.strerror}")
    design = Design()
    match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match or not units:
        raise InputError(f"{path}: no DESIGN or UNITS line")
    design.name = match.group(1)
    design.units = float(units.group(1))
    scale = design.units

    for line in re.findall(r"^\s*ROW\s+.*$", text, re.M):
        words = line.split()
        row = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?", " ".join(words))
        if not row:
            raise InputError(f"{path}: ROW out of format: {line.strip()}")
        site, x, y, nx, ny, sx, sy = row.groups()
        design.rows.append((site, int(x) / scale, int(y) / scale, int(nx), int(ny),
                            int(sx or 0) / scale, int(sy or 0) / scale))
    if not design.rows:
        raise InputError(f"{path}: no ROW")

    body = sections(text, "COMPONENTS")
    if body is None:
        raise InputError(f"{path}: no COMPONENTS section")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: component out of format: {statement[:80]}")
        component = Component(words[1], words[2])
        place = PLACEMENT.search(statement)
        if place:
            component.x = int(place.group(2)) / scale
            component.y = int(place.group(3)) / scale
            component.orient = place.group(4)
        halo = HALO.search(statement)
        if halo:
            component.halo = tuple(int(value) / scale for value in halo.groups())
        design.components[component.name] = component

    # Only the nets that touch a spare are kept, with every connection they have.
    body = sections(text, "NETS")
    if body is None:
        raise InputError(f"{path}: no NETS section")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            raise InputError(f"{path}: net out of format: {statement[:80]}")
        head = statement.split("+", 1)[0]
        words = head.split()
        if len(words) < 2:
            raise InputError(f"{path}: net out of format: {statement[:80]}")
        if spare_prefix not in head:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design.nets[words[1]] = connections
        for component, pin in connections:
            design.pin_nets[(component, pin)] = words[1]
    return design


# MEASURES
def centre(component, master):
    width, height = master.width, master.height
    if component.orient in ROTATED:
        width, height = height, width
    return component.x + width / 2, component.y + height / 2


def sites(design, masters, site_sizes):
    """Centres of the rows' sites less those under a macro or its halo."""
    xs, ys = [], []
    for site, x, y, nx, ny, step_x, step_y in design.rows:
        if site not in site_sizes:
            raise InputError(f"site {site} is in no LEF")
        width, height = site_sizes[site]
        for j in range(ny):
            xs.append(x + (np.arange(nx) * (step_x or width)) + width / 2)
            ys.append(np.full(nx, y + j * (step_y or height) + height / 2))
    xs = np.concatenate(xs)
    ys = np.concatenate(ys)
    keep = np.ones(xs.shape, dtype=bool)
    for component in design.components.values():
        master = masters[component.master]
        if not master.block or component.x is None:
            continue
        width, height = master.width, master.height
        if component.orient in ROTATED:
            width, height = height, width
        left, bottom, right, top = component.halo
        keep &= ~((xs > component.x - left) & (xs < component.x + width + right)
                  & (ys > component.y - bottom) & (ys < component.y + height + top))
    return xs[keep], ys[keep]


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cells of a level's final DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--mix", default=",".join(DEFAULT_MIX), help="masters every cluster must hold")
    parser.add_argument("--share", nargs=2, type=float, default=(0.008, 0.015), metavar=("MIN", "MAX"),
                        help="spares over the level's cells without buffers, ties, taps and fill")
    parser.add_argument("--reach", type=float, default=30.0, help="um, Manhattan")
    parser.add_argument("--exempt", nargs=5, type=float, action="append", default=[],
                        metavar=("X0", "Y0", "X1", "Y1", "REACH"),
                        help="a region in um held to its own reach instead")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--used", nargs="*", default=[],
                        help="spare cells that an ECO took; a used tie cell may drive other inputs too")
    args = parser.parse_args()

    results = []
    name = "spares"

    def report(item, passed, figures):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}_{item} {figures}")

    try:
        masters, site_sizes = read_lefs(args.lef)
        design = read_def(args.def_file, args.prefix)
        name = design.name
        missing = sorted({c.master for c in design.components.values() if c.master not in masters})
        if missing:
            raise InputError(f"masters in no LEF: {' '.join(missing[:5])}")
        mix = [master for master in args.mix.split(",") if master]
        if not mix or any(master not in masters for master in mix):
            raise InputError(f"mix names a master in no LEF: {args.mix}")
    except (InputError, ValueError) as error:
        report("inputs", False, str(error))
        for item in ITEMS[1:]:
            report(item, False, "not run")
        print(f"{results.count(True)} passed, {results.count(False)} failed")
        return 1
    spares = {n: c for n, c in design.components.items() if n.startswith(args.prefix)}
    report("inputs", bool(spares), f"{len(design.components)} components, {len(spares)} named {args.prefix}*")

    # COUNT
    ties = {n: c for n, c in spares.items() if TIE.match(c.master)}
    logic_spares = {n: c for n, c in spares.items() if n not in ties}
    logic = sum(1 for n, c in design.components.items()
                if n not in spares and not masters[c.master].block and not NOT_LOGIC.match(c.master))
    share = len(logic_spares) / logic if logic else 0.0
    report("count", logic > 0 and args.share[0] <= share <= args.share[1],
           f"{100 * share:.2f}% {len(logic_spares)} spares and {len(ties)} tie cells over {logic} cells "
           f"(bounds {100 * args.share[0]:.2f}% to {100 * args.share[1]:.2f}%)")

    # MIX
    clusters = {}
    unassigned = []
    unplaced = []
    for n, c in logic_spares.items():
        match = CLUSTER.match(n[len(args.prefix):])
        if not match:
            unassigned.append(n)
            continue
        if c.x is None:
            unplaced.append(n)
            continue
        clusters.setdefault(int(match.group(1)), {}).setdefault(c.master, []).append(centre(c, masters[c.master]))
    short = {number: [m for m in mix if m not in held] for number, held in clusters.items()}
    short = {number: lacking for number, lacking in short.items() if lacking}
    complete = {number: held for number, held in clusters.items() if number not in short}
    detail = "".join(f"; c{number} lacks {' '.join(lacking)}" for number, lacking in sorted(short.items()))
    if unassigned:
        detail += f"; no cluster in the name of {' '.join(sorted(unassigned)[:5])}"
    if unplaced:
        detail += f"; unplaced {' '.join(sorted(unplaced)[:5])}"
    report("mix", bool(clusters) and not short and not unassigned and not unplaced,
           f"{len(complete)}/{len(clusters)} clusters hold all {len(mix)} types{detail}")

    # REACH
    try:
        xs, ys = sites(design, masters, site_sizes)
    except InputError as error:
        report("reach", False, str(error))
        xs = None
    if xs is not None:
        if not len(xs):
            report("reach", False, "no standard-cell site in the rows")
        elif not complete:
            report("reach", False, f"{len(xs)} sites and no complete cluster")
        else:
            reach = np.full(xs.shape, np.inf)
            for held in complete.values():
                needed = np.zeros(xs.shape)
                for master in mix:
                    points = np.array(held[master])
                    nearest = np.full(xs.shape, np.inf)
                    for px, py in points:
                        nearest = np.minimum(nearest, np.abs(xs - px) + np.abs(ys - py))
                    needed = np.maximum(needed, nearest)
                reach = np.minimum(reach, needed)
            limit = np.full(xs.shape, args.reach)
            rest = np.ones(xs.shape, dtype=bool)
            regions = []
            for x0, y0, x1, y1, own in args.exempt:
                inside = (xs >= x0) & (xs <= x1) & (ys >= y0) & (ys <= y1)
                limit[inside] = own
                rest &= ~inside
                regions.append(f"; {reach[inside].max() if inside.any() else 0:.2f}um over {int(inside.sum())} "
                               f"sites in {x0:g} {y0:g} {x1:g} {y1:g} (limit {own:g}um)")
            over = reach > limit + 1e-9
            worst = int(np.argmax(reach - limit))
            figures = (f"{reach[rest].max() if rest.any() else 0:.2f}um worst reach over {int(rest.sum())} sites "
                       f"(limit {args.reach:g}um){''.join(regions)}")
            if over.any():
                figures += (f"; {int(over.sum())} sites out of reach, worst at {xs[worst]:.3f} {ys[worst]:.3f} "
                            f"({reach[worst]:.2f}um)")
            report("reach", not over.any(), figures)

    # TIES
    def master_of(component):
        return design.components[component].master if component in design.components else None

    def pin_direction(component, pin):
        master = masters.get(master_of(component))
        return master.pins.get(pin, ("",))[0] if master else ""

    untied = []
    clocks = 0
    clocks_low = 0
    inputs = 0
    for n, c in sorted(logic_spares.items()):
        for pin, (direction, use) in masters[c.master].pins.items():
            if direction != "INPUT" or use in ("POWER", "GROUND"):
                continue
            inputs += 1
            net = design.pin_nets.get((n, pin))
            connections = design.nets.get(net, [])
            drivers = [master_of(other) or "PIN" for other, other_pin in connections
                       if other == "PIN" or pin_direction(other, other_pin) in ("OUTPUT", "INOUT", "")]
            tied = len(drivers) == 1 and bool(TIE.match(drivers[0]))
            if use == "CLOCK":
                tied = tied and bool(TIE_LOW.match(drivers[0]))
                clocks += 1
                clocks_low += tied
            if not tied:
                untied.append(f"{n}/{pin}")
    report("ties", inputs > 0 and not untied,
           f"{inputs - len(untied)}/{inputs} spare inputs on a tie net, {clocks_low}/{clocks} clock pins tied low"
           + (f"; untied {' '.join(untied[:5])}" if untied else ""))

    # OUTPUTS
    # A spare's output may have no net or a net of its own. A spare tie cell may drive spare inputs only.
    driving = []
    taken = {}
    outputs = 0
    for n, c in sorted(spares.items()):
        for pin, (direction, use) in masters[c.master].pins.items():
            if direction not in ("OUTPUT", "INOUT") or use in ("POWER", "GROUND"):
                continue
            outputs += 1
            net = design.pin_nets.get((n, pin))
            loads = [(other, other_pin) for other, other_pin in design.nets.get(net, []) if (other, other_pin) != (n, pin)]
            if n in ties:
                loads = [(other, other_pin) for other, other_pin in loads
                         if other == "PIN" or other not in logic_spares]
            if loads and n in args.used:
                taken.setdefault(n, []).extend(loads)
            elif loads:
                driving.append(f"{n}/{pin}->{loads[0][0]}/{loads[0][1]}")
    report("outputs", outputs > 0 and not driving,
           f"{outputs - len(driving)}/{outputs} spare outputs drive nothing outside the spares"
           + (f"; {' '.join(driving[:5])}" if driving else ""))

    # USED
    # Every spare that an ECO names as taken drives logic of the level, and no other does (see outputs).
    unknown = sorted(set(args.used) - set(spares))
    idle = sorted(n for n in set(args.used) & set(spares) if n not in taken)
    listing = "; ".join(f"{n} ({design.components[n].master}) drives {len(loads)} pins: "
                        + " ".join(f"{other}/{other_pin}" for other, other_pin in sorted(loads)[:8])
                        + (" ..." if len(loads) > 8 else "")
                        for n, loads in sorted(taken.items()))
    detail = (f"; named but not in the design: {' '.join(unknown)}" if unknown else "") + \
             (f"; named but driving nothing outside the spares: {' '.join(idle)}" if idle else "")
    report("used", not unknown and not idle,
           f"{len(taken)} spare cells taken by an ECO" + (f": {listing}" if listing else "") + detail)

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
