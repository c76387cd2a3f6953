#!/usr/bin/env python3
# ==============================================================================
# net_compare.py : net capacitance before and after the post-route stage
# ==============================================================================
"""Compares the total capacitance of every net in two SPEF files of one level.

Nets whose connections and cells are the same in both files are the ones
the post-route stage did not edit. Their change in capacitance shows what
routing them again, or routing next to them, did. The script reports and
does not judge, but it stops on any net line it cannot read.
"""

import argparse
import sys

BINS = [(-1e9, -20.0, "below -20%"), (-20.0, -5.0, "-20% to -5%"), (-5.0, 5.0, "-5% to +5%"),
        (5.0, 20.0, "+5% to +20%"), (20.0, 50.0, "+20% to +50%"), (50.0, 1e9, "+50% and more")]


class SpefError(Exception):
    pass


# SPEF escapes dots and brackets in names, the database only brackets, so
# both readers drop every backslash.
def read_spef(path):
    """Returns {net: (total_fF, frozenset of connections)}."""
    names = {}
    nets = {}
    unit_ff = None
    section = None
    net = None
    total = 0.0
    conns = set()
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            where = f"{path}:{number}"
            if not line.endswith("\n"):
                raise SpefError(f"{where}: last line cut short")
            words = line.split()
            if not words:
                continue
            key = words[0]

            # Header
            if net is None:
                if key == "*C_UNIT":
                    scale = {"PF": 1000.0, "FF": 1.0}.get(words[2].upper())
                    if scale is None:
                        raise SpefError(f"{where}: unknown unit {words[2]}")
                    unit_ff = float(words[1]) * scale
                    continue
                if key == "*NAME_MAP":
                    section = "map"
                    continue
                if key == "*PORTS":
                    section = "ports"
                    continue
                if section == "map" and key.startswith("*") and len(words) == 2:
                    names[key] = words[1]
                    continue
                if section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    continue
                if key != "*D_NET":
                    if section is None and key.startswith("*"):
                        continue
                    raise SpefError(f"{where}: unread line: {line.strip()}")

            # Nets
            if key == "*D_NET":
                if net is not None:
                    raise SpefError(f"{where}: net {net} has no *END")
                if len(words) != 3:
                    raise SpefError(f"{where}: unread net line: {line.strip()}")
                net = names.get(words[1], words[1]).replace("\\", "")
                total = float(words[2])
                conns = set()
                section = "net"
                continue
            if key == "*END":
                if net is None:
                    raise SpefError(f"{where}: *END outside a net")
                nets[net] = (total, frozenset(conns))
                net = None
                section = "after"
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                section = key
                continue
            if section == "*CONN" and key in ("*I", "*P") and len(words) >= 3:
                node = words[1]
                if ":" in node:
                    inst, pin = node.rsplit(":", 1)
                    node = names.get(inst, inst) + ":" + pin
                    if "*D" in words:
                        node += " " + words[words.index("*D") + 1]
                else:
                    node = names.get(node, node)
                conns.add(node)
                continue
            if section in ("*CAP", "*RES") and len(words) in (3, 4) and words[0].isdigit():
                float(words[-1])
                continue
            raise SpefError(f"{where}: unread line: {line.strip()}")

    if net is not None:
        raise SpefError(f"{path}: net {net} has no *END")
    if unit_ff is None:
        raise SpefError(f"{path}: no *C_UNIT")
    if not nets:
        raise SpefError(f"{path}: no nets")
    return {name: (cap * unit_ff, conns) for name, (cap, conns) in nets.items()}


def read_lengths(path):
    """Returns {net: routed length in um} from net_lengths.tcl's table."""
    lengths = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.rstrip("\n").split("\t")
            if not line.endswith("\n") or len(words) != 2:
                raise SpefError(f"{path}:{number}: unread line: {line.strip()}")
            lengths[words[0].replace("\\", "")] = float(words[1])
    if not lengths:
        raise SpefError(f"{path}: no nets")
    return lengths


LENGTH_BINS = [(0, 50), (50, 200), (200, 500), (500, 1000), (1000, 2000), (2000, 1e9)]


