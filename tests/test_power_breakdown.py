# Power breakdown script

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/power_breakdown.py"
CASES = ROOT / "tests/cases/power_breakdown"


def run(folder):
    print(f"running the breakdown on {folder.name}")
    return subprocess.run([sys.executable, str(SCRIPT), str(folder)], capture_output=True, text=True)


def test_good_build():
    result = run(CASES / "good")
    assert result.returncode == 0, result.stderr
    assert "macro fakeram7_64x256" in result.stdout
    assert "u_cbuf.g_client[].queue" in result.stdout
    assert "added, 1 macros at 1.500 mW" in result.stdout


def test_bad_line():
    result = run(CASES / "bad")
    assert result.returncode != 0
    assert "cannot parse" in result.stderr


def test_missing_folder(tmp_path):
    result = run(tmp_path)
    assert result.returncode != 0
    assert "missing" in result.stderr
