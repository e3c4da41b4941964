#!/usr/bin/env python3
# ----------------------------------------------------------------------
# congestion_png.py    Overflow map of a global-route congestion report
# ----------------------------------------------------------------------

# Run as: python3 scripts/congestion_png.py REPORT WIDTH_UM HEIGHT_UM OUT.png [BOXES]
#
# REPORT is the file of global_route -congestion_report_file. Each
# overflowing grid cell is summed into 4 um bins and drawn from white (none)
# through yellow to red (the largest bin). BOXES, optional, is a file of
# "x0 y0 x1 y1" lines in um (the partitions), drawn as blue outlines.

import re
import struct
import sys
import zlib

BIN_UM = 4.0
SCALE = 2


def read_overflow(path, columns, rows):
    grid = [[0] * columns for _ in range(rows)]
    pattern = re.compile(r"overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)")
    text = open(path).read()
    count = 0
    for match in pattern.finditer(text):
        column = min(columns - 1, int(float(match.group(2)) / BIN_UM))
        row = min(rows - 1, int(float(match.group(3)) / BIN_UM))
        grid[row][column] += int(match.group(1))
        count += 1
    if count == 0 and "violation type" in text:
        sys.exit(f"{path}: no overflow entry could be read")
    return grid, count


def colour(value, peak):
    if value == 0:
        return (255, 255, 255)
    level = min(1.0, (value / peak) ** 0.5)
    return (255, int(230 * (1.0 - level)), 0)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(sum((list(p) for p in row), [])) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__ or "usage: congestion_png.py REPORT WIDTH_UM HEIGHT_UM OUT.png [BOXES]")
    report, width_um, height_um, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    columns = int(width_um / BIN_UM) + 1
    rows = int(height_um / BIN_UM) + 1
    grid, count = read_overflow(report, columns, rows)
    peak = max(max(row) for row in grid) or 1

    width, height = columns * SCALE, rows * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            shade = colour(grid[row][column], peak)
            for dy in range(SCALE):
                for dx in range(SCALE):
                    # Image rows run from the top, the die's from the bottom
                    pixels[height - 1 - (row * SCALE + dy)][column * SCALE + dx] = shade

    if len(sys.argv) == 6:
        for line in open(sys.argv[5]):
            if not line.strip():
                continue
            x0, y0, x1, y1 = (int(float(v) / BIN_UM * SCALE) for v in line.split())
            for x in range(max(0, x0), min(width, x1 + 1)):
                for y in (y0, y1):
                    if 0 <= y < height:
                        pixels[height - 1 - y][x] = (0, 60, 200)
            for y in range(max(0, y0), min(height, y1 + 1)):
                for x in (x0, x1):
                    if 0 <= x < width:
                        pixels[height - 1 - y][x] = (0, 60, 200)

    write_png(out, pixels, width, height)
    print(f"{count} overflowing grid cells, largest bin {peak}, {out}")


if __name__ == "__main__":
    main()
