#!/usr/bin/env python3
"""Map of a layout's spare cells and decaps: cells in grey, decaps in green, spares in red."""

import argparse
import re

from density_map import read_lef_sizes, read_placed, write_png


def read_cells(path, sizes):
    die, placed = read_placed(path, sizes)
    found = []
    for name, master, x, y, width, height in placed:
        if master.startswith("RM_IHPSG13"):
            kind = "macro"
        elif name.startswith("spare_"):
            kind = "spare"
        elif master.startswith("sg13g2_decap"):
            kind = "decap"
        elif master.startswith("sg13g2_fill"):
            continue
        else:
            kind = "cell"
        found.append((kind, x, y, width, height))
    return die, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bin", type=float, default=5.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"spare_map: reading {args.def_file}")
    die, cells = read_cells(args.def_file, read_lef_sizes(args.lef))
    columns = int(die[2] / args.bin) + 1
    lines = int(die[3] / args.bin) + 1
    full = args.bin * args.bin

    # Area of each kind per bin, by the cell's centre
    area = {kind: [[0.0] * columns for _ in range(lines)] for kind in ("cell", "decap", "spare")}
    macros = []
    for kind, x, y, width, height in cells:
        if kind == "macro":
            macros.append((x, y, width, height))
            continue
        column = min(int((x + width / 2) / args.bin), columns - 1)
        line = min(int((y + height / 2) / args.bin), lines - 1)
        area[kind][line][column] += width * height

    # Grey for cells, green for decaps, blue for macros, and a red mark three bins wide over
    # any bin with a spare, so that a cluster shows at this scale
    pixels = [[(0, 0, 0)] * columns for _ in range(lines)]
    for line in range(lines):
        for column in range(columns):
            grey = min(200, int(200 * area["cell"][line][column] / full))
            green = min(255, int(255 * area["decap"][line][column] / full))
            pixels[line][column] = (grey, max(grey, green), grey)
    for line in range(lines):
        for column in range(columns):
            if area["spare"][line][column] > 0:
                for near_line in range(max(0, line - 1), min(lines, line + 2)):
                    for near_column in range(max(0, column - 1), min(columns, column + 2)):
                        pixels[near_line][near_column] = (255, 40, 40)
    for x, y, width, height in macros:
        for line in range(int(y / args.bin), min(lines, int((y + height) / args.bin) + 1)):
            for column in range(int(x / args.bin), min(columns, int((x + width) / args.bin) + 1)):
                pixels[line][column] = (40, 60, 120)

    rows = [[channel for pixel in pixels[line] for channel in pixel] for line in reversed(range(lines))]
    write_png(args.out, columns, lines, rows)
    counts = {kind: sum(1 for cell in cells if cell[0] == kind) for kind in ("cell", "decap", "spare")}
    print(f"spare_map: {counts['spare']} spares, {counts['decap']} decaps, {counts['cell']} other cells, "
          f"wrote {args.out} ({columns} x {lines})")


if __name__ == "__main__":
    main()
