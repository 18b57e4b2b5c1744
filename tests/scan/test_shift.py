# Tests of the scan shift check

import glob
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
BUILD = Path(os.environ.get("FXDM_SCAN_BUILD", ROOT / "build" / "scan" / "test"))

sys.path.insert(0, str(HERE))
import shift_check  # noqa: E402
from shift_check import simulate  # noqa: E402

BROKEN_CHAIN = 3


@pytest.fixture(scope="module")
def placed():
    """The placed netlist and its chain file, made first where they are missing or stale."""
    path = Path(os.environ.get("FXDM_PLACED_NETLIST", ROOT / "build" / "fxdm" / "place" / "3_place.v"))
    if "FXDM_PLACED_NETLIST" not in os.environ:
        print("making the placed netlist")
        subprocess.run(["make", "place"], cwd=ROOT, check=True)
    chains = path.with_name("scan_chains.txt")
    assert path.is_file(), f"no netlist at {path}"
    assert chains.is_file(), f"no chain file at {chains}"
    return path, chains


@pytest.fixture(scope="module")
def traced(placed):
    """The placed netlist as the check reads it, and its chains in shift order."""
    library = simulate.cell_library(BUILD / "cells.sv", [ROOT / "sim" / "asap7_clock_register.sv"])
    netlist = shift_check.Netlist(placed[0], library)
    chains, problems = shift_check.trace_chains(netlist)
    assert not problems
    return netlist, chains


def run(netlist, chains, build):
    done = subprocess.run([sys.executable, str(HERE / "shift_check.py"), "--netlist", str(netlist),
                           "--chains", str(chains), "--build", str(build)],
                          cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(done.stdout)
    return done.returncode, done.stdout


def result_lines(output):
    """{chain: its row of the result table}"""
    return {int(line.split()[0]): line for line in output.splitlines() if re.match(r"^\s*\d+\s+\S+\s+\d+\s", line)}


def rewire(netlist_path, instance, pin, net, name):
    """Write a copy of the netlist with one pin of one instance on another net."""
    text = netlist_path.read_text()
    escaped = re.escape("\\" + instance + " ") if not re.fullmatch(r"\w+", instance) else re.escape(instance) + r"\s"
    cell = re.search(rf"^\s*\w+\s+{escaped}\s*\((.*?)\);", text, re.M | re.S)
    assert cell, f"no instance {instance}"
    pins, count = re.subn(rf"\.{pin}\([^()]*\)", lambda match: f".{pin}({net})", cell.group(1))
    assert count == 1
    BUILD.mkdir(parents=True, exist_ok=True)
    copy = BUILD / name
    copy.write_text(text[:cell.start(1)] + pins + text[cell.end(1):])
    return copy


def test_placed_netlist_passes(placed):
    status, output = run(*placed, BUILD / "pass")
    assert status == 0
    assert "PASS scan shift check: 16 chains" in output
    rows = result_lines(output)
    assert sorted(rows) == list(range(16))
    assert all(row.endswith("PASS") for row in rows.values())


def test_constant_in_mid_chain_fails(placed, traced):
    # Tie the scan input of the middle flop of one chain low
    netlist, chains = traced
    flops = chains[BROKEN_CHAIN]["flops"]
    middle = flops[len(flops) // 2]
    copy = rewire(placed[0], middle, "SI", "1'b0", "constant_si.v")

    status, output = run(copy, placed[1], BUILD / "constant_si")
    assert status != 0
    rows = result_lines(output)
    assert rows[BROKEN_CHAIN].endswith("FAIL")
    assert f"SI of {middle} comes from undriven net 1'b0" in output
    assert f"SI of {middle}, flop {len(flops) - len(flops) // 2} from the end, comes from undriven net 1'b0" in output
    assert "no delay fits the known output" in output
    assert all(row.endswith("PASS") for chain, row in rows.items() if chain != BROKEN_CHAIN)
    assert output.rstrip().splitlines()[-1].startswith(f"FAIL scan shift check: failing chains {BROKEN_CHAIN},")


def test_skipped_flops_fail(placed, traced):
    # Feed the middle flop from the flop ten places ahead of it, so that the shift skips nine flops
    netlist, chains = traced
    flops = chains[BROKEN_CHAIN]["flops"]
    position = len(flops) // 2
    earlier = netlist.instances[flops[position - 10]][1]["QN"]
    earlier = earlier + " " if earlier.startswith("\\") else earlier
    copy = rewire(placed[0], flops[position], "SI", earlier, "skipped_flops.v")

    status, output = run(copy, placed[1], BUILD / "skipped_flops")
    assert status != 0
    row = result_lines(output)[BROKEN_CHAIN].split()
    assert row[-1] == "FAIL"
    assert int(row[4]) == len(flops) - 9
    assert f"netlist length {len(flops) - 9}, chain file length {len(flops)}" in output
    assert f"{flops[position - 10]} feeds the scan inputs of 2 flops" in output
    assert output.rstrip().splitlines()[-1].startswith("FAIL scan shift check")


def test_open_scan_input_fails_unknown(placed, traced):
    # Leave the middle flop's scan input open, so that the chain end stays unknown
    netlist, chains = traced
    flops = chains[BROKEN_CHAIN]["flops"]
    copy = rewire(placed[0], flops[len(flops) // 2], "SI", "", "open_si.v")

    status, output = run(copy, placed[1], BUILD / "open_si")
    assert status != 0
    assert result_lines(output)[BROKEN_CHAIN].endswith("FAIL")
    assert "output unknown (x)" in output
    assert output.rstrip().splitlines()[-1].startswith("FAIL scan shift check")


def test_wrong_chain_file_length_fails(placed):
    # Shorten one chain by a flop in the chain file alone
    text = placed[1].read_text()
    line = re.search(r"^chain 5 branch \S+ length (\d+)", text, re.M)
    assert line
    length = int(line.group(1))
    BUILD.mkdir(parents=True, exist_ok=True)
    copy = BUILD / "wrong_length.txt"
    copy.write_text(text[:line.start(1)] + str(length - 1) + text[line.end(1):])

    status, output = run(placed[0], copy, BUILD / "wrong_length")
    assert status != 0
    row = result_lines(output)[5].split()
    assert row[-1] == "FAIL"
    assert int(row[4]) == length
    assert f"netlist length {length}, chain file length {length - 1}" in output
    assert output.rstrip().splitlines()[-1].startswith("FAIL scan shift check: failing chains 5,")


def test_chain_flop_taken_as_spare_fails(placed, traced):
    netlist, chains = traced
    flop = chains[BROKEN_CHAIN]["flops"][0]
    done = subprocess.run([sys.executable, str(HERE / "shift_check.py"), "--netlist", str(placed[0]),
                           "--chains", str(placed[1]), "--build", str(BUILD / "spare"), "--spares", glob.escape(flop)],
                          cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(done.stdout)
    assert done.returncode != 0
    assert f"SI of spare flop {flop} comes from" in done.stdout
    assert "not a tie cell" in done.stdout
