#!/usr/bin/env python3
"""GDS merge"""
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--cells", action="append", default=[], help="GDS file of cell layouts")
    parser.add_argument("--allow-empty", default="", help="comma-separated prefixes of cells that may have no layout")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    # Read the DEF with the technology's layer map and every LEF named here
    # The LEF paths are made absolute, because the technology file counts its own
    # from the DEF's folder and would lose the vias otherwise.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    print(f"gds merge: reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Replace each cell's abstract with its layout from the cell libraries
    # The reader makes a cell of every via, which has no library layout.
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    placed = {name for name in placed if not name.startswith("VIA_")}
    layouts = db.Layout()
    for path in args.cells:
        layouts.read(path)
    found = set()
    for name in sorted(placed):
        source = layouts.cell(name)
        if source is None:
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source)
        found.add(name)
    allowed = tuple(prefix for prefix in args.allow_empty.split(",") if prefix)
    missing = sorted(name for name in placed - found if not name.startswith(allowed))
    if missing:
        sys.exit(f"gds merge: no layout for {', '.join(missing)}")
    print(f"gds merge: {len(found)} cells from their layouts, {len(placed) - len(found)} kept as abstracts", flush=True)

    # Write the merged layout
    layout.write(args.gds_file)
    print(f"gds merge: wrote {args.gds_file} ({os.path.getsize(args.gds_file) / 1e6:.1f} MB)", flush=True)


if __name__ == "__main__":
    main()
