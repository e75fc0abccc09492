#!/usr/bin/env python3
"""Design list of a grade: a copy's list with the grade's core_clk period and constraints"""
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="the design list of the copy that the grade starts from")
    parser.add_argument("--from-copy", required=True, help="folder of that copy, from the project root")
    parser.add_argument("--copy", required=True, help="folder of the grade's copy, from the project root")
    parser.add_argument("--clock", required=True, help="the clock port whose period the grade sets")
    parser.add_argument("--period-ns", required=True, type=float)
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    # the project root as the first copy moves every file of the copied folders
    prefix = "" if args.from_copy.rstrip("/") in ("", ".") else args.from_copy.rstrip("/") + "/"

    # point every file of the first copy at the grade's copy
    def moved(path):
        if path.startswith(prefix) and (prefix or path.split("/")[0] in ("rtl", "tb", "model", "doc")):
            target = args.copy.rstrip("/") + "/" + path[len(prefix):]
            if not Path(target).exists():
                print(f"grade-design: {target} is missing from the copy", file=sys.stderr)
                raise SystemExit(1)
            return target
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [moved(path) for path in design["bench"].get("data", [])]
    for key in ("spec", "model"):
        if key in design:
            design[key] = moved(design[key])

    # set the clock's period and target, and the constraints
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        print(f"grade-design: {args.design} lists {len(clocks)} clocks on {args.clock}", file=sys.stderr)
        return 1
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    if not Path(args.sdc).exists():
        print(f"grade-design: {args.sdc} is missing", file=sys.stderr)
        return 1
    design["flow"]["sdc"] = [args.sdc]
    args.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade-design: wrote {args.out}, {args.clock} at {args.period_ns} ns, {len(design['files'])} RTL files "
          f"from {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
