#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Global-route congestion drawn over the outline
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

WIDTH = 1200


def fail(message):
    sys.exit(f"ERROR: congestion_map: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


# Die outline and SRAM boxes from the DEF
def outline(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    macros = []
    for name, x, y, orient in re.findall(r"^\s*- (\S+) sky130_sram\S+ \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+) ;",
                                          text, re.M):
        macros.append((float(x) / scale, float(y) / scale))
    return points, macros


def gcells(path):
    text = read(path)
    entries = re.findall(r"^violation type: (\w+) congestion\n\s*srcs:.*\n\s*comment: capacity:(\d+) usage:(\d+) "
                         r"congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.M)
    if len(entries) != len(re.findall(r"^violation type:", text, re.M)):
        fail(f"{path}: an entry is not understood")
    return [(kind, int(capacity), int(usage), float(x0), float(y0), float(x1), float(y1))
            for kind, capacity, usage, _, x0, y0, x1, y1 in entries]


def png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sram-size", default="683.1x416.54")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points, macros = outline(args.def_file)
    entries = gcells(args.report)
    sram_w, sram_h = (float(value) for value in args.sram_size.split("x"))
    die_w = max(x for x, _ in points)
    die_h = max(y for _, y in points)
    scale = WIDTH / die_w
    height = int(die_h * scale) + 1
    pixels = bytearray([24, 24, 24] * WIDTH * height)

    def fill(x0, y0, x1, y1, color, keep=False):
        for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            line = height - 1 - row
            for column in range(max(0, int(x0 * scale)), min(WIDTH, int(x1 * scale) + 1)):
                at = (line * WIDTH + column) * 3
                if keep and pixels[at:at + 3] != bytearray([24, 24, 24]):
                    continue
                pixels[at:at + 3] = bytes(color)

    # Notch and SRAMs
    inside = [(x, y) for x, y in points]
    notch_x = min(x for x, y in inside if 0 < x < die_w)
    notch_y = min(y for x, y in inside if 0 < y < die_h)
    fill(notch_x, notch_y, die_w, die_h, (0, 0, 0))
    for x, y in macros:
        fill(x, y, x + sram_w, y + sram_h, (70, 70, 110))

    # Overflow per gcell, yellow to red by tracks over capacity
    worst = {}
    for kind, capacity, usage, x0, y0, x1, y1 in entries:
        key = (x0, y0, x1, y1)
        worst[key] = max(worst.get(key, 0), usage - capacity)
    for (x0, y0, x1, y1), over in worst.items():
        level = min(1.0, over / 10.0)
        fill(x0, y0, x1, y1, (255, int(230 * (1.0 - level)), 0))
    png(args.out, pixels, WIDTH, height)
    print(f"congestion_map: {len(worst)} gcells over capacity, {sum(worst.values())} tracks over, {args.out}")


if __name__ == "__main__":
    main()
