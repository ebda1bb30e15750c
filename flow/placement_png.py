#!/usr/bin/env python3
"""Placement picture with the floorplan"""
import json
import re
import struct
import sys
import zlib

# units by hierarchical name, in legend order
UNITS = [
    ("LANE 0", r"^core\.g_lane\[0\]\.", (31, 119, 180)),
    ("LANE 1", r"^core\.g_lane\[1\]\.", (255, 127, 14)),
    ("LANE 2", r"^core\.g_lane\[2\]\.", (44, 160, 44)),
    ("LANE 3", r"^core\.g_lane\[3\]\.", (214, 39, 40)),
    ("TILE FETCH", r"^core\.u_fetch\.", (148, 103, 189)),
    ("SDRAM", r"^memory\.", (140, 86, 75)),
    ("HOST PORT", r"^host\.", (227, 119, 194)),
    ("TRACE", r"^core\.u_trace\.", (188, 189, 34)),
    ("VIDEO IN", r"^capture\.", (23, 190, 207)),
    ("VIDEO OUT", r"^raster\.", (0, 60, 120)),
    ("PACKER", r"^core\.u_packer\.", (40, 40, 40)),
    ("OTHER", r"", (160, 160, 160)),
]
HARD = ("DP16KD", "MULT18X18D")
SCALE = 5

# LFE5U-85F tile grid and the slice boundaries of the floorplan chapter
DEVICE_COLUMNS = 127
DEVICE_ROWS = 96
SLICE_STARTS = [0, 32, 62, 92]

# 5 x 7 glyphs, one hex byte per row
FONT = {
    "A": "0e11111f111111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1e11111111111e",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e", "P": "1e11111e101010",
    "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e", "T": "1f040404040404",
    "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a", "X": "11110a040a1111",
    "Y": "11110a04040404", "Z": "1f01020408101f", "0": "0e11131519110e", "1": "040c040404040e",
    "2": "0e11010204081f", "3": "1f02040201110e", "4": "02060a121f0202", "5": "1f101e0101110e",
    "6": "0608101e11110e", "7": "1f010204080808", "8": "0e11110e11110e", "9": "0e11110f01020c",
    " ": "00000000000000", "/": "01020204080810", "-": "0000001f000000",
}


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray([255] * width * height * 3)

    def fill(self, x, y, width, height, colour):
        for row in range(max(0, y), min(self.height, y + height)):
            start = (row * self.width + max(0, x)) * 3
            end = (row * self.width + min(self.width, x + width)) * 3
            self.pixels[start:end] = bytes(colour) * ((end - start) // 3)

    def text(self, x, y, words, colour, scale=2):
        for index, char in enumerate(words):
            rows = bytes.fromhex(FONT[char])
            for dy, bits in enumerate(rows):
                for dx in range(5):
                    if bits & (0x10 >> dx):
                        self.fill(x + (index * 6 + dx) * scale, y + dy * scale, scale, scale, colour)

    def write(self, path):
        stride = self.width * 3
        rows = b"".join(b"\x00" + bytes(self.pixels[y * stride:(y + 1) * stride]) for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                         chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def unit_of(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return len(UNITS) - 1


def tint(colour, shade):
    return [int(255 - (255 - channel) * shade) for channel in colour]


def main(design_path, png_path):
    design = json.load(open(design_path))
    module = next(iter(design["modules"].values()))

    # Name the cells that nextpnr made (carry chains, clock buffers) after a
    # named net on their ports, because their own names carry no hierarchy.
    net_names = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            for bit in net["bits"]:
                net_names.setdefault(bit, name)

    # count the cells of each unit per tile
    tiles = {}
    hard = {}
    other = len(UNITS) - 1
    for name, cell in module["cells"].items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        unit = unit_of(name)
        if unit == other and name.startswith("$"):
            for bits in cell["connections"].values():
                named = [net_names[bit] for bit in bits if bit in net_names]
                if named and unit_of(named[0]) != other:
                    unit = unit_of(named[0])
                    break
        counts = tiles.setdefault(key, [0] * len(UNITS))
        counts[unit] += 1
        if cell["type"] in HARD:
            hard[key] = unit
    if not tiles:
        print("placement_png: no placed cells found")
        return 1

    # draw logic tiles in a tint of their main unit, darker where fuller
    map_width, map_height = DEVICE_COLUMNS * SCALE, DEVICE_ROWS * SCALE
    legend_x = map_width + 16
    canvas = Canvas(legend_x + 150, map_height + 24)
    for (x, y), counts in tiles.items():
        if (x, y) in hard:
            continue
        unit = max(range(len(UNITS)), key=lambda index: counts[index])
        shade = min(0.75, 0.25 + sum(counts) / 32.0)
        canvas.fill(x * SCALE, y * SCALE, SCALE, SCALE, tint(UNITS[unit][2], shade))

    # draw block RAMs and multipliers in full colour with a dark frame
    for (x, y), unit in hard.items():
        canvas.fill(x * SCALE - 1, y * SCALE - 1, SCALE + 2, SCALE + 2, (0, 0, 0))
        canvas.fill(x * SCALE, y * SCALE, SCALE, SCALE, UNITS[unit][2])

    # mark the slice boundaries and name the slices below the map
    for index, start in enumerate(SLICE_STARTS):
        if start:
            for y in range(0, map_height, 6):
                canvas.fill(start * SCALE - 1, y, 1, 3, (60, 60, 60))
        end = SLICE_STARTS[index + 1] if index + 1 < len(SLICE_STARTS) else DEVICE_COLUMNS
        label = f"SLICE {index}"
        canvas.text((start + end) * SCALE // 2 - len(label) * 6, map_height + 6, label, (60, 60, 60))

    # add the legend
    for index, (label, _, colour) in enumerate(UNITS):
        y = 8 + index * 22
        canvas.fill(legend_x, y, 14, 14, colour)
        canvas.text(legend_x + 22, y, label, (0, 0, 0))
    y = 8 + len(UNITS) * 22 + 8
    canvas.fill(legend_x - 1, y - 1, 16, 16, (0, 0, 0))
    canvas.fill(legend_x + 1, y + 1, 12, 12, (160, 160, 160))
    canvas.text(legend_x + 22, y, "EBR/MULT", (0, 0, 0))

    canvas.write(png_path)
    print(f"placement_png: {len(tiles)} tiles drawn into {png_path} ({canvas.width}x{canvas.height})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
