#!/usr/bin/env python3
"""Setup and hold of the SRAM macro paths on the final layout."""

import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
GROUPS = ("read", "input")
CHECKS = ("setup", "hold")
PASSES = ("constrained", "whatif")
RATIO_CELL = "BUFx4_ASAP7_75t_R"
RATIO_LIBRARY = "asap7sc7p5t_INVBUF_RVT"

MEASURE_TCL = r"""
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_def $::env(MACRO_DEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MACRO_SPEF)
set out [open $::env(MACRO_DUMP) w]

# Macro clock and input pins
set clock_pins {}
set input_pins {}
puts $out "section\tmacros"
set rows 0
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ni $::env(MACRO_CELLS)} continue
  set clock ""
  set inputs 0
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
      set clock $pin
      lappend clock_pins $pin
    } else {
      lappend input_pins $pin
      incr inputs
    }
  }
  if {$clock eq ""} {
    error "macro [get_full_name $cell] has no clock pin"
  }
  puts $out [join [list macro [get_full_name $cell] [get_property $cell ref_name] [get_full_name $clock] $inputs] "\t"]
  incr rows
}
puts $out "end\tmacros\t$rows"
puts "macros: $rows, clock pins [llength $clock_pins], input pins [llength $input_pins]"

# Worst slack and endpoint count of the read and input paths
proc macro_paths {out pass clock_pins input_pins} {
  set rows 0
  foreach group {read input} {
    foreach check {setup hold} {
      set delay [expr {$check eq "setup" ? "max" : "min"}]
      if {$group eq "read"} {
        set ends [find_timing_paths -from $clock_pins -path_delay $delay -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint]
      } else {
        set ends [find_timing_paths -to $input_pins -path_delay $delay -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint]
      }
      if {[llength $ends] == 0} {
        puts $out [join [list path $pass $group $check 0 none - - - -] "\t"]
        incr rows
        continue
      }
      set worst [lindex $ends 0]
      foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} {
          set worst $end
        }
      }
      set launch [get_property $worst startpoint_clock]
      set capture [get_property $worst endpoint_clock]
      puts $out [join [list path $pass $group $check [llength $ends] [format %.1f [get_property $worst slack]] \
                         [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
                         [expr {$launch eq "" ? "-" : [get_name $launch]}] \
                         [expr {$capture eq "" ? "-" : [get_name $capture]}]] "\t"]
      incr rows
      puts "$pass $group $check: [llength $ends] endpoints, worst [format %.1f [get_property $worst slack]] ps"
    }
  }
  return $rows
}

puts $out "section\tpaths"
set rows [macro_paths $out constrained $clock_pins $input_pins]

# Worst paths in full, for the reader
set report [open $::env(MACRO_REPORT) w]
foreach delay {max min} {
  with_output_to_variable text {report_checks -from $clock_pins -path_delay $delay -format full_clock_expanded -digits 1}
  puts $report $text
  with_output_to_variable text {report_checks -to $input_pins -path_delay $delay -format full_clock_expanded -digits 1}
  puts $report $text
}
close $report

# Macro arcs moved by the kit's cell ratio, a what-if beside the constrained figures
set macro_cells [get_lib_cells [lmap name $::env(MACRO_CELLS) {format */%s $name}]]
set_timing_derate -early $::env(WHATIF_EARLY) -cell_delay $macro_cells
set_timing_derate -late $::env(WHATIF_LATE) -cell_delay $macro_cells
set_timing_derate -early $::env(WHATIF_CHECK) -cell_check $macro_cells
set_timing_derate -late $::env(WHATIF_CHECK) -cell_check $macro_cells
incr rows [macro_paths $out whatif $clock_pins $input_pins]
puts $out "end\tpaths\t$rows"
close $out
"""


