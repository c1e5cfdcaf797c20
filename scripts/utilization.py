#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from pending_items import PendingError, read_pending


SPARE_NAME = re.compile(r"^spare_\d+_(\d+|(\d+_\w+_)?tie)$")


class CheckError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        kind = name = None
        properties = False
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] in ("MACRO", "SITE") and len(words) >= 2 and kind is None:
                    kind, name = words[0], words[1]
                    record = {"size": None, "class": None}
                    (masters if kind == "MACRO" else sites)[name] = record
                elif kind and words[:2] == ["END", name]:
                    kind = name = None
                elif kind and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
                    record["size"] = (float(words[1]), float(words[3]))
                elif kind == "MACRO" and words[0] == "CLASS" and record["class"] is None:
                    record["class"] = " ".join(word for word in words[1:] if word != ";")
    for name, record in list(masters.items()) + list(sites.items()):
        if record["size"] is None:
            raise CheckError(f"LEF {name} has no SIZE")
    if not masters or not sites:
        raise CheckError("the LEFs give no macro or no site")
    return masters, sites


def read_def(path):
    design = {"units": None, "rows": [], "components": []}
    declared = None
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if section is None and words[0] == "UNITS":
                design["units"] = int(words[3])
            elif section is None and words[0] == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy
                if len(words) < 13 or words[6] != "DO" or words[8] != "BY":
                    raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
                design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                       "nx": int(words[7]), "ny": int(words[9]),
                                       "sx": int(words[11]), "sy": int(words[12])})
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                section = "components"
            elif words[:2] == ["END", "COMPONENTS"]:
                section = None
            elif section == "components" and words[0] == "-":
                if len(words) < 3:
                    raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
                design["components"].append((words[1], words[2]))
    if design["units"] is None:
        raise CheckError(f"{path}: no UNITS")
    if not design["rows"]:
        raise CheckError(f"{path}: no ROW")
    if declared is None or len(design["components"]) != declared:
        raise CheckError(f"{path}: {len(design['components'])} components read, {declared} declared")
    return design


def kind_of(name, master):
    if (master["class"] or "").startswith(("BLOCK", "RING", "PAD")):
        return "macro"
    if master["class"] == "CORE WELLTAP" or name.startswith("TAPCELL"):
        return "tap"
    if (master["class"] or "").startswith("CORE SPACER") or re.match(r"^(FILLER|DECAP)", name):
        return "fill"
    return "cell"


def core_box(design, sites):
    units = design["units"]
    boxes = []
    for row in design["rows"]:
        if row["site"] not in sites:
            raise CheckError(f"row site {row['site']} is in no LEF")
        width, height = (round(value * units) for value in sites[row["site"]]["size"])
        step_x = row["sx"] or width
        step_y = row["sy"] or height
        boxes.append((row["x"], row["y"], row["x"] + (row["nx"] - 1) * step_x + width,
                      row["y"] + (row["ny"] - 1) * step_y + height))
    box = (min(b[0] for b in boxes), min(b[1] for b in boxes),
           max(b[2] for b in boxes), max(b[3] for b in boxes))
    return box, (box[2] - box[0]) * (box[3] - box[1]) / units ** 2


def utilization(path, masters, sites):
    design = read_def(path)
    area = defaultdict(float)
    for instance, name in design["components"]:
        if name not in masters:
            raise CheckError(f"{path}: master {name} is in no LEF")
        width, height = masters[name]["size"]
        kind = kind_of(name, masters[name])
        area[kind] += width * height
        if kind == "cell" and SPARE_NAME.match(instance):
            area["spare"] += width * height
    box, core = core_box(design, sites)
    used = area["cell"] + area["tap"] + area["macro"]
    return 100.0 * used / core, core, area


def main():
    parser = argparse.ArgumentParser(description="utilization of a level: cells, taps and macros over the core")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
    parser.add_argument("--placed", help="DEF after placement")
    parser.add_argument("--routed", help="DEF after routing")
    parser.add_argument("--target", type=float, required=True, help="floorplan utilization, in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="in points")
    parser.add_argument("--settings", help="the flow's settings.txt, whose CORE_UTIL_TARGET must be the target")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    args = parser.parse_args()

    try:
        pending = read_pending(Path(args.pending), f"check_utilization/{args.level}/")
        masters, sites = read_lefs(args.lef)
        if args.settings:
            with open(args.settings) as stream:
                found = re.search(r"^CORE_UTIL_TARGET = (\S+)$", stream.read(), re.M)
            if not found:
                raise CheckError(f"{args.settings} gives no CORE_UTIL_TARGET")
            if float(found.group(1)) != args.target:
                raise CheckError(f"the floorplan was built for {found.group(1)}%, not {args.target:g}%")

        value, core, area = utilization(args.floorplan, masters, sites)
        met = abs(value - args.target) <= args.tolerance
        item = f"check_utilization/{args.level}/floorplan"
        # a miss listed in signoff/pending stays open and is printed, and a
        # listed item that is met fails
        if met:
            verdict = "pass" if item not in pending else f"FAIL, but {item} is listed as open"
        else:
            verdict = f"OPEN ({item}: {pending[item]})" if item in pending else "FAIL"
        passed = (met and item not in pending) or (not met and item in pending)
        print(f"utilization: {args.level} floorplan {value:.2f}% of {core:.1f} um2 "
              f"(cells {area['cell']:.1f}, taps {area['tap']:.1f}, macros {area['macro']:.1f} um2), "
              f"target {args.target:g}% within {args.tolerance:g} point: {verdict}")
        for stage, path in (("placed", args.placed), ("routed", args.routed)):
            if path is None:
                print(f"utilization: {args.level} {stage}: not measured, no DEF given")
                continue
            value, stage_core, area = utilization(path, masters, sites)
            if abs(stage_core - core) > 1e-6:
                raise CheckError(f"the {stage} core ({stage_core:.1f} um2) is not the floorplan's ({core:.1f} um2)")
            print(f"utilization: {args.level} {stage} {value:.2f}% (cells {area['cell']:.1f}, of them spares "
                  f"{area['spare']:.1f}, taps {area['tap']:.1f}, macros {area['macro']:.1f}, "
                  f"fill and decap {area['fill']:.1f} um2)")
    except (CheckError, PendingError, OSError, ValueError, IndexError) as error:
        print(f"utilization: FAIL: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
