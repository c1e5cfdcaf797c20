import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "model_timing.py"
CASES = ROOT / "tests" / "cases" / "flat_timing"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBS = {corner: [PLATFORM / "lib" / "NLDM" / name.format(corner.upper()) for name in
                 ("asap7sc7p5t_INVBUF_RVT_{}_nldm_220122.lib.gz", "asap7sc7p5t_SEQ_RVT_{}_nldm_220123.lib")]
        for corner in ("ss", "ff")}

sys.path.insert(0, str(ROOT / "scripts"))
import model_timing  # noqa: E402
from flat_timing import CheckError  # noqa: E402

MACRO_LOG = """\
read some.lib
worst slack max 25.142
worst slack min 24.244
model: reference core_clk u_ref/CLK 307.036 374.816
model: reference ring_clk none
model: instance u_blk0
model: pin u_blk0/clk input 1 121.748 66.378
model: pin u_blk0/d input 0 86.473 391.154
model: pin u_blk0/q output 0 none none
model: clock core_clk core_clk
model: port din input 188.543 85.720
model: port dout output 98.421 110.560
model: end
"""


def test_session_log_is_read():
    found = model_timing.parse_log(MACRO_LOG, "macro_ss_func.log")
    assert found["references"] == {"core_clk": ("u_ref/CLK", 307.036, 374.816), "ring_clk": None}
    assert found["instances"] == ["u_blk0"]
    assert found["pins"]["u_blk0/d"] == {"direction": "input", "flag": 0, "max": 86.473, "min": 391.154}
    assert found["pins"]["u_blk0/q"]["max"] is None
    assert found["ports"]["dout"]["max"] == 98.421
    assert found["worst"] == {"max": 25.142, "min": 24.244}


@pytest.mark.parametrize("edit, message", [
    (("model: pin u_blk0/d input 0 86.473 391.154", "model: pin u_blk0/d input 0 86.473 slack"), "cannot read"),
    (("model: port din input 188.543 85.720", "model: port din input 188.543"), "cannot read"),
    (("model: clock core_clk core_clk", "model: clocks core_clk core_clk"), "cannot read"),
    (("model: end\n", ""), "stopped before its end record"),
    (("model: end\n", "model: end\nmodel: port late input 1.0 1.0\n"), "a record after the end"),
    (("model: instance u_blk0", "model: instance u_blk0\nmodel: pin u_blk0/d input 0 1.0 1.0"), "reported twice"),
    (("read some.lib", "[ERROR STA-0001] cannot open some.lib"), "the timer reported"),
    (("read some.lib", "Found some unannotated drivers."), "cannot read the annotation line"),
    (("worst slack max 25.142", "worst slack max INF"), "cannot read"),
])
def test_unreadable_log_fails(edit, message):
    with pytest.raises(CheckError, match=message):
        model_timing.parse_log(MACRO_LOG.replace(*edit), "macro_ss_func.log")


@pytest.mark.parametrize("model, reference, verdict", [
    (10.0, 7.0, "ok"), (10.0, 6.9, "FAIL"), (-5.0, 20.0, "ok"), (None, None, "unconstrained"),
    (12.0, None, "model only"), (None, 12.0, "FAIL: no path in the model"),
])
def test_verdict_of_a_pin(model, reference, verdict):
    assert model_timing.compare(model, reference, 3.0)[1] == verdict


def pins(**figures):
    return {"pins": {name: {"direction": "input", "flag": 0, "max": value, "min": value}
                     for name, value in figures.items()}}


def test_clock_pins_are_not_compared():
    macro = pins(d=80.0, clk=500.0)
    macro["pins"]["clk"]["flag"] = 1
    rows = model_timing.pin_rows("func", "ss", macro, pins(d=60.0, clk=0.0), 3.0)
    assert [(row["pin"], row["difference"], row["verdict"]) for row in rows] == [("d", 20.0, "FAIL")]


def test_pin_timed_at_one_level_only_fails():
    with pytest.raises(CheckError, match="the pin e is timed at one level only"):
        model_timing.pin_rows("func", "ff", pins(d=1.0), pins(d=1.0, e=2.0), 3.0)


