# Tests of the gate-level checks

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
BUILD = ROOT / "build" / "gates" / "test"


@pytest.fixture(scope="module")
def netlist():
    """The synthesized netlist, made first where it is missing or older than the RTL."""
    path = Path(os.environ.get("FXDM_NETLIST", ROOT / "build" / "fxdm" / "synth" / "fxdm.v"))
    if "FXDM_NETLIST" not in os.environ:
        print("making the synthesized netlist")
        subprocess.run(["make", "synth"], cwd=ROOT, check=True)
    assert path.is_file(), f"no netlist at {path}"
    return path


def run(script, *arguments):
    """Run one check script and return its exit status and output."""
    done = subprocess.run([sys.executable, str(HERE / script), *map(str, arguments)], cwd=ROOT,
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(done.stdout)
    return done.returncode, done.stdout


def test_reset_check_passes(netlist):
    status, output = run("reset_check.py", "--netlist", netlist, "--build", BUILD / "reset")
    assert status == 0
    assert "PASS reset check" in output


def test_reset_check_finds_lost_reset(netlist):
    # Feed the eg_ready register from its own output, so that it keeps its unknown start value
    text = netlist.read_text()
    cell = re.search(r"^\s*\w+\s+\\?u_cbuf[./]eg_ready\S*\s*\((.*?)\);", text, re.M | re.S)
    assert cell, "no eg_ready register in the netlist"
    output_net = re.search(r"\.QN\(([^()]*)\)", cell.group(1)).group(1)
    pins = re.sub(r"\.D\([^()]*\)", f".D({output_net})", cell.group(1))
    BUILD.mkdir(parents=True, exist_ok=True)
    patched = BUILD / "lost_reset.v"
    patched.write_text(text[:cell.start(1)] + pins + text[cell.end(1):])

    status, output = run("reset_check.py", "--netlist", patched, "--build", BUILD / "lost_reset")
    assert status != 0
    assert "eg_ready is unknown" in output


def test_edge_check_passes(netlist):
    status, output = run("edge_check.py", "--rtl", "--netlist", netlist, "--build", BUILD / "edge")
    assert status == 0
    assert output.count("PASS edge_tb") == 2


def test_edge_check_finds_late_divided_clock(netlist):
    # Write the divided clock registers as ordinary flops
    model = (ROOT / "sim" / "asap7_clock_register.sv").read_text()
    BUILD.mkdir(parents=True, exist_ok=True)
    patched = BUILD / "clock_register_late.sv"
    patched.write_text(model.replace("Q = D;", "Q <= D;"))

    status, output = run("edge_check.py", "--rtl", "--netlist", netlist, "--clock-model", patched,
                         "--build", BUILD / "edge_late")
    assert status != 0
    assert output.count("FAIL edge_tb") == 2
    assert "the half-rate edge came after the core update" in output


def test_edge_check_finds_early_release():
    # Release the core reset a core cycle before both divided clocks rise
    rtl = BUILD / "early_release_rtl"
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", rtl)
    clock_unit = rtl / "fxdm_clkgen.sv"
    text = clock_unit.read_text()
    assert "divider == 2'd3" in text
    clock_unit.write_text(text.replace("divider == 2'd3", "divider == 2'd2"))

    status, output = run("edge_check.py", "--rtl", "--rtl-dir", rtl, "--build", BUILD / "edge_early")
    assert status != 0
    assert "0 core edges after the release: half rose 0, quarter rose 0" in output
