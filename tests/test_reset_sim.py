import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "reset_sim.py"
CASES = ROOT / "tests" / "cases" / "reset_sim"


# the simulator command is set in the make include of the tools
def simulator():
    command = os.environ.get("CHECKS_RTL_SIMULATOR")
    if not command:
        command = subprocess.run(["make", "-s", "--no-print-directory", "-C", str(ROOT), "print-CHECKS_RTL_SIMULATOR"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    return command


def run(tmp_path, top=None, command=None, *extra):
    arguments = [sys.executable, str(SCRIPT), "--simulator", command or simulator(),
                 "--build", str(tmp_path / "build"), "--source", str(CASES / "lsync_pkg.sv"),
                 "--source", str(top or CASES / "lsync_top.sv"), *extra]
    return subprocess.run(arguments, capture_output=True, text=True, timeout=300)


def variant(tmp_path, old, new):
    text = (CASES / "lsync_top.sv").read_text()
    assert old in text
    path = tmp_path / "lsync_top.sv"
    path.write_text(text.replace(old, new))
    return path


def test_reset_outputs_known(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "0 unknown bits: pass" in result.stdout
    assert "core 693.0 ps low 160 cycles, ring 10000.0 ps low 8 cycles" in result.stdout


def test_register_without_reset_fails(tmp_path):
    top = variant(tmp_path, "      sts_lock <= '0;\n", "")
    result = run(tmp_path, top)
    assert result.returncode == 1
    assert "SIGNAL sts_lock: " in result.stdout and "unknown bits: FAIL" in result.stdout
    assert "UNKNOWN rd_flag[0]" in result.stdout


def test_ring_output_without_reset_fails(tmp_path):
    top = variant(tmp_path, "ring_out_frame <= 1'b0;", "ring_out_frame <= ring_out_frame;")
    top.write_text(top.read_text().replace("ring_out_frame <= ring_in_frame;", "ring_out_frame <= ring_out_frame ^ ring_in_frame;"))
    result = run(tmp_path, top)
    assert result.returncode == 1
    assert "SIGNAL ring_out_frame" in result.stdout


def test_harness_timeout_fails(tmp_path):
    top = variant(tmp_path, "always_ff @(posedge core_clk) core_sync", "initial #1 $finish;\n  always_ff @(posedge core_clk) core_sync")
    result = run(tmp_path, top)
    assert result.returncode == 1
    assert "did not reach its end" in result.stdout


def test_broken_source_fails(tmp_path):
    top = variant(tmp_path, "endmodule", "")
    result = run(tmp_path, top)
    assert result.returncode == 1
    assert "the simulator ended with" in result.stdout


def test_missing_source_fails(tmp_path):
    result = run(tmp_path, tmp_path / "absent.sv")
    assert result.returncode == 1
    assert "missing source" in result.stdout


KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"


def run_netlist(tmp_path, netlist, *extra):
    arguments = [sys.executable, str(SCRIPT), "--simulator", simulator(), "--build", str(tmp_path / "build"),
                 "--source", str(CASES / "lsync_pkg.sv"), "--netlist", str(netlist), *extra]
    return subprocess.run(arguments, capture_output=True, text=True, timeout=300)


def test_netlist_outputs_known(tmp_path):
    result = run_netlist(tmp_path, CASES / "netlist.v", "--kit-models", str(KIT_MODELS))
    assert result.returncode == 0, result.stdout
    assert "0 unknown bits: pass" in result.stdout


def test_netlist_register_without_reset_fails(tmp_path):
    text = (CASES / "netlist.v").read_text()
    old = "lock_reg (.CLK(core_clk), .D(run), .QN(lock_q));"
    assert old in text
    netlist = tmp_path / "netlist.v"
    netlist.write_text(text.replace(old, "lock_reg (.CLK(core_clk), .D(lock_q), .QN(lock_q));"))
    result = run_netlist(tmp_path, netlist, "--kit-models", str(KIT_MODELS))
    assert result.returncode == 1
    assert "SIGNAL sts_lock: " in result.stdout


def test_netlist_without_cell_models_fails(tmp_path):
    result = run_netlist(tmp_path, CASES / "netlist.v")
    assert result.returncode == 1
    assert "needs --kit-models" in result.stdout


SPARES = """ TIELOx1_ASAP7_75t_L spare_0_tie (.L(spare_0_low));
 INVx1_ASAP7_75t_L spare_0_0 (.A(spare_0_low));
 NAND2x1_ASAP7_75t_L spare_0_1 (.A(spare_0_low), .B(spare_0_low));
 SDFHx1_ASAP7_75t_L spare_0_2 (.CLK(spare_0_low), .D(spare_0_low), .SE(spare_0_low), .SI(spare_0_low));
endmodule
module lsync_top"""


def spare_netlist(tmp_path, old=None, new=None):
    text = (CASES / "netlist.v").read_text()
    assert text.count("endmodule\nmodule lsync_top") == 1
    text = text.replace("endmodule\nmodule lsync_top", SPARES)
    if old is not None:
        assert old in text
        text = text.replace(old, new)
    netlist = tmp_path / "netlist.v"
    netlist.write_text(text)
    return netlist


def test_netlist_with_spares_outputs_known(tmp_path):
    result = run_netlist(tmp_path, spare_netlist(tmp_path), "--kit-models", str(KIT_MODELS))
    assert result.returncode == 0, result.stdout
    assert "0 unknown bits: pass" in result.stdout


def test_spare_flip_flop_driving_an_output_fails(tmp_path):
    netlist = spare_netlist(tmp_path, "flag_out (.A(flag_q)", "flag_out (.A(spare_q)")
    netlist.write_text(netlist.read_text().replace(".SI(spare_0_low));", ".SI(spare_0_low), .QN(spare_q));"))
    result = run_netlist(tmp_path, netlist, "--kit-models", str(KIT_MODELS))
    assert result.returncode == 1
    assert "SIGNAL rd_flag: " in result.stdout
