#!/usr/bin/env python3
# Rail voltage map

import argparse
import csv
import struct
import sys
import zlib

import numpy

from ir_diagnosis import InputError, read_blocks


def die_of(def_path):
    units = 1000.0
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(word) for word in line.replace("(", " ").replace(")", " ").split()[1:] if word.lstrip("-").isdigit()]
                return [value / units for value in numbers[:4]]
    raise InputError(f"{def_path} has no DIEAREA")


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0.0, (40, 60, 200)), (0.25, (40, 180, 220)), (0.5, (60, 190, 80)), (0.75, (240, 210, 40)), (1.0, (210, 40, 30))]
    fraction = min(1.0, max(0.0, fraction))
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Voltage map of one rail from the IR check's instance voltages, as a small PNG")
    parser.add_argument("--voltage", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--master", required=True)
    parser.add_argument("--size", required=True, help="the block's LEF size, WIDTHxHEIGHT in um")
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--ground", action="store_true")
    parser.add_argument("--pixel", type=float, default=1.0, help="um a pixel")
    parser.add_argument("--scale", type=float, default=None, help="drop in mV at the red end (default: the worst)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        die = die_of(arguments.def_path)
        blocks = read_blocks(arguments.def_path, arguments.master, tuple(float(v) for v in arguments.size.split("x")))
        width = int((die[2] - die[0]) / arguments.pixel) + 1
        height = int((die[3] - die[1]) / arguments.pixel) + 1
        drops = numpy.full((height, width), -1.0)
        block_drops = {}
        rows = 0
        with open(arguments.voltage, newline="") as handle:
            for row in csv.DictReader(handle):
                rows += 1
                voltage = float(row["Voltage"])
                drop = (voltage if arguments.ground else arguments.supply - voltage) * 1000
                name = row["Instance"].replace("\\", "")
                if name in blocks:
                    block_drops[name] = drop
                    continue
                column = int((float(row["X location"]) - die[0]) / arguments.pixel)
                line = int((float(row["Y location"]) - die[1]) / arguments.pixel)
                if 0 <= column < width and 0 <= line < height:
                    drops[line, column] = max(drops[line, column], drop)
        if rows == 0:
            raise InputError(f"{arguments.voltage} has no rows")
        missing = sorted(set(blocks) - set(block_drops))
        if missing:
            raise InputError(f"{arguments.voltage} has no voltage for {', '.join(missing)}")
    except (InputError, OSError, ValueError, KeyError) as error:
        sys.exit(f"ir_map: {error}")

    for name, (x0, y0, x1, y1) in blocks.items():
        c0, c1 = int((x0 - die[0]) / arguments.pixel), int((x1 - die[0]) / arguments.pixel)
        r0, r1 = int((y0 - die[1]) / arguments.pixel), int((y1 - die[1]) / arguments.pixel)
        drops[r0:r1, c0:c1] = block_drops[name]
    worst = float(drops.max())
    scale = arguments.scale or worst
    pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    for line, column in zip(*numpy.nonzero(drops >= 0)):
        pixels[line, column] = colour(drops[line, column] / scale)
    # north up
    write_png(arguments.out, pixels[::-1].copy())
    print(f"ir_map: {arguments.out} ({width} x {height} px), worst {worst:.2f} mV, red at {scale:.2f} mV")


if __name__ == "__main__":
    main()
