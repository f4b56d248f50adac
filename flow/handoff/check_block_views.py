#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(REPOSITORY / "scripts"))

from check_views import KINDS, TOLERANCE_PS, is_timed, pin_figures  # noqa: E402
from flat_timing import Facts, Verdicts, parasitics  # noqa: E402

# Ports that must have a figure on both sides in the functional mode. Scan and test controls are held by
# case analysis or unused in it and are only listed.
TIMED_PORTS = ["reg_*", "sync_in", "core_rst_n", "dac_*"]

# The resets' paths are bounded by set_max_delay -ignore_clock_latency, an exception with -to that the
# model's writer leaves out, so their setup arcs are also reported apart.
EXCEPTED_PORTS = ["core_rst_n", "reg_rst_n"]


# COMPARISON
# Both sessions time the block under the same constraints, one flat and one with the block's model in a
# netlist of its own ports, so any difference between the required or arrival times at a port is the
# model's error on the paths through it. The tile's bar of 10 ps is given for reference only: no bar is set
# for the block, so a difference is reported and fails nothing. A port that one side times and the other
# does not, or a session that can't be read, fails.
def compare(flat, model, verdicts, timed, excepted):
    label = f"block views {flat.mode} {flat.corner}"
    flat_found, flat_constants, _ = pin_figures(flat)
    model_found, model_constants, _ = pin_figures(model)
    results = defaultdict(list)
    missing, untimed = [], set()
    for key in sorted(set(flat_found) | set(model_found)):
        _, port, kind, rf = key
        if key in flat_found and key in model_found:
            (flat_time, _), (model_time, _) = flat_found[key], model_found[key]
            results[kind].append((abs(model_time - flat_time), model_time, flat_time, port, rf))
        elif not is_timed(port, timed):
            untimed.add(port)
        elif key in flat_found:
            missing.append(f"{port} {kind} {rf}: the flat block times it, the model has no arc")
        else:
            missing.append(f"{port} {kind} {rf}: the model gives an arc, the flat block no path")

    worst = {}
    for kind in KINDS:
        rows = results.get(kind, [])
        if not rows:
            verdicts.judge(False, f"{label} {kind}: no arc compared")
            continue
        difference, model_time, flat_time, port, rf = max(rows)
        over = sum(1 for row in rows if row[0] > TOLERANCE_PS)
        worst[kind] = (difference, port, rf)
        what = "required" if kind in ("setup", "hold") else "arrival"
        print(f"INFO  {label} {kind}: {len(rows)} arcs, worst {difference:.1f} ps at {port} {rf}: {what}"
              f" {model_time:.1f} ps with the model, {flat_time:.1f} ps flat; {over} beyond {TOLERANCE_PS:.0f} ps")
        others = [row for row in rows if not is_timed(row[3], excepted)]
        if others and len(others) < len(rows):
            difference, model_time, flat_time, port, rf = max(others)
            print(f"INFO  {label} {kind} without {', '.join(excepted)}: worst {difference:.1f} ps at {port} {rf}:"
                  f" {what} {model_time:.1f} ps with the model, {flat_time:.1f} ps flat")
    for line in missing[:20]:
        verdicts.judge(False, f"{label} {line}")
    if len(missing) > 20:
        verdicts.judge(False, f"{label}: {len(missing) - 20} more arcs without a figure on one side")
    if not missing and len(worst) == len(KINDS):
        verdicts.judge(True, f"{label}: every timed port has a figure on both sides")
    if untimed:
        print(f"INFO  {label}: not timed in this mode, so not compared: {', '.join(sorted(untimed))}")
    constants = sorted({port for _, port in flat_constants | model_constants})
    if constants:
        print(f"INFO  {label}: held constant, so not compared: {', '.join(constants)}")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Compares the block's timing with its models against flat "
                                                 "timing, at every port of the block.")
    parser.add_argument("facts", nargs="+", help="facts files of block_ports.tcl: a flat session and a session "
                                                 "with the model at each corner")
    parser.add_argument("--expect", action="append", metavar="CORNER", help="corners that must be compared "
                                                                            "(default SS, TT and FF)")
    parser.add_argument("--timed", action="append", help="ports that must have a figure on both sides (patterns)")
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
    for path in options.facts:
        facts = Facts(path)
        verdicts.errors(facts)
        if facts.records["session"] and not facts.errors:
            (model if facts.records["model"] else flat)[facts.corner] = facts
    table = {}
    for corner in options.expect or ["SS", "TT", "FF"]:
        if corner not in flat or corner not in model:
            verdicts.judge(False, f"block views {corner}: no {'flat' if corner not in flat else 'model'} session")
            continue
        table[corner] = compare(flat[corner], model[corner], verdicts, options.timed or TIMED_PORTS, EXCEPTED_PORTS)

    if table:
        print("INFO  worst |model - flat| in ps, by corner")
        print(f"INFO  {'corner':<8}" + "".join(f"{kind:>22}" for kind in KINDS))
        for corner, worst in table.items():
            cells = [f"{worst[kind][0]:.1f} {worst[kind][1]}" if kind in worst else "-" for kind in KINDS]
            print(f"INFO  {corner:<8}" + "".join(f"{cell:>22}" for cell in cells))
    return verdicts.close()


if __name__ == "__main__":
    sys.exit(main())
