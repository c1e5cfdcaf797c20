#!/usr/bin/env python3
"""Draw a level with the spares and nets of a metal-only change marked."""
import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, wanted_nets):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        components[name] = (master, int(x), int(y), orient)
    wires = []
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split(None, 1)[0]
        if name not in wanted_nets:
            continue
        for part in re.split(r"\+ ROUTED|\n\s+NEW", block)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part.split(";")[0])
            last = None
            coords = []
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                coords.append(last)
            if len(coords) >= 2:
                wires.append((layer, coords))
    return units, die, components, wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True, help="the change's table of spares taken")
    parser.add_argument("--nets", required=True, help="the change's list of nets routed anew")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    used = {line.split("\t")[1] for line in open(args.spares).read().splitlines()[1:] if line.strip()}
    nets = {line.strip() for line in open(args.nets) if line.strip()}
    escaped = {re.sub(r"([\[\]])", r"\\\1", net) for net in nets}
    sizes = lef_sizes(args.lef)
    units, die, components, wires = read_def(args.def_file, nets | escaped)
    if not used or not wires:
        sys.exit("eco_picture: no spare taken or no wire of a changed net found")

    layout = kdb.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(
        ["die", "macro", "spare", "used", "wire"])}
    top.shapes(layers["die"]).insert(kdb.Box(*die))
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            continue
        width, height = (round(v * units) for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = kdb.Box(x, y, x + width, y + height)
        if master.startswith("fakeram"):
            top.shapes(layers["macro"]).insert(box)
        elif re.match(r"spare_\d+_\d+$", name):
            top.shapes(layers["used" if name in used else "spare"]).insert(box.enlarged(400, 400))
    for layer, coords in wires:
        top.shapes(layers["wire"]).insert(kdb.Path([kdb.Point(x, y) for x, y in coords], 150))

    view = klay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("eco").cell_index(), index)
    styles = {"die": (0x404040, 1), "macro": (0x6060d0, 1), "spare": (0x909090, 0),
              "used": (0xe01010, 0), "wire": (0x108010, 0)}
    for kind, (colour, dither) in styles.items():
        node = klay.LayerPropertiesNode()
        node.source = f"{list(layers).index(kind)}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.image, args.width, height)
    print(f"eco_picture: {len(used)} spares taken, {len(wires)} wire runs of {len(nets)} nets, {args.image}")


if __name__ == "__main__":
    main()
