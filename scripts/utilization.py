#!/usr/bin/env python3
# ============================================================================
# utilization.py
# Placed utilization of the L core and its outline
# ============================================================================

import argparse
import re
import sys


class LayoutError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(paths):
    """Masters (class, width, height, pins) and sites of the given LEF files."""
    masters = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise LayoutError(f"cannot read LEF {path}: {error.strerror}")
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            if not size or not kind:
                raise LayoutError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\S+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[match.group(1)] = {
                "class": kind.group(1).split(),
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "pins": pins,
            }
    return masters, sites


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
TOP_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
                  "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}
SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS",
            "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "STYLES",
            "COMPONENTMASKSHIFT", "SCANCHAINS"}
WIRE_KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "NOSHIELD"}


def def_tokens(path):
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            for token in stripped.split():
                if token.endswith(";") and token != ";":
                    yield token[:-1], number
                    yield ";", number
                else:
                    yield token, number


def points(tokens):
    """Coordinate pairs in ( x y ) groups; '*' repeats the last value."""
    result = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "(":
            if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                raise ValueError("bad point")
            pair = []
            for axis, token in enumerate(tokens[index + 1:index + 3]):
                if token == "*":
                    pair.append(result[-1][axis])
                else:
                    pair.append(int(token))
            result.append(tuple(pair))
            index += 4
        else:
            index += 1
    return result


def read_def(path):
    design = {"units": None, "die": [], "rows": [], "components": {}, "pins": {}, "nets": {},
              "blockages": [], "regions": {}, "special_layers": set(), "wire_layers": set(),
              "end": False}
    stream = def_tokens(path)

    def statement(first, line):
        words = [first]
        for token, _ in stream:
            if token == ";":
                return words
            words.append(token)
        raise LayoutError(f"{path}:{line}: statement {first} does not end")

    for token, line in stream:
        try:
            if token in TOP_STATEMENTS:
                words = statement(token, line)
                if token == "UNITS":
                    design["units"] = int(words[3])
                elif token == "DIEAREA":
                    design["die"] = points(words)
                elif token == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x, step_y = int(words[11]), int(words[12])
                    design["rows"].append((words[2], x, y, count_x, count_y, step_x, step_y))
            elif token in SECTIONS:
                statement(token, line)
                read_section(path, token, stream, design)
            elif token == "END":
                name = next(stream)[0]
                if name != "DESIGN":
                    raise LayoutError(f"{path}:{line}: END {name} outside its section")
                design["end"] = True
            else:
                raise LayoutError(f"{path}:{line}: unparsed line at '{token}'")
        except (ValueError, IndexError):
            raise LayoutError(f"{path}:{line}: unparsed {token} statement")
    if not design["end"]:
        raise LayoutError(f"{path}: no END DESIGN")
    if not design["units"] or len(design["die"]) < 2:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    if len(design["die"]) == 2:
        (x0, y0), (x1, y1) = design["die"]
        design["die"] = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return design


def read_section(path, section, stream, design):
    words = []
    line = 0
    for token, number in stream:
        if not words:
            line = number
            if token == "END":
                name = next(stream)[0]
                if name != section:
                    raise LayoutError(f"{path}:{number}: END {name} in section {section}")
                return
            if token != "-":
                raise LayoutError(f"{path}:{number}: unparsed line in {section} at '{token}'")
        if token == ";":
            try:
                store(section, words, design)
            except (ValueError, IndexError, KeyError):
                raise LayoutError(f"{path}:{line}: unparsed {section} statement")
            words = []
        else:
            words.append(token)
    raise LayoutError(f"{path}: section {section} does not end")


def plus_fields(words):
    """Split a statement into its '+' fields, each a list of words."""
    fields = []
    for word in words:
        if word == "+":
            fields.append([])
        elif fields:
            fields[-1].append(word)
    return fields


def store(section, words, design):
    if section == "COMPONENTS":
        name, master = words[1], words[2]
        component = {"master": master, "status": "UNPLACED", "location": None, "orient": None}
        for field in plus_fields(words):
            if field[0] in ("PLACED", "FIXED", "COVER", "FIRM"):
                component["status"] = field[0]
                component["location"] = points(field)[0]
                component["orient"] = field[-1]
            elif field[0] == "UNPLACED":
                component["status"] = "UNPLACED"
        design["components"][name] = component
    elif section == "PINS":
        name = words[1]
        pin = {"net": None, "direction": None, "use": "SIGNAL", "ports": []}
        port = None
        for field in plus_fields(words):
            key = field[0]
            if key == "NET":
                pin["net"] = field[1]
            elif key == "DIRECTION":
                pin["direction"] = field[1]
            elif key == "USE":
                pin["use"] = field[1]
            elif key == "PORT":
                port = {"layers": [], "location": None, "orient": None, "status": None}
                pin["ports"].append(port)
            elif key == "LAYER":
                if port is None:
                    port = {"layers": [], "location": None, "orient": None, "status": None}
                    pin["ports"].append(port)
                port["layers"].append((field[1], points(field)))
            elif key in ("PLACED", "FIXED", "COVER"):
                port["status"] = key
                port["location"] = points(field)[0]
                port["orient"] = field[-1]
        design["pins"][name] = pin
    elif section == "NETS":
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = connections
        take_layers(words[index:], design["wire_layers"])
    elif section == "SPECIALNETS":
        take_layers(words, design["special_layers"])
    elif section == "BLOCKAGES":
        kind = words[1]
        fields = plus_fields(words)
        soft = any(field[0] == "SOFT" for field in fields)
        design["blockages"].append((kind, soft, points(words)))
    elif section == "REGIONS":
        design["regions"][words[1]] = points(words)


