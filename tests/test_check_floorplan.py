"""Floorplan check on a small made-up layout"""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
LEFS = [PLATFORM / "lef" / name for name in (
    "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram7_64x256.lef", "fakeram7_256x34.lef")]
DBU = 1000
MARGIN = 2.16
CORE_W, CORE_H = 243.36, 121.68

SETTINGS = f"""set signal_layers M2-M7
set clock_layers M4-M7
set core_width {CORE_W}
set core_height {CORE_H}
set core_margin {MARGIN}
set target_utilization 0.52
set deskew_macro fakeram7_64x256
set deskew_channel 6.0
set cbuf_macro fakeram7_256x34
set cbuf_channel 4.8
set macro_halo 1.08
set cbuf_bank_pattern {{bank\\D*(\\d+)}}
set cbuf_low_pattern {{\\.u_low\\.}}
set cbuf_high_pattern {{\\.u_high\\.}}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set scan_chains 16
"""


def layout(bad_orient=None):
    """A legal layout of the 22 macros, the ports and 16 short chains."""
    top = MARGIN + CORE_H
    components, blockages, pins, nets = [], [], [], []

    def um(value):
        return round(value * DBU)

    # Deskew macros, R0 with their channel on the west side
    x = MARGIN + 6.0
    for index in range(3):
        for unit, y in ((0, top - 46.8), (1, MARGIN)):
            name = f"u_align.u_deskew{unit}.g_macro\\[{index}\\].u_sram.u_macro"
            orient = bad_orient if bad_orient and index == 1 and unit == 0 else "N"
            components.append(f"- {name} fakeram7_64x256 + FIXED ( {um(x)} {um(y)} ) {orient} "
                              f"+ HALO 1080 1080 1080 1080 ;")
            blockages.append(f"- PLACEMENT + SOFT RECT ( {um(x - 6.0)} {um(y)} ) ( {um(x)} {um(y + 46.8)} ) ;")
        x += 33.25 + 6.0

    # Client-buffer macros, MY with their channel on the east side
    x += 5.0
    for bank in range(8):
        for half, y in (("low", top - 42.0), ("high", MARGIN)):
            name = f"u_cbuf.g_bank\\[{bank}\\].u_bank.u_{half}.u_macro"
            components.append(f"- {name} fakeram7_256x34 + FIXED ( {um(x)} {um(y)} ) FN "
                              f"+ HALO 1080 1080 1080 1080 ;")
            blockages.append(f"- PLACEMENT + SOFT RECT ( {um(x + 8.93)} {um(y)} ) ( {um(x + 13.73)} {um(y + 42.0)} ) ;")
        x += 8.93 + 4.8

    # Ports by interface
    die_w, die_h = CORE_W + 2 * MARGIN, CORE_H + 2 * MARGIN
    middle = die_w / 2
    placed = [("ig0_data[0]", "INPUT", 0, die_h * 0.75, "M4"),
              ("ig1_data[0]", "INPUT", 0, die_h * 0.25, "M4"),
              ("eg_data[0]", "OUTPUT", die_w, die_h / 2, "M4"),
              ("reg_req", "INPUT", middle, die_h, "M5"),
              ("clk_core", "INPUT", middle, 0, "M5"),
              ("rst_core_n", "INPUT", middle + 1, 0, "M5")]
    for chain in range(16):
        placed.append((f"scan_in[{chain}]", "INPUT", middle - 20 + chain, 0, "M5"))
        placed.append((f"scan_out[{chain}]", "OUTPUT", middle + 5 + chain, 0, "M5"))
    for name, direction, px, py, layer in placed:
        pins.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL "
                    f"+ PORT + LAYER {layer} ( -12 -42 ) ( 12 42 ) + PLACED ( {um(px)} {um(py)} ) N ;")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pins.append(f"- {supply} + NET {supply} + SPECIAL + DIRECTION INOUT + USE {use} "
                    f"+ PORT + LAYER M9 ( -800 -1000 ) ( 800 1000 ) + FIXED ( {um(middle)} {um(die_h / 2)} ) N ;")

    # Two scan flops a chain, in the band
    for chain in range(16):
        first, second = f"u_regs.f{chain}a", f"u_regs.f{chain}b"
        for number, name in enumerate((first, second)):
            components.append(f"- {name} SDFHx1_ASAP7_75t_R + PLACED ( {um(60 + 4 * chain + 2 * number)} {um(60)} ) N ;")
        nets.append(f"- scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {first} SI ) ;")
        nets.append(f"- n{chain}a ( {first} QN ) ( {second} SI ) ;")
        nets.append(f"- scan_out[{chain}] ( PIN scan_out[{chain}] ) ( {second} QN ) ;")

    def section(name, items):
        return f"{name} {len(items)} ;\n" + "\n".join("    " + item for item in items) + f"\nEND {name}\n"

    return ("VERSION 5.8 ;\nDESIGN fxdm ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"DIEAREA ( 0 0 ) ( {um(die_w)} {um(die_h)} ) ;\n"
            + section("COMPONENTS", components) + section("PINS", pins)
            + section("BLOCKAGES", blockages) + section("NETS", nets) + "END DESIGN\n")


def run_check(tmp_path, text):
    settings = tmp_path / "settings.tcl"
    settings.write_text(SETTINGS)
    design = tmp_path / "placed.def"
    design.write_text(text)
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--def", str(design),
               "--settings", str(settings)]
    for lef in LEFS:
        command += ["--lef", str(lef)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    return result


@pytest.fixture(autouse=True)
def kit():
    missing = [str(lef) for lef in LEFS if not lef.exists()]
    if missing:
        pytest.fail(f"kit views missing: {missing}")


def test_legal_layout_passes(tmp_path):
    result = run_check(tmp_path, layout())
    assert result.returncode == 0
    assert "floorplan check: pass" in result.stdout


def test_rotated_macro_fails(tmp_path):
    result = run_check(tmp_path, layout(bad_orient="S"))
    assert result.returncode == 1
    assert "orientation S" in result.stdout


def test_broken_chain_fails(tmp_path):
    text = layout().replace("( u_regs.f3a QN ) ( u_regs.f3b SI )", "( u_regs.f3a QN )")
    result = run_check(tmp_path, text)
    assert result.returncode == 1
    assert "FAIL  scan chains" in result.stdout
