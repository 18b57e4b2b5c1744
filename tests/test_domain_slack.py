"""Tests of the report of slack between clock domains."""

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "domain_slack.py"
CASES = ROOT / "tests" / "cases" / "domain_slack"


def run(folder):
    return subprocess.run([sys.executable, str(SCRIPT), "--out", str(folder), "--check-only"],
                          capture_output=True, text=True)


def copy_cases(tmp_path):
    for dump in CASES.glob("*.tsv"):
        shutil.copy(dump, tmp_path / dump.name)


def test_routed_dumps_pass(tmp_path):
    copy_cases(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "clk_core   clk_half" in result.stdout


def test_negative_slack_fails(tmp_path):
    copy_cases(tmp_path)
    dump = tmp_path / "func_ff.tsv"
    lines = dump.read_text().splitlines()
    fields = lines[1].split("\t")
    fields[3] = "-4.2"
    lines[1] = "\t".join(fields)
    dump.write_text("\n".join(lines) + "\n")
    result = run(tmp_path)
    assert result.returncode == 1
    assert "-4.2 ps" in result.stdout


def test_unreadable_line_fails(tmp_path):
    copy_cases(tmp_path)
    dump = tmp_path / "func_ss.tsv"
    dump.write_text(dump.read_text() + "clk_core\tclk_half\tmax\n")
    result = run(tmp_path)
    assert result.returncode == 1
    assert "cannot be read" in result.stdout


def test_missing_corner_fails(tmp_path):
    copy_cases(tmp_path)
    (tmp_path / "func_ff.tsv").unlink()
    result = run(tmp_path)
    assert result.returncode == 1
    assert "missing" in result.stdout
