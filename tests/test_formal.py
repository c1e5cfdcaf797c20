import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tb" / "formal"))

import prove_equal  # noqa: E402
import prove_history  # noqa: E402
from sby_run import read_status, run_cases  # noqa: E402

DESIGN = ROOT / "tests" / "cases" / "formal" / "toggle.sv"


def sby_case(tmp_path, name, defines="", source=DESIGN):
    folder = tmp_path / name
    folder.mkdir()
    sby_file = folder / f"{name}.sby"
    sby_file.write_text(f"""[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
read -formal {defines}{source.name}
prep -top toggle

[files]
{source}
""")
    return sby_file


def line(status, code):
    return f"SBY 10:00:00 [work] summary: engine_0 (abc pdr) returned {status}\nSBY 10:00:00 [work] DONE ({status}, rc={code})\n"


@pytest.mark.parametrize("output, code, status", [
    (line("PASS", 0), 0, "PASS"),
    (line("FAIL", 2), 2, "FAIL"),
])
def test_answer_is_read(output, code, status):
    assert read_status(output, code)[0] == status


@pytest.mark.parametrize("output, code, message", [
    ("", 0, "no output"),
    (line("PASS", 0) + "Traceback (most recent call last):\n", 1, "unparsed last line"),
    ("SBY 10:00:00 [work] DONE (PASS)\n", 0, "unparsed last line"),
    (line("ERROR", 16), 16, "DONE (ERROR, rc=16)"),
    (line("UNKNOWN", 4), 4, "DONE (UNKNOWN, rc=4)"),
    (line("TIMEOUT", 8), 8, "DONE (TIMEOUT, rc=8)"),
    (line("PASS", 0), 1, "but exit 1"),
    (line("FAIL", 0), 0, "but exit 0"),
])
def test_no_answer_is_not_taken(output, code, message):
    status, text = read_status(output, code)
    assert status is None
    assert message in text


def test_proof_and_control_as_expected(tmp_path, capsys):
    cases = [("holds", sby_case(tmp_path, "holds"), True),
             ("reached", sby_case(tmp_path, "reached", "-DREACHABLE "), False)]
    assert run_cases(cases, jobs=2, timeout=120) == 0
    output = capsys.readouterr().out
    assert "2 as expected, 0 missed" in output


def test_control_that_holds_is_missed(tmp_path, capsys):
    cases = [("control", sby_case(tmp_path, "control"), False)]
    assert run_cases(cases, timeout=120) == 1
    assert "MISS DONE (PASS, rc=0)" in capsys.readouterr().out


def test_proof_with_counterexample_is_missed(tmp_path, capsys):
    cases = [("proof", sby_case(tmp_path, "proof", "-DREACHABLE "), True)]
    assert run_cases(cases, timeout=120) == 1
    assert "MISS DONE (FAIL, rc=2)" in capsys.readouterr().out


@pytest.mark.parametrize("equal", [True, False])
def test_error_is_missed(tmp_path, capsys, equal):
    source = tmp_path / "toggle.sv"
    source.write_text(DESIGN.read_text().replace("endmodule", ""))
    cases = [("unread", sby_case(tmp_path, "unread", source=source), equal)]
    assert run_cases(cases, timeout=120) == 1
    assert "MISS DONE (ERROR, rc=16)" in capsys.readouterr().out


def test_crash_is_missed(tmp_path, capsys):
    cases = [("absent", sby_case(tmp_path, "absent", source=tmp_path / "absent.sv"), True)]
    assert run_cases(cases, timeout=120) == 1
    assert "MISS unparsed last line" in capsys.readouterr().out


def test_time_out_is_missed(tmp_path, capsys):
    cases = [("slow", sby_case(tmp_path, "slow"), True), ("late", sby_case(tmp_path, "late"), True)]
    assert run_cases(cases, timeout=0.01) == 2
    assert capsys.readouterr().out.count("MISS time-out after 0 s") == 2


def test_spent_budget_is_missed(tmp_path, capsys):
    cases = [("first", sby_case(tmp_path, "first"), True), ("second", sby_case(tmp_path, "second"), True)]
    assert run_cases(cases, timeout=120, budget=0.01) == 2
    assert "MISS not started, the time budget is spent" in capsys.readouterr().out


def test_missing_tool_is_missed(tmp_path, capsys, monkeypatch):
    monkeypatch.setenv("PATH", str(tmp_path))
    cases = [("proof", sby_case(tmp_path, "proof"), True), ("control", sby_case(tmp_path, "control"), False)]
    assert run_cases(cases, timeout=120) == 2
    assert capsys.readouterr().out.count("MISS sby not found") == 2


@pytest.mark.parametrize("script", [prove_equal, prove_history])
def test_every_proof_has_controls(script):
    proofs = {name for name, case in script.CASES.items() if case[-1] is True}
    controls = {name for name, case in script.CASES.items() if case[-1] is False}
    assert set(script.CONTROLS) == proofs
    listed = {control for names in script.CONTROLS.values() for control in names}
    assert listed == controls


def test_each_aligner_proof_has_its_own_control():
    first, second = (set(prove_equal.CONTROLS[name]) for name in ("align_count_inverted", "align_restart_inverted"))
    assert first - second and second - first


@pytest.mark.parametrize("name", list(prove_equal.CASES))
def test_every_case_is_written(tmp_path, name):
    # each edit must still find its text once in the RTL or the miter
    case = prove_equal.CASES[name]
    text = prove_equal.write_case(name, case, tmp_path).read_text()
    assert "start_reset.sv" in text
    assert ("-D OUTPUTS_ONLY" in text) != case[-1]


def test_lane_cases_cut_the_aligner_decoder_and_macro(tmp_path):
    for name in ["lane_marks_unlocked", *prove_equal.CONTROLS["lane_marks_unlocked"]]:
        (tmp_path / name).mkdir()
        text = prove_equal.write_case(name, prove_equal.CASES[name], tmp_path / name).read_text()
        for module in ["comma_align", "dec_8b10b", "sram_256x64"]:
            assert f"--blackboxed-module {module} " in text
        assert "cutpoint -blackbox\nchformal -remove c:g_copy*\nprep -top lane_miter\n" in text
