import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "utilization.py"
CASES = ROOT / "tests" / "cases" / "utilization"


def run(*args):
    if "--pending" not in args:
        args = (*args, "--pending", str(CASES / "no_pending"))
    command = [sys.executable, str(SCRIPT), "--level", "case", "--lef", str(CASES / "cells.lef"),
               "--target", "62", *args]
    return subprocess.run(command, capture_output=True, text=True)


def test_floorplan_on_target_passes_and_reports_later_stages():
    result = run("--floorplan", str(CASES / "floorplan.def"), "--placed", str(CASES / "placed.def"),
                 "--routed", str(CASES / "routed.def"), "--settings", str(CASES / "settings.txt"))
    assert result.returncode == 0, result.stdout
    assert "floorplan 62.00% of 100.0 um2" in result.stdout
    assert "placed 68.00%" in result.stdout
    assert "routed 70.00%" in result.stdout
    assert "fill and decap 5.0 um2" in result.stdout


def test_floorplan_off_target_fails():
    result = run("--floorplan", str(CASES / "floorplan_over.def"))
    assert result.returncode == 1
    assert "63.50%" in result.stdout and "FAIL" in result.stdout


def test_unmeasured_stages_are_named():
    result = run("--floorplan", str(CASES / "floorplan.def"))
    assert result.returncode == 0
    assert "routed: not measured" in result.stdout


def test_other_floorplan_target_fails():
    result = run("--floorplan", str(CASES / "floorplan.def"), "--settings", str(CASES / "settings_other.txt"))
    assert result.returncode == 1
    assert "built for 64%" in result.stdout


def test_unknown_master_fails():
    result = run("--floorplan", str(CASES / "unknown.def"))
    assert result.returncode == 1
    assert "NOSUCHCELL is in no LEF" in result.stdout


def test_missing_def_fails():
    result = run("--floorplan", str(CASES / "floorplan.def"), "--placed", str(CASES / "absent.def"))
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_spares_count_as_cells_and_are_named():
    result = run("--floorplan", str(CASES / "floorplan.def"), "--placed", str(CASES / "placed_spares.def"))
    assert result.returncode == 0, result.stdout
    assert "placed 73.00% (cells 48.0, of them spares 5.0, taps 5.0" in result.stdout


def test_listed_miss_is_open(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("check_utilization/case/floorplan  63.50% for a stated cause\n")
    result = run("--floorplan", str(CASES / "floorplan_over.def"), "--pending", str(pending))
    assert result.returncode == 0, result.stdout
    assert "OPEN (check_utilization/case/floorplan: 63.50% for a stated cause)" in result.stdout


def test_listed_item_that_is_met_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("check_utilization/case/floorplan  a miss listed for the test\n")
    result = run("--floorplan", str(CASES / "floorplan.def"), "--pending", str(pending))
    assert result.returncode == 1
    assert "is listed as open" in result.stdout
