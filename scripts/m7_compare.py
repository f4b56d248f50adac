#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from flat_timing import Facts, Verdicts  # noqa: E402

# VICTIM FACTS
# Each record kind of m7_victims.tcl with its least number of fields after the kind.
FIELDS = {"session": 2, "endpoint": 3, "endpoints": 2, "victim": 11, "victim_unknown": 2, "victim_error": 2,
          "victim_path": 5, "end": 0}
TILE_OF = re.compile(r"^(u_tile_\d+)/")


class Victims:
    def __init__(self, path):
        self.path = Path(path)
        self.records = {kind: [] for kind in FIELDS}
        self.errors = []
        if not self.path.is_file():
            self.errors.append(f"{self.path}: missing")
            return
        for number, line in enumerate(self.path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] not in FIELDS or len(fields) - 1 < FIELDS[fields[0]]:
                self.errors.append(f"{self.path}:{number}: unparsed line: {line[:120]}")
                continue
            self.records[fields[0]].append(fields[1:])
        if len(self.records["end"]) != 1:
            self.errors.append(f"{self.path}: cut short (no end line)")

    def endpoints(self, check):
        slacks = {}
        for kind, pin, slack in (record[:3] for record in self.records["endpoint"]):
            if kind == check:
                try:
                    slacks[pin] = float(slack)
                except ValueError:
                    self.errors.append(f"{self.path}: slack of {pin} is not a number: {slack!r}")
        return slacks

    def victims(self):
        return {record[0]: record for record in self.records["victim"]}

    def paths(self, side):
        return {record[0]: record[2:5] for record in self.records["victim_path"] if record[1] == side}


class Session:
    """One flat session: the project's facts and the victims' facts beside them."""

    def __init__(self, folder, verdicts, label):
        self.folder = Path(folder)
        self.label = label
        self.facts = Facts(self.folder / "facts.tsv")
        self.m7 = Victims(self.folder / "m7.tsv")
        for error in self.facts.errors + self.m7.errors:
            verdicts.judge(False, f"{label}: {error}")
        self.ok = not self.facts.errors and not self.m7.errors

    def worst(self, check):
        for record in self.facts.records["worst"]:
            if record[0] == check:
                return record[1:4]
        return None

    def pairs(self, check):
        return {(record[1], record[2]): record[3:6] for record in self.facts.records["pair"] if record[0] == check}

    def count(self, kind, check):
        for record in self.facts.records[kind]:
            if record[0] == check:
                return record[1]
        return "?"


def annotation(session, verdicts):
    records = session.facts.records
    label = f"parasitics {session.facts.mode} {session.facts.corner} {session.label}"
    if not records["unannotated"]:
        verdicts.judge(False, f"{label}: no annotation record")
        return
    listed, loaded = records["unannotated"][0][:2]
    unknown = records["unannotated_unknown"]
    verdicts.judge(loaded == "0" and not unknown,
                   f"{label}: {loaded} loaded drivers without parasitics, {len(unknown)} unknown"
                   f" ({listed} drivers listed by the timer)")


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


# EXTRACTION
def same_spef(first, second):
    """True when the two files differ at most in their *DATE line."""
    with open(first) as one, open(second) as other:
        for line, twin in zip(one, other):
            if line != twin and not (line.startswith("*DATE") and twin.startswith("*DATE")):
                return False
        return one.readline() == "" and other.readline() == ""


def extraction(options, verdicts):
    for path in (options.extract, options.baseline, options.tracks, options.victims):
        if not Path(path).is_file():
            verdicts.judge(False, f"extraction: {path} missing")
            return None
    verdicts.judge(same_spef(options.extract, options.baseline),
                   f"extraction: the baseline {options.baseline} is the flow's extraction {options.extract}"
                   f" apart from the date")
    with open(options.tracks) as stream:
        tracks = list(csv.DictReader(stream, delimiter="\t"))
    with open(options.victims) as stream:
        victims = list(csv.DictReader(stream, delimiter="\t"))
    coupled = {row["net"] for row in victims}
    total = sum(float(row["coupling_ff"]) for row in victims)
    verdicts.judge(bool(tracks) and bool(victims),
                   f"extraction: {len(tracks)} reserved M7 wires drawn and extracted, {len(coupled)} block nets"
                   f" couple to them with {total:.1f} fF in all")
    return {row["net"]: row for row in victims}


