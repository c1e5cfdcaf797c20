#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict

from size_breakdown import CLASSES, PHYSICAL, BreakdownError, Level, print_rule_table, read_lef

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SUFFIX = {name: suffix for suffix, name in FLAVOURS.items()}
STANDARD_CELL = re.compile(r"^(\w+_ASAP7_75t_)(\w+)$")
UNITS = {"1pW": 1e-6, "10pW": 1e-5, "100pW": 1e-4, "1nW": 1e-3, "10nW": 1e-2, "100nW": 1e-1,
         "1uW": 1.0, "1mW": 1e3, "1W": 1e6}
PHYSICAL_ROW = "fill, decap, taps"


class LeakageError(Exception):
    pass


def flavour_of(master):
    match = STANDARD_CELL.match(master)
    if not match or match.group(2) not in FLAVOURS:
        raise LeakageError(f"cannot read the threshold flavour of {master}")
    return FLAVOURS[match.group(2)]


def as_flavour(master, flavour):
    match = STANDARD_CELL.match(master)
    return match.group(1) + SUFFIX[flavour]


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?\s*;', text)
    if not unit or unit.group(1) not in UNITS:
        raise LeakageError(f"{path}: no leakage_power_unit that can be read")
    scale = UNITS[unit.group(1)]

    starts = [(match.start(), match.group(1))
              for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M)]
    if not starts:
        raise LeakageError(f"{path}: no cell")
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        total = re.search(r"\bcell_leakage_power\s*:\s*([-\d.eE+]+)\s*;", body)
        if total:
            cells[name] = float(total.group(1)) * scale
            continue

        # no total: the group without a state, else the mean of the states, each weighted alike
        states = defaultdict(list)
        fixed = defaultdict(float)
        groups = re.findall(r"\bleakage_power\s*\(\s*\)\s*\{(.*?)\}", body, re.S)
        if not groups:
            raise LeakageError(f"{path}: {name} has no leakage")
        for group in groups:
            value = re.search(r"\bvalue\s*:\s*([-\d.eE+]+)\s*;", group)
            if not value:
                raise LeakageError(f"{path}: a leakage group of {name} has no value")
            when = re.search(r'\bwhen\s*:\s*"([^"]*)"', group)
            supply = re.search(r"\brelated_pg_pin\s*:\s*(\w+)", group)
            supply = supply.group(1) if supply else ""
            if when:
                states[supply].append(float(value.group(1)))
            else:
                fixed[supply] += float(value.group(1))
        for supply, values in states.items():
            if supply not in fixed:
                fixed[supply] = sum(values) / len(values)
        cells[name] = sum(fixed.values()) * scale
    return cells


def read_corners(entries):
    corners = {}
    for entry in entries:
        if "=" not in entry:
            raise LeakageError(f"--liberty {entry}: expected CORNER=FILE")
        corner, path = entry.split("=", 1)
        cells = corners.setdefault(corner, {})
        for name, value in read_liberty(path).items():
            if name in cells and cells[name] != value:
                raise LeakageError(f"{path}: {name} is defined again with another leakage")
            cells[name] = value
    if not corners:
        raise LeakageError("no Liberty given")
    return corners


def cell_list(level):
    cells, unit, clock, scan = level.attribute()
    listed = [(level.cell_class(name, clock, scan), level.master(name)) for name in cells]
    listed += [(PHYSICAL_ROW, master) for master in level.components.values() if PHYSICAL.match(master)]
    return listed


def leakage(listed, library, flavour=None):
    total = Counter()
    by_flavour = Counter()
    missing = Counter()
    for cell_class, master in listed:
        name = as_flavour(master, flavour) if flavour else master
        if name in library:
            total[cell_class] += library[name]
            if cell_class != PHYSICAL_ROW:
                by_flavour[flavour_of(name)] += library[name]
        elif cell_class == PHYSICAL_ROW:
            missing[master] += 1
        else:
            raise LeakageError(f"no Liberty for {name}")
    return total, by_flavour, missing


