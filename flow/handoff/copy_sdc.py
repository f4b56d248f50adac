#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent.parent

# A file that the constraints source from the repository is copied beside them, and the line then finds it
# from the sourcing file's own folder, wherever the folder is read from.
SOURCE = re.compile(r"^(\s*)source\s+(\S+)\s*$")
LOCAL = "source [file join [file dirname [info script]] {name}]"


class SdcError(Exception):
    pass


def copy(path, out, drop, done, external):
    """Copies one file and every project file that it sources; returns the copy's name."""
    name = path.name
    if name in done:
        if done[name] != path:
            raise SdcError(f"two sourced files share the name {name}: {done[name]} and {path}")
        return name
    done[name] = path
    lines = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if drop and any(re.match(rf"^\s*{re.escape(command)}\b", line) for command in drop):
            continue
        match = SOURCE.match(line)
        if match is None:
            if re.match(r"^\s*source\b", line):
                raise SdcError(f"{path}:{number}: a source line that names no plain file: {line.strip()}")
            lines.append(line)
            continue
        target = Path(match.group(2))
        if target.is_absolute():
            if REPOSITORY in target.resolve().parents:
                raise SdcError(f"{path}:{number}: an absolute path into the repository: {target}")
            if not target.is_file():
                raise SdcError(f"{path}:{number}: no file {target}")
            external.setdefault(str(target), []).append(name)
            lines.append(line)
            continue
        resolved = (REPOSITORY / target).resolve()
        if not resolved.is_file():
            raise SdcError(f"{path}:{number}: no file {target} in the repository")
        copied = copy(resolved, out, drop, done, external)
        lines.append(match.group(1) + LOCAL.format(name=copied))
    (out / name).write_text("\n".join(lines) + "\n")
    return name


def main():
    parser = argparse.ArgumentParser(description="Copies constraints with the files they source.")
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("--drop", action="append", default=[], help="command whose lines are left out")
    parser.add_argument("sdc", nargs="+")
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    done, external = {}, {}
    try:
        for sdc in options.sdc:
            copy((REPOSITORY / sdc).resolve(), out, options.drop, done, external)
    except (SdcError, OSError) as error:
        print(f"copy_sdc: {error}", file=sys.stderr)
        return 1
    for target, names in external.items():
        print(f"copy_sdc: {target} sourced by {', '.join(sorted(set(names)))} stays outside {out}")
    print(f"copy_sdc: {len(done)} files into {out}: {', '.join(sorted(done))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
