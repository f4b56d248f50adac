#!/usr/bin/env python3
import argparse
import re
import shlex
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from flat_timing import Verdicts, load  # noqa: E402

# TARGETS (ps)
TILE_INSERTION_MAX = 380.0
TILE_SKEW_MAX = 60.0
BLOCK_SKEW_MAX = 120.0
ROOT_TO_FLOP_MAX = 650.0

TILE_OF = re.compile(r"^(u_tile_\d+)/")


def clock_path_limits(sdc_path):
    """{clock: limit in ps} from set_max_transition -clock_path lines of a constraints file."""
    limits = {}
    text = Path(sdc_path).read_text()
    for line in text.replace("\\\n", " ").splitlines():
        words = line.split("#", 1)[0].strip()
        if not words.startswith("set_max_transition") or "-clock_path" not in words:
            continue
        tokens = shlex.split(words.replace("[", " [ ").replace("]", " ] ").replace("{", " ").replace("}", " "))
        numbers = [token for token in tokens[1:] if re.fullmatch(r"[-+]?\d+(\.\d*)?([eE][-+]?\d+)?", token)]
        clocks = [tokens[at + 1] for at, token in enumerate(tokens[:-1]) if token == "get_clocks"]
        clocks += [tokens[at + 1] for at, token in enumerate(tokens[:-1]) if token == "-clock"]
        if len(numbers) != 1 or not clocks:
            raise ValueError(f"{sdc_path}: cannot read {line.strip()!r}")
        for clock in clocks:
            limits[clock] = min(float(numbers[0]), limits.get(clock, float("inf")))
    return limits


def latencies(facts, verdicts):
    corner = facts.corner
    if not facts.records["flop"] or not facts.records["tile_clock"] or not facts.records["root"]:
        verdicts.judge(False, f"clock arrivals {corner}: {facts.path} holds no flip-flop, tile clock or root arrival")
        return

    root = facts.number(facts.records["root"][0][0], "root arrival")
    tile_pins = {}
    for tile, early, late, *_ in facts.records["tile_clock"]:
        early, late = facts.number(early, "tile clock arrival"), facts.number(late, "tile clock arrival")
        if early is not None and late is not None:
            tile_pins[tile] = (early + late) / 2
    by_tile = defaultdict(list)
    everything = []
    for pin, _, arrival in (record[:3] for record in facts.records["flop"]):
        value = facts.number(arrival, f"arrival at {pin}")
        if value is None:
            continue
        match = TILE_OF.match(pin)
        by_tile[match.group(1) if match else "top"].append((value, pin))
        everything.append((value, pin))
    if not everything or root is None:
        return

    # Tile insertion and skew
    for tile in sorted(tile_pins, key=lambda name: int(name.rsplit("_", 1)[1])):
        flops = by_tile.get(tile)
        if not flops:
            verdicts.judge(False, f"tile clock {corner} {tile}: no flip-flop found")
            continue
        latest, latest_pin = max(flops)
        earliest, earliest_pin = min(flops)
        insertion = latest - tile_pins[tile]
        verdicts.judge(insertion <= TILE_INSERTION_MAX,
                       f"tile insertion {corner} {tile}: {insertion:.1f} ps from the tile clock pin to {latest_pin}"
                       f" (limit {TILE_INSERTION_MAX:.0f}, {len(flops)} flip-flops)")
        skew = latest - earliest
        verdicts.judge(skew <= TILE_SKEW_MAX,
                       f"tile skew {corner} {tile}: {skew:.1f} ps, {earliest_pin} to {latest_pin}"
                       f" (limit {TILE_SKEW_MAX:.0f})")

    # Block skew and root to flop
    latest, latest_pin = max(everything)
    earliest, earliest_pin = min(everything)
    verdicts.judge(latest - earliest <= BLOCK_SKEW_MAX,
                   f"block skew {corner}: {latest - earliest:.1f} ps over {len(everything)} flip-flops,"
                   f" {earliest_pin} to {latest_pin} (limit {BLOCK_SKEW_MAX:.0f})")
    verdicts.judge(latest - root <= ROOT_TO_FLOP_MAX,
                   f"root to flip-flop {corner}: {latest - root:.1f} ps to {latest_pin} (limit {ROOT_TO_FLOP_MAX:.0f})")
    top = by_tile.get("top")
    if top:
        print(f"INFO  clock {corner}: top flip-flops {min(top)[0] - root:.1f} to {max(top)[0] - root:.1f} ps"
              f" from the root, tile clock pins {min(tile_pins.values()) - root:.1f}"
              f" to {max(tile_pins.values()) - root:.1f} ps")


def slews(facts, verdicts):
    label = f"{facts.mode} {facts.corner}"
    if not facts.records["sdc"]:
        verdicts.judge(False, f"clock slew {label}: {facts.path} names no constraints file")
        return
    sdc = Path(facts.records["sdc"][0][0])
    if not sdc.is_file():
        verdicts.judge(False, f"clock slew {label}: {sdc} missing")
        return
    try:
        limits = clock_path_limits(sdc)
    except ValueError as error:
        verdicts.judge(False, f"clock slew {label}: {error}")
        return
    pins = []
    for pin, slew, *clocks in facts.records["clock_slew"]:
        value = facts.number(slew, f"slew at {pin}")
        if value is not None:
            pins.append((value, pin, clocks))
    if not pins:
        verdicts.judge(False, f"clock slew {label}: no clock pins in {facts.path}")
        return
    worst, worst_pin, _ = max(pins)
    if not limits:
        print(f"INFO  clock slew {label}: the constraints set no clock-path slew limit, so none is judged;"
              f" worst of {len(pins)} clock pins {worst:.1f} ps at {worst_pin}")
        return
    for clock, limit in sorted(limits.items()):
        mine = [(value, pin) for value, pin, clocks in pins if clock in clocks]
        if not mine:
            verdicts.judge(False, f"clock slew {label} {clock}: the limit matches no clock pin")
            continue
        over = [(value, pin) for value, pin in mine if value > limit]
        value, pin = max(mine)
        verdicts.judge(not over, f"clock slew {label} {clock}: worst {value:.1f} ps at {pin} over {len(mine)} pins,"
                                 f" {len(over)} over the limit of {limit:.1f} ps")
        for value, pin in sorted(over, reverse=True)[:10]:
            print(f"      {pin} {value:.1f} ps")


def main():
    parser = argparse.ArgumentParser(description="Judges clock insertion, skew and clock-tree slew in the flat "
                                                 "timer's facts.")
    parser.add_argument("facts", nargs="+", help="facts files of flat_timing.tcl, every mode and corner")
    parser.add_argument("--corners", default="SS,TT,FF", help="corners whose arrivals must be judged")
    parser.add_argument("--mode", default="func", help="the mode whose clock arrivals are judged")
    args = parser.parse_args()

    verdicts = Verdicts()
    sessions = load(args.facts, verdicts)
    for corner in args.corners.split(","):
        facts = sessions.get((args.mode, corner))
        if facts is None:
            verdicts.judge(False, f"clock arrivals {corner}: no {args.mode} facts at this corner")
            continue
        latencies(facts, verdicts)
    for key in sorted(sessions):
        slews(sessions[key], verdicts)
    return verdicts.close()


if __name__ == "__main__":
    sys.exit(main())
