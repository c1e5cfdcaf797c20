#!/usr/bin/env python3
import argparse
import math
import re
from pathlib import Path

from pending_items import PendingError, read_pending
import sys
from collections import Counter, defaultdict

# targets of the plan, section "Floorplan", and of the design review
TARGETS = {
    "link_group": {
        "utilization_pct": 62.0,
        "utilization_tolerance": 1.0,
        "placed_utilization_max": 75.0,
        "sram_pair_channel": 12.0,
        "halo": 2.0,
        "die_area_max": 18200.0,
        "max_routing_layer": "M6",
        "supply_layers": {"M1", "M2", "M5", "M6"},
        "chains": 4,
        "spare_share_max": 2.0,
    },
    "lsync_top": {
        "strip_utilization_pct": 50.0,
        "utilization_tolerance": 2.0,
        "placed_strip_utilization_max": 75.0,
        "partition_west": 4.0,
        "partition_channel": 8.0,
        "channel_max": 10.0,
        "grid_tolerance": 0.2,
        "die_area_max": 142200.0,
        "max_routing_layer": "M7",
        "supply_layers": {"M1", "M2", "M5", "M6", "M7", "M8", "M9"},
        "chains": 6,
        "spare_share_max": 2.0,
    },
}

# pin sides and layers, by port name, first match wins
PIN_RULES = {
    "link_group": [
        (r"lnk_", "west", {"M4", "M6"}),
        (r"(rd_|err_|sts_|rel_|msk_|bx_|core_reset|ring_reset|core_busy|core_clk|ring_clk)",
         "east", {"M4", "M6"}),
        (r"(ring_in_|scan_in|scan_en)", "north", {"M5"}),
        (r"(ring_out_|scan_out)", "south", {"M5"}),
    ],
    "lsync_top": [
        (r"lnk_", "west", {"M4", "M6"}),
        (r"(out_|core_clk|ring_clk)", "east", {"M4", "M6"}),
        (r"(orb_reset|core_rst_n|ring_rst_n|ring_|scan_)", "north", {"M5"}),
    ],
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
SPARE_NAME = re.compile(r"^spare_(\d+)_(?:(\d+)|(?:(\d+)_(\w+)_)?tie)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class CheckError(Exception):
    pass


class Report:
    def __init__(self, pending=None):
        self.failures = []
        self.pending = pending or {}
        self.open = []

    def check(self, condition, message, item=None):
        # a miss listed in signoff/pending stays open and is printed, but
        # does not fail; a listed item that passes must leave the list
        if item is not None and item in self.pending:
            if condition:
                self.failures.append(f"{item} is listed in signoff/pending but passes: {message}")
            else:
                self.open.append(f"{message} ({item}: {self.pending[item]})")
            return condition
        if not condition:
            self.failures.append(message)
        return condition

    def note(self, message):
        print(f"check_floorplan: {message}")



def read_settings(path):
    settings = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            match = re.match(r"^([A-Z0-9_]+) = (.*)$", line.rstrip("\n"))
            if not match:
                raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        properties = False
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO" and len(words) >= 2:
                    name = words[1]
                    masters[name] = {"size": None, "class": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    masters[name]["size"] = (float(words[1]), float(words[3].rstrip(";")))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    masters[name]["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    for name, master in masters.items():
        if master["size"] is None:
            raise CheckError(f"LEF macro {name} has no SIZE")
    return masters


def statements(tokens):
    """Split a token list into statements: those ending in ';' and END lines."""
    statement = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "END" and not statement and index < len(tokens):
            yield ["END", tokens[index]]
            index += 1
        elif token == ";":
            yield statement
            statement = []
        elif token.endswith(";") and not token.startswith("\\"):
            statement.append(token[:-1])
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise CheckError("DEF ends inside a statement")


def read_def(path):
    with open(path) as stream:
        text = re.sub(r"(^|\s)#[^\n]*", " ", stream.read())
    tokens = text.split()
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "special_layers": set(), "signal_layers": set()}
    section = None
    section_names = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "PROPERTYDEFINITIONS",
                     "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS",
                     "GCELLGRID"}
    for statement in statements(tokens):
        if not statement:
            continue
        head = statement[0]
        if section is None:
            if head in section_names:
                section = head
            elif head == "END" and len(statement) > 1 and statement[1] in section_names:
                raise CheckError(f"DEF: END {statement[1]} outside its section")
            elif head == "UNITS":
                design["units"] = int(statement[3])
            elif head == "DIEAREA":
                numbers = [int(value) for value in statement if re.fullmatch(r"-?\d+", value)]
                if len(numbers) != 4:
                    raise CheckError("DEF: DIEAREA is not a rectangle")
                design["die"] = numbers
            elif head == "ROW":
                design["rows"].append(parse_row(statement))
            elif head in {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID"}:
                pass
            elif head == "END" and statement[1:] == ["DESIGN"]:
                pass
            else:
                raise CheckError(f"DEF: cannot parse statement '{' '.join(statement[:6])}'")
            continue
        if head == "END" and len(statement) > 1 and statement[1] == section:
            section = None
            continue
        if head != "-":
            raise CheckError(f"DEF: cannot parse '{' '.join(statement[:6])}' in {section}")
        if section == "COMPONENTS":
            name, component = parse_component(statement)
            design["components"][name] = component
        elif section == "PINS":
            name, pin = parse_pin(statement)
            design["pins"][name] = pin
        elif section == "NETS":
            name, net = parse_net(statement, design["signal_layers"])
            design["nets"][name] = net
        elif section == "SPECIALNETS":
            parse_special(statement, design["special_layers"])
    if section is not None:
        raise CheckError(f"DEF: section {section} has no END")
    for key in ("units", "die"):
        if design[key] is None:
            raise CheckError(f"DEF: no {key.upper()}")
    if not design["components"] or not design["rows"] or not design["pins"] or not design["nets"]:
        raise CheckError("DEF: COMPONENTS, ROW, PINS or NETS missing")
    return design


def parse_row(statement):
    # ROW name site x y orient DO n BY 1 STEP sx 0
    try:
        x, y = int(statement[3]), int(statement[4])
        count = int(statement[statement.index("DO") + 1])
        step = int(statement[statement.index("STEP") + 1])
    except (ValueError, IndexError):
        raise CheckError(f"DEF: cannot parse row '{' '.join(statement)}'")
    return {"name": statement[1], "x1": x, "y": y, "x2": x + count * step}


def parse_component(statement):
    name, master = statement[1], statement[2]
    component = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None}
    index = 3
    while index < len(statement):
        word = statement[index]
        if word == "+" and index + 1 < len(statement):
            key = statement[index + 1]
            if key in {"PLACED", "FIXED", "COVER"}:
                if statement[index + 2] != "(" or statement[index + 5] != ")":
                    raise CheckError(f"DEF: cannot parse the place of {name}")
                component.update(status=key, x=int(statement[index + 3]), y=int(statement[index + 4]),
                                 orient=statement[index + 6])
                index += 7
                continue
            if key == "UNPLACED":
                index += 2
                continue
            if key in {"SOURCE", "WEIGHT", "REGION", "HALO", "EEQMASTER", "ROUTEHALO", "PROPERTY"}:
                index += 2
                while index < len(statement) and statement[index] != "+":
                    index += 1
                continue
            raise CheckError(f"DEF: unknown component field {key} of {name}")
        raise CheckError(f"DEF: cannot parse component {name} at '{word}'")
    return name, component


def parse_pin(statement):
    name = statement[1]
    pin = {"net": None, "direction": None, "layer": None, "box": None, "x": None, "y": None,
           "orient": None, "status": None, "use": None}
    index = 2
    while index < len(statement):
        if statement[index] != "+":
            raise CheckError(f"DEF: cannot parse pin {name} at '{statement[index]}'")
        key = statement[index + 1]
        if key == "NET":
            pin["net"] = statement[index + 2]
            index += 3
        elif key == "DIRECTION":
            pin["direction"] = statement[index + 2]
            index += 3
        elif key == "USE":
            pin["use"] = statement[index + 2]
            index += 3
        elif key == "SPECIAL":
            index += 2
        elif key == "PORT":
            index += 2
        elif key == "LAYER":
            if pin["layer"] is None:
                pin["layer"] = statement[index + 2]
                values = statement[index + 3:index + 11]
                if values[0] == "MASK":
                    values = statement[index + 5:index + 13]
                pin["box"] = [int(values[1]), int(values[2]), int(values[5]), int(values[6])]
            index += 3
            while index < len(statement) and statement[index] != "+":
                index += 1
        elif key in {"PLACED", "FIXED", "COVER"}:
            pin.update(status=key, x=int(statement[index + 3]), y=int(statement[index + 4]),
                       orient=statement[index + 6])
            index += 7
        else:
            raise CheckError(f"DEF: unknown pin field {key} of {name}")
    return name, pin


def parse_net(statement, layers):
    name = statement[1]
    connections = []
    index = 2
    while index < len(statement) and statement[index] == "(":
        connections.append((statement[index + 1], statement[index + 2]))
        if statement[index + 3] != ")":
            raise CheckError(f"DEF: cannot parse net {name}")
        index += 4
    while index < len(statement):
        word = statement[index]
        if word in {"ROUTED", "NEW", "FIXED", "COVER"} and index + 1 < len(statement):
            layers.add(statement[index + 1])
        index += 1
    return name, connections


def parse_special(statement, layers):
    """Layers of the supply wires. A via of a stack is written on its lower layer, and the patches
    that pad a stack's landings (SHAPE DRCFILL) are no wires, so both are left out."""
    starts = [index for index, word in enumerate(statement) if word in {"ROUTED", "NEW", "FIXED", "COVER"}]
    for number, start in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(statement)
        segment = statement[start + 1:end]
        if not segment:
            continue
        if "DRCFILL" in segment:
            continue
        points = segment.count("(")
        if points >= 2:
            layers.add(segment[0])
        elif "RECT" in segment or "POLYGON" in segment:
            layers.add(segment[0])
    for index, word in enumerate(statement):
        if word == "LAYER" and index + 1 < len(statement):
            layers.add(statement[index + 1])


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.pins_of = design["nets"]
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
        for name, component in design["components"].items():
            if component["master"] not in masters:
                raise CheckError(f"master {component['master']} of {name} is in no LEF")

    def master(self, inst):
        return self.masters[self.design["components"][inst]["master"]]

    def direction(self, inst, pin):
        if inst == "PIN":
            return "OUTPUT" if self.design["pins"][pin]["direction"] == "INPUT" else "INPUT"
        direction = self.master(inst)["pins"].get(pin)
        if direction is None:
            raise CheckError(f"pin {pin} of {inst} is not in its LEF")
        return direction

    def driver(self, net):
        for inst, pin in self.pins_of.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def source(self, inst, pin):
        """Drive of an input pin seen through buffers and inverters."""
        for _ in range(64):
            net = self.net_of.get((inst, pin))
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return driver
            if PASS_THROUGH.match(self.design["components"][inst]["master"]):
                pin = "A"
                continue
            return driver
        return None

    def clock_root(self, inst):
        pin = "CLK"
        for _ in range(64):
            net = self.net_of.get((inst, pin))
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            inst, out = driver
            if inst == "PIN":
                return out
            master = self.design["components"][inst]["master"]
            if master.startswith("ICG"):
                pin = "CLK"
            elif PASS_THROUGH.match(master):
                pin = "A"
            else:
                return None
        return None


def side_of(box, die):
    x1, y1, x2, y2 = box
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    if y1 <= die[1]:
        return "south"
    if y2 >= die[3]:
        return "north"
    return "inside"


def pin_box(pin):
    if pin["box"] is None or pin["x"] is None:
        return None
    x1, y1, x2, y2 = pin["box"]
    ox, oy, orient = pin["x"], pin["y"], pin["orient"]
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient in ("N", "FN"):
            corners.append((ox + (-x if orient == "FN" else x), oy + y))
        elif orient in ("S", "FS"):
            corners.append((ox + (x if orient == "FS" else -x), oy - y))
        elif orient in ("E", "FE"):
            corners.append((ox + y, oy + (x if orient == "FE" else -x)))
        elif orient in ("W", "FW"):
            corners.append((ox - y, oy + (-x if orient == "FW" else x)))
        else:
            raise CheckError(f"pin orientation {orient}")
    xs = [corner[0] for corner in corners]
    ys = [corner[1] for corner in corners]
    return [min(xs), min(ys), max(xs), max(ys)]


def component_box(component, master, units):
    width, height = master["size"]
    width, height = round(width * units), round(height * units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def kind_of(master_name, master):
    if master["class"] is not None and master["class"].startswith("BLOCK"):
        return "macro"
    if master["class"] in ("CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST") or master_name.startswith("TAPCELL"):
        return "tap"
    if re.match(r"^(FILLER|DECAP)", master_name):
        return "fill"
    return "cell"


def area_figures(design, masters):
    units = design["units"]
    area = defaultdict(float)
    for component in design["components"].values():
        master = masters[component["master"]]
        width, height = master["size"]
        area[kind_of(component["master"], master)] += width * height
    rows = design["rows"]
    core = [min(row["x1"] for row in rows), min(row["y"] for row in rows),
            max(row["x2"] for row in rows), max(row["y"] for row in rows)]
    row_height = min(masters[c["master"]]["size"][1] for c in design["components"].values()
                     if kind_of(c["master"], masters[c["master"]]) == "tap")
    core[3] += round(row_height * units)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    return area, core, core_area


def check_settings(level, settings, report):
    target = TARGETS[level]
    report.check(settings.get("MAX_ROUTING_LAYER") == target["max_routing_layer"],
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {target['max_routing_layer']}")
    report.check(settings.get("MIN_ROUTING_LAYER") == "M2",
                 f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    report.check("DFFHQx4_" in settings.get("DONT_USE_CELLS", ""),
                 "DONT_USE_CELLS leaves DFFHQx4, which has no scan twin, free")
    report.check(settings.get("GPL_TIMING_DRIVEN") == "1", "global placement is not timing-driven")
    report.check(settings.get("CORNERS") == "slow fast", f"CORNERS is '{settings.get('CORNERS')}'")
    if level == "link_group":
        report.check(float(settings.get("CORE_UTIL_TARGET", "nan")) == target["utilization_pct"],
                     f"CORE_UTIL_TARGET is {settings.get('CORE_UTIL_TARGET')}")
        report.check(float(settings.get("SRAM_PAIR_CHANNEL", "nan")) == target["sram_pair_channel"],
                     f"SRAM_PAIR_CHANNEL is {settings.get('SRAM_PAIR_CHANNEL')}")
        report.check(float(settings.get("MACRO_ROWS_HALO_X", "nan")) >= target["halo"],
                     f"MACRO_ROWS_HALO_X is {settings.get('MACRO_ROWS_HALO_X')}")
    else:
        report.check(float(settings.get("STRIP_UTIL_TARGET", "nan")) == target["strip_utilization_pct"],
                     f"STRIP_UTIL_TARGET is {settings.get('STRIP_UTIL_TARGET')}")
        report.check(float(settings.get("PARTITION_CHANNEL", "nan")) == target["partition_channel"],
                     f"PARTITION_CHANNEL is {settings.get('PARTITION_CHANNEL')}")
        report.check(float(settings.get("PARTITION_WEST", "nan")) == target["partition_west"],
                     f"PARTITION_WEST is {settings.get('PARTITION_WEST')}")


def check_macros_partition(design, masters, core, report):
    units = design["units"]
    target = TARGETS["link_group"]
    halo = round(target["halo"] * units)
    srams = sorted(((name, c) for name, c in design["components"].items()
                    if kind_of(c["master"], masters[c["master"]]) == "macro"),
                   key=lambda item: item[1]["x"] if item[1]["x"] is not None else -1)
    if not report.check(srams and len(srams) % 2 == 0, f"{len(srams)} SRAMs, not pairs"):
        return []
    boxes = []
    for name, component in srams:
        if not report.check(component["status"] in ("FIXED", "PLACED", "COVER"), f"{name} is not placed"):
            return []
        box = component_box(component, masters[component["master"]], units)
        boxes.append(box)
        report.check(box[3] == core[3], f"{name} is not flush with the core's north edge")
    channels = []
    for index in range(0, len(srams), 2):
        left, right = srams[index][1], srams[index + 1][1]
        report.check(left["orient"] == "FN" and right["orient"] == "N",
                     f"pair {index // 2}: orientations {left['orient']} and {right['orient']}, "
                     "not mirrored then plain, so the pin edges do not face")
        channel = (boxes[index + 1][0] - boxes[index][2]) / units
        report.check(abs(channel - target["sram_pair_channel"]) <= 0.05,
                     f"pair {index // 2}: channel {channel:.3f} um, not {target['sram_pair_channel']}")
        channels.append([boxes[index][2], min(boxes[index][1], boxes[index + 1][1]),
                         boxes[index + 1][0], core[3]])
        if index + 2 < len(srams):
            gap = (boxes[index + 2][0] - boxes[index + 1][2]) / units
            report.check(gap >= 2 * target["halo"], f"pairs {index // 2} and {index // 2 + 1} stand {gap:.3f} um apart")
    report.note(f"{len(srams)} SRAMs in {len(srams) // 2} facing pairs, channels "
                + ", ".join(f"{(c[2] - c[0]) / units:.2f}" for c in channels) + " um")

    # keep-outs: no cell within the halo of a macro
    intruders = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if kind_of(component["master"], master) in ("macro",) or component["x"] is None:
            continue
        box = component_box(component, master, units)
        for sram in boxes:
            if box[0] < sram[2] + halo and box[2] > sram[0] - halo and box[1] < sram[3] + halo and box[3] > sram[1] - halo:
                intruders += 1
                break
    report.check(intruders == 0, f"{intruders} cells inside the {target['halo']} um SRAM keep-out")
    return channels


def check_macros_top(design, masters, report):
    units = design["units"]
    target = TARGETS["lsync_top"]
    die = design["die"]
    partitions = sorted(((name, c) for name, c in design["components"].items()
                         if kind_of(c["master"], masters[c["master"]]) == "macro"),
                        key=lambda item: -(item[1]["y"] or 0))
    if not report.check(partitions, "no partitions"):
        return None
    boxes = []
    for name, component in partitions:
        report.check(component["status"] in ("FIXED", "PLACED", "COVER"), f"{name} is not placed")
        report.check(component["orient"] == "N", f"{name} is turned ({component['orient']})")
        box = component_box(component, masters[component["master"]], units)
        boxes.append(box)
        west = (box[0] - die[0]) / units
        report.check(abs(west - target["partition_west"]) <= target["grid_tolerance"],
                     f"{name} stands {west:.3f} um from the west edge")
    report.check(len({box[0] for box in boxes}) == 1, "partitions are not in one column")
    for upper, lower, (name, _) in zip(boxes, boxes[1:], partitions[1:]):
        channel = (upper[1] - lower[3]) / units
        report.check(abs(channel - target["partition_channel"]) <= target["grid_tolerance"]
                     and channel <= target["channel_max"],
                     f"channel above {name} is {channel:.3f} um")
    report.note(f"{len(partitions)} partitions stacked at x {boxes[0][0] / units:.3f} um")

    # plain channels: no cell west of the strip, but for the taps of the
    # west margin's rows, which stay empty until the port buffers come
    strip_x1 = max(box[2] for box in boxes)
    west_x1 = min(box[0] for box in boxes)
    stray = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        kind = kind_of(component["master"], master)
        if kind == "macro" or component["x"] is None:
            continue
        if kind == "tap" and component["x"] < west_x1:
            continue
        if component["x"] < strip_x1:
            stray += 1
    report.check(stray == 0, f"{stray} cells west of the strip, in the channels or the margin")
    return strip_x1


def check_pins(level, design, report):
    die = design["die"]
    units = design["units"]
    rules = [(re.compile(pattern), side, layers) for pattern, side, layers in PIN_RULES[level]]
    counts = defaultdict(int)
    where = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        box = pin_box(pin)
        if not report.check(box is not None, f"pin {name} is not placed"):
            continue
        side = side_of(box, die)
        where[name] = (side, pin["layer"], (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        counts[(side, pin["layer"])] += 1
        for pattern, expected_side, layers in rules:
            if pattern.match(name):
                report.check(side == expected_side and pin["layer"] in layers,
                             f"pin {name} on {side} {pin['layer']}, wants {expected_side} {'/'.join(sorted(layers))}")
                break
        else:
            report.check(False, f"pin {name} has no rule")
    report.note("pins: " + ", ".join(f"{side} {layer} {count}" for (side, layer), count in sorted(counts.items())))

    if level == "link_group":
        pairs = [(name, name.replace("ring_in_", "ring_out_").replace("scan_in", "scan_out"))
                 for name in where if name.startswith(("ring_in_", "scan_in"))]
        for north, south in pairs:
            if report.check(south in where, f"{south} is missing"):
                report.check(where[north][2] == where[south][2],
                             f"{south} is not straight below {north}")
    else:
        middle = (die[1] + die[3]) / 2
        for clock in ("core_clk", "ring_clk"):
            if report.check(clock in where, f"{clock} is missing"):
                report.check(abs(where[clock][3] - middle) <= 5 * units, f"{clock} is not at mid-height")


def check_layers(level, design, report):
    target = TARGETS[level]
    top = LAYER_ORDER.index(target["max_routing_layer"])
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["layer"] is None:
            continue
        report.check(LAYER_ORDER.index(pin["layer"]) <= top, f"pin {name} on {pin['layer']}")
    for layer in design["signal_layers"]:
        report.check(layer in LAYER_ORDER and LAYER_ORDER.index(layer) <= top, f"signal wiring on {layer}")
    report.check(design["special_layers"] == target["supply_layers"],
                 f"supply grid on {sorted(design['special_layers'])}, wants {sorted(target['supply_layers'])}")


def check_taps(design, masters, settings, report):
    units = design["units"]
    reach = float(settings.get("TAP_REACH", "nan")) * units
    report.check(not math.isnan(reach), "TAP_REACH is not set")
    taps = defaultdict(list)
    for component in design["components"].values():
        if kind_of(component["master"], masters[component["master"]]) == "tap" and component["x"] is not None:
            taps[component["y"]].append(component["x"])
    bare = 0
    far_rows = 0
    for row in design["rows"]:
        xs = sorted(x for x in taps.get(row["y"], []) if row["x1"] <= x < row["x2"])
        if not xs:
            bare += 1
            continue
        far = max(xs[0] - row["x1"], row["x2"] - xs[-1],
                  max((b - a) / 2 for a, b in zip(xs, xs[1:])) if len(xs) > 1 else 0)
        if far > reach:
            far_rows += 1
    report.check(bare == 0, f"{bare} rows have no tap")
    report.check(far_rows == 0, f"{far_rows} rows have sites beyond {reach / units:.0f} um of a tap")


def check_scan(level, design, masters, settings, report):
    netlist = Netlist(design, masters)
    components = design["components"]
    spares = {name for name in components if SPARE_NAME.match(name)}
    scan_cells = [name for name, c in components.items()
                  if re.match(r"^SDF[HL]", c["master"]) and name not in spares]
    spare_flops = [name for name in spares if re.match(r"^SDF[HL]", components[name]["master"])]
    plain = [name for name, c in components.items()
             if re.match(r"^(DFF|DHL|DLL)", c["master"]) and name not in spares]
    report.check(not plain, f"{len(plain)} registers are not scan registers")
    report.check(scan_cells, "no scan registers")

    clock = {name: netlist.clock_root(name) for name in scan_cells}
    unclocked = [name for name, root in clock.items() if root is None]
    report.check(not unclocked, f"{len(unclocked)} scan registers reach no clock port")

    # scan enable: every register's enable comes from the port, through buffers only
    enable = settings.get("SCAN_EN_PORT", "scan_en")
    stray = [name for name in scan_cells if netlist.source(name, "SE") != ("PIN", enable)]
    report.check(not stray, f"{len(stray)} scan enables do not come from {enable}")
    loads = max((len(c) - 1 for n, c in design["nets"].items()
                 if n == enable or any(p == "SE" and i not in spares for i, p in c)), default=0)
    report.check(loads <= 32, f"a scan enable net drives {loads} pins")

    # synchronizer first stages
    asynchronous = set(settings.get("SCAN_ASYNC_PORTS", "").split())
    first = set()
    for name in scan_cells:
        source = netlist.source(name, "D")
        if source is None:
            continue
        if source[0] == "PIN" and source[1] in asynchronous:
            first.add(name)
        elif source[0] in clock and clock[source[0]] != clock[name]:
            first.add(name)

    # chains: each scan input is driven by the element before it. A spare
    # flip-flop joins this map only when its scan input is not on a spare
    # tie, so that one stitched into a chain is found by the walk below.
    following = {}
    for name in scan_cells + spare_flops:
        source = netlist.source(name, "SI")
        if name in spares and (source is None or source[0] in spares):
            continue
        if not report.check(source is not None, f"{name} has an open scan input"):
            continue
        if not report.check(source not in following, f"{source[0]} feeds two scan inputs"):
            continue
        following[source] = name

    spec = {}
    current = None
    for word in settings.get("SCAN_CHAINS", "").split():
        if word.isdigit():
            spec[int(word)] = current
        else:
            current = word
    partition_chains = {int(word) for word in settings.get("SCAN_PARTITION_CHAINS", "").split()}
    blocks = sorted((name for name, c in components.items()
                     if kind_of(c["master"], masters[c["master"]]) == "macro"),
                    key=lambda name: -(components[name]["y"] or 0))

    seen = set()
    for chain in range(TARGETS[level]["chains"]):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if not report.check(port_in in design["pins"] and port_out in design["pins"],
                            f"chain {chain} has no ports"):
            continue
        node = ("PIN", port_in)
        if chain in partition_chains:
            for block in blocks:
                source = netlist.source(block, port_in)
                report.check(source == node, f"chain {chain} enters {block} from {source}")
                node = (block, port_out)
        elements = []
        while node in following:
            name = following[node]
            if not report.check(name not in seen, f"chain {chain} runs into {name} twice"):
                break
            seen.add(name)
            node = (name, "QN")
            if not report.check(name not in spares, f"chain {chain} runs through spare flip-flop {name}"):
                continue
            elements.append(name)
        end = netlist.source("PIN", port_out)
        report.check(end == node, f"chain {chain} does not end on {port_out}: {end}")

        clocks = {clock[name] for name in elements}
        report.check(len(clocks) <= 1, f"chain {chain} mixes clocks {sorted(str(c) for c in clocks)}")
        if elements:
            report.check(clocks == {spec.get(chain)}, f"chain {chain} is on {sorted(str(c) for c in clocks)}, "
                         f"not {spec.get(chain)}")
            report.check(elements[-1] not in first, f"chain {chain} ends on synchronizer stage {elements[-1]}")
        for name, successor in zip(elements, elements[1:]):
            if name in first:
                report.check(netlist.source(successor, "D") == (name, "QN"),
                             f"chain {chain}: first stage {name} is followed by {successor}, not its second stage")
        report.note(f"chain {chain}: {len(elements)} registers of this level"
                    + (f" on {next(iter(clocks))}" if len(clocks) == 1 else ""))
    missing = set(scan_cells) - seen
    report.check(not missing, f"{len(missing)} scan registers are in no chain")
    report.note(f"{len(scan_cells)} scan registers, {len(first)} synchronizer first stages, "
                f"{len(spare_flops)} spare flip-flops")


def spare_kind(master):
    return FLAVOUR.sub("", master)


def spare_mix(settings, report):
    words = settings.get("SPARE_GROUP", "").split()
    tie = settings.get("SPARE_TIE", "")
    reach = settings.get("SPARE_REACH", "")
    complete = (words and len(words) % 2 == 0 and all(word.isdigit() for word in words[1::2])
                and tie and re.fullmatch(r"\d+(\.\d*)?", reach))
    if not report.check(complete, f"settings give no usable SPARE_GROUP '{' '.join(words)}', "
                        f"SPARE_TIE '{tie}' and SPARE_REACH '{reach}'"):
        return None
    mix = Counter()
    for name, count in zip(words[::2], words[1::2]):
        mix[spare_kind(name)] += int(count)
    planned = {spare_kind(name): name for name in words[::2] + [tie]}
    return mix, spare_kind(tie), float(reach), planned


def component_centre(component, master, units):
    box = component_box(component, master, units)
    return (box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units


def check_spares(level, design, masters, settings, report):
    settled = spare_mix(settings, report)
    if settled is None:
        return
    mix, tie_kind, reach, planned = settled
    netlist = Netlist(design, masters)
    components = design["components"]
    units = design["units"]

    # groups by name: the cells, and their ties, one for the group or one for
    # each input (spare_<group>_<index>_<pin>_tie)
    groups = defaultdict(lambda: {"cells": [], "ties": []})
    misnamed = []
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if match:
            groups[int(match.group(1))]["cells" if match.group(2) else "ties"].append(name)
        elif name.startswith("spare_"):
            misnamed.append(name)
    report.check(not misnamed, f"{len(misnamed)} instances named spare_ outside the spare cell and tie forms, "
                 f"such as {misnamed[0] if misnamed else None}")
    spares = [name for group in groups.values() for name in group["cells"] + group["ties"]]
    if not report.check(spares, f"{level} holds no spare cells"):
        return
    inventory = Counter(components[name]["master"] for name in spares)
    ties = sum(len(group["ties"]) for group in groups.values())
    report.note(f"spares: {len(groups)} groups, {len(spares) - ties} cells and {ties} ties: "
                + ", ".join(f"{master} {count}" for master, count in sorted(inventory.items())))

    # kinds and counts, in which repair may change a flavour but not a function or drive
    wrong_mix = []
    swapped = Counter()
    for group, members in sorted(groups.items()):
        found = Counter(spare_kind(components[name]["master"]) for name in members["cells"])
        tie_kinds = {spare_kind(components[name]["master"]) for name in members["ties"]}
        faults = [f"lacks {kind} x{count}" for kind, count in sorted((mix - found).items())]
        faults += [f"has {kind} x{count} too many" for kind, count in sorted((found - mix).items())]
        if tie_kinds != {tie_kind}:
            faults.append(f"has ties {sorted(tie_kinds)}, not {tie_kind}")
        if faults:
            wrong_mix.append(f"group {group} " + ", ".join(faults))
        for name in members["cells"] + members["ties"]:
            master = components[name]["master"]
            plan = planned.get(spare_kind(master), master)
            if plan != master:
                swapped[f"{plan} to {master}"] += 1
    report.check(not wrong_mix, f"{len(wrong_mix)} spare groups differ from SPARE_GROUP: " + "; ".join(wrong_mix[:3]))
    if swapped:
        report.note("spare flavours changed in repair: "
                    + ", ".join(f"{change} x{count}" for change, count in sorted(swapped.items())))

    # every input on a net of a tie of its own group, which reaches nothing
    # else, and outputs open
    untied = []
    driven = []
    foreign = []
    for group, members in sorted(groups.items()):
        tie_nets = {}
        for name in members["ties"]:
            outputs = [pin for pin, way in netlist.master(name)["pins"].items() if way == "OUTPUT"]
            nets = [netlist.net_of.get((name, pin)) for pin in outputs]
            if len(nets) != 1 or nets[0] is None:
                untied.append(f"{name} drives {nets}")
                continue
            tie_nets[nets[0]] = (name, outputs[0])
        inputs = set()
        for name in members["cells"]:
            for pin, way in netlist.master(name)["pins"].items():
                net = netlist.net_of.get((name, pin))
                if way == "INPUT":
                    inputs.add((name, pin))
                    if net not in tie_nets:
                        untied.append(f"{name}/{pin} on {net}, not on a tie of group {group}")
                elif way == "OUTPUT" and net is not None:
                    driven.append(f"{name}/{pin} on {net}")
        for net, (tie, output) in sorted(tie_nets.items()):
            loads = set(design["nets"][net]) - {(tie, output)}
            match = SPARE_NAME.match(tie)
            if match.group(3):
                wanted = {(f"spare_{group}_{match.group(3)}", match.group(4))}
                if loads != wanted:
                    untied.append(f"{tie} reaches {sorted(loads)[:2]}, not {sorted(wanted)}")
                    continue
            if not loads:
                untied.append(f"{tie} reaches no spare input")
            if loads - inputs:
                foreign.append(f"{net} also reaches {sorted(loads - inputs)[:2]}")
    report.check(not untied, f"{len(untied)} spare inputs or ties off their group's ties: " + "; ".join(untied[:3]))
    report.check(not driven, f"{len(driven)} spare outputs connected: " + "; ".join(driven[:3]))
    report.check(not foreign, f"{len(foreign)} spare tie nets reach other pins: " + "; ".join(foreign[:3]))

    # every register near the centre of a group
    unplaced = [name for name in spares if components[name]["x"] is None]
    if not report.check(not unplaced, f"{len(unplaced)} spare cells are not placed, such as "
                        f"{unplaced[0] if unplaced else None}"):
        return
    centres = {}
    for group, members in groups.items():
        points = [component_centre(components[name], masters[components[name]["master"]], units)
                  for name in members["cells"] or members["ties"]]
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    registers = [name for name, component in components.items()
                 if "CLK" in masters[component["master"]]["pins"] and name not in spares
                 and kind_of(component["master"], masters[component["master"]]) != "macro"]
    if not report.check(registers, f"{level} holds no registers to measure the spares' reach from"):
        return
    worst = (-1.0, None, None)
    far = 0
    for name in registers:
        component = components[name]
        if component["x"] is None:
            report.check(False, f"register {name} is not placed")
            continue
        x, y = component_centre(component, masters[component["master"]], units)
        distance, group = min((math.hypot(x - gx, y - gy), group) for group, (gx, gy) in centres.items())
        far += distance > reach
        if distance > worst[0]:
            worst = (distance, name, group)
    distance, name, group = worst
    report.note(f"spares: {len(registers)} registers, the farthest {name} at {distance:.2f} um "
                f"from group {group} (reach {reach:g} um)")
    report.check(far == 0, f"{far} registers stand beyond SPARE_REACH {reach:g} um of a spare group, the farthest "
                 f"{name} at {distance:.2f} um from group {group}", f"check_floorplan/{level}/spare_reach")

    # share of the standard cells
    cells = sum(1 for component in components.values()
                if kind_of(component["master"], masters[component["master"]]) == "cell")
    share = 100.0 * len(spares) / cells
    limit = TARGETS[level]["spare_share_max"]
    report.note(f"spares: {len(spares)} of {cells} standard cells, {share:.2f}% (at most {limit:g}%)")
    report.check(share <= limit, f"spares are {share:.2f}% of the standard cells, over {limit:g}%",
                 f"check_floorplan/{level}/spare_share")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF after the floorplan")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    args = parser.parse_args()

    try:
        report = Report(read_pending(Path(args.pending), f"check_floorplan/{args.level}/"))
    except (PendingError, CheckError, OSError) as error:
        print(f"check_floorplan: FAIL: cannot check: {error}")
        return 1
    try:
        settings = read_settings(args.settings)
        masters = read_lef(args.lef)
        floorplan = read_def(args.floorplan_def)
        placed = read_def(args.placed)
        level = args.level
        target = TARGETS[level]

        check_settings(level, settings, report)
        die = floorplan["die"]
        width = (die[2] - die[0]) / floorplan["units"]
        height = (die[3] - die[1]) / floorplan["units"]
        outline = [float(value) for value in settings.get("OUTLINE", "").split()]
        report.check(len(outline) == 2 and abs(width - outline[0]) < 0.001 and abs(height - outline[1]) < 0.001,
                     f"die {width:.3f} x {height:.3f} um, not the fixed OUTLINE '{settings.get('OUTLINE')}'")
        report.check(width * height <= target["die_area_max"],
                     f"die area {width * height:.1f} um2 over {target['die_area_max']:.0f} um2")
        area, core, core_area = area_figures(floorplan, masters)
        placed_area, _, _ = area_figures(placed, masters)
        units = floorplan["units"]
        if level == "link_group":
            utilization = 100 * (area["cell"] + area["tap"] + area["macro"]) / core_area
            placed_utilization = 100 * (placed_area["cell"] + placed_area["tap"] + placed_area["macro"]) / core_area
            report.note(f"utilization {utilization:.2f}% at the floorplan, {placed_utilization:.2f}% placed")
            report.check(abs(utilization - target["utilization_pct"]) <= target["utilization_tolerance"],
                         f"utilization {utilization:.2f}% at the floorplan, target {target['utilization_pct']}%",
                         f"check_floorplan/{level}/utilization")
            report.check(placed_utilization <= target["placed_utilization_max"],
                         f"placed utilization {placed_utilization:.2f}% over {target['placed_utilization_max']}%")
            check_macros_partition(placed, masters, core, report)
        else:
            strip_x1 = check_macros_top(placed, masters, report)
            row_height = (core[3] - core[1]) / len({row["y"] for row in floorplan["rows"]})
            if strip_x1 is not None:
                west_x1 = min(c["x"] for c in placed["components"].values()
                              if kind_of(c["master"], masters[c["master"]]) == "macro" and c["x"] is not None)
                strip_rows = [row for row in floorplan["rows"] if row["x1"] >= strip_x1]
                report.check(all(row["x1"] >= strip_x1 or row["x2"] <= west_x1 for row in floorplan["rows"]),
                             "rows reach into the partitions or the channels")
                core = [min(row["x1"] for row in strip_rows)] + core[1:]
            else:
                strip_rows = floorplan["rows"]
            rows = sum(row["x2"] - row["x1"] for row in strip_rows) * row_height / units ** 2
            strip = 100 * area["cell"] / rows
            placed_strip = 100 * placed_area["cell"] / rows
            report.note(f"strip utilization {strip:.2f}% at the floorplan, {placed_strip:.2f}% placed")
            report.check(abs(strip - target["strip_utilization_pct"]) <= target["utilization_tolerance"],
                         f"strip utilization {strip:.2f}%, target {target['strip_utilization_pct']}%",
                         f"check_floorplan/{level}/strip_utilization")
            report.check(placed_strip <= target["placed_strip_utilization_max"],
                         f"placed strip utilization {placed_strip:.2f}%")
        check_pins(level, placed, report)
        check_layers(level, placed, report)
        check_taps(placed, masters, settings, report)
        check_scan(level, placed, masters, settings, report)
        check_spares(level, placed, masters, settings, report)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_floorplan: FAIL: cannot check: {error}")
        return 1

    for item in report.open:
        print(f"check_floorplan: OPEN: {item}")
    for failure in report.failures:
        print(f"check_floorplan: FAIL: {failure}")
    if report.failures:
        print(f"check_floorplan: {args.level}: {len(report.failures)} failures")
        return 1
    if report.open:
        print(f"check_floorplan: {args.level}: PASS but for {len(report.open)} open items of signoff/pending")
        return 0
    print(f"check_floorplan: {args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
