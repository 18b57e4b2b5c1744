# Routed repair

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set stage_dir $::env(STAGE_DIR)

# Load both modes at both corners
# Shift mode brings the scan enable and the scan clock through every mux, so its
# hold checks are repaired here with the functional ones.
set fast_libs [string map {_SS_ _FF_} $::env(SLOW_LIBS)]
foreach lib $fast_libs {
  read_liberty $lib
}
set_mode func
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene ss -mode func -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
define_scene ff -mode func -liberty [concat $fast_libs $::env(MACRO_LIBS)]
define_scene shift_ss -mode shift -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
define_scene shift_ff -mode shift -liberty [concat $fast_libs $::env(MACRO_LIBS)]
set scenes {ss ff shift_ss shift_ff}
source $::env(PNR_HOOK_SETUP)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the extracted routes
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set before [open $stage_dir/before.rpt w]
foreach scene $scenes {
  puts $before [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $before
report_checks -path_delay max -group_path_count 20 -format end > $stage_dir/before_setup_ends.rpt

# Repair the failing ends
# The routes of unchanged nets stay, and every net whose pins moved is routed
# again. A second round runs only where the first left setup misses, since each
# round costs a detailed route.
set eco_hold_margin 0
set eco_rounds 2
for {set round 1} {$round <= $eco_rounds} {incr round} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set setup_wns [worst_slack -max -scene ss]
  puts [format "routed repair round %d: setup WNS %.1f ps" $round $setup_wns]
  if {$setup_wns >= 0} {
    break
  }
}
check_antennas -report_file $stage_dir/antenna.rpt
write_db $stage_dir/6_eco.odb

# Reports
set summary [open $stage_dir/summary.rpt w]
foreach scene $scenes {
  puts $summary [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $summary
report_clock_latency > $stage_dir/latency.rpt
report_checks -path_delay max -group_path_count 20 -format end > $stage_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $stage_dir/hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
