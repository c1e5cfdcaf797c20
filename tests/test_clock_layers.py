import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "clock_layers.py"
CASES = ROOT / "tests" / "cases"
DEF = CASES / "clock_layers.def"
LEF = CASES / "clock_cells.lef"


def run(def_file, *extra, clock="clk", layers=("M5", "M6")):
    command = [sys.executable, str(CHECK), "--def", str(def_file), "--lef", str(LEF),
               "--clock", clock, "--layers", *layers, *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def variant(tmp_path, old, new):
    text = DEF.read_text()
    assert old in text
    path = tmp_path / "case.def"
    path.write_text(text.replace(old, new))
    return path


def test_trunk_on_named_layers_passes():
    code, output = run(DEF)
    assert code == 0, output
    assert "99.5% on M5 M6" in output
    assert "2 trunk nets over 3 leaf nets" in output


def test_leaf_wire_does_not_count():
    # the leaf nets lie on M2 and M3 and stay out of the share
    code, output = run(DEF, layers=("M2", "M3"))
    assert code == 1
    assert "0.2% on M2 M3" in output


def test_trunk_on_low_layers_fails(tmp_path):
    low = variant(tmp_path, "+ ROUTED M6 ( 190000 50000 ) ( 50000 * ) VIA56",
                  "+ ROUTED M3 ( 190000 50000 ) ( 50000 * ) VIA34")
    code, output = run(low)
    assert code == 1
    assert "FAIL" in output
    assert "22.1% on M5 M6" in output


def test_net_to_a_clock_gate_is_a_leaf(tmp_path):
    # a clock gate's clock pin is a sink of the tree that feeds it, as it is
    # for the router's layer rules, so a net that reaches one is no trunk
    fed = variant(tmp_path, "- trunk ( root Y ) ( left A ) ( right A ) + USE CLOCK",
                  "- trunk ( root Y ) ( left A ) ( right A ) ( gate CLK ) + USE CLOCK")
    code, output = run(fed)
    assert code == 0, output
    assert "1 trunk nets over 4 leaf nets" in output


def test_unknown_clock_fails():
    code, output = run(DEF, clock="ring_clk")
    assert code == 1
    assert "no pin ring_clk" in output


def test_unparsed_path_fails(tmp_path):
    broken = variant(tmp_path, "NEW M5 ( 100000 50000 ) ( * 20000 )", "NEW M5 ( 100000 50000 ) ( * 2e4 )")
    code, output = run(broken)
    assert code == 1
    assert "cannot parse" in output


def test_unrouted_trunk_fails(tmp_path):
    bare = variant(tmp_path, """( right A ) + USE CLOCK
      + ROUTED M6 ( 190000 50000 ) ( 50000 * ) VIA56
      NEW M5 ( 100000 50000 ) ( * 20000 ) RECT ( -12 -28 12 -15 )
      NEW M4 ( 100000 20000 ) ( 100500 * ) VIA34
      NEW M2 TAPER ( 50000 50000 ) ( 50300 * ) ;""", "( right A ) + USE CLOCK ;")
    code, output = run(bare)
    assert code == 1
    assert "not routed" in output


def test_missing_cell_fails(tmp_path):
    unknown = variant(tmp_path, "- gate ICGx1_ASAP7_75t_L", "- gate ICGx2_ASAP7_75t_L")
    code, output = run(unknown)
    assert code == 1
    assert "no LEF macro ICGx2_ASAP7_75t_L" in output


def test_missing_file_fails(tmp_path):
    code, output = run(tmp_path / "absent.def")
    assert code == 1
    assert "cannot read DEF" in output
