#!/usr/bin/env python3
"""Floorplan and scan check"""
import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# floorplan and scan targets
UTILIZATION = 0.52
# A row is 0.29% of the core's height, so a core rounded up to whole rows and sites stays within 0.16 points
UTILIZATION_TOLERANCE = 0.0025
# The core's width over height is the settings' core_width_over_height within 0.05, or, where the settings hold
# the aspect ratio, within one site of width and one row of height
WIDTH_OVER_HEIGHT_TOLERANCE = 0.05
SITE_WIDTH_UM = 0.054
TAG_MACRO = "fakeram_256x128"
KEY_MACRO = "fakeram_256x64"
TAG_ORDER = (0, 1, 3, 2)
TAG_PIN_SIDE = "east"
KEY_PIN_SIDE = "west"
NARROW_GAP_UM = 14.0
STREAM_LAYERS = {"M5", "M7"}
WEST_LAYERS = {"M4", "M6"}
CHAINS = {"core_clk": 15, "hclk": 1}
CHAIN_SPREAD = 2
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
STRAP_LAYERS = {"M8", "M9"}
M9_PITCH_OVER_WIDTH = 12.0
ROW_HEIGHT_UM = 0.27
SETTINGS = ("core_utilization", "core_margin", "signal_layers", "cell_lefs", "macro_lefs", "tech_lef",
            "sync_first_stage_pattern", "m9_width", "m9_pitch", "spare_prefix", "core_width_over_height",
            "core_aspect_held")


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok:
            self.failures += 1
        return ok


