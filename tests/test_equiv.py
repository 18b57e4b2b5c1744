# Equivalence step on a changed netlist

import os
import re
import shutil
import subprocess
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
PLACE_DIR = "build/fxdm/place"
CASES = "build/checks_test/equiv"
THREADS = "4"
# A difference is normally found in about five minutes. The step is given twice
# that, so that a run that gives up at its budget is told apart from one that
# found the change.
BUDGET_S = 900

CELL = re.compile(r"^ (\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SINGLE_INPUT = re.compile(r"(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
AND2 = re.compile(r"AND2(x\d+_ASAP7_75t_\w+)$")


def changed_gate(text):
    """Find the AND2 gate that sets the register behind an output port."""
    driver, cells = {}, {}
    for match in CELL.finditer(text):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        cells[name] = (master, pins, match.start())
        for pin in ("Y", "Q", "QN"):
            if pin in pins:
                driver[pins[pin].strip()] = name

    # Step back over buffers and inverters
    def source(net):
        name = driver.get(net)
        while name and SINGLE_INPUT.match(cells[name][0]):
            name = driver.get(cells[name][1]["A"].strip())
        return name

    for width, port in re.findall(r"^\s*output\s+(?:\[(\d+):0\]\s+)?(\w+);", text, re.M):
        for bit in range(int(width) + 1 if width else 1):
            register = source(f"{port}[{bit}]" if width else port)
            if not register or "D" not in cells[register][1]:
                continue
            gate = source(cells[register][1]["D"].strip())
            if gate and AND2.match(cells[gate][0]):
                return port, gate, cells[gate][0], cells[gate][2]
    return None


def equivalence(case, place_dir, budget=None):
    """Run the equivalence step on the netlist in place_dir, leaving its database as it is."""
    command = ["make", "--no-print-directory", "equiv", f"THREADS={THREADS}", f"EQUIV_DIR={CASES}/{case}",
               f"PLACE_DIR={place_dir}", "-o", f"{place_dir}/3_place.odb"]
    environment = dict(os.environ)
    if budget:
        environment["EQUIV_BUDGET_S"] = str(budget)
    print("running", " ".join(command), flush=True)
    start = time.monotonic()
    done = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                          env=environment)
    elapsed = time.monotonic() - start
    print(done.stdout)
    print(f"{case}: exit {done.returncode} after {elapsed:.0f} s", flush=True)
    return done.returncode, done.stdout, elapsed


@pytest.fixture(scope="module")
def netlist():
    """The placed netlist, made first where it is missing."""
    path = ROOT / PLACE_DIR / "3_place.v"
    if not (ROOT / PLACE_DIR / "3_place.odb").is_file():
        print("making the placed database", flush=True)
        subprocess.run(["make", "place"], cwd=ROOT, check=True)
    assert path.is_file(), f"no placed netlist at {path}"
    return path


def test_placed_netlist_passes(netlist):
    status, output, _ = equivalence("placed", PLACE_DIR)
    assert status == 0
    assert "equivalence: PASS" in output


def test_changed_gate_fails(netlist):
    text = netlist.read_text()
    found = changed_gate(text)
    assert found, "no AND2 gate sets a register behind an output port"
    port, gate, master, start = found

    # Turn the AND2 gate into an OR2 of the same drive and threshold
    replacement = master.replace("AND2", "OR2", 1)
    assert text.startswith(f" {master} ", start)
    folder = ROOT / CASES / "changed_net"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    (folder / "3_place.v").write_text(text[:start + 1] + replacement + text[start + 1 + len(master):])
    print(f"{gate} before {port}: {master} made {replacement}", flush=True)

    status, output, elapsed = equivalence("changed", f"{CASES}/changed_net", BUDGET_S)
    assert status != 0
    assert "equivalence: FAIL" in output
    assert elapsed < BUDGET_S, "the step ran out of its budget instead of finding the change"
