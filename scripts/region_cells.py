#!/usr/bin/env python3
"""Cell area by floorplan region"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Name patterns of the units, first match wins
# Synthesis flattens the design, so most logic cells carry no unit name and count as "other".
GROUPS = (("ingress", "u_ingress."), ("egress", "u_egress."), ("key crossbar", "u_key_xbar."),
          ("registers", "u_regs."), ("sequencer", "u_sequencer."), ("bank sequencer", ".u_bank_sequencer."),
          ("key verify", ".u_key_verify."), ("clock tree", "clkbuf"), ("clock tree", "clkgate"),
          ("hold buffers", "hold"), ("spares", "spare_"))


def read_sizes(paths):
    sizes = {}
    current = None
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                current = words[1]
            elif words[:1] == ["SIZE"] and current:
                sizes[current] = (float(words[1]), float(words[3]))
            elif words[:1] == ["CLASS"] and current and len(words) > 1 and words[1] in ("BLOCK",):
                sizes.setdefault("_blocks", set()).add(current)
    return sizes


def group_of(name):
    for group, pattern in GROUPS:
        if pattern in name or name.startswith(pattern):
            return group
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    sizes = read_sizes(args.lef)
    blocks = sizes.pop("_blocks", set())
    text = Path(args.def_file).read_text(errors="replace")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        print(f"FAIL input: {args.def_file} gives no UNITS")
        return 2
    scale = float(units[1])
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        print("FAIL input: no COMPONENTS section")
        return 2
    cells = []
    macros = []
    for statement in section[1].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if not match:
            continue
        name, master = match[1].replace("\\", ""), match[2]
        if master not in sizes:
            print(f"FAIL input: no LEF size for {master}")
            return 2
        width, height = sizes[master]
        x, y = int(match[3]) / scale, int(match[4]) / scale
        if master in blocks:
            macros.append((x, y, x + width, y + height))
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            cells.append((name, x + width / 2, y + height / 2, width * height))

    if not macros or not cells:
        print(f"FAIL input: {args.def_file} places {len(macros)} macros and {len(cells)} cells")
        return 2

    # Regions from the macro band
    band_low = min(box[1] for box in macros)
    band_high = max(box[3] for box in macros)
    columns = sorted({(box[0], box[2]) for box in macros})
    span_west = columns[0][0]
    gaps = [(west[1], east[0]) for west, east in zip(columns, columns[1:]) if east[0] - west[1] > 1.0]

    def region(x, y):
        if y >= band_high:
            return "north channel"
        if y < band_low:
            return "south channel"
        if x < span_west:
            return "west column"
        for index, (low, high) in enumerate(gaps):
            if low <= x < high:
                return f"channel {index}"
        return "over a column"

    table = defaultdict(lambda: defaultdict(float))
    for name, x, y, area in cells:
        table[region(x, y)][group_of(name)] += area
    regions = ["north channel", "west column"] + [f"channel {i}" for i in range(len(gaps))] + ["south channel", "over a column"]
    groups = sorted({group for row in table.values() for group in row})
    print("region".ljust(15) + "".join(f"{group[:12]:>13}" for group in groups) + f"{'total':>10}")
    for name in regions:
        row = table.get(name, {})
        print(name.ljust(15) + "".join(f"{row.get(group, 0.0):13.1f}" for group in groups) + f"{sum(row.values()):10.1f}")
    print(f"band {band_low:.2f} to {band_high:.2f} um, columns from x = {span_west:.2f} um, {len(gaps)} channels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
