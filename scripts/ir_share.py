#!/usr/bin/env python3
import argparse
import json
import re
import sys


class CheckError(Exception):
    pass


def number(value, what):
    if isinstance(value, dict):
        value = value.get("value")
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise CheckError(f"{what} is not a number: {value!r}")
    return float(value)


def read_drops(level, path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise CheckError(f"{level}: no report ({error.strerror}: {path})")
    except json.JSONDecodeError as error:
        raise CheckError(f"{level}: {path} is not JSON ({error})")
    if not isinstance(report, dict):
        raise CheckError(f"{level}: {path} is not a report")
    if report.get("top") != level:
        raise CheckError(f"{level}: {path} is the report of {report.get('top')!r}")

    check = (report.get("checks") or {}).get("ir")
    if check is None:
        raise CheckError(f"{level}: {path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise CheckError(f"{level}: the ir check did not run to an answer ({check.get('status')})")
    figures = report.get("figures") or {}
    if "ir_drop_pct" not in figures:
        raise CheckError(f"{level}: {path} has no figure ir_drop_pct")
    worst = number(figures["ir_drop_pct"], f"{level}: ir_drop_pct")

    drops = {}
    for item in check.get("items") or []:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"^\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %", item.get("text", ""))
        if not match:
            raise CheckError(f"{level}: cannot read the drop of {name}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        raise CheckError(f"{level}: the ir check gives no drop for any net")
    # the items carry five significant digits
    if abs(max(drops.values()) - worst) > 1e-4 * max(worst, 1.0):
        raise CheckError(f"{level}: ir_drop_pct {worst:g} is not the worst net's drop "
                         f"({max(drops.values()):g})")
    return drops


def main():
    parser = argparse.ArgumentParser(description="each level's static drop against its share of the rail's limit")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "REPORT", "SHARE"),
                        help="a level, its sign-off report.json and its share in percent")
    parser.add_argument("--total", type=float, required=True, help="limit of the levels together, in percent")
    args = parser.parse_args()

    failures = []
    try:
        levels = [(name, path, float(share)) for name, path, share in args.level]
        drops = {}
        for name, path, share in levels:
            drops[name] = read_drops(name, path)
            for net, value in sorted(drops[name].items()):
                verdict = "pass" if value <= share else "FAIL"
                print(f"ir_share: {name} {net} {value:.3f}% (share {share:g}%): {verdict}")
                if value > share:
                    failures.append(f"{name} {net}")
        nets = set().union(*(set(values) for values in drops.values()))
        for net in sorted(nets):
            missing = [name for name in drops if net not in drops[name]]
            if missing:
                raise CheckError(f"{net} has no drop at {', '.join(missing)}")
            total = sum(drops[name][net] for name in drops)
            verdict = "pass" if total <= args.total else "FAIL"
            print(f"ir_share: all levels {net} {total:.3f}% (limit {args.total:g}%): {verdict}")
            if total > args.total:
                failures.append(f"all levels {net}")
    except (CheckError, ValueError) as error:
        print(f"ir_share: FAIL: {error}")
        return 1
    if failures:
        print(f"ir_share: FAIL: over the share: {', '.join(failures)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
