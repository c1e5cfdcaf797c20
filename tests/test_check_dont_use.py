import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_dont_use.py"

CELLS_MK = """# cells no step may choose
FLOW_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICG*
"""

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
"""

GOOD = [
    ("u_rx.data_q\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_L"),
    ("_1001_", "INVx1_ASAP7_75t_R"),
    ("_1002_", "NAND2x1_ASAP7_75t_SL"),
    ("TAP_0", "TAPCELL_ASAP7_75t_L"),
    ("u_ram", "fakeram_256x64"),
]

WRAPPER = ("u_error_acct.g_lane\\[3\\].u_lane.u_history_gate.u_icg", "ICGx1_ASAP7_75t_L")


def components(cells, declared=None):
    lines = [f"    - {name} {master} + PLACED ( {1000 * index} 0 ) N ;" for index, (name, master) in enumerate(cells)]
    count = len(cells) if declared is None else declared
    return f"COMPONENTS {count} ;\n" + "".join(line + "\n" for line in lines) + "END COMPONENTS\n"


def write(tmp_path, text, name="case.def"):
    path = tmp_path / name
    path.write_text(text)
    return path


def write_def(tmp_path, cells, declared=None):
    return write(tmp_path, HEADER + components(cells, declared) + "END DESIGN\n")


def run(tmp_path, def_file, *extra, cells_mk=CELLS_MK):
    command = [sys.executable, str(SCRIPT), "--def", str(def_file)]
    if cells_mk is not None:
        command += ["--cells-mk", str(write(tmp_path, cells_mk, "cells.mk"))]
    result = subprocess.run(command + list(extra), capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_clean_def_passes(tmp_path):
    code, output = run(tmp_path, write_def(tmp_path, GOOD))
    assert code == 0, output
    assert "6 patterns (6 from FLOW_DONT_USE_CELLS of" in output
    assert "case.def: 5 components read, 0 listed cells found, no wrapper cells allowed" in output
    assert output.strip().endswith(": pass")


def test_listed_cells_fail_counted_by_master_worst_first(tmp_path):
    cells = GOOD + [(f"_20{index}_", "INVxp67_ASAP7_75t_R") for index in range(5)] + [
        ("hold1", "HB1xp67_ASAP7_75t_L"), ("hold2", "HB1xp67_ASAP7_75t_L"),
        ("_300_", "NOR2x1p5_ASAP7_75t_R"), ("u_sync.q$_DFF_P_", "DFFHQx4_ASAP7_75t_L")]
    code, output = run(tmp_path, write_def(tmp_path, cells), "--names", "2")
    assert code == 1
    lines = [line for line in output.splitlines() if "(listed by" in line]
    assert lines == [
        "check_dont_use: 5 INVxp67_ASAP7_75t_R (listed by *xp*_ASAP7*): _200_, _201_, ...",
        "check_dont_use: 2 HB1xp67_ASAP7_75t_L (listed by *xp*_ASAP7*): hold1, hold2",
        "check_dont_use: 1 DFFHQx4_ASAP7_75t_L (listed by DFFHQx4_*): u_sync.q$_DFF_P_",
        "check_dont_use: 1 NOR2x1p5_ASAP7_75t_R (listed by *x1p*_ASAP7*): _300_",
    ]
    assert "14 components read, 9 listed cells found of 4 masters" in output
    assert output.strip().endswith(": FAIL")


def test_wrapper_cell_allowed_where_named(tmp_path):
    code, output = run(tmp_path, write_def(tmp_path, GOOD + [WRAPPER]), "--allow", "ICGx1_ASAP7_75t_L=*.u_icg")
    assert code == 0, output
    assert ("6 components read, 0 listed cells found, 1 wrapper cells allowed "
            "(ICGx1_ASAP7_75t_L=*.u_icg: 1), no LEF, nothing skipped: pass") in output


def test_wrapper_cell_not_allowed_elsewhere(tmp_path):
    # a clock gate that a step chose, and one that the wrapper names but of another master
    cells = GOOD + [WRAPPER, ("cts_gate_7", "ICGx1_ASAP7_75t_L"),
                    ("u_gate.u_icg", "ICGx2_ASAP7_75t_L")]
    code, output = run(tmp_path, write_def(tmp_path, cells), "--allow", "ICGx1_ASAP7_75t_L=*.u_icg")
    assert code == 1
    assert "check_dont_use: 1 ICGx1_ASAP7_75t_L (listed by ICG*): cts_gate_7" in output
    assert "check_dont_use: 1 ICGx2_ASAP7_75t_L (listed by ICG*): u_gate.u_icg" in output
    assert "2 listed cells found of 2 masters, 1 wrapper cells allowed" in output


def test_without_allow_the_wrapper_cell_fails(tmp_path):
    code, output = run(tmp_path, write_def(tmp_path, GOOD + [WRAPPER]))
    assert code == 1
    # the DEF's escapes are taken off the name
    assert "1 ICGx1_ASAP7_75t_L (listed by ICG*): u_error_acct.g_lane[3].u_lane.u_history_gate.u_icg" in output


def test_brackets_in_instance_patterns_are_literal(tmp_path):
    def_file = write_def(tmp_path, GOOD + [WRAPPER])
    for instance in ("u_error_acct.g_lane[3].u_lane.u_history_gate.u_icg",
                     "u_error_acct.g_lane\\[3\\].u_lane.u_history_gate.u_icg",
                     "u_error_acct.g_lane[?].*.u_icg"):
        code, output = run(tmp_path, def_file, "--allow", f"ICGx1_ASAP7_75t_L={instance}")
        assert code == 0, (instance, output)
    code, output = run(tmp_path, def_file, "--allow", "ICGx1_ASAP7_75t_L=u_error_acct.g_lane[4].*")
    assert code == 1
    assert "0 wrapper cells allowed (ICGx1_ASAP7_75t_L=u_error_acct.g_lane[4].*: 0)" in output


def test_malformed_allow_fails(tmp_path):
    code, output = run(tmp_path, write_def(tmp_path, GOOD), "--allow", "ICGx1_ASAP7_75t_L")
    assert code == 1
    assert "expected MASTER_PATTERN=INSTANCE_PATTERN" in output


def test_patterns_from_the_command_line(tmp_path):
    def_file = write_def(tmp_path, GOOD)
    code, output = run(tmp_path, def_file, "--pattern", "NAND2*", cells_mk=None)
    assert code == 1
    assert "1 NAND2x1_ASAP7_75t_SL (listed by NAND2*): _1002_" in output
    code, output = run(tmp_path, def_file, "--pattern", "NAND2*")
    assert code == 1
    assert "7 patterns (6 from FLOW_DONT_USE_CELLS of" in output and "1 given" in output


def test_no_patterns_fail(tmp_path):
    code, output = run(tmp_path, write_def(tmp_path, GOOD), cells_mk=None)
    assert code == 1
    assert "no dont-use patterns" in output


def test_cells_mk_without_the_variable_fails(tmp_path):
    code, output = run(tmp_path, write_def(tmp_path, GOOD), cells_mk="FLOW_OTHER = INV*\n")
    assert code == 1
    assert "no assignment of FLOW_DONT_USE_CELLS" in output


def test_empty_variable_fails(tmp_path):
    for text in ("FLOW_DONT_USE_CELLS =\n", "FLOW_DONT_USE_CELLS = # none for now\n",
                 "FLOW_DONT_USE_CELLS = ICG*\nFLOW_DONT_USE_CELLS :=\n"):
        code, output = run(tmp_path, write_def(tmp_path, GOOD), "--pattern", "DFFHQx4_*", cells_mk=text)
        assert code == 1, text
        assert "FLOW_DONT_USE_CELLS is empty" in output


def test_variable_that_make_would_expand_fails(tmp_path):
    for text, message in (("FLOW_DONT_USE_CELLS = $(PLATFORM_DONT_USE) ICG*\n", "refers to other variables"),
                          ("ifeq ($(A),1)\nFLOW_DONT_USE_CELLS = ICG*\nendif\n", "under a condition"),
                          ("FLOW_DONT_USE_CELLS != cat list\n", "shell command"),
                          ("define FLOW_DONT_USE_CELLS\nICG*\nendef\n", "cannot read"),
                          ("FLOW_DONT_USE_CELLS = 'ICG*'\n", "no cell name pattern")):
        code, output = run(tmp_path, write_def(tmp_path, GOOD), cells_mk=text)
        assert code == 1, text
        assert message in output, (text, output)


def test_make_syntax_that_is_read(tmp_path):
    text = ("export FLOW_DONT_USE_CELLS := INVx1_* \\\n    NAND2*  # thin\n"
            "FLOW_DONT_USE_CELLS += TAPCELL*\nFLOW_DONT_USE_CELLS ?= ignored*\n"
            "OTHER = $(FLOW_DONT_USE_CELLS) more\n")
    code, output = run(tmp_path, write_def(tmp_path, GOOD), cells_mk=text)
    assert code == 1
    assert "3 patterns (3 from FLOW_DONT_USE_CELLS of" in output and "INVx1_* NAND2* TAPCELL*" in output
    assert "3 listed cells found of 3 masters" in output


def test_project_cells_mk_is_read(tmp_path):
    command = [sys.executable, str(SCRIPT), "--def", str(write_def(tmp_path, GOOD)),
               "--cells-mk", str(ROOT / "flow" / "cells.mk")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert "FLOW_DONT_USE_CELLS of" in result.stdout and "ICG*" in result.stdout, result.stdout
    assert result.returncode == 0, result.stdout


def test_missing_cells_mk_fails(tmp_path):
    command = [sys.executable, str(SCRIPT), "--def", str(write_def(tmp_path, GOOD)),
               "--cells-mk", str(tmp_path / "absent.mk")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_def_without_components_fails(tmp_path):
    code, output = run(tmp_path, write(tmp_path, HEADER + "END DESIGN\n"))
    assert code == 1
    assert "no COMPONENTS section" in output


def test_empty_components_fail(tmp_path):
    code, output = run(tmp_path, write(tmp_path, HEADER + "COMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n"))
    assert code == 1
    assert "the COMPONENTS section is empty" in output


def test_unparsed_component_line_fails(tmp_path):
    text = HEADER + components(GOOD).replace("    - _1001_", "    _1001_") + "END DESIGN\n"
    code, output = run(tmp_path, write(tmp_path, text))
    assert code == 1
    assert "cannot parse the component line '_1001_" in output


def test_component_without_master_fails(tmp_path):
    text = HEADER + components(GOOD).replace("- _1001_ INVx1_ASAP7_75t_R +", "- _1001_ +") + "END DESIGN\n"
    code, output = run(tmp_path, write(tmp_path, text))
    assert code == 1
    assert "cannot parse the component '- _1001_ + PLACED" in output


def test_count_mismatch_fails(tmp_path):
    code, output = run(tmp_path, write_def(tmp_path, GOOD, declared=6))
    assert code == 1
    assert "5 components read, 6 declared" in output


def test_unclosed_section_fails(tmp_path):
    text = HEADER + components(GOOD).replace("END COMPONENTS\n", "")
    code, output = run(tmp_path, write(tmp_path, text))
    assert code == 1
    assert "COMPONENTS section does not end" in output


def test_component_over_several_lines_is_read(tmp_path):
    text = HEADER + ("COMPONENTS 2 ;\n    - _1_ INVxp33_ASAP7_75t_R\n      + PLACED ( 0 0 ) N ;\n"
                     "    - _2_ INVx1_ASAP7_75t_R + PLACED ( 500 0 ) N\n      ;\nEND COMPONENTS\n")
    code, output = run(tmp_path, write(tmp_path, text))
    assert code == 1
    assert "2 components read, 1 listed cells found" in output
    assert "1 INVxp33_ASAP7_75t_R (listed by *xp*_ASAP7*): _1_" in output


def test_missing_def_fails(tmp_path):
    code, output = run(tmp_path, tmp_path / "absent.def")
    assert code == 1
    assert "cannot read DEF" in output


LEF = """VERSION 5.8 ;
PROPERTYDEFINITIONS
  MACRO kind STRING ;
