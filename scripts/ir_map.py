#!/usr/bin/env python3
"""Static IR drop map of one rail as a PNG, from a voltage file of sign-off's IR check."""

import argparse
import csv
import struct
import sys
import zlib

import numpy


def colour(fraction):
    stops = numpy.array([[0, 0, 160], [0, 170, 255], [0, 200, 0], [255, 220, 0], [220, 0, 0]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(stops) - 1)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[high] * weight).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("voltages", help="NET.voltage.csv of sign-off's IR check")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--ground", action="store_true", help="the rail is ground, so the drop is the voltage")
    parser.add_argument("--scale", type=float, default=2.0, help="drop in percent at full red")
    parser.add_argument("--um-per-pixel", type=float, default=1.0)
    parser.add_argument("--blocks", default="u_tile_", help="name prefix of hardened blocks")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    cells = []
    blocks = []
    with open(arguments.voltages) as table:
        for row in csv.DictReader(table):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, ValueError) as error:
                sys.exit(f"ir_map: unreadable row {row}: {error}")
            drop = volts if arguments.ground else arguments.supply - volts
            percent = 100.0 * drop / arguments.supply
            (blocks if row["Instance"].startswith(arguments.blocks) else cells).append((x, y, percent))
    if not cells:
        sys.exit(f"ir_map: no cell pins in {arguments.voltages}")

    points = numpy.array(cells + blocks)
    step = arguments.um_per_pixel
    width = int(points[:, 0].max() / step) + 8
    height = int(points[:, 1].max() / step) + 8
    worst = numpy.full((height, width), numpy.nan)
    for x, y, percent in cells:
        column, row = int(x / step), height - 1 - int(y / step)
        if numpy.isnan(worst[row, column]) or percent > worst[row, column]:
            worst[row, column] = percent
    # a hardened block is one node at its centre in that file, so it gets a square marker
    for x, y, percent in blocks:
        column, row = int(x / step), height - 1 - int(y / step)
        worst[max(0, row - 4):row + 5, max(0, column - 4):column + 5] = percent

    image = numpy.full((height + 12, width, 3), 255, dtype=numpy.uint8)
    filled = ~numpy.isnan(worst)
    image[:height][filled] = colour(worst[filled] / arguments.scale)
    image[height + 4:height + 12] = colour(numpy.linspace(0.0, 1.0, width))[None, :, :]
    write_png(arguments.output, image)

    top = max(points, key=lambda point: point[2])
    print(f"ir_map: {len(cells)} cell pins, {len(blocks)} blocks, worst {top[2]:.2f}% at ({top[0]:.1f}, {top[1]:.1f}) um,"
          f" scale 0 to {arguments.scale}%")


if __name__ == "__main__":
    main()
