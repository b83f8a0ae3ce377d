# ============================================================================
# stream.py : routed DEF to GDS with the kit cells merged
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell libraries")
    parser.add_argument("--allow-empty", default="", help="cells with no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's own LEF list holds paths relative to the flow's
    # folder, so every LEF is named here with its full path instead.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: no cell {args.top} in {args.def_file}")

    # Cell views from LEF are emptied and filled again from the libraries.
    # Vias that the DEF reader made stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for library in args.gds:
        layout.read(library)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"stream: {cell.name} has no layout and stays a black box")
            else:
                print(f"stream: {cell.name} has no layout")
                errors += 1
        elif cell.parent_cells() == 0:
            print(f"stream: {cell.name} is not placed in {args.top}")
            errors += 1

    if errors:
        sys.exit(f"stream: {errors} faults, no GDS written")
    result.write(args.out)
    print(f"stream: wrote {args.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
