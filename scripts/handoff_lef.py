#!/usr/bin/env python3
"""Hand-off abstract check and pin table"""
import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SETTINGS = ("north_layers", "south_layers", "west_layers", "supply_strap_layers")
EDGES = ("north", "south", "west", "east")
SUPPLIES = {"POWER": "VDD", "GROUND": "VSS"}
BLOCKED_LAYERS = [f"M{number}" for number in range(1, 8)]
TOUCH_UM = 0.001


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, ok, what, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {what}: {detail}", flush=True)
        if not ok:
            self.failures += 1


def read_settings(path):
    script = (f"source {{{path}}}\n"
              "foreach name {" + " ".join(SETTINGS) + "} {\n"
              "  if {![info exists $name]} { puts stderr \"missing $name\"; exit 1 }\n"
              "  puts \"$name\\t[set $name]\"\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"handoff-lef: can't read {path}: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines())


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"handoff-lef: {path} holds no macro")
    name, body = macro[1], macro[2]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise SystemExit(f"handoff-lef: {name} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[pin] = {
            "direction": direction[1] if direction else "",
            "use": use[1] if use else "SIGNAL",
            "shapes": layer_rects(pin_body, path, pin),
        }
    obstructions = defaultdict(list)
    found = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
    if found:
        for layer, rect in layer_rects(found[1], path, "OBS"):
            obstructions[layer].append(rect)
    return name, float(size[1]), float(size[2]), pins, obstructions


def layer_rects(body, path, owner):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0] in ("PORT", "END", "DIRECTION", "USE", "SHAPE", "CLASS"):
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer and len(words) == 5:
            shapes.append((layer, tuple(float(word) for word in words[1:])))
        else:
            raise SystemExit(f"handoff-lef: {path}, {owner}: unparsed line '{line.strip()}'")
    return shapes


def edge_of(rect, width, height):
    x_low, y_low, x_high, y_high = rect
    touching = []
    if abs(y_high - height) < TOUCH_UM:
        touching.append("north")
    if abs(y_low) < TOUCH_UM:
        touching.append("south")
    if abs(x_low) < TOUCH_UM:
        touching.append("west")
    if abs(x_high - width) < TOUCH_UM:
        touching.append("east")
    return touching[0] if len(touching) == 1 else "inside" if not touching else "corner"


def along(rect, edge):
    x_low, y_low, x_high, y_high = rect
    return (x_low + x_high) / 2 if edge in ("north", "south") else (y_low + y_high) / 2


def first_hole(rects, width, height):
    """The first point of the box that no rectangle covers, or None."""
    xs = sorted({0.0, width, *(x for rect in rects for x in (rect[0], rect[2]) if 0 < x < width)})
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        reach = 0.0
        for low, high in spans:
            if low > reach + 1e-6:
                break
            reach = max(reach, high)
        if reach < height - 1e-6:
            return left, reach
    return None


