#!/usr/bin/env python3
"""Bad scan chain case"""
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (\w+) +(\\\S+ |\w+) *\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)", re.DOTALL)
ASSIGN = re.compile(r"^ *assign +(\S+) = (\S+);", re.MULTILINE)
FOLLOWED = ("BUF", "HB", "INV")


def parse(text):
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, match.start(3), match.end(3))
        for pin in ("QN", "Y"):
            if pin in pins:
                drivers[pins[pin]] = name
    aliases = {port: net for port, net in ASSIGN.findall(text)}
    return instances, drivers, aliases


# Walk back from scan_out through buffers and inverters, one scan flop at a time
def trace(chain, instances, drivers, aliases):
    net = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
    flops = []
    while net != f"scan_in[{chain}]":
        name = drivers.get(net)
        if name is None:
            sys.exit(f"make_case: chain {chain} ends at net {net}, which nothing drives")
        cell, pins, _, _ = instances[name]
        if cell.startswith("SDFH"):
            flops.append(name)
            net = pins["SI"]
        elif cell.startswith(FOLLOWED):
            net = pins["A"]
        else:
            sys.exit(f"make_case: chain {chain} runs through {cell} {name}")
        if len(flops) > len(instances):
            sys.exit(f"make_case: chain {chain} loops")
    return flops[::-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--chain", type=int, default=7)
    parser.add_argument("--stages", type=int, nargs=2, default=(200, 300))
    args = parser.parse_args()

    text = args.netlist.read_text()
    instances, drivers, aliases = parse(text)
    flops = trace(args.chain, instances, drivers, aliases)
    first, second = (flops[stage - 1] for stage in args.stages)
    print(f"make_case: chain {args.chain} of {args.netlist} has {len(flops)} stages")

    # Swap the two flops' scan inputs, which cuts the stages between them out of the chain into a loop
    nets = {name: instances[name][1]["SI"] for name in (first, second)}
    edits = []
    for name, other in ((first, second), (second, first)):
        _, _, start, end = instances[name]
        body, count = re.subn(rf"\.SI\(\s*{re.escape(nets[name])}\s*\)", f".SI({nets[other]})", text[start:end])
        if count != 1:
            sys.exit(f"make_case: no single SI pin on {name}")
        edits.append((start, end, body))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    shorter = args.stages[1] - args.stages[0]
    print(f"make_case: swapped the scan inputs of stages {args.stages[0]} and {args.stages[1]} "
          f"({first} and {second}); chain {args.chain} should come out {shorter} stages short")
    print(f"make_case: wrote {args.output}")


if __name__ == "__main__":
    main()
