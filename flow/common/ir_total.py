#!/usr/bin/env python3
# ============================================================================
# ir_total.py: static drop of both levels at scaled power
# ============================================================================

import argparse
import csv
import fnmatch
import json
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
DROP_ITEM = re.compile(r"^([0-9.eE+-]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) "
                       r"\(([-0-9.eE+]+), ([-0-9.eE+]+)\)$")
LOG_LINES = (re.compile(r"^\[(INFO|WARNING|ERROR) [A-Z]+-\d+\] .*$"),
             re.compile(r"^#+( [A-Za-z ]+ #+)?$"),
             re.compile(r"^(?P<key>[A-Za-z][A-Za-z ]*?)\s*:\s*(?P<value>\S.*)$"),
             re.compile(r"^SCRIPT FINISHED$"))


class CheckError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: not a number: {text!r}") from None


# ----------------------------------------------------------------------------
# Sign-off report
# ----------------------------------------------------------------------------
def read_report(run):
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
        ir_check = report["checks"]["ir"]
        items = {item["name"]: item for item in ir_check["items"]}
        power_mw = report["figures"]["power_mw"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: unreadable ({type(error).__name__}: {error})") from None
    if ir_check.get("status") not in ("pass", "fail"):
        raise CheckError(f"{path}: the ir check did not run (status {ir_check.get('status')!r})")

    drops = {}
    for net in NETS:
        item = items.get(f"drop/{net}")
        if item is None:
            raise CheckError(f"{path}: no item drop/{net} in the ir check")
        match = DROP_ITEM.match(item.get("text", ""))
        if not match:
            raise CheckError(f"{path}: unparsed item drop/{net}: {item.get('text')!r}")
        drops[net] = {"pct": number(match[1], path), "place": match[4],
                      "x": number(match[5], path), "y": number(match[6], path)}
    return {"name": report.get("name"), "power_mw": power_mw, "drops": drops}


# ----------------------------------------------------------------------------
# Solver log and script of one net
# ----------------------------------------------------------------------------
def read_log(path, net):
    values = {}
    finished = False
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: unreadable ({error.strerror})") from None
    for line_number, line in enumerate(lines, 1):
        for pattern in LOG_LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            raise CheckError(f"{path}:{line_number}: unparsed line: {line!r}")
        if line.startswith("[ERROR"):
            raise CheckError(f"{path}:{line_number}: {line}")
        if match.re is LOG_LINES[2]:
            values.setdefault(match["key"], match["value"])
        finished = finished or line == "SCRIPT FINISHED"
    if not finished:
        raise CheckError(f"{path}: the solver did not finish")
    if values.get("Net") != net:
        raise CheckError(f"{path}: reports net {values.get('Net')!r}, not {net}")
    worst = values.get("Worstcase IR drop", "")
    if not worst.endswith(" V"):
        raise CheckError(f"{path}: no worst-case drop in volts")
    return number(worst[:-2], path)


def read_script(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise CheckError(f"{path}: unreadable ({error.strerror})") from None
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"$', text, re.M)
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    if not volts or not watts:
        raise CheckError(f"{path}: no supply voltage or instance power list")
    tokens = re.findall(r'"([^"]*)"|(\S+)', watts[1])
    if len(tokens) % 2 or any(bare for _, bare in tokens):
        raise CheckError(f"{path}: unparsed instance power list")
    fields = [quoted for quoted, _ in tokens]
    power = {fields[index]: number(fields[index + 1], path) for index in range(0, len(fields), 2)}
    return number(volts[1], path), power


# ----------------------------------------------------------------------------
# Pin voltages
# ----------------------------------------------------------------------------
def read_voltages(path, net, supply, instances):
    ground = net == "VSS"
    worst = None
    at_instances = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"{path}: unreadable ({error.strerror})") from None
    with handle:
        rows = csv.reader(handle)
        if next(rows, None) != VOLTAGE_HEADER:
            raise CheckError(f"{path}:1: unparsed header")
        for row in rows:
            where = f"{path}:{rows.line_num}"
            if len(row) != 6 or not row[1].rstrip("!").startswith(net):
                raise CheckError(f"{where}: unparsed line: {','.join(row)!r}")
            try:
                *_, volts = map(float, row[3:6])
            except ValueError:
                raise CheckError(f"{where}: unparsed line: {','.join(row)!r}") from None
            drop = volts if ground else supply - volts
            worst = drop if worst is None else max(worst, drop)
            if fnmatch.fnmatchcase(row[0], instances):
                at_instances[row[0]] = max(drop, at_instances.get(row[0], drop))
    if worst is None:
        raise CheckError(f"{path}: no pin voltages")

    # A file cut inside its last number still reads as a whole row.
    with open(path, "rb") as handle:
        handle.seek(-1, 2)
        if handle.read(1) != b"\n":
            raise CheckError(f"{path}:{rows.line_num}: last line cut short")
    return worst, at_instances


# ----------------------------------------------------------------------------
# One level's run
# ----------------------------------------------------------------------------
def read_level(run, instances=None):
    report = read_report(run)
    levels = {}
    for net in NETS:
        supply, power = read_script(run / "ir" / f"{net}.tcl")
        log_worst = read_log(run / "ir" / f"{net}.log", net)
        worst, at_instances = read_voltages(run / "ir" / f"{net}.voltage.csv", net, supply,
                                            instances or "")
        pct = 100.0 * worst / supply
        # The log rounds to three digits and the report to five.
        if abs(worst - log_worst) > 0.006 * log_worst:
            raise CheckError(f"{run}/ir/{net}: worst drop {worst * 1000:.3f} mV in the voltage "
                             f"file, {log_worst * 1000:.3f} mV in the log")
        if abs(pct - report["drops"][net]["pct"]) > 0.0005 * report["drops"][net]["pct"]:
            raise CheckError(f"{run}/ir/{net}: worst drop {pct:.5f}% in the voltage file, "
                             f"{report['drops'][net]['pct']}% in report.json")
        if instances is not None and not at_instances:
            raise CheckError(f"{run}/ir/{net}.voltage.csv: no pin of an instance {instances}")
        place = report["drops"][net]
        levels[net] = {"supply": supply, "pct": pct, "power": power,
                       "place": f"{place['place']} ({place['x']:.0f}, {place['y']:.0f})",
                       "instances": {name: 100.0 * drop / supply
                                     for name, drop in at_instances.items()}}
    return report, levels


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="static drop of partition and top added up")
    parser.add_argument("--partition-run", type=Path, required=True, help="partition sign-off run")
    parser.add_argument("--top-run", type=Path, required=True, help="top sign-off run")
    parser.add_argument("--instances", required=True, help="partition instances at the top (glob)")
    parser.add_argument("--factor", type=float, required=True, help="power factor over the virus run")
    parser.add_argument("--limit-pct", type=float, required=True, help="limit in %% of the supply")
    arguments = parser.parse_args()

    try:
        partition_report, partition = read_level(arguments.partition_run)
        top_report, top = read_level(arguments.top_run, arguments.instances)

        # The top's drop at the partition pins holds only if the top's run
        # charged every partition the partition's own power, within 0.1%.
        own_watts = partition_report["power_mw"] / 1000.0
        if set(top["VDD"]["instances"]) != set(top["VSS"]["instances"]):
            raise CheckError(f"{arguments.top_run}/ir: the partition instances differ between the rails")
        for net in NETS:
            for name in top[net]["instances"]:
                charged = top[net]["power"].get(name)
                if charged is None or abs(charged - own_watts) > own_watts * 0.001:
                    raise CheckError(f"{arguments.top_run}/ir/{net}.tcl: {name} charged "
                                     f"{charged} W, the partition's own run gives {own_watts:.5f} W")
    except CheckError as error:
        print(f"ir-total: {error}")
        print("IR TOTAL FAIL")
        return 1

    print(f"partition run {arguments.partition_run} ({partition_report['power_mw']:.2f} mW), "
          f"top run {arguments.top_run} ({top_report['power_mw']:.2f} mW), "
          f"{len(top['VDD']['instances'])} partition instances")
    print(f"{'rail':<5} {'partition':>9} {'top at pins':>12} {'instance':<9} {'top worst':>9} "
          f"{'at virus':>9} {'x' + format(arguments.factor, 'g'):>7} {'limit':>6}  worst place")
    passed = True
    for net in NETS:
        pin_name, pin_pct = max(top[net]["instances"].items(), key=lambda pair: pair[1])
        through_partition = pin_pct + partition[net]["pct"]
        if through_partition >= top[net]["pct"]:
            total, place = through_partition, f"{partition[net]['place']} in {pin_name}"
        else:
            total, place = top[net]["pct"], f"{top[net]['place']} at the top"
        scaled = total * arguments.factor
        passed = passed and scaled <= arguments.limit_pct
        print(f"{net:<5} {partition[net]['pct']:>8.4f}% {pin_pct:>11.4f}% {pin_name:<9} "
              f"{top[net]['pct']:>8.4f}% {total:>8.4f}% {scaled:>6.3f}% {arguments.limit_pct:>5.2f}%  "
              f"{place}")

    print("top drop at each partition's pins: " + ", ".join(
        f"{name} {top['VDD']['instances'][name]:.4f}% VDD {top['VSS']['instances'][name]:.4f}% VSS"
        for name in sorted(top["VDD"]["instances"])))
    print("IR TOTAL PASS" if passed else "IR TOTAL FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
