"""tools/equiv.py takes no x of the RTL as any value: golden_x is always free,
and a reference whose findings name an x fails the check before eqcheck."""

import argparse
import glob
import importlib.util
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent.parent
SCRIPT = ROOT / "tools" / "equiv.py"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = Path(FLOW_HOME) / "platforms" / "asap7" / "lib" / "NLDM"


# the flow's dont-use list, which synthesis takes from the make files
def dont_use_cells():
    for line in (ROOT / "flow" / "cells.mk").read_text().splitlines():
        if line.startswith("FLOW_DONT_USE_CELLS"):
            return line.split("=", 1)[1].strip()
    raise AssertionError("flow/cells.mk gives no FLOW_DONT_USE_CELLS")

# a missing tool or library fails the tests rather than skipping them
@pytest.fixture(autouse=True)
def tools_present():
    for tool in ("gatesyn", "eqcheck"):
        assert shutil.which(tool), f"{tool} is not installed"
    assert LIB_DIR.is_dir(), f"no ASAP7 libraries in {LIB_DIR}"

# a table of three entries read by a two-bit kind, each kind by its own
# constant index, as the RTL now reads its error counters
GOOD = """\
module pick (
  input  logic       clk,
  input  logic [1:0] kind,
  input  logic [3:0] a,
  input  logic [3:0] b,
  input  logic [3:0] c,
  output logic [3:0] q
);
  logic [2:0][3:0] table_q;
  always_ff @(posedge clk) begin
    table_q[0] <= a;
    table_q[1] <= b;
    table_q[2] <= c;
  end
  always_ff @(posedge clk) begin
    q <= '0;
    for (int k = 0; k < 3; k++) begin
      if (kind == 2'(k)) begin
        q <= table_q[k];
      end
    end
  end
endmodule
"""

# the same table read by the kind itself, guarded by kind < 3 but past its
# end as written, as error_acct.sv read it at 98961a4
PAST_END = GOOD.replace(
    """    for (int k = 0; k < 3; k++) begin
      if (kind == 2'(k)) begin
        q <= table_q[k];
      end
    end
""",
    """    if (kind < 2'd3) begin
      q <= table_q[kind];
    end
""",
)

# two arms on exclusive conditions, which the reference writes with an x for
# neither, as elastic_buf.sv loaded its memory address at 98961a4
EXCLUSIVE = GOOD.replace(
    """    q <= '0;
    for (int k = 0; k < 3; k++) begin
      if (kind == 2'(k)) begin
        q <= table_q[k];
      end
    end
""",
    """    if (kind[0]) begin
      q <= table_q[0];
    end else if (!kind[0] && kind[1]) begin
      q <= table_q[1];
    end
""",
)


def libraries():
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            files += sorted(glob.glob(str(LIB_DIR / f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")))
    return files + [str(LIB_DIR / "fakeram_256x64.lib")]


@pytest.fixture(scope="module")
def netlist(tmp_path_factory):
    """The clean table synthesized as the project synthesizes its levels."""
    folder = tmp_path_factory.mktemp("synth")
    (folder / "pick.sv").write_text(GOOD)
    (folder / "pick.sdc").write_text("create_clock -name clk -period 1.0 [get_ports clk]\n")
    environment = dict(os.environ, FLOW_HOME=FLOW_HOME, DONT_USE_CELLS=dont_use_cells())
    result = subprocess.run(
        ["gatesyn", str(ROOT / "tools" / "synth.tcl"), "pick", "out", "pick.sdc", "pick.sv"],
        cwd=folder, env=environment, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    return folder / "out"


def check(tmp_path, netlist, source_text):
    source = tmp_path / "pick.sv"
    source.write_text(source_text)
    command = [sys.executable, str(SCRIPT), "--top", "pick", "--netlist", str(netlist / "synth.v"),
               "--stages", str(netlist / "stages"), "--work", str(tmp_path / "work"), "--threads", "2",
               "--budget", "120", "--clock", "clk"]
    for library in libraries():
        command += ["--lib", library]
    return subprocess.run(command + [str(source)], capture_output=True, text=True)


def test_clean_rtl_is_proved_with_x_free(tmp_path, netlist):
    result = check(tmp_path, netlist, GOOD)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "golden_x: free" in (tmp_path / "work" / "job.yaml").read_text()
    assert "EQUIVALENT (exit 0)" in (tmp_path / "work" / "summary.txt").read_text()


def test_read_past_end_fails_before_eqcheck(tmp_path, netlist):
    result = check(tmp_path, netlist, PAST_END)
    assert result.returncode == 1
    assert "finding: x Index in pick" in result.stderr
    assert "not proved" in result.stderr
    assert not (tmp_path / "work" / "job.yaml").exists()
    assert "FAIL (not run)" in (tmp_path / "work" / "summary.txt").read_text()


def test_x_constant_fails_before_eqcheck(tmp_path, netlist):
    result = check(tmp_path, netlist, EXCLUSIVE)
    assert result.returncode == 1
    assert "finding: x Const in pick" in result.stderr
    assert not (tmp_path / "work" / "job.yaml").exists()


def test_job_never_asks_for_dont_care():
    spec = importlib.util.spec_from_file_location("equiv", SCRIPT)
    equiv = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(equiv)
    args = argparse.Namespace(top="pick", lib=["cells.lib"], clock=["clk"], constant=[], budget=60, threads=1)
    text = equiv.job_text(args)
    assert "golden_x: free" in text
    assert "dont_care" not in text
