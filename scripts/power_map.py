#!/usr/bin/env python3
"""Streaming power density picture of a routed layout.

Places each instance's power from sign-off's power/instances.tsv at its DEF location, sums it in square
bins, and writes a PNG: black (none) through red and yellow to white (the densest bin), with the SRAMs'
outlines in blue. The SRAMs' own power is spread over their outline.

    power_map.py --def DEF --instances TSV --lef SRAM.lef --out PNG [--bin 10] [--scale 2]
"""

import argparse
import re
import struct
import sys
import zlib

import numpy


def fail(message):
    print(f"power-map: FAIL: {message}")
    sys.exit(1)


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--lef", required=True, help="the SRAM's LEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels a bin")
    args = parser.parse_args()

    power = {}
    for line in open(args.instances).read().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) < 6:
            fail(f"{args.instances}: a line that cannot be read: {line[:80]}")
        power[fields[0]] = float(fields[5])
    if not power:
        fail(f"{args.instances} holds no instance")

    # Die, SRAM size and placements
    units = 1000.0
    die = None
    macro_size = None
    placed = {}
    text = open(args.def_path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not match:
        fail(f"{args.def_path} has no DIEAREA")
    die = [float(value) / units for value in match.groups()]
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for name, cell, x, y in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
        placed[name.replace("\\", "")] = (cell, float(x) / units, float(y) / units)
    if not placed:
        fail(f"{args.def_path} places no component")
    # The SRAM's outline from its LEF
    match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(args.lef).read())
    if not match:
        fail(f"{args.lef} gives no SIZE")
    macro_size = (float(match.group(1)), float(match.group(2)))

    columns = int((die[2] - die[0]) / args.bin) + 1
    rows = int((die[3] - die[1]) / args.bin) + 1
    grid = numpy.zeros((rows, columns))
    missing = 0
    macros = []
    for name, watts in power.items():
        if name not in placed:
            if watts > 0.0:
                missing += 1
            continue
        cell, x, y = placed[name]
        if cell.startswith("RM_"):
            macros.append((x, y))
            x0, y0 = int((x - die[0]) / args.bin), int((y - die[1]) / args.bin)
            x1 = int((x + macro_size[0] - die[0]) / args.bin)
            y1 = int((y + macro_size[1] - die[1]) / args.bin)
            grid[y0:y1 + 1, x0:x1 + 1] += watts / ((x1 - x0 + 1) * (y1 - y0 + 1))
        else:
            grid[int((y - die[1]) / args.bin), int((x - die[0]) / args.bin)] += watts
    if missing:
        fail(f"{missing} instances with power have no place in {args.def_path}")

    # Colours: black, red, yellow, white by the bin's share of the densest bin
    share = numpy.clip(grid / grid.max(), 0.0, 1.0) ** 0.5
    rgb = numpy.zeros((rows, columns, 3))
    rgb[..., 0] = numpy.clip(share * 3.0, 0.0, 1.0) * 255
    rgb[..., 1] = numpy.clip(share * 3.0 - 1.0, 0.0, 1.0) * 255
    rgb[..., 2] = numpy.clip(share * 3.0 - 2.0, 0.0, 1.0) * 255
    rgb = rgb[::-1]
    rgb = numpy.kron(rgb, numpy.ones((args.scale, args.scale, 1)))
    height = rgb.shape[0]
    for x, y in macros:
        x0 = int((x - die[0]) / args.bin * args.scale)
        x1 = int((x + macro_size[0] - die[0]) / args.bin * args.scale)
        y0 = height - 1 - int((y - die[1]) / args.bin * args.scale)
        y1 = height - 1 - int((y + macro_size[1] - die[1]) / args.bin * args.scale)
        for column in range(x0, min(x1 + 1, rgb.shape[1])):
            rgb[y1, column] = rgb[min(y0, height - 1), column] = (60, 120, 255)
        for row in range(max(y1, 0), min(y0 + 1, height)):
            rgb[row, x0] = rgb[row, min(x1, rgb.shape[1] - 1)] = (60, 120, 255)
    write_png(args.out, rgb)
    print(f"power-map: {args.out}: {columns} by {rows} bins of {args.bin} um, densest bin "
          f"{grid.max() * 1000.0:.3f} mW, {len(macros)} SRAMs outlined")


if __name__ == "__main__":
    main()
