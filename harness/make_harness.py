#!/usr/bin/env python3
"""Flat chip harness for the routed block"""
import argparse
import re
import sys

# Port groups, in report order: name, clock, ports
# Chains 0 to 14 shift on core_clk and chain 15 on hclk, as in the block's constraints.
GROUPS = [
    ("s_axis_tdata", "core_clk", ["s_axis_tdata"]),
    ("s_axis_tvalid/tlast/tkeep", "core_clk", ["s_axis_tvalid", "s_axis_tlast", "s_axis_tkeep"]),
    ("s_axis_tready", "core_clk", ["s_axis_tready"]),
    ("m_axis_tdata/tkeep/tvalid/tlast", "core_clk", ["m_axis_tdata", "m_axis_tkeep", "m_axis_tvalid", "m_axis_tlast"]),
    ("m_axis_tready", "core_clk", ["m_axis_tready"]),
    ("core_rst_n", "core_clk", ["core_rst_n"]),
    ("h* inputs", "hclk", ["hsel", "hwrite", "hready", "haddr", "htrans", "hsize", "hwdata"]),
    ("hresetn", "hclk", ["hresetn"]),
    ("hrdata/hreadyout/hresp", "hclk", ["hrdata", "hreadyout", "hresp"]),
    ("scan_in core_clk", "core_clk", ["scan_in[0:14]"]),
    ("scan_out core_clk", "core_clk", ["scan_out[0:14]"]),
    ("scan_in hclk", "hclk", ["scan_in[15]"]),
    ("scan_out hclk", "hclk", ["scan_out[15]"]),
    ("scan_en", "core_clk", ["scan_en"]),
]
CLOCK_PORTS = ("core_clk", "hclk")

# Kit cells
LIBRARY = "_ASAP7_75t_L"
FLOP = "DFFHQNx1" + LIBRARY
TIE = "TIELOx1" + LIBRARY
ROOT_BUFFER = "BUFx12f" + LIBRARY
BLOCK_CLOCK_BUFFER = "BUFx8" + LIBRARY
BALANCE_BUFFER = "BUFx4f" + LIBRARY
LEAF_BUFFER = "BUFx8" + LIBRARY
ROUTE_CELL = "HB4xp67" + LIBRARY

# Wire per net, in um, with the clock on M6 and the rest at the platform's signal estimate (ohm and fF per um)
CLOCK_WIRE = (11.8619, 0.176146)
SIGNAL_WIRE = (32.3151, 0.173323)
LENGTHS = {
    "root": 200.0,
    "branch": 50.0,
    "balance": 5.0,
    "leaf_trunk": 60.0,
    "leaf": 30.0,
    "route": 5.0,
    "tie": 10.0,
}


def block_ports(path, module):
    """Read the block's ports as (name, direction, width or None)."""
    text = open(path).read()
    start = text.find(f"module {module} ")
    if start < 0:
        sys.exit(f"make-harness: no module {module} in {path}")
    end = text.find("endmodule", start)
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                              text[start:end], re.M):
        width = int(msb) - int(lsb) + 1 if msb else None
        if msb and int(lsb) != 0:
            sys.exit(f"make-harness: bus {name} does not start at bit 0")
        ports.append((name, direction, width))
    if not ports:
        sys.exit(f"make-harness: module {module} in {path} declares no ports")
    return ports


def connected_names(path, module):
    """Collect every net name that an instance pin or an assign of the block names."""
    text = open(path).read()
    start = text.find(f"module {module} ")
    end = text.find("endmodule", start)
    body = text[start:end]
    names = set(re.findall(r"\.\w+\s*\(\s*([^\s()]+)\s*\)", body))
    for statement in re.findall(r"^\s*assign\s+(.*?);", body, re.M | re.S):
        names.update(re.findall(r"[\w$]+(?:\[\d+\])?", statement))
    return names


def port_bits(ports):
    bits = []
    for name, direction, width in ports:
        if width is None:
            bits.append((name, name, None, direction))
        else:
            bits += [(f"{name}[{bit}]", name, bit, direction) for bit in range(width)]
    return bits


