#!/usr/bin/env python3
"""Slack of every path group between clock domains, at the slow and fast corners."""

import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

CORNERS = ("ss", "ff")
CLOCKS = ("clk_core", "clk_half", "clk_qtr", "clk_mgmt")

MEASURE_TCL = r"""
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(CORNER_LIBS) { read_liberty $lib }
read_def $::env(SLACK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)
set out [open $::env(SLACK_DUMP) w]

# Report the worst path of each pair of clocks, both ways
foreach launch $::env(SLACK_CLOCKS) {
  foreach capture $::env(SLACK_CLOCKS) {
    if {$launch eq $capture} continue
    foreach delay {max min} {
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                  -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        puts $out [join [list $launch $capture $delay none - -] "\t"]
        continue
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      puts $out [join [list $launch $capture $delay [format %.1f $slack] $from $to] "\t"]
    }
  }
}
close $out
"""


def measure(args, out_dir):
    """Dump the worst slack of each clock pair at each corner with the timer."""
    libs = {
        "ss": os.environ["SLOW_LIBS"].split() + os.environ["MACRO_LIBS"].split(),
        "ff": os.environ["FAST_LIBS"].split() + os.environ["MACRO_LIBS"].split(),
    }
    timer = os.environ.get("TIMER", "openroad")
    threads = os.environ.get("THREADS", "1")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(MEASURE_TCL)
    for corner in CORNERS:
        dump = out_dir / f"func_{corner}.tsv"
        dump.unlink(missing_ok=True)
        print(f"domain slack: timing func at {corner}", flush=True)
        env = dict(os.environ)
        env.update(CORNER_LIBS=" ".join(libs[corner]), SLACK_DEF=args.def_file, SLACK_SPEF=args.spef,
                   SLACK_CLOCKS=" ".join(CLOCKS), SLACK_DUMP=str(dump))
        log = out_dir / f"func_{corner}.log"
        with open(log, "w") as handle:
            result = subprocess.run([timer, "-exit", "-no_splash", "-threads", threads, script.name],
                                    env=env, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not dump.exists():
            sys.exit(f"domain slack: the timer failed at {corner}, see {log}")
    os.unlink(script.name)


def check(out_dir):
    """Tabulate the dumps; return the report lines and the failures."""
    table = {}
    failures = []
    for corner in CORNERS:
        dump = out_dir / f"func_{corner}.tsv"
        if not dump.exists():
            failures.append(f"{dump} is missing")
            continue
        seen = 0
        for number, line in enumerate(dump.read_text().splitlines(), 1):
            if line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 6 or fields[2] not in ("max", "min"):
                failures.append(f"{dump}:{number} cannot be read: {line!r}")
                continue
            launch, capture, delay, slack, start, end = fields
            seen += 1
            kind = "setup" if delay == "max" else "hold"
            if slack == "none":
                table[(launch, capture, corner, kind)] = ("none", "", "")
                continue
            try:
                value = float(slack)
            except ValueError:
                failures.append(f"{dump}:{number} has no slack: {line!r}")
                continue
            table[(launch, capture, corner, kind)] = (value, start, end)
            if value < 0:
                failures.append(f"{launch} to {capture} {kind} at {corner}: {value:.1f} ps ({start} to {end})")
        if seen != len(CLOCKS) * (len(CLOCKS) - 1) * 2:
            failures.append(f"{dump} holds {seen} pairs, expected {len(CLOCKS) * (len(CLOCKS) - 1) * 2}")

    lines = [f"{'launch':10} {'capture':10} {'setup ss':>9} {'hold ss':>9} {'setup ff':>9} {'hold ff':>9}"]
    for launch in CLOCKS:
        for capture in CLOCKS:
            if launch == capture:
                continue
            cells = []
            for corner in CORNERS:
                for kind in ("setup", "hold"):
                    value = table.get((launch, capture, corner, kind), ("missing",))[0]
                    cells.append(f"{value:9.1f}" if isinstance(value, float) else f"{value:>9}")
            lines.append(f"{launch:10} {capture:10} " + " ".join(cells))
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="routed DEF to time")
    parser.add_argument("--spef", help="parasitics of the DEF")
    parser.add_argument("--out", required=True, help="folder for the dumps and the report")
    parser.add_argument("--check-only", action="store_true", help="tabulate dumps already in --out")
    args = parser.parse_args()
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    if not args.check_only:
        if not args.def_file or not args.spef:
            parser.error("--def and --spef are needed to time the layout")
        measure(args, out_dir)
    lines, failures = check(out_dir)
    report = "\n".join(lines + [f"FAIL {failure}" for failure in failures])
    (out_dir / "domain_slack.rpt").write_text(report + "\n")
    print(report)
    if failures:
        print(f"domain slack: {len(failures)} failures")
        return 1
    print("domain slack: every path group between domains meets setup and hold at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
