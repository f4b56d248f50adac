"""Streams a routed DEF to GDS, with the standard cells' own layout in place of their LEF views."""
import argparse
import sys

import klayout.db as db


def read_def(tech_file, lefs, def_file):
    """The DEF as KLayout reads it through the platform's layer map, with the LEFs given here."""
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEF relative to the DEF's folder, and the reader would also take every
    # LEF that lies beside the DEF, the tile's own abstract among them. Both are replaced by the list given.
    config.read_lef_with_def = False
    config.lef_files = lefs
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS of the standard cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.tech, args.lef, args.def_file)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: the DEF has no design {args.top}")

    # CELL LAYOUTS
    # Each cell that the DEF places and a library holds is emptied of its LEF view and filled from the
    # library. Cells that no library holds are the vias, which stay as the DEF reader drew them.
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    replaced = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-12:
            sys.exit(f"stream: {path} has a unit of {library.dbu} um, the DEF {layout.dbu} um")
        for name in sorted(placed - replaced):
            source = library.cell(name)
            if source is None:
                continue
            target = layout.cell(name)
            target.clear()
            target.copy_tree(source)
            replaced.add(name)
    vias = {name for name in placed - replaced if name.upper().startswith("VIA") or "_VIA" in name.upper()}
    missing = sorted(placed - replaced - vias)
    if missing:
        sys.exit(f"stream: no GDS for {len(missing)} placed cells: {', '.join(missing[:10])}")
    empty = sorted(name for name in replaced if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"stream: the GDS of {', '.join(empty)} is empty")

    # PINS
    # The reader puts port shapes on the pin datatype alone. They are copied to the drawn metal, so that
    # wires of the level above that end on a pin meet metal in every deck.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        shapes = top.shapes(index)
        if shapes.is_empty():
            continue
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(shapes)
        copied += shapes.size()

    # ONE TOP CELL
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"stream: {args.top}, {len(replaced)} cells from the libraries, {len(vias)} via cells, "
          f"{copied} pin shapes copied to drawn metal, written to {args.out}")


if __name__ == "__main__":
    main()
