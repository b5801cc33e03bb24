#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : congestion map picture from the gcell dump
# ============================================================================

import argparse
import bisect
import csv
import os
import struct
import sys
import zlib

COLUMNS = ("i", "j", "x0", "y0", "x1", "y1", "layer", "usage", "capacity", "wires")
MACRO_PREFIXES = ("fakeram", "fakeregfile")

OVERFLOW = (255, 0, 255)
BLOCKED = (90, 90, 90)
OUTLINE = (255, 255, 255)
BACKGROUND = (0, 0, 0)
TEXT = (255, 255, 255)

# Blue through cyan, green and yellow to red, at shares 0 to 1
SCALE = ((0.0, (0, 0, 255)), (0.25, (0, 255, 255)), (0.5, (0, 200, 0)),
         (0.75, (255, 255, 0)), (1.0, (255, 0, 0)))

# 3 x 5 glyphs for the legend, rows top to bottom
GLYPHS = {
    "0": ("111", "101", "101", "101", "111"),
    "1": ("010", "110", "010", "010", "111"),
    "2": ("111", "001", "111", "100", "111"),
    "3": ("111", "001", "111", "001", "111"),
    "4": ("101", "101", "111", "001", "001"),
    "5": ("111", "100", "111", "001", "111"),
    "6": ("111", "100", "111", "101", "111"),
    "7": ("111", "001", "001", "001", "001"),
    "8": ("111", "101", "111", "101", "111"),
    "9": ("111", "101", "111", "001", "111"),
    "%": ("101", "001", "010", "100", "101"),
    ">": ("100", "010", "001", "010", "100"),
    " ": ("000", "000", "000", "000", "000"),
    "e": ("000", "111", "111", "100", "111"),
    "n": ("000", "110", "101", "101", "101"),
    "o": ("000", "111", "101", "101", "111"),
    "r": ("000", "111", "100", "100", "100"),
    "v": ("000", "101", "101", "101", "010"),
}


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_colour, high_colour))
    return SCALE[-1][1]


# ----------------------------------------------------------------------------
# Gcell dump
# ----------------------------------------------------------------------------

