#!/usr/bin/env python3
# ============================================================================
# ir_map.py: static IR drop map of one supply net as PNG
# ============================================================================

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path


# ----------------------------------------------------------------------------
# Drop per pin
# ----------------------------------------------------------------------------
def read_drops(path, supply_volts, ground):
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
            drop = volts if ground else supply_volts - volts
            points.append((x, y, drop))
    if not points:
        raise SystemExit(f"{path}: no pin voltages")
    return points


# ----------------------------------------------------------------------------
# Colour scale, blue (no drop) to red (limit and above)
# ----------------------------------------------------------------------------
def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 220)), (0.6, (90, 200, 80)),
             (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="IR drop map of one supply net")
    parser.add_argument("voltages", type=Path, help="NET.voltage.csv of the sign-off ir check")
    parser.add_argument("output", type=Path, help="PNG to write")
    parser.add_argument("--supply", type=float, default=1.08, help="supply of the corner in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground (drop = voltage)")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop limit in %% of the supply")
    parser.add_argument("--width", type=int, default=400, help="picture width in pixels")
    parser.add_argument("--hot-fraction", type=float, default=0.8,
                        help="report the area at or above this fraction of the limit")
    arguments = parser.parse_args()

    points = read_drops(arguments.voltages, arguments.supply, arguments.ground)
    x_low = min(p[0] for p in points)
    x_high = max(p[0] for p in points)
    y_low = min(p[1] for p in points)
    y_high = max(p[1] for p in points)
    width = arguments.width
    height = max(1, int(width * (y_high - y_low) / max(x_high - x_low, 1e-9)))

    # worst drop in each bin
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column = min(width - 1, int((x - x_low) / (x_high - x_low + 1e-9) * width))
        row = min(height - 1, int((y_high - y) / (y_high - y_low + 1e-9) * height))
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    limit_volts = arguments.supply * arguments.limit_pct / 100.0
    pixels = [[(0, 0, 0) if value is None else colour(value / limit_volts) for value in row]
              for row in worst]
    write_png(arguments.output, width, height, pixels)

    # hot area, over bins that hold a pin
    bin_width = (x_high - x_low) / width
    bin_height = (y_high - y_low) / height
    hot_bins = sum(1 for row in worst for value in row
                   if value is not None and value >= arguments.hot_fraction * limit_volts)
    filled_bins = sum(1 for row in worst for value in row if value is not None)
    hot_mm2 = hot_bins * bin_width * bin_height / 1e6

    peak = max(p[2] for p in points)
    print(f"{arguments.voltages.name}: {len(points)} pins, worst drop {peak * 1000:.2f} mV "
          f"({100.0 * peak / arguments.supply:.3f}% of {arguments.supply} V), "
          f"limit {arguments.limit_pct}%, map {width}x{height} in {arguments.output}")
    print(f"{arguments.voltages.name}: {hot_mm2:.3f} mm2 at or above {100 * arguments.hot_fraction:.0f}% "
          f"of the limit ({hot_bins} of {filled_bins} bins of {bin_width:.1f} x {bin_height:.1f} um "
          f"that hold a pin)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
