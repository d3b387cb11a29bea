#!/usr/bin/env python3
# ============================================================================
# gds_pins.py
# Pin shapes copied to the drawing datatype
# ============================================================================

import sys

import klayout.db as db

# Metal layers of sky130 with their pin and drawing datatypes
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN = 16
DRAWING = 20


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_pins.py IN.gds OUT.gds")
    source, target = sys.argv[1:]
    layout = db.Layout()
    try:
        layout.read(source)
    except RuntimeError as error:
        sys.exit(f"gds_pins.py: cannot read {source}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_pins.py: {source} has {len(tops)} top cells, not one")
    top = tops[0]

    copied = 0
    for name, number in METALS.items():
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        for shape in top.shapes(pin).each():
            top.shapes(drawing).insert(shape)
            copied += 1
    if copied == 0:
        sys.exit(f"gds_pins.py: no pin shape in the top cell of {source}")
    layout.write(target)
    print(f"gds_pins.py: {copied} pin shapes of {top.name} copied to datatype {DRAWING}")


if __name__ == "__main__":
    main()