def take_layers(words, layers):
    for index, word in enumerate(words[:-1]):
        if word in WIRE_KEYWORDS or word in ("RECT", "POLYGON"):
            following = words[index + 1]
            if not following.startswith("(") and not following.isdigit():
                layers.add(following)


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def polygon_area(vertices):
    area = 0.0
    for (x0, y0), (x1, y1) in zip(vertices, vertices[1:] + vertices[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2.0


def placed_box(component, master):
    """Bounding box in DBU of a placed instance, for its orientation."""
    x, y = component["location"]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, width, height


def outline(design):
    """The L's bounding box, notch corner and core polygon, in um."""
    scale = float(design["units"])
    vertices = [(x / scale, y / scale) for x, y in design["die"]]
    xs = sorted({x for x, _ in vertices})
    ys = sorted({y for _, y in vertices})
    if len(vertices) != 6 or len(xs) != 3 or len(ys) != 3:
        raise LayoutError(f"die is not an L: {len(vertices)} vertices")
    corners = set(vertices)
    x0, notch_x, x1 = xs
    y0, notch_y, y1 = ys
    expected = {(x0, y0), (x1, y0), (x1, notch_y), (notch_x, notch_y), (notch_x, y1), (x0, y1)}
    if corners != expected:
        raise LayoutError("die is an L but its notch is not at the top right")
    if not design["rows"]:
        raise LayoutError("no rows")
    margin_x = min(row[1] for row in design["rows"]) / scale - x0
    margin_y = min(row[2] for row in design["rows"]) / scale - y0
    core = [(x0 + margin_x, y0 + margin_y), (x1 - margin_x, y0 + margin_y),
            (x1 - margin_x, notch_y - margin_y), (notch_x - margin_x, notch_y - margin_y),
            (notch_x - margin_x, y1 - margin_y), (x0 + margin_x, y1 - margin_y)]
    return {"box": (x0, y0, x1, y1), "notch": (notch_x, notch_y), "vertices": vertices,
            "core": core, "margin": (margin_x, margin_y)}


EXCLUDED_CLASSES = {"WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL"}
EXCLUDED_NAMES = re.compile(r"__(tap|fill|decap|tapvpwrvgnd)")


def utilization(design, masters):
    scale = float(design["units"])
    shape = outline(design)
    core_area = polygon_area(shape["core"])
    cell_area = 0.0
    macro_area = 0.0
    macros = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise LayoutError(f"no LEF for {component['master']} ({name})")
        area = master["width"] * master["height"]
        if master["class"][0] == "BLOCK":
            macro_area += area
            macros.append(name)
        elif master["class"][0] == "CORE":
            if set(master["class"][1:]) & EXCLUDED_CLASSES or EXCLUDED_NAMES.search(component["master"]):
                continue
            cell_area += area
    free_area = core_area - macro_area
    return {"outline": shape, "core_area": core_area, "macro_area": macro_area, "macros": macros,
            "cell_area": cell_area, "free_area": free_area,
            "percent": 100.0 * cell_area / free_area if free_area > 0 else float("inf"),
            "scale": scale}


def report(result):
    shape = result["outline"]
    x0, y0, x1, y1 = shape["box"]
    notch_x, notch_y = shape["notch"]
    die_area = polygon_area(shape["vertices"])
    lines = [
        f"outline      box {x1 - x0:.2f} x {y1 - y0:.2f} um, notch corner at {notch_x:.2f} {notch_y:.2f} um",
        f"legs         west {notch_x - x0:.2f} um wide, lower {notch_y - y0:.2f} um high",
        f"die area     {die_area / 1e6:.4f} mm2",
        f"core area    {result['core_area'] / 1e6:.4f} mm2 (L, core margin {shape['margin'][0]:.2f} x {shape['margin'][1]:.2f} um)",
        f"macro area   {result['macro_area'] / 1e6:.4f} mm2 ({len(result['macros'])} macros)",
        f"cell area    {result['cell_area'] / 1e6:.4f} mm2 (taps, fill and decap aside)",
        f"utilization  {result['percent']:.1f} % of the core less the macros",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Utilization of a placed DEF by the plan's measure")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        masters, _ = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        print(report(utilization(design, masters)))
    except LayoutError as error:
        print(f"ERROR {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
