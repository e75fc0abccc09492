#!/usr/bin/env python3
"""Stream a DEF to GDS with the cells' own layouts"""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, type=Path, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, type=Path, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, type=Path, help="layouts of the cells")
    parser.add_argument("--black-box", default="", help="cells that may stay empty, as a regular expression")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    for path in [args.def_file, args.tech, *args.lef, *args.gds]:
        if not path.is_file():
            print(f"merge_gds: {path} is missing", file=sys.stderr)
            return 1
    args.out.unlink(missing_ok=True)

    # Read the DEF with LEF paths given whole
    # The technology file names its LEF relative to the DEF's folder, so a DEF read from elsewhere would lose
    # every via of the router with only a warning. The list is replaced here.
    technology = kdb.Technology()
    technology.load(str(args.tech))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(path.resolve()) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = kdb.Layout()
    print(f"merge_gds: reading {args.def_file}", flush=True)
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        print(f"merge_gds: {args.def_file} has no cell {args.top}", file=sys.stderr)
        return 1

    # Keep the vias, and empty the cells for their own layouts
    via_cells = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA"):
            via_cells += 1
        else:
            cell.clear()
    if via_cells == 0:
        print("merge_gds: the DEF gave no vias", file=sys.stderr)
        return 1

    for path in args.gds:
        print(f"merge_gds: reading {path}", flush=True)
        layout.read(str(path))

    # Copy the top cell alone, with only what it instantiates
    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # Allow no empty cell but the black boxes
    black_box = re.compile(args.black_box) if args.black_box else None
    empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != args.top]
    boxes = [name for name in empty if black_box and black_box.fullmatch(name)]
    missing = [name for name in empty if name not in boxes]
    for name in boxes:
        print(f"merge_gds: {name} stays a black box")
    if missing:
        print(f"merge_gds: no layout for {', '.join(sorted(missing))}", file=sys.stderr)
        return 1

    # Write without time stamps, so that a rebuild gives the same file
    args.out.parent.mkdir(parents=True, exist_ok=True)
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(str(args.out), options)
    print(f"merge_gds: wrote {args.out} with {merged.cells()} cells and {via_cells} vias")
    return 0


if __name__ == "__main__":
    sys.exit(main())
