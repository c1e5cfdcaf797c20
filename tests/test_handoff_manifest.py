import csv
import hashlib
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "handoff_manifest.py"
LEVELS = ["link_group", "lsync_top"]
SUFFIXES = [".gds", ".def", ".odb", ".lef", "_ss.lib", "_tt.lib", "_ff.lib", "_ss.spef", "_tt.spef", "_ff.spef",
            ".v", "_pg.v", "_func.sdc", "_shift.sdc"]


def build(tmp_path):
    folder = tmp_path / "handoff"
    for level in LEVELS:
        (folder / level).mkdir(parents=True)
        for suffix in SUFFIXES:
            (folder / level / f"{level}{suffix}").write_text(f"{level}{suffix} view\n")
    return folder


def run(folder, out):
    return subprocess.run(
        [sys.executable, str(SCRIPT), "--dir", str(folder), "--run", "H0", "--commit", "abc1234",
         "--out", str(out), *LEVELS],
        capture_output=True, text=True)


def test_every_view_listed(tmp_path):
    folder = build(tmp_path)
    out = tmp_path / "manifest.csv"
    result = run(folder, out)
    assert result.returncode == 0, result.stdout
    with open(out, newline="") as stream:
        rows = list(csv.DictReader(stream))
    assert len(rows) == len(LEVELS) * len(SUFFIXES)
    for row in rows:
        data = (folder / row["file"]).read_bytes()
        assert row["sha256"] == hashlib.sha256(data).hexdigest()
        assert int(row["bytes"]) == len(data)
        assert row["commit"] == "abc1234" and row["run"] == "H0"
        assert row["generator"]


def test_missing_view_fails(tmp_path):
    folder = build(tmp_path)
    (folder / "lsync_top" / "lsync_top_ff.lib").unlink()
    out = tmp_path / "manifest.csv"
    result = run(folder, out)
    assert result.returncode == 1
    assert "lsync_top/lsync_top_ff.lib (not there)" in result.stdout
    assert not out.exists()


def test_empty_view_fails(tmp_path):
    folder = build(tmp_path)
    (folder / "link_group" / "link_group_shift.sdc").write_text("")
    result = run(folder, tmp_path / "manifest.csv")
    assert result.returncode == 1
    assert "link_group/link_group_shift.sdc (empty)" in result.stdout