# SLACK
def judge_slack(verdicts, label, base, coupled, limit):
    """coupled: [(slack, factor session label)]; the worst is judged."""
    slack, which = min(coupled)
    loss = base - slack
    verdicts.judge(slack >= 0 and loss <= limit,
                   f"{label}: {base:+.1f} -> {slack:+.1f} ps ({which}), loss {loss:+.1f} ps (limit {limit:g})")


def slacks(check, base, coupled, limit, turn, verdicts):
    label = f"{check} {base.facts.mode} {base.facts.corner}"
    worst = base.worst(check)
    found = [(session.worst(check), session.label) for session in coupled]
    if worst is None or any(figure is None for figure, _ in found):
        verdicts.judge(False, f"{label}: no worst {check} slack in every session")
    else:
        values = [(number(figure[0]), name) for figure, name in found]
        if number(worst[0]) is None or any(value is None for value, _ in values):
            verdicts.judge(False, f"{label}: worst slack not timed in every session")
        else:
            judge_slack(verdicts, f"{label} worst", number(worst[0]), values, limit)
            for session in coupled:
                figure = session.worst(check)
                print(f"INFO  {label} worst {session.label}: {figure[1]} -> {figure[2]},"
                      f" TNS {session.count('tns', check)} ps, {session.count('violators', check)} endpoints failing")

    pairs = base.pairs(check)
    if not pairs:
        verdicts.judge(False, f"{label}: no chain pairs in {base.facts.path}")
    for key, record in pairs.items():
        name = "row turn" if key == turn else "chain"
        values = []
        for session in coupled:
            other = session.pairs(check).get(key)
            values.append((number(other[0]) if other else None, session.label))
        if number(record[0]) is None or any(value is None for value, _ in values):
            verdicts.judge(False, f"{label} {name} {key[0]} -> {key[1]}: not timed in every session")
            continue
        judge_slack(verdicts, f"{label} {name} {key[0]} -> {key[1]}", number(record[0]), values, limit)


def endpoints(check, base, coupled, limit, verdicts, shown=5):
    label = f"{check} {base.facts.mode} {base.facts.corner}"
    sessions = [base] + coupled
    tables = [session.m7.endpoints(check) for session in sessions]
    for session, table in zip(sessions, tables):
        worst = session.worst(check)
        if not table or worst is None or number(worst[0]) is None:
            verdicts.judge(False, f"{label} {session.label}: no endpoint slacks or no worst slack")
            return
        least = min(table.values())
        verdicts.judge(abs(least - number(worst[0])) <= 0.01,
                       f"{label} {session.label}: the least of {len(table)} endpoint slacks, {least:+.3f} ps,"
                       f" is the session's worst slack")
    before, after = tables[0], tables[1:]
    common = set(before)
    for table in after:
        common &= set(table)
    if len(common) != len(before) or any(len(table) != len(before) for table in after):
        verdicts.judge(False, f"{label}: the sessions time different endpoints ({len(before)} in the baseline,"
                              f" {', '.join(str(len(table)) for table in after)} with the reserved wires)")
        return
    losses = []
    for pin in common:
        slack, which = min((table[pin], session.label) for table, session in zip(after, coupled))
        losses.append((before[pin] - slack, pin, before[pin], slack, which))
    losses.sort(reverse=True)
    failing = [item for item in losses if item[3] < 0]
    over = [item for item in losses if item[0] > limit]
    loss, pin, was, now, which = losses[0]
    verdicts.judge(not failing and not over,
                   f"{label} every endpoint: {len(losses)} endpoints, {len(failing)} failing, {len(over)} losing more"
                   f" than {limit:g} ps; largest loss {loss:+.1f} ps at {pin} ({was:+.1f} -> {now:+.1f} ps, {which})")
    for loss, pin, was, now, which in losses[:shown]:
        print(f"INFO  {label} loss {loss:+.1f} ps at {pin}: {was:+.1f} -> {now:+.1f} ps ({which})")


