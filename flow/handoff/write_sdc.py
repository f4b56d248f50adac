#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent.parent
HELPER = "/opt/signoff/sdc.tcl"
DELAY_COMMANDS = ("set_input_delay", "set_output_delay")
SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
SET = re.compile(r"^\s*set\s+(\w+)\s+(.+?)\s*$")
ARRIVAL = re.compile(r"\[\s*at_mean_arrival\s+(\w+)\s*\]")
SOURCING_NOTE = re.compile(r"^\s*#.*\bsources? this file\b")


class SdcError(Exception):
    pass


# RECORDS OF THE RESOLVING SESSION
def read_records(path):
    calls, references, propagated, session = {}, {}, {}, None
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise SdcError(f"{path}: cut short (no end line)")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "session" and len(fields) == 5:
            session = {"design": fields[1], "mode": fields[2], "corners": fields[3].split(), "sdc": fields[4]}
        elif kind == "call" and len(fields) == 9:
            file, line_number, command, clock, reference, flags, delay, objects = fields[1:]
            call = {"command": command, "clock": clock, "reference": None if reference == "-" else reference,
                    "flags": flags.split(), "delay": delay, "objects": objects.split()}
            calls.setdefault((file, int(line_number)), []).append(call)
        elif kind == "reference" and len(fields) == 7:
            references.setdefault(fields[1], {}).setdefault(fields[2], {})[fields[3]] = \
                tuple(float(value) for value in fields[4:7])
        elif kind == "propagated" and len(fields) == 3:
            propagated[fields[1]] = fields[2] == "1"
        else:
            raise SdcError(f"{path}:{number}: unparsed line: {line[:120]}")
    if session is None:
        raise SdcError(f"{path}: no session line")
    return session, calls, references, propagated


# TCL WORDS
def words_of(line):
    """The words of one Tcl command line, each as written, with {*} kept on its word."""
    words, index = [], 0
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        if line.startswith(";#", index) or line[index] == "#" and not words:
            break
        start = index
        if line.startswith("{*}", index):
            index += 3
        depth, quoted = 0, False
        while index < len(line):
            char = line[index]
            if char == "\\":
                index += 2
                continue
            if char == '"' and depth == 0:
                quoted = not quoted
            elif char in "{[":
                depth += 1
            elif char in "}]":
                depth -= 1
            elif char.isspace() and depth == 0 and not quoted:
                break
            index += 1
        if depth or quoted:
            raise SdcError(f"a command that goes on past its line is not read: {line.strip()}")
        words.append(line[start:index])
    return words


def number(text):
    return f"{float(text):.6f}".rstrip("0").rstrip(".")


def derivation(word, definitions):
    """The project's expression behind a delay word, for the comment; empty for a plain number."""
    match = re.fullmatch(r"\$(\w+)", word)
    if match and match.group(1) in definitions:
        word = definitions[match.group(1)]
    match = re.fullmatch(r"\[\s*expr\s+\{(.*)\}\s*\]", word)
    if match:
        return match.group(1).strip()
    return "" if re.fullmatch(r"-?[\d.]+", word) else word


def reference_variable(clock):
    return f"{clock}_reference"


# EXPANSION
def expanded(path, trail=()):
    """(file, line number, text) of a constraint file with the project's files that it sources put in place."""
    relative = path.resolve().relative_to(REPOSITORY)
    if relative in trail:
        raise SdcError(f"{relative} sources itself")
    lines = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        match = SOURCE.match(text)
        if match and match.group(1) != HELPER:
            target = Path(match.group(1))
            if target.is_absolute():
                raise SdcError(f"{relative}:{number} sources {target}, which is neither the project's nor the helper")
            lines.append((None, 0, f"# from {target}"))
            lines += expanded(REPOSITORY / target, trail + (relative,))
            continue
        if trail and SOURCING_NOTE.match(text):
            continue
        lines.append((str(relative), number, text))
    return lines