def bus_of(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    return (found[1], int(found[2])) if found else (name, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    parser.add_argument("--edge", action="append", default=[], metavar="PREFIX=EDGE",
                        help="the edge of the pins whose names begin with PREFIX; * for the rest")
    parser.add_argument("--table", help="write every pin here, one a line")
    parser.add_argument("--run", help="the run named in the table's header, needed with --table")
    parser.add_argument("--run-source", default="HANDOFF_RUN in flow/layout.mk",
                        help="where the run number is set, for the header")
    args = parser.parse_args()
    if args.table and not (args.run or "").isdigit():
        raise SystemExit("handoff-lef: give --run with the run number for the table's header")
    report = Report()

    settings = read_settings(args.settings)
    edges = [rule.split("=", 1) for rule in args.edge]
    if not edges or any(edge not in EDGES for _, edge in edges):
        raise SystemExit("handoff-lef: give --edge PREFIX=EDGE, with north, south, west or east")
    print(f"handoff-lef: reading {args.lef}", flush=True)
    name, width, height, pins, obstructions = read_lef(args.lef)
    print(f"handoff-lef: {name}, {width:g} um by {height:g} um, {len(pins)} pins", flush=True)

    # Check signal pins against their edge and its layers
    rows = []
    misplaced = []
    for pin, data in sorted(pins.items()):
        if data["use"] in SUPPLIES:
            continue
        expected = next((edge for prefix, edge in edges if prefix != "*" and pin.startswith(prefix)),
                        next((edge for prefix, edge in edges if prefix == "*"), None))
        layers = settings.get(f"{expected}_layers", "").split()
        if len(data["shapes"]) != 1:
            misplaced.append(f"{pin} has {len(data['shapes'])} shapes")
            continue
        layer, rect = data["shapes"][0]
        edge = edge_of(rect, width, height)
        if edge != expected or layer not in layers:
            misplaced.append(f"{pin} on {edge} {layer}, expected {expected} {'/'.join(layers)}")
        rows.append((pin, data["direction"], edge, layer, along(rect, edge)))
    report.result(not misplaced, "signal pins on their edges and layers",
                  f"{len(rows)} pins" if not misplaced else "; ".join(misplaced[:5]) +
                  (f"; and {len(misplaced) - 5} more" if len(misplaced) > 5 else ""))

    # Check the supply pins on the top straps
    top = settings["supply_strap_layers"].split()[-1]
    for use, supply in SUPPLIES.items():
        found = [pin for pin, data in pins.items() if data["use"] == use]
        shapes = [shape for pin in found for shape in pins[pin]["shapes"]]
        on_top = [rect for layer, rect in shapes if layer == top]
        full = [rect for rect in on_top if rect[3] - rect[1] > 0.9 * height]
        ok = found == [supply] and shapes and len(on_top) == len(shapes) and len(full) == len(on_top)
        report.result(ok, f"supply pin {supply}",
                      f"{len(on_top)} straps on {top} across the block" if ok else
                      f"pins {found or 'none'}, {len(on_top)} of {len(shapes)} shapes on {top}, "
                      f"{len(full)} spanning the block")

    # Check that obstructions close M1 to M7 over the whole block
    for layer in BLOCKED_LAYERS:
        hole = first_hole(obstructions.get(layer, []), width, height)
        report.result(hole is None, f"obstruction on {layer}",
                      f"{len(obstructions.get(layer, []))} rectangles cover the block" if hole is None else
                      f"open at x {hole[0]:g} um, y {hole[1]:g} um")

    # List the pins and sum them by bus
    if args.table:
        with open(args.table, "w") as table:
            table.write(f"# Schedar-HJE pin list of run {args.run} ({args.run_source})\n"
                        f"# Generated by make handoff with scripts/handoff_lef.py from {Path(args.lef).name}. "
                        "Change the flow, not this file.\n")
            table.write("pin\tdirection\tedge\tlayer\tposition_um\n")
            for pin, direction, edge, layer, position in rows:
                table.write(f"{pin}\t{direction}\t{edge}\t{layer}\t{position:.3f}\n")
        print(f"handoff-lef: wrote {args.table}", flush=True)
    buses = defaultdict(list)
    for row in rows:
        buses[bus_of(row[0])[0]].append(row)
    print(f"{'bus':16} {'width':>5}  {'direction':9} {'edge':6} {'layers':8} position (um)")
    for bus, members in sorted(buses.items(), key=lambda item: (item[1][0][2], min(row[4] for row in item[1]))):
        positions = [row[4] for row in members]
        print(f"{bus:16} {len(members):5}  {members[0][1].lower():9} {members[0][2]:6} "
              f"{'/'.join(sorted({row[3] for row in members})):8} {min(positions):.2f} to {max(positions):.2f}")

    print(f"handoff-lef: {'FAIL' if report.failures else 'PASS'}"
          f"{f', {report.failures} checks failed' if report.failures else ''}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
