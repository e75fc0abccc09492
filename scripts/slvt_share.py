#!/usr/bin/env python3
"""SLVT share of a netlist's standard cells"""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(\w+))\s+\S+\s*\(", re.M)
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--limit-percent", type=float, default=25.0)
    args = parser.parse_args()

    if not args.netlist.is_file():
        print(f"slvt_share: {args.netlist} is missing", file=sys.stderr)
        return 1
    print(f"slvt_share: reading {args.netlist}", flush=True)
    counts = Counter()
    for match in CELL.finditer(args.netlist.read_text()):
        flavour = FLAVOURS.get(match[2])
        if flavour is None:
            print(f"slvt_share: unknown threshold in {match[1]}", file=sys.stderr)
            return 1
        counts[flavour] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: {args.netlist} has no standard cells", file=sys.stderr)
        return 1

    share = 100.0 * counts["SLVT"] / total
    print("slvt_share: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())) + f" of {total} cells")
    verdict = "PASS" if share <= args.limit_percent else "FAIL"
    print(f"{verdict} SLVT share {share:.1f}% (limit {args.limit_percent:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