def ratio_by_length(same, before, after, lengths):
    """Ratio of after to before by the routed length in the after file."""
    print(f"{'routed length (um)':<22}{'nets':>6}{'median':>8}{'p10':>8}{'p90':>8}{'max':>8}")
    for low, high in LENGTH_BINS:
        ratios = sorted(after[name][0] / before[name][0] for name in same
                        if before[name][0] > 0 and low <= lengths[name] < high)
        if not ratios:
            continue
        label = f"{low:g} to {high:g}" if high < 1e8 else f"{low:g} and more"
        pick = lambda share: ratios[min(len(ratios) - 1, int(share * len(ratios)))]
        print(f"{label:<22}{len(ratios):>6}{pick(0.5):>8.2f}{pick(0.1):>8.2f}{pick(0.9):>8.2f}{ratios[-1]:>8.2f}")


def histogram(title, changes):
    counts = [0] * len(BINS)
    for change in changes:
        for index, (low, high, _) in enumerate(BINS):
            if low <= change < high:
                counts[index] += 1
    print(f"{title:<40}{len(changes):>8}")
    for (_, _, label), count in zip(BINS, counts):
        print(f"  {label:<38}{count:>8}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--floor-ff", type=float, default=5.0,
                        help="nets below this in both files count only in the totals")
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--lengths", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="net_lengths.tcl tables, to part rerouted nets from kept ones")
    parser.add_argument("--ratio-lengths", metavar="AFTER",
                        help="net_lengths.tcl table of the after file: ratios by routed length")
    args = parser.parse_args()

    try:
        before = read_spef(args.before)
        after = read_spef(args.after)
        lengths = [read_lengths(path) for path in args.lengths] if args.lengths else None
        ratio_lengths = read_lengths(args.ratio_lengths) if args.ratio_lengths else None
    except (OSError, ValueError, IndexError, SpefError) as error:
        print(f"NET COMPARE FAIL: {error}")
        return 1

    same = [n for n in before if n in after and before[n][1] == after[n][1]]
    edited = [n for n in before if n in after and before[n][1] != after[n][1]]
    removed = [n for n in before if n not in after]
    added = [n for n in after if n not in before]

    # Untouched nets by change in capacitance
    small = 0
    grown = []
    kept, moved = [], []
    for name in same:
        old, new = before[name][0], after[name][0]
        if max(old, new) < args.floor_ff:
            small += 1
            continue
        change = 100.0 * (new - old) / old if old > 0 else 1e9
        grown.append((new - old, change, old, new, name))
        if lengths:
            if name not in lengths[0] or name not in lengths[1]:
                print(f"NET COMPARE FAIL: {name} has no routed length")
                return 1
            if abs(lengths[1][name] - lengths[0][name]) < 0.5:
                kept.append(change)
            else:
                moved.append(change)

    print(f"before {args.before}")
    print(f"after  {args.after}")
    print(f"{'nets with the same connections':<40}{len(same):>8}")
    print(f"{'nets with edited connections':<40}{len(edited):>8}")
    print(f"{'nets removed':<40}{len(removed):>8}")
    print(f"{'nets added':<40}{len(added):>8}")
    print()
    print(f"Same connections, below {args.floor_ff:g} fF in both: {small}")
    histogram("change in capacitance, all", [change for _, change, _, _, _ in grown])
    if lengths:
        histogram("same routed length (within 0.5 um)", kept)
        histogram("routed length changed", moved)
    if ratio_lengths:
        missing = [name for name in same if name not in ratio_lengths]
        if missing:
            print(f"NET COMPARE FAIL: {missing[0]} and {len(missing) - 1} more have no routed length")
            return 1
        print()
        print("Same connections, capacitance after over before, all nets")
        ratio_by_length(same, before, after, ratio_lengths)
    print()
    print("Largest growth among them (fF)")
    header = f"{'net':<40}{'before':>9}{'after':>9}{'change':>9}"
    if lengths:
        header += f"{'um before':>11}{'um after':>10}"
    print(header)
    for delta, change, old, new, name in sorted(grown, reverse=True)[:args.top]:
        line = f"{name:<40}{old:>9.1f}{new:>9.1f}{change:>+8.0f}%"
        if lengths:
            line += f"{lengths[0][name]:>11.1f}{lengths[1][name]:>10.1f}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
