#!/usr/bin/env python3
import argparse
import fnmatch
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from flat_timing import Facts, Verdicts  # noqa: E402

TOLERANCE_PS = 10.0

# Ports that must have a figure on both sides in each mode. Others (the strapped index, scan and test controls
# held by case analysis, and the ports of the other mode) are listed.
DEFAULT_TIMED = ["func=chain_*", "func=core_rst_n", "shift=scan_in*", "shift=scan_out*"]


# FIGURES AT THE TILE PINS
# Both sessions time the same top, with the same constraints, parasitics, derates and clock tree, one with the
# tiles' netlists and parasitics (flat) and one with the tile's model, as the top times it. At each tile pin
# they give the required time of the setup and hold checks that the pin reaches, and the early and late
# arrival at each output, all from the same clock edge at the block's root. Any difference between the two
# is the model's error on every path through that pin. The flat session reads a pin at the first cell
# inside the tile, since a hierarchical pin has no timing node, and the model session at the pin itself, so
# the wire between the two is counted on one side only. The tile's flow places its port buffers at the pins.
KINDS = ("setup", "hold", "clock to output max", "clock to output min")


def pin_figures(facts):
    """{(tile, port, kind, rf): (time, leaf pin)}, the worst over the leaf pins of a port; constants."""
    found = {}
    worse = {"setup": min, "hold": max, "clock to output max": max, "clock to output min": min}

    def keep(key, time, pin):
        if time is None:
            return
        kind = key[2]
        if key not in found or worse[kind](time, found[key][0]) != found[key][0]:
            found[key] = (time, pin)

    for record in facts.records["in"]:
        tile, port, rf, check, required, _, pin = record[:7]
        time = facts.number(required, "required time")
        if time == 0.0:
            continue
        launch = f"{rf} from {record[7]}" if len(record) > 7 else rf
        keep((tile, port, check, launch), time, pin)
    for tile, port, rf, side, edge, arrival, _, pin in (record[:8] for record in facts.records["out"]):
        keep((tile, port, f"clock to output {side}", f"{rf} from {edge}"), facts.number(arrival, "arrival"), pin)
    constants = {(record[0], record[1]) for record in facts.records["constant"]}
    clocks = {record[0]: (facts.number(record[1], "clock arrival"), facts.number(record[2], "clock arrival"))
              for record in facts.records["tile_clock"]}
    return found, constants, clocks


def compare(flat, model, verdicts, timed):
    label = f"views {flat.mode} {flat.corner}"
    flat_found, flat_constants, flat_clocks = pin_figures(flat)
    model_found, model_constants, model_clocks = pin_figures(model)
    if not flat_clocks or not model_clocks:
        verdicts.judge(False, f"{label}: no tile clock records in {flat.path if not flat_clocks else model.path}")
        return
    print(f"INFO  {label}: model {model.records['model'][0][0]}")
    results = defaultdict(list)
    missing = []
    untimed = set()
    for key in sorted(set(flat_found) | set(model_found)):
        tile, port, kind, rf = key
        if key in flat_found and key in model_found:
            (flat_time, pin), (model_time, _) = flat_found[key], model_found[key]
            results[kind].append((abs(model_time - flat_time), model_time, flat_time, tile, port, rf, pin))
        elif not is_timed(port, timed):
            untimed.add(port)
        elif key in flat_found:
            missing.append(f"{tile} {port} {kind} {rf}: the flat session times it, the model has no arc")
        else:
            missing.append(f"{tile} {port} {kind} {rf}: the model gives an arc, the flat session no path")
    for kind in KINDS:
        rows = results.get(kind, [])
        if not rows:
            verdicts.judge(False, f"{label} {kind}: no arc compared")
            continue
        over = sorted((row for row in rows if row[0] > TOLERANCE_PS), reverse=True)
        difference, model_time, flat_time, tile, port, rf, pin = max(rows)
        what = "required" if kind in ("setup", "hold") else "arrival"
        verdicts.judge(not over, f"{label} {kind}: {len(rows)} arcs, {len(over)} beyond {TOLERANCE_PS:.0f} ps;"
                                 f" worst {difference:.1f} ps at {tile} {port} {rf}: {what} {model_time:.1f} ps"
                                 f" with the model, {flat_time:.1f} ps flat (at {pin})")
        for difference, model_time, flat_time, tile, port, rf, pin in over[:10]:
            print(f"      {tile} {port} {rf}: model {model_time:.1f} ps, flat {flat_time:.1f} ps,"
                  f" {difference:.1f} apart")
    # A timed port must be compared in every tile where it is not held constant.
    compared = {(row[3], pattern) for rows in results.values() for row in rows for pattern in timed
                if fnmatch.fnmatchcase(row[4], pattern)}
    held = {(tile, pattern) for tile, port in flat_constants | model_constants for pattern in timed
            if fnmatch.fnmatchcase(port, pattern)}
    for tile in sorted(flat_clocks):
        for pattern in timed:
            if (tile, pattern) not in compared and (tile, pattern) not in held:
                missing.append(f"{tile} {pattern}: no arc compared on either side")
    for line in missing[:20]:
        verdicts.judge(False, f"{label} {line}")
    if len(missing) > 20:
        verdicts.judge(False, f"{label}: {len(missing) - 20} more arcs without a figure on one side")
    both = sorted(set(flat_clocks) & set(model_clocks))
    if both:
        gap, tile = max((abs(model_clocks[tile][1] - flat_clocks[tile][1]), tile) for tile in both)
        print(f"INFO  {label}: the late clock arrival at the tile's clock pin differs by at most {gap:.1f} ps"
              f" ({tile}), the model's pin against the first clock buffer inside")
    if untimed:
        print(f"INFO  {label}: not timed in this mode, so not compared: {', '.join(sorted(untimed))}")
    constants = sorted(f"{tile} {port}" for tile, port in flat_constants | model_constants)
    if constants:
        more = f" and {len(constants) - 12} more" if len(constants) > 12 else ""
        print(f"INFO  {label}: held constant in the block, so not compared: {', '.join(constants[:12])}{more}")


def is_timed(port, patterns):
    return any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description="Compares the top's timing with the tile's models against flat "
                                                 "timing, at every tile pin.")
    parser.add_argument("facts", nargs="+", help="facts files of flat_timing.tcl: flat sessions and sessions with "
                                                 "the tile's model, one of each for every mode and corner")
    parser.add_argument("--expect", action="append", metavar="MODE:CORNER",
                        help="a session pair that must be compared (default: both modes at SS, TT and FF)")
    parser.add_argument("--timed", action="append", metavar="MODE=PATTERN",
                        help="ports that must have a figure on both sides in a mode")
    args = parser.parse_args()

    verdicts = Verdicts()
    flat, model = {}, {}
    for path in args.facts:
        facts = Facts(path)
        verdicts.errors(facts)
        if facts.records["session"]:
            (model if facts.records["model"] else flat)[(facts.mode, facts.corner)] = facts
    timed = defaultdict(list)
    for item in args.timed or DEFAULT_TIMED:
        mode, pattern = item.split("=", 1)
        timed[mode].append(pattern)
    expected = args.expect or [f"{mode}:{corner}" for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]
    for item in expected:
        key = tuple(item.split(":"))
        if key not in flat or key not in model:
            side = "flat" if key not in flat else "model"
            verdicts.judge(False, f"views {key[0]} {key[1]}: no {side} session")
            continue
        compare(flat[key], model[key], verdicts, timed[key[0]])
    return verdicts.close()


if __name__ == "__main__":
    sys.exit(main())
