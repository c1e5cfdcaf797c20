#!/usr/bin/env python3
"""No cell of the flow's dont-use list in a final DEF, but the cells that the
RTL instantiates by name behind its wrappers, on the instances named."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from fnmatch import fnmatchcase

VARIABLE = "FLOW_DONT_USE_CELLS"
PATTERN_WORD = re.compile(r"^[\w*?\[\]-]+$")
MASTER_WORD = re.compile(r"^[A-Za-z_][\w$.-]*$")
CONDITIONALS = ("ifeq", "ifneq", "ifdef", "ifndef")


class CheckError(Exception):
    pass


def make_lines(text):
    """Logical lines of a make file: continuations joined, comments dropped."""
    logical = []
    pending = ""
    start = None
    for number, line in enumerate(text.splitlines(), 1):
        if start is None:
            start = number
        if line.endswith("\\") and not line.endswith("\\\\"):
            pending += line[:-1] + " "
            continue
        logical.append((start, pending + line))
        pending = ""
        start = None
    if pending:
        logical.append((start, pending))
    cleaned = []
    for number, line in logical:
        cut = re.search(r"(?<!\\)#", line)
        if cut:
            line = line[:cut.start()]
        cleaned.append((number, line.rstrip()))
    return cleaned


def read_cells_mk(path, variable):
    """The patterns of one make variable, from plain assignments only."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    assignment = re.compile(
        rf"^(?:(?:export|override)\s+)*{re.escape(variable)}\s*(::=|:::=|:=|\?=|\+=|!=|=)(.*)$")
    # a line that names the variable other than as a reference $(...) or ${...}
    mention = re.compile(rf"(?<![\w${{(]){re.escape(variable)}\b")
    depth = 0
    value = None
    for number, line in make_lines(text):
        stripped = line.strip()
        if not stripped:
            continue
        first = stripped.split()[0]
        if first in CONDITIONALS:
            depth += 1
        elif first == "endif":
            depth = max(depth - 1, 0)
        match = assignment.match(stripped)
        if not match:
            if mention.search(stripped):
                raise CheckError(f"{path}:{number}: cannot read '{stripped}' as a plain assignment of {variable}")
            continue
        operator, words = match.group(1), match.group(2).strip()
        if depth:
            raise CheckError(f"{path}:{number}: {variable} is assigned under a condition, "
                             "which this check cannot evaluate")
        if operator == "!=":
            raise CheckError(f"{path}:{number}: {variable} is assigned from a shell command")
        if "$" in words:
            raise CheckError(f"{path}:{number}: {variable} refers to other variables ('{words}'), "
                             "which this check does not expand")
        if operator == "+=":
            value = (value or []) + words.split()
        elif operator == "?=":
            value = words.split() if value is None else value
        else:
            value = words.split()
    if value is None:
        raise CheckError(f"{path}: no assignment of {variable}")
    if not value:
        raise CheckError(f"{path}: {variable} is empty")
    for word in value:
        if not PATTERN_WORD.match(word):
            raise CheckError(f"{path}: {variable} holds '{word}', which is no cell name pattern")
    return value


def read_blocks(paths):
    """Names of the LEF macros of CLASS BLOCK."""
    blocks = set()
    macros = 0
    for path in paths:
        try:
            stream = open(path)
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error.strerror}")
        with stream:
            name = None
            inner = None
            properties = False
            for line in stream:
                words = line.replace(";", " ; ").split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                elif properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif name is None:
                    if words[0] == "MACRO" and len(words) >= 2:
                        name = words[1]
                        inner = None
                        macros += 1
                elif inner is not None:
                    # a PIN ends with its name, OBS and DENSITY with END alone
                    if words[0] == "END" and (inner == "" or words[1:2] == [inner]):
                        inner = None
                elif words[0] == "PIN" and len(words) >= 2:
                    inner = words[1]
                elif words[0] in ("OBS", "DENSITY"):
                    inner = ""
                elif words[0] == "CLASS" and len(words) >= 2 and words[1] == "BLOCK":
                    blocks.add(name)
                elif words[:2] == ["END", name]:
                    name = None
    if not macros:
        raise CheckError("no MACRO in the LEF files")
    return blocks


def read_components(path):
    """(instance, master) of every component of the DEF, in its order."""
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error.strerror}")
    components = []
    declared = None
    with stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            words = line.split()
            if words[:1] != ["COMPONENTS"]:
                continue
            if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                raise CheckError(f"{path}:{number}: cannot read the component count in '{line.strip()}'")
            declared = int(words[1])
            statement = []
            start = None
            for number, line in lines:
                words = line.split()
                if not words:
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    if statement:
                        raise CheckError(f"{path}:{start}: component not closed before END COMPONENTS")
                    break
                if not statement:
                    start = number
                    if words[0] != "-":
                        raise CheckError(f"{path}:{number}: cannot parse the component line '{line.strip()}'")
                for word in words:
                    if word.endswith(";"):
                        if word != ";":
                            statement.append(word[:-1])
                        if len(statement) < 3 or not MASTER_WORD.match(statement[2]):
                            raise CheckError(f"{path}:{start}: cannot parse the component "
                                             f"'{' '.join(statement)[:100]} ;'")
                        components.append((statement[1], statement[2]))
                        statement = []
                    else:
                        statement.append(word)
            else:
                raise CheckError(f"{path}: COMPONENTS section does not end")
            break
    if declared is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise CheckError(f"{path}: {len(components)} components read, {declared} declared")
    if not components:
        raise CheckError(f"{path}: the COMPONENTS section is empty")
    return components


