#!/usr/bin/env python3
# ============================================================================
# placement_png.py
# Placement picture of a placed or routed design, by unit
# ============================================================================

import argparse
import json
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (255, 250, 200), (128, 0, 0),
    (170, 255, 195), (128, 128, 0), (255, 215, 180), (0, 0, 128), (128, 128, 128),
]
BACKGROUND = (24, 24, 24)
GRID = (44, 44, 44)
OTHER = (200, 200, 200)

BEL = re.compile(r"^X(\d+)/Y(\d+)/(\w+?)(?:\.(\w+))?$")
SUBSLOT = {"A": 0, "B": 1, "C": 2, "D": 3}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def unit_of(name):
    name = name.lstrip("$")
    return name.split(".", 1)[0] if "." in name else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="nextpnr --write JSON, or placed.json of placed_cells.py")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--grid", default="127x96", help="device tile grid, LFE5U-85F by default")
    parser.add_argument("--legend", help="text file for the color legend")
    args = parser.parse_args()

    try:
        with open(args.routed) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"placement_png: FAIL {error}")
    if design.get("error"):
        sys.exit(f"placement_png: FAIL {args.routed}: {design['error']}")
    cells = {}
    for module in design["modules"].values():
        cells.update(module.get("cells", {}))

    placed = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        m = BEL.match(bel)
        if not m:
            sys.exit(f"placement_png: FAIL unparsed bel {bel} of {name}")
        placed.append((int(m[1]), int(m[2]), m[3], unit_of(name)))
    if not placed:
        sys.exit(f"placement_png: FAIL no placed cells in {args.routed}")

    # Colors by unit, most cells first
    counts = {}
    for _, _, _, unit in placed:
        counts[unit] = counts.get(unit, 0) + 1
    order = sorted(counts, key=lambda unit: (-counts[unit], unit))
    color = {unit: PALETTE[i] if i < len(PALETTE) else OTHER for i, unit in enumerate(order)}

    # Tile grid
    columns, rows = (int(value) for value in args.grid.split("x"))
    columns = max(columns, max(x for x, _, _, _ in placed) + 1)
    rows = max(rows, max(y for _, y, _, _ in placed) + 1)
    scale = max(2, round(args.width / columns))
    width, height = columns * scale, rows * scale
    pixels = bytearray(BACKGROUND * (width * height))
    for y in range(height):
        for x in range(width):
            if (y // scale) % 10 == 0 and y % scale == 0 or (x // scale) % 10 == 0 and x % scale == 0:
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(GRID)

    half = max(1, scale // 2)
    for x, y, site, unit in placed:
        slot = SUBSLOT.get(site[-1], 0) if site.startswith("SLICE") else 0
        left = x * scale + (slot % 2) * half
        top = y * scale + (slot // 2) * half
        for row in range(top, min(top + half, height)):
            for column in range(left, min(left + half, width)):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(color[unit])

    write_png(args.png, width, height, pixels)

    legend = [f"{unit:<32} #{r:02x}{g:02x}{b:02x} {counts[unit]:>7} cells"
              for unit in order for r, g, b in [color[unit]]]
    if args.legend:
        with open(args.legend, "w") as handle:
            handle.write("\n".join(legend) + "\n")
    print(f"placement_png: {args.png} {width}x{height} px, {len(placed)} cells, {len(order)} units")
    for line in legend[:len(PALETTE)]:
        print(f"  {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
