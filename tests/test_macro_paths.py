"""Macro path report"""

import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "macro_paths.py"
CASES = ROOT / "tests" / "cases" / "macro_paths"
SCENES = ("func_ss", "func_ff", "shift_ss", "shift_ff")
INPUT_HOLD_FF = "path\tconstrained\tinput\thold\t2102\t10.3\t"


def load_script():
    spec = importlib.util.spec_from_file_location("macro_paths", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def copy_case(folder):
    for scene in SCENES:
        (folder / f"{scene}.tsv").write_text((CASES / f"{scene}.tsv").read_text())


def edit(folder, scene, old, new):
    dump = folder / f"{scene}.tsv"
    text = dump.read_text()
    assert old in text, f"{old!r} not in {scene}"
    dump.write_text(text.replace(old, new, 1))


def run_check(folder):
    print(f"checking {folder}", flush=True)
    result = subprocess.run([sys.executable, str(SCRIPT), "--out", str(folder), "--check-only"],
                            capture_output=True, text=True)
    print(result.stdout)
    return result


def test_layout_dumps_pass(tmp_path):
    copy_case(tmp_path)
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "func   ff     input  hold    2102     10.3     24.2  " \
        "u_align.u_deskew0.g_macro[2].u_sram.u_macro/addr_in[4]" in result.stdout
    table = (tmp_path / "macro_paths.rst").read_text()
    assert "Every figure in this table is an estimate on a typical-only macro view." in table
    assert "at one operating point only, tt_1.0_25.0 (process 1, 0.7 V, 25 C)" in table
    assert "a flat clock-to-output of 218 ps, setup of 50 ps and hold of 50 ps" in table
    assert "takes 1.411 times its typical rise delay and 1.515 times its fall delay at SS" in table
    assert "The what-if column is not a sign-off figure." in table
    assert "Result: every macro path meets setup and hold" in table


def test_negative_constrained_slack_fails(tmp_path):
    copy_case(tmp_path)
    edit(tmp_path, "func_ff", INPUT_HOLD_FF, "path\tconstrained\tinput\thold\t2102\t-3.2\t")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "FAIL func ff: macro input hold slack -3.2 ps at u_align.u_deskew0.g_macro[2].u_sram.u_macro/addr_in[4]" \
        in result.stdout
    assert "Result: 1 failure." in (tmp_path / "macro_paths.rst").read_text()


def test_negative_what_if_slack_is_reported_only(tmp_path):
    copy_case(tmp_path)
    edit(tmp_path, "func_ss", "path\twhatif\tinput\tsetup\t2102\t49.8\t", "path\twhatif\tinput\tsetup\t2102\t-12.0\t")
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "In the what-if pass func SS input setup (-12.0 ps) would fail." in (tmp_path / "macro_paths.rst").read_text()


def test_no_macro_path_fails(tmp_path):
    copy_case(tmp_path)
    dump = tmp_path / "shift_ss.tsv"
    lines = []
    for line in dump.read_text().splitlines():
        if line.startswith("path\tconstrained\tread\tsetup\t"):
            line = "path\tconstrained\tread\tsetup\t0\tnone\t-\t-\t-\t-"
        lines.append(line)
    dump.write_text("\n".join(lines) + "\n")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "shift ss: no macro read path found for setup in the constrained pass" in result.stdout


def test_no_macro_fails(tmp_path):
    copy_case(tmp_path)
    dump = tmp_path / "func_ss.tsv"
    lines = [line for line in dump.read_text().splitlines() if not line.startswith("macro\t")]
    dump.write_text("\n".join(lines).replace("end\tmacros\t22", "end\tmacros\t0") + "\n")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "func ss: no macro found" in result.stdout


def test_missing_section_fails(tmp_path):
    copy_case(tmp_path)
    dump = tmp_path / "func_ff.tsv"
    text = dump.read_text()
    dump.write_text(text[:text.index("section\tpaths")])
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "func_ff.tsv: no paths section" in result.stdout


def test_cut_short_dump_fails(tmp_path):
    copy_case(tmp_path)
    dump = tmp_path / "shift_ff.tsv"
    text = dump.read_text()
    dump.write_text(text[:text.index("path\twhatif")])
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "section paths has no end, so the dump is cut short" in result.stdout


def test_missing_what_if_row_fails(tmp_path):
    copy_case(tmp_path)
    dump = tmp_path / "func_ss.tsv"
    lines = [line for line in dump.read_text().splitlines() if not line.startswith("path\twhatif\tread\thold\t")]
    dump.write_text("\n".join(lines).replace("end\tpaths\t8", "end\tpaths\t7") + "\n")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "func ss: no read hold row in the whatif pass" in result.stdout


def test_unparsable_slack_fails(tmp_path):
    copy_case(tmp_path)
    edit(tmp_path, "func_ff", INPUT_HOLD_FF, "path\tconstrained\tinput\thold\t2102\t10.3ps\t")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "slack of constrained input hold is not a number: '10.3ps'" in result.stdout


def test_unreadable_line_fails(tmp_path):
    copy_case(tmp_path)
    edit(tmp_path, "shift_ss", "end\tviews\t2\n", "end\tviews\t2\nview fakeram7_64x256 tt_1.0_25.0\n")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "unreadable line outside any section" in result.stdout


def test_missing_dump_fails(tmp_path):
    copy_case(tmp_path)
    (tmp_path / "shift_ff.tsv").unlink()
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "shift ff: no measurement" in result.stdout


def test_macro_view_is_read():
    module = load_script()
    view = module.macro_view(CASES / "fakeram7_64x256_excerpt.lib")
    assert (view["library"], view["condition"], view["voltage"], view["temperature"]) == \
        ("fakeram7_64x256", "tt_1.0_25.0", "0.7", "25.000")
    assert view["time_unit"] == "1ns"
    assert view["clock_to_output"] == {0.218}
    assert view["setup"] == {0.05} and view["hold"] == {0.05}


def test_macro_view_without_hold_arc_fails(tmp_path):
    module = load_script()
    text = (CASES / "fakeram7_64x256_excerpt.lib").read_text().replace("hold_rising", "removal_rising")
    (tmp_path / "view.lib").write_text(text)
    with pytest.raises(ValueError, match="no hold arc"):
        module.macro_view(tmp_path / "view.lib")


def test_cell_ratio_is_measured():
    module = load_script()
    slow = module.cell_ratio(CASES / "bufx4_tt_excerpt.lib", CASES / "bufx4_ss_excerpt.lib")
    fast = module.cell_ratio(CASES / "bufx4_tt_excerpt.lib", CASES / "bufx4_ff_excerpt.lib")
    assert (slow["slew"], slow["load"]) == (5.0, 2.88)
    assert round(slow["rise"], 3) == 1.411 and round(slow["fall"], 3) == 1.515
    assert round(fast["rise"], 3) == 0.755 and round(fast["fall"], 3) == 0.722


def test_cell_ratio_of_a_missing_cell_fails():
    module = load_script()
    with pytest.raises(ValueError, match="no cell BUFx8_ASAP7_75t_R"):
        module.cell_ratio(CASES / "bufx4_tt_excerpt.lib", CASES / "bufx4_ss_excerpt.lib", cell="BUFx8_ASAP7_75t_R")


def test_constraint_derates_are_read(tmp_path):
    module = load_script()
    derates = module.sdc_derates(CASES / "derates_excerpt.sdc")
    assert derates == {("cell", "early"): 0.95, ("cell", "late"): 1.05,
                       ("macro", "early"): 0.90, ("macro", "late"): 1.10}
    text = (CASES / "derates_excerpt.sdc").read_text()
    (tmp_path / "bare.sdc").write_text("\n".join(line for line in text.splitlines() if "fakeram7" not in line))
    with pytest.raises(ValueError, match="no macro early, macro late cell derate"):
        module.sdc_derates(tmp_path / "bare.sdc")
