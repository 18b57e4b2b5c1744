# Flow checks on bad placed designs

import os
import shutil
import subprocess
import time
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
PLACE_DIR = "build/fxdm/place"
CASES = "build/checks_test"
THREADS = "4"
CHECKS = ("constrained endpoints", "legal macros", "connected supplies", "SLVT share", "power grid")

# One placed database per bad input, each written from the real one with its
# change undone before the next, so that every database breaks one check only.
BAD_DATABASES = r"""# Bad placed databases
read_db $::env(SOURCE_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set out $::env(CASE_ROOT)

# Record the changed object
proc changed {case text} {
  set file [open $::out/$case/changed.txt w]
  puts $file $text
  close $file
  puts "$case: $text"
}

# Swap cells to their SLVT twins until they are 36% of the standard cells
# without taps. With the taps counted as well the share would stay near 33%,
# under the limit, so this case also fails a check that counts them.
set cells {}
set fast 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $name] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    lappend cells $inst
    if {[string match *_SL $name]} {
      incr fast
    }
  }
}
set swapped {}
foreach inst $cells {
  if {$fast >= 0.36 * [llength $cells]} {
    break
  }
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    continue
  }
  $inst swapMaster $twin
  lappend swapped [list $inst $master]
  incr fast
}
changed slvt "[llength $swapped] cells swapped, SLVT cells $fast of [llength $cells] standard cells without taps and fill"
write_db $out/slvt/3_place.odb
foreach pair $swapped {
  [lindex $pair 0] swapMaster [lindex $pair 1]
}

# Find the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Turn one macro upside down
# A fixed instance refuses a new orientation or origin, so each change is made
# on a placed one and the status put back.
set turned [lindex $macros 0]
set orient [$turned getOrient]
$turned setPlacementStatus PLACED
$turned setOrient R180
$turned setPlacementStatus FIRM
changed orient [$turned getName]
write_db $out/orient/3_place.odb
$turned setPlacementStatus PLACED
$turned setOrient $orient
$turned setPlacementStatus FIRM

# Move one macro onto another of its kind
set moved [lindex $macros 0]
foreach other [lrange $macros 1 end] {
  if {[$other getMaster] eq [$moved getMaster]} {
    break
  }
}
set origin [$moved getOrigin]
$moved setPlacementStatus PLACED
$moved setOrigin {*}[$other getOrigin]
$moved setPlacementStatus FIRM
changed overlap "[$other getName] overlaps [$moved getName]"
write_db $out/overlap/3_place.odb
$moved setPlacementStatus PLACED
$moved setOrigin {*}$origin
$moved setPlacementStatus FIRM

# Take one logic cell off its power net
foreach inst $cells {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set pin {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      set pin $iterm
    }
  }
  if {$pin ne ""} {
    break
  }
}
changed supply "[$inst getName]/[[$pin getMTerm] getName] is not on VDD"
$pin disconnect
write_db $out/supply/3_place.odb
"""


def make(*arguments, environment=None):
    """Run make in the checkout and return its status and output."""
    command = ["make", "--no-print-directory", f"THREADS={THREADS}", *arguments]
    print("running", " ".join(command), flush=True)
    done = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                          env={**os.environ, **(environment or {})})
    print(done.stdout)
    return done.returncode, done.stdout


def pnr(name, script, log, environment, *variables):
    """Run a script in the router as the flow does, with the flow's environment."""
    return make("-s", "--eval", f"{name}: ; $(PNR_RUN) -log {log} {script}", name, *variables,
                environment=environment)


def case_folder(case, database=None):
    """Make a case folder holding a placed database and the placement log."""
    folder = ROOT / CASES / case
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copy(ROOT / PLACE_DIR / "place.log", folder / "place.log")
    if database:
        (folder / "3_place.odb").symlink_to(database)
    return folder


def run_checks(case, sdc=None):
    """Run the flow checks target on one case folder, leaving its database as it is."""
    stage = f"{CASES}/{case}"
    arguments = ["checks", f"PLACE_DIR={stage}", "-o", f"{stage}/3_place.odb"]
    if sdc:
        arguments.append(f"SDC_FUNC={sdc}")
    start = time.monotonic()
    status, output = make(*arguments)
    print(f"{case}: exit {status} after {time.monotonic() - start:.0f} s", flush=True)
    report = ROOT / stage / "checks.rpt"
    text = report.read_text() if report.is_file() else ""
    print(text)
    return status, output, text


def failed_checks(report):
    return [name for name in CHECKS if f"FAIL  {name}:" in report]


