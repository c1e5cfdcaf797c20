import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "rail_currents.py"

HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"

# one M9 strap fed at x = 10 and x = 30 um, which give 3 mA and 2 mA, and a
# via down to M8 that carries the most
SEGMENTS = ["M9,0.0000,10.0000,M9,9.5000,10.0000,1.000e-03",
            "M9,9.5000,10.0000,M9,10.5000,10.0000,2.000e-15",
            "M9,10.5000,10.0000,M9,20.0000,10.0000,2.000e-03",
            "M8,20.0000,10.0000,M9,20.0000,10.0000,3.500e-03",
            "M9,20.0000,10.0000,M9,29.5000,10.0000,1.500e-03",
            "M9,29.5000,10.0000,M9,30.5000,10.0000,1.000e-15",
            "M9,30.5000,10.0000,M9,40.0000,10.0000,5.000e-04"]

SOURCES = '[list [list "M9" [list "9000" "9000" "11000" "11000"]] [list "M9" [list "29000" "9000" "31000" "11000"]]]'


def write_run(path, segments=SEGMENTS, sources=SOURCES, power=3.5, units=1000, header=HEADER):
    (path / "ir").mkdir(parents=True)
    (path / "layout").mkdir()
    (path / "report.json").write_text(json.dumps({"top": "tiny", "figures": {"power_mw": power}}))
    (path / "layout" / "final.def").write_text(f"VERSION 5.8 ;\nDESIGN tiny ;\nUNITS DISTANCE MICRONS {units} ;\n")
    for net in ("VDD", "VSS"):
        (path / "ir" / f"{net}.current.csv").write_text("\n".join([header, *segments]) + "\n")
        script = f'set ::so::net "{net}"\nset ::so::volts "0.7"\n'
        if sources is not None:
            script += f"set ::so::sources {sources}\n"
        (path / "ir" / f"{net}.tcl").write_text(script)
    return path


def run(path):
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_feed_points_and_segments(tmp_path):
    result = run(write_run(tmp_path / "run"))
    assert result.returncode == 0, result.stdout
    lines = result.stdout.splitlines()
    assert lines[0] == ("rail_currents: tiny VDD: 5.0 mA at 0.7 V (3.50 mW), 2 feed points, mean 2.50 mA, "
                        "largest 3.00 mA at M9 (10, 10)")
    assert lines[1] == "rail_currents: tiny VDD: largest segment 3.50 mA of 7, M8 (20, 10) to M9 (20, 10)"
    assert lines[2].startswith("rail_currents: tiny VSS: 5.0 mA")


@pytest.mark.parametrize("change, message", [
    (dict(power=4.2), "the feed points carry 5.00 mA, but 4.20 mW at 0.7 V is 6.00 mA"),
    (dict(units=2000), "2 feed points hold no node of the grid"),
    (dict(segments=SEGMENTS[:3] + ["M9,20.0000,10.0000,M9,29.5000,10.0000,n/a"]), "cannot read"),
    (dict(segments=SEGMENTS[:3] + ["M9,20.0000,10.0000,M9,29.5000"]), "cannot read"),
    (dict(segments=[]), "holds no segment"),
    (dict(header=HEADER.replace("Current", "Voltage")), "unexpected columns"),
    (dict(sources=None), "gives no supply or no feed points"),
    (dict(sources="[list]"), "cannot read the feed points"),
    (dict(power=None), "has no power_mw"),
])
def test_bad_input_fails(tmp_path, change, message):
    result = run(write_run(tmp_path / "run", **change))
    assert result.returncode == 1
    assert result.stdout.startswith("rail_currents: FAIL:")
    assert message in result.stdout


def test_missing_files_fail(tmp_path):
    path = write_run(tmp_path / "run")
    (path / "ir" / "VSS.current.csv").unlink()
    result = run(path)
    assert result.returncode == 1
    assert "no currents" in result.stdout
    (path / "layout" / "final.def").unlink()
    result = run(path)
    assert "no layout" in result.stdout
