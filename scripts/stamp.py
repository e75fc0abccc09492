#!/usr/bin/env python3
"""Content stamp"""
import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=Path)
    parser.add_argument("files", nargs="*", type=Path)
    parser.add_argument("--words", default="", help="settings that the result depends on")
    args = parser.parse_intermixed_args()

    # hash the settings and every input's content
    digest = hashlib.sha256(args.words.encode())
    for path in args.files:
        try:
            with path.open("rb") as handle:
                file_digest = hashlib.file_digest(handle, "sha256")
        except OSError as error:
            print(f"stamp: can't read {path}: {error}", file=sys.stderr)
            return 1
        digest.update(f"\n{path}\n{file_digest.hexdigest()}".encode())

    # touch the stamp only when the content changed
    line = digest.hexdigest() + "\n"
    if args.stamp.exists() and args.stamp.read_text() == line:
        return 0
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(line)
    print(f"stamp: {args.stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
