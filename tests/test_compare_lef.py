import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "compare_lef.py"

HEADER = """# written by the test
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

"""


def pin(name, direction, use, *ports):
    text = f"  PIN {name}\n    DIRECTION {direction} ;\n    USE {use} ;\n"
    for layer, rect in ports:
        text += f"    PORT\n      LAYER {layer} ;\n        RECT  {rect} ;\n    END\n"
    return text + f"  END {name}\n"


PINS = {
    "clk": pin("clk", "INPUT", "CLOCK", ("M4", "0 2.448 0.084 2.472")),
    "data[0]": pin("data[0]", "INPUT", "SIGNAL", ("M4", "9.916 1.488 10 1.512")),
    "data[1]": pin("data[1]", "OUTPUT", "SIGNAL", ("M6", "9.93 1.408 10 1.44")),
    "VDD": pin("VDD", "INOUT", "POWER", ("M6", "0.54 4.5 5.94 4.788"), ("M6", "5.94 4.5 9.46 4.788")),
}
ORDER = ["clk", "data[0]", "data[1]", "VDD"]
OBS = """  OBS
    LAYER M1 ;
     RECT  0 0 10 5 ;
    LAYER M2 ;
     RECT  0 0 10 5 ;
  END
"""


def lef(pins=None, order=ORDER, size="10 BY 5", obs=OBS, extra=""):
    pins = dict(PINS, **(pins or {}))
    body = "".join(pins[name] for name in order)
    return (HEADER + f"MACRO blk\n  FOREIGN blk 0 0 ;\n  CLASS BLOCK ;\n{extra}  SIZE {size} ;\n"
            + body + obs + "END blk\nEND LIBRARY\n")


def run(tmp_path, old_text, new_text, *extra):
    old = tmp_path / "old.lef"
    new = tmp_path / "new.lef"
    old.write_text(old_text)
    new.write_text(new_text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(old), str(new), *extra],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def summary(output):
    return [line for line in output.splitlines() if line.startswith("compare_lef: MACRO")][-1]


def test_equal_passes(tmp_path):
    code, output = run(tmp_path, lef(), lef())
    assert code == 0, output
    assert summary(output) == "compare_lef: MACRO blk: outline 10 x 5 equal, 4 pins equal, pin order equal"
    assert "compare_lef: OBS equal (2 shapes), not judged without --obs" in output


def test_same_shapes_written_otherwise_pass(tmp_path):
    # trailing zeros, the corners of a rectangle swapped, the ports of a pin in another order, comments
    other = lef(pins={
        "data[0]": pin("data[0]", "INPUT", "SIGNAL", ("M4", "10.000 1.512 9.916 1.488")),
        "VDD": pin("VDD", "INOUT", "POWER", ("M6", "5.94 4.5 9.46 4.788"), ("M6", "0.540 4.500 5.940 4.788")),
    }, size="10.000 BY 5.0").replace("  CLASS BLOCK ;", "  CLASS BLOCK ; # a block")
    code, output = run(tmp_path, lef(), other)
    assert code == 0, output
    assert summary(output) == "compare_lef: MACRO blk: outline 10 x 5 equal, 4 pins equal, pin order equal"


def test_moved_pin_fails(tmp_path):
    moved = lef(pins={"data[0]": pin("data[0]", "INPUT", "SIGNAL", ("M4", "9.916 1.988 10 2.012"))})
    code, output = run(tmp_path, lef(), moved)
    assert code == 1
    assert "compare_lef: pin data[0] moved by (0, 0.5): M4 RECT 9.916 1.488 10 1.512 -> M4 RECT 9.916 1.988 10 2.012" \
        in output
    assert summary(output) == ("compare_lef: MACRO blk: outline 10 x 5 equal, 3 of 4 pins equal (1 changed), "
                               "4 pins now, pin order equal; 1 differences: FAIL")


