import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the kit's cell layouts")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology of the platform, for its layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the abstracts")
    parser.add_argument("--cells", action="append", default=[], help="GDS with the layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    args = parser.parse_args()

    # KLayout counts LEF paths from the DEF's folder, so they are made absolute here.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: no cell {args.top} in {args.def_file}")

    # cells keep only their name from the LEF; their layout comes from the kit's GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.cells:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in merged.each_cell():
        if cell.name == args.top or not cell.is_empty():
            continue
        if allowed is None or not allowed.fullmatch(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    merged.write(args.gds_file)
    print(f"merge: {args.gds_file} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
