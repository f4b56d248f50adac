import argparse
import os
import re
import sys

import klayout.db as db


def def_masters(path):
    """Names of the masters that the DEF's COMPONENTS place."""
    masters = set()
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if found:
                    masters.add(found.group(1))
    return masters


def read_gds(paths):
    layout = db.Layout()
    for path in paths:
        layout.read(path)
    return layout


class Importer:
    """Fills cells of the target from a source layout by name, each cell once."""

    def __init__(self, target, filled):
        self.target = target
        self.filled = filled

    def cell(self, source, index):
        name = source.cell(index).name
        if name in self.filled:
            return self.target.cell(name).cell_index()
        existing = self.target.cell(name)
        cell = existing if existing is not None else self.target.create_cell(name)
        self.filled.add(name)
        cell.copy_shapes(source.cell(index))
        for instance in source.cell(index).each_inst():
            child = self.cell(source, instance.cell_index)
            array = instance.cell_inst.dup()
            array.cell_index = child
            cell.insert(array)
        return cell.cell_index()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros' LEFs")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell GDS files")
    parser.add_argument("--block", nargs="*", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--black-box", default="", help="regular expression of macros that have no GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # ROUTED DESIGN
    # Wires, vias, pins and the placement come from the DEF, and each master's cell from its LEF, which
    # gives the size by which mirrored instances are placed. The masters' cells are then emptied and filled
    # from GDS below.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    # The reader takes relative LEF paths from the DEF's folder, and passes over a file it does not find.
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    for path in args.lef:
        if not os.path.exists(path):
            sys.exit(f"stream: no LEF {path}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: the DEF has no cell {args.top}")
    masters = def_masters(args.def_file)
    filled = set()
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
        elif cell.cell_index() != top.cell_index():
            filled.add(cell.name)

    # CELLS AND BLOCKS
    # A hardened block brings its own hierarchy, whose kit cells are the same as the top's.
    importer = Importer(layout, filled)
    kit = read_gds(args.cells)
    for name in sorted(masters):
        source = kit.cell(name)
        if source is not None:
            importer.cell(kit, source.cell_index())
    for item in args.block:
        name, path = item.split("=", 1)
        source_layout = read_gds([path])
        source = source_layout.cell(name)
        if source is None:
            sys.exit(f"stream: {path} has no cell {name}")
        importer.cell(source_layout, source.cell_index())

    # The fake SRAMs have a LEF and no layout, so they stay empty cells: sign-off takes them as black boxes.
    black_box = re.compile(args.black_box) if args.black_box else None
    empty = [name for name in sorted(masters) if name not in filled]
    boxes = [name for name in empty if black_box and black_box.fullmatch(name)]
    missing = [name for name in empty if name not in boxes]
    if missing:
        sys.exit(f"stream: no GDS for {', '.join(missing)}")
    print(f"stream: {len(masters)} masters, {len(boxes)} left empty as black boxes: {' '.join(boxes)}")

    # Only the top's tree is written.
    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"stream: wrote {args.out}, {sum(1 for _ in top.each_child_cell())} child cells of {args.top}")


if __name__ == "__main__":
    main()