# CLOCKS
def clock_figures(facts):
    """Arrival midpoints (ps) of the flip-flops and tile clock pins, and the root's."""
    root = number(facts.records["root"][0][0]) if facts.records["root"] else None
    flops = {pin: number(arrival) for pin, _, arrival in (record[:3] for record in facts.records["flop"])}
    tiles = {}
    for tile, early, late, *_ in facts.records["tile_clock"]:
        if number(early) is not None and number(late) is not None:
            tiles[tile] = (number(early) + number(late)) / 2
    return root, {pin: value for pin, value in flops.items() if value is not None}, tiles


def clocks(base, coupled, verdicts):
    root, flops, tiles = clock_figures(base.facts)
    label = f"clock {base.facts.mode} {base.facts.corner}"
    if root is None or not flops or not tiles:
        verdicts.judge(False, f"{label}: no clock arrivals in {base.facts.path}")
        return
    for session in coupled:
        other_root, other_flops, other_tiles = clock_figures(session.facts)
        if other_root is None or set(other_flops) != set(flops) or set(other_tiles) != set(tiles):
            verdicts.judge(False, f"{label} {session.label}: the clock arrivals name other pins than the baseline's")
            continue
        for name, group in (("top", lambda pin: not TILE_OF.match(pin)), ("tile", lambda pin: TILE_OF.match(pin))):
            pins = [pin for pin in flops if group(pin)]
            if not pins:
                continue
            was = [flops[pin] - root for pin in pins]
            now = [other_flops[pin] - other_root for pin in pins]
            change = [after - before for before, after in zip(was, now)]
            print(f"INFO  {label} {session.label} {name} flip-flops ({len(pins)}): latency {min(was):.1f} to"
                  f" {max(was):.1f} -> {min(now):.1f} to {max(now):.1f} ps, change {min(change):+.1f} to"
                  f" {max(change):+.1f} ps, mean {sum(change) / len(change):+.1f} ps")
        skew = max(flops.values()) - min(flops.values())
        other_skew = max(other_flops.values()) - min(other_flops.values())
        print(f"INFO  {label} {session.label} block skew {skew:.1f} -> {other_skew:.1f} ps")
        change = {tile: other_tiles[tile] - other_root - (tiles[tile] - root) for tile in tiles}
        spread = max(tiles.values()) - min(tiles.values())
        other_spread = max(other_tiles.values()) - min(other_tiles.values())
        tile = max(change, key=lambda name: abs(change[name]))
        print(f"INFO  {label} {session.label} tile clock pins {min(tiles.values()) - root:.1f} to"
              f" {max(tiles.values()) - root:.1f} -> {min(other_tiles.values()) - other_root:.1f} to"
              f" {max(other_tiles.values()) - other_root:.1f} ps, spread {spread:.1f} -> {other_spread:.1f} ps,"
              f" largest change {change[tile]:+.1f} ps at {tile}")


# VICTIMS
def stage(record, side):
    """Delay from the driver's inputs to its loads (ps), latest for max and earliest for min."""
    first, second = (4, 5) if side == "max" else (6, 7)
    start, end = number(record[first]), number(record[second])
    return None if start is None or end is None else end - start


