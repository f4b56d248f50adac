#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(/\S+)\s*$")
LOCAL_SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def liberty_corner(path):
    """Process, voltage and temperature from the library's header."""
    head = path.read_text(errors="replace")[:4000]
    found = {key: re.search(rf"\b{key}\s*:\s*([-\d.]+)", head) for key in ("nom_voltage", "nom_temperature")}
    if not all(found.values()):
        return ""
    return f" ({found['nom_voltage'].group(1)} V, {found['nom_temperature'].group(1)} C)"


def contents(path, cell, sourced_by):
    name = path.name
    if name == f"{cell}.gds":
        return "layout"
    if name == f"{cell}.lef":
        return "abstract"
    if name == f"{cell}.v":
        return "routed gate netlist"
    if name == f"{cell}.spef":
        return "extracted parasitics, one RC set for every corner"
    match = re.fullmatch(rf"{re.escape(cell)}_(\w+)\.lib", name)
    if match:
        return f"timing model at {match.group(1).upper()}{liberty_corner(path)}"
    if name.endswith(".sdc"):
        if name in sourced_by:
            return f"constraints sourced by {', '.join(sorted(sourced_by[name]))}"
        match = re.fullmatch(rf"{re.escape(cell)}_(\w+)\.sdc", name)
        return f"constraints of the {match.group(1)} mode" if match else "constraints"
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Lists a level's hand-off views.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--source", required=True, help="build folder that the views come from")
    parser.add_argument("--note", action="append", default=[], help="a line for the notes")
    options = parser.parse_args()

    folder = Path(options.folder)
    files = sorted(path for path in folder.iterdir() if path.is_file() and path.name != "MANIFEST"
                   and not path.name.endswith(".tmp"))
    if not files:
        print(f"manifest: no views in {folder}", file=sys.stderr)
        return 1

    sourced_by, external = {}, {}
    for path in files:
        if path.suffix != ".sdc":
            continue
        for line in path.read_text().splitlines():
            local = LOCAL_SOURCE.match(line)
            outside = SOURCE.match(line)
            if local:
                sourced_by.setdefault(local.group(1), set()).add(path.name)
            elif outside:
                external.setdefault(outside.group(1), set()).add(path.name)

    width = max(len(path.name) for path in files)
    lines = [f"{options.cell} hand-off views, written by make handoff from {options.source}", ""]
    for path in files:
        lines.append(f"{path.name:<{width}}  {path.stat().st_size:>10}  {digest(path)}  {contents(path, options.cell, sourced_by)}")
    if external:
        lines += ["", "Sourced from outside this folder"]
        for target, names in sorted(external.items()):
            lines.append(f"{target}  by {', '.join(sorted(names))}")
    if options.note:
        lines += ["", "Notes"] + [f"- {note}" for note in options.note]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
