import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "check_slack.py"


def run(tmp_path, report_text, stage="place", pending_text=""):
    report = tmp_path / "report.log"
    report.write_text(report_text)
    pending = tmp_path / "pending"
    pending.write_text(pending_text)
    return subprocess.run(
        [sys.executable, str(SCRIPT), "link_group", stage, str(report), "--pending", str(pending)],
        capture_output=True, text=True)


def test_positive_slack_passes(tmp_path):
    result = run(tmp_path, "report: setup_wns_ps = 54.7\n")
    assert result.returncode == 0, result.stdout


def test_negative_slack_fails(tmp_path):
    result = run(tmp_path, "report: setup_wns_ps = -3.2\n")
    assert result.returncode == 1
    assert "not listed" in result.stdout


def test_listed_negative_slack_passes(tmp_path):
    pending = "slack_link_group_place_setup_wns_ps  -3.2 ps at placement\n"
    result = run(tmp_path, "report: setup_wns_ps = -3.2\n", pending_text=pending)
    assert result.returncode == 0, result.stdout


def test_missing_figure_fails(tmp_path):
    result = run(tmp_path, "report: cells = 10\n")
    assert result.returncode == 1
    assert "missing" in result.stdout


def test_unparsed_value_fails(tmp_path):
    result = run(tmp_path, "report: setup_wns_ps = nan-ish\n")
    assert result.returncode == 1


def test_hold_judged_after_tree(tmp_path):
    text = "report: setup_wns_ps = 5\nreport: hold_wns_slow_ps = 1\nreport: hold_wns_fast_ps = -2\n"
    assert run(tmp_path, text, stage="place").returncode == 0
    assert run(tmp_path, text, stage="route").returncode == 1
