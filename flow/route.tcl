# Routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set stage_dir $::env(STAGE_DIR)

# Load the fast corner beside the slow one
set fast_libs [string map {_SS_ _FF_} $::env(SLOW_LIBS)]
foreach lib $fast_libs {
  read_liberty $lib
}
define_scene ss -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
define_scene ff -liberty [concat $fast_libs $::env(MACRO_LIBS)]
set_propagated_clock [all_clocks]

# Time by the tables alone
# Sign-off times the extracted wires by the kit's tables and the derates, with no
# crosstalk. The router's sign-off aim, which the setup turns on, adds its own
# share and crosstalk terms, and read the worst paths of the release layout 88 to
# 137 ps slower than sign-off, so routing and its repair run without it.
source $::env(PNR_HOOK_PLAIN)

# Layers
# Signals and clocks stay on M2 to M7. The first global route used at most 31%
# of any layer, and its few hot cells lay at the mouths of the macro pin
# channels on M2 to M4, so the lower layers keep more room for pin access.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2

# Global route
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
write_db $stage_dir/5_1_global.odb

# Judge timing on the global routes
estimate_parasitics -global_routing
set summary [open $stage_dir/global_summary.rpt w]
foreach scene {ss ff} {
  puts $summary [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $summary
report_checks -path_delay max -group_path_count 20 -format end > $stage_dir/global_setup_ends.rpt

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set route_hold_margin 5
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
write_db $stage_dir/5_2_repair.odb

# Stop before detailed routing if setup is far from met
# Global routing has already stopped on overflow. Timed by the tables, the routed
# design reads within a few ps of sign-off, so the floor of 5% of the core period
# is what is left for the routed repair to close.
estimate_parasitics -global_routing
set route_setup_floor [expr {-0.05 * [get_property [get_clocks clk_core] period]}]
set global_wns [worst_slack -max -scene ss]
puts [format "setup WNS after repair on the global routes: %.1f ps" $global_wns]
if {$global_wns < $route_setup_floor} {
  error [format "setup WNS %.1f ps is below %.1f ps, detailed routing not started" $global_wns $route_setup_floor]
}

# Antennas
check_antennas -report_file $stage_dir/antenna_global.rpt

# Detailed route
detailed_route -output_drc $stage_dir/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt
write_db $stage_dir/5_route.odb
write_def $stage_dir/5_route.def

# Reports
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set summary [open $stage_dir/summary.rpt w]
foreach scene {ss ff} {
  puts $summary [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $summary
report_clock_latency > $stage_dir/latency.rpt
report_checks -path_delay max -group_path_count 20 -format end > $stage_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $stage_dir/hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