# Liberty groups and attributes, as far as this report reads them
def liberty_text(path):
    path = Path(path)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """The text between the brace that opens at or after start and its closing brace."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ValueError("unclosed group")


def groups(text, name):
    """Bodies of the groups called name at any depth, with their argument."""
    found = []
    for match in re.finditer(rf"\b{name}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{", text):
        found.append((match.group(1).strip(), group_body(text, match.end() - 1)))
    return found


def attribute(text, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]+)\"?\s*;", text)
    if not match:
        raise ValueError(f"no {name} attribute")
    return match.group(1).strip()


def table(text):
    """Index values and rows of one lookup table body."""
    def numbers(name):
        match = re.search(rf"\b{name}\s*\(\s*\"([^\"]*)\"\s*\)", text)
        return [float(value) for value in match.group(1).split(",")] if match else []

    values = re.search(r"\bvalues\s*\((.*?)\)", text, re.S)
    if not values:
        raise ValueError("table without values")
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
    if not rows:
        raise ValueError("table without rows")
    return numbers("index_1"), numbers("index_2"), rows


def macro_view(path):
    """Operating point and timing arcs of one macro view."""
    text = liberty_text(path)
    library = re.search(r"\blibrary\s*\(\s*\"?([^)\"]+)\"?\s*\)", text)
    conditions = groups(text, "operating_conditions")
    if not library or len(conditions) != 1:
        raise ValueError(f"{path}: expected one library and one operating point")
    name, body = conditions[0]
    cells = groups(text, "cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one macro cell, found {len(cells)}")
    view = {
        "library": library.group(1).strip(),
        "cell": cells[0][0],
        "condition": name,
        "default": attribute(text, "default_operating_conditions"),
        "process": attribute(body, "process"),
        "voltage": attribute(body, "voltage"),
        "temperature": attribute(body, "temperature"),
        "time_unit": attribute(text, "time_unit"),
        "clock_to_output": set(),
        "setup": set(),
        "hold": set(),
    }
    for _, timing in groups(text, "timing"):
        kind = attribute(timing, "timing_type")
        target = {"rising_edge": "clock_to_output", "setup_rising": "setup", "hold_rising": "hold"}.get(kind)
        if target is None:
            continue
        for table_kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
            for _, body in groups(timing, table_kind):
                for row in table(body)[2]:
                    view[target].update(row)
    for target in ("clock_to_output", "setup", "hold"):
        if not view[target]:
            raise ValueError(f"{path}: no {target.replace('_', ' ')} arc")
    return view


def cell_delays(path, cell):
    """Rise and fall delay of a cell's first arc at its smallest slew and load, with that slew and load."""
    text = liberty_text(path)
    match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{", text)
    if not match:
        raise ValueError(f"{path}: no cell {cell}")
    body = group_body(text, match.end() - 1)
    delays = {}
    for kind in ("cell_rise", "cell_fall"):
        found = groups(body, kind)
        if not found:
            raise ValueError(f"{path}: {cell} has no {kind} table")
        slews, loads, rows = table(found[0][1])
        delays[kind] = rows[0][0]
        delays["slew"], delays["load"] = slews[0], loads[0]
    return delays, attribute(text, "time_unit")


def cell_ratio(typical, corner, cell=RATIO_CELL):
    """Delay ratios of a cell at a corner against its typical view."""
    base, base_unit = cell_delays(typical, cell)
    other, other_unit = cell_delays(corner, cell)
    if base_unit != other_unit:
        raise ValueError(f"{typical} and {corner} differ in time unit ({base_unit}, {other_unit})")
    return {"slew": base["slew"], "load": base["load"], "rise": other["cell_rise"] / base["cell_rise"],
            "fall": other["cell_fall"] / base["cell_fall"]}


def sdc_derates(path):
    """Cell derates of the design and of the macro library cells in one constraints file."""
    derates = {}
    pattern = re.compile(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay"
                         r"\s*(\[get_lib_cells\s+\*/fakeram7_\*\])?\s*$")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            derates[("macro" if match.group(3) else "cell", match.group(1))] = float(match.group(2))
    missing = [f"{scope} {side}" for scope in ("cell", "macro") for side in ("early", "late")
               if (scope, side) not in derates]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} cell derate")
    return derates


def shown(path):
    """A path as the checkout sees it, through its build link where it can."""
    path = Path(path).resolve()
    for base, name in ((ROOT / "build").resolve(), "build"), (ROOT, ""):
        try:
            return str(Path(name) / path.relative_to(base))
        except ValueError:
            continue
    return str(path)


