#!/usr/bin/env python3
"""Static drop map of lrc_engine"""

import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 30, 110)), (0.35, (30, 160, 200)), (0.6, (120, 200, 60)), (0.8, (250, 200, 30)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


parser = argparse.ArgumentParser()
parser.add_argument("voltage_csv", help="node voltages written by analyze_power_grid")
parser.add_argument("output")
parser.add_argument("--supply", type=float, required=True, help="rail voltage, 0 for VSS")
parser.add_argument("--scale-mv", type=float, default=45.0, help="drop shown in red")
parser.add_argument("--bin-um", type=float, default=2.0)
parser.add_argument("--width-um", type=float, default=336.1)
parser.add_argument("--height-um", type=float, default=222.0)
parser.add_argument("--block", action="append", default=[], metavar="PREFIX:WIDTHxHEIGHT",
                    help="paint a hard block's one node over its outline")
args = parser.parse_args()

# Bin the worst drop
# The analysis reports a hard block at one node, its centre, so that drop is painted over its outline.
blocks = []
for block in args.block:
    prefix, size = block.split(":")
    width, height = (float(v) for v in size.split("x"))
    blocks.append((prefix, width, height))
columns = int(args.width_um / args.bin_um) + 1
rows = int(args.height_um / args.bin_um) + 1
worst = [[None] * columns for _ in range(rows)]
count = 0
with open(args.voltage_csv) as handle:
    reader = csv.reader(handle)
    header = next(reader)
    if header[3:6] != ["X location", "Y location", "Voltage"]:
        sys.exit(f"drop_map: unexpected header {header}")
    for row in reader:
        x, y, volts = float(row[3]), float(row[4]), float(row[5])
        drop = abs(args.supply - volts) * 1000.0
        boxes = [(x, y, x, y)]
        for prefix, width, height in blocks:
            if row[0].startswith(prefix):
                boxes = [(x - width / 2, y - height / 2, x + width / 2, y + height / 2)]
        for x_low, y_low, x_high, y_high in boxes:
            for column in range(int(x_low / args.bin_um), int(x_high / args.bin_um) + 1):
                for line in range(rows - 1 - int(y_high / args.bin_um), rows - int(y_low / args.bin_um)):
                    if 0 <= column < columns and 0 <= line < rows:
                        if worst[line][column] is None or drop > worst[line][column]:
                            worst[line][column] = drop
        count += 1
if count == 0:
    sys.exit("drop_map: no nodes read")

# Paint and write
peak = max(value for line in worst for value in line if value is not None)
pixels = [[(235, 235, 235) if value is None else colour(value / args.scale_mv) for value in line] for line in worst]
write_png(args.output, pixels, columns, rows)
print(f"drop_map: {count} nodes, worst {peak:.1f} mV, scale 0 to {args.scale_mv:.0f} mV, written to {args.output}")
