import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "scan_shift.py"
CASES = ROOT / "tests" / "cases" / "scan_shift"
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"


# the simulator command is set in the make include of the tools
def simulator():
    command = os.environ.get("CHECKS_SIMULATOR")
    if not command:
        command = subprocess.run(["make", "-s", "--no-print-directory", "-C", str(ROOT), "print-CHECKS_SIMULATOR"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    return command.replace("--threads 4", "--threads 2")


def variant(tmp_path, name, old, new):
    text = (CASES / name).read_text()
    assert old in text
    path = tmp_path / name
    path.write_text(text.replace(old, new))
    return path


def run(tmp_path, top=None, part=None, command=None, *extra):
    top = top or CASES / "top.v"
    part = part or CASES / "part.v"
    arguments = [sys.executable, str(SCRIPT), "--top", "tiny_top", "--netlist", str(top), "--block", str(part),
                 "--kit-models", str(KIT_MODELS), "--clock", "core_clk", "--clock", "ring_clk",
                 "--margin", "4", "--pattern", "16", "--build", str(tmp_path / "build"),
                 "--simulator", command or simulator(), *extra]
    return subprocess.run(arguments, capture_output=True, text=True, timeout=300)


def test_stitched_chains_shift(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "tiny_top chain 0: 7 registers, through 2 blocks" in result.stdout
    assert "tiny_top chain 1: 3 registers, through 2 blocks" in result.stdout
    assert "tiny_top chain 2: 1 registers" in result.stdout
    assert "3 chains" in result.stdout and "0 failed" in result.stdout


def test_partition_alone_shifts(tmp_path):
    arguments = [sys.executable, str(SCRIPT), "--top", "part", "--netlist", str(CASES / "part.v"),
                 "--kit-models", str(KIT_MODELS), "--clock", "clk", "--build", str(tmp_path / "build"),
                 "--simulator", simulator()]
    result = subprocess.run(arguments, capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout
    assert "part: 2 chains" in result.stdout


def test_register_not_in_shift_fails(tmp_path):
    top = variant(tmp_path, "top.v", ".SE(scan_en),\n    .SI(scan_in[2])", ".SE(1'b0),\n    .SI(scan_in[2])")
    result = run(tmp_path, top=top)
    assert result.returncode == 1
    assert "wrong, first fault at cycle" in result.stdout and "1 failed" in result.stdout


def test_gated_clock_closed_while_shifting_fails(tmp_path):
    part = variant(tmp_path, "part.v", ".SE(se_buf),\n    .GCLK(gclk)", ".SE(1'b0),\n    .GCLK(gclk)")
    result = run(tmp_path, part=part)
    assert result.returncode == 1
    assert "unknown" in result.stdout and "first fault" in result.stdout


def test_forked_chain_fails(tmp_path):
    part = variant(tmp_path, "part.v", ".SI(n_buf),", ".SI(n_inv),")
    result = run(tmp_path, part=part)
    assert result.returncode == 1
    assert "forks" in result.stdout


def test_open_chain_fails(tmp_path):
    top = variant(tmp_path, "top.v", ".SI(p1_so[1]),", ".SI(floating),")
    result = run(tmp_path, top=top)
    assert result.returncode == 1
    assert "chain 1 stops" in result.stdout


def test_chain_without_registers_fails(tmp_path):
    top = variant(tmp_path, "top.v", ".SI(scan_in[2]),", ".SI(1'b0),")
    top.write_text(top.read_text().replace("assign scan_out[2] = t_q2;", "assign scan_out[2] = scan_in[2];"))
    result = run(tmp_path, top=top)
    assert result.returncode == 1
    assert "chain 2 holds no register" in result.stdout


def test_swapped_outputs_fail(tmp_path):
    top = variant(tmp_path, "top.v", "assign scan_out[0] = t_q0;\n assign scan_out[1] = t_q1;",
                  "assign scan_out[0] = t_q1;\n assign scan_out[1] = t_q0;")
    result = run(tmp_path, top=top)
    assert result.returncode == 1
    assert "ends on scan_out" in result.stdout


def test_failing_simulator_fails(tmp_path):
    result = run(tmp_path, None, None, "false {top} {files}")
    assert result.returncode == 1
    assert "the simulator ended with 1" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = run(tmp_path, top=tmp_path / "absent.v")
    assert result.returncode == 1
    assert "FAIL" in result.stdout


SPARES = """ TIELOx1_ASAP7_75t_L spare_0_tie (.L(spare_0_low));
 INVx1_ASAP7_75t_L spare_0_0 (.A(spare_0_low));
 SDFHx1_ASAP7_75t_L spare_0_1 (.CLK(spare_0_low),
    .D(spare_0_low),
    .SE(spare_0_low),
    .SI(spare_0_low));
 TAPCELL_ASAP7_75t_L tap_0 ();"""


def with_spares(tmp_path):
    part = variant(tmp_path, "part.v", " TAPCELL_ASAP7_75t_L tap_0 ();", SPARES)
    part.write_text(part.read_text().replace(" wire se_buf;", " wire se_buf;\n wire spare_0_low;"))
    return part


def test_spares_beside_the_chains_shift(tmp_path):
    result = run(tmp_path, part=with_spares(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "part: 4 scan flip-flops of its own in the chains, 1 spare flip-flops outside them" in result.stdout
    assert "tiny_top chain 1: 3 registers, through 2 blocks" in result.stdout
    assert "3 chains" in result.stdout and "0 failed" in result.stdout


def test_spare_flip_flop_in_a_chain_fails(tmp_path):
    part = with_spares(tmp_path)
    text = part.read_text()
    text = text.replace(".SI(spare_0_low));", ".SI(n_buf),\n    .QN(n_spare));").replace(".SI(n_buf),\n    .QN(n_q3)", ".SI(n_spare),\n    .QN(n_q3)")
    part.write_text(text)
    result = run(tmp_path, part=part)
    assert result.returncode == 1
    assert "chain 1 runs through spare flip-flop spare_0_1" in result.stdout


def test_scan_flip_flop_in_no_chain_fails(tmp_path):
    part = variant(tmp_path, "part.v", " TAPCELL_ASAP7_75t_L tap_0 ();",
                   " SDFHx1_ASAP7_75t_L stray (.CLK(clk),\n    .D(d),\n    .SE(se_buf),\n    .SI(1'b0));\n"
                   " TAPCELL_ASAP7_75t_L tap_0 ();")
    result = run(tmp_path, part=part)
    assert result.returncode == 1
    assert "part: 1 scan flip-flops in no chain, such as stray" in result.stdout
