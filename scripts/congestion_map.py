#!/usr/bin/env python3
"""Congestion map: python3 scripts/congestion_map.py REPORT BOXES PNG [BIN_UM]

Sums the overflow of every global-route cell in REPORT (the congestion report of
global_route) into bins of BIN_UM (default 5 um), draws the bins over the die and
the macros of BOXES (a stage's picture boxes), and prints the ten worst bins.
"""
import re
import struct
import sys
import zlib

VIOLATION = re.compile(r"violation type: (\w+) congestion")
COMMENT = re.compile(r"comment: capacity:(\d+) usage:(\d+) overflow:(\d+)")
BBOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def read_report(path):
    cells = []
    direction = overflow = None
    with open(path) as report:
        for line in report:
            match = VIOLATION.search(line)
            if match:
                direction, overflow = match.group(1), None
                continue
            match = COMMENT.search(line)
            if match:
                overflow = int(match.group(3))
                continue
            match = BBOX.search(line)
            if match:
                if direction is None or overflow is None:
                    raise SystemExit(f"{path}: bbox without a violation and overflow: {line.strip()}")
                cells.append((direction, overflow, *map(float, match.groups())))
                direction = overflow = None
    return cells


def read_boxes(path):
    die = None
    macros = []
    with open(path) as boxes:
        for line in boxes:
            fields = line.split()
            if fields[0] == "die":
                die = [int(value) / 1000 for value in fields[2:6]]
            elif fields[0] == "macro":
                macros.append([int(value) / 1000 for value in fields[2:6]])
    if die is None:
        raise SystemExit(f"{path}: no die line")
    return die, macros


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    report, boxes, png = sys.argv[1:4]
    bin_um = float(sys.argv[4]) if len(sys.argv) == 5 else 5.0
    cells = read_report(report)
    (die_x0, die_y0, die_x1, die_y1), macros = read_boxes(boxes)
    columns = int((die_x1 - die_x0) / bin_um) + 1
    rows = int((die_y1 - die_y0) / bin_um) + 1
    total = [[0] * columns for _ in range(rows)]
    for _, overflow, x0, y0, x1, y1 in cells:
        column = min(columns - 1, max(0, int(((x0 + x1) / 2 - die_x0) / bin_um)))
        row = min(rows - 1, max(0, int(((y0 + y1) / 2 - die_y0) / bin_um)))
        total[row][column] += overflow

    scale = 6
    width, height = columns * scale, rows * scale
    pixels = bytearray([255] * width * height * 3)
    peak = max(max(row) for row in total) or 1

    def paint(x, y, colour):
        offset = ((height - 1 - y) * width + x) * 3
        pixels[offset:offset + 3] = bytes(colour)

    for x0, y0, x1, y1 in macros:
        for x in range(int((x0 - die_x0) / bin_um * scale), int((x1 - die_x0) / bin_um * scale)):
            for y in range(int((y0 - die_y0) / bin_um * scale), int((y1 - die_y0) / bin_um * scale)):
                paint(min(x, width - 1), min(y, height - 1), (74, 111, 165))
    for row in range(rows):
        for column in range(columns):
            if total[row][column]:
                level = total[row][column] / peak
                colour = (255, int(220 * (1 - level)), int(80 * (1 - level)))
                for x in range(column * scale, (column + 1) * scale):
                    for y in range(row * scale, (row + 1) * scale):
                        paint(x, y, colour)
    for x in range(width):
        paint(x, 0, (0, 0, 0))
        paint(x, height - 1, (0, 0, 0))
    for y in range(height):
        paint(0, y, (0, 0, 0))
        paint(width - 1, y, (0, 0, 0))
    write_png(png, pixels, width, height)

    by_direction = {}
    for direction, overflow, *_ in cells:
        by_direction[direction] = by_direction.get(direction, 0) + overflow
    print(f"{len(cells)} congested cells, overflow {sum(by_direction.values())} "
          f"({', '.join(f'{name} {value}' for name, value in sorted(by_direction.items()))})")
    worst = sorted(((total[row][column], column, row) for row in range(rows) for column in range(columns)), reverse=True)
    for overflow, column, row in worst[:10]:
        if overflow:
            print(f"  bin at ({die_x0 + column * bin_um:.0f}, {die_y0 + row * bin_um:.0f}) um: overflow {overflow}")


if __name__ == "__main__":
    main()
