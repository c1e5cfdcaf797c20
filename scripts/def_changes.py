#!/usr/bin/env python3
"""List what differs between two DEF files of one layout, and the layers whose
shapes differ, which are the masks that the change needs."""

import argparse
import collections
import re
import sys


def fail(message):
    print(f"def_changes: {message}", file=sys.stderr)
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        fail(f"no {name} section in {path}")
    return match.group(1)


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip()]


def components(text, path):
    cells = {}
    for statement in statements(section(text, "COMPONENTS", path)):
        words = statement.split()
        if words[0] != "-":
            fail(f"unread component in {path}: {statement[:80]}")
        cells[words[1]] = " ".join(words[2:])
    return cells


def pins(text, path):
    return sorted(" ".join(part.split()) for part in statements(section(text, "PINS", path)))


def special_nets(text, path):
    return collections.Counter(" ".join(part.split()) for part in statements(section(text, "SPECIALNETS", path)))


def nets(text, path):
    """Each net's connections and its wiring as a multiset of segments."""
    found = {}
    body = section(text, "NETS", path)
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            fail(f"unread net in {path}: {statement[:80]}")
        head, _, rest = statement[2:].partition("+")
        words = head.split()
        name = words[0]
        connections = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
        segments = collections.Counter()
        routed = re.search(r"\+\s*(?:ROUTED|FIXED|COVER)\s(.*?)(?=\+\s*[A-Z]|\Z)", "+" + rest, re.S)
        if routed:
            for segment in re.split(r"\bNEW\b", routed.group(1)):
                segment = " ".join(segment.split())
                if segment:
                    segments[segment] += 1
        found[name] = (connections, segments)
    return found


def via_layers(lef_paths, text):
    """Layers of every via, from the LEF files and the DEF's own VIAS."""
    layers = {}
    for path in lef_paths:
        with open(path) as stream:
            lef = stream.read()
        for match in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", lef, re.S | re.M):
            layers[match.group(1)] = sorted(set(re.findall(r"\bLAYER\s+(\S+)\s*;", match.group(2))))
    vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    if vias:
        for statement in statements(vias.group(1)):
            words = statement.split()
            named = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            if named:
                layers[words[1]] = sorted(named.groups())
            else:
                layers[words[1]] = sorted(set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", statement)))
    return layers


KEYWORDS = {"RECT", "MASK", "STYLE", "VIRTUAL", "TAPER", "(", ")", "*", "N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def segment_layers(segment, vias):
    """The layers that one DEF routing segment draws on: its layer where it
    has a wire or a patch, and each layer of its via."""
    words = segment.replace("(", " ( ").replace(")", " ) ").split()
    touched = set()
    if "RECT" in words or segment.count("(") >= 2:
        touched.add(words[0])
    skip = False
    for word in words[1:]:
        if skip:
            skip = False
        elif word == "TAPERRULE":
            skip = True
        elif word in vias:
            touched.update(vias[word])
        elif word not in KEYWORDS and not re.fullmatch(r"-?\d+", word):
            fail(f"unread word {word} in the routing segment {segment}")
    return touched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the via definitions")
    parser.add_argument("--nets", help="file that gets the rerouted nets, one a line")
    args = parser.parse_args()

    with open(args.base) as stream:
        base_text = stream.read()
    with open(args.changed) as stream:
        changed_text = stream.read()
    vias = via_layers(args.lef, base_text)
    vias.update(via_layers([], changed_text))

    # cells and pins
    base_cells = components(base_text, args.base)
    changed_cells = components(changed_text, args.changed)
    added = sorted(set(changed_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(changed_cells))
    differing = sorted(name for name in set(base_cells) & set(changed_cells) if base_cells[name] != changed_cells[name])
    print(f"def_changes: cells {len(base_cells)} and {len(changed_cells)}: {len(added)} added, {len(removed)} removed, "
          f"{len(differing)} moved or changed")
    for name in (added + removed + differing)[:20]:
        print(f"def_changes:   cell {name}: {base_cells.get(name, '-')} -> {changed_cells.get(name, '-')}")
    same_pins = pins(base_text, args.base) == pins(changed_text, args.changed)
    print(f"def_changes: pins {'unchanged' if same_pins else 'changed'}")
    same_supply = special_nets(base_text, args.base) == special_nets(changed_text, args.changed)
    print(f"def_changes: supply wiring {'unchanged' if same_supply else 'changed'}")

    # signal nets
    base_nets = nets(base_text, args.base)
    changed_nets = nets(changed_text, args.changed)
    new_nets = sorted(set(changed_nets) - set(base_nets))
    gone_nets = sorted(set(base_nets) - set(changed_nets))
    reconnected = []
    rerouted = []
    layer_shapes = collections.defaultdict(lambda: [0, 0])
    for name in sorted(set(base_nets) | set(changed_nets)):
        base_connections, base_segments = base_nets.get(name, ((), collections.Counter()))
        changed_connections, changed_segments = changed_nets.get(name, ((), collections.Counter()))
        if name in base_nets and name in changed_nets and base_connections != changed_connections:
            reconnected.append(name)
        if base_segments == changed_segments:
            continue
        rerouted.append(name)
        for segment, count in (base_segments - changed_segments).items():
            for layer in segment_layers(segment, vias):
                layer_shapes[layer][0] += count
        for segment, count in (changed_segments - base_segments).items():
            for layer in segment_layers(segment, vias):
                layer_shapes[layer][1] += count
    print(f"def_changes: nets {len(base_nets)} and {len(changed_nets)}: {len(new_nets)} new, {len(gone_nets)} gone, "
          f"{len(reconnected)} reconnected, {len(rerouted)} with other wiring "
          f"({len([n for n in rerouted if n not in new_nets and n not in reconnected])} of them neither new nor "
          f"reconnected)")
    for layer in sorted(layer_shapes, key=lambda name: (re.sub(r"\d", "", name), int(re.sub(r"\D", "", name) or 0))):
        gone, new = layer_shapes[layer]
        print(f"def_changes:   layer {layer}: {gone} segments removed, {new} added")
    print(f"def_changes: layers changed: {' '.join(sorted(layer_shapes)) or 'none'}")
    if args.nets:
        with open(args.nets, "w") as stream:
            for name in rerouted:
                kind = "new" if name in new_nets else "reconnected" if name in reconnected else "rerouted"
                stream.write(f"{name}\t{kind}\n")


if __name__ == "__main__":
    main()
