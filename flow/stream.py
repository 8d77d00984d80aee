# GDS merge

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cells", action="append", default=[])
    parser.add_argument("--allow-empty", default="^$")
    args = parser.parse_args()

    # Read the DEF with the layer map and every LEF by its full path
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.map_file = args.map
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")
    print(f"stream: read {args.def_file}, {layout.cells()} cells")

    # Empty the LEF views of the cells, then fill them from the layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.cells:
        layout.read(path)
        print(f"stream: read {path}")

    # Keep only the cells under the top
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # Check that every cell has a layout and hangs under the top
    # The SRAMs' bit-cell kit holds some cells that are empty by design.
    allowed = re.compile(args.allow_empty)
    faults = 0
    empty = 0
    for cell in merged.each_cell():
        if cell.is_empty() and allowed.match(cell.name):
            empty += 1
        elif cell.is_empty():
            print(f"stream: cell {cell.name} has no layout")
            faults += 1
        elif cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
            print(f"stream: cell {cell.name} is not placed under {args.top}")
            faults += 1
    if faults:
        sys.exit(f"stream: {faults} faults, {args.gds_file} not written")

    # Write without time stamps, so that the same layout always gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.gds_file, options)
    print(f"stream: wrote {args.gds_file}, {merged.cells()} cells, {empty} of them empty by design")


if __name__ == "__main__":
    main()
