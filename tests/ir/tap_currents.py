#!/usr/bin/env python3
# ============================================================================
# tap_currents.py  Supply current per tap from the grid currents
# ============================================================================

import argparse
import csv
import json
import re
import sys
from pathlib import Path


# ----------------------------------------------------------------------------
# Tap shapes of one supply pin in the block's LEF
# ----------------------------------------------------------------------------
def read_taps(path, net):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    pin = re.search(rf"^\s*PIN {net}\n(.*?)^\s*END {net}\n", text, re.M | re.S)
    if not size or not pin:
        raise SystemExit(f"{path}: no SIZE or no PIN {net}")
    height = float(size.group(2))

    taps = []
    layer = None
    for line in pin.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            left, bottom, right, top = (float(value) for value in words[1:5])
            edge = "south" if bottom <= 0.0 else "north" if top >= height else "inside"
            taps.append({"layer": layer, "box": (left, bottom, right, top), "edge": edge,
                         "centre": (left + right) / 2.0, "amps": 0.0, "resistors": 0})
    if not taps:
        raise SystemExit(f"{path}: PIN {net} has no shapes")
    return taps


def inside(tap, layer, x, y):
    left, bottom, right, top = tap["box"]
    slack = 1e-6
    return (layer == tap["layer"] and left - slack <= x <= right + slack
            and bottom - slack <= y <= top + slack)


# ----------------------------------------------------------------------------
# Current through every resistor that leaves a tap shape
# ----------------------------------------------------------------------------
# The solver holds each tap shape at the supply, so the current that enters
# the grid at a tap is carried by the resistors with one node on the shape.
def add_currents(path, taps):
    rows = 0
    with open(path, newline="") as handle:
        for row in csv.reader(handle):
            if row[0] == "Node0 Layer":
                continue
            rows += 1
            layer_a, x_a, y_a, layer_b, x_b, y_b, amps = row
            x_a, y_a, x_b, y_b, amps = (float(value) for value in (x_a, y_a, x_b, y_b, amps))
            for tap in taps:
                if inside(tap, layer_a, x_a, y_a) != inside(tap, layer_b, x_b, y_b):
                    tap["amps"] += abs(amps)
                    tap["resistors"] += 1
    if not rows:
        raise SystemExit(f"{path}: no resistor currents")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="supply current per tap of one net")
    parser.add_argument("lef", type=Path, help="LEF of the block, with its supply pins")
    parser.add_argument("currents", type=Path, help="NET.current.csv of the sign-off ir check")
    parser.add_argument("--net", required=True, help="supply net, as named in the LEF")
    parser.add_argument("--report", type=Path, required=True, help="report.json of the same sign-off run")
    parser.add_argument("--supply", type=float, default=1.08, help="supply of the corner in V")
    arguments = parser.parse_args()

    power_mw = json.loads(arguments.report.read_text())["figures"]["power_mw"]
    taps = read_taps(arguments.lef, arguments.net)
    add_currents(arguments.currents, taps)

    print(f"{arguments.net} taps from {arguments.lef}, currents from {arguments.currents}")
    print(f"{'edge':6s} {'layer':10s} {'centre um':>10s} {'resistors':>10s} {'mA':>9s}")
    for tap in sorted(taps, key=lambda tap: (tap["edge"], tap["centre"])):
        print(f"{tap['edge']:6s} {tap['layer']:10s} {tap['centre']:10.2f} "
              f"{tap['resistors']:10d} {1e3 * tap['amps']:9.3f}")
    total = sum(tap["amps"] for tap in taps)
    print(f"sum of taps {1e3 * total:.3f} mA, power {power_mw:.2f} mW over supply "
          f"{power_mw / arguments.supply:.3f} mA")

    unread = [tap for tap in taps if tap["resistors"] == 0]
    for tap in unread:
        print(f"FAIL tap at {tap['centre']:.2f} um ({tap['edge']}) meets no grid resistor")
    return 1 if unread else 0


if __name__ == "__main__":
    sys.exit(main())
