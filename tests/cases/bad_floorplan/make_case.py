#!/usr/bin/env python3
"""Bad floorplan case"""
import sys
from pathlib import Path

# Upright banks in ring order, as the flow places them on a 378.81 um by 94.77 um core
# Tag bank 2 is left unmirrored, so its pins face west, and m_axis_tdata[5] sits on the west edge.
SCALE = 1000
CORE = (1080, 1080, 379890, 95850)
SLICE = 84000
COLUMN = 16720
TOP_Y = 95850 - 84000


def macro_lines():
    start = CORE[2] - 4 * SLICE
    lines = []
    for slot, bank in enumerate((0, 1, 3, 2)):
        x = start + slot * SLICE
        orient = "N" if bank == 2 else "FN"
        lines.append(f"    - g_tag_bank\\[{bank}\\].u_tag_ram.u_macro fakeram_256x128 "
                     f"+ FIXED ( {x} {TOP_Y} ) {orient} + HALO 1080 1080 1080 1080 ;")
        for half in (0, 1):
            key = 2 * bank + half
            lines.append(f"    - g_key_bank\\[{key}\\].u_key_ram.u_macro fakeram_256x64 "
                         f"+ FIXED ( {x + SLICE - COLUMN} {TOP_Y + half * 42000} ) N + HALO 1080 1080 1080 1080 ;")
    return lines


def main():
    folder = Path(sys.argv[1])
    pins = [("core_clk", "INPUT", "M6", 0, 48000), ("scan_in[0]", "INPUT", "M4", 0, 10000),
            ("scan_out[0]", "OUTPUT", "M4", 0, 11000), ("s_axis_tdata[0]", "INPUT", "M5", 50000, 96930),
            ("m_axis_tdata[5]", "OUTPUT", "M4", 0, 30000)]
    components = macro_lines() + [
        "    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 20000 40000 ) N ;",
        "    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 21000 40000 ) N ;"]
    nets = [("core_clk", "( PIN core_clk ) ( flop_a CLK ) ( flop_b CLK )"),
            ("scan_in[0]", "( PIN scan_in[0] ) ( flop_a SI )"),
            ("chain_a", "( flop_a QN ) ( flop_b SI ) ( flop_b D )"),
            ("scan_out[0]", "( PIN scan_out[0] ) ( flop_b QN ) ( flop_a D )"),
            ("s_axis_tdata[0]", "( PIN s_axis_tdata[0] )"),
            ("m_axis_tdata[5]", "( PIN m_axis_tdata[5] )")]
    text = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN schedar_hje ;",
            f"UNITS DISTANCE MICRONS {SCALE} ;", "DIEAREA ( 0 0 ) ( 380970 96930 ) ;",
            "ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 600 BY 1 STEP 54 0 ;",
            f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
            f"PINS {len(pins)} ;"]
    for name, direction, layer, x, y in pins:
        text.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n"
                    f"      + PORT\n        + LAYER {layer} ( -12 -12 ) ( 12 12 )\n        + FIXED ( {x} {y} ) N ;")
    text += ["END PINS", "SPECIALNETS 2 ;"]
    for net, x in (("VDD", 5000), ("VSS", 13000)):
        text.append(f"    - {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}\n"
                    f"      + ROUTED M9 1600 + SHAPE STRIPE ( {x} 1080 ) ( {x} 95850 )\n"
                    f"      NEW M9 1600 + SHAPE STRIPE ( {x + 16000} 1080 ) ( {x + 16000} 95850 ) ;")
    text += ["END SPECIALNETS", f"NETS {len(nets)} ;"]
    text += [f"    - {name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} {terms} ;" for name, terms in nets]
    text += ["END NETS", "END DESIGN", ""]
    (folder / "placed.def").write_text("\n".join(text))
    print(f"wrote {folder / 'placed.def'}")


if __name__ == "__main__":
    main()
