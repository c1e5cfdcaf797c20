#!/usr/bin/env python3
"""Join two timing models of one level into the hand-off model.

Both models come from the same layout in one session: one written with the
corner's derates, one without. The checks (setup, hold, recovery, removal,
pulse width, period) are taken from the first, since a check at an input pin
folds the level's own late data path and early clock path into one value
that no derate of the level above can reach. Every delay arc is taken from
the second, because the level above derates delay arcs itself.
"""
import argparse
import re
import sys

CHECK_TYPES = re.compile(r"^(setup|hold|recovery|removal|skew|non_seq_setup|non_seq_hold|nochange)_|"
                         r"^(min_pulse_width|minimum_period)$")


class ModelError(Exception):
    pass


def groups(lines):
    """Every timing() group: its first and last line, its pin, related pin and type."""
    found = []
    pin = None
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'^\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
        if re.match(r"^\s*timing\(\)\s*\{", line):
            depth = 0
            end = index
            while True:
                depth += lines[end].count("{") - lines[end].count("}")
                if depth == 0:
                    break
                end += 1
                if end >= len(lines):
                    raise ModelError(f"timing group at line {index + 1} never closes")
            body = "".join(lines[index:end + 1])
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            if pin is None or kind is None:
                raise ModelError(f"timing group at line {index + 1} has no pin or no timing_type")
            found.append((index, end, pin, related.group(1) if related else "", kind.group(1)))
            index = end + 1
            continue
        index += 1
    return found


def templates(lines):
    """The table templates, which both models must share for their tables to mean the same."""
    text = "".join(lines)
    return re.findall(r"lu_table_template\([^)]*\)\s*\{[^}]*\}", text)


def merge(delay_lines, check_lines):
    delay_groups = groups(delay_lines)
    check_groups = groups(check_lines)
    if not delay_groups:
        raise ModelError("the delay model has no timing group")
    keys = [group[2:] for group in delay_groups]
    if keys != [group[2:] for group in check_groups]:
        raise ModelError("the two models differ in their pins or arcs")
    if templates(delay_lines) != templates(check_lines):
        raise ModelError("the two models differ in their table templates")
    merged = []
    position = 0
    checks = 0
    for delay_group, check_group in zip(delay_groups, check_groups):
        start, end, _, _, kind = delay_group
        merged.extend(delay_lines[position:start])
        if CHECK_TYPES.match(kind):
            merged.extend(check_lines[check_group[0]:check_group[1] + 1])
            checks += 1
        else:
            merged.extend(delay_lines[start:end + 1])
        position = end + 1
    merged.extend(delay_lines[position:])
    return merged, checks, len(delay_groups) - checks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--delays", required=True, help="model written without derates")
    parser.add_argument("--checks", required=True, help="model written with the corner's derates")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        with open(args.delays) as stream:
            delay_lines = stream.readlines()
        with open(args.checks) as stream:
            check_lines = stream.readlines()
        merged, checks, delays = merge(delay_lines, check_lines)
    except (OSError, ModelError) as error:
        print(f"merge_timing_model: {error}", file=sys.stderr)
        return 1
    if checks == 0:
        print("merge_timing_model: the models have no check arc", file=sys.stderr)
        return 1
    with open(args.output, "w") as stream:
        stream.writelines(merged)
    print(f"merge_timing_model: {checks} check groups with derates, {delays} delay groups without, to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
