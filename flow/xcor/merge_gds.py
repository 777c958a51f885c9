"""Stream a routed DEF to GDS with the layouts of its cells and blocks."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lefs", required=True, help="LEF files, space separated")
    parser.add_argument("--cells", required=True, help="GDS files of the cells, space separated; the last one wins")
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lefs.split()]
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    # Cells and blocks come from their GDS, never from their LEF views.
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # The first files fill the empty cells that the DEF left. A block's own
    # GDS is read last and replaces its cell and any copies of kit cells.
    files = args.cells.split()
    for index, path in enumerate(files):
        if not os.path.isfile(path):
            sys.exit(f"merge: no GDS at {path}")
        cell_options = db.LoadLayoutOptions()
        last = index == len(files) - 1
        cell_options.cell_conflict_resolution = (
            db.LoadLayoutOptions.OverwriteCell if last else db.LoadLayoutOptions.AddToCell)
        layout.read(path, cell_options)

    # Every cell that the DEF places must have come with a layout. Cells deeper
    # down, such as the SRAMs' own, may be empty by design.
    empty = []
    for cell_index in top.each_child_cell():
        cell = layout.cell(cell_index)
        if not cell.name.startswith("VIA") and cell.is_empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"merge: {top.name} with {len(top.called_cells())} cells written to {args.out}")


if __name__ == "__main__":
    main()
