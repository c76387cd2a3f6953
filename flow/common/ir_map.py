#!/usr/bin/env python3
# ============================================================================
# ir_map.py: static IR drop map of one supply net as PNG
# ============================================================================

import argparse
import csv
import json
import math
import sys
from pathlib import Path

try:
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as pyplot
    import matplotlib.lines
    from matplotlib import patches
    import numpy
except ImportError as error:
    sys.exit(f"ir-map: {error.name} is not installed (pip install matplotlib)")

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
NICE_STEPS = (1.0, 1.2, 1.5, 2.0, 2.5, 3.0, 4.0, 5.0, 6.0, 8.0, 10.0)


class MapError(Exception):
    pass


# ----------------------------------------------------------------------------
# Pin voltages
# ----------------------------------------------------------------------------
def read_drops(path, net, supply, ground):
    pins = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise MapError(f"{path}: unreadable ({error.strerror})") from None
    with handle:
        rows = csv.reader(handle)
        if next(rows, None) != VOLTAGE_HEADER:
            raise MapError(f"{path}:1: unparsed header")
        for row in rows:
            where = f"{path}:{rows.line_num}"
            if len(row) != 6 or not row[0]:
                raise MapError(f"{where}: unparsed line: {','.join(row)!r}")
            if not row[1].rstrip("!").startswith(net):
                raise MapError(f"{where}: pin {row[1]} of {row[0]} is not on {net}")
            try:
                x, y, volts = (float(value) for value in row[3:6])
            except ValueError:
                raise MapError(f"{where}: unparsed line: {','.join(row)!r}") from None
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise MapError(f"{where}: unparsed line: {','.join(row)!r}")
            pins.append((row[0], x, y, volts if ground else supply - volts))
    if not pins:
        raise MapError(f"{path}: no pin voltages")

    # A file cut inside its last number still reads as a whole row.
    with open(path, "rb") as handle:
        handle.seek(-1, 2)
        if handle.read(1) != b"\n":
            raise MapError(f"{path}:{rows.line_num}: last line cut short")
    return pins


