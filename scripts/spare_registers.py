#!/usr/bin/env python3
"""Spare flip-flops named after their registers"""
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^(\s*)(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)(\s*\()", re.M)
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


def fail(message):
    print(f"spare-registers: FAIL {message}", flush=True)
    sys.exit(1)


def registers(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    return {name.lstrip("\\"): master for _, master, name, _ in INSTANCE.findall(text) if REGISTER.match(master)}


def stem(name):
    return name.split("$")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the metal fix's netlist")
    parser.add_argument("out", help="the netlist to write, for the proof alone")
    parser.add_argument("--synth", required=True, help="the resynthesized netlist of the changed RTL")
    parser.add_argument("--base-synth", required=True, help="the synthesized netlist that the layout was made from")
    parser.add_argument("--used", required=True, help="the fix's used spares: instance and what it became")
    args = parser.parse_args()

    # Find the registers that resynthesis added
    print(f"spare-registers: comparing {args.base_synth} with {args.synth}", flush=True)
    added = sorted(set(registers(args.synth)) - set(registers(args.base_synth)))

    # Find the spare flip-flops that the fix took
    text = Path(args.netlist).read_text()
    flops = {name.lstrip("\\"): master for _, master, name, _ in INSTANCE.findall(text) if REGISTER.match(master)}
    try:
        lines = Path(args.used).read_text().splitlines()
    except OSError as error:
        fail(f"can't read {args.used}: {error.strerror}")
    taken = {}
    for line in lines:
        fields = line.split("\t")
        if len(fields) == 2 and fields[0] in flops:
            taken[fields[0]] = fields[1]
    print(f"spare-registers: {len(added)} registers added ({' '.join(added) or 'none'}), {len(taken)} spare "
          f"flip-flops used ({' '.join(sorted(taken)) or 'none'})", flush=True)
    if len(added) != len(taken):
        fail("the counts differ, so the spare flip-flops cannot be paired with the registers")

    # Pair them, by the register that each spare's use names where there is more than one
    pairs = {}
    for spare, use in sorted(taken.items()):
        named = [register for register in added if stem(register) in use.split()]
        if len(added) == 1:
            named = added
        if len(named) != 1 or named[0] in pairs.values():
            fail(f"{spare} ({use}) names none of the added registers, or more than one")
        pairs[spare] = named[0]

    # Rename each spare in the proof's copy
    for spare, register in pairs.items():
        if register in flops:
            fail(f"{register} is already an instance of {args.netlist}")
        text, count = re.subn(rf"^(\s*\w+_ASAP7_75t_\w+\s+){re.escape(spare)}(\s*\()",
                              lambda match: f"{match[1]}\\{register} {match[2]}", text, flags=re.M)
        if count != 1:
            fail(f"{spare} is instantiated {count} times in {args.netlist}")
        print(f"spare-registers: {spare} takes the name {register}", flush=True)
    Path(args.out).write_text(text)
    print(f"spare-registers: wrote {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