def read_settings(path):
    script = (f"source {{{path}}}\n"
              "foreach name {" + " ".join(SETTINGS) + "} {\n"
              "  if {![info exists $name]} { puts stderr \"missing $name\"; exit 1 }\n"
              "  puts \"$name\\t[set $name]\"\n"
              "}\n")
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"can't evaluate {path}: {error}") from error
    if result.returncode != 0:
        raise CheckError(f"can't evaluate {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def read_lefs(paths):
    macros = {}
    current = pin = None
    for path in paths:
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise CheckError(f"can't read {path}: {error}") from error
        layer = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                current = {"size": None, "pins": {}, "class": ""}
                macros[words[1]] = current
            elif current is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                current["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "", "rects": []}
                current["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and pin is not None and len(words) > 1:
                pin = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}") from error
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "blockages": [],
              "special": defaultdict(list), "nets": {}, "routed_layers": set()}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    scale = float(units[1])
    design["units"] = scale
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * max(step_x, 1)) / scale, y / scale))

    sections = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if match is None and name in ("COMPONENTS", "PINS", "NETS"):
            raise CheckError(f"{path} has no {name} section")
        sections[name] = match[1] if match else ""

    for statement in sections["COMPONENTS"].split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "location": None, "orient": None, "halo": None}
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", statement)
        if place:
            component["status"] = place[1]
            if place[2] is not None:
                component["location"] = (int(place[2]) / scale, int(place[3]) / scale)
                component["orient"] = place[4]
        halo = re.search(r"\+ HALO\s+(?:SOFT\s+)?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
        if halo:
            component["halo"] = tuple(int(value) / scale for value in halo.groups())
        design["components"][unescape(words[1])] = component

    for statement in sections["PINS"].split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = re.search(r"\+ NET (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        design["pins"][unescape(words[1])] = {
            "net": unescape(net[1]) if net else None,
            "direction": direction[1] if direction else "",
            "layer": layer[1] if layer else None,
            "location": (int(place[1]) / scale, int(place[2]) / scale) if place else None}

    for statement in sections["BLOCKAGES"].split(";"):
        rect = re.search(r"- PLACEMENT(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if rect:
            design["blockages"].append((rect[1].strip(), *(int(value) / scale for value in rect.groups()[1:])))

    for statement in sections["SPECIALNETS"].split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s*(?:\+ SHAPE (\S+))?\s*\(\s*(-?\d+)\s+(-?\d+)"
                                r"(?:\s+\S+)?\s*\)\s*\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
            layer, width, shape, x1, y1, x2, y2 = wire.groups()
            if int(width) == 0:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            design["special"][words[1]].append((layer, int(width) / scale, shape or "",
                                                int(x1) / scale, int(y1) / scale, int(x2) / scale, int(y2) / scale))

    for statement in sections["NETS"].split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        design["nets"][name] = [(unescape(inst), pin)
                                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement):
            design["routed_layers"].add(layer)
    return design


def core_box(design, margin):
    llx, lly, urx, ury = design["die"]
    return (llx + margin, lly + margin, urx - margin, ury - margin)


def placed_box(component, macros):
    width, height = macros[component["master"]]["size"]
    x, y = component["location"]
    turned = component["orient"] in ("W", "E", "FW", "FE")
    return (x, y, x + (height if turned else width), y + (width if turned else height))


def transform(orient, width, height, x, y):
    return {"N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
            "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x)}[orient]


def pin_side(component, macro):
    width, height = macro["size"]
    x0, y0, x1, y1 = placed_box(component, {component["master"]: macro})
    sides = set()
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, rx1, ry1, rx2, ry2 in pin["rects"]:
            px, py = transform(component["orient"], width, height, (rx1 + rx2) / 2, (ry1 + ry2) / 2)
            px, py = x0 + px, y0 + py
            edges = {"west": px - x0, "east": x1 - px, "south": py - y0, "north": y1 - py}
            sides.add(min(edges, key=edges.get))
    return sides


def bank_index(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match[1]) if match else -1


def check_macros(design, macros, report, core):
    banks = {TAG_MACRO: {}, KEY_MACRO: {}}
    for name, component in design["components"].items():
        if component["master"] in banks:
            banks[component["master"]][bank_index(name)] = name
    ok = sorted(banks[TAG_MACRO]) == [0, 1, 2, 3] and sorted(banks[KEY_MACRO]) == list(range(8))
    report.result(ok, "macros", f"{len(banks[TAG_MACRO])} tag banks, {len(banks[KEY_MACRO])} key banks")
    if not ok:
        return

    boxes = {}
    for master, expected_side in ((TAG_MACRO, TAG_PIN_SIDE), (KEY_MACRO, KEY_PIN_SIDE)):
        for index, name in sorted(banks[master].items()):
            component = design["components"][name]
            if component["location"] is None or component["status"] != "FIXED":
                report.result(False, f"placement {name}", f"status {component['status']}, expected FIXED")
                continue
            box = placed_box(component, macros)
            boxes[name] = box
            inside = (box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and
                      box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6)
            report.result(inside, f"placement {name}", f"at ({box[0]:.3f}, {box[1]:.3f}) {component['orient']}, "
                          f"{'inside' if inside else 'outside'} the core")
            sides = pin_side(component, macros[master])
            report.result(sides == {expected_side}, f"orientation {name}",
                          f"pins face {'/'.join(sorted(sides))}, expected {expected_side}")
            halo = component["halo"]
            report.result(halo is not None and min(halo) > 0, f"halo {name}",
                          f"{halo if halo else 'none'}")

    # overlaps and rows under halos
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a, b = boxes[names[first]], boxes[names[second]]
            if min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6:
                report.result(False, "overlap", f"{names[first]} overlaps {names[second]}")
    crossing = 0
    for name, box in boxes.items():
        halo = design["components"][name]["halo"] or (0, 0, 0, 0)
        keep = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
        for x1, y, x2, _ in design["rows"]:
            if x1 < keep[2] - 1e-6 and x2 > keep[0] + 1e-6 and keep[1] + 1e-6 < y + ROW_HEIGHT_UM and y < keep[3] - 1e-6:
                crossing += 1
    report.result(crossing == 0, "keep-outs", f"{crossing} rows reach into a macro or its halo")

    # ring order and slices
    tag_x = {index: boxes[name][0] for index, name in banks[TAG_MACRO].items() if name in boxes}
    if len(tag_x) == 4:
        order = tuple(sorted(tag_x, key=tag_x.get))
        report.result(order == TAG_ORDER, "tag order", f"west to east {order}, expected {TAG_ORDER}")
        slice_width = max(box[3] - box[1] for box in boxes.values())
        longest = max(abs(tag_x[(bank + 1) % 4] - tag_x[bank]) for bank in range(4))
        report.result(longest <= 2 * slice_width + 1e-6, "continuation",
                      f"longest step from bank b to b+1 is {longest:.1f} um, limit {2 * slice_width:.1f} um")
        edges = sorted(tag_x.values()) + [core[2]]
        for bank, x in tag_x.items():
            end = edges[edges.index(x) + 1]
            for key in (2 * bank, 2 * bank + 1):
                box = boxes.get(banks[KEY_MACRO][key])
                near = box is not None and box[0] > x and box[2] <= end + 1e-6
                report.result(near, f"key bank {key}", f"{'in' if near else 'outside'} the slice of tag bank {bank}")

    # narrow gaps between columns and the core edges
    spans = sorted({(box[0], box[2]) for box in boxes.values()})
    edge = core[0]
    for x1, x2 in spans + [(core[2], core[2])]:
        gap = x1 - edge
        if 1e-6 < gap < NARROW_GAP_UM:
            covered = any(kind == "" and bx1 <= edge + 1e-6 and bx2 >= x1 - 1e-6
                          for kind, bx1, _, bx2, _ in design["blockages"])
            report.result(covered, "narrow gap", f"{gap:.3f} um at x = {edge:.3f} um "
                          f"{'is' if covered else 'is not'} blocked")
        edge = max(edge, x2)


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match[1]) if match else None


def check_pins(design, report, die, span_start):
    llx, lly, urx, ury = die
    misses = 0
    lanes = {"s_axis": defaultdict(list), "m_axis": defaultdict(list)}
    for name, pin in sorted(design["pins"].items()):
        if pin["net"] in ("VDD", "VSS"):
            continue
        if pin["location"] is None or pin["layer"] is None:
            misses += not report.result(False, f"pin side {name}", "not placed")
            continue
        x, y = pin["location"]
        side = min({"west": x - llx, "east": urx - x, "south": y - lly, "north": ury - y}.items(),
                   key=lambda item: item[1])[0]
        if name.startswith("s_axis_"):
            expected, layers = "north", STREAM_LAYERS
        elif name.startswith("m_axis_"):
            expected, layers = "south", STREAM_LAYERS
        else:
            expected, layers = "west", WEST_LAYERS
        if side != expected:
            misses += not report.result(False, f"pin side {name}", f"on the {side} edge, expected {expected}")
        elif pin["layer"] not in layers:
            misses += not report.result(False, f"pin layer {name}", f"on {pin['layer']}, expected {sorted(layers)}")
        elif expected != "west" and x < span_start - 1e-6:
            misses += not report.result(False, f"pin place {name}", f"at x = {x:.3f}, west of the banks")
        index = bus_index(name)
        for prefix, lane_bits, lane_keep in (("s_axis", 96, 12), ("m_axis", 64, 8)):
            if index is not None and name.startswith(prefix + "_tdata"):
                lanes[prefix][index // lane_bits].append(x)
            elif index is not None and name.startswith(prefix + "_tkeep"):
                lanes[prefix][index // lane_keep].append(x)
    report.result(misses == 0, "pin sides", f"{len(design['pins'])} pins, {misses} misplaced")
    for prefix, by_lane in lanes.items():
        spans = [(min(by_lane[lane]), max(by_lane[lane])) for lane in sorted(by_lane)]
        ordered = all(spans[lane][1] < spans[lane + 1][0] for lane in range(len(spans) - 1))
        report.result(ordered and len(spans) == 4, f"lane order {prefix}",
                      " ".join(f"{low:.0f}-{high:.0f}" for low, high in spans))


class Netlist:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.pins_of = defaultdict(dict)
        self.drivers = {}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    continue
                self.pins_of[inst][pin] = net
                master = design["components"].get(inst, {}).get("master")
                if self.cells.get(master, {}).get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                    self.drivers[net] = (inst, pin)

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def inputs(self, inst):
        pins = self.cells.get(self.master(inst), {}).get("pins", {})
        return [pin for pin, info in pins.items() if info["direction"] == "INPUT"]

    def is_register(self, inst):
        pins = self.cells.get(self.master(inst), {}).get("pins", {})
        return "CLK" in pins and "GCLK" not in pins and ("Q" in pins or "QN" in pins)

    def clock_port(self, inst):
        net = self.pins_of[inst].get("CLK")
        for _ in range(32):
            if net is None or net not in self.drivers:
                return None
            driver, pin = self.drivers[net]
            if driver == "PIN":
                return pin
            pins = self.pins_of[driver]
            if "GCLK" in self.cells.get(self.master(driver), {}).get("pins", {}):
                net = pins.get("CLK")
            else:
                ins = [name for name in pins if name in self.inputs(driver)]
                if len(ins) != 1:
                    return None
                net = pins[ins[0]]
        return None

    def data_source(self, inst):
        net = self.pins_of[inst].get("D")
        for _ in range(8):
            if net is None or net not in self.drivers:
                return None
            driver, _pin = self.drivers[net]
            if driver == "PIN":
                return None
            if self.is_register(driver):
                return driver
            ins = [name for name in self.pins_of[driver] if name in self.inputs(driver)]
            if len(ins) != 1:
                return None
            net = self.pins_of[driver][ins[0]]
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design["nets"].get(net, [])
                if inst != "PIN" and (inst, pin) != self.drivers.get(net)]

    def next_in_chain(self, net, end_port):
        """Follow a net through buffers and inverters to the next SI pin or the scan output"""
        seen = set()
        frontier = [net]
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if ("PIN", end_port) in self.design["nets"].get(net, []):
                return "end"
            for inst, pin in self.loads(net):
                if pin == "SI":
                    return inst
                outputs = [name for name in self.pins_of[inst] if name not in self.inputs(inst)
                           and name not in ("VDD", "VSS")]
                if not self.is_register(inst) and len(self.inputs(inst)) == 1 and len(outputs) == 1:
                    frontier.append(self.pins_of[inst][outputs[0]])
        return None


def check_scan(design, cells, report, settings):
    netlist = Netlist(design, cells)
    # The spare flops stay out of the chains, with their inputs tied
    scan_flops = {inst for inst, component in design["components"].items()
                  if "SI" in cells.get(component["master"], {}).get("pins", {})
                  and not inst.startswith(settings["spare_prefix"])}
    chained = set()
    lengths = defaultdict(list)
    chain = 0
    while f"scan_in[{chain}]" in design["pins"]:
        port_net = design["pins"][f"scan_in[{chain}]"]["net"]
        order = []
        at = netlist.next_in_chain(port_net, f"scan_out[{chain}]") if port_net else None
        while at not in (None, "end") and at not in chained and len(order) <= len(netlist.pins_of):
            order.append(at)
            chained.add(at)
            at = netlist.next_in_chain(netlist.pins_of[at].get("QN"), f"scan_out[{chain}]")
        if at != "end" or not order:
            report.result(False, f"chain {chain}", f"broken after {len(order)} flops")
            chain += 1
            continue
        domains = {netlist.clock_port(inst) for inst in order}
        last = order[-1]
        source = netlist.data_source(last)
        first_stage = (fnmatch.fnmatchcase(last, settings["sync_first_stage_pattern"]) or
                       source is not None and netlist.clock_port(source) not in domains)
        ok = len(domains) == 1 and None not in domains and not first_stage
        domain = "/".join(sorted(str(name) for name in domains))
        report.result(ok, f"chain {chain}", f"{len(order)} flops on {domain}, ends on {last}"
                      f"{' (a synchronizer first stage)' if first_stage else ''}")
        lengths[domain].append(len(order))
        chain += 1
    counts = {domain: len(found) for domain, found in lengths.items()}
    report.result(counts == CHAINS, "chain count", f"{counts}, expected {CHAINS}")
    spread = {domain: max(found) - min(found) for domain, found in lengths.items()}
    report.result(all(value <= CHAIN_SPREAD for value in spread.values()), "chain balance",
                  f"longest less shortest by domain {spread}, limit {CHAIN_SPREAD}")
    loose = len(scan_flops - chained)
    report.result(loose == 0 and len(scan_flops) > 0, "chain cover", f"{len(chained)} of {len(scan_flops)} scan flops chained")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match[1]) if match else None


def check_layers(design, report, settings):
    low, _, high = settings["signal_layers"].partition("-")
    ok = layer_number(low) is not None and layer_number(low) >= 1 and layer_number(high) == TOP_SIGNAL_LAYER
    report.result(ok, "signal layers", f"{settings['signal_layers']}, expected within M1-M{TOP_SIGNAL_LAYER} "
                  f"up to M{TOP_SIGNAL_LAYER}")
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["net"] not in ("VDD", "VSS") and (layer_number(pin["layer"]) or 0) > TOP_SIGNAL_LAYER]
    routed = sorted(layer for layer in design["routed_layers"] if layer_number(layer) > TOP_SIGNAL_LAYER)
    report.result(not high_pins and not routed, "signal wires",
                  f"{len(high_pins)} pins and layers {routed or 'none'} above M{TOP_SIGNAL_LAYER}")
    for net in ("VDD", "VSS"):
        wires = design["special"].get(net, [])
        layers = {wire[0] for wire in wires if wire[2] != "DRCFILL"}
        straps = {wire[0] for wire in wires if wire[2] == "STRIPE"}
        ok = bool(wires) and layers <= SUPPLY_LAYERS and straps and straps <= STRAP_LAYERS
        report.result(ok, f"supply layers {net}", f"wires on {sorted(layers)}, straps on {sorted(straps)}, "
                      "besides the via stacks")
    m9 = sorted({(round(wire[3], 3), wire[1]) for wire in design["special"].get("VDD", [])
                 if wire[0] == "M9" and wire[2] == "STRIPE" and wire[3] == wire[5]})
    if len(m9) >= 2:
        pitch = min(b[0] - a[0] for a, b in zip(m9, m9[1:]))
        width = min(wire[1] for wire in m9)
        report.result(pitch <= M9_PITCH_OVER_WIDTH * width + 1e-6, "M9 pitch",
                      f"{pitch:.2f} um at a width of {width:.2f} um, limit {M9_PITCH_OVER_WIDTH:g} widths")
    else:
        report.result(False, "M9 pitch", f"{len(m9)} VDD straps on M9")


def die_area_goal(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"can't read {path}: {error}") from error
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2" and "max" in goal:
            return float(goal["max"])
    raise CheckError(f"{path} sets no die_area_um2 goal")


def utilization(design, macros, core):
    area = 0.0
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if macro is None:
            raise CheckError(f"no LEF for {component['master']}")
        if "WELLTAP" in macro["class"]:
            continue
        width, height = macro["size"]
        area += width * height
    return area / ((core[2] - core[0]) * (core[3] - core[1]))


def check_outline(design, path, report):
    """The die must start at the origin and take the abstract's size"""
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}") from error
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not size:
        raise CheckError(f"{path} gives no SIZE")
    width, height = float(size[1]), float(size[2])
    llx, lly, urx, ury = design["die"]
    same = max(abs(llx), abs(lly), abs(urx - width), abs(ury - height)) < 0.0005
    report.result(same, "outline of the abstract",
                  f"die {llx:.3f} {lly:.3f} {urx:.3f} {ury:.3f}, {path} gives {width:.3f} by {height:.3f}")


def check_listed_pins(design, path, report):
    """Every signal pin keeps the edge, layer and position along the edge that the pin list gives"""
    listed = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}") from error
    for line in lines:
        if not line or line.startswith("#") or line.startswith("pin\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise CheckError(f"{path}: can't read the line {line!r}")
        listed[fields[0]] = (fields[2], fields[3], float(fields[4]))
    llx, lly, urx, ury = design["die"]
    placed = {name: pin for name, pin in design["pins"].items() if pin["net"] not in ("VDD", "VSS")}
    misses = []
    for name in sorted(set(listed) | set(placed)):
        if name not in placed:
            misses.append(f"{name} is listed but has no pin")
            continue
        if name not in listed:
            misses.append(f"{name} is not in the list")
            continue
        pin = placed[name]
        if pin["location"] is None or pin["layer"] is None:
            misses.append(f"{name} is not placed")
            continue
        x, y = pin["location"]
        side = min({"west": x - llx, "east": urx - x, "south": y - lly, "north": ury - y}.items(),
                   key=lambda item: item[1])[0]
        along = x if side in ("north", "south") else y
        edge, layer, position = listed[name]
        if (side, pin["layer"]) != (edge, layer) or abs(along - position) > 0.0005:
            misses.append(f"{name} on the {side} edge, {pin['layer']}, at {along:.3f} um, listed {edge} {layer} "
                          f"{position:.3f}")
    for miss in misses[:10]:
        report.result(False, "listed pin", miss)
    report.result(not misses, "listed pins", f"{len(listed)} in {path}, {len(misses)} differ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan, for its utilization")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    parser.add_argument("--limits", required=True, help="the sign-off limits, for the outline goal")
    parser.add_argument("--outline", help="an abstract whose size the die must keep; utilization is then reported, "
                                          "not held to the target")
    parser.add_argument("--pins", help="a pin list whose edge, layer and position every pin must keep")
    args = parser.parse_args()
    report = Report()
    try:
        print(f"reading {args.settings}", flush=True)
        settings = read_settings(args.settings)
        lefs = []
        for name in ("cell_lefs", "macro_lefs"):
            lefs.extend(settings[name].split())
        macros = read_lefs(lefs)
        print(f"reading {args.def_file}", flush=True)
        design = read_def(args.def_file)
        margin = float(settings["core_margin"])
        core = core_box(design, margin)

        # outline
        width, height = core[2] - core[0], core[3] - core[1]
        ratio = float(settings["core_width_over_height"])
        if settings["core_aspect_held"] not in ("0", ""):
            # rounding the width up to whole sites and the height to whole rows moves the width off ratio times
            # the height by at most one site and ratio rows
            off = width - ratio * height
            allowed = SITE_WIDTH_UM + ratio * ROW_HEIGHT_UM
            report.result(abs(off) <= allowed + 1e-6, "outline",
                          f"core {width:.3f} um by {height:.3f} um, {width / height:.4f}:1, width {off:+.3f} um "
                          f"from {ratio:g} times the height, held within {allowed:.3f} um")
        else:
            report.result(abs(width / height - ratio) <= WIDTH_OVER_HEIGHT_TOLERANCE + 1e-9, "outline",
                          f"core {width:.1f} um by {height:.1f} um, {width / height:.2f}:1")
        die = design["die"]
        die_area = (die[2] - die[0]) * (die[3] - die[1])
        goal = die_area_goal(args.limits)
        report.result(die_area <= goal, "die area", f"{die_area:.0f} um2, goal at most {goal:.0f} um2")
        if args.outline:
            check_outline(design, args.outline, report)
            if args.floorplan_def:
                floorplan = read_def(args.floorplan_def)
                value = utilization(floorplan, macros, core_box(floorplan, margin))
                print(f"floorplan utilization {100 * value:.2f}% in the given outline (not held to "
                      f"{100 * UTILIZATION:.0f}%)", flush=True)
        else:
            report.result(abs(float(settings["core_utilization"]) - UTILIZATION) < 1e-6, "utilization setting",
                          f"{settings['core_utilization']}, expected {UTILIZATION}")
        if args.pins:
            check_listed_pins(design, args.pins, report)
        if args.floorplan_def and not args.outline:
            floorplan = read_def(args.floorplan_def)
            value = utilization(floorplan, macros, core_box(floorplan, margin))
            report.result(abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE, "floorplan utilization",
                          f"{100 * value:.2f}%, target {100 * UTILIZATION:.0f}% within "
                          f"{100 * UTILIZATION_TOLERANCE:.2f} points")
        print(f"placed utilization {100 * utilization(design, macros, core):.1f}%", flush=True)

        check_macros(design, macros, report, core)
        macro_x = [component["location"][0] for component in design["components"].values()
                   if component["master"] in (TAG_MACRO, KEY_MACRO) and component["location"]]
        check_pins(design, report, design["die"], min(macro_x) if macro_x else core[0])
        check_scan(design, macros, report, settings)
        check_layers(design, report, settings)
    except (CheckError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL input: {error}", flush=True)
        return 2
    print(f"{'check_floorplan: passed' if report.failures == 0 else f'check_floorplan: {report.failures} misses'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
