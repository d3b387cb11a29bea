#!/usr/bin/env python3
# ============================================================================
# cell_lef.py
# Run-time cell LEF with the contacts of the layouts
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

MCON = (67, 44)
POWER_PINS = {"VPWR", "VGND", "VPB", "VNB"}


def contacts(layout, cell_name):
    cell = layout.cell(cell_name)
    cuts = []
    for shape in cell.shapes(layout.layer(*MCON)).each():
        box = shape.bbox()
        cuts.append(tuple(round(value * layout.dbu, 3) for value in (box.left, box.bottom, box.right, box.top)))
    return cuts


def inside(cut, rect):
    return (rect[0] <= cut[0] + 1e-6 and cut[2] <= rect[2] + 1e-6
            and rect[1] <= cut[1] + 1e-6 and cut[3] <= rect[3] + 1e-6)


# Some pins list an li1 port without the contact that joins it to the pin's
# met1 bar in the cell layout (SET_B of sdfstp, RESET_B of dfrtp and sdfrtp).
# The router then places its own contact on that port beside the hidden one,
# and the two merge into a cut longer than ct.1_b allows. Each port gets the
# contacts that the layout has inside its li1 shapes.
def add_contacts(port_lines, cuts):
    li1 = []
    listed = []
    layer = None
    for line in port_lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer in ("li1", "mcon"):
            rect = tuple(float(value) for value in words[1:5])
            (li1 if layer == "li1" else listed).append(rect)
    missing = [cut for cut in cuts
               if any(inside(cut, rect) for rect in li1)
               and not any(abs(cut[0] - rect[0]) < 1e-6 and abs(cut[1] - rect[1]) < 1e-6 for rect in listed)]
    if not missing:
        return port_lines, 0
    indent = next(re.match(r"\s*", line).group(0) for line in port_lines if line.split()[:1] == ["LAYER"])
    added = [f"{indent}LAYER mcon ;\n"]
    added += [f"{indent}  RECT {cut[0]:.6f} {cut[1]:.6f} {cut[2]:.6f} {cut[3]:.6f} ;\n" for cut in missing]
    return port_lines + added, len(missing)


def rewrite(lef_text, layout):
    out = []
    macro = None
    pin = None
    port = None
    cuts = []
    changed = []
    for line in lef_text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
            cuts = contacts(layout, macro) if layout.has_cell(macro) else []
        elif words[:1] == ["PIN"] and macro:
            pin = words[1]
        elif words[:2] == ["END", pin] and pin:
            pin = None
        elif words == ["PORT"] and pin and pin not in POWER_PINS:
            port = []
            out.append(line)
            continue
        if port is not None:
            if words == ["END"]:
                lines, count = add_contacts(port, cuts)
                if count:
                    changed.append(f"{macro} {pin} {count}")
                out.extend(lines)
                out.append(line)
                port = None
            else:
                port.append(line)
            continue
        out.append(line)
    return "".join(out), changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.lef, args.gds):
        if not Path(path).is_file():
            sys.exit(f"cell_lef.py: {path} not found")
    if Path(args.out).resolve() in (Path(args.lef).resolve(), Path(args.gds).resolve()):
        sys.exit(f"cell_lef.py: {args.out} would overwrite an input")
    layout = kdb.Layout()
    layout.read(args.gds)
    text, changed = rewrite(Path(args.lef).read_text(), layout)
    if not changed:
        sys.exit("cell_lef.py: no pin port lacks a contact, so the kit's LEF has changed")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    for line in changed:
        print(f"cell_lef.py: contact added to {line}")
    print(f"cell_lef.py: {len(changed)} pin ports completed in {args.out}")


if __name__ == "__main__":
    main()
