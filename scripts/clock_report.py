#!/usr/bin/env python3
"""Clock tree figures of the final layout."""

import argparse
import os
import statistics
import subprocess
import sys
import tempfile
from pathlib import Path

# Targets of the specification, in ps
INSERTION_LIMITS = {"clk_core": 350.0, "clk_half": 420.0, "clk_qtr": 420.0}
SKEW_LIMIT = 80.0
PORT_SPREAD_LIMIT = 25.0
SYNCHRONOUS = ("clk_core", "clk_half", "clk_qtr")
MODES = ("func", "shift")
CORNERS = ("ss", "ff")

MEASURE_TCL = r"""
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set out [open $::env(CLOCK_DUMP) w]

# Slew limits that the timer finds broken, by pin
set limits {}
with_output_to_variable text {report_check_types -max_slew -violators -no_line_splits}
foreach line [split $text "\n"] {
  if {[llength $line] >= 4 && [string is double -strict [lindex $line 1]]} {
    dict set limits [lindex $line 0] [lindex $line 1]
  }
}
proc pin_limit {pin} {
  global limits
  set name [get_full_name $pin]
  if {[dict exists $limits $name]} {
    return [dict get $limits $name]
  }
  return -
}

proc clock_pin_of {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Registers on port paths
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set port_registers {}
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
  set pin [clock_pin_of $cell]
  if {$pin ne ""} { dict set port_registers [get_full_name $pin] 1 }
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  set pin [clock_pin_of $cell]
  if {$pin ne ""} { dict set port_registers [get_full_name $pin] 1 }
}
puts "port registers: [dict size $port_registers]"
# Registers that drive the generated clocks
set dividers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    set cell [get_cells -of_objects $source]
    for {set step 0} {$step < 4} {incr step} {
      if {[clock_pin_of $cell] ne ""} {
        dict set dividers [get_full_name $cell] 1
        break
      }
      set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
      set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
      set cell [get_cells -of_objects $driver]
    }
  }
}

# The divider registers run on clk_scan in shift mode, where no generated clock
# names them. They hold their state, join no chain and drive only clock pins, so
# they are kept apart from the registers there too.
foreach name $::env(DIVIDER_CELLS) {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    error "no divider register $name"
  }
  dict set dividers [get_full_name $cell] 1
}

# Register and macro clock pins
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} continue
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set kind sink
    if {[dict exists $dividers [get_full_name $cell]]} {
      set kind divider
    } elseif {[get_property $cell is_macro]} {
      set kind macro
    }
    set full [get_full_name $pin]
    set port [dict exists $port_registers $full]
    puts $out [join [list $kind $name $full [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
      [get_property $pin slew_max] [pin_limit $pin] $port] "\t"]
  }
}

# Every other pin of the clock networks, with the clock pins of the gates apart
# The timer takes a gate's clock pin for a pin of the tree, not a register clock
# pin, so the gates are kept by name for the crossings that end at their enables.
set gates {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  if {[get_property $pin is_register_clock]} continue
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate] && [get_property $pin direction] eq "input"} {
    dict set gates [get_full_name $cell] $pin
    foreach clock [get_property $pin clocks] {
      puts $out [join [list gate [get_name $clock] [get_full_name $pin] [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max] [pin_limit $pin] 0] "\t"]
    }
    continue
  }
  puts $out [join [list tree - [get_full_name $pin] - - [get_property $pin slew_max] [pin_limit $pin] 0] "\t"]
}
puts "clock gates: [dict size $gates]"

# Registers and gates of the crossings between the synchronous clocks
# A path into a gate's enable ends at the gate's own check, so the gate's clock
# pin stands in for the register clock pin at that end.
set clocks {}
foreach name {clk_core clk_half clk_qtr} {
  if {[llength [get_clocks -quiet $name]]} { lappend clocks $name }
}
foreach from $clocks {
  foreach to $clocks {
    if {$from eq $to} continue
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 20000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {[catch {clock_pin_of [get_cells -of_objects [get_property $path startpoint]]} start] || $start eq ""} continue
      set cell [get_cells -of_objects [get_property $path endpoint]]
      set kind cross
      set end [clock_pin_of $cell]
      if {$end eq "" && [dict exists $gates [get_full_name $cell]]} {
        set kind enable
        set end [dict get $gates [get_full_name $cell]]
      }
      if {$end eq ""} continue
      puts $out [join [list $kind $from [get_full_name $start] $to [get_full_name $end] - - 0] "\t"]
    }
  }
}
close $out
"""