def group_of(bus, bit):
    for group, clock, members in GROUPS:
        for member in members:
            found = re.match(r"^(\w+)\[(\d+)(?::(\d+))?\]$", member)
            if found:
                low, high = int(found[2]), int(found[3] or found[2])
                if bus == found[1] and bit is not None and low <= bit <= high:
                    return group, clock
            elif bus == member:
                return group, clock
    return None


def safe(name):
    return re.sub(r"\W", "_", name).strip("_")


class Netlist:
    def __init__(self):
        self.cells = []
        self.nets = {}

    def cell(self, kind, name, pins, net_kind):
        self.cells.append((kind, name, pins))
        for pin, (net, direction) in pins.items():
            entry = self.nets.setdefault(net, {"driver": None, "loads": [], "kind": None})
            if direction == "out":
                if entry["driver"]:
                    sys.exit(f"make-harness: net {net} has two drivers")
                entry["driver"] = f"{name}:{pin}"
                entry["kind"] = net_kind
            else:
                entry["loads"].append(f"{name}:{pin}")

    def buffer(self, kind, name, source, sink, net_kind):
        self.cell(kind, name, {"A": (source, "in"), "Y": (sink, "out")}, net_kind)


def build(args, ports):
    netlist = Netlist()
    registers = []
    bits = port_bits(ports)
    for port in CLOCK_PORTS:
        netlist.nets[port] = {"driver": port, "loads": [], "kind": "root_port"}

    trunks = {}

    # Build each clock's tree: root, a branch an engine, the block's own buffer and the balanced top leaves
    for clock in CLOCK_PORTS:
        netlist.buffer(ROOT_BUFFER, f"u_{clock}_root", clock, f"{clock}_root", "root")
        balance = args.core_balance if clock == "core_clk" else args.host_balance
        for engine in range(args.engines):
            branch = f"{clock}_branch{engine}"
            netlist.buffer(ROOT_BUFFER, f"u_{clock}_branch{engine}", f"{clock}_root", branch, "branch")
            netlist.buffer(BLOCK_CLOCK_BUFFER, f"u_{clock}_block{engine}", branch, f"{clock}_engine{engine}",
                           "block_clock")
            source = branch
            for stage in range(balance):
                target = f"{clock}_balance{engine}_{stage}"
                last = stage == balance - 1
                netlist.buffer(ROOT_BUFFER if last else BALANCE_BUFFER, f"u_{clock}_balance{engine}_{stage}", source,
                               target, "leaf_trunk" if last else "balance")
                source = target
            trunks[(clock, engine)] = source

    # Place a register on every port bit, with its route of delay cells
    leaf_counts = {}
    for engine in range(args.engines):
        tie = f"tie_low{engine}"
        netlist.cell(TIE, f"u_tie_low{engine}", {"L": (tie, "out")}, "tie")
        for bit_name, bus, bit, direction in bits:
            if bus in CLOCK_PORTS:
                continue
            found = group_of(bus, bit)
            if not found:
                sys.exit(f"make-harness: port {bit_name} is in no group")
            group, clock = found
            stem = f"e{engine}_{safe(bit_name)}"
            block_net = f"engine{engine}_{safe(bit_name)}"
            stages = args.stream_stages if clock == "core_clk" else args.host_stages
            if bus == "scan_en":
                stages = 1
            register = f"{'launch' if direction == 'input' else 'capture'}_{stem}"

            # Hang the register on a leaf buffer, a few dozen registers each
            count = leaf_counts.get((clock, engine), 0)
            leaf_counts[(clock, engine)] = count + 1
            leaf = f"{clock}_leaf{engine}_{count // args.leaf_size}"
            if count % args.leaf_size == 0:
                netlist.buffer(LEAF_BUFFER, f"u_{leaf}", trunks[(clock, engine)], leaf, "leaf")

            if direction == "input":
                source = f"{stem}_q"
                netlist.cell(FLOP, register, {"CLK": (leaf, "in"), "D": (tie, "in"), "QN": (source, "out")},
                             "route")
                for stage in range(stages):
                    target = block_net if stage == stages - 1 else f"{stem}_r{stage}"
                    netlist.buffer(ROUTE_CELL, f"u_{stem}_r{stage}", source, target,
                                   "block_port" if stage == stages - 1 else "route")
                    source = target
            else:
                source = block_net
                for stage in range(stages):
                    target = f"{stem}_r{stage}"
                    netlist.buffer(ROUTE_CELL, f"u_{stem}_r{stage}", source, target, "route")
                    source = target
                netlist.cell(FLOP, register, {"CLK": (leaf, "in"), "D": (source, "in"),
                                              "QN": (f"{stem}_unused", "out")}, "route")
            registers.append((engine, bit_name, direction, group, clock, register))

    # Place the engines
    for engine in range(args.engines):
        pins = {}
        for bit_name, bus, bit, direction in bits:
            if bus in CLOCK_PORTS:
                net = f"{bus}_engine{engine}"
            else:
                net = f"engine{engine}_{safe(bit_name)}"
            pins[bit_name] = (net, "in" if direction == "input" else "out")
        netlist.cell(args.module, f"u_engine{engine}", pins, "block_port")
    return netlist, registers


