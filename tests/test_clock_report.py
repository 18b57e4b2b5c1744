"""Clock report limits"""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "clock_report.py"
CASES = ROOT / "tests" / "cases" / "clock_report"
SCENES = ("func_ss", "func_ff", "shift_ss", "shift_ff")
CALENDAR_GATE = "u_ohlock1.g_calendar[6].u_cal_gate.u_gate/CLK"


def sectioned(sections):
    """Lines of a dump from its sections, each closed with its row count."""
    lines = []
    for name, rows in sections.items():
        lines.append(f"section\t{name}")
        lines += ["\t".join(str(field) for field in row) for row in rows]
        lines.append(f"end\t{name}\t{len(rows)}")
    return "\n".join(lines) + "\n"


def write_measurements(folder, late_port=0.0, tree_slew=40.0):
    """Write a small measurement of every mode and corner."""
    registers = [
        ("sink", "clk_core", "u_a/CLK", 300.0, 320.0, 30.0, 320.0, 1),
        ("sink", "clk_core", "u_b/CLK", 310.0, 330.0, 32.0, 320.0, 0),
        ("sink", "clk_core", "u_c/CLK", 305.0 + late_port, 325.0 + late_port, 31.0, 320.0, 1),
        ("divider", "clk_core", "u_div/CLK", 60.0, 70.0, 20.0, 320.0, 0),
        ("sink", "clk_half", "u_h/CLK", 320.0, 340.0, 33.0, 320.0, 0),
    ]
    tree = [("tree", "-", "clkbuf_1/Y", "-", "-", tree_slew, 320.0, 0)]
    paths = [("cross", "clk_core", "u_b/CLK", "clk_half", "u_h/CLK", "-", "-", 0)]
    launchers = [
        ("launch", "cross", "clk_core", "u_b/CLK", "clk_half", "u_h/CLK", "u_h/D", 1),
        ("endpoint", "cross", "clk_half", "u_h/CLK", "u_h/D", 1),
    ]
    for scene in SCENES:
        (folder / f"{scene}.tsv").write_text(sectioned({"registers": registers, "tree": tree, "paths": paths,
                                                        "launchers": launchers}))


def run_check(folder):
    print(f"checking {folder}", flush=True)
    return subprocess.run([sys.executable, str(SCRIPT), "--out", str(folder), "--check-only"],
                          capture_output=True, text=True)


def test_good_tree_passes(tmp_path):
    write_measurements(tmp_path)
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "crossings: 1 endpoints, 1 of them with launching registers in another domain, 1 register pairs measured" \
        in result.stdout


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


def copy_gated_case(folder, gate_arrival=None, func_ss="func_ss.tsv"):
    """Copy the gated measurements, with the calendar gate moved if asked."""
    for scene in SCENES:
        source = CASES / (func_ss if scene == "func_ss" else f"{scene}.tsv")
        lines = source.read_text().splitlines()
        if gate_arrival is not None and scene == "func_ss":
            for index, line in enumerate(lines):
                fields = line.split("\t")
                if fields[0] == "gate" and fields[2] == CALENDAR_GATE:
                    fields[3], fields[4] = (str(value) for value in gate_arrival)
                    lines[index] = "\t".join(fields)
        (folder / f"{scene}.tsv").write_text("\n".join(lines) + "\n")


def test_gate_enable_crossing_under_limit_passes(tmp_path):
    copy_gated_case(tmp_path)
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "clk_qtr   insertion   376.3 ps  skew   11.3 ps  registers 3  gates 1" in result.stdout
    assert "gate enable crossings hold side, capture later than launch: worst 32.5 ps" \
        f" (clk_core u_ohlock1.mf_state[1]$_DFF_P_/CLK to clk_qtr {CALENDAR_GATE})" in result.stdout
    assert "func ss    crossings: 3 endpoints, 2 of them with launching registers in another domain," \
        " 3 register pairs measured" in result.stdout
    assert "shift ss   crossings none" in result.stdout


def test_gate_enable_crossing_over_limit_fails(tmp_path):
    copy_gated_case(tmp_path, gate_arrival=(180.0, 220.0))
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "func ss: gate enable crossing skew 85.2 ps over 80 ps on the setup side from" \
        f" u_ohlock1.mf_state[1]$_DFF_P_/CLK to {CALENDAR_GATE}" in result.stdout
    assert "1 limits over" in result.stdout


def test_gate_without_arrival_fails(tmp_path):
    copy_gated_case(tmp_path)
    dump = tmp_path / "func_ff.tsv"
    lines = [line for line in dump.read_text().splitlines() if not line.startswith(f"gate\tclk_qtr\t{CALENDAR_GATE}")]
    dump.write_text("\n".join(lines).replace("end\ttree\t4", "end\ttree\t3") + "\n")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert f"func ff: no clock arrival for the crossing from u_ohlock1.mf_state[1]$_DFF_P_/CLK to {CALENDAR_GATE}" \
        in result.stdout