# REWRITE
def rewritten(lines, calls, references, propagated, corners, design):
    definitions = {}
    for _, _, text in lines:
        match = SET.match(text)
        if match:
            definitions[match.group(1)] = match.group(2)
    used = set()
    out = []
    for file, number, text in lines:
        site = (file, number)
        if SOURCE.match(text):
            clocks = sorted(name for name, on in propagated.items() if on)
            if not clocks:
                raise SdcError("the helper left every clock ideal; the port budgets need the built tree")
            out += [f"# The routed {design} is timed with its built clock tree, which the port budgets count from.",
                    f"set_propagated_clock [get_clocks {{{' '.join(clocks)}}}]"]
            continue
        arrival = ARRIVAL.search(text)
        if arrival:
            clock = arrival.group(1)
            out += reference_note(clock, references.get(clock), corners)
            continue
        if "mean_clock_arrival" in text:
            raise SdcError(f"{file}:{number}: mean_clock_arrival is not resolved by this script")
        words = words_of(text)
        if not words or words[0] not in DELAY_COMMANDS:
            if site in calls:
                raise SdcError(f"{file}:{number}: a port delay recorded on a line that is none")
            out.append(text)
            continue
        found = calls.get(site)
        if not found:
            raise SdcError(f"{file}:{number}: the session ran no port delay from this line")
        first = found[0]
        if any(call != first for call in found[1:]):
            raise SdcError(f"{file}:{number}: the line ran more than once with different values")
        if first["command"] != words[0]:
            raise SdcError(f"{file}:{number}: recorded as {first['command']}, written as {words[0]}")
        used.add(site)
        resolved = [words[0], "-clock", first["clock"]]
        if first["reference"]:
            if references.get(first["clock"], {}).keys() != {first["reference"]}:
                raise SdcError(f"{file}:{number}: {first['clock']} counts from {first['reference']}, not its one reference")
            resolved += ["-reference_pin", f"${reference_variable(first['clock'])}"]
        resolved += first["flags"] + [number_of(first["delay"], file, number), words[-1]]
        given = [word for word in words[1:-1] if not word.startswith("{*}") and word not in first["flags"]
                 and word not in ("-clock", first["clock"])]
        note = derivation(given[-1], definitions) if given else ""
        indent = text[:len(text) - len(text.lstrip())]
        out.append(indent + " ".join(resolved) + (f" ;# {note}" if note else ""))
    unused = set(calls) - used
    if unused:
        file, number = sorted(unused)[0]
        raise SdcError(f"{len(unused)} recorded port delays have no line in the constraints, {file}:{number} first")
    return dropped_unused(out)


def number_of(text, file, line):
    try:
        return number(text)
    except ValueError:
        raise SdcError(f"{file}:{line}: the delay {text!r} is no number") from None


def reference_note(clock, pins, corners):
    if not pins or len(pins) != 1:
        raise SdcError(f"at_mean_arrival {clock}: {len(pins or {})} reference pins recorded, one expected")
    (pin, times), = pins.items()
    missing = [corner for corner in corners if corner not in times]
    if missing:
        raise SdcError(f"at_mean_arrival {clock}: no arrival at {pin} at {', '.join(missing)}")
    if re.search(r"[{}\\\s]", pin):
        raise SdcError(f"the reference pin {pin} can't be written between braces")
    rows = [f"#   {corner:<6}  {early:>7.2f}  {late:>7.2f}  {mean:>7.2f}  {(early + late) / 2 - mean:>+6.2f}"
            for corner in corners for early, late, mean in [times[corner]]]
    return [f"# The {clock} budgets count from the clock arrival at the register clock pin below, which the",
            f"# helper's at_mean_arrival chose on the routed layout with {spoken(corners)} loaded: the pin whose",
            "# arrival, midway between early and late, lies nearest the mean over the clock's registers at every",
            "# corner. Arrivals at the pin and that mean (ps):",
            "#   corner    early     late     mean  offset",
            *rows,
            "# A timer that takes no -reference_pin can add the pin's late arrival at its corner to each -max",
            "# delay below and its early arrival to each -min delay.",
            f"set {reference_variable(clock)} [get_pins {{{pin}}}]"]


def spoken(names):
    return names[0] if len(names) == 1 else f"{', '.join(names[:-1])} and {names[-1]}"


def dropped_unused(lines):
    """Leaves out each 'set' whose variable no command reads any more."""
    while True:
        code = [re.sub(r";#.*$", "", line) for line in lines]
        code = ["" if line.lstrip().startswith("#") else line for line in code]
        keep = []
        dropped = False
        for index, line in enumerate(lines):
            match = SET.match(code[index])
            if match and not any(re.search(rf"\$\{{?{match.group(1)}\b", other)
                                 for position, other in enumerate(code) if position != index):
                dropped = True
                continue
            keep.append(line)
        if not dropped:
            return keep
        lines = keep


def main():
    parser = argparse.ArgumentParser(description="Writes a mode's constraints with the helper's port budgets resolved.")
    parser.add_argument("--sdc", required=True, help="the project's constraints of the mode")
    parser.add_argument("--records", required=True, help="records of resolve_sdc.tcl on the routed level")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        session, calls, references, propagated = read_records(options.records)
        sdc = (REPOSITORY / options.sdc).resolve()
        if str(sdc.relative_to(REPOSITORY)) != session["sdc"]:
            raise SdcError(f"{options.records} was resolved from {session['sdc']}, not {options.sdc}")
        body = rewritten(expanded(sdc), calls, references, propagated, session["corners"], session["design"])
    except (SdcError, OSError, ValueError) as error:
        print(f"write_sdc: {error}", file=sys.stderr)
        return 1

    header = [f"# {session['design']} constraints of the {session['mode']} mode for integration, generated by",
              f"# flow/handoff/write_sdc.py from {session['sdc']} and the port budgets that its helper resolved",
              "# on the routed level (flow/handoff/resolve_sdc.tcl on the netlist and parasitics of this folder).",
              "# Change the project's constraints, not this file.", ""]
    Path(options.out).write_text("\n".join(header + body) + "\n")
    delays = sum(len(found) for found in calls.values())
    pins = ", ".join(f"{clock} at {next(iter(pins))}" for clock, pins in sorted(references.items()))
    print(f"write_sdc: {options.out}: {delays} port delays from {len(calls)} lines; {pins}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
