#!/usr/bin/env python3
"""Outline, pins and pin order of a block's hand-off LEF against the previous
release's. Obstructions change with the routing, so they are reported and
judged only with --obs."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

# top-level blocks that an abstract may carry and that this check passes over
SKIPPED_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "SPACING", "ARRAY")
SIMPLE_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                     "MANUFACTURINGGRID", "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK", "MAXVIASTACK")
TOKEN = re.compile(r'"[^"]*"|#.*|[^\s"#;]+|;')


class CheckError(Exception):
    pass


def number(text, path, line):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise CheckError(f"{path}:{line}: '{text}' is no number")


def show(value):
    text = format(value.normalize(), "f")
    return "0" if text in ("-0", "0") else text


class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.items = []
        for line, content in enumerate(text.splitlines(), 1):
            for token in TOKEN.findall(content):
                if not token.startswith("#"):
                    self.items.append((token, line))
        self.index = 0

    def line(self):
        if self.index < len(self.items):
            return self.items[self.index][1]
        return self.items[-1][1] if self.items else 0

    def peek(self, ahead=0):
        if self.index + ahead < len(self.items):
            return self.items[self.index + ahead][0]
        return None

    def take(self):
        if self.index >= len(self.items):
            raise CheckError(f"{self.path}: the file ends inside a statement or block")
        token = self.items[self.index][0]
        self.index += 1
        return token

    def statement(self):
        """The words up to the next ';', which is consumed."""
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, name):
        """Up to and including 'END name'."""
        while True:
            token = self.take()
            if token == "END" and self.peek() == name:
                self.take()
                return

    def error(self, message):
        raise CheckError(f"{self.path}:{self.line()}: {message}")


def read_geometry(tokens):
    """Shapes of a PORT or OBS up to its END: (layer, kind, coordinates, mask or via name)."""
    shapes = []
    layer = None
    port_class = ""
    while True:
        line = tokens.line()
        word = tokens.take()
        if word == "END":
            return port_class, shapes
        words = tokens.statement()
        if word == "LAYER":
            if not words:
                tokens.error("LAYER without a name")
            layer = " ".join(words)
            continue
        if word == "CLASS":
            port_class = " ".join(words)
            continue
        if word == "WIDTH":
            continue
        mask = ""
        if words[:1] == ["MASK"]:
            if len(words) < 2:
                tokens.error(f"{word} MASK without a number")
            mask = f"MASK {words[1]}"
            words = words[2:]
        if word == "VIA":
            if len(words) != 3:
                raise CheckError(f"{tokens.path}:{line}: cannot parse 'VIA {' '.join(words)}'")
            point = (number(words[0], tokens.path, line), number(words[1], tokens.path, line))
            shapes.append(("", "VIA", point, f"{words[2]} {mask}".strip()))
            continue
        if layer is None:
            raise CheckError(f"{tokens.path}:{line}: {word} before any LAYER")
        if word == "RECT":
            if len(words) != 4:
                raise CheckError(f"{tokens.path}:{line}: cannot parse 'RECT {' '.join(words)}'")
            x1, y1, x2, y2 = (number(value, tokens.path, line) for value in words)
            shapes.append((layer, "RECT", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), mask))
        elif word in ("POLYGON", "PATH"):
            if len(words) < 4 or len(words) % 2:
                raise CheckError(f"{tokens.path}:{line}: cannot parse '{word} {' '.join(words)}'")
            shapes.append((layer, word, tuple(number(value, tokens.path, line) for value in words), mask))
        else:
            raise CheckError(f"{tokens.path}:{line}: cannot parse '{word} {' '.join(words)}' in a port or OBS")


def check_end(tokens, line, kind, name):
    end = tokens.take()
    if end != name:
        raise CheckError(f"{tokens.path}:{line}: {kind} {name} ends as END {end}")


def read_pin(tokens, name):
    pin = {"direction": None, "use": "SIGNAL", "ports": [], "other": []}
    while True:
        line = tokens.line()
        word = tokens.take()
        if word == "END":
            check_end(tokens, line, "PIN", name)
            pin["geometry"] = tuple(sorted((port_class, tuple(sorted(shapes)))
                                           for port_class, shapes in pin["ports"]))
            return pin
        if word == "PORT":
            pin["ports"].append(read_geometry(tokens))
            continue
        words = tokens.statement()
        if word == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif word == "USE":
            pin["use"] = " ".join(words)
        elif re.match(r"^[A-Z]+$", word):
            pin["other"].append(" ".join([word, *words]))
        else:
            raise CheckError(f"{tokens.path}:{line}: cannot parse '{word}' in PIN {name}")


def read_macro(tokens, name):
    macro = {"name": name, "class": None, "size": None, "origin": (Decimal(0), Decimal(0)),
             "pins": {}, "order": [], "obs": [], "other": []}
    while True:
        line = tokens.line()
        word = tokens.take()
        if word == "END":
            check_end(tokens, line, "MACRO", name)
            if macro["size"] is None:
                raise CheckError(f"{tokens.path}: MACRO {name} has no SIZE")
            return macro
        if word == "PIN":
            pin_name = tokens.take()
            if pin_name in macro["pins"]:
                raise CheckError(f"{tokens.path}:{line}: PIN {pin_name} is defined twice")
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
            macro["order"].append(pin_name)
        elif word == "OBS":
            macro["obs"] += read_geometry(tokens)[1]
        elif word == "DENSITY":
            while tokens.take() != "END":
                pass
        else:
            words = tokens.statement()
            if word == "CLASS":
                macro["class"] = " ".join(words)
            elif word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise CheckError(f"{tokens.path}:{line}: cannot parse 'SIZE {' '.join(words)}'")
                macro["size"] = (number(words[0], tokens.path, line), number(words[2], tokens.path, line))
            elif word == "ORIGIN":
                if len(words) != 2:
                    raise CheckError(f"{tokens.path}:{line}: cannot parse 'ORIGIN {' '.join(words)}'")
                macro["origin"] = (number(words[0], tokens.path, line), number(words[1], tokens.path, line))
            elif re.match(r"^[A-Z]+$", word):
                macro["other"].append(" ".join([word, *words]))
            else:
                raise CheckError(f"{tokens.path}:{line}: cannot parse '{word}' in MACRO {name}")


def read_lef(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CheckError(f"cannot read LEF {path}: {error.strerror}")
    tokens = Tokens(path, text)
    macros = {}
    units = None
    while tokens.peek() is not None:
        line = tokens.line()
        word = tokens.take()
        if word == "MACRO":
            name = tokens.take()
            if name in macros:
                raise CheckError(f"{path}:{line}: MACRO {name} is defined twice")
            macros[name] = read_macro(tokens, name)
        elif word == "END":
            if tokens.take() != "LIBRARY":
                tokens.error("END other than END LIBRARY at the top level")
            break
        elif word == "UNITS":
            while True:
                inner = tokens.take()
                if inner == "END":
                    if tokens.take() != "UNITS":
                        tokens.error("UNITS not closed by END UNITS")
                    break
                words = tokens.statement()
                if inner == "DATABASE":
                    units = " ".join(words)
        elif word == "PROPERTYDEFINITIONS":
            tokens.skip_block("PROPERTYDEFINITIONS")
        elif word == "BEGINEXT":
            while tokens.take() != "ENDEXT":
                pass
        elif word in SKIPPED_BLOCKS:
            tokens.skip_block("SPACING" if word == "SPACING" else tokens.peek())
        elif word in SIMPLE_STATEMENTS:
            tokens.statement()
        else:
            raise CheckError(f"{path}:{line}: cannot parse '{word}' at the top level")
    if not macros:
        raise CheckError(f"{path}: no MACRO")
    return macros, units


def pick(macros, wanted, path):
    if wanted:
        if wanted not in macros:
            raise CheckError(f"{path} has no MACRO {wanted}")
        return macros[wanted]
    if len(macros) > 1:
        raise CheckError(f"{path} has {len(macros)} macros ({', '.join(sorted(macros))}); choose one with --macro")
    return next(iter(macros.values()))


def shape_text(shape):
    layer, kind, values, extra = shape
    text = " ".join([layer, kind, *(show(value) for value in values)]).strip()
    return f"{text} {extra}".rstrip()


def flat_shapes(pin):
    return sorted(shape for _, shapes in pin["geometry"] for shape in shapes)


def translation(old, new):
    """The one offset that takes every old shape onto the new one, or None."""
    if len(old) != len(new) or not old:
        return None
    first_old, first_new = old[0], new[0]
    if first_old[0] != first_new[0] or first_old[1] != first_new[1] or len(first_old[2]) != len(first_new[2]):
        return None
    dx = first_new[2][0] - first_old[2][0]
    dy = first_new[2][1] - first_old[2][1]
    moved = sorted((layer, kind, tuple(value + (dx if index % 2 == 0 else dy) for index, value in enumerate(values)),
                    extra) for layer, kind, values, extra in old)
    return (dx, dy) if moved == new else None


def describe_ports(name, old, new):
    old_shapes, new_shapes = flat_shapes(old), flat_shapes(new)
    only_old = Counter(old_shapes) - Counter(new_shapes)
    only_new = Counter(new_shapes) - Counter(old_shapes)
    if not only_old and not only_new:
        return (f"pin {name}: the same shapes grouped into other ports or port classes "
                f"({len(old['geometry'])} ports before, {len(new['geometry'])} now)")
    offset = translation(old_shapes, new_shapes)
    if offset is not None:
        return (f"pin {name} moved by ({show(offset[0])}, {show(offset[1])}): "
                f"{shape_text(old_shapes[0])} -> {shape_text(new_shapes[0])}"
                + (f" and {len(old_shapes) - 1} more shapes" if len(old_shapes) > 1 else ""))
    parts = []
    if only_old:
        first = min(only_old)
        parts.append(f"{sum(only_old.values())} shapes gone (first {shape_text(first)})")
    if only_new:
        first = min(only_new)
        parts.append(f"{sum(only_new.values())} shapes new (first {shape_text(first)})")
    return f"pin {name}: ports differ: " + ", ".join(parts)


def outline_text(macro):
    text = f"{show(macro['size'][0])} x {show(macro['size'][1])}"
    if any(macro["origin"]):
        text += f" at ORIGIN {show(macro['origin'][0])} {show(macro['origin'][1])}"
    return text


def compare(old, new, old_units, new_units, judge_obs):
    failures = []
    notes = []
    if old["name"] != new["name"]:
        failures.append(f"MACRO {old['name']} is MACRO {new['name']} in the new LEF")
    outline_equal = old["size"] == new["size"] and old["origin"] == new["origin"]
    if old["size"] != new["size"]:
        failures.append(f"SIZE {show(old['size'][0])} BY {show(old['size'][1])} -> "
                        f"{show(new['size'][0])} BY {show(new['size'][1])}")
    if old["origin"] != new["origin"]:
        failures.append(f"ORIGIN {show(old['origin'][0])} {show(old['origin'][1])} -> "
                        f"{show(new['origin'][0])} {show(new['origin'][1])}")
    if old["class"] != new["class"]:
        failures.append(f"CLASS {old['class']} -> {new['class']}")
    if old_units != new_units:
        notes.append(f"UNITS DATABASE {old_units} -> {new_units}")
    for statement in sorted(set(old["other"]) ^ set(new["other"])):
        notes.append(f"MACRO statement {'gone' if statement in old['other'] else 'new'}: {statement}")

    old_pins, new_pins = old["pins"], new["pins"]
    removed = [name for name in old["order"] if name not in new_pins]
    added = [name for name in new["order"] if name not in old_pins]
    # a pin that is gone and one that is new with the same direction, use and ports: a rename
    renamed = []
    by_key = {}
    for name in removed:
        pin = old_pins[name]
        by_key.setdefault((pin["direction"], pin["use"], pin["geometry"]), []).append(name)
    for name in list(added):
        pin = new_pins[name]
        candidates = by_key.get((pin["direction"], pin["use"], pin["geometry"]))
        if candidates:
            before = candidates.pop(0)
            renamed.append((before, name))
            removed.remove(before)
            added.remove(name)
    for before, after in renamed:
        failures.append(f"pin {before} renamed to {after} (same direction, use and ports)")
    for name in removed:
        failures.append(f"pin {name} gone")
    for name in added:
        pin = new_pins[name]
        failures.append(f"pin {name} new ({pin['direction']}, {pin['use']})")

    changed = 0
    common = [name for name in old["order"] if name in new_pins]
    for name in common:
        before, after = old_pins[name], new_pins[name]
        differs = False
        if before["direction"] != after["direction"]:
            failures.append(f"pin {name}: DIRECTION {before['direction']} -> {after['direction']}")
            differs = True
        if before["use"] != after["use"]:
            failures.append(f"pin {name}: USE {before['use']} -> {after['use']}")
            differs = True
        if before["geometry"] != after["geometry"]:
            failures.append(describe_ports(name, before, after))
            differs = True
        changed += differs
        if before["other"] != after["other"]:
            notes.append(f"pin {name}: " + ("; ".join(before["other"]) or "(none)") + " -> "
                         + ("; ".join(after["other"]) or "(none)"))

    old_order = common
    new_order = [name for name in new["order"] if name in old_pins]
    order_equal = old_order == new_order
    if not order_equal:
        moved = sum(1 for a, b in zip(old_order, new_order) if a != b)
        first = next(index for index, (a, b) in enumerate(zip(old_order, new_order)) if a != b)
        failures.append(f"pin order differs at {moved} of {len(old_order)} places, first at place {first + 1}: "
                        f"{old_order[first]} before, {new_order[first]} now")

    only_old = Counter(old["obs"]) - Counter(new["obs"])
    only_new = Counter(new["obs"]) - Counter(old["obs"])
    if only_old or only_new:
        layers = sorted({shape[0] for shape in list(only_old) + list(only_new)})
        obs_text = (f"OBS differs: {sum(only_old.values())} shapes gone, {sum(only_new.values())} new, "
                    f"on {', '.join(layers)}")
    else:
        obs_text = f"OBS equal ({len(old['obs'])} shapes)"
    obs_text += ", judged" if judge_obs else ", not judged without --obs"
    obs_fails = judge_obs and bool(only_old or only_new)

    counts = {"renamed": len(renamed), "gone": len(removed), "new": len(added), "changed": changed,
              "common": len(common), "equal": len(common) - changed}
    return failures, notes, outline_equal, order_equal, counts, obs_text, obs_fails


def main():
    parser = argparse.ArgumentParser(description="compare two abstract LEFs of one hardened block")
    parser.add_argument("old", help="the committed LEF of the previous release")
    parser.add_argument("new", help="the hand-off LEF of the new release")
    parser.add_argument("--macro", help="the MACRO to compare, when a file holds several")
    parser.add_argument("--obs", action="store_true", help="an OBS difference fails too")
    parser.add_argument("--limit", type=int, default=20, help="differences listed of each kind")
    args = parser.parse_args()

    try:
        old_macros, old_units = read_lef(args.old)
        new_macros, new_units = read_lef(args.new)
        old = pick(old_macros, args.macro, args.old)
        new = pick(new_macros, args.macro or (old["name"] if old["name"] in new_macros else None), args.new)
    except CheckError as error:
        print(f"compare_lef: FAIL: {error}")
        return 1

    failures, notes, outline_equal, order_equal, counts, obs_text, obs_fails = compare(
        old, new, old_units, new_units, args.obs)
    for message in failures[:args.limit]:
        print(f"compare_lef: {message}")
    if len(failures) > args.limit:
        print(f"compare_lef: ... and {len(failures) - args.limit} more differences")
    for message in notes[:args.limit]:
        print(f"compare_lef: information: {message}")
    if len(notes) > args.limit:
        print(f"compare_lef: information: ... and {len(notes) - args.limit} more")

    if outline_equal:
        outline = f"outline {outline_text(old)} equal"
    else:
        outline = f"outline {outline_text(old)} -> {outline_text(new)} DIFFERS"
    if counts["equal"] == len(old["pins"]) == len(new["pins"]):
        pins = f"{counts['equal']} pins equal"
    else:
        kinds = [f"{counts[kind]} {kind}" for kind in ("changed", "renamed", "gone", "new") if counts[kind]]
        pins = (f"{counts['equal']} of {len(old['pins'])} pins equal ({', '.join(kinds)}), "
                f"{len(new['pins'])} pins now")
    order = "pin order equal" if order_equal else "pin order DIFFERS"
    print(f"compare_lef: {obs_text}")
    summary = f"compare_lef: MACRO {old['name']}: {outline}, {pins}, {order}"
    if failures or obs_fails:
        print(f"{summary}; {len(failures) + obs_fails} differences: FAIL")
        return 1
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