def test_second_launcher_fails_where_one_path_passed(tmp_path):
    # The worst path into cal_b[104] starts at mf_state[1], 66.3 ps earlier than the
    # capture clock. A second launcher, frame_start, is 97.5 ps earlier.
    copy_gated_case(tmp_path, func_ss="func_ss_second_launcher.tsv")
    result = run_check(tmp_path)
    print(result.stdout)
    assert result.returncode == 1
    assert "func ss    crossings by the worst path of each endpoint alone: 2 pairs, worst 66.3 ps" in result.stdout
    assert "func ss: crossing skew 97.5 ps over 80 ps on the hold side from u_ohlock1.frame_start$_DFF_P_/CLK" \
        " to u_ohlock1.cal_b[104]$_DFFE_PP_/CLK" in result.stdout
    assert "func ss    crossings: 3 endpoints, 2 of them with launching registers in another domain," \
        " 4 register pairs measured" in result.stdout
    assert "1 limits over" in result.stdout


def test_early_capture_fails_on_setup_side(tmp_path):
    copy_gated_case(tmp_path)
    dump = tmp_path / "func_ff.tsv"
    lines = []
    for line in dump.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink" and fields[1] == "clk_half":
            fields[3], fields[4] = (f"{float(value) - 110.0:.1f}" for value in fields[3:5])
        lines.append("\t".join(fields))
    dump.write_text("\n".join(lines) + "\n")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert re.search(r"func ff: crossing skew 8\d\.\d ps over 80 ps on the setup side from"
                     r" u_ingress0\.word\[0\]\$_DFF_P_/CLK to u_widen\.w_data\[1\]\$_DFF_P_/CLK", result.stdout)


def test_missing_launcher_section_fails(tmp_path):
    copy_gated_case(tmp_path)
    dump = tmp_path / "func_ff.tsv"
    text = dump.read_text()
    dump.write_text(text[:text.index("section\tlaunchers")])
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "func_ff.tsv: no launchers section" in result.stdout


def test_cut_short_dump_fails(tmp_path):
    copy_gated_case(tmp_path)
    dump = tmp_path / "func_ss.tsv"
    text = dump.read_text()
    dump.write_text(text[:text.index("end\tlaunchers")])
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "section launchers has no end" in result.stdout


def test_unparsable_launch_row_fails(tmp_path):
    copy_gated_case(tmp_path)
    dump = tmp_path / "func_ss.tsv"
    dump.write_text(dump.read_text().replace("u_widen.w_data[1]$_DFF_P_/D\t1\n", "u_widen.w_data[1]$_DFF_P_/D\n", 1))
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "unreadable line in section launchers" in result.stdout


def test_wrong_row_count_fails(tmp_path):
    copy_gated_case(tmp_path)
    dump = tmp_path / "func_ss.tsv"
    dump.write_text(dump.read_text().replace("end\tlaunchers\t8", "end\tlaunchers\t9"))
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "section launchers ends on a count of '9' but holds 8 rows" in result.stdout


def test_launcher_count_mismatch_fails(tmp_path):
    copy_gated_case(tmp_path)
    dump = tmp_path / "func_ss.tsv"
    dump.write_text(dump.read_text().replace("u_widen.w_data[1]$_DFF_P_/D\t2", "u_widen.w_data[1]$_DFF_P_/D\t3"))
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "endpoint u_widen.w_data[1]$_DFF_P_/D lists 3 launching registers but 2 launch rows" in result.stdout


def test_untimed_launcher_is_left_out(tmp_path):
    copy_gated_case(tmp_path, func_ss="func_ss_second_launcher.tsv")
    dump = tmp_path / "func_ss.tsv"
    dump.write_text(dump.read_text().replace("u_ohlock1.frame_start$_DFF_P_/CLK\tclk_qtr\t"
                                             "u_ohlock1.cal_b[104]$_DFFE_PP_/CLK\tu_ohlock1.cal_b[104]$_DFFE_PP_/D\t1",
                                             "u_ohlock1.frame_start$_DFF_P_/CLK\tclk_qtr\t"
                                             "u_ohlock1.cal_b[104]$_DFFE_PP_/CLK\tu_ohlock1.cal_b[104]$_DFFE_PP_/D\t0"))
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "crossings: 1 launching registers reach their endpoint through cells alone" in result.stdout


def test_no_crossing_found_fails(tmp_path):
    copy_gated_case(tmp_path)
    dump = tmp_path / "func_ff.tsv"
    text = dump.read_text()
    start = text.index("section\tpaths")
    dump.write_text(text[:start] + "section\tpaths\nend\tpaths\t0\nsection\tlaunchers\nend\tlaunchers\t0\n")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "func ff: no crossing endpoint found between clk_core, clk_half, clk_qtr" in result.stdout
