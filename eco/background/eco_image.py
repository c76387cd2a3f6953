#!/usr/bin/env python3
"""Marks the background ECO's new cells on the layout picture of its area.

Reads the picture and the cell table that eco_image.tcl writes and draws
each new cell as a marker coloured by its class, with die coordinates in
um and a legend with the count of each class.
"""

import argparse
import csv
import sys

try:
    import matplotlib

    matplotlib.use("Agg")
    import matplotlib.pyplot as pyplot
except ImportError as error:
    sys.exit(f"ECO IMAGE FAIL: {error}")

STYLES = {
    "flop": ("red", "s", "scan flop"),
    "logic": ("yellow", "o", "logic"),
    "clock": ("lime", "D", "clock buffer"),
    "repair": ("magenta", "^", "tap buffer"),
    "hold": ("cyan", "v", "hold delay"),
}


def read_cells(path):
    """Area in um and cells by class; any unknown line stops the script."""
    with open(path, newline="") as table:
        first = table.readline().split()
        if len(first) != 6 or first[:2] != ["#", "area_um"]:
            sys.exit(f"ECO IMAGE FAIL: {path}:1: no area line")
        area = [float(value) for value in first[2:]]
        cells = {}
        reader = csv.DictReader(table)
        if reader.fieldnames != ["class", "x_um", "y_um"]:
            sys.exit(f"ECO IMAGE FAIL: {path}:2: unexpected header {reader.fieldnames}")
        for row in reader:
            if row["class"] not in STYLES:
                sys.exit(f"ECO IMAGE FAIL: {path}:{reader.line_num}: unknown class {row['class']}")
            try:
                point = (float(row["x_um"]), float(row["y_um"]))
            except (TypeError, ValueError):
                sys.exit(f"ECO IMAGE FAIL: {path}:{reader.line_num}: unparsed line")
            cells.setdefault(row["class"], []).append(point)
    if not cells:
        sys.exit(f"ECO IMAGE FAIL: {path}: no cells")
    return area, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="picture from eco_image.tcl")
    parser.add_argument("--cells", required=True, help="cell table from eco_image.tcl")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    area, cells = read_cells(args.cells)
    layout = pyplot.imread(args.layout)
    x0, y0, x1, y1 = area
    figure, axes = pyplot.subplots(figsize=(8, 8 * (y1 - y0) / (x1 - x0) + 1.2), dpi=80)
    axes.imshow(layout, extent=(x0, x1, y0, y1), origin="upper")
    for name, (colour, marker, label) in STYLES.items():
        points = cells.get(name, [])
        if not points:
            continue
        xs, ys = zip(*points)
        axes.scatter(xs, ys, s=18, c=colour, marker=marker, edgecolors="black", linewidths=0.4,
                     label=f"{label} ({len(points)})")
    axes.set_xlim(x0, x1)
    axes.set_ylim(y0, y1)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(args.title, fontsize=10)
    axes.legend(loc="lower right", fontsize=8, framealpha=0.8)
    figure.tight_layout()
    figure.savefig(args.out)
    total = sum(len(points) for points in cells.values())
    print(f"eco_image: {total} new cells marked in {args.out}")


if __name__ == "__main__":
    main()
