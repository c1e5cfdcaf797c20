import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "gate_activity.py"
MESSAGES = ["--trailer", "^# ", "--assertion", "ASSERTION FAILED"]
CYCLES = 3600


def gate_names():
    names = []
    for group in range(6):
        partition = f"tb.dut.g_group[{group}].u_group"
        for link in range(8):
            lane = f"{partition}.g_lane[{link}].u_lane"
            names += [f"{lane}.u_buffer.g_entry[{i}].u_gate" for i in range(3)]
            names += [f"{lane}.u_buffer.u_wdata_gate", f"{lane}.u_buffer.u_read_gate"]
            names += [f"{lane}.u_gearbox.g_slice[{k}].u_gate" for k in range(4)]
            names += [f"{lane}.u_check.u_first_gate", f"{lane}.u_check.u_crc_low_gate"]
            names += [f"{lane}.u_check.g_step[{k}].u_gate" for k in range(4)]
            names.append(f"{partition}.g_word[{link}].u_gate")
    for link in range(48):
        names.append(f"tb.dut.u_out_stage.g_link[{link}].u_gate")
        names.append(f"tb.dut.u_error_acct.g_lane[{link}].u_lane.u_count_gate")
        names.append(f"tb.dut.u_error_acct.g_lane[{link}].u_lane.u_history_gate")
    names.append("tb.dut.u_out_stage.u_bunch_gate")
    return names


def activity_lines(names, opened=900, total=CYCLES):
    return [f"GATE_ACTIVITY {name} {opened} {total}" for name in names]


def write_log(tmp_path, lines, verdict="BENCH PASS"):
    path = tmp_path / "workload.log"
    path.write_text("\n".join(["FIGURE link_words_per_bx 8", verdict, "# finish", *lines, "# report"]) + "\n")
    return path


def report(tmp_path, log):
    command = [sys.executable, str(SCRIPT), "report", str(log), "--out", str(tmp_path / "out"), "--orbit-bx", "8",
               *MESSAGES]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_full_log_reports_every_bank(tmp_path):
    result = report(tmp_path, write_log(tmp_path, activity_lines(gate_names())))
    assert result.returncode == 0, result.stdout
    assert "913 gates (128 a partition, 145 in the top) over 3600 cycles" in result.stdout
    assert "write-stage entry  partition   144    7.41%   25.00%" in result.stdout
    assert "error history      top          48    0.35%" in result.stdout
    rows = (tmp_path / "out" / "gates.tsv").read_text().splitlines()
    assert len(rows) == 914 and rows[1].endswith("\t900\t3600\t0.250000")
    assert len((tmp_path / "out" / "banks.tsv").read_text().splitlines()) == 13


def test_missing_gate_fails(tmp_path):
    names = gate_names()
    names.remove("tb.dut.g_group[3].u_group.g_lane[5].u_lane.u_check.g_step[2].u_gate")
    result = report(tmp_path, write_log(tmp_path, activity_lines(names)))
    assert result.returncode == 1
    assert "frame check step: 191 gates, expected 192" in result.stdout
    assert "partition 3: 127 gates, expected 128" in result.stdout
    assert not (tmp_path / "out" / "gates.tsv").exists()


def test_failed_run_fails(tmp_path):
    log = write_log(tmp_path, activity_lines(gate_names()), "BENCH FAIL workload edge 900: outputs differ")
    result = report(tmp_path, log)
    assert result.returncode == 1
    assert "the run did not pass: BENCH FAIL workload edge 900" in result.stdout


def test_failed_assertion_fails(tmp_path):
    lines = ["[1000] ASSERTION FAILED in tb.dut.u_out_stage.out_gate_window", *activity_lines(gate_names())]
    result = report(tmp_path, write_log(tmp_path, lines))
    assert result.returncode == 1
    assert "out_gate_window" in result.stdout


def test_log_without_activity_fails(tmp_path):
    result = report(tmp_path, write_log(tmp_path, []))
    assert result.returncode == 1
    assert "no gate activity lines" in result.stdout


def test_unreadable_line_fails(tmp_path):
    lines = activity_lines(gate_names())
    lines[7] = lines[7].rsplit(" ", 1)[0]
    result = report(tmp_path, write_log(tmp_path, lines))
    assert result.returncode == 1
    assert "unreadable activity line" in result.stdout


def test_unknown_gate_fails(tmp_path):
    lines = activity_lines(gate_names()) + ["GATE_ACTIVITY tb.dut.u_spare_gate 0 3600"]
    result = report(tmp_path, write_log(tmp_path, lines))
    assert result.returncode == 1
    assert "tb.dut.u_spare_gate matches 0 bank types" in result.stdout


