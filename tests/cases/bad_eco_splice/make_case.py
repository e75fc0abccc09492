#!/usr/bin/env python3
"""Layouts for the splice's bad case: a routed ECO net with a piece on M6, one on V5, and a net with new pins"""
import sys
from pathlib import Path

HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_eco_splice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 0 ;
END VIAS
"""


def layout(nets):
    text = HEAD + f"NETS {len(nets)} ;\n"
    for name, pins, wiring in nets:
        text += f"    - {name} {pins} + USE SIGNAL"
        text += f"\n      + ROUTED {wiring[0]}" + "".join(f"\n      NEW {piece}" for piece in wiring[1:]) if wiring else ""
        text += " ;\n"
    return text + "END NETS\nEND DESIGN\n"


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    pins = "( u1 Y ) ( u2 A )"
    base = [("kept", pins, ["M2 ( 100 100 ) ( 900 * )"]),
            ("high", pins, ["M2 ( 100 300 ) ( 900 * )"]),
            ("cut", pins, ["M2 ( 100 500 ) ( 900 * )"]),
            ("moved", pins, ["M2 ( 100 700 ) ( 900 * )"])]
    patched = [("kept", pins, []), ("high", pins, []), ("cut", pins, []), ("moved", pins, [])]
    routed = [("kept", pins, ["M2 ( 100 100 ) ( 900 * )", "M3 ( 900 100 ) ( * 400 )"]),
              ("high", pins, ["M2 ( 100 300 ) ( 900 * )", "M6 ( 900 300 ) ( * 800 )"]),
              ("cut", pins, ["M2 ( 100 500 ) ( 900 * )", "M5 ( 900 500 ) VIA56"]),
              ("moved", "( u1 Y ) ( u3 A )", ["M2 ( 100 700 ) ( 900 * )"])]
    (out / "base.def").write_text(layout(base))
    (out / "patched.def").write_text(layout(patched))
    (out / "routed.def").write_text(layout(routed))
    (out / "nets.tsv").write_text("kind\tnet\tpins\tadded\n" + "".join(f"route\t{name}\t2\t-\n" for name, _, _ in base))
    print(f"bad-eco-splice: wrote the case into {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