def def_name(name):
    """An instance name as the netlist writes it: DEF's escapes removed."""
    return re.sub(r"\\(.)", r"\1", name)


def instance_pattern(text):
    """'*' and '?' are wildcards; everything else, brackets too, is literal."""
    parts = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\" and index + 1 < len(text):
            parts.append(re.escape(text[index + 1]))
            index += 2
            continue
        parts.append(".*" if char == "*" else "." if char == "?" else re.escape(char))
        index += 1
    return re.compile("".join(parts) + r"\Z")


def parse_allow(entries):
    allows = []
    for entry in entries:
        master, separator, instance = entry.partition("=")
        if not separator or not master.strip() or not instance.strip():
            raise CheckError(f"--allow {entry}: expected MASTER_PATTERN=INSTANCE_PATTERN")
        allows.append((entry, master.strip(), instance_pattern(instance.strip())))
    return allows


def check(components, patterns, allows, blocks):
    offending = defaultdict(list)
    matched_by = {}
    allowed = Counter()
    skipped = 0
    verdicts = {}
    for name, master in components:
        if master in blocks:
            skipped += 1
            continue
        if master not in verdicts:
            verdicts[master] = next((pattern for pattern in patterns if fnmatchcase(master, pattern)), None)
        pattern = verdicts[master]
        if pattern is None:
            continue
        plain = def_name(name)
        allow = next((entry for entry, cells, instances in allows
                      if fnmatchcase(master, cells) and instances.match(plain)), None)
        if allow is not None:
            allowed[allow] += 1
            continue
        offending[master].append(plain)
        matched_by[master] = pattern
    return offending, matched_by, allowed, skipped


def main():
    parser = argparse.ArgumentParser(description="no cell of the flow's dont-use list in a final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells-mk", help="make file with the list, flow/cells.mk")
    parser.add_argument("--variable", default=VARIABLE, help="the list's make variable")
    parser.add_argument("--pattern", action="append", default=[], help="a further dont-use pattern")
    parser.add_argument("--allow", action="append", default=[], metavar="MASTER_PATTERN=INSTANCE_PATTERN",
                        help="a listed cell that the RTL instantiates, allowed on these instances only")
    parser.add_argument("--lef", action="append", default=[], help="LEF whose CLASS BLOCK macros are skipped")
    parser.add_argument("--names", type=int, default=3, help="instance names shown for each master")
    args = parser.parse_args()

    try:
        patterns = []
        sources = []
        if args.cells_mk:
            listed = read_cells_mk(args.cells_mk, args.variable)
            patterns += listed
            sources.append(f"{len(listed)} from {args.variable} of {args.cells_mk}")
        for pattern in args.pattern:
            if not PATTERN_WORD.match(pattern):
                raise CheckError(f"--pattern '{pattern}' is no cell name pattern")
            patterns.append(pattern)
        if args.pattern:
            sources.append(f"{len(args.pattern)} given")
        if not patterns:
            raise CheckError("no dont-use patterns: give --cells-mk or --pattern")
        allows = parse_allow(args.allow)
        blocks = read_blocks(args.lef) if args.lef else set()
        components = read_components(args.def_file)
    except CheckError as error:
        print(f"check_dont_use: FAIL: {error}")
        return 1

    offending, matched_by, allowed, skipped = check(components, patterns, allows, blocks)
    print(f"check_dont_use: {len(patterns)} patterns ({', '.join(sources)}): {' '.join(patterns)}")
    found = sum(len(names) for names in offending.values())
    for master, names in sorted(offending.items(), key=lambda item: (-len(item[1]), item[0])):
        shown = ", ".join(names[:args.names]) + (", ..." if len(names) > args.names else "")
        print(f"check_dont_use: {len(names)} {master} (listed by {matched_by[master]}): {shown}")
    if allows:
        allowed_text = f"{sum(allowed.values())} wrapper cells allowed (" + "; ".join(
            f"{entry}: {allowed[entry]}" for entry, _, _ in allows) + ")"
    else:
        allowed_text = "no wrapper cells allowed"
    skipped_text = f", {skipped} blocks skipped" if args.lef else ", no LEF, nothing skipped"
    masters = f" of {len(offending)} masters" if offending else ""
    verdict = "FAIL" if found else "pass"
    print(f"check_dont_use: {args.def_file}: {len(components)} components read, "
          f"{found} listed cells found{masters}, {allowed_text}{skipped_text}: {verdict}")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
