#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    args = parser.parse_args()

    # READ
    # The LEF list is given here in full, because the paths in the .lyt count
    # from the DEF's folder and a miss only costs the vias a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # CELLS WITHOUT LAYOUT
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = set(top.called_cells())
    empty = []
    for index in used:
        cell = layout.cell(index)
        if cell.bbox().empty():
            empty.append(cell.name)
    missing = sorted(name for name in empty if not (allowed and allowed.fullmatch(name)))
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {' '.join(missing[:20])}")

    # Library cells that the design does not place would stand as extra top
    # cells, so they are removed.
    for index in list(layout.top_cells()):
        if index.cell_index() != top.cell_index():
            layout.delete_cell_rec(index.cell_index())
    if len(layout.top_cells()) != 1:
        sys.exit("gds: more than one top cell is left")

    layout.write(args.out)
    print(f"GDS {args.out}: {len(used)} cells under {args.top}, "
          f"{len(empty)} without layout ({' '.join(sorted(empty))})")


if __name__ == "__main__":
    main()
