import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "merge_timing_model.py"

TEMPLATE = """library (block) {
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,10,40");
  }
  cell ("block") {
    pin("clk") {
      direction : input;
    }
    pin("data_in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("SETUP");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
          values("HOLD");
        }
      }
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("DELAY");
        }
      }
    }
  }
}
"""


def model(tmp_path, name, setup, hold, delay, text=TEMPLATE):
    path = tmp_path / name
    path.write_text(text.replace("SETUP", setup).replace("HOLD", hold).replace("DELAY", delay))
    return path


def run(delays, checks, output):
    command = [sys.executable, str(SCRIPT), "--delays", str(delays), "--checks", str(checks),
               "--output", str(output)]
    return subprocess.run(command, capture_output=True, text=True)


def test_checks_from_derated_and_delays_from_plain(tmp_path):
    plain = model(tmp_path, "plain.lib", "1,2,3", "4,5,6", "100,110,120")
    derated = model(tmp_path, "derated.lib", "21,22,23", "14,15,16", "110,121,132")
    result = run(plain, derated, tmp_path / "out.lib")
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "out.lib").read_text()
    assert 'values("21,22,23")' in text
    assert 'values("14,15,16")' in text
    assert 'values("100,110,120")' in text
    assert "110,121,132" not in text


def test_different_arcs_fail(tmp_path):
    plain = model(tmp_path, "plain.lib", "1", "2", "3")
    other = model(tmp_path, "other.lib", "1", "2", "3", TEMPLATE.replace('pin("data_out")', 'pin("other_out")'))
    result = run(plain, other, tmp_path / "out.lib")
    assert result.returncode == 1
    assert "pins or arcs" in result.stderr
    assert not (tmp_path / "out.lib").exists()


def test_different_templates_fail(tmp_path):
    plain = model(tmp_path, "plain.lib", "1", "2", "3")
    other = model(tmp_path, "other.lib", "1", "2", "3", TEMPLATE.replace("0,10,40", "0,10,50"))
    result = run(plain, other, tmp_path / "out.lib")
    assert result.returncode == 1
    assert "templates" in result.stderr


def test_unclosed_group_fails(tmp_path):
    plain = model(tmp_path, "plain.lib", "1", "2", "3")
    cut = tmp_path / "cut.lib"
    cut.write_text("".join(plain.read_text().splitlines(keepends=True)[:16]))
    result = run(cut, plain, tmp_path / "out.lib")
    assert result.returncode == 1
    assert "never closes" in result.stderr


def test_missing_file_fails(tmp_path):
    plain = model(tmp_path, "plain.lib", "1", "2", "3")
    result = run(plain, tmp_path / "absent.lib", tmp_path / "out.lib")
    assert result.returncode == 1
