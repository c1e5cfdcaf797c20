import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "def_changes.py"

LEF = """VERSION 5.8 ;
LAYER M1
  TYPE ROUTING ;
END M1
LAYER V1
  TYPE CUT ;
END V1
LAYER M2
  TYPE ROUTING ;
END M2
VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V1 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M2 ;
    RECT -0.01 -0.01 0.01 0.01 ;
END VIA12
END LIBRARY
"""

COMPONENTS = """COMPONENTS 2 ;
    - u1 INVx1 + PLACED ( 1000 2000 ) N ;
    - spare_0_0 INVx1 + PLACED ( 5000 2000 ) N ;
END COMPONENTS
"""

PINS = """PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -10 -10 ) ( 10 10 )
        + PLACED ( 0 2000 ) N ;
END PINS
"""

SUPPLY = """SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 36 + SHAPE FOLLOWPIN ( 0 2700 ) ( 9000 2700 ) ;
END SPECIALNETS
"""

BASE_NETS = """NETS 2 ;
    - a ( PIN a ) ( u1 A ) + USE SIGNAL
      + ROUTED M2 ( 0 2000 ) ( 1000 * )
      NEW M1 ( 1000 2000 ) VIA12 ;
    - tie ( spare_0_0 A ) + USE SIGNAL ;
END NETS
"""

# the spare takes a, which grows a wire on M2 and a via down to the pin
CHANGED_NETS = """NETS 2 ;
    - a ( PIN a ) ( u1 A ) ( spare_0_0 A ) + USE SIGNAL
      + ROUTED M2 ( 0 2000 ) ( 1000 * )
      NEW M2 ( 1000 2000 ) ( 5000 * )
      NEW M1 ( 1000 2000 ) VIA12
      NEW M1 ( 5000 2000 ) VIA12 ;
    - tie + USE SIGNAL ;
END NETS
"""


def write_def(path, nets, components=COMPONENTS):
    path.write_text("VERSION 5.8 ;\nDESIGN tiny ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                    + components + PINS + SUPPLY + nets + "END DESIGN\n")
    return path


def run(tmp_path, base, changed, *extra):
    lef = tmp_path / "tech.lef"
    lef.write_text(LEF)
    return subprocess.run([sys.executable, str(SCRIPT), "--base", str(base), "--changed", str(changed),
                           "--lef", str(lef), *extra], capture_output=True, text=True)


def test_same_layout(tmp_path):
    base = write_def(tmp_path / "base.def", BASE_NETS)
    result = run(tmp_path, base, base)
    assert result.returncode == 0, result.stderr
    assert "def_changes: cells 2 and 2: 0 added, 0 removed, 0 moved or changed" in result.stdout
    assert "def_changes: layers changed: none" in result.stdout


def test_added_wire_and_via(tmp_path):
    base = write_def(tmp_path / "base.def", BASE_NETS)
    changed = write_def(tmp_path / "changed.def", CHANGED_NETS)
    result = run(tmp_path, base, changed, "--nets", str(tmp_path / "nets.tsv"))
    assert result.returncode == 0, result.stderr
    assert "2 reconnected, 1 with other wiring" in result.stdout
    assert "def_changes: layers changed: M1 M2 V1" in result.stdout
    assert (tmp_path / "nets.tsv").read_text() == "a\treconnected\n"


def test_moved_cell(tmp_path):
    base = write_def(tmp_path / "base.def", BASE_NETS)
    changed = write_def(tmp_path / "changed.def", BASE_NETS, COMPONENTS.replace("( 5000 2000 )", "( 5054 2000 )"))
    result = run(tmp_path, base, changed)
    assert result.returncode == 0, result.stderr
    assert "0 added, 0 removed, 1 moved or changed" in result.stdout


@pytest.mark.parametrize("nets, message", [
    (BASE_NETS.replace("VIA12 ;", "VIA99 ;"), "unread word VIA99"),
    (BASE_NETS.replace("NETS 2 ;", "NETS 2 ;\n    junk ;"), "unread net"),
    ("", "no NETS section"),
])
def test_unread_layout_fails(tmp_path, nets, message):
    base = write_def(tmp_path / "base.def", BASE_NETS)
    changed = write_def(tmp_path / "changed.def", nets)
    result = run(tmp_path, base, changed)
    assert result.returncode == 1
    assert message in result.stderr