HANDOFF_SDC = """\
current_design tiny_top
create_clock -name core_clk -period 693.0000 [get_ports {core_clk}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay\\
    -reference_pin [get_pins {u_ref.q[3]$_DFF_P_/CLK}] [get_ports {din}]
set_input_delay 245.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ref.q[3]$_DFF_P_/CLK}] [get_ports {din}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_ref.q[3]$_DFF_P_/CLK}] [get_ports {dout}]
set_output_delay 310.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_ref.q[3]$_DFF_P_/CLK}] [get_ports {dout}]
set_false_path -hold -from [get_ports {din}]
"""


def test_wrapper_budgets_move_by_the_reference_arrival():
    text = model_timing.wrapper_sdc(HANDOFF_SDC, {"core_clk": ("u_ref/CLK", 300.0, 370.0)}, "derates.tcl")
    lines = text.splitlines()
    assert "current_design tiny_top" not in lines
    assert not any("reference_pin" in line for line in lines)
    assert "set_input_delay 300.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {din}]" in lines
    assert "set_input_delay 615.0000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {din}]" in lines
    assert "set_output_delay -370.0000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {dout}]" in lines
    assert "set_output_delay 10.0000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {dout}]" in lines
    assert lines[-1] == "source derates.tcl"


def test_wrapper_budget_without_a_side_takes_both():
    text = model_timing.wrapper_sdc(
        "set_input_delay 100 -clock [get_clocks core_clk] -reference_pin [get_pins u_ref/CLK] [get_ports din]\n",
        {"core_clk": ("u_ref/CLK", 300.0, 370.0)}, "derates.tcl")
    assert text.splitlines()[:2] == [
        "set_input_delay 470.0000 -max -clock [get_clocks core_clk] [get_ports din] -add_delay",
        "set_input_delay 400.0000 -min -clock [get_clocks core_clk] [get_ports din] -add_delay"]


@pytest.mark.parametrize("line, message", [
    ("set_clock_uncertainty -setup 46 [get_pins {u_blk0/clk}]", "names an object inside the block"),
    ("set_input_delay 1 -clock [get_clocks {ring_clk}] -max -reference_pin [get_pins {u_ring/CLK}] [get_ports din]",
     "no reference arrival"),
])
def test_wrapper_constraint_it_cannot_place_fails(line, message):
    with pytest.raises(CheckError, match=message):
        model_timing.wrapper_sdc(HANDOFF_SDC + line + "\n", {"core_clk": ("u_ref/CLK", 300.0, 370.0)}, "d.tcl")


def test_wrapper_netlist_keeps_the_ports(tmp_path):
    path = tmp_path / "wrapper.v"
    model_timing.wrapper_netlist(model_timing.module_ports(CASES / "top.v", "tiny_top"), "tiny_top", path)
    text = path.read_text()
    assert "module tiny_top_wrapper (core_clk, din, dout);" in text
    assert " output dout ;" in text and "tiny_top u_model (.core_clk(core_clk ), .din(din ), .dout(dout ));" in text


# a stand-in for the timer that answers each session from canned figures:
# the partition pin d and the port din, with the slack that the test sets
STAND_IN = """\
import os, sys, time
session = os.environ["MODEL_SESSION"]
figures = {figures}
if figures.get("crash") == session:
    sys.exit(3)
if figures.get("sleep") == session:
    time.sleep(30)
print("Found 0 unannotated drivers.")
print("Found 0 partially unannotated drivers.")
if session != "wrapper":
    print("model: reference core_clk u_ref/CLK 300.0 370.0")
if session == "flat":
    print("model: budgets 4")
    print("model: referred core_clk u_ref/CLK 300.0 370.0")
if session != "wrapper":
    for block in ("u_blk0", "u_blk1"):
        print(f"model: instance {{block}}")
        print(f"model: pin {{block}}/clk input 1 none none")
        print(f"model: pin {{block}}/d input 0 {{figures[session]}} {{figures[session]}}")
        print(f"model: pin {{block}}/q output 0 50.0 50.0")
if session != "flat":
    print("model: clock core_clk core_clk")
    print("model: port core_clk input none none")
    print(f"model: port din input {{figures['port_' + session]}} {{figures['port_' + session]}}")
    print("model: port dout output 40.0 40.0")
if figures.get("cut") != session:
    print("model: end")
"""


