# Functional patch script

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/eco_patch.py"
CASES = ROOT / "tests/cases/eco_patch"


def run(tmp_path, database="database.v", expect=("r2", "r3")):
    command = [sys.executable, str(SCRIPT), "--old", str(CASES / "old.v"), "--new", str(CASES / "new.v"),
               "--database", str(CASES / database), "--lef", str(CASES / "cells.lef"),
               "--liberty", str(CASES / "cells.lib"), "--tcl", str(tmp_path / "patch.tcl"),
               "--report", str(tmp_path / "patch.rpt")]
    for pattern in expect:
        command += ["--expect", pattern]
    print("running the patch against", database, "expecting", ", ".join(expect))
    return subprocess.run(command, capture_output=True, text=True)


def test_patch(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "cones proved equal despite other leaves: 1, found different: 0" in result.stdout
    assert "changed registers: 2" in result.stdout
    patch = (tmp_path / "patch.tcl").read_text()
    assert "make_cell {r3$_DFF_P_} DFFHQNx1_ASAP7_75t_R" in patch
    assert "connect_pin {r2$_DFF_P_} D" in patch
    assert "[pin_net {_2_} Y]" in patch
    assert "remove_cell {hold7}" in patch.split("proc remove_dead_cells")[1]
    report = (tmp_path / "patch.rpt").read_text()
    assert "cells removed: 1" in report


def test_unexpected_register(tmp_path):
    result = run(tmp_path, expect=("r3",))
    assert result.returncode != 0
    assert "1 unexpected changes" in result.stderr
    assert "r2/D" in result.stderr


def test_missing_leaf(tmp_path):
    result = run(tmp_path, database="database_missing.v")
    assert result.returncode != 0
    assert "register r1 is missing in the database" in result.stderr


FUNCTION = ROOT / "tests/cases/eco_patch_function"


def run_function(tmp_path, *extra):
    command = [sys.executable, str(SCRIPT), "--old", str(FUNCTION / "old.v"), "--new", str(FUNCTION / "new.v"),
               "--database", str(FUNCTION / "database.v"), "--lef", str(CASES / "cells.lef"),
               "--liberty", str(CASES / "cells.lib"), "--expect", "r[345]",
               "--tcl", str(tmp_path / "patch.tcl"), "--report", str(tmp_path / "patch.rpt"), *extra]
    print("running the patch on restructured logic", " ".join(extra))
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return (tmp_path / "patch.tcl").read_text(), (tmp_path / "patch.rpt").read_text()


def test_logic_taken_by_function(tmp_path):
    patch, report = run_function(tmp_path)
    assert "nets taken by function: 1, as a complement: 1, candidates refuted: 0" in report
    assert "connect_pin {r3$_DFF_P_} D [pin_net {_1_} Y]" in patch
    assert "connect_pin {eco1_inv_1} A [pin_net {_1_} Y]" in patch
    assert "NAND2" not in patch


def test_logic_by_structure_only(tmp_path):
    patch, report = run_function(tmp_path, "--structure-only")
    assert "nets taken by function" not in report
    assert "NAND2xp5_ASAP7_75t_R" in patch


def test_value_collision_refuted(tmp_path):
    # With two patterns a OR b simulates like a AND b, and the solver must refuse it
    patch, report = run_function(tmp_path, "--patterns", "2")
    assert "candidates refuted: 3" in report
    assert "connect_pin {eco1_1} A [[$block findBTerm {a}] getNet]" in patch
    assert "connect_pin {r5$_DFF_P_} D [pin_net {eco1_1} Y]" in patch


def test_name_taken_in_database(tmp_path):
    # A database that carries an earlier change already holds cells of its prefix
    database = (FUNCTION / "database.v").read_text().replace(
        "endmodule", " INVx1_ASAP7_75t_R eco1_inv_1 (.A(a));\nendmodule")
    (tmp_path / "database.v").write_text(database)
    command = [sys.executable, str(SCRIPT), "--old", str(FUNCTION / "old.v"), "--new", str(FUNCTION / "new.v"),
               "--database", str(tmp_path / "database.v"), "--lef", str(CASES / "cells.lef"),
               "--liberty", str(CASES / "cells.lib"), "--expect", "r[345]",
               "--tcl", str(tmp_path / "patch.tcl"), "--report", str(tmp_path / "patch.rpt")]
    print("running the patch on a database that holds a cell of its prefix")
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode != 0
    assert "cell eco1_inv_1 is already in the database" in result.stderr
    command[command.index("--expect")] = "--prefix"
    command[command.index("r[345]")] = "eco2"
    command += ["--expect", "r[345]"]
    assert subprocess.run(command, capture_output=True, text=True).returncode == 0
