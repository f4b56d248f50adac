#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# FACTS FILE
# Each record kind with its least number of fields after the kind; clock_slew names one or more clocks.
FIELDS = {
    "session": 2, "cells": 1, "unannotated": 2, "unannotated_loaded": 1, "unannotated_unknown": 1, "sdc": 1,
    "worst": 4, "tns": 2, "violators": 2, "pair": 6, "clock_slew": 3, "period": 1, "root": 1, "flop": 3,
    "tile_clock": 9, "in": 7, "out": 8, "gap": 3, "constant": 3, "abutted": 1, "macro_clock": 1, "model": 1,
    "through": 7, "port": 3, "reset_arrival": 3, "ends": 6,
    "end": 0,
}


class Facts:
    def __init__(self, path):
        self.path = Path(path)
        self.records = {kind: [] for kind in FIELDS}
        self.errors = []
        if not self.path.is_file():
            self.errors.append(f"{self.path}: missing")
            return
        for number, line in enumerate(self.path.read_text().splitlines(), 1):
            fields = line.split("\t")
            kind = fields[0]
            if kind not in FIELDS or len(fields) - 1 < FIELDS[kind]:
                self.errors.append(f"{self.path}:{number}: unparsed line: {line[:120]}")
                continue
            self.records[kind].append(fields[1:])
        if len(self.records["session"]) != 1:
            self.errors.append(f"{self.path}: no session line")
        if len(self.records["end"]) != 1:
            self.errors.append(f"{self.path}: cut short (no end line)")

    @property
    def mode(self):
        return self.records["session"][0][0] if self.records["session"] else "?"

    @property
    def corner(self):
        return self.records["session"][0][1] if self.records["session"] else "?"

    def number(self, text, what):
        try:
            return float(text)
        except ValueError:
            self.errors.append(f"{self.path}: {what} is not a number: {text!r}")
            return None


class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def errors(self, facts):
        for error in facts.errors:
            self.judge(False, error)

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed or not self.passed else 0


def load(paths, verdicts):
    sessions = {}
    for path in paths:
        facts = Facts(path)
        verdicts.errors(facts)
        if facts.records["session"]:
            sessions[(facts.mode, facts.corner)] = facts
    return sessions


def parasitics(facts, verdicts):
    for listed, loaded in facts.records["unannotated"]:
        names = [record[0] for record in facts.records["unannotated_loaded"] + facts.records["unannotated_unknown"]]
        shown = f" ({', '.join(names[:5])})" if names else ""
        joined = facts.records["abutted"][0][0] if facts.records["abutted"] else "?"
        verdicts.judge(loaded == "0" and not facts.records["unannotated_unknown"],
                       f"parasitics {facts.mode} {facts.corner}: {loaded} loaded drivers without parasitics"
                       f" ({listed} drivers listed by the timer, {joined} abutted pin pairs joined){shown}")
    if not facts.records["unannotated"]:
        verdicts.judge(False, f"parasitics {facts.mode} {facts.corner}: no annotation record")


def slacks(facts, check, turn, verdicts):
    label = f"{check} {facts.mode} {facts.corner}"
    worst = [record for record in facts.records["worst"] if record[0] == check]
    if not worst:
        verdicts.judge(False, f"{label}: no {check} figures in {facts.path}")
        return
    _, slack, start, end = worst[0][:4]
    if slack == "none":
        verdicts.judge(False, f"{label}: no timed path")
    else:
        value = facts.number(slack, "slack")
        totals = {record[0]: record[1] for record in facts.records["tns"]}
        counts = {record[0]: record[1] for record in facts.records["violators"]}
        verdicts.judge(value is not None and value >= 0,
                       f"{label}: worst slack {value:+.1f} ps, TNS {totals.get(check, '?')} ps,"
                       f" {counts.get(check, '?')} endpoints failing ({start} -> {end})")

    pairs = [record for record in facts.records["pair"] if record[0] == check]
    if not pairs:
        verdicts.judge(False, f"{label}: no chain pairs in {facts.path}")
        return
    chain = []
    for _, source, target, slack, start, end in (record[:6] for record in pairs):
        name = "row turn" if (source, target) == turn else "chain"
        if slack == "none":
            verdicts.judge(False, f"{label} {name} {source} -> {target}: no timed path")
            continue
        value = facts.number(slack, "slack")
        between = start.startswith(source + "/") and end.startswith(target + "/")
        where = f"({start} -> {end})" if between else f"runs {start} -> {end}, not between the two tiles"
        verdicts.judge(value is not None and value >= 0 and between,
                       f"{label} {name} {source} -> {target}: worst slack {value:+.1f} ps {where}")
        if name == "chain" and value is not None:
            chain.append((value, source, target))
    if chain:
        value, source, target = min(chain)
        print(f"INFO  {label}: worst abutted chain slack {value:+.1f} ps, {source} -> {target}")


