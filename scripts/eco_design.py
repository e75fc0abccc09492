#!/usr/bin/env python3
"""Design list of the patched copy"""
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path, help="the design list to copy")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project root")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    copied = {"rtl", "tb", "model", "doc"}

    # point every copied file at the patched copy
    def moved(path):
        if path.split("/")[0] in copied:
            target = f"{args.copy}/{path}"
            if not Path(target).exists():
                print(f"eco-design: {target} is missing from the copy", file=sys.stderr)
                raise SystemExit(1)
            return target
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["data"] = [moved(path) for path in design["bench"].get("data", [])]
    for key in ("spec", "model"):
        if key in design:
            design[key] = moved(design[key])
    args.out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco-design: wrote {args.out} with {len(design['files'])} RTL files from {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
