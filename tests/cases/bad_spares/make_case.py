#!/usr/bin/env python3
"""Bad spare groups case"""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from spares_list import read_lefs, read_settings  # noqa: E402

# Two groups of the flow's spares 20 um apart, with a logic cell between them and one 60 um away
# Group 1 lacks its AO22, takes one NAND2 input from the logic cell and drives that cell from one inverter.
ROW = 270
GROUP_X = {0: 10000, 1: 30000}
GROUP_Y = 10000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    settings = read_settings(args.settings)
    cells = read_lefs(settings["cell_lefs"].split())
    prefix = settings["spare_prefix"]

    components = []
    nets = {}
    for group, x in GROUP_X.items():
        name = f"{prefix}g{group:02d}_"
        for value, master in settings["spare_tie_cells"].items():
            tie = f"{name}tie_{value}"
            components.append((tie, master, x - 2000, GROUP_Y))
            nets[f"{name}{value}"] = [(tie, next(iter(cells[master]["outputs"])))]
        for master, count, value in settings["spare_cells"]:
            if group == 1 and master.startswith("AO22"):
                continue
            kind = master.split("x")[0].lower()
            for index in range(1, count + 1):
                spare = f"{name}{kind}_{index}"
                components.append((spare, master, x, GROUP_Y + ROW * (index % 4)))
                for pin in sorted(cells[master]["inputs"]):
                    if spare == f"{prefix}g01_nand2_1" and pin == "A":
                        nets.setdefault("data", []).append((spare, pin))
                    else:
                        nets[f"{name}{value}"].append((spare, pin))
                if spare == f"{prefix}g01_inv_1":
                    nets["spare_out"] = [(spare, next(iter(cells[master]["outputs"])))]

    # Logic between the groups, and one cell out of reach
    components.append(("near_cell", "NAND2x1_ASAP7_75t_L", 20000, GROUP_Y))
    components.append(("far_cell", "INVx2_ASAP7_75t_L", 90000, GROUP_Y))
    nets["data"].insert(0, ("near_cell", "Y"))
    nets["spare_out"].append(("near_cell", "A"))
    nets["far_net"] = [("far_cell", "Y"), ("near_cell", "B")]

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN bad_spares ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 20000 ) ;",
             f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {x} {y} ) N ;" for name, master, x, y in components]
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for net, pins in nets.items():
        lines.append(f"    - {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " ;")
    lines += ["END NETS", "END DESIGN"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"bad_spares: wrote {args.out} with {len(components)} cells in two groups")


if __name__ == "__main__":
    sys.exit(main())