def resets(facts, ports, limit, verdicts):
    """Time from each reset pin's fall to the last register that samples it, against one core_clk period."""
    label = f"reset assertion {facts.mode} {facts.corner}"
    found = {record[0]: record[1:] for record in facts.records["reset_arrival"]}
    for port in ports:
        if port not in found:
            verdicts.judge(False, f"{label}: no arrival of {port} in {facts.path}")
            continue
        delay, end = found[port][:2]
        if delay == "none":
            verdicts.judge(False, f"{label}: no timed path from the fall of {port}")
            continue
        value = facts.number(delay, "arrival")
        verdicts.judge(value is not None and value < limit,
                       f"{label}: {port} reaches {end} {value:.1f} ps after its fall at the pin"
                       f" (under {limit:.1f} ps)")


def ends(facts, check, names, verdicts):
    """The worst path of the check to each named group of ends."""
    found = {(record[0], record[1]): record[2:] for record in facts.records["ends"]}
    for name in names:
        label = f"{name} {check} {facts.mode} {facts.corner}"
        if (name, check) not in found:
            verdicts.judge(False, f"{label}: no figure in {facts.path}")
            continue
        slack, start, end, count = found[(name, check)][:4]
        if slack == "none":
            verdicts.judge(False, f"{label}: no timed path to its {count} pins")
            continue
        value = facts.number(slack, "slack")
        verdicts.judge(value is not None and value >= 0,
                       f"{label}: worst slack {value:+.1f} ps over {count} pins ({start} -> {end})")


def main():
    parser = argparse.ArgumentParser(description="Judges flat setup and hold of both levels from the timer's facts.")
    parser.add_argument("facts", nargs="+", help="facts files of flat_timing.tcl")
    parser.add_argument("--expect", action="append", metavar="MODE:CORNER:CHECK",
                        help="a check that must be judged (default: setup at SS and hold at FF in func and shift)")
    parser.add_argument("--turn", default="u_tile_5:u_tile_6", help="the chain pair that is the row turn")
    parser.add_argument("--resets", nargs="*", default=[], metavar="PORT",
                        help="reset pins whose assertion must reach its registers within --reset-limit")
    parser.add_argument("--reset-session", default="func:SS", help="MODE:CORNER whose facts give the arrivals")
    parser.add_argument("--reset-limit", type=float, default=666.667, help="ps")
    parser.add_argument("--ends", nargs="*", default=[], metavar="NAME",
                        help="groups of ends (FLAT_ENDS) whose worst slack is judged in every expected session")
    args = parser.parse_args()

    verdicts = Verdicts()
    sessions = load(args.facts, verdicts)
    expected = args.expect or ["func:SS:setup", "shift:SS:setup", "func:FF:hold", "shift:FF:hold"]
    turn = tuple(args.turn.split(":"))
    for facts in sessions.values():
        parasitics(facts, verdicts)
    for item in expected:
        mode, corner, check = item.split(":")
        facts = sessions.get((mode, corner))
        if facts is None:
            verdicts.judge(False, f"{check} {mode} {corner}: no facts file for this session")
            continue
        slacks(facts, check, turn, verdicts)
        ends(facts, check, args.ends, verdicts)
    if args.resets:
        facts = sessions.get(tuple(args.reset_session.split(":")))
        if facts is None:
            verdicts.judge(False, f"reset assertion: no facts file for {args.reset_session}")
        else:
            resets(facts, args.resets, args.reset_limit, verdicts)
    return verdicts.close()


if __name__ == "__main__":
    sys.exit(main())
