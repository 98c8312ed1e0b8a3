#!/usr/bin/env python3
# IR drop map of a voltage file

import argparse
import csv
import gzip
import re
import struct
import sys
import tomllib
import zlib

import numpy as np

GLYPHS = """
0 .###. #...# #..## #.#.# ##..# #...# .###.
1 ..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.
2 .###. #...# ....# ...#. ..#.. .#... #####
3 ##### ...#. ..#.. ...#. ....# #...# .###.
4 ...#. ..##. .#.#. #..#. ##### ...#. ...#.
5 ##### #.... ####. ....# ....# #...# .###.
6 ..##. .#... #.... ####. #...# #...# .###.
7 ##### ....# ...#. ..#.. .#... .#... .#...
8 .###. #...# #...# .###. #...# #...# .###.
9 .###. #...# #...# .#### ....# ...#. .##..
A .###. #...# #...# ##### #...# #...# #...#
B ####. #...# #...# ####. #...# #...# ####.
C .###. #...# #.... #.... #.... #...# .###.
D ###.. #..#. #...# #...# #...# #..#. ###..
E ##### #.... #.... ####. #.... #.... #####
F ##### #.... #.... ####. #.... #.... #....
G .###. #...# #.... #.### #...# #...# .####
H #...# #...# #...# ##### #...# #...# #...#
I .###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.
J ..### ...#. ...#. ...#. ...#. #..#. .##..
K #...# #..#. #.#.. ##... #.#.. #..#. #...#
L #.... #.... #.... #.... #.... #.... #####
M #...# ##.## #.#.# #.#.# #...# #...# #...#
N #...# #...# ##..# #.#.# #..## #...# #...#
O .###. #...# #...# #...# #...# #...# .###.
P ####. #...# #...# ####. #.... #.... #....
Q .###. #...# #...# #...# #.#.# #..#. .##.#
R ####. #...# #...# ####. #.#.. #..#. #...#
S .#### #.... #.... .###. ....# ....# ####.
T ##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..
U #...# #...# #...# #...# #...# #...# .###.
V #...# #...# #...# #...# #...# .#.#. ..#..
W #...# #...# #...# #.#.# #.#.# #.#.# .#.#.
X #...# #...# .#.#. ..#.. .#.#. #...# #...#
Y #...# #...# .#.#. ..#.. ..#.. ..#.. ..#..
Z ##### ....# ...#. ..#.. .#... #.... #####
m ..... ..... ##.#. #.#.# #.#.# #...# #...#
u ..... ..... #...# #...# #...# #..## .##.#
. ..... ..... ..... ..... ..... .##.. .##..
, ..... ..... ..... ..... .##.. ..#.. .#...
: ..... .##.. .##.. ..... .##.. .##.. .....
% ##... ##..# ...#. ..#.. .#... #..## ...##
- ..... ..... ..... ##### ..... ..... .....
( ...#. ..#.. .#... .#... .#... ..#.. ...#.
) .#... ..#.. ...#. ...#. ...#. ..#.. .#...
/ ..... ....# ...#. ..#.. .#... #.... .....
= ..... ..... ##### ..... ##### ..... .....
+ ..... ..#.. ..#.. ##### ..#.. ..#.. .....
_ ..... ..... ..... ..... ..... ..... #####
"""
FONT = {}
for line in GLYPHS.strip().splitlines():
    key, *rows = line.split()
    FONT[key] = np.array([[c == "#" for c in row] for row in rows], dtype=bool)
FONT[" "] = np.zeros((7, 5), dtype=bool)

# Viridis at nine points
COLOURS = np.array([
    (68, 1, 84), (71, 44, 122), (59, 81, 139), (44, 113, 142), (33, 144, 141),
    (39, 173, 129), (92, 200, 99), (170, 220, 50), (253, 231, 37)], dtype=float)

