#!/usr/bin/env python3
"""Draw a small occupancy map of a placement from nextpnr's --placed-svg output,
or from a placement list (fpga/placement_list.py, one "cell type bel" per line).

Usage: placement_png.py PLACED_SVG|PLACEMENT_TXT OUT_PNG [COLUMNS ROWS] [--regions FLOORPLAN_PY]
Each pixel block is one tile of the device grid, shaded by the share of its
used bels (white empty, dark red full). From a placement list the share is
that of the tile's eight LUT positions, and the range readers' share is drawn
in blue. With --regions, the outline of every region of the floorplan script
is drawn in green. Fails when the input holds no used bel, or when the
floorplan script names no region."""

import re
import struct
import sys
import zlib

RECT = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="[\d.]+" height="[\d.]+" stroke="[^"]*" fill="([^"]*)"/>')

REGION = re.compile(r'^\s*\("(\w+)", \((\d+), (\d+), (\d+), (\d+)\),', re.M)


def regions_of(path):
    boxes = [tuple(int(value) for value in match[1:]) for match in REGION.findall(open(path).read())]
    if not boxes:
        sys.exit(f"placement_png.py: no region in {path}")
    return boxes


def outline(pixels, boxes, scale):
    for x0, y0, x1, y1 in boxes:
        for y in range(y0 * scale, (y1 + 1) * scale):
            for x in range(x0 * scale, (x1 + 1) * scale):
                edge = y in (y0 * scale, (y1 + 1) * scale - 1) or x in (x0 * scale, (x1 + 1) * scale - 1)
                if edge:
                    pixels[y][3 * x:3 * x + 3] = [0, 150, 0]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(argv):
    boxes = []
    if "--regions" in argv:
        index = argv.index("--regions")
        boxes = regions_of(argv[index + 1])
        argv = argv[:index] + argv[index + 2:]
    if len(argv) < 3:
        sys.exit("usage: placement_png.py PLACED_SVG OUT_PNG [COLUMNS ROWS] [--regions FLOORPLAN_PY]")
    columns, rows = (int(argv[3]), int(argv[4])) if len(argv) > 4 else (127, 96)
    if argv[1].endswith(".txt"):
        draw_list(argv[1], argv[2], columns, rows, boxes)
        return
    text = open(argv[1]).read()
    size = re.search(r'viewBox="0 0 ([\d.]+) ([\d.]+)"', text)
    if not size:
        sys.exit("placement_png.py: no viewBox in the SVG")
    width, height = float(size.group(1)), float(size.group(2))
    used = [[0] * columns for _ in range(rows)]
    total = [[0] * columns for _ in range(rows)]
    for x, y, fill in RECT.findall(text):
        column = min(columns - 1, int(float(x) / width * columns))
        row = min(rows - 1, int(float(y) / height * rows))
        if fill == "#fff":
            continue
        total[row][column] += 1
        if fill != "none":
            used[row][column] += 1
    if not any(any(row) for row in used):
        sys.exit("placement_png.py: no used bel in the SVG")
    scale = 5
    pixels = []
    for row in range(rows):
        line = []
        for column in range(columns):
            share = used[row][column] / total[row][column] if total[row][column] else 0.0
            if total[row][column] == 0:
                colour = (235, 235, 235)
            else:
                colour = (255 - int(115 * share), 255 - int(235 * share), 255 - int(235 * share))
            line.extend(colour * scale)
        for _ in range(scale):
            pixels.append(list(line))
    outline(pixels, boxes, scale)
    write_png(argv[2], columns * scale, rows * scale, pixels)
    print(f"{argv[2]}: {columns} x {rows} tiles")


def draw_list(path, out, columns, rows, boxes):
    logic = [[0] * columns for _ in range(rows)]
    reader = [[0] * columns for _ in range(rows)]
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"placement_png.py: unparsed line: {line.strip()}")
        name, kind, bel = fields
        place = re.match(r"X(\d+)/Y(\d+)/", bel)
        if kind != "TRELLIS_COMB" or not place:
            continue
        column, row = min(columns - 1, int(place.group(1))), min(rows - 1, int(place.group(2)))
        logic[row][column] += 1
        if ".g_reader[" in name:
            reader[row][column] += 1
    if not any(any(row) for row in logic):
        sys.exit("placement_png.py: no placed LUT in the list")
    scale = 5
    pixels = []
    for row in range(rows):
        line = []
        for column in range(columns):
            other = (logic[row][column] - reader[row][column]) / 8
            mine = reader[row][column] / 8
            colour = (255 - int(115 * other) - int(200 * mine), 255 - int(235 * other) - int(130 * mine),
                      255 - int(235 * other))
            line.extend(tuple(max(0, value) for value in colour) * scale)
        for _ in range(scale):
            pixels.append(list(line))
    outline(pixels, boxes, scale)
    write_png(out, columns * scale, rows * scale, pixels)
    print(f"{out}: {columns} x {rows} tiles")


if __name__ == "__main__":
    main(sys.argv)
