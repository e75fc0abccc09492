#!/usr/bin/env python3
"""Bad used spares case"""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from spares_list import read_lefs, read_settings  # noqa: E402

# Two full groups of the flow's spares 20 um apart, with a logic cell between them
# Group 0 gives one NAND2 to a fix and lists it. Group 1 drives the logic cell from an inverter that the used list
# leaves out, and lists a NOR2 that is still tied and open. The list also names the logic cell.
ROW = 270
GROUP_X = {0: 10000, 1: 30000}
GROUP_Y = 10000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True, help="DEF to write")
    parser.add_argument("--used", required=True, help="used list to write")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    cells = read_lefs(settings["cell_lefs"].split())
    prefix = settings["spare_prefix"]
    fixed = f"{prefix}g00_nand2_1"
    unlisted = f"{prefix}g01_inv_1"
    idle = f"{prefix}g01_nor2_2"

    components = []
    nets = {"data": [("near_cell", "Y")], "fix": [], "stray": []}
    for group, x in GROUP_X.items():
        name = f"{prefix}g{group:02d}_"
        for value, master in settings["spare_tie_cells"].items():
            tie = f"{name}tie_{value}"
            components.append((tie, master, x - 2000, GROUP_Y))
            nets[f"{name}{value}"] = [(tie, next(iter(cells[master]["outputs"])))]
        for master, count, value in settings["spare_cells"]:
            kind = master.split("x")[0].lower()
            for index in range(1, count + 1):
                spare = f"{name}{kind}_{index}"
                components.append((spare, master, x, GROUP_Y + ROW * (index % 4)))
                for pin in sorted(cells[master]["inputs"]):
                    if spare == fixed and pin == "A":
                        nets["data"].append((spare, pin))
                    else:
                        nets[f"{name}{value}"].append((spare, pin))
                output = next(iter(cells[master]["outputs"]))
                if spare == fixed:
                    nets["fix"].append((spare, output))
                elif spare == unlisted:
                    nets["stray"].append((spare, output))

    # The logic cell reads both driven spares
    components.append(("near_cell", "NAND2x1_ASAP7_75t_L", 20000, GROUP_Y))
    nets["fix"].append(("near_cell", "A"))
    nets["stray"].append(("near_cell", "B"))

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN bad_spares_used ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 20000 ) ;",
             f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {x} {y} ) N ;" for name, master, x, y in components]
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for net, pins in nets.items():
        lines.append(f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " ;")
    lines += ["END NETS", "END DESIGN"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    Path(args.used).write_text(f"{fixed}\tfix gate\n{idle}\tspare gate\nnear_cell\tfix buffer\n")
    print(f"bad_spares_used: wrote {args.out} with {len(components)} cells in two groups and {args.used} "
          "with three used cells")


if __name__ == "__main__":
    sys.exit(main())