def measure(args, out_dir):
    """Dump the clock pins of each mode and corner with the timer."""
    libs = {
        "ss": os.environ["SLOW_LIBS"].split() + os.environ["MACRO_LIBS"].split(),
        "ff": os.environ["FAST_LIBS"].split() + os.environ["MACRO_LIBS"].split(),
    }
    sdcs = {"func": os.environ["SDC_FUNC"], "shift": os.environ["SDC_SHIFT"]}
    timer = os.environ.get("TIMER", "openroad")
    threads = os.environ.get("THREADS", "1")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(MEASURE_TCL)
    for mode in MODES:
        for corner in CORNERS:
            dump = out_dir / f"{mode}_{corner}.tsv"
            print(f"clock report: measuring {mode} at {corner}", flush=True)
            dividers = []
            if mode != "func":
                dividers = [row["pin"].rsplit("/", 1)[0] for row in read_dump(out_dir / f"func_{corner}.tsv")
                            if row["kind"] == "divider"]
                if not dividers:
                    sys.exit(f"clock report: no divider register found in the functional mode at {corner}")
            env = dict(os.environ)
            env.update(CORNER_LIBS=" ".join(libs[corner]), CLOCK_DEF=args.def_file,
                       CLOCK_SPEF=args.spef or "", MODE_SDC=sdcs[mode], CLOCK_DUMP=str(dump),
                       DIVIDER_CELLS=" ".join(dividers))
            log = out_dir / f"{mode}_{corner}.log"
            with open(log, "w") as handle:
                result = subprocess.run([timer, "-exit", "-no_splash", "-threads", threads, script.name],
                                        env=env, stdout=handle, stderr=subprocess.STDOUT)
            if result.returncode != 0 or not dump.exists():
                sys.exit(f"clock report: the timer failed on {mode} at {corner}, see {log}")
    os.unlink(script.name)


