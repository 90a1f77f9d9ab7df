# ============================================================================
# package_manifest.py
# Package manifest on a complete and a broken package
# ============================================================================

import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import handoff_manifest  # noqa: E402

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "handoff_manifest.py"


def make_package(folder):
    for name in handoff_manifest.CONTENTS:
        path = folder / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(name + "\n")


def run(folder):
    return subprocess.run([sys.executable, str(SCRIPT), "--package", str(folder), "--run", "test"],
                          capture_output=True, text=True, cwd=SCRIPT.parent.parent)


def test_complete_package(tmp_path):
    make_package(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    manifest = (tmp_path / "manifest.txt").read_text()
    assert "run     test" in manifest
    for name in handoff_manifest.CONTENTS:
        assert name in manifest


def test_missing_file_fails(tmp_path):
    make_package(tmp_path)
    (tmp_path / "sumbel_kou_ff.lib").unlink()
    result = run(tmp_path)
    assert result.returncode != 0
    assert "sumbel_kou_ff.lib" in result.stderr
    assert not (tmp_path / "manifest.txt").exists()
