#!/usr/bin/env python3
"""Port arcs of the hand-off timing models"""
import argparse
import re
import sys
from collections import defaultdict

GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')


def groups(text, start, end):
    """Yield (kind, name, body start, body end) of the groups directly inside text[start:end]."""
    position = start
    while True:
        found = GROUP.search(text, position, end)
        if not found:
            return
        depth = 1
        index = found.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index, end)
            if not brace:
                raise SystemExit(f"liberty-ports: unbalanced group {found[1]}({found[2]})")
            depth += 1 if brace[0] == "{" else -1
            index = brace.end()
        yield found[1], found[2], found.end(), index - 1
        position = index


def first_values(text, start, end):
    """The first entry of each delay or constraint table of a timing group, at its lightest slew and load."""
    found = []
    for kind, _, table_start, table_end in groups(text, start, end):
        if kind not in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
            continue
        values = re.search(r'values\s*\(\s*"\s*(-?[\d.]+(?:[eE][-+]?\d+)?)', text[table_start:table_end])
        if not values:
            raise SystemExit(f"liberty-ports: a {kind} table without values")
        found.append(float(values[1]))
    return found


def read_ports(path):
    text = open(path).read()
    library = next(groups(text, 0, len(text)), None)
    if not library or library[0] != "library":
        raise SystemExit(f"liberty-ports: {path} is not a Liberty library")
    cell = next((group for group in groups(text, library[2], library[3]) if group[0] == "cell"), None)
    if not cell:
        raise SystemExit(f"liberty-ports: {path} has no cell")
    pins = {}
    for kind, name, start, end in groups(text, cell[2], cell[3]):
        members = [(kind, name, start, end)]
        if kind == "bus":
            members = [group for group in groups(text, start, end) if group[0] == "pin"]
        for _, pin, pin_start, pin_end in (member for member in members if member[0] == "pin"):
            body = text[pin_start:pin_end]
            direction = re.search(r"direction\s*:\s*(\w+)", body)
            arcs = defaultdict(list)
            for arc_kind, _, arc_start, arc_end in groups(text, pin_start, pin_end):
                if arc_kind != "timing":
                    continue
                arc = text[arc_start:arc_end]
                timing_type = re.search(r"timing_type\s*:\s*(\w+)", arc)
                related = re.search(r'related_pin\s*:\s*"?(\w+)', arc)
                key = (timing_type[1] if timing_type else "combinational", related[1] if related else "")
                arcs[key] += first_values(text, arc_start, arc_end)
            pins[pin] = (direction[1] if direction else "", arcs)
    return pins


def bus_of(name):
    found = re.match(r"^(.*)\[\d+\]$", name)
    return found[1] if found else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", nargs="+", help="the hand-off timing models, one a corner")
    args = parser.parse_args()

    for path in args.liberty:
        print(f"liberty-ports: {path}", flush=True)
        pins = read_ports(path)
        if not pins:
            raise SystemExit(f"liberty-ports: {path} has no pins")

        # Sum the arcs by bus: the latest setup and hold, and the range of clock to output
        rows = defaultdict(lambda: defaultdict(list))
        for pin, (direction, arcs) in pins.items():
            for (timing_type, related), values in arcs.items():
                if values:
                    rows[(bus_of(pin), direction, related)][timing_type] += values
        print(f"{'port':16} {'dir':6} {'clock':9} {'setup':>8} {'hold':>8} {'out min':>8} {'out max':>8} "
              f"{'tree min':>8} {'tree max':>8} {'period':>8}")
        for (bus, direction, related), kinds in sorted(rows.items(), key=lambda item: (item[0][2], item[0][0])):
            def worst(kind, pick):
                values = kinds.get(kind)
                return f"{pick(values):8.1f}" if values else f"{'':8}"
            print(f"{bus:16} {direction:6} {related or '-':9} {worst('setup_rising', max)} {worst('hold_rising', max)} "
                  f"{worst('rising_edge', min)} {worst('rising_edge', max)} "
                  f"{worst('min_clock_tree_path', min)} {worst('max_clock_tree_path', max)} "
                  f"{worst('minimum_period', max)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