def print_shares(label, listed):
    counts = defaultdict(Counter)
    for cell_class, master in listed:
        counts[cell_class][flavour_of(master)] += 1
    rows = []
    functional = Counter()
    for cell_class in CLASSES + [PHYSICAL_ROW]:
        if cell_class not in counts:
            continue
        found = counts[cell_class]
        if cell_class != PHYSICAL_ROW:
            functional.update(found)
        cells = sum(found.values())
        rows.append([cell_class, f"{cells:,}"] +
                    [f"{100.0 * found[name] / cells:.1f}%" for name in FLAVOURS.values()])
    cells = sum(functional.values())
    if cells == 0:
        raise LeakageError(f"{label}: no standard cells")
    rows.append([f"{label}, without fill", f"{cells:,}"] +
                [f"{100.0 * functional[name] / cells:.1f}%" for name in FLAVOURS.values()])
    print_rule_table(["class", "cells", "LVT", "RVT", "SLVT"], rows)
    return functional


def main():
    parser = argparse.ArgumentParser(description="threshold flavours and leakage of a routed level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="a hardened block's DEF, counted once for each instance")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share, in percent")
    args = parser.parse_args()

    try:
        corners = read_corners(args.liberty)
        macros = read_lef(args.lef)
        level = Level(args.def_file, macros, args.level)
        parts = [(args.level, 1, cell_list(level))]
        copies = Counter(master for name, master in level.components.items() if level.is_block(name))
        for entry in args.block:
            if "=" not in entry:
                raise LeakageError(f"--block {entry}: expected MASTER=DEF")
            name, path = entry.split("=", 1)
            if copies[name] == 0:
                raise LeakageError(f"{args.level} has no instance of {name}")
            parts.append((name, copies[name], cell_list(Level(path, macros, name))))

        passed = True
        everything = Counter()
        for label, count, listed in parts:
            functional = print_shares(label, listed)
            for key, value in functional.items():
                everything[key] += count * value
            share = 100.0 * functional["SLVT"] / sum(functional.values())
            verdict = "pass" if share <= args.limit else "FAIL"
            passed &= verdict == "pass"
            print(f"vt_leakage: {label}: SLVT {share:.1f}% of {sum(functional.values()):,} cells "
                  f"(at most {args.limit:g}%), {verdict}")
        if args.block:
            cells = sum(everything.values())
            share = 100.0 * everything["SLVT"] / cells
            verdict = "pass" if share <= args.limit else "FAIL"
            passed &= verdict == "pass"
            print(f"vt_leakage: {args.level} with its blocks: {cells:,} cells, "
                  + ", ".join(f"{name} {100.0 * everything[name] / cells:.1f}%" for name in FLAVOURS.values())
                  + f", SLVT at most {args.limit:g}%: {verdict}")

        variants = [("build", None)] + [(f"all {name}", name) for name in FLAVOURS.values()]
        for corner, library in corners.items():
            by_class = {variant: Counter() for variant, _ in variants}
            by_level = {variant: Counter() for variant, _ in variants}
            left_out = Counter()
            built = Counter()
            for label, count, listed in parts:
                for variant, flavour in variants:
                    total, by_flavour, missing = leakage(listed, library, flavour)
                    if flavour is None:
                        left_out.update({key: count * value for key, value in missing.items()})
                        built.update({key: count * value for key, value in by_flavour.items()})
                    for key, value in total.items():
                        if key != PHYSICAL_ROW:
                            by_class[variant][key] += count * value
                            by_level[variant][label] += value

            print(f"vt_leakage: leakage at {corner} in uW, fill, decap and taps left out")
            header = ["cells"] + [variant for variant, _ in variants]
            rows = []
            for cell_class in CLASSES:
                if any(by_class[variant][cell_class] for variant, _ in variants):
                    rows.append([cell_class] + [f"{by_class[variant][cell_class]:,.1f}" for variant, _ in variants])
            whole = f"{args.level} with its blocks" if args.block else args.level
            rows.append([whole] + [f"{sum(by_class[variant].values()):,.1f}" for variant, _ in variants])
            print_rule_table(header, rows)
            for label, count, _ in parts:
                print(f"vt_leakage: {corner}: {label}, one copy: "
                      + ", ".join(f"{variant} {by_level[variant][label]:,.1f} uW" for variant, _ in variants))
            share = sum(built.values())
            print(f"vt_leakage: {corner}: the build's leakage by flavour: "
                  + ", ".join(f"{name} {built[name]:,.1f} uW ({100.0 * built[name] / share:.1f}%)"
                              for name in FLAVOURS.values()))
            if left_out:
                listed = ", ".join(f"{name} x{count:,}" for name, count in sorted(left_out.items()))
                print(f"vt_leakage: {corner}: no Liberty, so no leakage counted: {listed}")
    except (LeakageError, BreakdownError, OSError) as error:
        print(f"vt_leakage: FAIL: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
