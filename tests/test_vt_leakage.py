import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "vt_leakage.py"
LAYOUT = ROOT / "tests" / "cases" / "size_breakdown"
CASES = ROOT / "tests" / "cases" / "vt_leakage"


def run(*args, design="good.def"):
    return subprocess.run([sys.executable, str(SCRIPT), "--level", "case", "--def", str(LAYOUT / design),
                           "--lef", str(LAYOUT / "cells.lef"), *args], capture_output=True, text=True)


def corner(name, library):
    return ["--liberty", f"{name}={CASES / library}"]


def test_shares_and_leakage_of_each_variant():
    result = run(*corner("SS", "ss.lib"), *corner("TT", "tt.lib"))
    assert result.returncode == 0, result.stdout
    assert "case, without fill    17  35.3%  52.9% 11.8%" in result.stdout
    assert "SLVT 11.8% of 17 cells (at most 32%), pass" in result.stdout
    assert "SS: case, one copy: build 484.0 uW, all LVT 304.0 uW, all RVT 46.0 uW, all SLVT 2,330.0 uW" \
        in result.stdout
    assert "TT: case, one copy: build 48.4 uW, all LVT 30.4 uW" in result.stdout
    assert "SLVT 360.0 uW (74.4%)" in result.stdout


def test_state_leakage_is_averaged_unless_the_cell_gives_a_default():
    result = run(*corner("SS", "ss.lib"))
    # AND2x2 R has states 2 and 4, INVx1 L has states 100 and 200 beside a default of 8
    assert "logic        70.0    64.0    11.0    500.0" in result.stdout


def test_fill_without_liberty_is_named():
    result = run(*corner("SS", "ss.lib"))
    assert "no leakage counted: DECAPx1_ASAP7_75t_R x1, FILLER_ASAP7_75t_R x1" in result.stdout


def test_blocks_count_once_a_copy():
    result = run(*corner("SS", "ss.lib"), "--block", f"grp={LAYOUT / 'good.def'}", design="top.def")
    assert result.returncode == 0, result.stdout
    assert "case with its blocks: 37 cells" in result.stdout
    assert "grp, one copy: build 484.0 uW" in result.stdout
    assert "case with its blocks 979.0   696.0   103.0  5,320.0" in result.stdout


def test_slvt_over_limit_fails():
    result = run(*corner("SS", "ss.lib"), "--limit", "10")
    assert result.returncode == 1
    assert "(at most 10%), FAIL" in result.stdout


def test_library_without_unit_fails():
    result = run(*corner("SS", "no_unit.lib"))
    assert result.returncode == 1
    assert "no leakage_power_unit" in result.stdout


def test_cell_missing_from_liberty_fails():
    result = run(*corner("SS", "missing_cell.lib"))
    assert result.returncode == 1
    assert "no Liberty for INVx1_ASAP7_75t_SL" in result.stdout


def test_cell_without_leakage_fails():
    result = run(*corner("SS", "no_leakage.lib"))
    assert result.returncode == 1
    assert "BUFx2_ASAP7_75t_L has no leakage" in result.stdout


def test_no_liberty_fails():
    result = run()
    assert result.returncode == 1
    assert "no Liberty given" in result.stdout


def test_broken_layout_fails():
    result = run(*corner("SS", "ss.lib"), design="short.def")
    assert result.returncode == 1
    assert "20 components read, 21 declared" in result.stdout


def test_spares_are_a_class_of_their_own():
    result = run(*corner("SS", "ss.lib"), design="spares.def")
    assert result.returncode == 0, result.stdout
    assert "spare                  3  66.7%  33.3%  0.0%" in result.stdout
    assert "spare        42.0    49.0     6.5    372.0" in result.stdout
    assert "flip-flops             4  25.0%  50.0% 25.0%" in result.stdout