def commit():
    """Short commit of the checkout, marked where the constraints differ from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                              text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", "constraints"], cwd=ROOT,
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return f"{head}, with local changes" if changed else head


def ratio_libraries():
    """Typical, slow and fast Liberty files of the cell whose ratios move the macro arcs."""
    found = {}
    for corner, variable in (("ss", "SLOW_LIBS"), ("ff", "FAST_LIBS")):
        names = [lib for lib in os.environ[variable].split() if Path(lib).name.startswith(RATIO_LIBRARY)]
        if len(names) != 1:
            sys.exit(f"macro paths: expected one {RATIO_LIBRARY} file in {variable}, found {len(names)}")
        found[corner] = names[0]
    typical = found["ss"].replace(f"{RATIO_LIBRARY}_SS_", f"{RATIO_LIBRARY}_TT_")
    if typical == found["ss"] or not Path(typical).exists():
        sys.exit(f"macro paths: no typical view beside {found['ss']}")
    found["tt"] = typical
    return found


def facts(sdcs):
    """Header sections of every dump: views, ratios and derates, read from the kit and the constraints."""
    lines = ["section\tviews"]
    views = []
    for lib in os.environ["MACRO_LIBS"].split():
        view = macro_view(lib)
        views.append(view)
        lines.append("\t".join(["view", view["library"], view["condition"], view["default"], view["process"],
                                view["voltage"], view["temperature"], view["time_unit"]]
                               + [",".join(f"{value:g}" for value in sorted(view[target]))
                                  for target in ("clock_to_output", "setup", "hold")]))
    lines.append(f"end\tviews\t{len(views)}")

    libraries = ratio_libraries()
    ratios = {}
    lines.append("section\tratios")
    for corner in CORNERS:
        ratio = cell_ratio(libraries["tt"], libraries[corner])
        # The what-if takes the wider of the rise and fall ratios, away from typical
        ratio["applied"] = max(ratio["rise"], ratio["fall"]) if corner == "ss" else min(ratio["rise"], ratio["fall"])
        ratios[corner] = ratio
        lines.append("\t".join(["ratio", corner, RATIO_CELL, Path(libraries["tt"]).name, Path(libraries[corner]).name,
                                f"{ratio['slew']:g}", f"{ratio['load']:g}", f"{ratio['rise']:.3f}",
                                f"{ratio['fall']:.3f}", f"{ratio['applied']:.3f}"]))
    lines.append(f"end\tratios\t{len(CORNERS)}")

    derates = {mode: sdc_derates(sdcs[mode]) for mode in MODES}
    return views, ratios, derates, lines


def measure(args, out_dir):
    """Time the macro paths of each mode and corner, constrained and moved by the cell ratio."""
    libs = {
        "ss": os.environ["SLOW_LIBS"].split() + os.environ["MACRO_LIBS"].split(),
        "ff": os.environ["FAST_LIBS"].split() + os.environ["MACRO_LIBS"].split(),
    }
    sdcs = {"func": os.environ["SDC_FUNC"], "shift": os.environ["SDC_SHIFT"]}
    timer = os.environ.get("TIMER", "openroad")
    threads = os.environ.get("THREADS", "1")
    try:
        views, ratios, derates, header = facts(sdcs)
    except (OSError, ValueError) as error:
        sys.exit(f"macro paths: {error}")
    macro_cells = " ".join(view["cell"] for view in views)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(MEASURE_TCL)
    for mode in MODES:
        source = (f"generated by scripts/macro_paths.py from {shown(args.def_file)} with {shown(args.spef)}"
                  f" and {shown(sdcs[mode])} of commit {commit()}")
        for corner in CORNERS:
            dump = out_dir / f"{mode}_{corner}.tsv"
            dump.unlink(missing_ok=True)
            print(f"macro paths: timing {mode} at {corner}", flush=True)
            ratio = ratios[corner]["applied"]
            derate = derates[mode]
            whatif = {"early": ratio * derate[("cell", "early")], "late": ratio * derate[("cell", "late")]}
            env = dict(os.environ)
            env.update(CORNER_LIBS=" ".join(libs[corner]), MACRO_DEF=args.def_file, MACRO_SPEF=args.spef,
                       MODE_SDC=sdcs[mode], MACRO_DUMP=str(dump), MACRO_REPORT=str(out_dir / f"{mode}_{corner}.rpt"),
                       MACRO_CELLS=macro_cells, WHATIF_EARLY=f"{whatif['early']:.4f}",
                       WHATIF_LATE=f"{whatif['late']:.4f}", WHATIF_CHECK=f"{ratio:.4f}")
            log = out_dir / f"{mode}_{corner}.log"
            with open(log, "w") as handle:
                result = subprocess.run([timer, "-exit", "-no_splash", "-threads", threads, script.name],
                                        env=env, stdout=handle, stderr=subprocess.STDOUT)
            if result.returncode != 0 or not dump.exists():
                sys.exit(f"macro paths: the timer failed on {mode} at {corner}, see {log}")
            scene = [
                "section\tsource", f"source\t{source}", "end\tsource\t1",
                *header,
                "section\tderates",
                "\t".join(["derate", mode, corner, *(f"{derate[key]:g}" for key in
                                                     (("cell", "early"), ("cell", "late"), ("macro", "early"),
                                                      ("macro", "late"))),
                           f"{whatif['early']:.4f}", f"{whatif['late']:.4f}", f"{ratio:.4f}"]),
                "end\tderates\t1",
            ]
            dump.write_text("\n".join(scene) + "\n" + dump.read_text())
    os.unlink(script.name)


# Rows of a dump by kind, and the kinds that each section holds
FIELDS = {
    "source": ("kind", "text"),
    "view": ("kind", "library", "condition", "default", "process", "voltage", "temperature", "time_unit",
             "clock_to_output", "setup", "hold"),
    "ratio": ("kind", "corner", "cell", "typical", "library", "slew", "load", "rise", "fall", "applied"),
    "derate": ("kind", "mode", "corner", "cell_early", "cell_late", "macro_early", "macro_late", "whatif_early",
               "whatif_late", "whatif_check"),
    "macro": ("kind", "instance", "cell", "clock", "inputs"),
    "path": ("kind", "pass", "group", "check", "endpoints", "slack", "start", "end", "launch", "capture"),
}
SECTIONS = {"source": "source", "views": "view", "ratios": "ratio", "derates": "derate", "macros": "macro",
            "paths": "path"}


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
        if fields[0] != SECTIONS[current] or len(fields) != len(FIELDS[fields[0]]):
            raise DumpError(f"{where}: unreadable line in section {current}: {line!r}")
        sections[current].append(dict(zip(FIELDS[fields[0]], fields)))
    if current is not None:
        raise DumpError(f"{path}: section {current} has no end, so the dump is cut short")
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        raise DumpError(f"{path}: no {' or '.join(missing)} section")
    return sections


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise DumpError(f"{what} is not a number: {text!r}") from None


def check(out_dir):
    """Read every dump; return the table of slacks, the facts of the views and derates, and the failures."""
    results = {}
    info = {"source": {}, "views": {}, "ratios": {}, "derates": {}, "macros": {}}
    failures = []
    for mode in MODES:
        for corner in CORNERS:
            dump = out_dir / f"{mode}_{corner}.tsv"
            scene = f"{mode} {corner}"
            if not dump.exists():
                failures.append(f"{scene}: no measurement ({dump} is missing)")
                continue
            try:
                sections = read_dump(dump)
                if len(sections["source"]) != 1 or len(sections["derates"]) != 1:
                    raise DumpError(f"{dump}: expected one source and one derate row")
                info["source"][mode] = sections["source"][0]["text"]
                for row in sections["views"]:
                    for key in ("process", "voltage", "temperature"):
                        number(row[key], f"{dump}: {row['library']} {key}")
                    for key in ("clock_to_output", "setup", "hold"):
                        for value in row[key].split(","):
                            number(value, f"{dump}: {row['library']} {key.replace('_', ' ')}")
                            picoseconds(value, row["time_unit"])
                    info["views"][row["library"]] = row
                for row in sections["ratios"]:
                    if row["corner"] not in CORNERS:
                        raise DumpError(f"{dump}: ratio for an unknown corner {row['corner']!r}")
                    for key in ("rise", "fall", "applied", "slew", "load"):
                        number(row[key], f"{dump}: ratio {key}")
                    info["ratios"][row["corner"]] = row
                derate = sections["derates"][0]
                if (derate["mode"], derate["corner"]) != (mode, corner):
                    raise DumpError(f"{dump}: derate row is for {derate['mode']} {derate['corner']}")
                for key in FIELDS["derate"][3:]:
                    number(derate[key], f"{dump}: derate {key}")
                info["derates"][(mode, corner)] = derate
                if not sections["views"] or corner not in info["ratios"]:
                    raise DumpError(f"{dump}: no macro view or no cell ratio at {corner}")
                info["macros"][(mode, corner)] = sections["macros"]
                rows = {}
                for row in sections["paths"]:
                    key = (row["pass"], row["group"], row["check"])
                    if row["pass"] not in PASSES or row["group"] not in GROUPS or row["check"] not in CHECKS:
                        raise DumpError(f"{dump}: unknown path row {row}")
                    if key in rows:
                        raise DumpError(f"{dump}: repeated path row for {' '.join(key)}")
                    if not row["endpoints"].isdigit():
                        raise DumpError(f"{dump}: endpoint count {row['endpoints']!r} for {' '.join(key)}")
                    if row["slack"] != "none":
                        number(row["slack"], f"{dump}: slack of {' '.join(key)}")
                    elif row["endpoints"] != "0":
                        raise DumpError(f"{dump}: {' '.join(key)} has endpoints but no slack")
                    rows[key] = row
            except DumpError as error:
                failures.append(str(error))
                continue

            if not sections["macros"]:
                failures.append(f"{scene}: no macro found")
            for timing_pass in PASSES:
                for group in GROUPS:
                    for kind in CHECKS:
                        row = rows.get((timing_pass, group, kind))
                        if row is None:
                            failures.append(f"{scene}: no {group} {kind} row in the {timing_pass} pass")
                            continue
                        results[(mode, corner, timing_pass, group, kind)] = row
                        if row["slack"] == "none":
                            failures.append(f"{scene}: no macro {group} path found for {kind}"
                                            f" in the {timing_pass} pass")
                        elif timing_pass == "constrained" and float(row["slack"]) < 0:
                            failures.append(f"{scene}: macro {group} {kind} slack {float(row['slack']):.1f} ps"
                                            f" at {row['end']} (from {row['start']})")
    return results, info, failures


def picoseconds(value, unit):
    """A Liberty time in ps, from its value and the library's time unit."""
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit)
    if scale is None:
        raise DumpError(f"unknown time unit {unit!r}")
    return float(value) * scale


