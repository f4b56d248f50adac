#!/usr/bin/env python3
import argparse
import fnmatch
import sys
from collections import defaultdict
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(REPOSITORY / "scripts"))

from check_views import KINDS, TOLERANCE_PS, pin_figures  # noqa: E402
from flat_timing import Facts, Verdicts, parasitics  # noqa: E402

THROUGH_KINDS = ("input to output max", "input to output min")

# Ports that a mode does not time, so that the model's arcs at them have no flat figure there. The
# functional mode holds scan_en at 0, so no register takes a scan input.
UNTIMED = {"func": ["scan_in*"], "shift": []}


def through_figures(facts):
    """{(input, input rf, output, output rf, kind): delay}, from the paths that an input launches."""
    found = {}
    for _, source, source_rf, port, rf, side, delay in (record[:7] for record in facts.records["through"]):
        time = facts.number(delay, "delay")
        if time is not None:
            found[(f"{source} to {port}", f"{source_rf} to {rf}", f"input to output {side}")] = time
    return found


# COMPARISON
# Both sessions time the block under the same constraints, one flat and one with the block's model in a
# netlist of its own ports, so any difference between the required or arrival times at a port, or the
# delay from an input to an output, is the model's error on the paths through it. It is held to the
# tile's bar. A figure that one side has and the other lacks, at a port that the mode times, fails.
def compare(flat, model, verdicts, compared):
    label = f"block views {flat.mode} {flat.corner}"
    flat_found, flat_constants, _ = pin_figures(flat)
    model_found, model_constants, _ = pin_figures(model)
    rows = defaultdict(list)
    missing, untimed = [], set()
    untimed_patterns = UNTIMED.get(flat.mode, [])

    def take(key_flat, key_model, kind, port, what, ports):
        if key_flat in flat_found and key_model in model_found:
            flat_time, model_time = flat_found[key_flat], model_found[key_model]
            rows[kind].append((abs(model_time - flat_time), model_time, flat_time, port, what))
            compared.update(ports)
        elif any(fnmatch.fnmatchcase(name, pattern) for name in ports for pattern in untimed_patterns):
            untimed.update(ports)
        else:
            side = "the flat block times it, the model has no arc" if key_flat in flat_found else \
                "the model gives an arc, the flat block no path"
            missing.append(f"{port} {kind} {what}: {side}")

    flat_found = {key: time for key, (time, _) in flat_found.items()}
    model_found = {key: time for key, (time, _) in model_found.items()}
    for key in sorted(set(flat_found) | set(model_found)):
        _, port, kind, rf = key
        take(key, key, kind, port, rf, [port])
    flat_found, model_found = through_figures(flat), through_figures(model)
    for key in sorted(set(flat_found) | set(model_found)):
        ports, rf, kind = key
        take(key, key, kind, ports, rf, ports.split(" to "))

    worst = {}
    for kind in KINDS + THROUGH_KINDS:
        found = rows.get(kind, [])
        if not found:
            if kind in KINDS:
                verdicts.judge(False, f"{label} {kind}: no arc compared")
            continue
        over = sorted((row for row in found if row[0] > TOLERANCE_PS), reverse=True)
        difference, model_time, flat_time, port, what = max(found)
        worst[kind] = (difference, port, what)
        figure = "delay" if kind in THROUGH_KINDS else "required" if kind in ("setup", "hold") else "arrival"
        verdicts.judge(not over, f"{label} {kind}: {len(found)} arcs, {len(over)} beyond {TOLERANCE_PS:.0f} ps; "
                                 f"worst {difference:.1f} ps at {port} {what}: {figure} {model_time:.1f} ps with "
                                 f"the model, {flat_time:.1f} ps flat")
        for difference, model_time, flat_time, port, what in over[1:10]:
            print(f"INFO  {label} {kind}: {difference:.1f} ps at {port} {what}: {figure} {model_time:.1f} ps with "
                  f"the model, {flat_time:.1f} ps flat")
    for line in missing[:20]:
        verdicts.judge(False, f"{label} {line}")
    if len(missing) > 20:
        verdicts.judge(False, f"{label}: {len(missing) - 20} more figures on one side only")
    if untimed:
        print(f"INFO  {label}: not timed in this mode, so not compared: {', '.join(sorted(untimed))}")
    constants = {port for _, port in flat_constants | model_constants}
    if constants:
        print(f"INFO  {label}: held constant, so not compared: {', '.join(sorted(constants))}")
    return worst, constants


def main():
    parser = argparse.ArgumentParser(description="Compares the block's timing with its models against flat "
                                                 "timing, at every port of the block, in each mode.")
    parser.add_argument("facts", nargs="+", help="port records of block_ports.tcl: a flat session and a session "
                                                 "with the model for each mode and corner")
    parser.add_argument("--expect", action="append", metavar="CORNER", help="corners that must be compared "
                                                                            "(default SS, TT and FF)")
    parser.add_argument("--mode", action="append", help="modes that must be compared (default func and shift)")
    parser.add_argument("--flat-facts", action="append", default=[],
                        help="facts of scripts/flat_timing.tcl from a flat session, whose parasitics must cover the block")
    options = parser.parse_args()

    verdicts = Verdicts()
    for path in options.flat_facts:
        facts = Facts(path)
        verdicts.errors(facts)
        if facts.records["session"]:
            parasitics(facts, verdicts)
    flat, model = {}, {}
    ports = set()
    for path in options.facts:
        facts = Facts(path)
        verdicts.errors(facts)
        if facts.records["session"] and not facts.errors:
            (model if facts.records["model"] else flat)[(facts.mode, facts.corner)] = facts
            ports.update(record[1] for record in facts.records["port"])

    table, compared, constant_everywhere = {}, set(), None
    for mode in options.mode or ["func", "shift"]:
        for corner in options.expect or ["SS", "TT", "FF"]:
            key = (mode, corner)
            if key not in flat or key not in model:
                verdicts.judge(False, f"block views {mode} {corner}: no {'flat' if key not in flat else 'model'} session")
                continue
            table[key], constants = compare(flat[key], model[key], verdicts, compared)
            constant_everywhere = constants if constant_everywhere is None else constant_everywhere & constants

    # Every port that is not held constant in every mode must have been compared somewhere.
    if not ports:
        verdicts.judge(False, "block views: no port list in the sessions")
    else:
        nowhere = sorted(ports - compared - (constant_everywhere or set()))
        verdicts.judge(not nowhere, f"block views: {len(ports)} ports, {len(compared & ports)} compared in some mode"
                                    + (f", compared nowhere: {', '.join(nowhere)}" if nowhere else ""))
        if constant_everywhere:
            print(f"INFO  block views: held constant in every mode: {', '.join(sorted(constant_everywhere))}")

    if table:
        kinds = KINDS + THROUGH_KINDS
        print("INFO  worst |model - flat| in ps, by mode and corner")
        print(f"INFO  {'session':<10}" + "".join(f"{kind:>22}" for kind in kinds))
        for (mode, corner), worst in table.items():
            cells = [f"{worst[kind][0]:.1f} {worst[kind][1].split(' to ')[0]}" if kind in worst else "-"
                     for kind in kinds]
            print(f"INFO  {mode + ' ' + corner:<10}" + "".join(f"{cell:>22}" for cell in cells))
    return verdicts.close()


if __name__ == "__main__":
    sys.exit(main())
