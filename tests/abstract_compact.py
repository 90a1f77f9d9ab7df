# ============================================================================
# abstract_compact.py
# Compact abstract on a small block and on bad shapes
# ============================================================================

import os
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "abstract_compact.py"

RULES = """set mfg_reserved_tracks {
  M6     horizontal  0.016  0.064  4      0.032  0.032
  M7     vertical    0.016  0.064  4      0.032  0.032
}
"""

# Reserved M6 centres lie at 0.016 + 0.256 k, so y = 5.136 is one; the M6
# shape at y 5.2 to 5.232 keeps its 0.032 um clearance from it
LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 10.24 BY 10.24 ;
  PIN data
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.4 0.24 2.424 ;
    END
  END data
  OBS
    LAYER M1 ;
     RECT  1 1 2 1.018 ;
     RECT  3 3 4 3.018 ;
    LAYER M4 ;
     RECT  0 2.4 1.5 2.424 ;
    LAYER M6 ;
     RECT  1 5.2 2 5.232 ;
     RECT  1.5 5.2 3 5.232 ;
%s  END
END block

END LIBRARY
"""


def run(folder, extra=""):
    (folder / "rules.tcl").write_text(RULES)
    (folder / "written.lef").write_text(LEF % extra)
    return subprocess.run([sys.executable, str(SCRIPT), str(folder / "written.lef"), "--out",
                           str(folder / "compact.lef"), "--rules", str(folder / "rules.tcl")],
                          capture_output=True, text=True, env=dict(os.environ))


def obstructions(text):
    body = text.split("  OBS", 1)[1].split("END block")[0]
    return [line.split()[1] if line.split()[0] == "LAYER" else line.strip() for line in body.splitlines() if line.strip()]


def test_compact(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    text = (tmp_path / "compact.lef").read_text()
    assert "PIN data" in text and "RECT  0 2.4 0.24 2.424 ;" in text
    shapes = obstructions(text)
    assert "RECT  0 0 10.24 10.24 ;" in shapes
    assert "RECT  1 5.2 3 5.232 ;" in shapes


def test_reserved_track_fails(tmp_path):
    result = run(tmp_path, "     RECT  4 5.1 5 5.2 ;\n")
    assert result.returncode != 0
    assert "reserved tracks" in result.stdout + result.stderr


def test_unread_statement_fails(tmp_path):
    result = run(tmp_path, "     POLYGON  4 4 5 4 5 5 4 5 ;\n")
    assert result.returncode != 0
    assert "POLYGON" in result.stdout + result.stderr
