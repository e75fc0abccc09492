#!/usr/bin/env python3
"""Flat harness against the block alone"""
import argparse
import csv
import sys


def fail(message):
    print(f"flat-report: FAIL {message}")
    sys.exit(1)


def read_rows(path, widths):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    rows = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] not in widths or len(fields) != widths[fields[0]]:
            fail(f"unparsed line {number} of {path}: {line!r}")
        rows.append(fields)
    return rows


def slack(fields, path):
    try:
        return float(fields[3])
    except ValueError:
        fail(f"unparsed slack in {path}: {fields}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--cases", nargs="+", required=True, help="MODE_CORNER")
    parser.add_argument("--signoff", help="the sign-off record, for its setup and hold figures")
    parser.add_argument("--name", help="take only this configuration's rows of the record")
    parser.add_argument("--handoff-dir", default="build/handoff", help="the views' folder, for the report's header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = ["Paths with both ends inside an engine, flat harness against the block alone (ps)",
             f"Alone: the project's block timing with {args.handoff_dir}/schedar_hje_MODE_CORNER.sdc.",
             "",
             f"{'mode':5} {'corner':6} {'check':5} {'alone':>9} {'engine0':>9} {'engine1':>9} {'gap':>7} "
             f"{'block':>9}",
             ]
    arrivals = []
    for case in args.cases:
        mode, corner = case.split("_")
        flat_path = f"{args.dir}/flat_{case}.tsv"
        alone_path = f"{args.dir}/alone_{case}.tsv"
        flat = read_rows(flat_path, {"inside": 6, "group": 6, "arrival": 5, "whole": 3})
        alone = read_rows(alone_path, {"inside": 6, "block": 4, "arrival": 5})
        for check in ("setup", "hold"):
            alone_inside = [slack(row, alone_path) for row in alone if row[0] == "inside" and row[2] == check]
            block = [row[3] for row in alone if row[0] == "block" and row[2] == check]
            engines = [slack(row, flat_path) for row in flat if row[0] == "inside" and row[2] == check]
            if len(alone_inside) != 1 or len(block) != 1 or len(engines) < 2:
                fail(f"{case} {check}: missing rows in {flat_path} or {alone_path}")
            gap = min(engines) - alone_inside[0]
            lines.append(f"{mode:5} {corner:6} {check:5} {alone_inside[0]:9.4f} {engines[0]:9.4f} {engines[1]:9.4f} "
                         f"{gap:+7.4f} {float(block[0]):9.4f}")
        for row in alone + flat:
            if row[0] == "arrival" and "clkbuf_0" in row[1]:
                source = "alone" if row in alone else "flat"
                arrivals.append(f"{mode:5} {corner:6} {source:5} {row[1]:40} {float(row[2]):9.2f} {float(row[3]):9.2f} "
                                f"{float(row[4]):7.2f}")
    lines += ["", "gap: the worse engine's slack less the block's alone; block: the block alone with its ports",
              "", "Clock at each engine's root buffer (ps)",
              f"{'mode':5} {'corner':6} {'view':5} {'pin':40} {'early':>9} {'late':>9} {'slew':>7}"] + arrivals
    if args.signoff:
        try:
            figures = {row["figure"]: row["value"] for row in csv.DictReader(open(args.signoff))
                       if args.name is None or row.get("name") == args.name}
        except OSError as error:
            fail(f"cannot read {args.signoff}: {error.strerror}")
        if "hold_slack_ns" not in figures or "setup_slack_ns" not in figures:
            fail(f"{args.signoff} has no setup or hold figure" + (f" of {args.name}" if args.name else ""))
        lines += ["", f"Recorded sign-off ({args.signoff}): setup {float(figures['setup_slack_ns']) * 1000:+.1f} ps, "
                  f"hold {float(figures['hold_slack_ns']) * 1000:+.1f} ps"]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