def read_geometry(path, net):
    try:
        geometry = json.loads(path.read_text())
        die = [float(value) for value in geometry["die"]]
        blocks = [(block["name"], [float(value) for value in block["box"]])
                  for block in geometry["partitions"]]
        macros = [[float(value) for value in block["box"]] for block in geometry["macros"]]
        supply = geometry["nets"][net]
        pins = [[float(value) for value in box] for box in supply["pins"]]
        bars = [[float(value) for value in box] for box in supply["bars"]]
        layer = supply["layer"]
        design = geometry["design"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise MapError(f"{path}: unreadable ({type(error).__name__}: {error})") from None
    if len(die) != 4 or die[2] <= die[0] or die[3] <= die[1] or not pins:
        raise MapError(f"{path}: no die area or no {net} pin")
    return {"design": design, "die": die, "partitions": blocks, "macros": macros,
            "pins": pins, "bars": bars, "layer": layer}


# ----------------------------------------------------------------------------
# Scale
# ----------------------------------------------------------------------------
def nice_ceiling(value):
    if value <= 0.0:
        return 1.0
    decade = 10.0 ** math.floor(math.log10(value))
    for step in NICE_STEPS:
        if step * decade >= value * (1.0 - 1e-9):
            return step * decade
    return 10.0 * decade


def rectangle(box, **style):
    return patches.Rectangle((box[0], box[1]), box[2] - box[0], box[3] - box[1], **style)


# Fill cells and antenna diodes draw no current and share the node of the
# nearest load, so the first load in the file is named where they tie.
def worst_pin(pins):
    peak = max(pin[3] for pin in pins)
    tied = [pin for pin in pins if pin[3] >= peak - 1e-9]
    return min(tied, key=lambda pin: pin[0].startswith(("FILLER", "ANTENNA")))


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
def draw(arguments, geometry, pins, vmax_mv):
    supply_mv = arguments.supply * 1000.0
    limit_mv = supply_mv * arguments.limit_pct / 100.0
    x_low, y_low, x_high, y_high = geometry["die"]
    partition_names = {name for name, _ in geometry["partitions"]}

    # worst drop in each square bin of the die, cells only
    bin_um = arguments.bin_um
    columns = max(1, math.ceil((x_high - x_low) / bin_um))
    rows = max(1, math.ceil((y_high - y_low) / bin_um))
    cells = [pin for pin in pins if pin[0] not in partition_names]
    xs = numpy.array([pin[1] for pin in cells])
    ys = numpy.array([pin[2] for pin in cells])
    drops_mv = numpy.array([pin[3] * 1000.0 for pin in cells])
    column_of = numpy.clip(((xs - x_low) / bin_um).astype(int), 0, columns - 1)
    row_of = numpy.clip(((ys - y_low) / bin_um).astype(int), 0, rows - 1)
    worst = numpy.full((rows, columns), -numpy.inf)
    numpy.maximum.at(worst, (row_of, column_of), drops_mv)
    filled = numpy.isfinite(worst)
    worst[~filled] = numpy.nan

    # figure sized so that the die keeps its shape
    aspect = (y_high - y_low) / (x_high - x_low)
    axes_width = min(7.6, 4.2 / aspect)
    figure, axes = pyplot.subplots(figsize=(axes_width + 2.4, axes_width * aspect + 1.7),
                                   dpi=arguments.dpi, layout="constrained")
    colours = matplotlib.colormaps["turbo"].copy()
    colours.set_bad("#e4e4e4")
    colours.set_over("#ff00ff")
    norm = matplotlib.colors.Normalize(vmin=0.0, vmax=vmax_mv)
    image = axes.imshow(worst, origin="lower", cmap=colours, norm=norm, interpolation="nearest",
                        extent=(x_low, x_low + columns * bin_um, y_low, y_low + rows * bin_um))
    axes.set_xlim(x_low, x_high)
    axes.set_ylim(y_low, y_high)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.tick_params(labelsize=8)

    # macros and partitions
    handles = []
    for box in geometry["macros"]:
        axes.add_patch(rectangle(box, fill=False, edgecolor="#505050", linewidth=0.7))
    if geometry["macros"]:
        handles.append(patches.Patch(fill=False, edgecolor="#505050", label="macro outline"))
    tied = {}
    for name, _, _, drop in pins:
        if name in partition_names:
            tied[name] = max(drop * 1000.0, tied.get(name, -math.inf))
    for name, box in geometry["partitions"]:
        if name not in tied:
            raise MapError(f"{arguments.voltages}: no row for partition {name}")
        axes.add_patch(rectangle(box, facecolor=colours(norm(tied[name])), edgecolor="black",
                                 hatch="//", linewidth=0.8))
        axes.text((box[0] + box[2]) / 2, box[1] + 0.72 * (box[3] - box[1]),
                  f"{name}\n{tied[name]:.2f} mV\n{100.0 * tied[name] / supply_mv:.3f}%",
                  ha="center", va="center", fontsize=8,
                  bbox={"boxstyle": "round", "facecolor": "white", "alpha": 0.85, "linewidth": 0})
    if geometry["partitions"]:
        handles.append(patches.Patch(facecolor="#c0c0c0", edgecolor="black", hatch="//",
                                     label="partition, drawn at its tied supply node's drop"))

    # supply pins and the tap repair's bars
    if len(geometry["pins"]) <= 20:
        for box in geometry["pins"]:
            axes.add_patch(rectangle(box, facecolor="white", edgecolor="black", linewidth=0.5, zorder=4))
        axes.scatter([(box[0] + box[2]) / 2 for box in geometry["pins"]],
                     [(box[1] + box[3]) / 2 for box in geometry["pins"]],
                     s=55, marker="D", facecolor="white", edgecolor="black", linewidth=1.0, zorder=5,
                     clip_on=False)
        handles.append(matplotlib.lines.Line2D([], [], linestyle="none", marker="D", markerfacecolor="white",
                                               markeredgecolor="black", label=f"{arguments.net} tap "
                                               f"({geometry['layer']} pin)"))
    else:
        for box in geometry["pins"]:
            axes.add_patch(rectangle(box, facecolor="white", edgecolor="none", alpha=0.45, zorder=4))
        handles.append(patches.Patch(facecolor="white", edgecolor="#808080",
                                     label=f"{arguments.net} pin ({geometry['layer']})"))
    for box in geometry["bars"]:
        axes.add_patch(rectangle(box, facecolor="black", edgecolor="black", linewidth=0.6, zorder=4))
    if geometry["bars"]:
        handles.append(patches.Patch(facecolor="black", label=f"{geometry['layer']} tap bar"))

    # worst pin
    place = worst_pin(pins)
    axes.scatter([place[1]], [place[2]], s=80, marker="x", color="black", linewidth=1.8, zorder=6,
                 clip_on=False)
    handles.append(matplotlib.lines.Line2D([], [], linestyle="none", marker="x", color="black",
                                           markeredgewidth=1.8, label="worst pin"))
    handles.append(patches.Patch(facecolor=colours.get_bad(), label=f"no pin (bins of {bin_um:g} um)"))

    # colour bar in mV and in per cent of the supply
    bar = figure.colorbar(image, ax=axes, fraction=0.05, pad=0.02, aspect=25,
                          extend="max" if place[3] * 1000.0 > vmax_mv else "neither")
    bar.set_label(f"drop (mV), line at the limit of {limit_mv:.2f} mV" if limit_mv <= vmax_mv
                  else f"drop (mV), limit {limit_mv:.2f} mV off the scale", fontsize=9)
    bar.ax.tick_params(labelsize=8)
    percent = bar.ax.secondary_yaxis("left", functions=(lambda mv: 100.0 * mv / supply_mv,
                                                        lambda pct: pct * supply_mv / 100.0))
    percent.set_ylabel(f"% of {arguments.supply:g} V", fontsize=9, labelpad=2)
    percent.tick_params(labelsize=8)
    if limit_mv <= vmax_mv:
        bar.ax.axhline(limit_mv, color="black", linewidth=2.0)

    # titles and key
    stage = f", {arguments.stage}" if arguments.stage else ""
    axes.set_title(f"{geometry['design']} {arguments.net}, static drop{stage}, run {arguments.run}\n"
                   f"worst {place[3] * 1000.0:.2f} mV ({100.0 * place[3] / arguments.supply:.3f}%) at "
                   f"{place[0]} ({place[1]:.0f}, {place[2]:.0f}), limit {arguments.limit_pct:g}% "
                   f"({limit_mv:.2f} mV)", fontsize=9)
    figure.legend(handles=handles, loc="outside lower center", ncols=3, fontsize=7, frameon=False)

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    figure.savefig(arguments.output, dpi=arguments.dpi, pil_kwargs={"optimize": True})
    pyplot.close(figure)
    return worst, bin_um, tied


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="IR drop map of one supply net")
    parser.add_argument("voltages", type=Path, help="NET.voltage.csv of the sign-off ir check")
    parser.add_argument("output", type=Path, help="PNG to write")
    parser.add_argument("--geometry", type=Path, required=True, help="JSON of flow/common/ir_geometry.tcl")
    parser.add_argument("--net", required=True, help="supply net of the csv")
    parser.add_argument("--ground", action="store_true", help="the net is a ground (drop = voltage)")
    parser.add_argument("--run", required=True, help="run that made the csv, for the title")
    parser.add_argument("--stage", default="", help="database stage, for the title")
    parser.add_argument("--supply", type=float, default=1.08, help="supply of the corner in V")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop limit in %% of the supply")
    scale = parser.add_mutually_exclusive_group()
    scale.add_argument("--vmax-mv", type=float, help="top of the colour scale in mV")
    scale.add_argument("--scale-with", type=Path, action="append", default=[],
                       help="voltage csv of the same net whose worst drop the scale also covers")
    parser.add_argument("--bin-um", type=float, default=16.0, help="bin size; keep it above the row height")
    parser.add_argument("--dpi", type=int, default=100, help="picture resolution")
    parser.add_argument("--hot-fraction", type=float, default=0.8,
                        help="report the area at or above this fraction of the limit")
    arguments = parser.parse_args()

    # A map left from an earlier run must not pass for this one's.
    arguments.output.unlink(missing_ok=True)
    try:
        pins = read_drops(arguments.voltages, arguments.net, arguments.supply, arguments.ground)
        geometry = read_geometry(arguments.geometry, arguments.net)
        x_low, y_low, x_high, y_high = geometry["die"]
        for name, x, y, _ in pins:
            if not (x_low - 1.0 <= x <= x_high + 1.0 and y_low - 1.0 <= y <= y_high + 1.0):
                raise MapError(f"{arguments.voltages}: {name} at ({x}, {y}) lies outside the die of "
                               f"{arguments.geometry}")

        peak_mv = max(pin[3] for pin in pins) * 1000.0
        if arguments.vmax_mv is not None:
            if arguments.vmax_mv <= 0.0:
                raise MapError(f"--vmax-mv {arguments.vmax_mv} is not positive")
            vmax_mv = arguments.vmax_mv
        else:
            shared = [peak_mv]
            for other in arguments.scale_with:
                shared.append(max(pin[3] for pin in read_drops(other, arguments.net, arguments.supply,
                                                              arguments.ground)) * 1000.0)
            vmax_mv = nice_ceiling(max(shared))

        worst, bin_um, tied = draw(arguments, geometry, pins, vmax_mv)
    except MapError as error:
        print(f"ir-map: {error}", file=sys.stderr)
        return 1

    # hot area, over bins that hold a pin
    limit_mv = arguments.supply * 1000.0 * arguments.limit_pct / 100.0
    filled = numpy.isfinite(worst)
    hot = filled & (numpy.nan_to_num(worst, nan=-1.0) >= arguments.hot_fraction * limit_mv)
    hot_mm2 = hot.sum() * bin_um * bin_um / 1e6
    size_kb = arguments.output.stat().st_size / 1024.0
    name = arguments.voltages
    print(f"{name}: {len(pins)} pins, worst drop {peak_mv:.2f} mV ({peak_mv / arguments.supply / 10.0:.3f}% "
          f"of {arguments.supply:g} V), limit {arguments.limit_pct:g}%, scale 0 to {vmax_mv:g} mV, "
          f"{arguments.output} ({size_kb:.0f} kB)")
    print(f"{name}: {hot_mm2:.3f} mm2 at or above {100 * arguments.hot_fraction:.0f}% of the limit "
          f"({hot.sum()} of {filled.sum()} bins of {bin_um:.1f} um that hold a pin)")
    if tied:
        cell = worst_pin([pin for pin in pins if pin[0] not in tied])
        print(f"{name}: worst drop outside the partitions {cell[3] * 1000.0:.2f} mV "
              f"({100.0 * cell[3] / arguments.supply:.3f}%) at {cell[0]} ({cell[1]:.0f}, {cell[2]:.0f})")
    for partition, drop_mv in sorted(tied.items()):
        print(f"{name}: {partition} tied node {drop_mv:.3f} mV ({drop_mv / arguments.supply / 10.0:.4f}%)")
    if peak_mv > vmax_mv:
        print(f"{name}: worst drop lies above the scale's {vmax_mv:g} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
