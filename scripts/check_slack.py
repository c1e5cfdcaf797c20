#!/usr/bin/env python3

import argparse
import re
import sys

SETUP_KEYS = ["setup_wns_ps"]
HOLD_KEYS = ["hold_wns_slow_ps", "hold_wns_fast_ps"]
# hold is judged once the tree is built, because before it the clocks are
# ideal and hold is not repaired
HOLD_STAGES = {"cts", "route", "final"}


def read_report(path):
    figures = {}
    pattern = re.compile(r"^report: (\S+) = (\S+)")
    with open(path) as report:
        for line in report:
            match = pattern.match(line)
            if match:
                figures[match.group(1)] = match.group(2)
    return figures


def read_pending(path):
    keys = set()
    try:
        with open(path) as pending:
            for line in pending:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("stage")
    parser.add_argument("report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    figures = read_report(args.report)
    pending = read_pending(args.pending)
    keys = list(SETUP_KEYS)
    if args.stage in HOLD_STAGES:
        keys += HOLD_KEYS

    failures = 0
    for key in keys:
        if key not in figures:
            print(f"FAIL {args.level} {args.stage}: {key} missing from {args.report}")
            failures += 1
            continue
        try:
            value = float(figures[key])
        except ValueError:
            print(f"FAIL {args.level} {args.stage}: {key} = {figures[key]} is not a number")
            failures += 1
            continue
        row = f"slack_{args.level}_{args.stage}_{key}"
        if value < 0 and row not in pending:
            print(f"FAIL {args.level} {args.stage}: {key} = {value} ps, not listed as {row}")
            failures += 1
        elif value < 0:
            print(f"OPEN {args.level} {args.stage}: {key} = {value} ps, listed as {row}")
        else:
            print(f"PASS {args.level} {args.stage}: {key} = {value} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
