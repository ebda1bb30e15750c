#!/usr/bin/env python3
"""Placement picture"""
import json
import re
import struct
import sys
import zlib

# cell colours by kind
COLOURS = {
    "TRELLIS_COMB": (70, 110, 200),
    "TRELLIS_FF": (70, 110, 200),
    "DP16KD": (220, 60, 60),
    "MULT18X18D": (40, 170, 60),
    "ALU54B": (40, 170, 60),
    "EHXPLLL": (230, 160, 0),
}
SCALE = 4

# LFE5U-85F tile grid
DEVICE_COLUMNS = 127
DEVICE_ROWS = 96


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                     chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(design_path, png_path):
    design = json.load(open(design_path))
    module = next(iter(design["modules"].values()))

    # count cells per tile and remember the strongest kind
    tiles = {}
    for cell in module["cells"].values():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        kind = cell["type"] if cell["type"] in COLOURS else "TRELLIS_COMB"
        count, kinds = tiles.get(key, (0, set()))
        kinds.add(kind)
        tiles[key] = (count + 1, kinds)
    if not tiles:
        print("placement_png: no placed cells found")
        return 1

    # draw one SCALE x SCALE square per tile
    columns = max(DEVICE_COLUMNS, 1 + max(x for x, _ in tiles))
    rows = max(DEVICE_ROWS, 1 + max(y for _, y in tiles))
    width, height = columns * SCALE, rows * SCALE
    pixels = bytearray([255] * width * height * 3)
    for (x, y), (count, kinds) in tiles.items():
        hard = [kind for kind in kinds if kind not in ("TRELLIS_COMB", "TRELLIS_FF")]
        base = COLOURS[hard[0]] if hard else COLOURS["TRELLIS_COMB"]
        shade = min(1.0, 0.35 + count / 24.0)
        colour = [int(255 - (255 - channel) * shade) for channel in base]
        for dy in range(SCALE):
            for dx in range(SCALE):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
    write_png(png_path, width, height, pixels)
    print(f"placement_png: {len(tiles)} tiles drawn into {png_path} ({width}x{height})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
