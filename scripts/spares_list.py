#!/usr/bin/env python3
"""Spare cell list and check"""
import argparse
import math
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SETTINGS = ("spare_prefix", "spare_reach", "spare_cells", "spare_tie_cells", "cell_lefs", "macro_lefs")


class CheckError(Exception):
    pass


def read_settings(path):
    script = (f"source {{{path}}}\n"
              "foreach name {" + " ".join(SETTINGS) + "} {\n"
              "  if {![info exists $name]} { puts stderr \"missing $name\"; exit 1 }\n"
              "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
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
    words = settings["spare_cells"].split()
    if not words or len(words) % 3:
        raise CheckError(f"spare_cells in {path} is not a list of cell, count and tie value")
    settings["spare_cells"] = [(words[i], int(words[i + 1]), words[i + 2]) for i in range(0, len(words), 3)]
    words = settings["spare_tie_cells"].split()
    settings["spare_tie_cells"] = dict(zip(words[0::2], words[1::2]))
    settings["spare_reach"] = float(settings["spare_reach"])
    return settings


def read_lefs(paths):
    cells = {}
    for path in paths:
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise CheckError(f"can't read {path}: {error}") from error
        cell = pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = {"size": None, "class": "", "inputs": set(), "outputs": set()}
                cells[words[1]] = cell
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cell["class"] = words[1].rstrip(";")
            elif words[0] == "SIZE" and pin is None:
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1].rstrip(";")
            elif words[0] == "END" and pin is not None and words[1:] == [pin["name"]]:
                if pin["use"] in ("SIGNAL", "CLOCK"):
                    cell["inputs" if pin["direction"] == "INPUT" else "outputs"].add(pin["name"])
                pin = None
    return cells


# Read the used spares, one a line: instance and what it became, tab-separated
def read_used(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}") from error
    used = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if number == 1 and fields[0].lower() in ("instance", "spare", "name"):
            continue
        if len(fields) != 2 or not fields[0] or not fields[1]:
            raise CheckError(f"{path}:{number}: not an instance and what it became, tab-separated: {line!r}")
        name = unescape(fields[0])
        if name in used:
            raise CheckError(f"{path}:{number}: {name} is listed twice")
        used[name] = fields[1]
    return used


def unescape(name):
    return name.replace("\\", "")


# Read the placed cells and the nets' connections, without their wires
def read_def(path, cells):
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}") from error
    scale = None
    design = None
    components = {}
    nets = {}
    section = None
    statement = []
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DESIGN" and section is None:
                design = words[1]
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                statement = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                statement.extend(words)
                if words[-1] == ";":
                    add_component(statement, components, scale, cells, path)
                    statement = []
            elif section == "NETS":
                if words[0] == "-":
                    name = unescape(words[1])
                    nets[name] = []
                    statement = [name, True]
                if statement and statement[1]:
                    text = line.split("+")[0]
                    if "+" in line:
                        statement[1] = False
                    nets[statement[0]].extend((unescape(inst), pin)
                                              for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))
    if scale is None or design is None or not components or not nets:
        raise CheckError(f"{path} has no DESIGN, UNITS, COMPONENTS or NETS")
    return design, components, nets


