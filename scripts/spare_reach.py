#!/usr/bin/env python3
"""Each register's reach to its nearest spare group on a final layout, by the
metal-only change's slew model, from the flow's stage report."""
import argparse
import csv
import sys
from pathlib import Path

from pending_items import PendingError, read_pending

COLUMNS = ["register", "master", "drive", "slew_ps", "group", "distance_um", "model_slew_ps"]


class ReachError(Exception):
    pass


def read_report(path):
    if not path.exists():
        raise ReachError(f"no report {path}")
    with path.open() as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise ReachError(f"{path}: header {header} is not {COLUMNS}")
        rows = []
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise ReachError(f"{path}:{number}: {len(row)} fields, not {len(COLUMNS)}")
            try:
                rows.append((row[0], row[1], float(row[5]), float(row[6]), row[4]))
            except ValueError:
                raise ReachError(f"{path}:{number}: unreadable figure in {row}") from None
    if not rows:
        raise ReachError(f"{path}: no registers")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("LEVEL", "REPORT"))
    parser.add_argument("--limit", type=float, default=60.0, help="slew limit, ps")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="ps that a change's routed wire adds over the model")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        pending = read_pending(Path(args.pending), "check_spare_reach/")
    except (PendingError, OSError) as error:
        print(f"spare_reach: FAIL: cannot read the open items: {error}")
        return 1
    failed = False
    for level, report in args.level:
        item = f"check_spare_reach/{level}/model_slew_ps"
        try:
            rows = read_report(Path(report))
        except (ReachError, OSError) as error:
            print(f"spare_reach: FAIL: {level}: {error}")
            failed = True
            continue
        over = [row for row in rows if row[3] + args.margin > args.limit]
        name, master, distance, slew, group = max(rows, key=lambda row: row[3])
        verdict = "pass" if not over else ("OPEN" if item in pending else "FAIL")
        print(f"spare_reach: {level}: {len(rows)} registers, worst {slew:.1f} ps at {name} ({master}) "
              f"{distance:.2f} um from group {group}, {len(over)} over {args.limit:g} ps "
              f"with {args.margin:g} ps for the routed change: {verdict}")
        if over and item not in pending:
            failed = True
        if not over and item in pending:
            print(f"spare_reach: FAIL: {item} is listed as open but passes")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
