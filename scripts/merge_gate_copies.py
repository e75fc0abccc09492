#!/usr/bin/env python3
"""Merge clock gate copies back into their gates"""
import argparse
import re
import sys
from pathlib import Path

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*([A-Za-z_][\w$]*)\s+({IDENTIFIER})\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({IDENTIFIER})?\s*\)")
COPY = re.compile(r"^(.*)_copy(\d+)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7")
GATE = re.compile(r"^ICG\w*_ASAP7")


class NetlistError(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_instances(body):
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match[1], clean(match[2]), match[3]
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: clean(net) for pin, net in CONNECTION.findall(pins) if net}
        instances[name] = {"master": master, "pins": connections, "span": match.span()}
    return instances


def root_of(net, buffer_inputs):
    """The net behind a chain of buffers and inverters, and whether the chain inverts"""
    seen = set()
    inverted = False
    while net in buffer_inputs:
        if net in seen:
            raise NetlistError(f"buffer loop at {net}")
        seen.add(net)
        net, inverts = buffer_inputs[net]
        inverted ^= inverts
    return net, inverted


def describe(root):
    net, inverted = root
    return f"{net} inverted" if inverted else net


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    module = re.search(rf"^\s*module\s+{re.escape(args.top)}\b(.*?)^\s*endmodule\b", text, re.M | re.S)
    if not module:
        print(f"merge_gate_copies: {args.netlist} has no module {args.top}", file=sys.stderr)
        return 1
    body = module[1]
    instances = read_instances(body)
    print(f"merge_gate_copies: {len(instances)} instances in {args.netlist}")

    # Map each buffer's and inverter's output net to its input net
    buffer_inputs = {}
    for instance in instances.values():
        inverts = bool(INVERTER.match(instance["master"]))
        if (inverts or BUFFER.match(instance["master"])) and {"A", "Y"} <= set(instance["pins"]):
            buffer_inputs[instance["pins"]["Y"]] = (instance["pins"]["A"], inverts)

    # Check each copy against its gate
    failures = []
    merges = []
    gates = [name for name, instance in instances.items() if GATE.match(instance["master"])]
    for name in gates:
        copy = COPY.match(name)
        if not copy:
            continue
        original = instances.get(copy[1])
        instance = instances[name]
        if original is None:
            failures.append(f"{name} has no gate {copy[1]}")
            continue
        if original["master"] != instance["master"]:
            failures.append(f"{name} is a {instance['master']}, its gate a {original['master']}")
            continue
        for pin in ("CLK", "ENA", "SE", "GCLK"):
            if pin not in instance["pins"] or pin not in original["pins"]:
                failures.append(f"{name} or its gate leaves {pin} open")
                break
        else:
            for pin in ("CLK", "ENA", "SE"):
                copy_root = root_of(instance["pins"][pin], buffer_inputs)
                gate_root = root_of(original["pins"][pin], buffer_inputs)
                if copy_root != gate_root:
                    failures.append(f"{name} {pin} comes from {describe(copy_root)}, its gate's from {describe(gate_root)}")
            merges.append((name, instance["pins"]["GCLK"], original["pins"]["GCLK"]))

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"merge_gate_copies: {len(failures)} copies differ from their gates")
        return 1

    # Drop each copy and hand its registers to the gate's output
    spans = sorted((instances[name]["span"] for name, _, _ in merges), reverse=True)
    for start, end in spans:
        body = body[:start] + body[end:]
    renames = {copy_net: gate_net for _, copy_net, gate_net in merges}
    for copy_net, gate_net in renames.items():
        declaration = rf"^\s*wire\s+{re.escape(verilog_name(copy_net).rstrip())}\s*;\s*\n"
        body = re.sub(declaration, "", body, flags=re.M)
        pattern = rf"\(\s*{re.escape(verilog_name(copy_net).rstrip())}\s*\)"
        replacement = f"({verilog_name(gate_net)})"
        body, count = re.subn(pattern, lambda match: replacement, body)
        if count == 0:
            print(f"FAIL no load of {copy_net} found")
            return 1
    start, end = module.span(1)
    args.output.write_text(text[:start] + body + text[end:])
    print(f"merge_gate_copies: {len(merges)} copies of {len({gate for _, _, gate in merges})} gates checked "
          f"and merged, {len(gates)} clock gates in all; wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
