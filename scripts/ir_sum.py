#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 2.0
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
SWAPPED = ("E", "W", "FE", "FW")


class InputError(Exception):
    pass


def read_report(run):
    path = run / "report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
        name = report["name"]
        top = report["top"]
        ir = report["checks"]["ir"]
        items = ir["items"]
        notes = ir.get("notes", [])
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no ir check in the report ({error})")
    nets = []
    for item in items:
        match = re.fullmatch(r"drop/(\S+)", str(item.get("name", "")))
        if match:
            nets.append(match.group(1))
    if not nets:
        raise InputError(f"{path}: the ir check names no net")
    return {"name": name, "top": top, "nets": nets, "notes": notes}


def read_log(run, net):
    path = run / "ir" / f"{net}.log"
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop")):
        match = re.search(rf"^{label}\s*:\s*(\S+)\s+V\s*$", text, re.M)
        if not match:
            raise InputError(f"{path}: no '{label}' line")
        try:
            figures[key] = float(match.group(1))
        except ValueError:
            raise InputError(f"{path}: '{label}' is not a number: {match.group(1)}")
    return figures


def read_voltages(run, net):
    path = run / "ir" / f"{net}.voltage.csv"
    try:
        with open(path, newline="") as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    if not text:
        raise InputError(f"{path}: empty")

    # every row ends in a newline, so a file cut short shows as a missing one
    if not text.endswith("\n"):
        raise InputError(f"{path}: truncated, the last line has no end")

    lines = list(csv.reader(text.splitlines()))
    header = [column.strip() for column in lines[0]]
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise InputError(f"{path}: no column {', '.join(missing)}")
    index = {column: header.index(column) for column in COLUMNS}

    points = []
    for number, fields in enumerate(lines[1:], start=2):
        if len(fields) != len(header):
            raise InputError(f"{path} line {number}: {len(fields)} fields, header has {len(header)}")
        try:
            points.append({
                "instance": fields[index["Instance"]],
                "terminal": fields[index["Terminal"]],
                "layer": fields[index["Layer"]],
                "x": float(fields[index["X location"]]),
                "y": float(fields[index["Y location"]]),
                "volts": float(fields[index["Voltage"]]),
            })
        except ValueError:
            raise InputError(f"{path} line {number}: cannot parse {','.join(fields)}")
    if not points:
        raise InputError(f"{path}: no points")
    return points


def def_statements(path, section):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        started = section is None
        statement = []
        for line in handle:
            if not started:
                started = line.startswith(section + " ")
                continue
            if section and line.startswith("END " + section):
                return
            statement.extend(line.split())
            if statement and statement[-1].endswith(";"):
                yield statement
                statement = []
    if section:
        raise InputError(f"{path}: no complete {section} section")


