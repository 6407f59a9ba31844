#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and hardened blocks")
    parser.add_argument("--blackbox", action="append", default=[], help="macros that have no layout and stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LAYER MAP
    # The platform's map puts pins on datatype 251 and labels on 2, and its
    # unit of 0.25 nm is that of the cells' layouts, so they keep their grid.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.paths_relative_to_cwd = True
    config.lef_files = args.lef
    config.read_lef_with_def = False

    # Each cell is taken from the layout that holds its name. The SRAMs have
    # none and stay empty cells, as black boxes.
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # CHECKS
    # A cell with no shapes means a layout that did not load.
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.bbox().empty() and cell.name not in args.blackbox:
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells without shapes: {' '.join(sorted(empty)[:10])}")

    # Cells of the layouts that the design does not place are dropped, so the
    # file holds one top cell.
    for other in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        other.prune_cell()

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out}, {len(list(top.called_cells()))} cells under {args.top}")


if __name__ == "__main__":
    main()
