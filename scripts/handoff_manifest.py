#!/usr/bin/env python3
import argparse
import csv
import hashlib
import subprocess
import sys
from pathlib import Path

COPY = "tools/handoff.mk (the flow's 6_final.{kind}, copied)"
WRITER = "flow/write_handoff.tcl"

# view, corner or mode, file name after the level, generator
VIEWS = [
    ("gds", "", ".gds", COPY.format(kind="gds")),
    ("def", "", ".def", COPY.format(kind="def")),
    ("database", "", ".odb", COPY.format(kind="odb")),
    ("lef", "", ".lef", WRITER),
    ("liberty", "ss", "_ss.lib", WRITER),
    ("liberty", "tt", "_tt.lib", WRITER),
    ("liberty", "ff", "_ff.lib", WRITER),
    ("spef", "ss", "_ss.spef", WRITER),
    ("spef", "tt", "_tt.spef", WRITER),
    ("spef", "ff", "_ff.spef", WRITER),
    ("verilog", "", ".v", WRITER),
    ("verilog with supplies", "", "_pg.v", WRITER),
    ("sdc", "func", "_func.sdc", WRITER),
    ("sdc", "shift", "_shift.sdc", WRITER),
]

COLUMNS = ["level", "view", "corner or mode", "file", "bytes", "sha256", "generator", "commit", "run"]


class ManifestError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git_commit():
    def git(*args):
        result = subprocess.run(["git", *args], capture_output=True, text=True)
        if result.returncode != 0:
            raise ManifestError(f"git {' '.join(args)} failed: {result.stderr.strip()}")
        return result.stdout.strip()

    commit = git("rev-parse", "--short", "HEAD")
    if git("status", "--porcelain", "--untracked-files=no"):
        return f"working tree on {commit}"
    return commit


def rows(folder, levels, commit, run):
    missing = []
    table = []
    for level in levels:
        for view, setting, suffix, generator in VIEWS:
            name = f"{level}/{level}{suffix}"
            path = folder / name
            if not path.is_file():
                missing.append(f"{name} (not there)")
                continue
            size = path.stat().st_size
            if size == 0:
                missing.append(f"{name} (empty)")
                continue
            table.append([level, view, setting, name, size, sha256(path), generator, commit, run])
    if missing:
        raise ManifestError("missing views: " + ", ".join(missing))
    return table


def main():
    parser = argparse.ArgumentParser(description="size, checksum and origin of every hand-off view")
    parser.add_argument("--dir", required=True, type=Path, help="hand-off folder, one subfolder a level")
    parser.add_argument("--run", required=True, help="name of the hand-off run")
    parser.add_argument("--commit", help="commit that the views were built from; default the checkout's")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    try:
        if not args.run.strip():
            raise ManifestError("the run has no name")
        commit = args.commit or git_commit()
        table = rows(args.dir, args.levels, commit, args.run)
    except ManifestError as error:
        print(f"handoff_manifest: {error}")
        return 1

    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(table)
    total = sum(row[4] for row in table)
    print(f"handoff_manifest: {len(table)} views, {total} bytes, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
