# ============================================================================
# stream.py : top GDS from the final DEF and the bank GDS
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("CELL", "GDS"))
    parser.add_argument("--allow-empty", default="^$")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with empty cells for every macro
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"stream: {args.def_file} read, top cell {top.name}")

    # Standard cells fill their empty cells by name.
    for path in args.cells:
        layout.read(path)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    # Each block's own cell tree is copied under its empty cell, so that its
    # cells can never merge with the top's cells of the same name.
    for name, path in args.block:
        target = layout.cell(name)
        if target is None:
            sys.exit(f"stream: the DEF places no {name}")
        if not target.is_empty():
            sys.exit(f"stream: {name} already has a layout")
        block_layout = db.Layout()
        block_layout.read(path)
        source = block_layout.cell(name)
        if source is None:
            sys.exit(f"stream: {path} holds no cell {name}")
        target.copy_tree(source)
        print(f"stream: {name} from {path}")

    # Every placed cell needs a layout, but for the allowed names.
    allowed = re.compile(args.allow_empty)
    empty = set()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not allowed.search(cell.name):
            empty.add(cell.name)
    if empty:
        sys.exit(f"stream: cells without a layout: {', '.join(sorted(empty)[:20])}")

    layout.write(args.out)
    print(f"stream: wrote {args.out}")


if __name__ == "__main__":
    main()
