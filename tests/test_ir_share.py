import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "ir_share.py"
CASES = ROOT / "tests" / "cases" / "ir_share"


def run(top_case, top_level="lsync_top", partition_case="partition"):
    command = [sys.executable, str(SCRIPT), "--total", "3",
               "--level", "link_group", str(CASES / f"{partition_case}.json"), "1",
               "--level", top_level, str(CASES / f"{top_case}.json"), "2"]
    return subprocess.run(command, capture_output=True, text=True)


def test_levels_within_their_shares_pass():
    result = run("top")
    assert result.returncode == 0, result.stdout
    assert "lsync_top VDD 1.700% (share 2%): pass" in result.stdout
    assert "all levels VDD 2.320% (limit 3%): pass" in result.stdout


def test_level_over_its_share_fails():
    result = run("top_over")
    assert result.returncode == 1
    assert "over the share: lsync_top VDD" in result.stdout


@pytest.mark.parametrize("case, message", [
    ("top_error", "did not run to an answer"),
    ("top_no_figure", "has no figure ir_drop_pct"),
    ("top_unread", "cannot read the drop of drop/VSS"),
    ("top_no_check", "has no ir check"),
    ("top_one_net", "VSS has no drop at lsync_top"),
    ("top_other_figure", "is not the worst net's drop"),
    ("absent", "no report"),
])
def test_unreadable_report_fails(case, message):
    result = run(case)
    assert result.returncode == 1
    assert message in result.stdout


def test_report_of_another_level_fails():
    result = run("top", partition_case="top")
    assert result.returncode == 1
    assert "is the report of 'lsync_top'" in result.stdout