def victims(table, setup, hold, verdicts, count, looked_up):
    """setup: (baseline, coupled) sessions; hold: (baseline, [coupled])."""
    for session in [setup[0], setup[1], hold[0]] + hold[1]:
        unknown = session.m7.records["victim_unknown"] + session.m7.records["victim_error"]
        verdicts.judge(not unknown and bool(session.m7.records["victim"]),
                       f"victims {session.facts.mode} {session.facts.corner} {session.label}:"
                       f" {len(session.m7.records['victim'])} nets timed, {len(unknown)} not found or not timed"
                       + (f" ({', '.join(record[0] for record in unknown[:5])})" if unknown else ""))
    before, after = setup[0].m7.victims(), setup[1].m7.victims()
    hold_before = hold[0].m7.victims()
    hold_after = [(session.label, session.m7.victims()) for session in hold[1]]
    paths = setup[1].m7.paths("max")
    rank = {net: index for index, net in enumerate(table, 1)}
    rows = []
    for net, record in after.items():
        if net not in before:
            continue
        added, was = stage(record, "max"), stage(before[net], "max")
        if added is None or was is None:
            continue
        changes = []
        for name, other in hold_after:
            now = stage(other[net], "min") if net in other else None
            then = stage(hold_before[net], "min") if net in hold_before else None
            changes.append(f"{now - then:+.1f} ({name})" if now is not None and then is not None else f"none ({name})")
        coupling = float(table[net]["coupling_ff"]) if net in table else 0.0
        rows.append((added - was, net, record, coupling, changes))
    rows.sort(key=lambda row: -row[0])
    label = f"{setup[1].facts.mode} {setup[1].facts.corner}"
    clocks = [row for row in rows if row[2][1] == "clock"]
    for title, chosen in (("victim", rows[:count]), ("clock victim", clocks[:count // 2])):
        for added, net, record, coupling, changes in chosen:
            kind, loads, first_load = record[1], record[3], record[10]
            if kind == "clock":
                where = f"clock to {loads} loads, first {first_load}"
            elif net in paths:
                slack, start, end = paths[net]
                where = f"worst path {start} -> {end}, {float(slack):+.1f} ps"
            elif rank.get(net, looked_up + 1) <= looked_up:
                where = "no constrained path through it"
            else:
                where = f"worst path not looked up (coupling rank {rank.get(net, '?')})"
            print(f"INFO  {title} {net} ({kind}, {coupling:.2f} fF to reserved wires): stage delay {added:+.1f} ps"
                  f" at {label}, hold stage {', '.join(changes) or 'none'} at FF; {where}")
    return rows


# TRACKS
def ranges(indices):
    """'3-5, 9' from [3, 4, 5, 9]."""
    spans = []
    for index in sorted(indices):
        if spans and index == spans[-1][1] + 1:
            spans[-1][1] = index
        else:
            spans.append([index, index])
    return ", ".join(f"{low}" if low == high else f"{low}-{high}" for low, high in spans)


def tracks(options, setup, verdicts):
    """Which reserved tracks couple to the block at all, and which to its clock nets."""
    if not Path(options.pairs).is_file():
        verdicts.judge(False, f"tracks: {options.pairs} missing")
        return
    with open(options.tracks) as stream:
        drawn = {row["net"]: float(row["x_um"]) for row in csv.DictReader(stream, delimiter="\t")}
    with open(options.pairs) as stream:
        pairs = list(csv.DictReader(stream, delimiter="\t"))
    kinds = {net: record[1] for net, record in setup[1].m7.victims().items()}
    coupled, clocked = {}, {}
    for row in pairs:
        track, net, value = row["track"], row["net"], float(row["coupling_ff"])
        if track not in drawn:
            verdicts.judge(False, f"tracks: {track} of {options.pairs} is not in {options.tracks}")
            return
        coupled[track] = coupled.get(track, 0.0) + value
        if kinds.get(net) == "clock":
            clocked[track] = clocked.get(track, 0.0) + value
    index = {track: int(track.rsplit("_", 1)[1]) for track in drawn}
    quiet = ranges(index[track] for track in drawn if track not in coupled) or "none"
    print(f"INFO  tracks: {len(coupled)} of {len(drawn)} reserved tracks couple to block nets above the"
          f" extractor's threshold, {sum(coupled.values()):.1f} fF, at i = {ranges(index[track] for track in coupled)};"
          f" the others: i = {quiet}")
    if clocked:
        xs = [drawn[track] for track in clocked]
        print(f"INFO  tracks next to clock nets: {len(clocked)}, {sum(clocked.values()):.1f} fF, x = {min(xs):.3f} to"
              f" {max(xs):.3f} um, i = {ranges(index[track] for track in clocked)}")
    else:
        print("INFO  tracks next to clock nets: none")


def main():
    parser = argparse.ArgumentParser(description="Judges the block's flat timing with the reserved M7 wires against"
                                                 " the timing without them.")
    parser.add_argument("--check", action="append", nargs="+", required=True,
                        metavar="MODE:CORNER:CHECK BASELINE COUPLED",
                        help="a check, the baseline session folder, then one folder for each Miller factor")
    parser.add_argument("--victims", required=True, help="victim table of m7_miller.py")
    parser.add_argument("--tracks", required=True, help="tracks.tsv of m7_aggressors.tcl")
    parser.add_argument("--pairs", required=True, help="coupling of each reserved net to each block net, of m7_miller.py")
    parser.add_argument("--extract", required=True, help="SPEF of flow/common/extract.tcl on the same layout")
    parser.add_argument("--baseline", required=True, help="SPEF of m7_aggressors.tcl without the reserved wires")
    parser.add_argument("--setup-loss", type=float, default=20.0, help="largest setup loss allowed (ps)")
    parser.add_argument("--hold-loss", type=float, default=8.0, help="largest hold loss allowed (ps)")
    parser.add_argument("--turn", default="u_tile_5:u_tile_6", help="the chain pair that is the row turn")
    parser.add_argument("--worst-victims", type=int, default=20)
    parser.add_argument("--paths", type=int, default=0,
                        help="the victims, by rank of coupling, whose worst paths the sessions looked up")
    args = parser.parse_args()

    verdicts = Verdicts()
    table = extraction(args, verdicts) or {}
    turn = tuple(args.turn.split(":"))
    setup_pair = None
    hold_pair = None
    for item in args.check:
        if len(item) < 3 or item[0].count(":") != 2:
            verdicts.judge(False, f"--check {' '.join(item)}: give MODE:CORNER:CHECK, a baseline and a coupled folder")
            continue
        mode, corner, check = item[0].split(":")
        base = Session(item[1], verdicts, "baseline")
        coupled = [Session(folder, verdicts, Path(folder).parent.name) for folder in item[2:]]
        sessions = [base] + coupled
        if not all(session.ok for session in sessions):
            continue
        wrong = [session.folder for session in sessions
                 if (session.facts.mode, session.facts.corner) != (mode, corner)]
        if wrong:
            verdicts.judge(False, f"{check} {mode} {corner}: {', '.join(map(str, wrong))} timed another session")
            continue
        for session in sessions:
            annotation(session, verdicts)
        limit = args.setup_loss if check == "setup" else args.hold_loss
        slacks(check, base, coupled, limit, turn, verdicts)
        endpoints(check, base, coupled, limit, verdicts)
        if mode == "func":
            clocks(base, coupled, verdicts)
            if check == "setup":
                setup_pair = (base, coupled[0])
            else:
                hold_pair = (base, coupled)
    if setup_pair and hold_pair:
        victims(table, setup_pair, hold_pair, verdicts, args.worst_victims, args.paths)
        tracks(args, setup_pair, verdicts)
    else:
        verdicts.judge(False, "victims: the functional sessions at SS and FF are both needed")
    return verdicts.close()


if __name__ == "__main__":
    sys.exit(main())
