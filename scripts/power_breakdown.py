#!/usr/bin/env python3
"""Breaks a level's sign-off power down by class, unit, threshold, drive and clock gate, and gives its
leakage at FF and its endpoints' slack by unit, as reStructuredText tables."""

import argparse
import json
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MASTER = re.compile(r"^(?P<base>[A-Za-z0-9]+?)(?:x(?P<drive>[0-9p]+f?))?_ASAP7_75t_(?P<vt>SL|L|R)$")

# UNITS
# Registers are grouped by name; other cells take the unit of the first register that they feed.
UNITS = {
    "tile": [
        (r"^g_lane\[(\d)\]\.u_lane\.g_tone", "lane {0} tone registers"),
        (r"^g_lane\[(\d)\]\.u_lane\.(partial_|product|signed_amplitude|magnitude)", "lane {0} amplitude multiplier"),
        (r"^g_lane\[(\d)\]\.u_lane\.", "lane {0} evaluator"),
        (r"^(west_|east_|beat_|local_sum|tile_number|lane_rst_n|scan_lockup)", "chain"),
    ],
    "top": [
        (r"^u_scheduler\.u_queue\.u_memory\.u_macro$", "segment queue SRAM"),
        (r"^u_scheduler\.u_refresh\.u_memory\.u_macro$", "tone mirror SRAM"),
        (r"^u_scheduler\.u_table\.u_memory\.u_macro$", "efficiency table SRAM"),
        (r"^u_scheduler\.u_(\w+)\.", "scheduler, {0}"),
        (r"^u_output_stage\.", "output stage"),
        (r"^u_reg_file\.", "register file"),
        (r"^u_reg_port\.", "register port"),
        (r"^(return_|u_tile_)", "chain return"),
        (r"^(u_core_reset_sync|u_reg_reset_sync|core_reset|reg_reset|tile_rst_n)", "resets"),
    ],
}


class InputError(Exception):
    pass


def unit_of(name, rules):
    for pattern, label in rules:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