def test_pin_on_another_layer_fails(tmp_path):
    other = lef(pins={"data[1]": pin("data[1]", "OUTPUT", "SIGNAL", ("M4", "9.93 1.408 10 1.44"))})
    code, output = run(tmp_path, lef(), other)
    assert code == 1
    assert ("pin data[1]: ports differ: 1 shapes gone (first M6 RECT 9.93 1.408 10 1.44), "
            "1 shapes new (first M4 RECT 9.93 1.408 10 1.44)") in output


def test_port_lost_fails(tmp_path):
    other = lef(pins={"VDD": pin("VDD", "INOUT", "POWER", ("M6", "0.54 4.5 5.94 4.788"))})
    code, output = run(tmp_path, lef(), other)
    assert code == 1
    assert "pin VDD: ports differ: 1 shapes gone (first M6 RECT 5.94 4.5 9.46 4.788)" in output


def test_renamed_pin_fails(tmp_path):
    renamed = lef(pins={"data_in[0]": PINS["data[0]"].replace("data[0]", "data_in[0]")},
                  order=["clk", "data_in[0]", "data[1]", "VDD"])
    code, output = run(tmp_path, lef(), renamed)
    assert code == 1
    assert "compare_lef: pin data[0] renamed to data_in[0] (same direction, use and ports)" in output
    assert "3 of 4 pins equal (1 renamed), 4 pins now" in summary(output)


def test_pin_gone_and_new_fails(tmp_path):
    other = lef(pins={"data[2]": pin("data[2]", "OUTPUT", "SIGNAL", ("M4", "9.916 3 10 3.024"))},
                order=["clk", "data[0]", "data[2]", "VDD"])
    code, output = run(tmp_path, lef(), other)
    assert code == 1
    assert "compare_lef: pin data[1] gone" in output
    assert "compare_lef: pin data[2] new (OUTPUT, SIGNAL)" in output
    assert "3 of 4 pins equal (1 gone, 1 new)" in summary(output)


def test_direction_and_use_changes_fail(tmp_path):
    other = lef(pins={"data[0]": PINS["data[0]"].replace("DIRECTION INPUT", "DIRECTION OUTPUT"),
                      "clk": PINS["clk"].replace("USE CLOCK", "USE SIGNAL")})
    code, output = run(tmp_path, lef(), other)
    assert code == 1
    assert "pin data[0]: DIRECTION INPUT -> OUTPUT" in output
    assert "pin clk: USE CLOCK -> SIGNAL" in output
    assert "2 of 4 pins equal (2 changed)" in summary(output)


def test_changed_size_fails(tmp_path):
    code, output = run(tmp_path, lef(), lef(size="10 BY 5.4"))
    assert code == 1
    assert "compare_lef: SIZE 10 BY 5 -> 10 BY 5.4" in output
    assert summary(output) == ("compare_lef: MACRO blk: outline 10 x 5 -> 10 x 5.4 DIFFERS, 4 pins equal, "
                               "pin order equal; 1 differences: FAIL")


def test_origin_and_class_changes_fail(tmp_path):
    other = lef(extra="  ORIGIN 0.5 0 ;\n").replace("CLASS BLOCK ;", "CLASS BLOCK BLACKBOX ;")
    code, output = run(tmp_path, lef(), other)
    assert code == 1
    assert "ORIGIN 0 0 -> 0.5 0" in output
    assert "CLASS BLOCK -> BLOCK BLACKBOX" in output
    assert "outline 10 x 5 -> 10 x 5 at ORIGIN 0.5 0 DIFFERS" in summary(output)


def test_swapped_pin_order_fails(tmp_path):
    code, output = run(tmp_path, lef(), lef(order=["clk", "data[1]", "data[0]", "VDD"]))
    assert code == 1
    assert ("compare_lef: pin order differs at 2 of 4 places, first at place 2: data[0] before, data[1] now"
            in output)
    assert summary(output) == ("compare_lef: MACRO blk: outline 10 x 5 equal, 4 pins equal, pin order DIFFERS; "
                               "1 differences: FAIL")