def read_dump(path):
    """Return the rows of one dump as dictionaries."""
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 8:
            sys.exit(f"clock report: unreadable line in {path}: {line!r}")
        kind, clock, pin, early, late, slew, limit, port = fields
        rows.append({"kind": kind, "clock": clock, "pin": pin, "early": early, "late": late,
                     "slew": slew, "limit": limit, "port": port})
    return rows


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def check(out_dir):
    """Apply the limits to every dump; return the list of failures."""
    failures = []
    lines = []
    for mode in MODES:
        for corner in CORNERS:
            dump = out_dir / f"{mode}_{corner}.tsv"
            if not dump.exists():
                failures.append(f"{mode} {corner}: no measurement")
                continue
            rows = read_dump(dump)
            scene = f"{mode} {corner}"
            sinks = {}
            gates = {}
            arrival = {}
            for row in rows:
                if row["kind"] in ("sink", "macro", "divider", "gate"):
                    early, late = number(row["early"]), number(row["late"])
                    if early is None or late is None:
                        failures.append(f"{scene}: {row['pin']} has no clock arrival")
                        continue
                    middle = (early + late) / 2
                    arrival[row["pin"]] = middle
                    if row["kind"] == "gate":
                        gates[row["clock"]] = gates.get(row["clock"], 0) + 1
                    else:
                        sinks.setdefault(row["clock"], []).append((row, middle, late))

            # Insertion and skew per clock
            for clock, entries in sorted(sinks.items()):
                insertion = max(late for _, _, late in entries)
                registers = [middle for row, middle, _ in entries if row["kind"] == "sink"]
                skew = max(registers) - min(registers) if registers else 0.0
                limit = INSERTION_LIMITS.get(clock)
                lines.append(f"{scene:10s} {clock:9s} insertion {insertion:7.1f} ps  skew {skew:6.1f} ps"
                             f"  registers {len(registers)}  gates {gates.get(clock, 0)}")
                if limit is not None and insertion > limit:
                    failures.append(f"{scene}: {clock} insertion {insertion:.1f} ps over {limit:.0f} ps")
                if skew > SKEW_LIMIT:
                    failures.append(f"{scene}: {clock} skew {skew:.1f} ps over {SKEW_LIMIT:.0f} ps")

                # Port registers against the mean arrival of all registers of the clock
                if registers:
                    mean = statistics.fmean(registers)
                    ports = [(row["pin"], middle) for row, middle, _ in entries
                             if row["port"] == "1" and row["kind"] == "sink"]
                    if ports:
                        pin, middle = max(ports, key=lambda entry: abs(entry[1] - mean))
                        spread = abs(middle - mean)
                        lines.append(f"{scene:10s} {clock:9s} port registers {len(ports)},"
                                     f" farthest {spread:.1f} ps from the mean ({pin})")
                        if spread > PORT_SPREAD_LIMIT:
                            failures.append(f"{scene}: {clock} port register {pin} is {spread:.1f} ps"
                                            f" from the mean arrival, over {PORT_SPREAD_LIMIT:.0f} ps")

            # Skew at every crossing register, and at every gate whose enable is a crossing
            for kind, name in (("cross", "crossings"), ("enable", "gate enable crossings")):
                pairs = [(row["pin"], row["late"]) for row in rows if row["kind"] == kind]
                measured = [(abs(arrival[start] - arrival[end]), start, end) for start, end in pairs
                            if start in arrival and end in arrival]
                for start, end in pairs:
                    if start not in arrival or end not in arrival:
                        failures.append(f"{scene}: no clock arrival for the crossing from {start} to {end}")
                if not measured:
                    if kind == "enable" and any(clock in sinks for clock in SYNCHRONOUS):
                        lines.append(f"{scene:10s} {name} none")
                    continue
                skew, start, end = max(measured)
                lines.append(f"{scene:10s} {name} {len(measured)}, worst skew {skew:.1f} ps ({start} to {end})")
                if skew > SKEW_LIMIT:
                    failures.append(f"{scene}: {name[:-1]} skew {skew:.1f} ps over {SKEW_LIMIT:.0f} ps"
                                    f" from {start} to {end}")

            # Slew at every pin of the clock trees
            tree = [row for row in rows if row["kind"] in ("tree", "sink", "macro", "divider", "gate")]
            over = [row for row in tree if number(row["slew"]) is not None and number(row["limit"]) is not None
                    and number(row["slew"]) > number(row["limit"])]
            slowest = max(tree, key=lambda row: number(row["slew"]) or 0.0, default=None)
            if slowest is not None:
                lines.append(f"{scene:10s} clock slew worst {number(slowest['slew']):.1f} ps"
                             f" at {slowest['pin']}, {len(tree)} pins")
            for row in over:
                failures.append(f"{scene}: clock slew {number(row['slew']):.1f} ps at {row['pin']}"
                                f" over its limit of {number(row['limit']):.1f} ps")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="routed DEF to measure")
    parser.add_argument("--spef", help="parasitics of the DEF")
    parser.add_argument("--out", required=True, help="folder for the measurements")
    parser.add_argument("--check-only", action="store_true", help="check measurements already in --out")
    args = parser.parse_args()
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    if not args.check_only:
        if not args.def_file:
            parser.error("--def is needed to measure")
        measure(args, out_dir)
    lines, failures = check(out_dir)
    report = "\n".join(lines + [f"FAIL {failure}" for failure in failures])
    (out_dir / "clocks.rpt").write_text(report + "\n")
    print(report)
    if failures:
        print(f"clock report: {len(failures)} limits over")
        return 1
    print("clock report: every limit met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