def read_gcells(path, mode, layers):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    cells = {}
    x_bounds = {}
    y_bounds = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or tuple(header[:len(COLUMNS)]) != COLUMNS:
            fail(f"{path} does not start with the columns {','.join(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            try:
                i, j = int(row[0]), int(row[1])
                x0, y0, x1, y1 = (float(value) for value in row[2:6])
                layer = row[6]
                usage, capacity, wires = float(row[7]), float(row[8]), float(row[9])
            except (ValueError, IndexError):
                fail(f"{path} line {number}: cannot read {','.join(row)}")
            if layers and layer not in layers:
                continue
            x_bounds[i] = (x0, x1)
            y_bounds[j] = (y0, y1)
            usable = capacity - (usage - wires)
            cell = cells.setdefault((i, j), [0.0, 0.0, -1.0, False])
            if usage > capacity:
                cell[3] = True
            if mode == "sum":
                cell[0] += wires
                cell[1] += usable
            elif usable > 0:
                cell[2] = max(cell[2], wires / usable)
    if not cells:
        fail(f"{path} holds no gcell of the layers asked for")
    shares = {}
    for key, (wires, usable, worst, over) in cells.items():
        if over:
            shares[key] = None
        elif mode == "sum":
            shares[key] = wires / usable if usable > 0 else -1.0
        else:
            shares[key] = worst
    return shares, x_bounds, y_bounds


# ----------------------------------------------------------------------------
# Macros from the DEF and the LEF
# ----------------------------------------------------------------------------

def macro_sizes(lef_dir):
    sizes = {}
    if not os.path.isdir(lef_dir):
        fail(f"cannot read the LEF folder {lef_dir}")
    for name in sorted(os.listdir(lef_dir)):
        if not name.startswith(MACRO_PREFIXES) or not name.endswith(".lef"):
            continue
        macro = None
        with open(os.path.join(lef_dir, name)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                    macro = None
    return sizes


def read_macros(def_path, lef_dir):
    if not os.path.isfile(def_path):
        fail(f"cannot read {def_path}")
    sizes = macro_sizes(lef_dir)
    units = None
    boxes = []
    inside = False
    statement = []
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            words, statement = statement, []
            if len(words) < 3 or not words[2].startswith(MACRO_PREFIXES):
                continue
            master = words[2]
            if master not in sizes:
                fail(f"no LEF in {lef_dir} gives the size of {master}")
            for keyword in ("FIXED", "PLACED", "FIRM", "COVER"):
                if keyword in words:
                    at = words.index(keyword)
                    break
            else:
                fail(f"{def_path}: {words[1]} is not placed")
            x, y, orientation = float(words[at + 2]), float(words[at + 3]), words[at + 5]
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x / units, y / units, x / units + width, y / units + height))
    if units is None:
        fail(f"{def_path} gives no UNITS DISTANCE MICRONS")
    if not boxes:
        fail(f"{def_path} places no fakeram or fakeregfile macro")
    return boxes


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def draw_text(pixels, left, top, text, size):
    for character in text:
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(size):
                        for dx in range(size):
                            y = top + row * size + dy
                            x = left + column * size + dx
                            if 0 <= y < len(pixels) and 0 <= x < len(pixels[0]):
                                pixels[y][x] = TEXT
        left += 4 * size


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = bytearray()
    for row in pixels:
        raw.append(0)
        for pixel in row:
            raw.extend(pixel)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def draw(shares, x_bounds, y_bounds, macros, width):
    columns = sorted(x_bounds)
    rows = sorted(y_bounds)
    x_low = min(x_bounds[i][0] for i in columns)
    x_high = max(x_bounds[i][1] for i in columns)
    y_low = min(y_bounds[j][0] for j in rows)
    y_high = max(y_bounds[j][1] for j in rows)
    scale = width / (x_high - x_low)
    map_height = round((y_high - y_low) * scale)
    legend = 36
    pixels = [[BACKGROUND] * width for _ in range(map_height + legend)]

    x_starts = [x_bounds[i][0] for i in columns]
    y_starts = [y_bounds[j][0] for j in rows]
    pixel_columns = [columns[max(bisect.bisect_right(x_starts, x_low + (px + 0.5) / scale) - 1, 0)]
                     for px in range(width)]
    pixel_rows = [rows[max(bisect.bisect_right(y_starts, y_high - (py + 0.5) / scale) - 1, 0)]
                  for py in range(map_height)]
    for py, j in enumerate(pixel_rows):
        line = pixels[py]
        for px, i in enumerate(pixel_columns):
            share = shares.get((i, j), -1.0)
            if share is None:
                line[px] = OVERFLOW
            elif share < 0:
                line[px] = BLOCKED
            else:
                line[px] = colour(share)

    for x0, y0, x1, y1 in macros:
        left = round((x0 - x_low) * scale)
        right = round((x1 - x_low) * scale) - 1
        top = round((y_high - y1) * scale)
        bottom = round((y_high - y0) * scale) - 1
        for px in range(max(left, 0), min(right, width - 1) + 1):
            for py in (top, bottom):
                if 0 <= py < map_height:
                    pixels[py][px] = OUTLINE
        for py in range(max(top, 0), min(bottom, map_height - 1) + 1):
            for px in (left, right):
                if 0 <= px < width:
                    pixels[py][px] = OUTLINE

    # Legend: the scale from 0 to 100%, then overflow and no usable track
    bar_left, bar_right = 10, width // 2
    bar_top = map_height + 6
    for px in range(bar_left, bar_right):
        share = (px - bar_left) / (bar_right - bar_left - 1)
        for py in range(bar_top, bar_top + 10):
            pixels[py][px] = colour(share)
    for share in (0, 25, 50, 75, 100):
        label = f"{share}%"
        px = bar_left + round(share / 100 * (bar_right - bar_left - 1)) - len(label) * 4
        draw_text(pixels, max(px, 0), bar_top + 14, label, 2)
    swatch = bar_right + 30
    for py in range(bar_top, bar_top + 10):
        for px in range(swatch, swatch + 20):
            pixels[py][px] = OVERFLOW
        for px in range(swatch + 110, swatch + 130):
            pixels[py][px] = BLOCKED
    draw_text(pixels, swatch, bar_top + 14, "over", 2)
    draw_text(pixels, swatch + 110, bar_top + 14, "none", 2)
    return pixels


def main():
    parser = argparse.ArgumentParser(description="Draws the share of usable tracks in use per gcell.")
    parser.add_argument("gcells", help="prefix_gcells.csv of the track profile")
    parser.add_argument("--def", dest="def_file", help="DEF whose fakeram and fakeregfile macros are outlined")
    platform = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"), help="folder of the macros' LEF")
    parser.add_argument("--mode", choices=("max", "sum"), default="sum",
                        help="all wires of the gcell over all its usable tracks (sum) or its worst layer (max)")
    parser.add_argument("--layers", default="", help="layers to take, parted by commas; all by default")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("-o", "--output", required=True, help="PNG file")
    arguments = parser.parse_args()

    layers = {name for name in arguments.layers.split(",") if name}
    shares, x_bounds, y_bounds = read_gcells(arguments.gcells, arguments.mode, layers)
    macros = read_macros(arguments.def_file, arguments.lef_dir) if arguments.def_file else []
    pixels = draw(shares, x_bounds, y_bounds, macros, arguments.width)
    write_png(arguments.output, pixels)

    values = [share for share in shares.values() if share is not None and share >= 0]
    over = sum(1 for share in shares.values() if share is None)
    print(f"{arguments.output}: {len(shares)} gcells, {over} over capacity, "
          f"highest share {100 * max(values, default=0):.1f}%, {len(macros)} macros outlined, "
          f"{len(pixels[0])} x {len(pixels)} px")


if __name__ == "__main__":
    main()