def read_outline(path):
    units = None
    for statement in def_statements(path, None):
        if statement[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(statement[3])
        elif statement[0] == "DIEAREA":
            if units is None:
                break
            numbers = [float(token) for token in statement if re.fullmatch(r"-?\d+", token)]
            if len(numbers) != 4:
                raise InputError(f"{path}: DIEAREA is not a rectangle")
            return ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
    raise InputError(f"{path}: no UNITS ahead of DIEAREA")


def read_instances(path, master, size):
    units = None
    for statement in def_statements(path, None):
        if statement[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(statement[3])
            break
    if units is None:
        raise InputError(f"{path}: no UNITS")

    instances = {}
    for statement in def_statements(path, "COMPONENTS"):
        if len(statement) < 3 or statement[0] != "-" or statement[2] != master:
            continue
        name = statement[1]
        match = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(statement))
        if not match:
            raise InputError(f"{path}: {name} is not placed")
        x, y = int(match.group(1)) / units, int(match.group(2)) / units
        width, height = size[::-1] if match.group(3) in SWAPPED else size
        instances[name] = (x, y, x + width, y + height)
    if not instances:
        raise InputError(f"{path}: no instance of {master}")
    return instances


def read_pending(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    keys = set()
    for line in text.splitlines():
        fields = line.split()
        if fields and ":" not in fields[0]:
            keys.add(fields[0])
    return keys


def drop(volts, feed):
    return volts - feed if feed == 0.0 else feed - volts


def inside(point, box):
    return box[0] <= point["x"] <= box[2] and box[1] <= point["y"] <= box[3]


def feed_layers(notes, net):
    for note in notes:
        match = re.search(rf"\b{re.escape(net)} over its \d+ pin shapes? on (\w+)", note)
        if match:
            return {match.group(1)}
    return set()


def supply_of(level, logs):
    supplies = {figures["supply"] for figures in logs.values() if figures["supply"] != 0.0}
    if len(supplies) != 1:
        raise InputError(f"{level}: expected one supply voltage in the ir logs, found {sorted(supplies)}")
    if all(figures["supply"] != 0.0 for figures in logs.values()):
        raise InputError(f"{level}: no ground net in the ir logs")
    return supplies.pop()


def summarize(top_run, port_run, pending_path):
    top = read_report(top_run)
    port = read_report(port_run)
    pending = read_pending(pending_path)

    missing = [net for net in top["nets"] if net not in port["nets"]]
    missing += [net for net in port["nets"] if net not in top["nets"]]
    if missing:
        raise InputError(f"net {', '.join(sorted(set(missing)))} is not in both runs")
    nets = top["nets"]

    top_logs = {net: read_log(top_run, net) for net in nets}
    port_logs = {net: read_log(port_run, net) for net in nets}
    supply = supply_of(top["name"], top_logs)
    port_supply = supply_of(port["name"], port_logs)
    if abs(supply - port_supply) > 0.0005:
        raise InputError(f"the runs used {supply} V and {port_supply} V")
    limit = LIMIT_PCT / 100.0 * supply

    size = read_outline(port_run / "layout" / "final.def")
    instances = read_instances(top_run / "layout" / "final.def", port["top"], size)

    print(f"ir_sum: supply {supply * 1000:.1f} mV in both runs, limit {LIMIT_PCT:.1f}% = {limit * 1000:.2f} mV per rail")
    for level in (top, port):
        for note in level["notes"]:
            print(f"ir_sum: {level['name']} feed: {note}")

    rows = []
    failures = []
    for net in nets:

        # partition, relative to its own feed
        feed = port_logs[net]["supply"]
        points = read_voltages(port_run, net)
        worst = max(points, key=lambda point: drop(point["volts"], feed))
        port_drop = max(drop(worst["volts"], feed), port_logs[net]["worst"])
        print(f"ir_sum: {port['name']} {net} {port_drop * 1000:.2f} mV, worst at {worst['instance']} "
              f"({worst['x']:.3f}, {worst['y']:.3f}), log {port_logs[net]['worst'] * 1000:.2f} mV")

        # top, at each partition's supply pins
        feed = top_logs[net]["supply"]
        points = read_voltages(top_run, net)
        layers = None
        for name, box in sorted(instances.items()):
            pins = [point for point in points if point["instance"] == name]
            where = "pin"
            for point in pins:
                if not inside(point, box):
                    raise InputError(f"{top['name']} {net}: {name} pin point ({point['x']}, {point['y']}) "
                                     f"lies outside its outline")

            # without a row of the instance, the worst point over its outline on the feed layers stands in
            if not pins:
                if layers is None:
                    layers = feed_layers(port["notes"], net)
                    if not layers:
                        raise InputError(f"{port['name']}: the ir notes give no feed layer for {net}")
                pins = [point for point in points if point["layer"] in layers and inside(point, box)]
                where = "outline"
                print(f"ir_sum: {top['name']} {net}: no row of {name}, "
                      f"taking the worst point inside its outline on {', '.join(sorted(layers))}")
            if not pins:
                raise InputError(f"{top['name']} {net}: no point at or inside {name}")

            top_drop = max(drop(point["volts"], feed) for point in pins)
            total = top_drop + port_drop
            passed = total <= limit
            key = f"{top['name']}/ir/{net}"
            listed = not passed and key in pending
            if not passed and not listed:
                failures.append(f"{net} {name}")
            rows.append((net, name, where, top_drop, port_drop, total, passed, listed, key))

    print(f"{'rail':5} {'instance':10} {'at':7} {'top mV':>7} {'%':>5} {'part mV':>8} {'%':>5} "
          f"{'sum mV':>7} {'%':>5} {'limit mV':>8}  verdict")
    for net, name, where, top_drop, port_drop, total, passed, listed, key in rows:
        verdict = "PASS" if passed else f"FAIL, listed as {key}" if listed else "FAIL"
        figures = [(volts * 1000, 100.0 * volts / supply) for volts in (top_drop, port_drop, total)]
        print(f"{net:5} {name:10} {where:7} {figures[0][0]:7.2f} {figures[0][1]:5.2f} "
              f"{figures[1][0]:8.2f} {figures[1][1]:5.2f} {figures[2][0]:7.2f} {figures[2][1]:5.2f} "
              f"{limit * 1000:8.2f}  {verdict}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="summed static IR drop of the top and its partitions")
    parser.add_argument("--top", type=Path, default=Path("build/signoff/ohp_top"))
    parser.add_argument("--port", type=Path, default=Path("build/signoff/ohp_port"))
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    try:
        failures = summarize(arguments.top, arguments.port, arguments.pending)
    except InputError as error:
        print(f"ir_sum: FAIL, {error}")
        return 1
    print(f"ir_sum: {'FAIL' if failures else 'PASS'}, failed: {', '.join(failures)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
