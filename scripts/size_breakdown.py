#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB|INV)")
GENERATE = re.compile(r"^\w+\[\d+\]$")
SCAN_ENABLE_PIN = "SE"

# names that layout repair gives the cells it inserts
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|split|wire|max_length|max_cap)\d+$")
PORT_NAME = re.compile(r"^(port_buffer|input|output)\d+$")
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+|(\d+_\w+_)?tie)$")

CLASSES = ["flip-flops", "logic", "clock", "hold", "repair", "port", "scan enable", "spare"]
CLOCK_TREE = "clock trees"
SCAN_TREE = "scan enable tree"
SPARES = "spare cells"
SHARED = "shared by several units"
UNREACHED = "connected to no register"


class BreakdownError(Exception):
    pass


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    macros[macro] = {"block": False, "pins": {}, "size": None}
                elif macro and not pin and words[0] == "SIZE" and len(words) > 3 and words[2] == "BY":
                    macros[macro]["size"] = float(words[1]) * float(words[3].rstrip(";"))
                elif macro and words[0] == "CLASS":
                    macros[macro]["block"] = words[1:2] == ["BLOCK"]
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macros[macro]["pins"][pin] = {"direction": None, "clock": False}
                elif macro and pin and words[0] == "DIRECTION":
                    macros[macro]["pins"][pin]["direction"] = words[1]
                elif macro and pin and words[:2] == ["USE", "CLOCK"]:
                    macros[macro]["pins"][pin]["clock"] = True
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not macros:
        raise BreakdownError("no MACRO in the LEF files")
    return macros


def section(text, name, path):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    if not start:
        raise BreakdownError(f"{path}: no {name} section")
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        raise BreakdownError(f"{path}: {name} section does not end")
    return int(start.group(1)), text[start.end():end]


def read_def(path):
    with open(path) as stream:
        text = stream.read()

    declared, body = section(text, "COMPONENTS", path)
    components = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise BreakdownError(f"{path}: cannot parse the component '{' '.join(words)[:80]}'")
        components[words[1]] = words[2]
    if len(components) != declared:
        raise BreakdownError(f"{path}: {len(components)} components read, {declared} declared")

    declared, body = section(text, "PINS", path)
    ports = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or "DIRECTION" not in words:
            raise BreakdownError(f"{path}: cannot parse the pin '{' '.join(words)[:80]}'")
        ports[words[1]] = words[words.index("DIRECTION") + 1]
    if len(ports) != declared:
        raise BreakdownError(f"{path}: {len(ports)} pins read, {declared} declared")

    declared, body = section(text, "NETS", path)
    nets = []
    for statement in body.split(";"):
        head = statement.split("+", 1)[0]
        words = head.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise BreakdownError(f"{path}: cannot parse the net '{' '.join(words)[:80]}'")
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets.append((words[1], pairs))
    if len(nets) != declared:
        raise BreakdownError(f"{path}: {len(nets)} nets read, {declared} declared")
    return components, ports, nets


def unit_of(name, split=()):
    segments = name.replace("\\", "").split(".")
    register = re.sub(r"(\[\d+\])*(\$\w*)?$", "", segments.pop())
    if not segments:
        return None
    # a generate loop stands for all its copies, with the two instances below it
    if GENERATE.match(segments[0]):
        loop = re.sub(r"\[\d+\]$", "[*]", segments[0])
        unit = ".".join([loop] + [re.sub(r"\[\d+\]$", "[*]", s) for s in segments[1:3]])
    else:
        unit = segments[0]
    return f"{unit}: {register}" if unit in split else unit


