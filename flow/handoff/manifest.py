#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent.parent


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def liberty_corner(path):
    """Voltage and temperature from the library's header."""
    head = path.read_text(errors="replace")[:4000]
    found = {key: re.search(rf"\b{key}\s*:\s*([-\d.]+)", head) for key in ("nom_voltage", "nom_temperature")}
    if not all(found.values()):
        return ""
    return f" ({found['nom_voltage'].group(1)} V, {found['nom_temperature'].group(1)} C)"


def contents(path, cell):
    name = path.name
    if name == f"{cell}.gds":
        return "-", "layout"
    if name == f"{cell}.lef":
        return "-", "abstract"
    if name == f"{cell}.v":
        return "-", "routed gate netlist"
    if name == f"{cell}.spef":
        return "all", "extracted parasitics, one RC set for every corner"
    match = re.fullmatch(rf"{re.escape(cell)}_(ss|tt|ff)\.lib", name)
    if match:
        return match.group(1).upper(), f"timing model{liberty_corner(path)}"
    match = re.fullmatch(rf"{re.escape(cell)}_(\w+)\.sdc", name)
    if match:
        return match.group(1), "constraints, self-contained"
    return "-", "other"


# COMMIT
# The commit that the views were listed at, and the paths where the work tree differs from it.
def commit():
    def git(*arguments):
        result = subprocess.run(["git", "-C", str(REPOSITORY), *arguments], capture_output=True, text=True)
        if result.returncode:
            raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
        return result.stdout
    head = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    return head, changed


def main():
    parser = argparse.ArgumentParser(description="Lists a level's hand-off views.")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--files", nargs="+", required=True, help="the views, as make lists them")
    parser.add_argument("--generator", action="append", default=[], metavar="FILE=SCRIPT[+SCRIPT]",
                        help="the script that wrote a view, by the view's name")
    parser.add_argument("--copied", action="append", default=[], metavar="FILE=SOURCE",
                        help="a view copied from a level's build")
    parser.add_argument("--note", action="append", default=[], help="a line for the notes")
    options = parser.parse_args()

    generators = dict(item.split("=", 1) for item in options.generator)
    copied = dict(item.split("=", 1) for item in options.copied)
    files = [Path(path) for path in options.files]
    absent = [str(path) for path in files if not path.is_file()]
    unnamed = [path.name for path in files if path.name not in generators]
    if absent or unnamed:
        print(f"manifest: {'absent ' + ', '.join(absent) if absent else ''}"
              f"{'; no generator for ' + ', '.join(unnamed) if unnamed else ''}", file=sys.stderr)
        return 1
    try:
        head, changed = commit()
    except (OSError, RuntimeError) as error:
        print(f"manifest: {error}", file=sys.stderr)
        return 1

    state = "clean" if not changed else f"dirty, {len(changed)} paths differ from it: {', '.join(changed[:12])}" \
        + (f" and {len(changed) - 12} more" if len(changed) > 12 else "")
    lines = [f"{options.cell} hand-off views, written by make handoff at commit {head}",
             f"Work tree: {state}.", ""]
    rows = [("file", "bytes", "sha256", "corner/mode", "generator", "contents")]
    for path in sorted(files):
        setting, text = contents(path, options.cell)
        if path.name in copied:
            text += f", copy of {copied[path.name]}"
        rows.append((path.name, str(path.stat().st_size), digest(path), setting, generators[path.name], text))
    widths = [max(len(row[index]) for row in rows) for index in range(5)]
    for row in rows:
        lines.append("  ".join(f"{row[index]:<{widths[index]}}" if index != 1 else f"{row[index]:>{widths[index]}}"
                               for index in range(5)) + f"  {row[5]}")
    if options.note:
        lines += ["", "Notes"] + [f"- {note}" for note in options.note]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