def test_gate_on_another_clock_fails(tmp_path):
    lines = activity_lines(gate_names())
    lines[-1] = lines[-1].replace(" 900 3600", " 100 250")
    result = report(tmp_path, write_log(tmp_path, lines))
    assert result.returncode == 1
    assert "different or empty runs" in result.stdout


def test_missing_log_fails(tmp_path):
    result = report(tmp_path, tmp_path / "absent.log")
    assert result.returncode == 1
    assert "no log" in result.stdout


def copy(tmp_path, rtl, widen=None):
    command = [sys.executable, str(SCRIPT), "copy", "--rtl", str(rtl), "--out", str(tmp_path / "copy" / "rtl")]
    if widen:
        command += ["--widen", widen]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def test_widened_copies_change_one_line(tmp_path):
    result = copy(tmp_path, ROOT / "rtl", "out_link0")
    assert result.returncode == 0, result.stdout
    text = (tmp_path / "copy" / "rtl" / "out_stage.sv").read_text()
    assert ".enable  (k == 0 ? 1'b1 : out_load)," in text and text.count(".enable  (out_load)") == 1
    result = copy(tmp_path, ROOT / "rtl", "wdata")
    assert result.returncode == 0, result.stdout
    assert ".enable  (1'b1)," in (tmp_path / "copy" / "rtl" / "elastic_buf.sv").read_text()
    assert (tmp_path / "copy" / "rtl" / "out_stage.sv").read_text() == (ROOT / "rtl" / "out_stage.sv").read_text()


def test_widening_without_its_instance_fails(tmp_path):
    rtl = tmp_path / "rtl"
    rtl.mkdir()
    text = (ROOT / "rtl" / "elastic_buf.sv").read_text()
    (rtl / "elastic_buf.sv").write_text(text.replace("clock_gate u_wdata_gate (", "clock_gate u_data_gate ("))
    result = copy(tmp_path, rtl, "wdata")
    assert result.returncode == 1
    assert "anchor 'clock_gate u_wdata_gate (' found 0 times" in result.stdout


FAKE_SIMULATOR = """
import sys, time
test = [a for a in sys.argv[1:] if a.startswith("+test=")][0][6:]
if test == "slow":
    time.sleep(30)
if test == "crash":
    sys.exit(3)
if test == "assert":
    print("ASSERTION FAILED at 5000")
    print("    scope tb.dut.u_buffer.wdata_gate_window")
    sys.exit(1)
print("BENCH FAIL " + test + " edge 40: outputs differ" if test == "wrong" else "BENCH PASS")
print("# finish")
"""


def bench(tmp_path, expect, *names):
    simulator = tmp_path / "simulator.py"
    simulator.write_text(FAKE_SIMULATOR)
    command = [sys.executable, str(SCRIPT), "bench", "--out", str(tmp_path / "runs"), "--expect", expect,
               "--timeout", "5", *MESSAGES]
    for name in names:
        command += ["--run", name, f"{sys.executable} {simulator} +test={name} +period_ns=1"]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def test_passing_runs_pass(tmp_path):
    result = bench(tmp_path, "pass", "workload", "ring")
    assert result.returncode == 0, result.stdout
    assert "2 runs, 2 passed, 0 failed the bench, 0 broken; expected: every run passes: pass" in result.stdout


def test_caught_variant_passes(tmp_path):
    result = bench(tmp_path, "fail", "workload", "assert", "wrong")
    assert result.returncode == 0, result.stdout
    assert "assert               caught" in result.stdout
    assert "ASSERTION FAILED at 5000 scope tb.dut.u_buffer.wdata_gate_window" in result.stdout
    assert "wrong                caught" in result.stdout


def test_variant_that_passes_fails(tmp_path):
    result = bench(tmp_path, "fail", "workload", "ring")
    assert result.returncode == 1
    assert "expected: the bench fails: FAIL" in result.stdout


def test_failing_run_fails_the_unedited_copy(tmp_path):
    result = bench(tmp_path, "pass", "workload", "wrong")
    assert result.returncode == 1
    assert "1 failed the bench" in result.stdout


def test_crash_and_time_out_are_no_catch(tmp_path):
    result = bench(tmp_path, "fail", "crash", "slow")
    assert result.returncode == 1
    assert "crash                broken" in result.stdout and "exit 3" in result.stdout
    assert "slow                 broken" in result.stdout and "time-out" in result.stdout