class Level:
    def __init__(self, path, macros, name="level", split=()):
        self.name = name
        self.split = split
        self.components, self.ports, nets = read_def(path)
        self.macros = macros
        for name, master in self.components.items():
            if master not in macros:
                raise BreakdownError(f"{path}: no LEF for {master} of {name}")

        self.driver = {}
        self.sinks = {}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for net, pairs in nets:
            drivers, sinks = [], []
            for instance, pin in pairs:
                if instance == "PIN":
                    if pin not in self.ports:
                        raise BreakdownError(f"{path}: net {net} names the unknown pin {pin}")
                    (drivers if self.ports[pin] == "INPUT" else sinks).append(("PIN", pin))
                    continue
                if instance not in self.components:
                    raise BreakdownError(f"{path}: net {net} names the unknown instance {instance}")
                pins = macros[self.components[instance]]["pins"]
                if pin not in pins:
                    raise BreakdownError(f"{path}: {self.components[instance]} has no pin {pin}")
                direction = pins[pin]["direction"]
                if direction not in ("INPUT", "OUTPUT", "INOUT"):
                    raise BreakdownError(f"{path}: pin {pin} of {self.components[instance]} has no direction")
                if direction == "OUTPUT":
                    drivers.append((instance, pin))
                elif direction == "INPUT":
                    sinks.append((instance, pin))
            if len(drivers) > 1:
                raise BreakdownError(f"{path}: net {net} has {len(drivers)} drivers")
            if drivers:
                self.driver[net] = drivers[0]
                self.sinks[net] = sinks
                if drivers[0][0] != "PIN":
                    self.outputs[drivers[0][0]].append(net)
                for instance, pin in sinks:
                    if instance != "PIN":
                        self.inputs[instance].append((pin, net))

    def master(self, instance):
        return self.components[instance]

    def is_block(self, instance):
        return self.macros[self.master(instance)]["block"]

    def is_unit_cell(self, instance):
        master = self.master(instance)
        return bool(SEQUENTIAL.match(master) or CLOCK_GATE.match(master)) or self.is_block(instance)

    def is_clock_pin(self, instance, pin):
        if self.macros[self.master(instance)]["pins"][pin]["clock"]:
            return True
        return self.is_block(instance) and re.search(r"(^|_)clk$", pin) is not None

    def tree(self, is_leaf_pin):
        # buffers whose every load is a leaf pin or another buffer of the tree
        members = set()
        changed = True
        while changed:
            changed = False
            for instance, nets in self.outputs.items():
                if instance in members or not BUFFER.match(self.master(instance)):
                    continue
                loads = [sink for net in nets for sink in self.sinks[net]]
                if loads and all(sink[0] != "PIN" and (sink[0] in members or is_leaf_pin(*sink))
                                 for sink in loads):
                    members.add(instance)
                    changed = True
        return members

    def attribute(self):
        cells = [name for name, master in self.components.items()
                 if not PHYSICAL.match(master) and not self.is_block(name)]
        unit = {name: SPARES for name in cells if SPARE_NAME.match(name)}
        clock = self.tree(self.is_clock_pin)
        scan = self.tree(lambda instance, pin: pin == SCAN_ENABLE_PIN and self.is_unit_cell(instance)
                         and instance not in unit)
        for name in clock:
            unit[name] = CLOCK_TREE
        for name in scan:
            unit[name] = SCAN_TREE
        for name in self.components:
            if self.is_unit_cell(name) and name not in unit:
                unit[name] = unit_of(name, self.split) or f"{self.name} itself"

        # each other cell goes with the nearest unit that it feeds
        labels = {}
        frontier = defaultdict(set)
        for name, label in unit.items():
            if label in (CLOCK_TREE, SCAN_TREE, SPARES):
                continue
            for pin, net in self.inputs[name]:
                if self.is_clock_pin(name, pin) or pin == SCAN_ENABLE_PIN:
                    continue
                source = self.driver[net][0]
                if source != "PIN" and source not in unit:
                    frontier[source].add(label)
        while frontier:
            following = defaultdict(set)
            for name, found in frontier.items():
                labels[name] = found
            for name, found in frontier.items():
                for _, net in self.inputs[name]:
                    source = self.driver[net][0]
                    if source != "PIN" and source not in unit and source not in labels:
                        following[source] |= found
            frontier = following

        # what feeds no unit goes with the nearest cell that drives it, to the pins
        upstream = {}
        frontier = defaultdict(set)
        sources = dict(unit)
        for name, found in labels.items():
            sources[name] = next(iter(found)) if len(found) == 1 else SHARED
        for name, label in sources.items():
            if label in (CLOCK_TREE, SCAN_TREE, SPARES):
                continue
            for net in self.outputs[name]:
                for sink, _ in self.sinks[net]:
                    if sink != "PIN" and sink not in unit and sink not in labels:
                        frontier[sink].add(label)
        while frontier:
            following = defaultdict(set)
            for name, found in frontier.items():
                upstream[name] = found
            for name, found in frontier.items():
                for net in self.outputs[name]:
                    for sink, _ in self.sinks[net]:
                        if sink != "PIN" and sink not in unit and sink not in labels and sink not in upstream:
                            following[sink] |= found
            frontier = following

        for name in cells:
            if name in unit:
                continue
            if name in labels:
                found = labels[name]
                unit[name] = next(iter(found)) if len(found) == 1 else SHARED
            elif name in upstream:
                found = upstream[name]
                label = next(iter(found)) if len(found) == 1 else SHARED
                unit[name] = label if label == SHARED else label + ", to the pins"
            else:
                unit[name] = UNREACHED
        return cells, unit, clock, scan

    def cell_class(self, name, clock, scan):
        master = self.master(name)
        bare = name.replace("\\", "")
        if SPARE_NAME.match(bare):
            return "spare"
        if SEQUENTIAL.match(master):
            return "flip-flops"
        if CLOCK_GATE.match(master) or name in clock:
            return "clock"
        if name in scan:
            return "scan enable"
        if HOLD_NAME.match(bare):
            return "hold"
        if PORT_NAME.match(bare):
            return "port"
        if REPAIR_NAME.match(bare):
            return "repair"
        return "logic"

    def breakdown(self):
        cells, unit, clock, scan = self.attribute()
        table = defaultdict(Counter)
        for name in cells:
            table[unit[name]][self.cell_class(name, clock, scan)] += 1
        physical = Counter()
        for name, master in self.components.items():
            if PHYSICAL.match(master):
                physical[re.match(r"^[A-Z]+", master).group(0)] += 1
        blocks = Counter(master for name, master in self.components.items() if self.is_block(name))
        return table, physical, blocks

    def spare_cost(self):
        cells = [name for name, master in self.components.items()
                 if not PHYSICAL.match(master) and not self.is_block(name)]
        spares = [name for name in cells if SPARE_NAME.match(name)]
        unsized = sorted({self.master(name) for name in cells if self.macros[self.master(name)]["size"] is None})
        if unsized:
            raise BreakdownError(f"{self.name}: no SIZE in the LEF for {unsized[0]}, so the spares' area is unknown")
        area = lambda names: sum(self.macros[self.master(name)]["size"] for name in names)
        return Counter({"groups": len({SPARE_NAME.match(name).group(1) for name in spares}), "cells": len(spares),
                        "area": area(spares), "all cells": len(cells), "all area": area(cells)})