def connections(pins):
    """Join bit pins into whole buses, highest bit first."""
    buses = {}
    for pin, (net, _) in pins.items():
        found = re.match(r"^(\w+)\[(\d+)\]$", pin)
        if found:
            buses.setdefault(found[1], {})[int(found[2])] = net
        else:
            buses[pin] = net
    words = []
    for name, value in buses.items():
        if isinstance(value, dict):
            value = "{" + ", ".join(value[bit] for bit in sorted(value, reverse=True)) + "}"
        words.append(f".{name}({value})")
    return words


def write_verilog(netlist, path, top, header):
    with open(path, "w") as stream:
        stream.write(header)
        stream.write(f"module {top} (core_clk, hclk);\n  input core_clk;\n  input hclk;\n")
        for net in sorted(netlist.nets):
            if net not in CLOCK_PORTS:
                stream.write(f"  wire {net};\n")
        for kind, name, pins in netlist.cells:
            stream.write(f"  {kind} {name} (\n    " + ",\n    ".join(connections(pins)) + ");\n")
        stream.write("endmodule\n")


def write_spef(netlist, path, top, header):
    """Give each top net a star: one trunk resistor to a centre node, one resistor out to each load."""
    with open(path, "w") as stream:
        stream.write(header)
        stream.write(f'*SPEF "ieee 1481-1999"\n*DESIGN "{top}"\n*DATE ""\n*VENDOR ""\n*PROGRAM "make_harness.py"\n'
                     '*VERSION "1"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
                     "*BUS_DELIMITER []\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n"
                     "*PORTS\ncore_clk I\nhclk I\n\n")
        for net in sorted(netlist.nets):
            entry = netlist.nets[net]
            if not entry["loads"]:
                continue
            kind = entry["kind"]
            if kind == "root_port":
                kind = "branch"

            # Leave out the nets at an engine's pin
            # The timer gives a net the parasitics of its driver's level. A net into an engine takes the engine's
            # input wire from the port SPEF, and a net out of it the engine's own parasitics up to the pin, which
            # is the wire that the model holds in its pin capacitance and tables.
            if kind in ("block_clock", "block_port"):
                continue
            resistance, capacitance = CLOCK_WIRE if "clk" in net else SIGNAL_WIRE
            length = LENGTHS[kind]
            loads = entry["loads"]
            total = length * capacitance
            node_cap = total / (len(loads) + 1)
            trunk_length = length / 2
            branch_length = length / 2 / max(1, len(loads) ** 0.5)
            driver = entry["driver"]
            stream.write(f"*D_NET {net} {total:.6f}\n*CONN\n")
            stream.write(f"*P {driver} I\n" if ":" not in driver else f"*I {driver} O\n")
            for load in loads:
                stream.write(f"*I {load} I\n")
            stream.write("*CAP\n")
            stream.write(f"1 {net}:1 {node_cap:.6f}\n")
            for index, load in enumerate(loads, 2):
                stream.write(f"{index} {load} {node_cap:.6f}\n")
            stream.write("*RES\n")
            stream.write(f"1 {driver} {net}:1 {trunk_length * resistance:.4f}\n")
            for index, load in enumerate(loads, 2):
                stream.write(f"{index} {net}:1 {load} {branch_length * resistance:.4f}\n")
            stream.write("*END\n\n")