def test_obs_difference_is_information_unless_asked(tmp_path):
    other = lef(obs=OBS.replace("    LAYER M2 ;\n     RECT  0 0 10 5 ;\n", "    LAYER M3 ;\n     RECT  0 0 10 5 ;\n"))
    code, output = run(tmp_path, lef(), other)
    assert code == 0, output
    assert "compare_lef: OBS differs: 1 shapes gone, 1 new, on M2, M3, not judged without --obs" in output
    assert summary(output) == "compare_lef: MACRO blk: outline 10 x 5 equal, 4 pins equal, pin order equal"
    code, output = run(tmp_path, lef(), other, "--obs")
    assert code == 1
    assert "compare_lef: OBS differs: 1 shapes gone, 1 new, on M2, M3, judged" in output
    assert summary(output).endswith("pin order equal; 1 differences: FAIL")


def test_pin_attributes_other_than_direction_and_use_are_information(tmp_path):
    other = lef(pins={"data[0]": PINS["data[0]"].replace(
        "    USE SIGNAL ;\n", "    USE SIGNAL ;\n    ANTENNAGATEAREA 0.05 LAYER M4 ;\n")})
    code, output = run(tmp_path, lef(), other)
    assert code == 0, output
    assert "information: pin data[0]: (none) -> ANTENNAGATEAREA 0.05 LAYER M4" in output


def test_list_is_limited_with_counts(tmp_path):
    names = [f"data[{index}]" for index in range(30)]
    old_pins = {name: pin(name, "INPUT", "SIGNAL", ("M4", f"9.916 {index} 10 {index}.024"))
                for index, name in enumerate(names)}
    new_pins = {name: pin(name, "INPUT", "SIGNAL", ("M4", f"9.916 {index}.5 10 {index}.524"))
                for index, name in enumerate(names)}
    code, output = run(tmp_path, lef(old_pins, order=names), lef(new_pins, order=names), "--limit", "5")
    assert code == 1
    assert len([line for line in output.splitlines() if " moved by " in line]) == 5
    assert "compare_lef: ... and 25 more differences" in output
    assert "0 of 30 pins equal (30 changed), 30 pins now" in summary(output)


def test_macro_name_differs_fails(tmp_path):
    code, output = run(tmp_path, lef(), lef().replace("MACRO blk", "MACRO other").replace("END blk", "END other"))
    assert code == 1
    assert "MACRO blk is MACRO other in the new LEF" in output


def test_several_macros_need_a_choice(tmp_path):
    two = lef().replace("END LIBRARY\n", "MACRO cell\n  CLASS CORE ;\n  SIZE 1 BY 1 ;\nEND cell\nEND LIBRARY\n")
    code, output = run(tmp_path, two, two)
    assert code == 1
    assert "choose one with --macro" in output
    code, output = run(tmp_path, two, two, "--macro", "blk")
    assert code == 0, output


def test_unparsed_lef_fails(tmp_path):
    broken = lef().replace("        RECT  9.916 1.488 10 1.512 ;", "        RECT  9.916 1.488 10 ;")
    code, output = run(tmp_path, lef(), broken)
    assert code == 1
    assert "new.lef:" in output and "cannot parse 'RECT 9.916 1.488 10'" in output


def test_unclosed_pin_fails(tmp_path):
    broken = lef().replace("  END clk\n", "  END clock\n")
    code, output = run(tmp_path, broken, lef())
    assert code == 1
    assert "PIN clk ends as END clock" in output


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "absent.lef"), str(tmp_path / "absent.lef")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "cannot read LEF" in result.stdout


def test_committed_partition_abstract_equals_itself():
    path = ROOT / "views" / "link_group" / "link_group.lef"
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), str(path)], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "compare_lef: MACRO link_group: outline 232.32 x 78.336 equal" in result.stdout


def test_foreign_change_is_information(tmp_path):
    code, output = run(tmp_path, lef(), lef().replace("FOREIGN blk 0 0 ;", "FOREIGN blk_v2 0 0 ;"))
    assert code == 0, output
    assert "compare_lef: information: MACRO statement gone: FOREIGN blk 0 0" in output
    assert "compare_lef: information: MACRO statement new: FOREIGN blk_v2 0 0" in output
