#!/usr/bin/env python3
"""Cell density map of a placed DEF, with the global router's overfull gcells in red."""

import argparse
import re
import struct
import zlib


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    name = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and name:
                    sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_placed(path, sizes):
    """Die box and every placed component as (name, master, x, y, width, height) in um."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = []
    pattern = r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, section):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        placed.append((name, master, float(x) / units, float(y) / units, width, height))
    return die, placed


def read_def(path, sizes):
    die, placed = read_placed(path, sizes)
    cells, macros = [], []
    for name, master, x, y, width, height in placed:
        if master.startswith("RM_IHPSG13"):
            macros.append((x, y, width, height))
        elif not re.match(r"sg13g2_(fill|decap)", master):
            cells.append((x, y, width, height))
    return die, cells, macros


def read_overflow(path):
    boxes = []
    if not path:
        return boxes
    with open(path) as report:
        for x1, y1, x2, y2 in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report.read()):
            boxes.append((float(x1), float(y1), float(x2), float(y2)))
    return boxes


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--congestion", default="")
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"density_map: reading {args.def_file}")
    sizes = read_lef_sizes(args.lef)
    die, cells, macros = read_def(args.def_file, sizes)
    columns = int(die[2] / args.bin) + 1
    lines = int(die[3] / args.bin) + 1

    # Sum cell area per bin by the cell's centre
    area = [[0.0] * columns for _ in range(lines)]
    for x, y, width, height in cells:
        column = min(int((x + width / 2) / args.bin), columns - 1)
        line = min(int((y + height / 2) / args.bin), lines - 1)
        area[line][column] += width * height
    full = args.bin * args.bin

    # Density in grey, macros in blue, overfull gcells in red
    pixels = [[(0, 0, 0)] * columns for _ in range(lines)]
    for line in range(lines):
        for column in range(columns):
            level = min(255, int(255 * area[line][column] / full))
            pixels[line][column] = (level, level, level)
    for x, y, width, height in macros:
        for line in range(int(y / args.bin), min(lines, int((y + height) / args.bin) + 1)):
            for column in range(int(x / args.bin), min(columns, int((x + width) / args.bin) + 1)):
                pixels[line][column] = (40, 60, 120)
    for x1, y1, x2, y2 in read_overflow(args.congestion):
        pixels[min(int(y1 / args.bin), lines - 1)][min(int(x1 / args.bin), columns - 1)] = (255, 0, 0)

    rows = [[channel for pixel in pixels[line] for channel in pixel] for line in reversed(range(lines))]
    write_png(args.out, columns, lines, rows)
    print(f"density_map: {len(cells)} cells, {len(macros)} macros, wrote {args.out} ({columns} x {lines})")


if __name__ == "__main__":
    main()
