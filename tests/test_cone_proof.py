# Proof of chosen registers' next state between two gate netlists

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/cone_proof.py"
CASES = ROOT / "tests/cases/eco_patch"


def run(tmp_path, registers, *extra):
    command = [sys.executable, str(SCRIPT), "--left", str(CASES / "old.v"), "--right", str(CASES / "new.v"),
               "--lef", str(CASES / "cells.lef"), "--liberty", str(CASES / "cells.lib"),
               "--work", str(tmp_path / "work"), "--report", str(tmp_path / "proof.rpt"), *extra]
    for register in registers:
        command += ["--register", register]
    return subprocess.run(command, capture_output=True, text=True)


def test_restructured_cone_is_proved(tmp_path):
    # r1 takes NAND(a, q2) in one netlist and NAND(a, q2 | (q2 & b)) in the other
    result = run(tmp_path, ["r1"])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "r1/D: equal" in result.stdout
    assert "cone proof: 1 of 1 registers proved equal" in (tmp_path / "proof.rpt").read_text()


def test_changed_cone_fails(tmp_path):
    # r2 takes !q1 in one netlist and !q1 | q3 in the other
    result = run(tmp_path, ["r1", "r2"])
    assert result.returncode == 1
    assert "r1/D: equal" in result.stdout
    assert "r2/D: differ" in result.stdout
    assert "cone proof FAILED: 1 of 2" in result.stdout


def test_missing_register_fails(tmp_path):
    result = run(tmp_path, ["r3"])
    assert result.returncode == 1
    assert "register r3 has no data input" in result.stdout


def test_missing_solver_fails(tmp_path):
    result = run(tmp_path, ["r1"], "--abc", "no-such-abc")
    assert result.returncode == 1
    assert "is not on the path" in result.stdout


def test_time_out_fails(tmp_path):
    result = run(tmp_path, ["r1"], "--time-limit", "0")
    assert result.returncode == 1
    assert "r1/D: FAIL: no verdict within 0.0 s" in result.stdout
