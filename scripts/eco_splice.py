#!/usr/bin/env python3
"""Splice the ECO's routed nets into the patched layout"""
import argparse
import re
import sys
from pathlib import Path


# Split a DEF into its lines before NETS, the net entries, and the lines after
def read_nets(path):
    lines = Path(path).read_text().splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s+- (\S+)", line)
        if match and current is None:
            current = match.group(1)
            entries[current] = []
            order.append(current)
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    return lines[:start], lines[start], order, entries, lines[end:]


def read_section(lines, name):
    text = "".join(lines)
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        return {}
    items = {}
    for item in re.finditer(r"^\s+- (\S+)(.*?);\s*$", match.group(1), re.S | re.M):
        items[item.group(1)] = item.group(0)
    return items


# Pieces of a net's wiring: each path after ROUTED or NEW
def pieces(entry):
    text = "".join(entry)
    if "+ ROUTED" not in text:
        return []
    wiring = text.split("+ ROUTED", 1)[1].rsplit(";", 1)[0]
    return [" ".join(piece.split()) for piece in re.split(r"\bNEW\b", wiring) if piece.strip()]


def piece_layers(piece, via_layers):
    layers = {piece.split()[0]}
    for word in piece.split():
        if word in via_layers:
            layers.update(via_layers[word])
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the layout before the ECO")
    parser.add_argument("--patched", required=True, help="the patched layout, with every other wire as it was")
    parser.add_argument("--routed", required=True, help="the scratch session's layout, with the ECO's nets routed")
    parser.add_argument("--nets", required=True, help="the ECO's net list")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lowest-held", required=True, help="the lowest routing layer that must not change")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Layers of each via, from the technology LEF and the layouts' own vias
    tech = Path(args.tech_lef).read_text()
    layer_order = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE (ROUTING|CUT)", tech, re.M)
    routing = [name for name, kind in layer_order if kind == "ROUTING"]
    held = set(routing[routing.index(args.lowest_held):])
    via_layers = {}
    for via in re.finditer(r"^VIA (\S+).*?^END \1", tech, re.S | re.M):
        via_layers[via.group(1)] = set(re.findall(r"LAYER (\S+)", via.group(0)))

    head, nets_line, order, patched, tail = read_nets(args.patched)
    base = read_nets(args.base)[3]
    routed_head, _, _, routed, _ = read_nets(args.routed)
    for name, text in read_section(routed_head, "VIAS").items():
        via_layers[name] = set(re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", text)[0]) if "+ LAYERS" in text \
            else set(re.findall(r"\+ RECT (\S+)", text))
    for name, text in read_section(head, "VIAS").items():
        via_layers.setdefault(name, set(re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", text)[0]) if "+ LAYERS" in text
                              else set(re.findall(r"\+ RECT (\S+)", text)))
    held_cuts = set()
    for index, (name, kind) in enumerate(layer_order):
        if kind == "CUT" and index + 1 < len(layer_order) and layer_order[index + 1][0] in held:
            held_cuts.add(name)

    # The routed layout must not bring vias that the patched one lacks
    patched_vias = read_section(head, "VIAS")
    missing_vias = [name for name in read_section(routed_head, "VIAS") if name not in patched_vias]
    failures = []
    if missing_vias:
        failures.append(f"the routed layout has vias that the patched one lacks: {' '.join(missing_vias)}")

    # Take each ECO net's wiring from the routed layout
    kinds = {}
    for line in Path(args.nets).read_text().splitlines()[1:]:
        kind, name = line.split("\t")[:2]
        kinds[name] = kind
    rows = []
    for name, kind in sorted(kinds.items()):
        if name not in patched:
            failures.append(f"net {name} is missing from the patched layout")
            continue
        if name not in routed:
            failures.append(f"net {name} is missing from the routed layout")
            continue
        before = pieces(base.get(name, []))
        after = pieces(routed[name])
        kept = len(set(before) & set(after))
        added = [piece for piece in after if piece not in before]
        high = [piece for piece in added if piece_layers(piece, via_layers) & (held | held_cuts)]
        if high:
            failures.append(f"net {name} has new wiring on a held layer: {high[0]}")
        header = "".join(patched[name]).split("+ ROUTED")[0].rstrip().rstrip(";").rstrip()
        routed_header = "".join(routed[name]).split("+ ROUTED")[0].rstrip().rstrip(";").rstrip()
        if " ".join(header.split()) != " ".join(routed_header.split()):
            failures.append(f"net {name} has other pins in the routed layout")
        wiring = "".join(routed[name]).split("+ ROUTED", 1)
        patched[name] = [header + "\n      + ROUTED" + wiring[1]] if len(wiring) == 2 else [header + " ;\n"]
        rows.append((name, kind, len(before), kept, len(added)))

    # Write the spliced layout
    with open(args.out, "w") as out:
        out.writelines(head)
        out.write(nets_line)
        for name in order:
            out.writelines(patched[name])
        out.writelines(tail)

    with open(args.report, "w") as report:
        report.write("net\tkind\tpieces_before\tpieces_kept\tpieces_added\n")
        for row in rows:
            report.write("\t".join(str(value) for value in row) + "\n")
    routed_again = sum(1 for row in rows if row[1] == "route")
    extended = sum(1 for row in rows if row[1] == "extend")
    print(f"eco-splice: {len(rows)} nets taken from the routed layout: {routed_again} routed whole "
          f"(new, or lost a pin), {extended} extended with their old wiring kept")
    for row in rows:
        if row[1] == "extend" and row[3] < row[2]:
            print(f"eco-splice: {row[0]} kept {row[3]} of its {row[2]} wiring pieces, the rest reshaped where "
                  f"the new branch joins")
    for failure in failures:
        print(f"eco-splice: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