def read_instances(path):
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields")
            rows.append((fields[0], fields[1], *(float(value) for value in fields[2:])))
    if not rows:
        raise InputError(f"{path}: no instance")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_netlist(path):
    """Instances with their cell and pin connections, from a flat structural netlist."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    statement = re.compile(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for chunk in body.split(";\n"):
        chunk = chunk.strip()
        if not chunk or chunk.startswith(("wire", "input", "output", "assign", "endmodule", "inout")):
            continue
        match = statement.match(chunk + ";")
        if not match:
            continue
        cell, name, pins = match.groups()
        name = name.strip().lstrip("\\").replace("\\", "")
        instances[name] = (cell, {pin: net.strip().lstrip("\\").replace("\\", "")
                                  for pin, net in connection.findall(pins)})
    if not instances:
        raise InputError(f"{path}: no instance")
    return instances


def drive_of(cell):
    match = MASTER.match(cell)
    if not match:
        return "macro" if not PHYSICAL.match(cell) else "physical", "-"
    return match.group("drive") or "-", match.group("vt")


def table(title, header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(item).ljust(w) for item, w in zip(row, widths)) for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(UNITS), required=True)
    parser.add_argument("--run", type=Path, required=True, help="the level's sign-off run folder")
    parser.add_argument("--netlist", type=Path, required=True, help="the routed netlist of the same layout")
    parser.add_argument("--facts", type=Path, required=True, help="power_facts.tcl's output for the same layout")
    parser.add_argument("--tile-run", type=Path, help="at the top: the tile's sign-off run, whose power each copy counts with")
    args = parser.parse_args()

    try:
        report = json.loads((args.run / "report.json").read_text())
        figures = report["figures"]
        rows = read_instances(args.run / "power" / "instances.tsv")
        activity = read_activity(args.run / "activity" / "activity.tcl")
        netlist = read_netlist(args.netlist)
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"FAIL power_breakdown unreadable {error}")
        return 1

    out = []
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [key for key in keys if key not in figures]
    if missing:
        print(f"FAIL power_breakdown unreadable {args.run}/report.json lacks {', '.join(missing)}")
        return 1
    out.append(table("Sign-off power by class (TT, workload window)", ["figure", "mW"],
                     [[key.replace("_mw", ""), f"{figures[key]:.3f}"] for key in keys]))

    # NET GRAPH
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if not net or net.startswith("1'b"):
                continue
            if pin in OUTPUT_PINS or pin.endswith(("_out", "_out[0]")):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # UNITS
    rules = UNITS[args.level]
    unit = {}
    queue = deque()
    for name, (cell, pins) in netlist.items():
        label = None
        if name.startswith("spare_"):
            label = "spare cells"
        elif REGISTER.match(cell) or not MASTER.match(cell):
            label = unit_of(name, rules) or "other registers"
        if label:
            unit[name] = label
            queue.append(name)
    clock_cells = set()
    for name, (cell, pins) in netlist.items():
        if name.startswith(("clkbuf", "clock_")) or GATE.match(cell):
            clock_cells.add(name)
            unit[name] = "clock tree and gates"
    while queue:
        name = queue.popleft()
        cell, pins = netlist[name]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or net not in drivers:
                continue
            driver = drivers[net][0]
            if driver not in unit and not PHYSICAL.match(netlist[driver][0]):
                unit[driver] = unit[name]
                queue.append(driver)
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, total in rows:
        if PHYSICAL.match(cell):
            continue
        entry = by_unit[unit.get(name, "ports and unassigned")]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    measured = sum(entry[4] for entry in by_unit.values())
    if args.tile_run:
        try:
            tile_mw = json.loads((args.tile_run / "report.json").read_text())["figures"]["power_mw"]
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL power_breakdown unreadable {args.tile_run}/report.json: {error}")
            return 1
        copies = sum(1 for name, cell, *_ in rows if cell == "yushan_tile")
        by_unit[f"{copies} tiles, each at its own run's {tile_mw:.3f} mW"] = [copies, 0.0, 0.0, 0.0, copies * tile_mw / 1e3]
        rest = figures["power_mw"] / 1e3 - measured - copies * tile_mw / 1e3
        by_unit["SRAM power assumed by the limits"] = [0, 0.0, 0.0, 0.0, rest]
        measured = figures["power_mw"] / 1e3
    out.append(table("Power by unit (cells other than registers take the unit of the first register they feed)",
                     ["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"],
                     [[key, v[0], mw(v[1]), mw(v[2]), mw(v[3]), mw(v[4]), f"{100 * v[4] / measured:.1f}%"]
                      for key, v in sorted(by_unit.items(), key=lambda item: -item[1][4])]))

    # THRESHOLD AND DRIVE
    leakage_ff = {}
    leakage_ss = {}
    endpoints = []
    for line in args.facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "leakage" and len(fields) == 5:
            leakage_ff[fields[1]] = float(fields[3])
            leakage_ss[fields[1]] = float(fields[4])
        elif fields[0] == "endpoint" and len(fields) == 4:
            endpoints.append((fields[1], fields[2], fields[3]))
        else:
            print(f"FAIL power_breakdown unreadable {args.facts}: '{line[:80]}'")
            return 1
    if not leakage_ff or not endpoints:
        print(f"FAIL power_breakdown unreadable {args.facts} has no leakage or no endpoint")
        return 1
    by_vt = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_drive = defaultdict(lambda: [0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, total in rows:
        if PHYSICAL.match(cell):
            continue
        drive, vt = drive_of(cell)
        entry = by_vt[vt]
        entry[0] += 1
        entry[1] += leakage
        entry[2] += leakage_ff.get(name, 0.0)
        entry[3] += leakage_ss.get(name, 0.0)
        entry[4] += total
        entry = by_drive[drive]
        entry[0] += 1
        entry[1] += leakage
        entry[2] += total
    cells = sum(v[0] for v in by_vt.values())
    out.append(table("Cells, leakage and power by threshold (leakage at TT from sign-off, at FF and SS from the "
                     "own session)",
                     ["threshold", "cells", "share", "leakage TT uW", "leakage FF uW", "leakage SS uW", "total mW"],
                     [[key, v[0], f"{100 * v[0] / cells:.1f}%", f"{v[1] * 1e6:.2f}", f"{v[2] * 1e6:.2f}",
                       f"{v[3] * 1e6:.2f}", mw(v[4])] for key, v in sorted(by_vt.items())]))
    out.append(table("Cells and power by drive strength", ["drive", "cells", "leakage TT uW", "total mW"],
                     [[key, v[0], f"{v[1] * 1e6:.2f}", mw(v[2])]
                      for key, v in sorted(by_drive.items(), key=lambda item: -item[1][2])]))
    out.append(f"Leakage in the own session on the same netlist: {sum(leakage_ff.values()) * 1e3:.3f} mW at FF "
               f"(0.77 V, 0 C), {sum(leakage_ss.values()) * 1e3:.3f} mW at SS (0.63 V, 100 C); sign-off's at TT "
               f"(0.7 V, 25 C) is {figures['leakage_power_mw']:.3f} mW.\n")

    # CLOCK GATES
    # The clock port's toggle rate, or the fastest register clock pin where the port has no entry.
    clock = activity.get("core_clk", (0.0, 0.0))[0] or \
        max((density for pin, (density, duty) in activity.items() if pin.endswith(".CLK")), default=0.0)
    gate_of = {}

    def gate_behind(net, depth=0):
        if net in gate_of:
            return gate_of[net]
        driver = drivers.get(net)
        result = None
        if driver and depth < 40:
            name, pin = driver
            cell = netlist[name][0]
            if GATE.match(cell):
                result = name
            elif BUFFER.match(cell) or cell.startswith("INV"):
                inputs = [n for p, n in netlist[name][1].items() if p not in OUTPUT_PINS]
                result = gate_behind(inputs[0], depth + 1) if inputs else None
        gate_of[net] = result
        return result

    gated = defaultdict(list)
    free = []
    for name, (cell, pins) in netlist.items():
        if not REGISTER.match(cell) or "CLK" not in pins:
            continue
        gate = gate_behind(pins["CLK"])
        if gate:
            gated[gate].append(name)
        else:
            free.append(name)
    flops = sum(len(v) for v in gated.values()) + len(free)
    opens = []
    for gate, members in gated.items():
        density = activity.get(f"{gate}.GCLK", (None, None))[0]
        opens.append((gate, len(members), None if density is None or not clock else density / clock))
    known = [share for _, _, share in opens if share is not None]
    out.append(f"Registers behind clock gates: {flops - len(free)} of {flops} "
               f"({100 * (flops - len(free)) / max(flops, 1):.1f}%), on {len(gated)} gates. "
               f"Gates open in {min(known) * 100 if known else 0:.1f}% to {max(known) * 100 if known else 0:.1f}% "
               f"of the cycles (mean {100 * sum(known) / max(len(known), 1):.1f}%), from the toggle rate of the "
               f"gated clock against core_clk; {len(opens) - len(known)} gates have no activity entry.\n")
    by_group = defaultdict(lambda: [0, 0, 0.0])
    for gate, count, share in opens:
        group = unit_of(gate.split(".u_icg")[0] + ".", rules) or re.sub(r"\d+", "N", gate)
        entry = by_group[group]
        entry[0] += 1
        entry[1] += count
        entry[2] += (share or 0.0)
    out.append(table("Clock gates by unit", ["unit", "gates", "registers", "mean open"],
                     [[key, v[0], v[1], f"{100 * v[2] / v[0]:.1f}%"] for key, v in sorted(by_group.items())]))
    quiet = [name for name in free
             if activity.get(f"{name}.QN", activity.get(f"{name}.Q", (0.0, 0.0)))[0] < 0.02 * clock]
    power_of = {row[0]: row for row in rows}
    quiet_power = sum(power_of[name][2] for name in quiet if name in power_of)
    out.append(f"Free-running registers whose output toggles in under 2% of the cycles: {len(quiet)} of "
               f"{len(free)}, with {quiet_power * 1e3:.3f} mW of internal power, most of it their clock pins.\n")

    # SLACK BY UNIT
    edges = [-1e9, 0, 10, 20, 30, 50, 100, 200, 1e9]
    names = ["<0", "0-10", "10-20", "20-30", "30-50", "50-100", "100-200", ">200"]
    for side, column in (("setup (worst over SS and FF)", 1), ("hold (worst over SS and FF)", 2)):
        counts = defaultdict(lambda: [0] * len(names))
        for pin, setup, hold in endpoints:
            value = (setup, hold)[column - 1]
            try:
                slack = float(value)
            except ValueError:
                continue
            if abs(slack) > 1e6:
                continue
            owner = pin.rsplit("/", 1)[0]
            label = unit.get(owner, "ports" if "/" not in pin else "other")
            for index in range(len(names)):
                if edges[index] <= slack < edges[index + 1]:
                    counts[label][index] += 1
                    break
        out.append(table(f"Endpoints by {side} slack, ps", ["unit"] + names,
                         [[key] + value for key, value in sorted(counts.items())]))
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
