#!/usr/bin/env python3
"""Picture of a level's static IR drop from sign-off's voltage table."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

BIN_UM = 2.0
SCALE = 2


def fail(message):
    print(f"ir_map: FAIL {message}")
    sys.exit(1)


def read_drops(path, volts):
    """Drop in mV of every cell terminal, with its place in um."""
    points = []
    with open(path, newline="") as table:
        rows = csv.DictReader(table)
        wanted = {"Terminal", "X location", "Y location", "Voltage"}
        if not rows.fieldnames or not wanted <= set(rows.fieldnames):
            fail(f"{path}: columns {rows.fieldnames}, expected {sorted(wanted)}")
        for number, row in enumerate(rows, start=2):
            try:
                x, y, value = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except ValueError:
                fail(f"{path} line {number}: a place or voltage that is not a number")
            ground = row["Terminal"].upper().startswith("VSS")
            points.append((x, y, 1000.0 * (value if ground else volts - value)))
    if not points:
        fail(f"{path}: no terminals")
    return points


def colour(share):
    """Blue through green and yellow to red."""
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 150, 160)), (0.6, (80, 190, 60)), (0.8, (240, 210, 40)),
             (1.0, (220, 30, 30))]
    share = min(max(share, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low) if high > low else 0.0
            return tuple(round(a + part * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of a sign-off run's ir folder")
    parser.add_argument("--volts", type=float, default=0.7, help="supply, V")
    parser.add_argument("--full-scale-mv", type=float, help="drop shown in red; default the worst")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points = read_drops(args.voltages, args.volts)
    width_um = max(x for x, _, _ in points)
    height_um = max(y for _, y, _ in points)
    columns = int(width_um / BIN_UM) + 1
    rows = int(height_um / BIN_UM) + 1
    worst = {}
    for x, y, drop in points:
        key = (int(x / BIN_UM), int(y / BIN_UM))
        worst[key] = max(drop, worst.get(key, drop))
    peak = max(drop for _, _, drop in points)
    full = args.full_scale_mv or peak
    if full <= 0:
        fail(f"{args.voltages}: no drop to show")
    pixels = []
    for row in range(rows * SCALE - 1, -1, -1):
        for column in range(columns * SCALE):
            key = (column // SCALE, row // SCALE)
            pixels.append(colour(worst[key] / full) if key in worst else (0, 0, 0))
    write_png(args.out, columns * SCALE, rows * SCALE, pixels)
    print(f"ir_map: {len(points)} terminals, worst {peak:.2f} mV ({100 * peak / (1000 * args.volts):.2f}%), "
          f"red at {full:.2f} mV, {columns * SCALE} x {rows * SCALE} pixels in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
