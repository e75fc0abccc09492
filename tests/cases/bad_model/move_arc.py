#!/usr/bin/env python3
"""Copy of a block model with one port's arcs moved"""
import argparse
import re
import sys

TABLES = {
    "hold_rising": ("rise_constraint", "fall_constraint"),
    "setup_rising": ("rise_constraint", "fall_constraint"),
    "rising_edge": ("cell_rise", "cell_fall"),
}


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("move-arc: unbalanced braces")


def shifted(values, shift):
    return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{float(number[0]) + shift:.2f}", values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True, choices=sorted(TABLES))
    parser.add_argument("--shift", type=float, required=True, help="ps added to every value of the arc's tables")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.liberty).read()
    found = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(args.pin), text)
    if not found:
        sys.exit(f"move-arc: no pin {args.pin} in {args.liberty}")
    pin_start, pin_end = found.start(), group_end(text, found.start())
    body = text[pin_start:pin_end]

    # Shift every table of each matching timing group
    pieces = []
    position = 0
    moved = 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        end = group_end(body, timing.start())
        group = body[timing.start():end]
        if not re.search(r"timing_type\s*:\s*%s\s*;" % args.timing_type, group):
            continue
        for table in TABLES[args.timing_type]:
            group, count = re.subn(r"(\b%s\s*\([^)]*\)\s*\{\s*values\s*\()([^;]*?)(\)\s*;)" % table,
                                   lambda match: match[1] + shifted(match[2], args.shift) + match[3], group)
            moved += count
        pieces.append(body[position:timing.start()])
        pieces.append(group)
        position = end
    pieces.append(body[position:])
    if not moved:
        sys.exit(f"move-arc: pin {args.pin} has no {args.timing_type} table")

    with open(args.out, "w") as stream:
        stream.write(f"/* Copy of {args.liberty} made by tests/cases/bad_model/move_arc.py: {args.pin} "
                     f"{args.timing_type} moved by {args.shift:+g} ps */\n")
        stream.write(text[:pin_start] + "".join(pieces) + text[pin_end:])
    print(f"move-arc: {args.pin} {args.timing_type}, {moved} tables moved by {args.shift:+g} ps, written to {args.out}")


if __name__ == "__main__":
    main()
