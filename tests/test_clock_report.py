"""Clock report limits"""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "clock_report.py"


def write_measurements(folder, late_port=0.0, tree_slew=40.0):
    """Write a small measurement of every mode and corner."""
    rows = [
        ("sink", "clk_core", "u_a/CLK", 300.0, 320.0, 30.0, 320.0, 1),
        ("sink", "clk_core", "u_b/CLK", 310.0, 330.0, 32.0, 320.0, 0),
        ("sink", "clk_core", "u_c/CLK", 305.0 + late_port, 325.0 + late_port, 31.0, 320.0, 1),
        ("divider", "clk_core", "u_div/CLK", 60.0, 70.0, 20.0, 320.0, 0),
        ("sink", "clk_half", "u_h/CLK", 320.0, 340.0, 33.0, 320.0, 0),
        ("tree", "-", "clkbuf_1/Y", "-", "-", tree_slew, 320.0, 0),
    ]
    cross = ("cross", "clk_core", "u_b/CLK", "clk_half", "u_h/CLK", "-", "-", 0)
    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            lines = ["\t".join(str(field) for field in row) for row in rows + [cross]]
            (folder / f"{mode}_{corner}.tsv").write_text("\n".join(lines) + "\n")


def run_check(folder):
    print(f"checking {folder}", flush=True)
    return subprocess.run([sys.executable, str(SCRIPT), "--out", str(folder), "--check-only"],
                          capture_output=True, text=True)


def test_good_tree_passes(tmp_path):
    write_measurements(tmp_path)
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout


def test_late_port_register_fails(tmp_path):
    write_measurements(tmp_path, late_port=40.0)
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "port register u_c/CLK" in result.stdout


def test_slow_clock_edge_fails(tmp_path):
    write_measurements(tmp_path, tree_slew=400.0)
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "clock slew 400.0 ps at clkbuf_1/Y" in result.stdout


def test_unreadable_line_fails(tmp_path):
    write_measurements(tmp_path)
    dump = tmp_path / "shift_ff.tsv"
    dump.write_text(dump.read_text() + "sink clk_core u_d/CLK 300.0\n")
    result = run_check(tmp_path)
    assert result.returncode != 0
    assert "unreadable line" in result.stdout + result.stderr
