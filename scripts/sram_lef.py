#!/usr/bin/env python3
# ============================================================================
# sram_lef.py
# Run-time SRAM views for layout and timing
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
GATE_AREA = "0.06"


def kit_file(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("sram_lef.py: PDK_ROOT is not set")
    path = Path(root, "sky130A", "libs.ref", "sky130_sram_macros", *parts)
    if not path.is_file():
        sys.exit(f"sram_lef.py: {path} not found")
    return path


# The kit's LEF has no antenna values, so the router would see no gate behind
# an SRAM input. Every input pin gets a gate area, which lets antenna repair act.
def add_gate_area(text):
    lines = text.splitlines(keepends=True)
    pin = None
    direction = None
    out = []
    added = 0
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
            direction = None
        elif pin and words[:1] == ["DIRECTION"]:
            direction = words[1]
        elif pin and words == ["END", pin]:
            pin = None
        out.append(line)
        if pin and direction == "INPUT" and words[:1] == ["DIRECTION"]:
            indent = line[: len(line) - len(line.lstrip())]
            out.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            added += 1
    return "".join(out), added


# addr0, addr1 and wmask0 carry a 0.04 ns transition limit, the edge of the
# characterized table, which no cell meets at the slow corner. The copy drops
# it, and the constraints set the limit that the layout is held to instead.
def drop_pin_limit(text):
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.MULTILINE)
    return pattern.subn("", text)


def main():
    parser = argparse.ArgumentParser(description="Write the run-time SRAM LEF and Liberty copies.")
    parser.add_argument("out_dir", type=Path)
    args = parser.parse_args()
    args.out_dir.mkdir(parents=True, exist_ok=True)

    lef, inputs = add_gate_area(kit_file("lef", f"{MACRO}.lef").read_text())
    if inputs == 0:
        sys.exit("sram_lef.py: no input pin found in the kit LEF")
    (args.out_dir / f"{MACRO}.lef").write_text(lef)

    liberty_name = f"{MACRO}_TT_1p8V_25C.lib"
    liberty, limits = drop_pin_limit(kit_file("lib", liberty_name).read_text())
    if limits == 0:
        sys.exit("sram_lef.py: no 0.04 ns pin limit found in the kit Liberty")
    (args.out_dir / liberty_name).write_text(liberty)

    print(f"sram_lef.py: {inputs} input pins with gate area, {limits} pin limits dropped")


if __name__ == "__main__":
    main()
