#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_SHARE_MAX = 28.0

# ASAP7 standard cells end in their threshold: _L, _R or _SL.
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?({IDENTIFIER})(\s*\[[^\]]*\])?\s*\(", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|tri|supply0|supply1|assign|reg|parameter|localparam|"
                         r"defparam|specify|genvar)\b")


def modules(path):
    """{module: (Counter of instantiated cells, [unparsed statements])} of a structural netlist."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(3)
        cells = Counter()
        unparsed = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or DECLARATION.match(statement):
                continue
            instance = INSTANCE.match(statement)
            if instance:
                cells[instance.group(1)] += 1
            else:
                unparsed.append(statement[:80])
        found[name] = (cells, unparsed)
    return found


def share(cells):
    standard = {cell: count for cell, count in cells.items() if STANDARD_CELL.search(cell)}
    total = sum(standard.values())
    slvt = sum(count for cell, count in standard.items() if cell.endswith("_SL"))
    return slvt, total


def main():
    parser = argparse.ArgumentParser(description="Counts SLVT cells in the final netlists of both levels.")
    parser.add_argument("--tile", default="yushan_tile", help="the hard tile's module")
    parser.add_argument("--top", default="yushan_dds", help="the top's module")
    parser.add_argument("tile_netlist")
    parser.add_argument("top_netlist")
    args = parser.parse_args()

    passed = failed = 0

    def judge(ok, text):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        passed, failed = passed + ok, failed + (not ok)

    counts = {}
    for level, path in ((args.tile, args.tile_netlist), (args.top, args.top_netlist)):
        if not Path(path).is_file():
            judge(False, f"{level}: {path} missing")
            continue
        found = modules(path)
        if level not in found:
            judge(False, f"{level}: no module {level} in {path}")
            continue
        cells, unparsed = found[level]
        for statement in unparsed[:5]:
            judge(False, f"{level}: unparsed statement in {path}: {statement}")
        if len(unparsed) > 5:
            judge(False, f"{level}: {len(unparsed) - 5} more unparsed statements")
        slvt, total = share(cells)
        if not total:
            judge(False, f"{level}: no standard cell in {path}")
            continue
        others = {cell: count for cell, count in cells.items() if not STANDARD_CELL.search(cell)}
        counts[level] = (slvt, total, others)
        judge(100.0 * slvt / total <= SLVT_SHARE_MAX,
              f"SLVT share {level}: {slvt} of {total} cells, {100.0 * slvt / total:.1f}% (limit {SLVT_SHARE_MAX:.0f}%)"
              + (f"; not counted: {', '.join(f'{count} {cell}' for cell, count in sorted(others.items()))}"
                 if others else ""))

    if len(counts) == 2:
        tile_slvt, tile_total, _ = counts[args.tile]
        top_slvt, top_total, top_others = counts[args.top]
        copies = top_others.get(args.tile, 0)
        if not copies:
            judge(False, f"block: {args.top} holds no instance of {args.tile}")
        else:
            slvt = copies * tile_slvt + top_slvt
            total = copies * tile_total + top_total
            judge(100.0 * slvt / total <= SLVT_SHARE_MAX,
                  f"SLVT share of the block ({copies} tiles and the top): {slvt} of {total} cells,"
                  f" {100.0 * slvt / total:.1f}% (limit {SLVT_SHARE_MAX:.0f}%)")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
