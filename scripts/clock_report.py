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
puts $out "section\tregisters"
set rows 0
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
    incr rows
  }
}
puts $out "end\tregisters\t$rows"

# Every other pin of the clock networks, with the clock pins of the gates apart
# The timer takes a gate's clock pin for a pin of the tree, not a register clock
# pin, so the gates are kept by name for the crossings that end at their enables.
set gates {}
puts $out "section\ttree"
set rows 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  if {[get_property $pin is_register_clock]} continue
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate] && [get_property $pin direction] eq "input"} {
    dict set gates [get_full_name $cell] $pin
    foreach clock [get_property $pin clocks] {
      puts $out [join [list gate [get_name $clock] [get_full_name $pin] [get_property $pin arrival_min_rise] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max] [pin_limit $pin] 0] "\t"]
      incr rows
    }
    continue
  }
  puts $out [join [list tree - [get_full_name $pin] - - [get_property $pin slew_max] [pin_limit $pin] 0] "\t"]
  incr rows
}
puts $out "end\ttree\t$rows"
puts "clock gates: [dict size $gates]"

# Endpoints of the crossings between the synchronous clocks
# A path into a gate's enable ends at the gate's own check, so the gate's clock
# pin stands in for the register clock pin at that end. The worst path of each
# endpoint is kept as well, for comparison with the launching registers below.
set clocks {}
foreach name {clk_core clk_half clk_qtr} {
  if {[llength [get_clocks -quiet $name]]} { lappend clocks $name }
}
puts "synchronous clocks: $clocks"
set path_limit 200000
set ends {}
puts $out "section\tpaths"
set rows 0
foreach from $clocks {
  foreach to $clocks {
    if {$from eq $to} continue
    foreach delay {max min} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                   -group_path_count $path_limit -endpoint_path_count 1 -unique_paths_to_endpoint]
      if {[llength $paths] >= $path_limit} {
        error "$from to $to holds $path_limit paths or more, more than the search returns"
      }
      foreach path $paths {
        set endpoint [get_property $path endpoint]
        set cell [get_cells -of_objects $endpoint]
        set kind cross
        set end [clock_pin_of $cell]
        if {$end eq "" && [dict exists $gates [get_full_name $cell]]} {
          set kind enable
          set end [dict get $gates [get_full_name $cell]]
        }
        if {$end eq ""} continue
        dict set ends [list [get_full_name $endpoint] $to] [list $kind $endpoint $end]
        if {$delay ne "max"} continue
        if {[catch {clock_pin_of [get_cells -of_objects [get_property $path startpoint]]} start] || $start eq ""} continue
        puts $out [join [list $kind $from [get_full_name $start] $to [get_full_name $end] - - 0] "\t"]
        incr rows
      }
    }
  }
}
puts $out "end\tpaths\t$rows"

