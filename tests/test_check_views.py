"""Tests of the check of the hand-off views."""

import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_views.py"
CASES = ROOT / "tests" / "cases" / "check_views"


def prepare(tmp_path):
    handoff = tmp_path / "handoff"
    shutil.copytree(CASES / "handoff", handoff)
    out = tmp_path / "check"
    out.mkdir()
    for dump in CASES.glob("flat_*.tsv"):
        shutil.copy(dump, out / dump.name)
    return handoff, out


def run(handoff, out, gds=False):
    command = [sys.executable, str(SCRIPT), "--handoff", str(handoff), "--def", str(CASES / "fxdm_final.def"),
               "--out", str(out), "--check-only"]
    if not gds:
        command.append("--skip-gds")
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    return result


def shift_table(path, pin, timing_type, table, amount):
    """Add an amount to every value of one table of one pin."""
    text = path.read_text()
    start = text.index(f'pin("{pin}")')
    arc = text.index(f"timing_type : {timing_type};", start)
    values = text.index("values(", text.index(table, arc))
    end = text.index(");", values)
    block = re.sub(r"-?\d+(\.\d+)?", lambda match: f"{float(match.group(0)) + amount:g}", text[values:end])
    path.write_text(text[:values] + block + text[end:])


def test_cut_down_views_pass(tmp_path):
    handoff, out = prepare(tmp_path)
    result = run(handoff, out)
    assert result.returncode == 0
    assert "20 figures at 6 ports" in result.stdout
    assert (out / "check_views.rpt").read_text().rstrip().endswith("0 failures")


def test_pin_left_out_of_the_abstract_fails(tmp_path):
    handoff, out = prepare(tmp_path)
    lef = handoff / "fxdm.lef"
    lef.write_text(re.sub(r"  PIN reg_ack\n.*?  END reg_ack\n", "", lef.read_text(), flags=re.S))
    result = run(handoff, out)
    assert result.returncode == 1
    assert "pin reg_ack is in the layout but not in the abstract" in result.stdout


def test_pin_on_another_layer_fails(tmp_path):
    handoff, out = prepare(tmp_path)
    lef = handoff / "fxdm.lef"
    text = lef.read_text()
    at = text.index("PIN ig0_valid")
    lef.write_text(text[:at] + text[at:].replace("LAYER M4", "LAYER M6", 1))
    result = run(handoff, out)
    assert result.returncode == 1
    assert "pin ig0_valid is on ['M6'] in the abstract, ['M4'] in the layout" in result.stdout


def test_setup_moved_in_the_timing_view_fails(tmp_path):
    handoff, out = prepare(tmp_path)
    shift_table(handoff / "fxdm_ss.lib", "ig0_valid", "setup_rising", "rise_constraint", 15)
    result = run(handoff, out)
    assert result.returncode == 1
    assert "ss setup of ig0_valid (rise) against clk_core" in result.stdout
    assert "ff setup of ig0_valid" not in result.stdout


def test_clock_to_output_moved_in_the_timing_view_fails(tmp_path):
    handoff, out = prepare(tmp_path)
    shift_table(handoff / "fxdm_ff.lib", "reg_ack", "rising_edge", "cell_fall", -12)
    result = run(handoff, out)
    assert result.returncode == 1
    assert "ff clock_to_output_min of reg_ack (fall) against clk_mgmt" in result.stdout


def test_arc_missing_from_the_timing_view_fails(tmp_path):
    handoff, out = prepare(tmp_path)
    lib = handoff / "fxdm_ss.lib"
    text = lib.read_text()
    start = text.index('pin("reg_req")')
    arc = text.rindex("timing()", start, text.index("timing_type : hold_rising;", start))
    end = text.index("\n      }\n", text.index("fall_constraint", arc)) + len("\n      }\n")
    lib.write_text(text[:arc] + text[end:])
    result = run(handoff, out)
    assert result.returncode == 1
    assert "ss hold of reg_req (rise) against clk_mgmt is timed flat" in result.stdout


def test_path_missing_from_flat_timing_fails(tmp_path):
    handoff, out = prepare(tmp_path)
    dump = out / "flat_ff.tsv"
    dump.write_text("".join(line for line in dump.read_text().splitlines(keepends=True)
                            if not line.startswith("hold\tig0_valid\tfall")))
    result = run(handoff, out)
    assert result.returncode == 1
    assert "ff hold of ig0_valid (fall) against clk_core is in the view, but the flat timing has no such path" \
        in result.stdout


def test_unreadable_liberty_line_fails(tmp_path):
    handoff, out = prepare(tmp_path)
    lib = handoff / "fxdm_ff.lib"
    lib.write_text(lib.read_text().replace("  delay_model : table_lookup;", "  delay_model table_lookup;"))
    result = run(handoff, out)
    assert result.returncode == 1
    assert "fxdm_ff.lib: line" in result.stdout


def test_unreadable_lef_line_fails(tmp_path):
    handoff, out = prepare(tmp_path)
    lef = handoff / "fxdm.lef"
    lef.write_text(lef.read_text().replace("  SIZE 20 BY 10 ;", "  SIZE 20 BY 10 ;\n  DENSITY 0.5 ;"))
    result = run(handoff, out)
    assert result.returncode == 1
    assert "cannot read 'DENSITY 0.5 ;'" in result.stdout


def test_unreadable_dump_line_fails(tmp_path):
    handoff, out = prepare(tmp_path)
    dump = out / "flat_ss.tsv"
    dump.write_text(dump.read_text() + "setup\tig0_valid\trise\tclk_core\n")
    result = run(handoff, out)
    assert result.returncode == 1
    assert "cannot be read" in result.stdout


def test_missing_view_fails(tmp_path):
    handoff, out = prepare(tmp_path)
    (handoff / "fxdm_power.v").unlink()
    result = run(handoff, out)
    assert result.returncode == 1
    assert "fxdm_power.v is missing" in result.stdout


def test_constraints_that_need_the_helper_fail(tmp_path):
    handoff, out = prepare(tmp_path)
    sdc = handoff / "fxdm_shift_ff.sdc"
    sdc.write_text(sdc.read_text() + "set scan_outside [at_mean_arrival clk_scan]\n")
    result = run(handoff, out)
    assert result.returncode == 1
    assert "fxdm_shift_ff.sdc:" in result.stdout and "needs the sign-off helper" in result.stdout


def test_gds_with_another_top_cell_fails(tmp_path):
    import klayout.db as db
    handoff, out = prepare(tmp_path)
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("fxdm_old")
    cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 20000, 10000))
    layout.write(str(handoff / "fxdm.gds"))
    result = run(handoff, out, gds=True)
    assert result.returncode == 1
    assert "fxdm.gds has top cells ['fxdm_old'], expected fxdm" in result.stdout
