#!/usr/bin/env python3
# ============================================================================
# metal_holes.py
# Holes below the minimum area in the routed metal, and the patch of each
# ============================================================================

# The kit's technology LEF gives the router a minimum enclosed area on met1
# and met2 only, so the router can leave a hole under the design rules'
# minimum (0.2 um2 on met3 and met4) inside the wires of one net, as route-40
# did on met4. This script reads the routed DEF with its LEFs, merges each
# routing layer, and lists every hole under its layer's minimum with the net
# whose wires bound it and the rectangles that fill it.
#
# Output, one line a rectangle, in DEF units:
#   <net> <layer> <x1> <y1> <x2> <y2>
# Exit status: 0 when every hole found was listed, 1 when a hole cannot be
# given to one net or filled with rectangles, 2 when the inputs cannot be
# read.

import argparse
import re
import sys

import klayout.db as db

NET_PROPERTY = "net"


class InputError(Exception):
    pass


def read_layout(def_file, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = NET_PROPERTY
    layout = db.Layout()
    try:
        layout.read(def_file, options)
    except RuntimeError as error:
        raise InputError(f"cannot read {def_file}: {error}")
    if layout.top_cell() is None:
        raise InputError(f"{def_file} has no design")
    return layout


def lef_layers(lef_files):
    """Names of the layers that the LEF files define."""
    names = set()
    for lef in lef_files:
        try:
            with open(lef) as stream:
                names.update(re.findall(r"^\s*LAYER\s+(\S+)\s*$", stream.read(), re.M))
        except OSError as error:
            raise InputError(f"cannot read {lef}: {error}")
    return names


def net_of(layout, shape):
    if shape.prop_id == 0:
        return None
    for name, value in layout.properties(shape.prop_id):
        if str(name) == NET_PROPERTY:
            return str(value)
    return None


def holes(layout, layer_name, min_area):
    """(net or None, hole polygon, rectangles) of each hole under min_area."""
    index = layout.find_layer(layer_name)
    if index is None:
        return []   # a layer that the LEF defines and no shape uses
    top = layout.top_cell()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    limit = min_area / (layout.dbu * layout.dbu)
    found = []
    for hole in region.holes().each():
        if hole.area() >= limit:
            continue
        # The wires of the design's own level that touch the hole name its
        # net; via pads, which sit in via cells, carry no name.
        nets = set()
        for shape in top.shapes(index).each_touching(hole.bbox().enlarged(1, 1)):
            if shape.polygon is not None and shape.polygon.touches(hole):
                nets.add(net_of(layout, shape))
        rectangles = []
        for part in hole.decompose_trapezoids():
            box = part.bbox()
            if db.Polygon(box) != db.Polygon(part):
                rectangles = None
                break
            rectangles.append(box)
        found.append((nets, hole, rectangles))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--layer", action="append", required=True,
                        help="<layer>:<minimum hole area in um2>")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        limits = []
        for item in args.layer:
            name, _, area = item.partition(":")
            try:
                limits.append((name, float(area)))
            except ValueError:
                raise InputError(f"cannot read the limit '{item}'")
        defined = lef_layers(args.lef)
        for name, _ in limits:
            if name not in defined:
                raise InputError(f"the LEF files define no layer {name}")
        layout = read_layout(args.def_file, args.lef)
        scale = 1000 * layout.dbu   # DEF units of 1 nm
        lines = []
        failures = []
        for name, area in limits:
            found = holes(layout, name, area)
            print(f"metal_holes: {name}: {len(found)} holes under {area} um2")
            for nets, hole, rectangles in found:
                where = hole.bbox().to_dtype(layout.dbu)
                area_um2 = hole.area() * layout.dbu * layout.dbu
                if len(nets) != 1 or None in nets:
                    failures.append(f"{name} hole at {where}: bounded by nets {sorted(map(str, nets))}")
                    continue
                if rectangles is None:
                    failures.append(f"{name} hole at {where}: not a set of rectangles")
                    continue
                net = next(iter(nets))
                print(f"metal_holes: {name} hole of {area_um2:.4f} um2 at {where} in net {net}")
                for box in rectangles:
                    lines.append(" ".join([net, name] + [str(int(round(v * scale)))
                                                         for v in (box.left, box.bottom, box.right, box.top)]))
    except InputError as error:
        print(f"metal_holes: ERROR: {error}")
        sys.exit(2)

    with open(args.out, "w") as stream:
        stream.write("".join(line + "\n" for line in lines))
    for failure in failures:
        print(f"metal_holes: ERROR: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
