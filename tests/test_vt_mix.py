import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "vt_mix.py"
CASES = ROOT / "tests" / "cases" / "vt_mix"


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), "--level", "case", *args],
                          capture_output=True, text=True)


def test_def_within_limit_passes():
    result = run("--def", str(CASES / "good.def"))
    assert result.returncode == 0, result.stdout
    assert "LVT 37.5%, RVT 37.5%, SLVT 25.0%" in result.stdout
    assert "fakeram_256x64 x1" in result.stdout


def test_def_over_limit_fails():
    result = run("--def", str(CASES / "bad.def"))
    assert result.returncode == 1
    assert "SLVT 37.5%" in result.stdout and "FAIL" in result.stdout


def test_tighter_limit_fails_the_good_case():
    result = run("--def", str(CASES / "good.def"), "--limit", "20")
    assert result.returncode == 1


def test_netlist_counts_cells():
    result = run("--netlist", str(CASES / "good.v"))
    assert result.returncode == 0, result.stdout
    assert "3 cells, LVT 66.7%, RVT 33.3%, SLVT 0.0%" in result.stdout


def test_blocks_count_once_a_copy():
    result = run("--def", str(CASES / "top.def"), "--block", f"block={CASES / 'good.def'}")
    assert result.returncode == 1
    assert "with its blocks: 18 cells" in result.stdout


def test_component_count_mismatch_fails():
    result = run("--def", str(CASES / "short.def"))
    assert result.returncode == 1
    assert "11 components read, 12 declared" in result.stdout


def test_unknown_flavour_fails():
    result = run("--def", str(CASES / "unknown.def"))
    assert result.returncode == 1
    assert "INVx2_ASAP7_75t_UL" in result.stdout


def test_missing_file_fails():
    result = run("--def", str(CASES / "absent.def"))
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_block_missing_from_top_fails():
    result = run("--def", str(CASES / "good.def"), "--block", f"block={CASES / 'good.def'}")
    assert result.returncode == 1
    assert "no instance of block" in result.stdout


def test_spares_are_named_and_left_out_of_the_second_share():
    result = run("--def", str(CASES / "spares.def"))
    assert result.returncode == 0, result.stdout
    assert "12 cells, LVT 58.3%, RVT 25.0%, SLVT 16.7% (at most 32%), pass" in result.stdout
    assert "4 spare cells among them (LVT 4, RVT 0, SLVT 0), SLVT 25.0% of the 8 others" in result.stdout


def test_spares_do_not_hide_slvt_over_limit():
    result = run("--def", str(CASES / "spares_bad.def"))
    assert result.returncode == 1
    assert "SLVT 25.0% (at most 32%), FAIL" in result.stdout
    assert "SLVT 37.5% of the 8 others" in result.stdout


def test_spares_of_blocks_count_once_a_copy():
    result = run("--def", str(CASES / "top.def"), "--block", f"block={CASES / 'spares.def'}")
    assert "with its blocks: 26 cells" in result.stdout
    assert "8 spare cells among them (LVT 8, RVT 0, SLVT 0), SLVT 33.3% of the 18 others" in result.stdout


def test_netlist_spares_are_found(tmp_path):
    netlist = tmp_path / "spares.v"
    netlist.write_text((CASES / "good.v").read_text().replace(
        " TAPCELL_ASAP7_75t_L tap_0 ();",
        " TIELOx1_ASAP7_75t_L spare_0_0_A_tie (.L(spare_0_0_A_low));\n"
        " INVx1_ASAP7_75t_L spare_0_0 (.A(spare_0_0_A_low));\n"
        " TAPCELL_ASAP7_75t_L tap_0 ();"))
    result = run("--netlist", str(netlist))
    assert result.returncode == 0, result.stdout
    assert "5 cells, LVT 80.0%" in result.stdout and "2 spare cells among them (LVT 2, RVT 0, SLVT 0)" in result.stdout