def add_component(words, components, scale, cells, path):
    if words[0] != "-" or len(words) < 3:
        return
    name, master = unescape(words[1]), words[2]
    if master not in cells:
        raise CheckError(f"{path}: no LEF for {master} of {name}")
    text = " ".join(words)
    place = re.search(r"\+ (PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
    location = None
    if place:
        width, height = cells[master]["size"]
        if place[4] in ("E", "W", "FE", "FW"):
            width, height = height, width
        location = (int(place[2]) / scale + width / 2, int(place[3]) / scale + height / 2, place[4])
    components[name] = {"master": master, "place": location}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    parser.add_argument("--out", help="spare list to write, as tab-separated values")
    parser.add_argument("--run", help="the run named in the list's header, needed with --out")
    parser.add_argument("--run-source", default="HANDOFF_RUN in flow/layout.mk",
                        help="where the run number is set, for the header")
    parser.add_argument("--used", help="spares taken by a metal fix: instance and what it became, tab-separated")
    args = parser.parse_args()
    if args.out and not (args.run or "").isdigit():
        parser.error("give --run with the run number for the list's header")
    failures = 0

    def result(ok, name, detail):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        failures += not ok

    try:
        print(f"spares: reading {args.settings}", flush=True)
        settings = read_settings(args.settings)
        cells = read_lefs(settings["cell_lefs"].split() + settings["macro_lefs"].split())
        print(f"spares: reading {args.def_file}", flush=True)
        design, components, nets = read_def(args.def_file, cells)
        used = {}
        if args.used:
            print(f"spares: reading {args.used}", flush=True)
            used = read_used(args.used)
    except (CheckError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL input: {error}", flush=True)
        return 2

    # Sort the spares into groups
    prefix = settings["spare_prefix"]
    pattern = re.compile(re.escape(prefix) + r"g(\d+)_")
    groups = defaultdict(list)
    for name, component in components.items():
        if name.startswith(prefix):
            match = pattern.match(name)
            if match is None or component["place"] is None:
                result(False, name, "a spare without a group or a place")
                continue
            groups[int(match[1])].append(name)
    if not groups:
        result(False, "groups", f"no spare named {prefix}* in {args.def_file}")

    # Take only grouped spares as used
    strays = sorted(name for name in used if not (name.startswith(prefix) and name in components
                                                  and pattern.match(name)))
    if args.used:
        result(not strays, "used", f"{len(used)} spares listed" if not strays
               else f"{len(strays)} listed instances are not spares, such as {' '.join(strays[:4])}")

    # Find each pin's net
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    # Check each group's cells and their ties
    tie_masters = set(settings["spare_tie_cells"].values())
    middles = {}
    for group, names in sorted(groups.items()):
        counts = defaultdict(int)
        for name in names:
            counts[components[name]["master"]] += 1
        missing = [master for master, _, _ in settings["spare_cells"] if counts[master] == 0]
        missing += [master for master in sorted(tie_masters) if counts[master] == 0]
        result(not missing, f"group {group} cells", f"{len(names)} cells" +
               (f", none of {' '.join(missing)}" if missing else ""))
        ties = {name for name in names if components[name]["master"] in tie_masters}
        untied = []
        driven = []
        idle = []
        for name in sorted(set(names) - ties):
            cell = cells[components[name]["master"]]

            # A used spare keeps what ties it still needs, and must drive something
            if name in used:
                if not any(len(nets.get(net_of.get((name, pin)), [])) > 1 for pin in cell["outputs"]):
                    idle.append(name)
                continue
            for pin in sorted(cell["inputs"]):
                net = net_of.get((name, pin))
                sources = [inst for inst, _ in nets.get(net, []) if inst in ties]
                if not sources:
                    untied.append(f"{name}/{pin}")
            for pin in sorted(cell["outputs"]):
                net = net_of.get((name, pin))
                if net is not None and len(nets[net]) > 1:
                    driven.append(f"{name}/{pin}")
        for tie in sorted(ties - set(used)):
            for pin in cells[components[tie]["master"]]["outputs"]:
                net = net_of.get((tie, pin))
                strays = [inst for inst, _ in nets.get(net, []) if inst not in names and inst != "PIN"]
                if strays:
                    driven.append(f"{tie}/{pin} to {strays[0]}")
        result(not untied, f"group {group} ties", "every input tied to the group's tie cells" if not untied
               else f"{len(untied)} inputs not tied, such as {' '.join(untied[:4])}")
        result(not driven, f"group {group} outputs", "every output open" if not driven
               else f"{len(driven)} outputs connected, such as {' '.join(driven[:4])}")
        taken = sorted(set(names) & set(used))
        if taken:
            result(not idle, f"group {group} used", f"{len(taken)} used, each driving a net" if not idle
                   else f"{len(idle)} listed as used with every output open, such as {' '.join(idle[:4])}")
        xs = [components[name]["place"][0] for name in names]
        ys = [components[name]["place"][1] for name in names]
        middles[group] = (sum(xs) / len(xs), sum(ys) / len(ys))

    # Hold every placed standard cell within reach of a group's middle
    # Cells without signal pins (taps, decaps and fillers) are left out, and so are the macros.
    reach = settings["spare_reach"]
    logic = []
    for name, component in components.items():
        cell = cells[component["master"]]
        if (component["place"] is not None and not name.startswith(prefix) and cell["class"] == "CORE"
                and cell["inputs"] | cell["outputs"]):
            logic.append((name, component["place"]))
    far = []
    worst = 0.0
    for name, (x, y, _) in logic:
        distance = min((math.hypot(x - gx, y - gy) for gx, gy in middles.values()), default=math.inf)
        worst = max(worst, distance)
        if distance > reach:
            far.append((distance, name, x, y))
    far.sort(reverse=True)
    result(not far and bool(logic), "reach", f"{len(logic)} cells, farthest {worst:.1f} um from a group, limit "
           f"{reach:g} um" + "".join(f"; {name} at ({x:.1f}, {y:.1f}) is {distance:.1f} um away"
                                      for distance, name, x, y in far[:3]))

    # Write the list
    if args.out:
        with open(args.out, "w") as out:
            out.write(f"# Spare cells of {design} of run {args.run} ({args.run_source}), from "
                      f"{args.def_file}, written by scripts/spares_list.py\n")
            out.write("# Places are cell centres in um; each group's middle is the mean of its cells' centres.\n")
            if args.used:
                out.write(f"# The use column says what a used spare became, from {args.used}; a spare still free "
                          "reads free.\n")
            out.write("group\tinstance\tmaster\tx_um\ty_um\torientation\tgroup_x_um\tgroup_y_um"
                      + ("\tuse" if args.used else "") + "\n")
            for group, names in sorted(groups.items()):
                for name in sorted(names):
                    x, y, orient = components[name]["place"]
                    out.write(f"{group}\t{name}\t{components[name]['master']}\t{x:.3f}\t{y:.3f}\t{orient}\t"
                              f"{middles[group][0]:.3f}\t{middles[group][1]:.3f}"
                              + (f"\t{used.get(name, 'free')}" if args.used else "") + "\n")
        print(f"spares: wrote {args.out}", flush=True)

    spares = sum(len(names) for names in groups.values())
    print(f"spares: {spares} cells in {len(groups)} groups" + (f", {len(used)} used" if args.used else "") + "; " +
          ("passed" if failures == 0 else f"{failures} misses"), flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
