import os
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "clock_slew.tcl"
CASE = ROOT / "tests" / "cases" / "clock_slew"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
OPENROAD = shutil.which("openroad") or "openroad"

# the leaf net of the case, as the heavy variant loads it
LEAF_NET = """*D_NET leaf_net 2.0
*CONN
*I leaf:Y O
*I flop_0:CLK I
*I flop_1:CLK I
*CAP
1 leaf:Y 1.0
2 flop_0:CLK 0.5
3 flop_1:CLK 0.5
*RES
1 leaf:Y flop_0:CLK 40.0
2 leaf:Y flop_1:CLK 40.0
*END"""


def run(tmp_path, spef=None, sdc=None, definition=None, limit="40"):
    environment = dict(os.environ)
    environment.update({
        "CLOCK_SLEW_LABEL": "case SS func",
        "CLOCK_SLEW_LEFS": f"{PLATFORM}/lef/asap7_tech_1x_201209.lef {PLATFORM}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
        "CLOCK_SLEW_LIBS": f"{PLATFORM}/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz "
                           f"{PLATFORM}/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
        "CLOCK_SLEW_DEF": str(definition or CASE / "case.def"),
        "CLOCK_SLEW_SDC": str(sdc or CASE / "case.sdc"),
        "CLOCK_SLEW_SPEF": str(spef or CASE / "case.spef"),
        "CLOCK_SLEW_LIMIT": limit,
    })
    result = subprocess.run([OPENROAD, "-no_init", "-exit", str(CHECK)], capture_output=True,
                            text=True, env=environment, cwd=tmp_path, timeout=300)
    lines = [line for line in result.stdout.splitlines() if line.startswith("clock_slew:")]
    return result.returncode, "\n".join(lines)


def spef_variant(tmp_path, old, new):
    text = (CASE / "case.spef").read_text()
    assert old in text
    path = tmp_path / "case.spef"
    path.write_text(text.replace(old, new))
    return path


def test_light_tree_passes(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    match = re.search(r"case SS func: (\d+) pins, worst ([0-9.]+) ps at (\S+), 0 over the 40 ps limit: PASS", output)
    assert match, output
    # the root and leaf buffers' pins and both clock pins
    assert int(match.group(1)) == 6
    assert float(match.group(2)) < 40


def test_heavy_leaf_net_fails(tmp_path):
    heavy = LEAF_NET.replace("2 flop_0:CLK 0.5", "2 flop_0:CLK 150.0").replace("3 flop_1:CLK 0.5", "3 flop_1:CLK 150.0")
    heavy = heavy.replace("40.0", "400.0")
    spef = spef_variant(tmp_path, LEAF_NET, heavy)
    code, output = run(tmp_path, spef=spef)
    assert code == 1
    assert "FAIL" in output
    assert "flop_0/CLK" in output


def test_tighter_limit_fails(tmp_path):
    code, output = run(tmp_path, limit="5")
    assert code == 1
    assert "over the 5 ps limit: FAIL" in output


def test_clock_net_without_parasitics_fails(tmp_path):
    spef = spef_variant(tmp_path, LEAF_NET + "\n", "")
    code, output = run(tmp_path, spef=spef)
    assert code == 1
    assert "without parasitics" in output


def test_no_clock_fails(tmp_path):
    sdc = tmp_path / "case.sdc"
    sdc.write_text("set_input_delay 100 [get_ports d]\n")
    code, output = run(tmp_path, sdc=sdc)
    assert code == 1
    assert "defines no clock" in output


def test_missing_layout_fails(tmp_path):
    code, output = run(tmp_path, definition=tmp_path / "absent.def")
    assert code == 1
    assert "cannot read" in output


def test_bad_limit_fails(tmp_path):
    code, output = run(tmp_path, limit="forty")
    assert code == 1
    assert "is no time" in output