def describe_views(info):
    """Sentences on the macro views, from the values read off their Liberty files."""
    views = sorted(info["views"].values(), key=lambda view: view["library"])
    if not views:
        return "No macro view was read."
    points = {(view["condition"], view["process"], view["voltage"], view["temperature"]) for view in views}
    names = " and ".join(view["library"] for view in views)
    text = []
    if len(points) == 1:
        condition, process, voltage, temperature = points.pop()
        text.append(f"The macro views {names} are characterized at one operating point only, {condition}"
                    f" (process {process}, {float(voltage):g} V, {float(temperature):g} C).")
    else:
        text.append(f"The macro views {names} are characterized at "
                    + ", ".join(f"{view['library']} {view['condition']} ({float(view['voltage']):g} V,"
                                f" {float(view['temperature']):g} C)" for view in views) + ".")
    arcs = []
    for target, name in (("clock_to_output", "clock-to-output"), ("setup", "setup"), ("hold", "hold")):
        values = sorted({picoseconds(value, view["time_unit"]) for view in views
                         for value in view[target].split(",")})
        if len(values) == 1:
            arcs.append(f"{name} of {values[0]:g} ps")
        else:
            arcs.append(f"{name} from {values[0]:g} to {values[-1]:g} ps")
    flat = all(len(set(view[target].split(","))) == 1 for view in views
               for target in ("clock_to_output", "setup", "hold"))
    text.append(f"Their tables hold {'a flat ' if flat else ''}{arcs[0]}, {arcs[1]} and {arcs[2]}"
                + (", whatever the slew and load." if flat else "."))
    return " ".join(text)


