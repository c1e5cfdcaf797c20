import re
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "flat_timing.py"
CASES = ROOT / "tests" / "cases" / "flat_timing"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBS = {corner: [PLATFORM / "lib" / "NLDM" / name.format(corner.upper()) for name in
                 ("asap7sc7p5t_INVBUF_RVT_{}_nldm_220122.lib.gz", "asap7sc7p5t_SEQ_RVT_{}_nldm_220123.lib",
                  "asap7sc7p5t_SIMPLE_RVT_{}_nldm_211120.lib.gz")] for corner in ("ss", "ff")}


# the timer command is set in the make include of the tools
def timer():
    command = os.environ.get("CHECKS_TIMER")
    if not command:
        command = subprocess.run(["make", "-s", "--no-print-directory", "-C", str(ROOT), "print-CHECKS_TIMER"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    return command


def run(tmp_path, *levels, top="top", modes=None, extra=(), timer_command=None, memory=False):
    arguments = [sys.executable, str(SCRIPT), "--top", "tiny_top", "--block", "blk",
                 "--timer", timer_command or timer(),
                 "--build", str(tmp_path / "build"), *levels, *extra]
    if "--pending" not in extra:
        arguments += ["--pending", str(tmp_path / "no_pending")]
    for corner, paths in LIBS.items():
        for path in paths + ([CASES / "tiny_ram.lib"] if memory else []):
            arguments += ["--liberty", corner, str(path)]
    for mode, sdc in (modes or {"func": CASES / "func.sdc", "shift": CASES / "shift.sdc"}).items():
        arguments += ["--mode", f"{mode}={sdc}"]
    return subprocess.run(arguments, capture_output=True, text=True, timeout=600)


def extracted(top="top", top_spef=None, block="blk", block_spef=None, block_def=None):
    return ["--netlist", f"tiny_top={CASES / (top + '.v')}", "--netlist", f"blk={CASES / (block + '.v')}",
            "--spef", f"tiny_top={top_spef or CASES / (top + '.spef')}",
            "--spef", f"blk={block_spef or CASES / (block + '.spef')}",
            "--def", f"tiny_top={CASES / 'top.def'}", "--def", f"blk={block_def or CASES / (block + '.def')}"]


def without_net(spef, net, path):
    kept = [part for part in spef.read_text().split("\n\n") if not part.startswith(f"*D_NET {net} ")]
    path.write_text("\n\n".join(kept))
    return path


def test_extracted_levels_pass(tmp_path):
    result = run(tmp_path, *extracted())
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "flat_timing: PASS"
    rows = json.loads((tmp_path / "build" / "result.json").read_text())["rows"]
    assert {(row["corner"], row["mode"]) for row in rows} == {("ss", "func"), ("ss", "shift"),
                                                             ("ff", "func"), ("ff", "shift")}
    for row in rows:
        assert row["figures"]["block_copies"] == 2
        assert 0 < row["figures"]["sink_skew_ps"] < 120
        assert row["figures"]["sinks"] == 6
    assert "Parasitics are extracted" in (tmp_path / "build" / "README.rst").read_text()


def test_skew_over_limit_fails(tmp_path):
    result = run(tmp_path, *extracted("top_skewed"))
    assert result.returncode == 1
    assert "sink_skew_ps" in result.stdout and "over 120" in result.stdout


def test_listed_skew_miss_stays_open(tmp_path):
    # a listed miss is printed open; the corners that meet the limit stay unlisted
    result = run(tmp_path, *extracted("top_skewed"))
    failed = result.stdout.split("flat_timing: FAIL: ", 1)[1].splitlines()[0]
    missed = sorted(set(re.findall(r"(ss|ff) (func|shift): (\w+) ", failed)))
    assert any(name == "sink_skew_ps" for _, _, name in missed)
    pending = tmp_path / "pending"
    pending.write_text("".join(f"check_flat_timing/{corner}_{mode}/{name}  a miss listed for the test\n"
                               for corner, mode, name in missed))
    listed = run(tmp_path, *extracted("top_skewed"), extra=("--pending", str(pending)))
    assert "flat_timing: OPEN: " in listed.stdout and "sink_skew_ps" in listed.stdout
    assert listed.returncode == 0, listed.stdout


def test_memory_clock_pins_judged_with_the_flip_flops(tmp_path):
    result = run(tmp_path, *extracted("top_ram", block="blk_ram"), extra=["--macro-sinks", "2"], memory=True)
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "flat_timing: PASS"
    for row in json.loads((tmp_path / "build" / "result.json").read_text())["rows"]:
        assert row["figures"]["sinks"] == 6
        assert row["figures"]["macros"] == 2
        assert row["figures"]["sink_skew_ps"] <= row["figures"]["sink_skew_with_macros_ps"] < 120


# the memories take the clock eight buffers ahead of every flip-flop, and
# the input arrives later to keep its hold met behind those buffers
def test_early_memory_clock_over_limit_fails(tmp_path):
    modes = {}
    for mode in ("func", "shift"):
        modes[mode] = tmp_path / f"{mode}.sdc"
        modes[mode].write_text((CASES / f"{mode}.sdc").read_text().replace("set_input_delay 100",
                                                                           "set_input_delay 400"))
    result = run(tmp_path, *extracted("top_ram_early", block="blk_ram"), modes=modes,
                 extra=["--macro-sinks", "2"], memory=True)
    assert result.returncode == 1
    assert "ss func: sink_skew_with_macros_ps" in result.stdout and "over 120" in result.stdout
    assert "sink_skew_ps" not in result.stdout.splitlines()[-1]
    rows = {(row["corner"], row["mode"]): row["figures"]
            for row in json.loads((tmp_path / "build" / "result.json").read_text())["rows"]}
    assert rows[("ss", "func")]["sink_skew_ps"] < 120 < rows[("ss", "func")]["sink_skew_with_macros_ps"]
    for figures in rows.values():
        assert figures["setup_wns_ps"] > 0 and figures["hold_wns_ps"] > 0


@pytest.mark.parametrize("block, expected, found", [("blk_ram", 3, 2), ("blk", 2, 0)])
def test_other_count_of_memory_clock_pins_fails(tmp_path, block, expected, found):
    top = "top_ram" if block == "blk_ram" else "top"
    result = run(tmp_path, *extracted(top, block=block), extra=["--macro-sinks", str(expected)], memory=True)
    assert result.returncode == 1
    assert f"ss func: {found} macro clock pins among the sinks of core_clk, {expected} expected" in result.stdout


def test_negative_setup_fails(tmp_path):
    tight = tmp_path / "tight.sdc"
    tight.write_text((CASES / "func.sdc").read_text().replace("-period 693", "-period 60"))
    result = run(tmp_path, *extracted(), modes={"func": tight})
    assert result.returncode == 1
    assert "ss func: setup_wns_ps -" in result.stdout


def test_missing_spef_fails(tmp_path):
    result = run(tmp_path, *extracted(top_spef=tmp_path / "absent.spef"))
    assert result.returncode == 1
    assert "missing SPEF of tiny_top" in result.stdout


def test_spef_of_another_netlist_fails(tmp_path):
    result = run(tmp_path, *extracted(top_spef=CASES / "top_skewed.spef"))
    assert result.returncode == 1
    assert "do not fit the netlists" in result.stdout


def test_one_pin_nets_take_no_capacitance(tmp_path):
    result = run(tmp_path, *extracted(block="blk_spare"))
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == \
        "flat_timing: PASS, with 2 driver pins on no net and so without parasitics"
    report = json.loads((tmp_path / "build" / "result.json").read_text())
    assert report["one_pin_nets"] == {"tiny_top": 0, "blk": 1}
    assert report["open_pins"] == ["u_blk0/u_open/Y", "u_blk1/u_open/Y"]
    for row in report["rows"]:
        assert row["figures"]["unannotated_drivers"] == 2
        assert row["figures"]["open_drivers"] == 2
        assert row["figures"]["spef_warnings"] == 0
    assert "``u_blk0/u_open/Y``" in (tmp_path / "build" / "README.rst").read_text()


def test_unannotated_driver_fails(tmp_path):
    spef = without_net(CASES / "blk.spef", "n2", tmp_path / "blk_cut.spef")
    result = run(tmp_path, *extracted(block_spef=spef))
    assert result.returncode == 1
    assert "ss func: 2 drivers on nets without parasitics" in result.stdout


def test_wired_one_pin_net_without_parasitics_fails(tmp_path):
    routed = tmp_path / "blk_routed.def"
    routed.write_text((CASES / "blk_spare.def").read_text().replace(
        "( u_spare.inv\\[0\\] Y ) ;", "( u_spare.inv\\[0\\] Y ) + ROUTED M2 ( 1000 1000 ) ( 3000 1000 ) ;"))
    assert routed.read_text() != (CASES / "blk_spare.def").read_text()
    result = run(tmp_path, *extracted(block="blk_spare", block_def=routed))
    assert result.returncode == 1
    assert "ss func: 2 drivers on nets without parasitics" in result.stdout


def test_boundary_net_without_its_top_half_fails(tmp_path):
    spef = without_net(CASES / "top.spef", "b", tmp_path / "top_cut.spef")
    result = run(tmp_path, *extracted(top_spef=spef))
    assert result.returncode == 1
    assert "do not fit the netlists" in result.stdout


# a timer whose log loses or garbles the count of unannotated drivers
@pytest.mark.parametrize("edit", ["/^Found [0-9]* unannotated drivers/d",
                                  "s/^Found [0-9]* unannotated drivers/Found some unannotated drivers/"])
def test_unread_annotation_line_fails(tmp_path, edit):
    wrapper = tmp_path / "timer.sh"
    wrapper.write_text(f"#!/bin/bash\nset -o pipefail\n{timer()} \"$@\" | sed -e {shlex.quote(edit)}\n")
    wrapper.chmod(0o755)
    result = run(tmp_path, *extracted(), timer_command=str(wrapper))
    assert result.returncode == 1
    if edit.startswith("/"):
        assert "ss func: no unannotated_drivers in the log" in result.stdout
    else:
        assert "cannot read the annotation line 'Found some unannotated drivers.'" in result.stdout


def test_ideal_clocks_need_the_estimate_flag(tmp_path):
    result = run(tmp_path, *extracted(), extra=["--clocks", "ideal"])
    assert result.returncode == 1
    assert "without --estimated" in result.stdout
    result = run(tmp_path, *extracted(), extra=["--clocks", "ideal", "--estimated"])
    assert result.returncode == 0, result.stdout
    assert "PASS as an estimate" in result.stdout


@pytest.fixture
def placements(tmp_path):
    lefs = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef", PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"]
    script = tmp_path / "database.tcl"
    script.write_text("foreach lef $::env(LEFS) { read_lef $lef }\nread_def $::env(DEF)\nwrite_db $::env(ODB)\n")
    found = {}
    for level, name, extra in (("blk", "blk", []), ("tiny_top", "top", [CASES / "blk.lef"])):
        odb = tmp_path / f"{name}.odb"
        environment = os.environ | {"LEFS": " ".join(str(path) for path in lefs + extra),
                                    "DEF": str(CASES / f"{name}.def"), "ODB": str(odb)}
        subprocess.run(shlex.split(timer()) + [str(script)], env=environment, check=True, capture_output=True)
        found[level] = odb
    return found


def test_estimated_parasitics_need_the_estimate_flag(tmp_path, placements):
    levels = [f"--placement={level}={odb}" for level, odb in placements.items()]
    levels += ["--def", f"tiny_top={CASES / 'top.def'}", "--def", f"blk={CASES / 'blk.def'}"]
    levels += ["--rc-script", str(PLATFORM / "setRC.tcl")]
    result = run(tmp_path, *levels, extra=["--clocks", "propagated"])
    assert result.returncode == 1
    assert "parasitics estimated from the placement without --estimated" in result.stdout
    result = run(tmp_path, *levels, extra=["--clocks", "propagated", "--estimated"])
    assert result.returncode == 0, result.stdout
    assert "PASS as an estimate (parasitics estimated from the placement)" in result.stdout
    assert "estimated from the placement" in (tmp_path / "build" / "README.rst").read_text()


def test_listed_setup_miss_stays_open(tmp_path):
    tight = tmp_path / "tight.sdc"
    tight.write_text((CASES / "func.sdc").read_text().replace("-period 693", "-period 60"))
    pending = tmp_path / "pending"
    pending.write_text("check_flat_timing/ss_func/setup_wns_ps  a miss listed for the test\n"
                       "check_flat_timing/ff_func/setup_wns_ps  a miss listed for the test\n")
    result = run(tmp_path, *extracted(), modes={"func": tight}, extra=("--pending", str(pending)))
    assert "flat_timing: OPEN: ss func: setup_wns_ps -" in result.stdout
    assert result.returncode == 0, result.stdout


def test_listed_item_that_passes_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("check_flat_timing/ss_func/setup_wns_ps  a miss listed for the test\n")
    result = run(tmp_path, *extracted(), extra=("--pending", str(pending)))
    assert result.returncode == 1
    assert "is listed in" in result.stdout and "but passes" in result.stdout


def test_listed_item_without_reason_fails(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("check_flat_timing/ss_func/setup_wns_ps\n")
    result = run(tmp_path, *extracted(), extra=("--pending", str(pending)))
    assert result.returncode == 1
    assert "needs its reason" in result.stdout
