#!/usr/bin/env python3
"""Logic cones of a functional change, and the base nets that already compute them"""
import argparse
import gzip
import random
import re
import sys
from pathlib import Path

WIDTH = 1024


# Read cell functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r"\n\s*(ff|latch|ff_bank|statetable)\s*\(", body))
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                pin_end = pin_start
                while depth:
                    char = body[pin_end]
                    if char == "{":
                        depth += 1
                    elif char == "}":
                        depth -= 1
                    pin_end += 1
                pin_body = body[pin_start:pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


# Turn a Liberty function into a Python expression over masked integers
def compile_function(function, inputs):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", text)
    text = re.sub(r"\)\s+(?=[\w(~])", ") & ", text)
    for name in re.findall(r"[A-Za-z_]\w*", text):
        if name not in inputs:
            raise ValueError(f"function {function!r} names {name}, not an input")
    if text.strip() in ("1", "0"):
        text = "-1" if text.strip() == "1" else "0"
    return compile(text, function, "eval")


# Read a flat netlist: ports, instances and assigns
def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    token = r"(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+)"
    inputs, outputs = set(), set()
    instances = {}
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire", "supply")):
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            body = statement.split(None, 1)[1]
            bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body, re.S)
            names = (bus.group(3) if bus else body).replace("\n", " ").split(",")
            for name in names:
                name = name.strip()
                if not name:
                    continue
                bits = [f"{name}[{bit}]" for bit in
                        range(min(int(bus.group(1)), int(bus.group(2))), max(int(bus.group(1)), int(bus.group(2))) + 1)] \
                    if bus else [name]
                (inputs if head == "input" else outputs).update(bits)
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((normal(left), normal(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*" + token + r"?\s*\)", body):
            if pin.group(2):
                pins[pin.group(1)] = normal(pin.group(2))
        instances[normal(name)] = (cell, pins)
    return inputs, outputs, instances, assigns


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


# Name a register output by its register, without the synthesis suffix
def register_name(instance):
    return re.sub(r"\$_\w+_$", "", instance)


class Design:
    def __init__(self, netlist, cells):
        self.inputs, self.outputs, self.instances, assigns = read_netlist(netlist)
        self.cells = cells
        self.driver = {}
        self.leaf = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in cells:
                continue
            info = cells[cell]
            for pin, net in pins.items():
                direction, function = info["pins"].get(pin, ("input", None))
                if direction != "output":
                    continue
                if info["sequential"] or function is None:
                    self.leaf[net] = f"{register_name(name)}/{pin}"
                else:
                    self.driver[net] = (name, pin)
        for port in self.inputs:
            self.leaf[port] = f"port/{port}"
        for left, right in assigns:
            self.driver[left] = ("assign", right)
        self.values = {}
        self.compiled = {}

    # Evaluate a net from random leaf values
    def value(self, net, leaf_values):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            constant = re.match(r"\d+'b([01])$", current)
            if constant:
                self.values[current] = -1 if constant.group(1) == "1" else 0
                stack.pop()
                continue
            if current in self.leaf:
                key = self.leaf[current]
                if key not in leaf_values:
                    leaf_values[key] = random.getrandbits(WIDTH)
                self.values[current] = leaf_values[key]
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = None
                stack.pop()
                continue
            name, pin = self.driver[current]
            if name == "assign":
                sources = {"A": pin}
                function = "A"
                cell = "assign"
            else:
                cell, pins = self.instances[name]
                function = self.cells[cell]["pins"][pin][1]
                sources = {input_pin: net for input_pin, net in pins.items()
                           if self.cells[cell]["pins"].get(input_pin, ("", ""))[0] == "input"}
            missing = [source for source in sources.values() if source not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(function, sources)
            arguments = {input_pin: self.values[net] for input_pin, net in sources.items()}
            if any(value is None for value in arguments.values()):
                self.values[current] = None
            else:
                self.values[current] = eval(self.compiled[key], {}, arguments) & ((1 << WIDTH) - 1)
            stack.pop()
        return self.values[net]

    # List the gates between a net and its leaves
    def cone(self, net, limit=200):
        gates, leaves, seen = [], set(), set()
        stack = [net]
        while stack and len(gates) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.leaf:
                leaves.add(self.leaf[current])
                continue
            if current not in self.driver:
                continue
            name, pin = self.driver[current]
            if name == "assign":
                gates.append((current, "assign", {"A": pin}))
                stack.append(pin)
                continue
            cell, pins = self.instances[name]
            sources = {input_pin: source for input_pin, source in pins.items()
                       if self.cells[cell]["pins"].get(input_pin, ("", ""))[0] == "input"}
            gates.append((current, f"{cell} {name}", sources))
            stack.extend(sources.values())
        return gates, leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--base", required=True, help="netlist of the database to change")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--net", action="append", default=[],
                        help="a net of the new netlist whose cone to show, or REGISTER/D")
    parser.add_argument("--function", action="append", default=[],
                        help="NAME=EXPRESSION over Q('register') and P('port'), to find in the base")
    parser.add_argument("--exhaustive", nargs="*", default=[],
                        help="leaves (REGISTER/QN or port/NAME) that take every combination, the rest random")
    parser.add_argument("--cover", action="append", default=[],
                        help="a --function name to build as an AND of base nets and their complements")
    parser.add_argument("--explain", action="append", default=[],
                        help="a base net to describe over the enumerated leaves")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)

    # Enumerate the chosen leaves, so that wide conditions are seen
    global WIDTH
    leaf_values = {}
    if args.exhaustive:
        WIDTH = 1 << len(args.exhaustive)
        for position, leaf in enumerate(args.exhaustive):
            block = 1 << position
            pattern = ("0" * block + "1" * block) * (WIDTH // (2 * block))
            leaf_values[leaf] = int(pattern[::-1], 2)

    cells = read_liberty(args.liberty)
    new = Design(args.new, cells)
    base = Design(args.base, cells)
    print(f"eco-cone: {len(new.instances)} instances in the new netlist, {len(base.instances)} in the base")

    # Name the target nets
    targets = []
    for item in args.net:
        if "/" in item:
            register, pin = item.rsplit("/", 1)
            found = [name for name in new.instances if register_name(name) == register]
            if len(found) != 1:
                print(f"eco-cone: FAIL register {register} found {len(found)} times in the new netlist")
                return 1
            targets.append((item, new.instances[found[0]][1][pin]))
        else:
            targets.append((item, item))

    # Evaluate every base net once, and index them by value
    for gates_net in targets:
        gates, leaves = new.cone(gates_net[1])
        for leaf in leaves:
            if leaf.endswith(("/QN", "/Q")) and leaf not in base.leaf.values() and not leaf.startswith("port/"):
                print(f"eco-cone: leaf {leaf} is new")
    index = {}
    mask = (1 << WIDTH) - 1
    for net in list(base.driver) + list(base.leaf):
        value = base.value(net, leaf_values)
        if value is None or value in (0, mask):
            continue
        index.setdefault(value, []).append(net)

    # Find functions given as expressions over registers and ports
    def register_q(register):
        key = f"{register}/QN"
        if key not in leaf_values:
            raise SystemExit(f"eco-cone: FAIL no leaf {key} in the base")
        return leaf_values[key] ^ mask

    def port(name):
        key = f"port/{name}"
        if key not in leaf_values:
            leaf_values[key] = random.getrandbits(WIDTH)
        return leaf_values[key]

    functions = {}
    for item in args.function:
        name, expression = item.split("=", 1)
        value = eval(expression, {"Q": register_q, "P": port}) & mask
        same = index.get(value, [])
        opposite = index.get(value ^ mask, [])
        functions[name] = value
        print(f"\nfunction {name} = {expression} ({bin(value).count('1')} of {WIDTH})")
        print(f"  base equal: {' '.join(same[:8]) or 'none'}")
        print(f"  base opposite: {' '.join(opposite[:8]) or 'none'}")
        for net in same[:8] + opposite[:8]:
            if net in base.driver:
                driver = base.driver[net]
                print(f"    {net} driven by {driver[0]} ({base.instances[driver[0]][0] if driver[0] in base.instances else 'assign'})")

    # Describe base nets over the enumerated leaves
    patterns = {leaf: leaf_values[leaf] for leaf in args.exhaustive}
    for net in args.explain:
        value = base.values.get(net)
        if value is None:
            print(f"\nexplain {net}: not evaluated")
            continue
        depends = []
        literals = []
        for position, leaf in enumerate(args.exhaustive):
            block = 1 << position
            low = value & ~patterns[leaf] & mask
            high = (value & patterns[leaf]) >> block
            if low != high:
                depends.append(leaf)
            if value and value & patterns[leaf] == value:
                literals.append(f"{leaf}")
            elif value and value & ~patterns[leaf] & mask == value:
                literals.append(f"~{leaf}")
        ones = bin(value).count("1")
        cube = ones == WIDTH >> len(literals) and set(depends) <= {item.lstrip("~") for item in literals}
        print(f"\nexplain {net}: {ones} of {WIDTH}, depends on {' '.join(depends) or 'nothing enumerated'}")
        print(f"  {'cube' if cube else 'implies'}: {' & '.join(literals) or '-'}")

    # Cover a function's zeros greedily with base nets that it implies
    for name in args.cover:
        target = functions[name]
        candidates = []
        for value, nets in index.items():
            for polarity, candidate in (("", value), ("~", value ^ mask)):
                if target & ~candidate & mask == 0:
                    candidates.append((polarity + nets[0], candidate))
        remaining = ~target & mask
        chosen = []
        while remaining and len(chosen) < 8:
            best = max(candidates, key=lambda item: bin(remaining & ~item[1] & mask).count("1"))
            gain = bin(remaining & ~best[1] & mask).count("1")
            if not gain:
                break
            chosen.append(best[0])
            remaining &= best[1]
        candidates.sort(key=lambda item: bin(item[1]).count("1"))
        for net, value in candidates[:12]:
            print(f"  implied {net}: {bin(value).count('1')} of {WIDTH}")
        print(f"\ncover {name}: {len(candidates)} implied nets; AND of {' '.join(chosen)}"
              f"{' is exact' if not remaining else f' leaves {bin(remaining).count(chr(49))} zeros uncovered'}")

    # Show each cone with the base nets of equal or opposite value
    for label, net in targets:
        gates, leaves = new.cone(net)
        print(f"\ncone {label} (net {net}): {len(gates)} gates, leaves {', '.join(sorted(leaves))}")
        for output, gate, sources in gates:
            value = new.value(output, leaf_values)
            same = index.get(value, []) if value is not None else []
            opposite = index.get(value ^ mask, []) if value is not None else []
            inputs = " ".join(f"{pin}={source}" for pin, source in sorted(sources.items()))
            print(f"  {output} = {gate} ({inputs})")
            if same:
                print(f"    base equal: {' '.join(same[:6])}")
            if opposite:
                print(f"    base opposite: {' '.join(opposite[:6])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
