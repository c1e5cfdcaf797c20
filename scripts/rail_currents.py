#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class CheckError(Exception):
    pass


def database_units(path):
    try:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)\s*;", line)
                if match:
                    return int(match.group(1))
                if line.startswith("COMPONENTS"):
                    break
    except OSError as error:
        raise CheckError(f"no layout ({error.strerror}: {path})")
    raise CheckError(f"{path} gives no UNITS DISTANCE MICRONS")


# the feed points and the supply that the drop check gave the solver, from
# the script that it wrote for the net
def feed_points(path, units):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"no drop script ({error.strerror}: {path})")
    volts = re.search(r'^set ::so::volts "([^"]+)"$', text, re.M)
    sources = re.search(r"^set ::so::sources \[list ?(.*)\]$", text, re.M)
    if not volts or not sources:
        raise CheckError(f"{path} gives no supply or no feed points")
    boxes = []
    for layer, *corners in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                                      sources.group(1)):
        x0, y0, x1, y1 = (int(value) / units for value in corners)
        boxes.append((layer, x0, y0, x1, y1))
    if not boxes:
        raise CheckError(f"cannot read the feed points of {path}")
    return float(volts.group(1)), boxes


class Feeds:
    def __init__(self, boxes):
        self.boxes = boxes
        self.buckets = {}
        for index, (layer, x0, y0, x1, y1) in enumerate(boxes):
            for x in range(math.floor(x0), math.floor(x1) + 1):
                for y in range(math.floor(y0), math.floor(y1) + 1):
                    self.buckets.setdefault((layer, x, y), []).append(index)

    def find(self, layer, x, y):
        for index in self.buckets.get((layer, math.floor(x), math.floor(y)), ()):
            _, x0, y0, x1, y1 = self.boxes[index]
            if x0 - 1e-4 <= x <= x1 + 1e-4 and y0 - 1e-4 <= y <= y1 + 1e-4:
                return index
        return None


# current into the grid at each feed point: the sum over the segments that
# leave its box, since the nodes inside the box are all held at the supply
def read_currents(path, feeds):
    fed = [0.0] * len(feeds.boxes)
    nodes = [0] * len(feeds.boxes)
    largest = None
    segments = 0
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise CheckError(f"no currents ({error.strerror}: {path})")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != COLUMNS:
            raise CheckError(f"{path}: unexpected columns {header}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError
                ends = [(row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))]
                current = float(row[6])
                if not math.isfinite(current) or current < 0:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read {','.join(row)!r}")
            segments += 1
            if largest is None or current > largest[0]:
                largest = (current, ends)
            inside = [feeds.find(*end) for end in ends]
            for index in inside:
                if index is not None:
                    nodes[index] += 1
            if (inside[0] is None) != (inside[1] is None):
                fed[inside[0] if inside[0] is not None else inside[1]] += current
    if not segments:
        raise CheckError(f"{path} holds no segment")
    empty = [index for index, count in enumerate(nodes) if not count]
    if empty:
        layer, x0, y0, x1, y1 = feeds.boxes[empty[0]]
        raise CheckError(f"{path}: {len(empty)} feed points hold no node of the grid, the first "
                         f"{layer} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
    return fed, largest, segments


def power_of(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise CheckError(f"no report ({error.strerror}: {path})")
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON ({error})")
    value = (report.get("figures") or {}).get("power_mw")
    if isinstance(value, dict):
        value = value.get("value")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or value <= 0:
        raise CheckError(f"{path} has no power_mw")
    return report.get("top"), float(value)


def main():
    parser = argparse.ArgumentParser(description="each rail's current at its feed points and in its grid, "
                                                 "from a sign-off run's drop check")
    parser.add_argument("run", help="the sign-off run's folder, with report.json, ir/ and layout/")
    parser.add_argument("--net", action="append", default=[], help="default VDD and VSS")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="percent between the feed points' sum and the power over the supply")
    args = parser.parse_args()

    run = Path(args.run)
    try:
        level, power = power_of(run / "report.json")
        units = database_units(run / "layout" / "final.def")
        for net in args.net or ["VDD", "VSS"]:
            volts, boxes = feed_points(run / "ir" / f"{net}.tcl", units)
            fed, largest, segments = read_currents(run / "ir" / f"{net}.current.csv", Feeds(boxes))
            total = sum(fed) * 1e3
            expected = power / volts
            if abs(total - expected) > args.tolerance / 100 * expected:
                raise CheckError(f"{net}: the feed points carry {total:.2f} mA, but {power:.2f} mW at "
                                 f"{volts:g} V is {expected:.2f} mA")
            top = max(range(len(fed)), key=lambda index: fed[index])
            layer, x0, y0, x1, y1 = boxes[top]
            current, ends = largest
            print(f"rail_currents: {level} {net}: {total:.1f} mA at {volts:g} V ({power:.2f} mW), "
                  f"{len(boxes)} feed points, mean {total / len(boxes):.2f} mA, largest {fed[top] * 1e3:.2f} mA "
                  f"at {layer} ({(x0 + x1) / 2:g}, {(y0 + y1) / 2:g})")
            print(f"rail_currents: {level} {net}: largest segment {current * 1e3:.2f} mA of {segments}, "
                  + " to ".join(f"{end[0]} ({end[1]:g}, {end[2]:g})" for end in ends))
    except CheckError as error:
        print(f"rail_currents: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
