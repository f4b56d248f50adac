"""Cell count, area and threshold mix of a gate netlist, from the Liberty files' areas."""
import gzip
import re
import sys
from collections import Counter


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = None
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def netlist_cells(path, areas):
    counts = Counter()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")
    with open(path) as text:
        for line in text:
            found = pattern.match(line)
            if found and found.group(1) in areas:
                counts[found.group(1)] += 1
    return counts


def main():
    netlist, libs = sys.argv[1], sys.argv[2:]
    areas = liberty_areas(libs)
    counts = netlist_cells(netlist, areas)
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"cell_report: no library cell found in {netlist}")
    area = sum(areas[cell] * number for cell, number in counts.items())
    flavours = Counter()
    kinds = Counter()
    for cell, number in counts.items():
        flavours[cell.rsplit("_", 1)[-1]] += number
        if re.match(r"(DFF|SDF)", cell):
            kinds["flip-flops"] += number
        elif cell.startswith("ICG"):
            kinds["clock gates"] += number
        elif re.match(r"(DLL|DHL)", cell):
            kinds["latches"] += number
    print(f"cells {total}")
    print(f"area_um2 {area:.1f}")
    for kind in ("flip-flops", "clock gates", "latches"):
        print(f"{kind.replace(' ', '_')} {kinds[kind]}")
    for flavour in sorted(flavours):
        print(f"vt_{flavour} {flavours[flavour]} ({100.0 * flavours[flavour] / total:.1f}%)")


if __name__ == "__main__":
    main()