def describe_macros(info):
    """Macro and pin counts of the layout, from the functional dump."""
    rows = info["macros"].get(("func", "ss")) or next(iter(info["macros"].values()), [])
    counts = {}
    for row in rows:
        counts[row["cell"]] = counts.get(row["cell"], 0) + 1
    inputs = sum(int(row["inputs"]) for row in rows if row["inputs"].isdigit())
    kinds = ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items()))
    return f"The layout holds {len(rows)} macros ({kinds}) with {inputs:,} input pins besides their clocks."


def describe_ratios(info):
    ratios = info["ratios"]
    if set(ratios) != set(CORNERS):
        return "The cell ratios are missing."
    first = ratios["ss"]
    return (f"{first['cell']} at its smallest input slew ({first['slew']} ps) and load ({first['load']} fF) takes"
            f" {float(ratios['ss']['rise']):.3f} times its typical rise delay and {float(ratios['ss']['fall']):.3f}"
            f" times its fall delay at SS, and {float(ratios['ff']['rise']):.3f} and"
            f" {float(ratios['ff']['fall']):.3f} times at FF ({first['typical']} against {ratios['ss']['library']}"
            f" and {ratios['ff']['library']}).")


def text_report(results, info, failures):
    lines = [describe_views(info), describe_macros(info), describe_ratios(info)]
    for (mode, corner), derate in sorted(info["derates"].items()):
        lines.append(f"{mode} {corner}: derates cells {derate['cell_early']}/{derate['cell_late']},"
                     f" macros {derate['macro_early']}/{derate['macro_late']},"
                     f" what-if macros {derate['whatif_early']}/{derate['whatif_late']}, checks {derate['whatif_check']}")
    lines.append("Every slack is an estimate on the typical-only macro views. The what-if column decides nothing.")
    lines.append(f"{'mode':6} {'corner':6} {'paths':6} {'check':6} {'ends':>5} {'slack':>8} {'what-if':>8}  worst endpoint")
    for mode in MODES:
        for corner in CORNERS:
            for group in GROUPS:
                for kind in CHECKS:
                    row = results.get((mode, corner, "constrained", group, kind))
                    whatif = results.get((mode, corner, "whatif", group, kind))
                    if row is None:
                        lines.append(f"{mode:6} {corner:6} {group:6} {kind:6} missing")
                        continue
                    lines.append(f"{mode:6} {corner:6} {group:6} {kind:6} {row['endpoints']:>5} {row['slack']:>8}"
                                 f" {whatif['slack'] if whatif else 'missing':>8}  {row['end']}")
    return lines


