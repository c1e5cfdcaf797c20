#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(\w+)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE_NAME = re.compile(r"^spare_\d+_(\d+|(\d+_\w+_)?tie)$")


class CheckError(Exception):
    pass


def def_instances(path):
    instances = []
    declared = None
    inside = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                if len(words) < 2 or not words[1].isdigit():
                    raise CheckError(f"{path}:{number}: cannot read the component count")
                declared = int(words[1])
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
                instances.append((words[1], words[2]))
    if declared is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if inside:
        raise CheckError(f"{path}: COMPONENTS section does not end")
    if len(instances) != declared:
        raise CheckError(f"{path}: {len(instances)} components read, {declared} declared")
    return instances


# a flat netlist as the router writes it: one module, one instance a statement
def netlist_instances(path):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S)
    skip = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    modules = 0
    instances = []
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] == "endmodule":
            words = words[1:]
        if not words:
            continue
        if words[0] == "module":
            modules += 1
        if words[0] in skip:
            continue
        if len(words) < 2 or not re.match(r"^[A-Za-z_]\w*$", words[0]):
            raise CheckError(f"{path}: cannot parse the statement '{' '.join(words)[:80]}'")
        instances.append((words[1].lstrip("\\"), words[0]))
    if modules != 1:
        raise CheckError(f"{path}: {modules} modules, expected one flat module")
    return instances


def classify(instances):
    counts = Counter()
    spares = Counter()
    other = Counter()
    for name, master in instances:
        match = STANDARD_CELL.match(master)
        if match:
            if match.group(2) not in FLAVOURS:
                raise CheckError(f"cell {master} has no known threshold flavour")
            if PHYSICAL_ONLY.match(master):
                counts["physical"] += 1
            else:
                counts[FLAVOURS[match.group(2)]] += 1
                if SPARE_NAME.match(name):
                    spares[FLAVOURS[match.group(2)]] += 1
        elif "ASAP7" in master:
            raise CheckError(f"cannot read the flavour of {master}")
        else:
            other[master] += 1
    return counts, spares, other


def shares(counts):
    cells = sum(counts[name] for name in FLAVOURS.values())
    if cells == 0:
        raise CheckError("no standard cells found")
    return cells, {name: 100.0 * counts[name] / cells for name in FLAVOURS.values()}


# the spare groups are mostly LVT, so the share must also hold without them,
# to keep them from hiding a growth of SLVT in the working cells
def describe(label, counts, spares, limit):
    cells, share = shares(counts)
    if spares:
        working, working_share = shares(counts - spares)
        passed = share["SLVT"] <= limit and working_share["SLVT"] <= limit
        spare_text = (f"{sum(spares.values())} spare cells among them ("
                      + ", ".join(f"{name} {spares[name]}" for name in FLAVOURS.values())
                      + f"), SLVT {working_share['SLVT']:.1f}% of the {working} others")
    else:
        passed = share["SLVT"] <= limit
        spare_text = "no spare cells"
    print(f"vt_mix: {label}: {cells} cells, LVT {share['LVT']:.1f}%, RVT {share['RVT']:.1f}%, "
          f"SLVT {share['SLVT']:.1f}% (at most {limit:g}%), {'pass' if passed else 'FAIL'}; {spare_text}; "
          f"{counts['physical']} taps, fill and decap cells left out")
    return passed


def main():
    parser = argparse.ArgumentParser(description="threshold flavour mix of a placed or routed level")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share, in percent")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=FILE",
                        help="a hardened block's DEF or netlist, counted once for each instance")
    args = parser.parse_args()

    try:
        read = def_instances if args.def_file else netlist_instances
        counts, spares, other = classify(read(args.def_file or args.netlist))
        passed = describe(f"{args.level} alone", counts, spares, args.limit)

        total = Counter(counts)
        total_spares = Counter(spares)
        for entry in args.block:
            if "=" not in entry:
                raise CheckError(f"--block {entry}: expected MASTER=FILE")
            name, path = entry.split("=", 1)
            copies = other.pop(name, 0)
            if copies == 0:
                raise CheckError(f"{args.level} has no instance of {name}")
            block_counts, block_spares, block_other = classify(read(path))
            passed &= describe(f"{name}", block_counts, block_spares, args.limit)
            for key, value in block_counts.items():
                total[key] += copies * value
            for key, value in block_spares.items():
                total_spares[key] += copies * value
            for key, value in block_other.items():
                other[key] += copies * value
        if args.block:
            passed &= describe(f"{args.level} with its blocks", total, total_spares, args.limit)
        if other:
            listed = ", ".join(f"{name} x{count}" for name, count in sorted(other.items()))
            print(f"vt_mix: not standard cells, left out: {listed}")
    except (CheckError, OSError) as error:
        print(f"vt_mix: FAIL: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
