import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "spare_reach.py"
HEADER = "register\tmaster\tdrive\tslew_ps\tgroup\tdistance_um\tmodel_slew_ps\n"


def write(tmp_path, name, rows, header=HEADER):
    path = tmp_path / name
    path.write_text(header + "".join("\t".join(row) + "\n" for row in rows))
    return path


def run(tmp_path, reports, pending="", margin=None):
    (tmp_path / "pending").write_text(pending)
    command = [sys.executable, str(SCRIPT), "--pending", str(tmp_path / "pending")]
    if margin is not None:
        command += ["--margin", str(margin)]
    for level, path in reports:
        command += ["--level", level, str(path)]
    return subprocess.run(command, capture_output=True, text=True)


GOOD = [["a_reg", "SDFHx2_ASAP7_75t_L", "2", "20.0", "3", "12.00", "37.3"],
        ["b_reg", "SDFHx1_ASAP7_75t_R", "1", "30.0", "4", "8.00", "55.4"]]
FAR = GOOD + [["c_reg", "SDFHx1_ASAP7_75t_R", "1", "40.0", "4", "10.00", "70.0"]]


def test_within_limit_passes(tmp_path):
    result = run(tmp_path, [("link_group", write(tmp_path, "good.tsv", GOOD))])
    assert result.returncode == 0, result.stdout
    assert "worst 55.4 ps at b_reg" in result.stdout


def test_register_over_limit_fails(tmp_path):
    result = run(tmp_path, [("link_group", write(tmp_path, "far.tsv", FAR))])
    assert result.returncode == 1
    assert "worst 70.0 ps at c_reg" in result.stdout and "1 over 60 ps with 0 ps for the routed change: FAIL" in result.stdout


def test_margin_for_the_routed_change(tmp_path):
    # 55.4 ps by the model passes alone and fails once a change's 5 ps are added
    result = run(tmp_path, [("link_group", write(tmp_path, "good.tsv", GOOD))], margin=5)
    assert result.returncode == 1
    assert "1 over 60 ps with 5 ps for the routed change: FAIL" in result.stdout


def test_listed_miss_is_open(tmp_path):
    pending = "check_spare_reach/link_group/model_slew_ps  70.0 ps at c_reg for a stated cause\n"
    result = run(tmp_path, [("link_group", write(tmp_path, "far.tsv", FAR))], pending)
    assert result.returncode == 0, result.stdout
    assert "OPEN" in result.stdout


def test_listed_item_that_passes_fails(tmp_path):
    pending = "check_spare_reach/link_group/model_slew_ps  listed with a reason here\n"
    result = run(tmp_path, [("link_group", write(tmp_path, "good.tsv", GOOD))], pending)
    assert result.returncode == 1
    assert "listed as open but passes" in result.stdout


@pytest.mark.parametrize("rows, header, message", [
    ([], HEADER, "no registers"),
    (GOOD, "register\tmaster\n", "header"),
    ([["a_reg", "SDFHx1", "1", "20.0", "3", "12.00"]], HEADER, "6 fields"),
    ([["a_reg", "SDFHx1", "1", "20.0", "3", "far", "37.3"]], HEADER, "unreadable figure"),
])
def test_unreadable_report_fails(tmp_path, rows, header, message):
    result = run(tmp_path, [("link_group", write(tmp_path, "bad.tsv", rows, header))])
    assert result.returncode == 1
    assert message in result.stdout


def test_missing_report_fails(tmp_path):
    result = run(tmp_path, [("link_group", tmp_path / "absent.tsv")])
    assert result.returncode == 1
    assert "no report" in result.stdout
