#!/usr/bin/env python3
"""Layer-by-layer XOR of two layouts"""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb


# Name GDS layers from KLayout's layer properties
def layer_names(properties):
    names = {}
    for name in re.findall(r"<name>([^<]*)</name>", Path(properties).read_text()):
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(.*)", name)
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(match.group(3).split())
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, type=Path, help="KLayout layer properties (.lyp)")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for path in (args.before, args.after, args.layers):
        if not path.is_file():
            print(f"gds-xor: {path} is missing")
            return 1
    names = layer_names(args.layers)

    # Read both layouts
    layouts = []
    for path in (args.before, args.after):
        layout = kdb.Layout()
        layout.read(str(path))
        if layout.cell(args.top) is None:
            print(f"gds-xor: {path} has no cell {args.top}")
            return 1
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        print("gds-xor: the layouts' database units differ")
        return 1
    dbu = layouts[0].dbu

    # Compare every layer that either layout draws, hierarchically
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    store = kdb.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for key in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(*key)
            top = layout.cell(args.top)
            regions.append(kdb.Region(top.begin_shapes_rec(index), store) if index is not None else kdb.Region())
        difference = regions[0] ^ regions[1]
        area = difference.area() * dbu * dbu
        count = difference.count()
        rows.append((key, names.get(key, "unnamed"), count, area))
        print(f"gds-xor: {key[0]}/{key[1]} {names.get(key, 'unnamed')}: {count} polygons, {area:.4f} um2 differ")

    with open(args.out, "w") as out:
        out.write("layer\tname\tpolygons\tarea_um2\n")
        for key, name, count, area in rows:
            out.write(f"{key[0]}/{key[1]}\t{name}\t{count}\t{area:.4f}\n")
    changed = [name for key, name, count, area in rows if count]
    print(f"gds-xor: {len(changed)} of {len(rows)} layers differ: {', '.join(changed) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