def block_port_nets(path):
    """Read the block's port nets from its SPEF, names resolved, and its capacitance and resistance units."""
    names = {}
    nets = {}
    units = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0].startswith("*") and not words[0][1:].isdigit():
                keyword = words[0]
                if keyword == "*D_NET":
                    current = {"port": None, "name": resolve(words[1], names), "caps": [], "resistors": [],
                               "loads": []}
                    own_nodes = set()
                    section = "net"
                    net_name = words[1]
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    section = keyword
                elif keyword == "*END":
                    if current and current["port"]:
                        nets[current["port"]] = current
                    current = None
                    section = None
                elif keyword == "*NAME_MAP":
                    section = "map"
                elif keyword in ("*C_UNIT", "*R_UNIT"):
                    scales = {"PF": 1000.0, "FF": 1.0, "OHM": 1.0, "KOHM": 1000.0}
                    if words[2].upper() not in scales:
                        sys.exit(f"make-harness: unit {words[2]} in {path}")
                    units[keyword] = float(words[1]) * scales[words[2].upper()]
                elif keyword == "*P" and section == "*CONN":
                    current["port"] = resolve(words[1], names)
                    own_nodes.add(words[1])
                elif keyword == "*I" and section == "*CONN":
                    current["loads"].append(resolve(words[1], names))
                    own_nodes.add(words[1])
                elif section not in ("*CONN",):
                    section = None
                continue
            if section == "map":
                names[words[0]] = words[1]
            elif section == "*CAP" and current is not None:
                if len(words) == 3:
                    current["caps"].append((resolve(words[1], names), float(words[2])))
                elif len(words) == 4:
                    # Ground a coupling capacitance at this net's node, as the timer does with its default factor
                    node = words[1] if words[1].split(":")[0] == net_name or words[1] in own_nodes else words[2]
                    current["caps"].append((resolve(node, names), float(words[3])))
            elif section == "*RES" and current is not None and len(words) == 4:
                current["resistors"].append((resolve(words[1], names), resolve(words[2], names), float(words[3])))
    if not nets or len(units) != 2:
        sys.exit(f"make-harness: no port nets or no units in {path}")
    return nets, (units["*C_UNIT"], units["*R_UNIT"])


def resolve(node, names):
    """Turn a SPEF node such as *12:A or *34:5 into its name."""
    head, colon, tail = node.partition(":")
    if head in names:
        head = names[head]
    return head + colon + tail


