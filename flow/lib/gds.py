import os
import re
import sys

import klayout.db as db


def load_options(tech_file, lefs):
    # The technology's LEF and map paths would count from the DEF's folder,
    # where a DEF streamed from elsewhere loses its vias; name them outright.
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), "sg13g2.map")
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    options.lefdef_config = config
    return options


def main():
    top_name = os.environ["GDS_TOP"]
    def_file = os.environ["GDS_DEF"]
    out_file = os.environ["GDS_OUT"]
    lefs = os.environ["GDS_LEFS"].split()
    cell_files = os.environ["GDS_CELLS"].split()
    allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

    layout = db.Layout()
    layout.read(def_file, load_options(os.environ["GDS_TECH"], lefs))
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds: no cell {top_name} in {def_file}")

    # CELL LAYOUTS
    # The LEF stand-ins are emptied and filled again from the GDS files.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for cell_file in cell_files:
        layout.read(cell_file)

    used = [layout.cell(index) for index in top.called_cells()]
    missing = [cell.name for cell in used if cell.is_empty() and not allow_empty.search(cell.name)]
    if missing:
        sys.exit("gds: no layout for " + ", ".join(sorted(missing)))

    # Only the design's own tree is written.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)
    result.write(out_file)
    print(f"gds: wrote {out_file} with {result.cells()} cells")


if __name__ == "__main__":
    main()
