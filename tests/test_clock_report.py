"""Clock report limits"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "clock_report.py"
CASES = ROOT / "tests" / "cases" / "clock_report"
CALENDAR_GATE = "u_ohlock1.g_calendar[6].u_cal_gate.u_gate/CLK"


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


def copy_gated_case(folder, gate_arrival=None):
    """Copy the gated measurements, with the calendar gate moved if asked."""
    for dump in CASES.glob("*.tsv"):
        lines = dump.read_text().splitlines()
        if gate_arrival is not None and dump.name == "func_ss.tsv":
            for index, line in enumerate(lines):
                fields = line.split("\t")
                if fields[0] == "gate" and fields[2] == CALENDAR_GATE:
                    fields[3], fields[4] = (str(value) for value in gate_arrival)
                    lines[index] = "\t".join(fields)
        (folder / dump.name).write_text("\n".join(lines) + "\n")


def test_gate_enable_crossing_under_limit_passes(tmp_path):
    copy_gated_case(tmp_path)
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "clk_qtr   insertion   376.3 ps  skew   11.3 ps  registers 3  gates 1" in result.stdout
    assert f"gate enable crossings 1, worst skew 32.5 ps (u_ohlock1.mf_state[1]$_DFF_P_/CLK to {CALENDAR_GATE})" \
        in result.stdout


def test_gate_enable_crossing_over_limit_fails(tmp_path):
    copy_gated_case(tmp_path, gate_arrival=(180.0, 220.0))
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "func ss: gate enable crossing skew 85.2 ps over 80 ps from u_ohlock1.mf_state[1]$_DFF_P_/CLK" \
        f" to {CALENDAR_GATE}" in result.stdout
    assert "1 limits over" in result.stdout


def test_gate_without_arrival_fails(tmp_path):
    copy_gated_case(tmp_path)
    dump = tmp_path / "func_ff.tsv"
    dump.write_text("\n".join(line for line in dump.read_text().splitlines()
                              if not line.startswith(f"gate\tclk_qtr\t{CALENDAR_GATE}")) + "\n")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert f"func ff: no clock arrival for the crossing from u_ohlock1.mf_state[1]$_DFF_P_/CLK to {CALENDAR_GATE}" \
        in result.stdout