def write_sdc(case, old, new):
    """Copy the functional constraints into a case folder with one line changed."""
    text = (ROOT / "constraints" / "fxdm_func.sdc").read_text()
    assert text.count(old) == 1, f"no single line '{old}' in the constraints"
    path = f"{CASES}/{case}/fxdm_func.sdc"
    (ROOT / path).write_text(text.replace(old, new))
    return path


@pytest.fixture(scope="module")
def placed():
    """The placed database, made first where it is missing."""
    path = ROOT / PLACE_DIR / "3_place.odb"
    if not path.is_file():
        print("making the placed database", flush=True)
        subprocess.run(["make", "place"], cwd=ROOT, check=True)
    assert path.is_file(), f"no placed database at {path}"
    return path.resolve()


@pytest.fixture(scope="module")
def bad_databases(placed):
    """Write the bad placed databases in one router run."""
    for case in ("slvt", "orient", "overlap", "supply"):
        case_folder(case)
    script = ROOT / CASES / "bad_databases.tcl"
    script.write_text(BAD_DATABASES)
    start = time.monotonic()
    status, output = pnr("checks-test-databases", f"{CASES}/bad_databases.tcl", f"{CASES}/bad_databases.log",
                         {"SOURCE_DB": str(placed), "CASE_ROOT": str(ROOT / CASES)})
    print(f"bad databases written in {time.monotonic() - start:.0f} s", flush=True)
    assert status == 0, output
    return lambda case: (ROOT / CASES / case / "changed.txt").read_text().strip()


def test_placed_design_passes(placed):
    case_folder("placed", placed)
    status, output, report = run_checks("placed")
    assert status == 0
    assert "log check: pass" in output
    for name in CHECKS:
        assert f"pass  {name}" in report


def test_slvt_share_fails(bad_databases):
    status, _, report = run_checks("slvt")
    assert status != 0
    assert failed_checks(report) == ["SLVT share"]
    counted = bad_databases("slvt").split(", ", 1)[1]
    assert f"{counted} (36.0%), limit 35%" in report


def test_macro_orientation_fails(bad_databases):
    status, _, report = run_checks("orient")
    assert status != 0
    assert failed_checks(report) == ["legal macros"]
    assert f"{bad_databases('orient')} has orientation R180" in report


def test_macro_overlap_fails(bad_databases):
    status, _, report = run_checks("overlap")
    assert status != 0
    assert failed_checks(report) == ["legal macros"]
    assert bad_databases("overlap") in report


def test_disconnected_supply_fails(bad_databases):
    status, _, report = run_checks("supply")
    assert status != 0
    assert failed_checks(report) == ["connected supplies"]
    assert bad_databases("supply") in report


def test_missing_input_delay_fails(placed):
    # Drop the late input delay of the credit inputs, leaving only the early one
    case_folder("input", placed)
    sdc = write_sdc("input", "set_input_delay {*}$core_outside -max 425 [get_ports eg_credit*]\n", "")
    status, _, report = run_checks("input", sdc)
    assert status != 0
    assert failed_checks(report) == ["constrained endpoints"]
    assert "eg_credit[0]" in report


def test_missing_output_delay_fails(placed):
    # Drop the late output delay of the register port
    case_folder("output", placed)
    old = "set_output_delay {*}$mgmt_outside -max 2500 [get_ports {reg_ack reg_rdata* reg_irq}]\n"
    sdc = write_sdc("output", old, "")
    status, _, report = run_checks("output", sdc)
    assert status != 0
    assert failed_checks(report) == ["constrained endpoints"]
    assert "reg_irq" in report


def test_missing_clock_fails(placed):
    # Drop the management clock
    case_folder("clock", placed)
    sdc = write_sdc("clock", "create_clock -name clk_mgmt -period 5000 [get_ports clk_mgmt]\n", "")
    status, _, report = run_checks("clock", sdc)
    assert status != 0
    assert failed_checks(report) == ["constrained endpoints"]
    assert "u_regs." in report


def test_unmatched_constraint_fails(placed):
    # Add an input delay on a misspelled port group
    case = "unmatched"
    folder = case_folder(case, placed)
    old = "set_input_delay {*}$core_outside -min 0 [get_ports eg_credit*]\n"
    sdc = write_sdc(case, old, old + "set_input_delay {*}$core_outside -min 0 [get_ports eg_credits*]\n")

    # Read the constraints as placement does first, so that the placement log holds
    # what the router said of them. The checks script reads them again, but its own
    # log is not searched.
    status, output = pnr("checks-test-setup", "flow/setup.tcl", f"{CASES}/{case}/place.log",
                         {"INPUT_DB": str(placed)}, f"SDC_FUNC={sdc}")
    assert status == 0, output

    status, output, report = run_checks(case, sdc)
    assert status != 0
    assert f"log check: FAIL in {CASES}/{case}/place.log" in output
    assert not (folder / "checks.rpt").exists()
