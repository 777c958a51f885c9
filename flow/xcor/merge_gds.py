"""Stream a routed DEF to GDS with the layouts of its cells and blocks."""

import argparse
import os
import re
import sys

import klayout.db as db


def die_and_notch(def_file):
    """The die box and the notch, which the floorplan closes with the one
    blockage box on every routing layer that reaches the die's northeast
    corner."""
    with open(def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    blockages = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    if not units or not die or not blockages:
        sys.exit(f"merge: no units, rectangular die area or blockages in {def_file}")
    die = tuple(int(value) for value in die.groups())
    corner = set()
    for match in re.finditer(r"- LAYER \S+ RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
        box = tuple(int(value) for value in match.groups())
        if box[2:] == die[2:]:
            corner.add(box)
    if len(corner) != 1:
        sys.exit(f"merge: expected one notch blockage in {def_file}, found {sorted(corner)}")
    scale = 1.0 / int(units.group(1))
    return [db.DBox(*(value * scale for value in box)) for box in (die, corner.pop())]


def die_layer(map_file):
    """The layer and datatype that the layer map gives the die area."""
    with open(map_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == "DIEAREA":
                return int(fields[2]), int(fields[3])
    sys.exit(f"merge: no DIEAREA layer in {map_file}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lefs", required=True, help="LEF files, space separated")
    parser.add_argument("--cells", required=True, help="GDS files of the cells, space separated; the last one wins")
    parser.add_argument("--rectangle", action="store_true", help="the die box is the outline; there is no notch")
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lefs.split()]
    map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
    config.map_file = map_file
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

    if args.rectangle:
        save = db.SaveLayoutOptions()
        save.format = "GDS2"
        save.select_cell(top.cell_index())
        layout.write(args.out, save)
        print(f"merge: {top.name} with {len(top.called_cells())} cells and a rectangular outline written to {args.out}")
        return

    # The DEF reader draws the die box on the kit's cell boundary layer
    # (prBoundary). It is replaced by the L, so that the notch shows as open.
    # Magic takes each rectangle of that layer as the cell's boundary, so it
    # warns that the L's second one redefines it. Its extraction is the same.
    die, notch = die_and_notch(args.def_file)
    boundary = top.shapes(layout.layer(*die_layer(map_file)))
    die_box = die.to_itype(layout.dbu)
    for shape in [shape for shape in boundary.each() if shape.is_box() and shape.box == die_box]:
        boundary.erase(shape)
    boundary.insert(db.Region(die_box) - db.Region(notch.to_itype(layout.dbu)))

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"merge: {top.name} with {len(top.called_cells())} cells and an L outline less the notch {notch} written to {args.out}")


if __name__ == "__main__":
    main()