END PROPERTYDEFINITIONS
MACRO ICG_block
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      CLASS CORE ;
      LAYER M4 ;
        RECT 0 0 0.1 0.1 ;
    END
  END clk
END ICG_block
MACRO ICGx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1 BY 0.27 ;
END ICGx1_ASAP7_75t_L
END LIBRARY
"""


def test_blocks_are_skipped_with_lef_only(tmp_path):
    def_file = write_def(tmp_path, GOOD + [("u_block", "ICG_block")])
    code, output = run(tmp_path, def_file)
    assert code == 1
    assert "1 ICG_block (listed by ICG*): u_block" in output
    code, output = run(tmp_path, def_file, "--lef", str(write(tmp_path, LEF, "cells.lef")))
    assert code == 0, output
    assert "6 components read, 0 listed cells found, no wrapper cells allowed, 1 blocks skipped: pass" in output


def test_lef_does_not_skip_cells(tmp_path):
    def_file = write_def(tmp_path, GOOD + [("cts_gate", "ICGx1_ASAP7_75t_L")])
    code, output = run(tmp_path, def_file, "--lef", str(write(tmp_path, LEF, "cells.lef")))
    assert code == 1
    assert "1 ICGx1_ASAP7_75t_L (listed by ICG*): cts_gate" in output and "0 blocks skipped" in output