# Every launching register of each crossing endpoint
# The walk back from the endpoint stops at register clock pins, so each start pin
# found is a launching register or a port. Registers of the capture clock and of
# clocks other than core, half and quarter are left out. The walk follows cell
# arcs, not the timer's paths, so each pair is searched for a timed path as well.
puts $out "section\tlaunchers"
set rows 0
set pairs 0
dict for {key value} $ends {
  lassign $key name to
  lassign $value kind endpoint end
  set launchers 0
  foreach start [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {
    if {![get_property $start is_register_clock]} continue
    foreach clock [get_property $start clocks] {
      set from [get_name $clock]
      if {$from eq $to || $from ni $clocks} continue
      set timed [expr {[llength [find_timing_paths -from $start -to $endpoint -path_delay min_max \
                                   -group_path_count 1]] > 0}]
      puts $out [join [list launch $kind $from [get_full_name $start] $to [get_full_name $end] $name $timed] "\t"]
      incr launchers
      incr rows
    }
  }
  puts $out [join [list endpoint $kind $to [get_full_name $end] $name $launchers] "\t"]
  incr rows
  incr pairs $launchers
}
puts $out "end\tlaunchers\t$rows"
puts "crossing endpoints: [dict size $ends], launching pairs: $pairs"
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
            dump.unlink(missing_ok=True)
            dividers = []
            if mode != "func":
                try:
                    registers = read_dump(out_dir / f"func_{corner}.tsv")["registers"]
                except DumpError as error:
                    sys.exit(f"clock report: {error}")
                dividers = [row["pin"].rsplit("/", 1)[0] for row in registers if row["kind"] == "divider"]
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


# Rows of a dump by kind, and the kinds that each section holds
PIN_FIELDS = ("kind", "clock", "pin", "early", "late", "slew", "limit", "port")
FIELDS = {
    "sink": PIN_FIELDS, "macro": PIN_FIELDS, "divider": PIN_FIELDS, "gate": PIN_FIELDS, "tree": PIN_FIELDS,
    "cross": ("kind", "launch_clock", "start", "capture_clock", "end", "unused", "unused", "port"),
    "enable": ("kind", "launch_clock", "start", "capture_clock", "end", "unused", "unused", "port"),
    "launch": ("kind", "type", "launch_clock", "start", "capture_clock", "end", "endpoint", "timed"),
    "endpoint": ("kind", "type", "capture_clock", "end", "endpoint", "launchers"),
}
SECTIONS = {
    "registers": ("sink", "macro", "divider"),
    "tree": ("gate", "tree"),
    "paths": ("cross", "enable"),
    "launchers": ("launch", "endpoint"),
}


class DumpError(Exception):
    pass


def read_dump(path):
    """Return the rows of one dump by section, or raise DumpError."""
    sections = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{number}"
        if fields[0] == "section" and len(fields) == 2:
            if current is not None:
                raise DumpError(f"{where}: section {fields[1]} opens inside section {current}")
            if fields[1] not in SECTIONS or fields[1] in sections:
                raise DumpError(f"{where}: unknown or repeated section {fields[1]!r}")
            current = fields[1]
            sections[current] = []
            continue
        if fields[0] == "end" and len(fields) == 3:
            if fields[1] != current:
                raise DumpError(f"{where}: section {fields[1]!r} ends but {current or 'none'} is open")
            if not fields[2].isdigit() or int(fields[2]) != len(sections[current]):
                raise DumpError(f"{where}: section {current} ends on a count of {fields[2]!r}"
                                f" but holds {len(sections[current])} rows")
            current = None
            continue
        if current is None:
            raise DumpError(f"{where}: unreadable line outside any section: {line!r}")
        names = FIELDS.get(fields[0])
        if fields[0] not in SECTIONS[current] or len(fields) != len(names):
            raise DumpError(f"{where}: unreadable line in section {current}: {line!r}")
        sections[current].append(dict(zip(names, fields)))
    if current is not None:
        raise DumpError(f"{path}: section {current} has no end, so the dump is cut short")
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        raise DumpError(f"{path}: no {' or '.join(missing)} section")
    return sections


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def crossing_skew(scene, kind, name, sections, arrival, failures):
    """Skew of every launching register against its crossing endpoint; return the report lines."""
    lines = []
    endpoints = [row for row in sections["launchers"] if row["kind"] == "endpoint" and row["type"] == kind]
    launches = [row for row in sections["launchers"] if row["kind"] == "launch" and row["type"] == kind]

    # Check the launch rows against the count of each endpoint
    counted = {}
    for row in launches:
        counted[(row["endpoint"], row["capture_clock"])] = counted.get((row["endpoint"], row["capture_clock"]), 0) + 1
    for row in endpoints:
        if not row["launchers"].isdigit() or int(row["launchers"]) != counted.get(
                (row["endpoint"], row["capture_clock"]), 0):
            failures.append(f"{scene}: endpoint {row['endpoint']} lists {row['launchers']} launching registers"
                            f" but {counted.get((row['endpoint'], row['capture_clock']), 0)} launch rows")

    # Skew of each pair, launch arrival less capture arrival
    pairs = {}
    untimed = 0
    for row in launches:
        start, end = row["start"], row["end"]
        if row["timed"] not in ("0", "1"):
            failures.append(f"{scene}: unreadable timed flag {row['timed']!r} from {start} to {row['endpoint']}")
            continue
        if row["timed"] == "0":
            untimed += 1
            continue
        if start not in arrival or end not in arrival:
            failures.append(f"{scene}: no clock arrival for the crossing from {start} to {end}")
            continue
        pairs[(start, end)] = (arrival[start] - arrival[end], row["launch_clock"], row["capture_clock"])
    if not endpoints:
        lines.append(f"{scene:10s} {name} none")
        return lines
    with_launchers = sum(1 for row in endpoints if row["launchers"] not in ("0", ""))
    lines.append(f"{scene:10s} {name}: {len(endpoints)} endpoints, {with_launchers} of them with launching"
                 f" registers in another domain, {len(pairs)} register pairs measured")
    if untimed:
        lines.append(f"{scene:10s} {name}: {untimed} launching registers reach their endpoint through cells alone,"
                     f" with no timed path, and are left out")
    if not pairs:
        failures.append(f"{scene}: {len(endpoints)} {name} endpoints but no launching register measured")
        return lines

    # Worst pair on each side, and by clock pair
    def worst(selected, side):
        sign = 1.0 if side == "setup" else -1.0
        return max(((sign * skew, start, end, launch, capture)
                    for (start, end), (skew, launch, capture) in selected.items()), key=lambda entry: entry[0])

    for side, text in (("setup", "setup side, launch later than capture"),
                       ("hold", "hold side, capture later than launch")):
        skew, start, end, launch, capture = worst(pairs, side)
        lines.append(f"{scene:10s} {name} {text}: worst {skew:.1f} ps ({launch} {start} to {capture} {end})")
        if skew > SKEW_LIMIT:
            failures.append(f"{scene}: {name[:-1]} skew {skew:.1f} ps over {SKEW_LIMIT:.0f} ps on the {side} side"
                            f" from {start} to {end}")
    for launch in SYNCHRONOUS:
        for capture in SYNCHRONOUS:
            selected = {key: value for key, value in pairs.items() if value[1:] == (launch, capture)}
            if not selected:
                continue
            ends = len({end for _, end in selected})
            lines.append(f"{scene:10s}   {launch} to {capture}: {ends} capture pins, {len(selected)} pairs,"
                         f" setup side {worst(selected, 'setup')[0]:.1f} ps, hold side {worst(selected, 'hold')[0]:.1f} ps")

    # The worst path of each endpoint alone, as the report measured before
    single = [row for row in sections["paths"] if row["kind"] == kind]
    for row in single:
        if row["start"] in arrival and row["end"] in arrival and (row["start"], row["end"]) not in pairs:
            failures.append(f"{scene}: the worst path from {row['start']} to {row['end']} is not among the"
                            f" launching registers")
    measured = [(abs(pairs[(row["start"], row["end"])][0]), row["start"], row["end"]) for row in single
                if (row["start"], row["end"]) in pairs]
    if measured:
        skew, start, end = max(measured)
        lines.append(f"{scene:10s} {name} by the worst path of each endpoint alone: {len(measured)} pairs,"
                     f" worst {skew:.1f} ps ({start} to {end})")
    return lines


def check(out_dir):
    """Apply the limits to every dump; return the report lines and the failures."""
    failures = []
    lines = [
        "Crossing skew: the arrival of a clock pin is the mean of its early and late rising-edge arrival, with the",
        "derates of the constraints. Every launching register in core, half or quarter is paired with each",
        "crossing endpoint of another of these clocks, and each pair's skew is the launch arrival less the capture",
        f"arrival (setup side) or the capture arrival less the launch arrival (hold side), at most {SKEW_LIMIT:.0f} ps.",
    ]
    for mode in MODES:
        for corner in CORNERS:
            dump = out_dir / f"{mode}_{corner}.tsv"
            scene = f"{mode} {corner}"
            if not dump.exists():
                failures.append(f"{scene}: no measurement")
                continue
            try:
                sections = read_dump(dump)
            except DumpError as error:
                failures.append(str(error))
                continue
            rows = sections["registers"] + sections["tree"]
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
            synchronous = [clock for clock in SYNCHRONOUS if clock in sinks]
            if not synchronous:
                lines.append(f"{scene:10s} crossings none, as no register runs on {', '.join(SYNCHRONOUS)}"
                             f" in this mode")
            else:
                for kind, name in (("cross", "crossings"), ("enable", "gate enable crossings")):
                    lines += crossing_skew(scene, kind, name, sections, arrival, failures)
                if len(synchronous) > 1 and not any(row["kind"] == "endpoint" for row in sections["launchers"]):
                    failures.append(f"{scene}: no crossing endpoint found between {', '.join(synchronous)}")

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
