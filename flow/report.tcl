# Placement reports

set reports $::env(STAGE_DIR)

# Worst paths at the slow corner, with uncertainty and derates
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 1 > $reports/setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt

# Failing paths by unit
# The unit is the first level of an instance name, or the port for paths that
# start or end outside the block.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port $name"
  }
  return [lindex [split $name ./] 0]
}
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  dict lappend units $key [get_property $path slack]
}
set out [open $reports/failing_units.rpt w]
puts $out [format "%-40s %8s %10s" "start unit -> end unit" "paths" "worst ps"]
dict for {key slacks} $units {
  puts $out [format "%-40s %8d %10.1f" $key [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
close $out

# Summary
set out [open $reports/summary.rpt w]
puts $out [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
set by_clock [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
  set clock [get_property $path endpoint_clock]
  set name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
  dict lappend by_clock $name [get_property $path slack]
}
foreach clock {clk_core clk_half clk_qtr clk_mgmt} {
  if {[dict exists $by_clock $clock]} {
    set slacks [dict get $by_clock $clock]
    puts $out [format "  %-9s WNS %8.1f ps, TNS %10.1f ps, %d failing endpoints" $clock \
      [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$slacks] [llength $slacks]]
  } else {
    puts $out [format "  %-9s met" $clock]
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $out [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $out