def describe_spares(label, cost):
    if cost["cells"] == 0:
        print(f"size_breakdown: {label}: no spare cells")
        return
    print(f"size_breakdown: {label}: spares {cost['cells']:,} cells in {cost['groups']:,} groups, "
          f"{cost['area']:,.1f} um2, {100.0 * cost['cells'] / cost['all cells']:.2f}% of the "
          f"{cost['all cells']:,} cells and {100.0 * cost['area'] / cost['all area']:.2f}% of their "
          f"{cost['all area']:,.1f} um2")


def row_order(table):
    special = [SHARED, UNREACHED, CLOCK_TREE, SCAN_TREE, SPARES]
    units = sorted(key for key in table if key not in special)
    return units + [key for key in special if key in table]


def print_rule_table(header, rows):
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(cell.ljust(w) if i == 0 else cell.rjust(w)
                                  for i, (cell, w) in enumerate(zip(cells, widths))).rstrip()
    print(rule)
    print(line(header))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)


def print_table(level, table):
    rows = []
    totals = Counter()
    for key in row_order(table):
        counts = table[key]
        totals.update(counts)
        rows.append([key] + [f"{counts[c]:,}" for c in CLASSES] + [f"{sum(counts.values()):,}"])
    rows.append([f"{level}, all"] + [f"{totals[c]:,}" for c in CLASSES] + [f"{sum(totals.values()):,}"])
    print_rule_table(["unit"] + CLASSES + ["total"], rows)
    return sum(totals.values())


def main():
    parser = argparse.ArgumentParser(description="cells of a routed level by RTL unit and cell class")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="a hardened block's DEF, counted once for each instance")
    parser.add_argument("--split", action="append", default=[], metavar="UNIT",
                        help="a unit whose rows are given for each register name")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        level = Level(args.def_file, macros, args.level, args.split)
        table, physical, blocks = level.breakdown()
        for unit in args.split:
            if not any(key.startswith(unit + ": ") for key in table):
                raise BreakdownError(f"{args.level} has no unit {unit}")
        cells = print_table(args.level, table)
        listed = ", ".join(f"{name} {count:,}" for name, count in sorted(physical.items()))
        print(f"size_breakdown: {args.level}: {cells:,} cells; left out: {listed or 'none'}; "
              f"blocks: {', '.join(f'{n} x{c}' for n, c in sorted(blocks.items())) or 'none'}")
        cost = level.spare_cost()
        describe_spares(args.level, cost)

        everything = cells
        whole = Counter(cost)
        for entry in args.block:
            if "=" not in entry:
                raise BreakdownError(f"--block {entry}: expected MASTER=DEF")
            name, path = entry.split("=", 1)
            if blocks.get(name, 0) == 0:
                raise BreakdownError(f"{args.level} has no instance of {name}")
            block = Level(path, macros, name)
            block_table, _, _ = block.breakdown()
            block_cells = sum(sum(counts.values()) for counts in block_table.values())
            everything += blocks[name] * block_cells
            print(f"size_breakdown: {name}: {block_cells:,} cells a copy, {blocks[name]} copies")
            block_cost = block.spare_cost()
            describe_spares(f"{name}, one copy", block_cost)
            for key, value in block_cost.items():
                whole[key] += blocks[name] * value
        if args.block:
            print(f"size_breakdown: {args.level} with its blocks: {everything:,} cells")
            describe_spares(f"{args.level} with its blocks", whole)
    except (BreakdownError, OSError) as error:
        print(f"size_breakdown: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