def run(tmp_path, timeout=600, omit=(), extra=(), **figures):
    values = {"macro": 80.0, "flat": 79.0, "wrapper": 70.0, "port_macro": 70.0, "port_wrapper": 71.0} | figures
    stand_in = tmp_path / "timer.py"
    stand_in.write_text(STAND_IN.format(figures=repr(values)))
    handoff = tmp_path / "handoff.sdc"
    handoff.write_text(HANDOFF_SDC)
    arguments = [sys.executable, str(SCRIPT), "--top", "tiny_top", "--block", "blk",
                 "--timer", f"{sys.executable} {stand_in}", "--timeout", str(timeout),
                 "--build", str(tmp_path / "build")]
    for level, name in (("tiny_top", "top"), ("blk", "blk")):
        arguments += ["--netlist", f"{level}={CASES / (name + '.v')}", "--spef", f"{level}={CASES / (name + '.spef')}",
                      "--def", f"{level}={CASES / (name + '.def')}"]
    for corner, paths in LIBS.items():
        for path in paths:
            arguments += ["--liberty", corner, str(path)]
        for option in ("--block-model", "--top-model"):
            if option not in omit:
                arguments += [option, f"{corner}={paths[0]}"]
    arguments += ["--mode", f"func={CASES / 'func.sdc'}", "--handoff-sdc", f"func={handoff}", *extra]
    return subprocess.run(arguments, capture_output=True, text=True, timeout=120)


def test_model_within_the_margin_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "model_timing: PASS"
    report = json.loads((tmp_path / "build" / "result.json").read_text())
    assert {(group["part"], group["corner"]) for group in report["groups"]} == \
        {("partition", "ss"), ("partition", "ff"), ("top", "ss"), ("top", "ff")}
    table = (tmp_path / "build" / "pins.tsv").read_text().splitlines()
    assert "partition\tfunc\tss\tsetup\tu_blk0/d\tinput\t80.0\t79.0\t1.0\tok" in table
    assert not any("clk" in line for line in table)
    sdc = (tmp_path / "build" / "wrapper_ss_func.sdc").read_text()
    assert "set_input_delay 615.0000" in sdc


def test_optimistic_partition_model_fails(tmp_path):
    result = run(tmp_path, flat=76.9)
    assert result.returncode == 1
    assert "partition func ss setup: 2 pins, u_blk0/d (FAIL, model 80.0, reference 76.9)" in result.stdout
    assert "Verdict: FAIL" in (tmp_path / "build" / "README.rst").read_text()


def test_optimistic_top_model_fails(tmp_path):
    result = run(tmp_path, port_wrapper=73.1)
    assert result.returncode == 1
    assert "top func ff hold: 1 pins, din (FAIL, model 73.1, reference 70.0)" in result.stdout


def test_asynchronous_port_is_listed_not_judged(tmp_path):
    result = run(tmp_path, port_wrapper=73.1, extra=("--asynchronous", "din"))
    assert result.returncode == 0, result.stdout
    table = (tmp_path / "build" / "pins.tsv").read_text().splitlines()
    assert "top\tfunc\tff\thold\tdin\tinput\t73.1\t70.0\t3.1\tasynchronous" in table


def test_path_lost_in_the_model_fails(tmp_path):
    result = run(tmp_path, macro="none")
    assert result.returncode == 1
    assert "FAIL: no path in the model" in result.stdout


@pytest.mark.parametrize("figures, message", [
    ({"crash": "flat"}, "the timer ended with 3"),
    ({"cut": "wrapper"}, "wrapper_ss_func.log: the session stopped before its end record"),
])
def test_broken_session_fails(tmp_path, figures, message):
    result = run(tmp_path, **figures)
    assert result.returncode == 1
    assert message in result.stdout


def test_session_over_time_fails(tmp_path):
    result = run(tmp_path, timeout=2, sleep="macro")
    assert result.returncode == 1
    assert "no end within 2 s" in result.stdout


@pytest.mark.parametrize("option", ["--block-model", "--top-model"])
def test_missing_model_fails(tmp_path, option):
    result = run(tmp_path, omit=(option,))
    assert result.returncode == 1
    assert "missing model of" in result.stdout


def test_missing_timer_fails(tmp_path):
    environment = {name: value for name, value in os.environ.items() if name != "CHECKS_TIMER"}
    result = subprocess.run([sys.executable, str(SCRIPT), "--top", "t", "--block", "b", "--liberty", "ss", "x",
                             "--mode", "func=x", "--build", str(tmp_path / "build")],
                            capture_output=True, text=True, env=environment, timeout=60)
    assert result.returncode == 1
    assert "no timer command" in result.stdout
