# ============================================================================
# model_patch.py
# Timing model patch on a small model and on bad figures
# ============================================================================

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "model_patch.py"

MODEL = """library (block_ff) {
  time_unit                      : "1ps";
  nom_voltage                    : 0.77;

  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("data_in") {
      direction : input;
      capacitance : 1.0000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("11.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("40.00000");
        }
      }
    }
    pin("data_out") {
      direction : output;
      capacitance : 0.2000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  2.00000");
          values("300.00000,310.00000");
        }
        rise_transition(template_1) {
          index_1("1.00000,  2.00000");
          values("8.00000,12.00000");
        }
        cell_fall(template_1) {
          index_1("1.00000,  2.00000");
          values("305.00000,315.00000");
        }
        fall_transition(template_1) {
          index_1("1.00000,  2.00000");
          values("7.00000,11.00000");
        }
      }
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("VSS") {
      direction : input;
      capacitance : 0.0000;
    }
  }
}
"""

MARGINS = """port,transition,check,margin,ends
data_in,rise,setup,52.00000,3
data_in,fall,setup,55.00000,3
data_in,rise,hold,14.00000,3
data_in,fall,hold,15.00000,3
"""

ARRIVALS = """port,transition,path_delay,arrival
data_out,rise,min,250.00000
data_out,rise,max,300.00000
data_out,fall,min,260.00000
data_out,fall,max,305.00000
"""


def run(folder, margins=MARGINS, arrivals=ARRIVALS, shortest=True):
    (folder / "written.lib").write_text(MODEL)
    (folder / "margins.csv").write_text(margins)
    (folder / "arrivals.csv").write_text(arrivals)
    command = [sys.executable, str(SCRIPT), "apply", "--model", str(folder / "written.lib"),
               "--margins", str(folder / "margins.csv"), "--arrivals", str(folder / "arrivals.csv"),
               "--output", str(folder / "patched.lib")]
    if shortest:
        command.append("--shortest-outputs")
    return subprocess.run(command, capture_output=True, text=True)


def test_ports(tmp_path):
    (tmp_path / "written.lib").write_text(MODEL)
    result = subprocess.run([sys.executable, str(SCRIPT), "ports", str(tmp_path / "written.lib"),
                             str(tmp_path / "inputs.txt")], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert (tmp_path / "inputs.txt").read_text() == "data_in clk\n"


def test_patch(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    text = (tmp_path / "patched.lib").read_text()
    assert 'values("52.00000")' in text
    assert 'values("55.00000")' in text
    assert 'values("14.00000")' in text
    assert 'values("40.00000")' not in text
    assert 'values("250.00000,260.00000")' in text
    assert 'values("260.00000,270.00000")' in text
    assert 'values("8.00000,12.00000")' in text
    assert 'pg_pin("VDD")' in text and "primary_ground" in text
    assert ' pin("VDD")' not in text
    assert "voltage_map(VDD, 0.77);" in text
    assert "1 checks added" in result.stdout


def test_longest_outputs_kept(tmp_path):
    result = run(tmp_path, shortest=False)
    assert result.returncode == 0, result.stderr
    assert 'values("300.00000,310.00000")' in (tmp_path / "patched.lib").read_text()


def test_missing_margin_fails(tmp_path):
    result = run(tmp_path, margins="\n".join(MARGINS.splitlines()[:-1]) + "\n")
    assert result.returncode != 0
    assert "no measured figure" in result.stderr


def test_unused_margin_fails(tmp_path):
    result = run(tmp_path, margins=MARGINS + "data_out,rise,setup,1.0,1\n")
    assert result.returncode != 0
    assert "have no arc" in result.stderr


def test_unparsed_value_fails(tmp_path):
    result = run(tmp_path, margins=MARGINS.replace("14.00000", "inf?"))
    assert result.returncode != 0
    assert "unparsed value" in result.stderr


def test_missing_arrival_fails(tmp_path):
    result = run(tmp_path, arrivals="\n".join(ARRIVALS.splitlines()[:-1]) + "\n")
    assert result.returncode != 0
    assert "arrival" in result.stderr