def write_port_spef(netlist, engines, ports_of_block, spef_units, path, top, header, connected):
    """Join each engine's input port nets to the top nets that drive them.

    The flat view times a net from its driver's level, so the wire inside an engine behind each input pin would
    be lost. Each top net that drives an engine input gets that wire here, with the engine's node names under
    the instance, and the driver pin standing for the port node."""
    capacitance_scale, resistance_scale = spef_units
    with open(path, "w") as stream:
        stream.write(header)
        stream.write(f'*SPEF "ieee 1481-1999"\n*DESIGN "{top}"\n*DATE ""\n*VENDOR ""\n*PROGRAM "make_harness.py"\n'
                     '*VERSION "1"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
                     "*BUS_DELIMITER []\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n")
        written = 0
        unread = set()
        for engine in engines:
            for net, entry in sorted(netlist.nets.items()):
                if entry.get("kind") not in ("block_clock", "block_port") or not entry["driver"]:
                    continue
                if entry["driver"].startswith(f"{engine}:"):
                    continue
                pins = [load for load in entry["loads"] if load.startswith(f"{engine}:")]
                if not pins:
                    continue
                if len(pins) != 1 or len(entry["loads"]) != 1:
                    sys.exit(f"make-harness: net {net} does not run from the top to one pin of {engine}")
                port = pins[0].split(":", 1)[1]
                if port not in ports_of_block and port not in connected:
                    unread.add(port)
                    continue
                if port not in ports_of_block:
                    sys.exit(f"make-harness: no SPEF net for port {port}")
                block = ports_of_block[port]
                driver = entry["driver"]

                def node(name):
                    if name == port:
                        return driver
                    head, _, tail = name.partition(":")
                    if head == block["name"]:
                        return f"{net}:{tail}"
                    return f"{engine}/{name}"

                total = sum(value for _, value in block["caps"]) * capacitance_scale
                stream.write(f"*D_NET {net} {total:.6f}\n*CONN\n*I {driver} O\n")
                for load in block["loads"]:
                    stream.write(f"*I {engine}/{load} I\n")
                stream.write("*CAP\n")
                for index, (name, value) in enumerate(block["caps"], 1):
                    stream.write(f"{index} {node(name)} {value * capacitance_scale:.6f}\n")
                stream.write("*RES\n")
                for index, (first, second, value) in enumerate(block["resistors"], 1):
                    stream.write(f"{index} {node(first)} {node(second)} {value * resistance_scale:.4f}\n")
                stream.write("*END\n\n")
                written += 1

    # Name the inputs that the block does not read, which have no wire inside it
    if unread:
        print(f"make-harness: {len(unread)} engine inputs are read by no cell and have no inner wire: "
              + ", ".join(sorted(unread)[:6]) + (" and more" if len(unread) > 6 else ""))
    return written


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--module", default="schedar_hje")
    parser.add_argument("--top", default="schedar_harness")
    parser.add_argument("--engines", type=int, default=2)
    parser.add_argument("--stream-stages", type=int, default=3, help="delay cells on each stream route")
    parser.add_argument("--host-stages", type=int, default=14, help="delay cells on each host route")
    parser.add_argument("--core-balance", type=int, default=10, help="buffers ahead of the core_clk leaves")
    parser.add_argument("--host-balance", type=int, default=2, help="buffers ahead of the hclk leaves")
    parser.add_argument("--leaf-size", type=int, default=24)
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--registers")
    parser.add_argument("--block-spef", help="the engine's SPEF at one corner, for --port-spef")
    parser.add_argument("--port-spef", help="write the top nets that drive engine inputs, joined to their inner wire")
    args = parser.parse_args()

    print(f"make-harness: reading the ports of {args.module}")
    ports = block_ports(args.block_netlist, args.module)
    netlist, registers = build(args, ports)
    options = (f"--engines {args.engines} --stream-stages {args.stream_stages} --host-stages {args.host_stages} "
               f"--core-balance {args.core_balance} --host-balance {args.host_balance} --leaf-size {args.leaf_size}")
    header = (f"// Flat chip harness of {args.engines} {args.module} engines\n"
              f"// Generated by harness/make_harness.py {options}; edit the script, not this file.\n\n")
    if args.netlist:
        write_verilog(netlist, args.netlist, args.top, header)
    if args.spef:
        write_spef(netlist, args.spef, args.top, header)
    if args.registers:
        with open(args.registers, "w") as stream:
            stream.write("engine\tport\tdirection\tgroup\tclock\tregister\n")
            for row in registers:
                stream.write("\t".join(str(field) for field in row) + "\n")
    print(f"make-harness: {len(netlist.cells)} cells, {len(registers)} top registers, {len(netlist.nets)} nets")

    # Join the engines' input wires to the top nets
    if args.port_spef:
        if not args.block_spef:
            sys.exit("make-harness: --port-spef needs --block-spef")
        print(f"make-harness: reading the port nets of {args.block_spef}")
        ports_of_block, units = block_port_nets(args.block_spef)
        engines = [f"u_engine{engine}" for engine in range(args.engines)]
        port_header = header.replace("// Generated by", f"// Input wires from {args.block_spef}\n// Generated by")
        connected = connected_names(args.block_netlist, args.module)
        count = write_port_spef(netlist, engines, ports_of_block, units, args.port_spef, args.top, port_header,
                                connected)
        print(f"make-harness: {count} engine input nets written to {args.port_spef}")


if __name__ == "__main__":
    main()