def origin(sources):
    """The layout and constraints named in the dumps' source lines, for the table."""
    found = [re.search(r"from (\S+) with (\S+) and (\S+) of commit (.+)$", source) for source in sources]
    if not sources or not all(found):
        return f"from dumps that name no layout ({'; '.join(sources) or 'no source line'})"
    layout, parasitics, _, version = found[0].groups()
    constraints = " and ".join(f"``{match.group(3)}``" for match in found)
    return f"from ``{layout}``, its parasitics ``{parasitics}`` and the constraints {constraints} of commit {version}"


def rest_table(results, info, failures):
    """The committed form of the report, as reStructuredText."""
    sources = [info["source"][mode] for mode in MODES if mode in info["source"]]
    keys = ("macro_early", "macro_late", "cell_early", "cell_late")
    derates = {tuple(derate[key] for key in keys) for derate in info["derates"].values()}
    derate = next(iter(info["derates"].values())) if len(derates) == 1 else None
    ratios = info["ratios"]
    lines = [
        "Slack of the SRAM macro paths",
        "=============================",
        "",
        f"Generated by ``scripts/macro_paths.py`` {origin(sources)}.",
        "",
        "Every figure in this table is an estimate on a typical-only macro view.",
        describe_views(info),
        "The timing runs read these views unchanged at SS and FF, and the constraints widen the macro arcs"
        + (f" by a macro derate of {derate['macro_early']} early and {derate['macro_late']} late only,"
           f" against {derate['cell_early']} and {derate['cell_late']} on the cells." if derate else
           " by the macro derates of each mode only, listed in the text report beside this table."),
        "",
        describe_macros(info),
        "Read paths start at a macro clock pin and pass its clock-to-output arc to the capturing registers.",
        "Input paths end at the macro address, write data, write enable and chip enable pins.",
        "Both are timed with propagated clocks, the extracted parasitics and the derates of the constraints, in "
        "both modes, and the worst endpoint of each is named.",
        "",
        "The what-if column is not a sign-off figure.",
        "It gives the slack that the same paths would have if the macro arcs moved by the kit's own cell ratio. "
        + describe_ratios(info),
    ]
    if set(ratios) == set(CORNERS) and derate:
        lines.append(f"The what-if pass scales the macro delays by the wider ratio ({float(ratios['ss']['applied']):.3f}"
                     f" at SS, {float(ratios['ff']['applied']):.3f} at FF) times the cell derate, in place of the"
                     f" macro derate, and the macro setup and hold by the same ratio, so at FF it shortens the"
                     f" macro hold time as well.")
    lines += [
        "Only the constrained slack decides the result.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    rows = [["Mode", "Corner", "Paths", "Check", "Endpoints", "Slack, estimate (ps)", "Worst endpoint",
             "What-if slack (ps)"]]
    for mode in MODES:
        for corner in CORNERS:
            for group in GROUPS:
                for kind in CHECKS:
                    row = results.get((mode, corner, "constrained", group, kind))
                    whatif = results.get((mode, corner, "whatif", group, kind))
                    if row is None:
                        rows.append([mode, corner.upper(), group, kind, "missing", "missing", "", ""])
                        continue
                    rows.append([mode, corner.upper(), group, kind, f"{int(row['endpoints']):,}",
                                 "no path" if row["slack"] == "none" else row["slack"],
                                 f"``{row['end']}``" if row["end"] != "-" else "",
                                 whatif["slack"] if whatif and whatif["slack"] != "none" else "missing"])
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    lines.append("")
    if failures:
        lines.append(f"Result: {len(failures)} {'failure' if len(failures) == 1 else 'failures'}.")
        lines.append("")
        lines += [f"- {failure}" for failure in failures]
    else:
        lines.append("Result: every macro path meets setup and hold at the constrained derate, in both modes at "
                     "both corners, as estimated on the typical-only views.")
    negative = [(key, row) for key, row in results.items() if key[2] == "whatif" and row["slack"] != "none"
                and float(row["slack"]) < 0]
    if negative:
        lines.append("")
        lines.append("In the what-if pass " + ", ".join(
            f"{mode} {corner.upper()} {group} {kind} ({row['slack']} ps)"
            for (mode, corner, _, group, kind), row in negative) + " would fail.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="routed DEF to time")
    parser.add_argument("--spef", help="parasitics of the DEF")
    parser.add_argument("--out", required=True, help="folder for the dumps and the report")
    parser.add_argument("--table", help="reStructuredText table to write (default: macro_paths.rst in --out)")
    parser.add_argument("--check-only", action="store_true", help="tabulate dumps already in --out")
    args = parser.parse_args()
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    if not args.check_only:
        if not args.def_file or not args.spef:
            parser.error("--def and --spef are needed to time the layout")
        measure(args, out_dir)
    results, info, failures = check(out_dir)
    report = "\n".join(text_report(results, info, failures) + [f"FAIL {failure}" for failure in failures])
    (out_dir / "macro_paths.rpt").write_text(report + "\n")
    print(report)

    rest = Path(args.table) if args.table else out_dir / "macro_paths.rst"
    rest.parent.mkdir(parents=True, exist_ok=True)
    rest.write_text(rest_table(results, info, failures))
    print(f"macro paths: table in {rest}")
    if failures:
        print(f"macro paths: {len(failures)} failures")
        return 1
    print("macro paths: every macro path meets setup and hold at the constrained derate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
