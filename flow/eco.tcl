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

# Align the scan clock branches
# In shift mode clk_scan passes every mux, and the trees behind the half-rate
# and quarter-rate muxes are shorter than the core tree by the divider path. A
# buffer chain on the scan input of each of those muxes delays clk_scan until
# its registers meet the core registers. The management branch stays short,
# because rst_core_n reaches its synchronizer from a pin timed against the
# mean arrival of clk_scan, and a later branch fails that removal check.
proc shift_mean_arrival {clock} {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  set step [expr {max(1, [llength $pins] / 200)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set pin [lindex $pins $index]
    with_output_to_variable text [list report_arrival -scene shift_ss -digits 3 $pin]
    set at [string first "(clk_scan ^) r " $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + 15}] end] %f:%f early late] == 2} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  expr {$total / $count}
}
set core_mean [shift_mean_arrival clk_core]
foreach {clock name} {clk_half half clk_qtr qtr} {
  set mux u_clkgen.u_${name}_mux.u_mux
  set location [lmap value [[[ord::get_db_block] findInst $mux] getLocation] {expr {$value / 1000.0}}]
  set mean [shift_mean_arrival $clock]
  set step 0.0
  set added 0
  unset_dont_touch [get_cells $mux]
  while {$core_mean - $mean > $step / 2 && $added < 24} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $mux/B1] -location $location \
      -buffer_name scan_delay_${name} -net_name scan_delay_${name}
    incr added
    set later [shift_mean_arrival $clock]
    set step [expr {$later - $mean}]
    set mean $later
  }
  set_dont_touch [get_cells $mux]
  puts [format "scan clock into %s: %d buffers, %.1f ps behind the core registers" $name $added [expr {$core_mean - $mean}]]
}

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