BACKGROUND = (255, 255, 255)
EMPTY = (200, 200, 200)
INK = (0, 0, 0)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_voltages(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if len(rows) < 2:
        fail(f"no voltages in {path}")
    header = [name.strip().lower() for name in rows[0]]

    def column(test, what):
        for index, name in enumerate(header):
            if test(name):
                return index
        fail(f"{path} has no {what} column (header: {','.join(rows[0])})")

    x_column = column(lambda name: name.startswith("x"), "x")
    y_column = column(lambda name: name.startswith("y"), "y")
    v_column = column(lambda name: "volt" in name, "voltage")
    points = []
    for row in rows[1:]:
        if not row:
            continue
        try:
            points.append((float(row[x_column]), float(row[y_column]), float(row[v_column])))
        except (ValueError, IndexError):
            fail(f"bad line in {path}: {','.join(row)}")
    points = np.array(points)
    if len(points) == 0 or not np.isfinite(points).all():
        fail(f"no usable voltages in {path}")
    return points


def read_supply(liberty):
    opener = gzip.open if liberty.endswith(".gz") else open
    try:
        with opener(liberty, "rt") as handle:
            match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", handle.read(200000))
    except OSError as error:
        fail(f"cannot read {liberty}: {error}")
    if not match:
        fail(f"no VDD voltage_map in {liberty}")
    return float(match.group(1))


def read_limit(limits):
    try:
        with open(limits, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {limits}: {error}")
    try:
        return float(table["limits"]["ir_drop_pct"])
    except KeyError:
        fail(f"no [limits] ir_drop_pct in {limits}")


def read_die(def_file):
    units = 1000.0
    try:
        handle = open(def_file)
    except OSError as error:
        fail(f"cannot read {def_file}: {error.strerror}")
    with handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return [int(value) / units for value in match.groups()]
    fail(f"no DIEAREA in {def_file}")


def colour(values):
    position = np.clip(values, 0.0, 1.0) * (len(COLOURS) - 1)
    low = np.minimum(position.astype(int), len(COLOURS) - 2)
    weight = (position - low)[..., None]
    return (COLOURS[low] * (1 - weight) + COLOURS[low + 1] * weight).astype(np.uint8)


def draw_text(image, text, x, y, scale=2, ink=INK):
    for char in text:
        glyph = FONT.get(char, FONT.get(char.upper(), FONT[" "]))
        block = np.kron(glyph, np.ones((scale, scale), dtype=bool))
        height, width = block.shape
        region = image[y:y + height, x:x + width]
        region[block[:region.shape[0], :region.shape[1]]] = ink
        x += 6 * scale
    return x


def text_width(text, scale=2):
    return 6 * scale * len(text)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def nice_step(span, count):
    raw = span / count
    magnitude = 10 ** np.floor(np.log10(raw))
    for factor in (1, 2, 2.5, 5, 10):
        if factor * magnitude >= raw:
            return factor * magnitude
    return 10 * magnitude


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of one supply net as a PNG map.")
    parser.add_argument("voltages", help="voltage CSV: x and y in um and the voltage of each node")
    parser.add_argument("image", help="PNG file to write")
    supply_group = parser.add_mutually_exclusive_group(required=True)
    supply_group.add_argument("--supply", type=float, help="supply voltage in V")
    supply_group.add_argument("--liberty", help="Liberty file whose VDD voltage_map gives the supply")
    parser.add_argument("--title", default="", help="title above the map")
    parser.add_argument("--def", dest="def_file", help="layout whose die area frames the map")
    parser.add_argument("--limits", help="limits file whose ir_drop_pct is marked on the scale")
    parser.add_argument("--width", type=int, default=1200, help="largest map width in pixels")
    parser.add_argument("--height", type=int, default=700, help="largest map height in pixels")
    parser.add_argument("--bin", type=float, default=0.0, help="bin size in um; default from the image size")
    arguments = parser.parse_args()

    # Read the nodes and the supply
    points = read_voltages(arguments.voltages)
    supply = arguments.supply if arguments.supply is not None else read_supply(arguments.liberty)
    x, y, volts = points[:, 0], points[:, 1], points[:, 2]

    # Take the net as ground when its nodes sit nearer 0 V than the supply
    ground = float(np.median(volts)) < supply / 2
    drop_mv = 1e3 * (volts if ground else supply - volts)
    drop_mv = np.maximum(drop_mv, 0.0)
    worst = int(np.argmax(drop_mv))
    worst_mv = float(drop_mv[worst])
    worst_pct = 100.0 * worst_mv / (1e3 * supply)
    print(f"{arguments.voltages}: {len(points)} nodes, {'ground' if ground else 'supply'} net at "
          f"{0.0 if ground else supply} V, worst drop {worst_mv:.2f} mV ({worst_pct:.3f}%) "
          f"at ({x[worst]:.1f}, {y[worst]:.1f}) um, mean {float(drop_mv.mean()):.2f} mV")

    # Frame the map on the die, or on the nodes
    if arguments.def_file:
        left, bottom, right, top = read_die(arguments.def_file)
    else:
        left, bottom, right, top = x.min(), y.min(), x.max(), y.max()
    span_x = max(right - left, 1e-3)
    span_y = max(top - bottom, 1e-3)
    pixel = max(span_x / arguments.width, span_y / arguments.height)
    map_width = int(round(span_x / pixel))
    map_height = int(round(span_y / pixel))

    # Bin the nodes and keep the worst drop of each bin
    bin_um = arguments.bin if arguments.bin > 0 else max(pixel * 4, 1.0)
    columns = max(int(np.ceil(span_x / bin_um)), 1)
    rows = max(int(np.ceil(span_y / bin_um)), 1)
    column = np.clip(((x - left) / bin_um).astype(int), 0, columns - 1)
    row = np.clip(((top - y) / bin_um).astype(int), 0, rows - 1)
    grid = np.full((rows, columns), -1.0)
    np.maximum.at(grid, (row, column), drop_mv)

    # Spread each bin one step into empty neighbours, so that sparse rows read as an area
    padded = np.pad(grid, 1, constant_values=-1.0)
    neighbours = np.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    grid = np.where(grid < 0, neighbours, grid)

    # Scale the colours to the worst drop
    limit_pct = read_limit(arguments.limits) if arguments.limits else None
    limit_mv = limit_pct / 100.0 * supply * 1e3 if limit_pct is not None else None
    full_scale = max(worst_mv, 1e-6)
    pixel_row = np.minimum((np.arange(map_height) * pixel / bin_um).astype(int), rows - 1)
    pixel_column = np.minimum((np.arange(map_width) * pixel / bin_um).astype(int), columns - 1)
    values = grid[np.ix_(pixel_row, pixel_column)]
    map_image = colour(values / full_scale)
    map_image[values < 0] = EMPTY

    # Lay out the page
    margin = 24
    line_height = 7 * 2 + 8
    title_height = 3 * line_height + 4
    bar_height = 24
    page_width = map_width + 2 * margin
    page_height = margin + title_height + map_height + 16 + bar_height + 48 + margin
    page = np.zeros((page_height, page_width, 3), dtype=np.uint8)
    page[:] = BACKGROUND

    # Write the title, the worst point and the limit
    title = arguments.title.upper() if arguments.title else arguments.voltages
    draw_text(page, title, margin, margin)
    summary = (f"WORST {worst_mv:.2f} mV = {worst_pct:.3f}% OF {supply:g} V "
               f"AT ({x[worst]:.1f}, {y[worst]:.1f}) um")
    draw_text(page, summary, margin, margin + line_height)
    notes = f"{len(points)} NODES"
    if limit_pct is not None:
        notes += f", LIMIT {limit_pct:g}% = {limit_mv:.2f} mV"
    draw_text(page, notes, margin, margin + 2 * line_height)

    # Place the map with a frame
    map_top = margin + title_height
    page[map_top:map_top + map_height, margin:margin + map_width] = map_image
    page[map_top - 1, margin - 1:margin + map_width + 1] = INK
    page[map_top + map_height, margin - 1:margin + map_width + 1] = INK
    page[map_top - 1:map_top + map_height + 1, margin - 1] = INK
    page[map_top - 1:map_top + map_height + 1, margin + map_width] = INK

    # Ring the worst point
    centre_x = margin + int((x[worst] - left) / pixel)
    centre_y = map_top + int((top - y[worst]) / pixel)
    for angle in np.linspace(0, 2 * np.pi, 120):
        for radius in (7, 8):
            px = centre_x + int(round(radius * np.cos(angle)))
            py = centre_y + int(round(radius * np.sin(angle)))
            if map_top <= py < map_top + map_height and margin <= px < margin + map_width:
                page[py, px] = (255, 0, 0)

    # Draw the colour scale with ticks in mV
    bar_top = map_top + map_height + 16
    ramp = colour(np.linspace(0.0, 1.0, map_width))
    page[bar_top:bar_top + bar_height, margin:margin + map_width] = ramp[None, :, :]
    step = nice_step(full_scale, 6)
    for index in range(int(full_scale / step + 1e-9) + 1):
        tick = round(index * step, 9)
        px = margin + min(int(tick / full_scale * (map_width - 1)), map_width - 1)
        page[bar_top + bar_height:bar_top + bar_height + 6, px] = INK
        label = f"{tick:g}"
        draw_text(page, label, max(px - text_width(label) // 2, 0), bar_top + bar_height + 10)
    unit = "mV DROP, GREY: NO NODE"
    draw_text(page, unit, margin + map_width - text_width(unit), bar_top + bar_height + 30)

    # Mark the limit where it falls on the scale
    if limit_mv is not None and limit_mv <= full_scale:
        px = margin + int(limit_mv / full_scale * (map_width - 1))
        page[bar_top - 4:bar_top + bar_height + 4, max(px - 1, 0):px + 2] = (255, 0, 0)
        label = "LIMIT"
        draw_text(page, label, max(margin, px - text_width(label) // 2), bar_top + bar_height + 30, ink=(200, 0, 0))

    # Draw a length bar under the map's left end
    length = nice_step(span_x, 5)
    bar_pixels = int(length / pixel)
    page[bar_top + bar_height + 40:bar_top + bar_height + 43, margin:margin + bar_pixels] = INK
    draw_text(page, f"{length:g} um", margin + bar_pixels + 8, bar_top + bar_height + 36)

    write_png(arguments.image, page)
    print(f"wrote {arguments.image} ({page_width} x {page_height} px, {bin_um:.2f} um bins)")


if __name__ == "__main__":
    main()
