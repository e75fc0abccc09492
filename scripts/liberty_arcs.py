#!/usr/bin/env python3
"""Port arcs gained and lost between two timing models"""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_ports import read_ports  # noqa: E402


def kinds(arcs):
    return {key for key, values in arcs.items() if values}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="the timing model of the earlier layout")
    parser.add_argument("--after", required=True, help="the timing model of the changed layout")
    parser.add_argument("--gained", action="append", default=[],
                        help="an input that must gain setup and hold arcs; every other pin keeps its arcs")
    args = parser.parse_args()
    failures = 0

    def result(ok, name, detail):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        failures += not ok

    for path in (args.before, args.after):
        if not Path(path).is_file():
            print(f"FAIL input: {path} is missing", flush=True)
            return 1
    print(f"liberty-arcs: {args.before} against {args.after}", flush=True)
    before = read_ports(args.before)
    after = read_ports(args.after)

    # Compare the pins
    missing = sorted(set(before) ^ set(after))
    result(not missing, "pins", f"{len(after)} pins in both" if not missing
           else f"{len(missing)} pins in one model alone, such as {' '.join(missing[:4])}")

    # Require the named inputs to gain their checks
    for pin in args.gained:
        if pin not in after:
            result(False, pin, "not in the changed model")
            continue
        old = kinds(before.get(pin, ("", {}))[1])
        new = kinds(after[pin][1])
        types = {timing_type for timing_type, _ in new}
        checks = [f"{timing_type} to {related} {min(after[pin][1][(timing_type, related)]):.1f}"
                  for timing_type, related in sorted(new)]
        detail = "gained " + ", ".join(checks) if new else "no arcs"
        if old:
            detail = f"{len(old)} arcs already in {args.before}"
        result(not old and {"setup_rising", "hold_rising"} <= types, pin, detail)

    # Hold every other pin to the arcs that it had
    changed = []
    for pin in sorted(set(before) & set(after)):
        if pin in args.gained:
            continue
        old, new = kinds(before[pin][1]), kinds(after[pin][1])
        if old != new:
            lost = ", ".join(f"{kind} to {related}" for kind, related in sorted(old - new))
            gained = ", ".join(f"{kind} to {related}" for kind, related in sorted(new - old))
            changed.append(f"{pin} ({'lost ' + lost if lost else ''}{'; ' if lost and gained else ''}"
                           f"{'gained ' + gained if gained else ''})")
    result(not changed, "other pins", "every arc kept" if not changed
           else f"{len(changed)} pins changed, such as {' '.join(changed[:3])}")

    print(f"liberty-arcs: {'passed' if failures == 0 else f'{failures} misses'}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
