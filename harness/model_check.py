#!/usr/bin/env python3
"""Block model against flat timing, by port group"""
import argparse
import sys

# Allowed difference between the model's and the flat slack of a port group, in ps
# The model gives each port one arc, the worst path through it, as a table over the clock pin's slew and the
# port's slew or load, written at two decimals, and the top reads it by interpolation between index points. Its
# clock-to-output arcs take the top's data derate as a whole, where flat timing derates the engine's clock tree
# and its data path apart. Together these leave up to 6.4 ps on this block, well below a 20 ps error in one arc.
TOLERANCE_PS = 8.0

# Groups that the model cannot carry, with the reason
# hresetn reaches core_clk only at its synchronizer, under a bound that ignores clock latency. The model folds
# the engine's core_clk latency into the arc's setup value, where the bound cannot take it out, so the model
# reads this path 150 to 220 ps better than flat timing.
NOT_COMPARED = {
    ("hresetn to core_clk", "setup"): "its bound ignores clock latency, which the model's setup arc holds",
}

KINDS = {"inside": 6, "group": 6, "arrival": 5, "whole": 3}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    groups = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if not fields or fields[0] not in KINDS or len(fields) != KINDS[fields[0]]:
            fail(f"unparsed line {number} of {path}: {line!r}")
        if fields[0] != "group":
            continue
        _, group, check, slack, start, end = fields
        if check not in ("setup", "hold"):
            fail(f"unparsed line {number} of {path}: {line!r}")
        if slack == "none":
            fail(f"{group} {check} has no paths in {path}")
        try:
            value = float(slack)
        except ValueError:
            fail(f"unparsed slack on line {number} of {path}: {line!r}")
        if (group, check) in groups:
            fail(f"{group} {check} twice in {path}")
        groups[(group, check)] = (value, start, end)
    if not groups:
        fail(f"{path} holds no port groups")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", action="append", required=True,
                        help="NAME=FLAT,MODEL: the flat and model tables of one mode and corner")
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    parser.add_argument("--table", help="write the comparison here")
    args = parser.parse_args()

    rows = []
    failures = []
    skipped = []
    for case in args.case:
        name, _, paths = case.partition("=")
        flat_path, _, model_path = paths.partition(",")
        if not name or not flat_path or not model_path:
            fail(f"unparsed case {case!r}")
        print(f"model-check: {name}, {model_path} against {flat_path}")
        flat = read_table(flat_path)
        model = read_table(model_path)
        for key in sorted(set(flat) | set(model)):
            group, check = key
            if key not in model:
                failures.append(f"{name} {group} {check} missing from the model's table")
                continue
            if key not in flat:
                failures.append(f"{name} {group} {check} missing from the flat table")
                continue
            difference = model[key][0] - flat[key][0]
            if key in NOT_COMPARED:
                skipped.append(f"{name} {group} {check} model {model[key][0]:.2f} ps, flat {flat[key][0]:.2f} ps, "
                               f"{NOT_COMPARED[key]}")
                continue
            rows.append((name, group, check, flat[key][0], model[key][0], difference))
            if abs(difference) > args.tolerance_ps:
                failures.append(f"{name} {group} {check} model {model[key][0]:.2f} ps, flat {flat[key][0]:.2f} ps, "
                                f"differs by {difference:+.2f} ps (tolerance {args.tolerance_ps:g} ps)")

    lines = [f"{'case':8} {'group':36} {'check':5} {'flat ps':>9} {'model ps':>9} {'model-flat':>10}"]
    for name, group, check, flat_slack, model_slack, difference in rows:
        lines.append(f"{name:8} {group:36} {check:5} {flat_slack:9.2f} {model_slack:9.2f} {difference:+10.2f}")
    if rows:
        worst = max(rows, key=lambda row: abs(row[5]))
        lines.append(f"largest difference {worst[5]:+.2f} ps: {worst[0]} {worst[1]} {worst[2]}")
    lines += [f"not compared: {line}" for line in skipped]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.table:
        with open(args.table, "w") as stream:
            stream.write(text)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"model-check: {len(failures)} of {len(rows)} group slacks differ by more than {args.tolerance_ps:g} ps")
        sys.exit(1)
    print(f"model-check: PASS, {len(rows)} group slacks within {args.tolerance_ps:g} ps")


if __name__ == "__main__":
    main()
