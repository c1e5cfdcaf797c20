import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "register_changes.py"

pytestmark = pytest.mark.skipif(shutil.which("yosys") is None, reason="needs Yosys")

LIBERTY = """library (tiny) {
  cell (INVx1) {
    area : 1;
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (AND2x1) {
    area : 1;
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (DFFQN) {
    area : 1;
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
}
"""

# two registers: r1 takes a & b, r2 takes !a; the gates are named freely
NETLIST = """module top (clk, a, b, q1, q2);
  input clk, a, b;
  output q1, q2;
  wire n1, n2;
  AND2x1 {g1} (.A(a), .B({b}), .Y(n1));
  INVx1 g2 (.A(a), .Y(n2));
  DFFQN \\r1$_DFF_P_  (.CLK(clk), .D(n1), .QN(q1));
  DFFQN \\r2$_DFF_P_  (.CLK(clk), .D(n2), .QN(q2));
endmodule
"""


def run(tmp_path, changed_text):
    (tmp_path / "tiny.lib").write_text(LIBERTY)
    (tmp_path / "base.v").write_text(NETLIST.format(g1="g1", b="b"))
    (tmp_path / "changed.v").write_text(changed_text)
    return subprocess.run([sys.executable, str(SCRIPT), "--base", str(tmp_path / "base.v"),
                           "--changed", str(tmp_path / "changed.v"), "--top", "top",
                           "--lib", str(tmp_path / "tiny.lib"), "--work", str(tmp_path / "work"),
                           "--out", str(tmp_path / "registers.txt")], capture_output=True, text=True)


def test_renamed_gates_change_nothing(tmp_path):
    result = run(tmp_path, NETLIST.format(g1="other_name", b="b"))
    assert result.returncode == 0, result.stderr
    assert "register_changes: 0 registers' next states differ" in result.stdout
    assert (tmp_path / "registers.txt").read_text() == ""


def test_changed_next_state(tmp_path):
    result = run(tmp_path, NETLIST.format(g1="g1", b="a"))
    assert result.returncode == 0, result.stderr
    assert "register_changes: next state differs: r1" in result.stdout
    assert "register_changes: 1 registers' next states differ" in result.stdout
    assert (tmp_path / "registers.txt").read_text() == "r1\n"


def test_unread_netlist_fails(tmp_path):
    result = run(tmp_path, NETLIST.format(g1="g1", b="b").replace("endmodule", ""))
    assert result.returncode == 1
    assert "Yosys exit" in result.stderr
