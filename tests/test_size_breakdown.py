import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "size_breakdown.py"
CASES = ROOT / "tests" / "cases" / "size_breakdown"


def run(name, *args, level="case"):
    return subprocess.run([sys.executable, str(SCRIPT), "--level", level, "--def", str(CASES / name),
                           "--lef", str(CASES / "cells.lef"), *args], capture_output=True, text=True)


def row(output, unit):
    for line in output.splitlines():
        if line.startswith(unit + " "):
            return [int(value.replace(",", "")) for value in line[len(unit):].split()]
    raise AssertionError(f"no row {unit} in\n{output}")


def test_units_and_classes():
    result = run("good.def")
    assert result.returncode == 0, result.stdout
    # flip-flops, logic, clock, hold, repair, port, scan enable, spare, total
    assert row(result.stdout, "u_b") == [1, 2, 1, 0, 1, 1, 0, 0, 6]
    assert row(result.stdout, "g_lane[*].u_lane.u_x") == [2, 1, 0, 0, 0, 0, 0, 0, 3]
    assert row(result.stdout, "g_lane[*].u_lane.u_x, to the pins") == [0, 1, 0, 1, 0, 0, 0, 0, 2]
    assert row(result.stdout, "shared by several units") == [0, 1, 0, 0, 0, 0, 0, 0, 1]
    assert row(result.stdout, "connected to no register") == [0, 1, 0, 0, 0, 0, 0, 0, 1]
    assert row(result.stdout, "clock trees") == [0, 0, 2, 0, 0, 0, 0, 0, 2]
    assert row(result.stdout, "scan enable tree") == [0, 0, 0, 0, 0, 0, 1, 0, 1]
    assert row(result.stdout, "case, all") == [4, 6, 3, 1, 1, 1, 1, 0, 17]
    assert "left out: DECAP 1, FILLER 1; blocks: ram x1" in result.stdout


def test_blocks_count_once_a_copy():
    result = run("top.def", "--block", f"grp={CASES / 'good.def'}", level="top")
    assert result.returncode == 0, result.stdout
    assert row(result.stdout, "g_group[*]") == [0, 1, 0, 0, 0, 0, 0, 0, 1]
    assert row(result.stdout, "top itself") == [1, 0, 0, 0, 0, 0, 0, 0, 1]
    assert "top with its blocks: 37 cells" in result.stdout


def test_split_unit_by_register():
    result = run("good.def", "--split", "u_b")
    assert result.returncode == 0, result.stdout
    assert row(result.stdout, "u_b: q") == [1, 1, 0, 0, 1, 1, 0, 0, 4]
    assert row(result.stdout, "u_b: u_icg") == [0, 1, 1, 0, 0, 0, 0, 0, 2]
    assert row(result.stdout, "case, all") == [4, 6, 3, 1, 1, 1, 1, 0, 17]


def test_spares_have_their_own_row_and_class():
    result = run("spares.def")
    assert result.returncode == 0, result.stdout
    assert row(result.stdout, "spare cells") == [0, 0, 0, 0, 0, 0, 0, 3, 3]
    assert row(result.stdout, "u_b") == [1, 2, 1, 0, 1, 1, 0, 0, 6]
    assert row(result.stdout, "case, all") == [4, 6, 3, 1, 1, 1, 1, 3, 20]
    assert "case: spares 3 cells in 1 groups, 0.5 um2, 15.00% of the 20 cells and 15.12% of their 3.0 um2" \
        in result.stdout


def test_tie_for_each_input_is_a_spare(tmp_path):
    text = (CASES / "spares.def").read_text()
    assert text.count("spare_0_tie") == 2
    (tmp_path / "spares.def").write_text(text.replace("spare_0_tie", "spare_0_0_A_tie"))
    result = subprocess.run([sys.executable, str(SCRIPT), "--level", "case", "--def", str(tmp_path / "spares.def"),
                             "--lef", str(CASES / "cells.lef")], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert row(result.stdout, "spare cells") == [0, 0, 0, 0, 0, 0, 0, 3, 3]


def test_spares_of_blocks_count_once_a_copy():
    result = run("top.def", "--block", f"grp={CASES / 'spares.def'}", level="top")
    assert result.returncode == 0, result.stdout
    assert "top: no spare cells" in result.stdout
    assert "top with its blocks: spares 6 cells in 2 groups, 0.9 um2, 13.95% of the 43 cells" in result.stdout


def test_cell_without_size_fails(tmp_path):
    lef = (CASES / "cells.lef").read_text()
    assert "  SIZE 0.162 BY 0.27 ;\n  PIN L" in lef
    (tmp_path / "cells.lef").write_text(lef.replace("  SIZE 0.162 BY 0.27 ;\n  PIN L", "  PIN L"))
    result = subprocess.run([sys.executable, str(SCRIPT), "--level", "case", "--def", str(CASES / "spares.def"),
                             "--lef", str(tmp_path / "cells.lef")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "no SIZE in the LEF for TIELOx1_ASAP7_75t_L" in result.stdout


def test_split_of_unknown_unit_fails():
    result = run("good.def", "--split", "u_z")
    assert result.returncode == 1
    assert "no unit u_z" in result.stdout


def test_block_missing_from_level_fails():
    result = run("good.def", "--block", f"grp={CASES / 'good.def'}")
    assert result.returncode == 1
    assert "no instance of grp" in result.stdout


def test_component_count_mismatch_fails():
    result = run("short.def")
    assert result.returncode == 1
    assert "20 components read, 21 declared" in result.stdout


def test_master_without_lef_fails():
    result = run("unknown_master.def")
    assert result.returncode == 1
    assert "no LEF for BUFx9_ASAP7_75t_R" in result.stdout


def test_net_to_unknown_instance_fails():
    result = run("unknown_instance.def")
    assert result.returncode == 1
    assert "unknown instance _17_" in result.stdout


def test_net_with_two_drivers_fails():
    result = run("two_drivers.def")
    assert result.returncode == 1
    assert "net n14 has 2 drivers" in result.stdout


def test_missing_nets_fails():
    result = run("no_nets.def")
    assert result.returncode == 1
    assert "no NETS section" in result.stdout


def test_pin_without_direction_fails():
    result = subprocess.run([sys.executable, str(SCRIPT), "--level", "case", "--def", str(CASES / "good.def"),
                             "--lef", str(CASES / "no_direction.lef")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "pin A of BUFx2_ASAP7_75t_R has no direction" in result.stdout


def test_missing_file_fails():
    result = run("absent.def")
    assert result.returncode == 1
    assert "FAIL" in result.stdout
