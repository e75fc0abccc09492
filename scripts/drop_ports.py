#!/usr/bin/env python3
"""Drop output ports from a netlist"""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    module = re.search(rf"^\s*module\s+{re.escape(args.top)}\s*(#\s*\(.*?\)\s*)?\((.*?)\);(.*?)^\s*endmodule\b", text, re.M | re.S)
    if not module:
        print(f"drop_ports: {args.netlist} has no module {args.top}", file=sys.stderr)
        return 1
    header, body = module[2], module[3]

    for port in args.port:
        # take the port out of the header, keeping it as a wire inside
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            print(f"drop_ports: {args.top} has no port {port}", file=sys.stderr)
            return 1
        header = ", ".join(name for name in names if name != port)
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            print(f"drop_ports: {args.top} declares no output {port}", file=sys.stderr)
            return 1
        print(f"drop_ports: dropped {port}")

    start, end = module.span(2)
    body_start, body_end = module.span(3)
    args.output.write_text(text[:start] + header + text[end:body_start] + body + text[body_end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
