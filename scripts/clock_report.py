#!/usr/bin/env python3
"""Clock skew, insertion delay, clock wire by layer and clock transitions"""
import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCKS = ("core_clk", "hclk")
CORNERS = ("SS", "FF")
SINK_PINS = {"CLK", "clk"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class ReportError(Exception):
    pass


def read_latency(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    sinks = defaultdict(list)
    with path.open() as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames != ["clock", "pin", "cell", "late_ps", "early_ps"]:
            raise ReportError(f"{path} has no latency table")
        for row in rows:
            try:
                sinks[row["clock"]].append((float(row["late_ps"]), float(row["early_ps"]), row["pin"], row["cell"]))
            except ValueError as error:
                raise ReportError(f"{path}: unreadable row for {row['pin']}: {error}") from error
    for clock in CLOCKS:
        if not sinks.get(clock):
            raise ReportError(f"{path} lists no sink of {clock}")
    return sinks


def read_slews(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    pins = defaultdict(list)
    with path.open() as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames != ["clock", "pin", "cell", "slew_ps"]:
            raise ReportError(f"{path} has no transition table")
        for row in rows:
            if None in row or None in row.values():
                raise ReportError(f"{path}: line {rows.line_num} does not have four fields")
            try:
                slew = float(row["slew_ps"])
            except (TypeError, ValueError) as error:
                raise ReportError(f"{path}: unreadable row for {row['pin']}: {error}") from error
            # Reject a pin the timer gave no transition, since it reads as a huge negative number
            if not 0.0 <= slew < 1e6:
                raise ReportError(f"{path}: no transition for {row['pin']} ({row['slew_ps']})")
            pins[row["clock"]].append((slew, row["pin"], row["cell"]))
    for clock in CLOCKS:
        if not pins.get(clock):
            raise ReportError(f"{path} lists no pin of {clock}")
    return pins


def read_macro_sides(path):
    """Each SRAM's clock arrival and the worst setup slack of its address and read sides"""
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    srams = []
    with path.open() as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames != ["sram", "cell", "clock", "late_ps", "address_slack_ps", "read_slack_ps"]:
            raise ReportError(f"{path} has no SRAM table")
        for row in rows:
            try:
                srams.append((row["sram"], row["cell"], row["clock"], float(row["late_ps"]),
                              float(row["address_slack_ps"]), float(row["read_slack_ps"])))
            except (TypeError, ValueError) as error:
                raise ReportError(f"{path}: unreadable row for {row['sram']}: {error}") from error
    if not srams:
        raise ReportError(f"{path} lists no SRAM")
    return srams


def corner_table(text):
    corner, _, path = text.partition("=")
    if corner not in CORNERS or not path:
        raise argparse.ArgumentTypeError(f"give CORNER=FILE with CORNER one of {', '.join(CORNERS)}")
    return corner, Path(path)


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise ReportError(f"{path} has no {name} section")
    return match[1]


def wire_pieces(routing, scale):
    """Layer and length of each straight wire piece in one net's routing, patches and vias left out."""
    pieces = []
    routing = re.sub(r"RECT\s*\([^)]*\)|VIRTUAL\s*\([^)]*\)", " ", routing)
    for route in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", routing)[1:]:
        layer = route.split()[0]
        previous = None
        for match in POINT.finditer(route):
            x = previous[0] if match[1] == "*" else int(match[1])
            y = previous[1] if match[2] == "*" else int(match[2])
            if previous is not None and (x, y) != previous:
                pieces.append((layer, (abs(x - previous[0]) + abs(y - previous[1])) / scale))
            previous = (x, y)
    return pieces


def read_tracks(text):
    """Offset and pitch of each layer's tracks by direction, in database units"""
    tracks = {}
    for axis, start, step, names in re.findall(
            r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);", text, re.M):
        for layer in names.split():
            tracks[(layer, axis)] = (int(start), int(step))
    return tracks


def grids_meet(first, second):
    """Two track grids share a track where their offsets differ by a multiple of their pitches' common divisor"""
    return (first[0] - second[0]) % math.gcd(first[1], second[1]) == 0


def track_cause(tracks, scale):
    """One sentence on why a via stack from a pin to M6 needs wire on M4 and M5, from the DEF's tracks"""
    pairs = (("M4", "M6", "Y"), ("M3", "M5", "X"))
    missing = [f"{layer} {axis}" for lower, upper, axis in pairs for layer in (lower, upper)
               if (layer, axis) not in tracks]
    if missing:
        return f"the DEF gives no tracks for {', '.join(missing)}, so the cause is not read from the track grid"

    def grid(layer, axis):
        start, step = tracks[(layer, axis)]
        return f"{axis.lower()} = {start / scale:g} + {step / scale:g}k um"

    met = [(lower, upper) for lower, upper, axis in pairs if grids_meet(tracks[(lower, axis)], tracks[(upper, axis)])]
    if met:
        return ("the track grid does not force them, since "
                + " and ".join(f"{lower}'s tracks meet {upper}'s" for lower, upper in met))
    return (f"M4's tracks ({grid('M4', 'Y')}) never meet M6's ({grid('M6', 'Y')}), and M3's ({grid('M3', 'X')}) "
            f"never meet M5's ({grid('M5', 'X')}), so every via stack from a cell pin up to M6 has short "
            f"offsets on M4 and M5 at least")


def read_clock_wires(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise ReportError(f"{path} gives no units")
    scale = float(units[1])
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section(text, "COMPONENTS", path), re.M))

    layers = {"trunk": defaultdict(float), "leaf": defaultdict(float)}
    counts = {"trunk": 0, "leaf": 0}
    trunk_below = []
    low_pieces = []
    for statement in section(text, "NETS", path).split(";"):
        if "+ USE CLOCK" not in statement:
            continue
        name = statement.split()[1]
        sinks = 0
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            master = masters.get(instance, "")
            if pin in SINK_PINS and not master.startswith("ICG"):
                sinks += 1
        kind = "leaf" if sinks else "trunk"
        counts[kind] += 1
        pieces = wire_pieces(statement, scale)
        lengths = defaultdict(float)
        for layer, length in pieces:
            lengths[layer] += length
        for layer, length in lengths.items():
            layers[kind][layer] += length
        if kind == "trunk":
            below = sum(length for layer, length in lengths.items() if layer_number(layer) < 6)
            if below > 0:
                trunk_below.append((below, name))
            low_pieces.extend((length, layer, name) for layer, length in pieces if layer_number(layer) < 6)
    if not counts["trunk"] or not counts["leaf"]:
        raise ReportError(f"{path} has no routed clock tree (trunk nets {counts['trunk']}, leaf nets {counts['leaf']})")
    cause = track_cause(read_tracks(text), scale)
    return layers, counts, sorted(trunk_below, reverse=True), low_pieces, cause


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match[1]) if match else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--latency", required=True, type=Path, help="sink table from flow/clock_timing.tcl")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--slew", action="append", required=True, type=corner_table,
                        help="CORNER=FILE, a transition table from flow/clock_timing.tcl, once per corner")
    parser.add_argument("--max-skew-ps", type=float, default=80.0)
    parser.add_argument("--max-latency-ps", type=float, default=350.0)
    parser.add_argument("--max-slew-ps", type=float, default=60.0)
    parser.add_argument("--worst-count", type=int, default=10)
    parser.add_argument("--macro-sides", type=Path,
                        help="SRAM table from flow/clock_timing.tcl: clock arrival, address and read side slacks")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        print(f"clock_report: reading {args.latency}", flush=True)
        sinks = read_latency(args.latency)
        print(f"clock_report: reading {args.def_file}", flush=True)
        layers, counts, trunk_below, low_pieces, cause = read_clock_wires(args.def_file)
    except ReportError as error:
        print(f"clock_report: error: {error}", file=sys.stderr)
        return 1

    # Skew and insertion delay at SS
    lines.append("Clock arrival at SS, late, derated (ps)")
    lines.append(f"{'clock':10} {'sinks':>6} {'earliest':>9} {'latest':>9} {'skew':>7} {'limit':>7}  latest sink")
    for clock in CLOCKS:
        arrivals = sorted(sinks[clock])
        earliest, latest = arrivals[0], arrivals[-1]
        skew = latest[0] - earliest[0]
        lines.append(f"{clock:10} {len(arrivals):6d} {earliest[0]:9.1f} {latest[0]:9.1f} {skew:7.1f} "
                     f"{args.max_skew_ps:7.1f}  {latest[2]}")
        if skew > args.max_skew_ps:
            failures.append(f"{clock} skew {skew:.1f} ps over {args.max_skew_ps:g} ps")
        if latest[0] > args.max_latency_ps:
            failures.append(f"{clock} insertion delay {latest[0]:.1f} ps over {args.max_latency_ps:g} ps at {latest[2]}")
    macro_arrivals = [entry for clock in CLOCKS for entry in sinks[clock] if entry[3].startswith("fakeram")]
    if macro_arrivals:
        lines.append(f"SRAM clock pins: {min(macro_arrivals)[0]:.1f} to {max(macro_arrivals)[0]:.1f} ps")

    # Each SRAM's clock against the registers', with both sides of its edge
    # An SRAM clocked early takes time from its address cycle and gives it to its read cycle, so an offset is
    # judged by the side that it shortens: it must keep a positive setup slack.
    if args.macro_sides:
        lines.append("")
        lines.append("SRAM clocks at SS: offset from the mean register arrival, and setup slack of both sides (ps)")
        try:
            srams = read_macro_sides(args.macro_sides)
        except ReportError as error:
            srams = []
            failures.append(f"SRAM sides unchecked: {error}")
            lines.append("unreadable")
        means = {clock: sum(entry[0] for entry in sinks[clock] if not entry[3].startswith("fakeram"))
                 / max(1, sum(1 for entry in sinks[clock] if not entry[3].startswith("fakeram"))) for clock in CLOCKS}
        lines.append(f"{'sram':40} {'arrival':>8} {'offset':>8} {'address':>8} {'read':>8}")
        for sram, cell, clock, late, address, read in sorted(srams):
            if clock not in means:
                failures.append(f"SRAM {sram} is clocked by {clock or 'no clock'}")
                continue
            offset = late - means[clock]
            lines.append(f"{sram:40} {late:8.1f} {offset:+8.1f} {address:+8.1f} {read:+8.1f}")
            if min(address, read) < 0:
                failures.append(f"SRAM {sram}: setup slack {address:+.1f} ps on the address side and {read:+.1f} ps "
                                f"on the read side, with its clock {offset:+.1f} ps from the registers' mean")
        if srams:
            lines.append(f"worst address side {min(entry[4] for entry in srams):+.1f} ps, worst read side "
                         f"{min(entry[5] for entry in srams):+.1f} ps")

    # Clock wire by layer
    lines.append("")
    lines.append(f"Clock wire by layer (um): {counts['trunk']} trunk nets, {counts['leaf']} leaf nets")
    every = sorted(set(layers["trunk"]) | set(layers["leaf"]), key=layer_number)
    lines.append(f"{'layer':6} {'trunk':>10} {'leaf':>10}")
    for layer in every:
        lines.append(f"{layer:6} {layers['trunk'][layer]:10.1f} {layers['leaf'][layer]:10.1f}")
    below = sum(length for layer, length in layers["trunk"].items() if layer_number(layer) < 6)
    lines.append(f"trunk wire below M6: {below:.1f} um on {len(trunk_below)} nets")
    if low_pieces:
        longest = max(low_pieces)
        lines.append(f"trunk pieces below M6: {len(low_pieces)}, longest {longest[0]:.3f} um ({longest[1]}, {longest[2]})")
        lines.append(f"cause: {cause}")
    else:
        lines.append("trunk pieces below M6: 0")
    for length, name in trunk_below[:10]:
        lines.append(f"  {name}: {length:.2f} um")
    if below > 0:
        failures.append(f"{below:.1f} um of trunk wire below M6")

    # Clock transitions at each corner
    # A corner whose table is missing or unreadable fails, so that an unmeasured corner never passes.
    tables = dict(args.slew)
    lines.append("")
    lines.append(f"Clock transitions, worst of rise and fall (ps), limit {args.max_slew_ps:g}")
    lines.append(f"{'corner':6} {'clock':10} {'pins':>6} {'worst':>7} {'over':>5}  worst pin")
    worst_pins = {}
    for corner in CORNERS:
        if corner not in tables:
            failures.append(f"clock transitions at {corner} unchecked: no table given")
            lines.append(f"{corner:6} no table")
            continue
        print(f"clock_report: reading {tables[corner]}", flush=True)
        try:
            pins = read_slews(tables[corner])
        except ReportError as error:
            failures.append(f"clock transitions at {corner} unchecked: {error}")
            lines.append(f"{corner:6} unreadable")
            continue
        every = []
        for clock in CLOCKS:
            ranked = sorted(pins[clock], reverse=True)
            over = [entry for entry in ranked if entry[0] > args.max_slew_ps]
            worst = ranked[0]
            lines.append(f"{corner:6} {clock:10} {len(ranked):6d} {worst[0]:7.1f} {len(over):5d}  {worst[1]} ({worst[2]})")
            if over:
                failures.append(f"{clock} transition {worst[0]:.1f} ps over {args.max_slew_ps:g} ps at {corner} "
                                f"on {len(over)} pins, worst {worst[1]}")
            every.extend((slew, clock, pin, cell) for slew, pin, cell in ranked)
        worst_pins[corner] = sorted(every, reverse=True)[:args.worst_count]
    for corner, entries in worst_pins.items():
        lines.append(f"Worst clock pins at {corner}:")
        for slew, clock, pin, cell in entries:
            mark = "  over" if slew > args.max_slew_ps else ""
            lines.append(f"  {slew:7.1f}  {clock:10} {pin} ({cell}){mark}")

    report = "\n".join(lines + [""] + [f"FAIL {failure}" for failure in failures]
                       + ([] if failures else ["PASS skew, insertion delay, trunk layers and clock transitions"]))
    print(report)
    if args.out:
        args.out.write_text(report + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
