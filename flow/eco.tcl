# Routed repair

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set stage_dir $::env(STAGE_DIR)

# Load both modes at both corners, on wires extracted as sign-off extracts them
# Shift mode brings the scan enable and the scan clock through every mux, so its
# hold checks are repaired here with the functional ones.
source $flow_dir/timing_scenes.tcl
set scenes {ss ff shift_ss shift_ff}
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_scenes
set before [open $stage_dir/before.rpt w]
foreach scene $scenes {
  puts $before [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $before
report_checks -path_delay max -group_path_count 20 -format end > $stage_dir/before_setup_ends.rpt

# Align the scan clock branches
# In shift mode clk_scan passes every mux, and the trees behind the half-rate,
# quarter-rate and management muxes are shorter than the core tree. A buffer
# chain on the scan input of each of those muxes delays clk_scan until its
# registers meet the core registers, and the last buffer of each chain takes
# the size that meets them best. The management branch is aimed by its
# earliest register, its reset synchronizers, which stop 15 ps ahead of the
# core registers: early enough for their removal checks, which count from the
# mean arrival of clk_scan, and close enough for the port registers. Aimed by
# its mean, a branch with 21 ps of skew of its own put the synchronizers 27.8 ps
# ahead of the mean of the port registers, over their limit of 25 ps.
proc shift_arrival {clock kind} {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  set step [expr {max(1, [llength $pins] / 200)}]
  set total 0.0
  set count 0
  set earliest ""
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set pin [lindex $pins $index]
    with_output_to_variable text [list report_arrival -scene shift_ss -digits 3 $pin]
    set at [string first "(clk_scan ^) r " $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + 15}] end] %f:%f early late] == 2} {
      set arrival [expr {($early + $late) / 2}]
      set total [expr {$total + $arrival}]
      incr count
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
  }
  if {$kind eq "earliest"} {
    return $earliest
  }
  expr {$total / $count}
}
set core_mean [shift_arrival clk_core mean]
set trim_cells {BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L}
foreach {clock name kind lead cell} {clk_half half mean 0 BUFx4_ASAP7_75t_L clk_qtr qtr mean 0 BUFx4_ASAP7_75t_L
                                     clk_mgmt mgmt earliest 15 BUFx2_ASAP7_75t_SL} {
  set mux u_clkgen.u_${name}_mux.u_mux
  set location [lmap value [[[ord::get_db_block] findInst $mux] getLocation] {expr {$value / 1000.0}}]
  set arrival [shift_arrival $clock $kind]
  set step 0.0
  set added 0
  unset_dont_touch [get_cells $mux]
  while {$core_mean - $lead - $arrival > $step / 2 && $added < 24} {
    set last [insert_buffer -buffer_cell $cell -load_pins [get_pins $mux/B1] -location $location \
      -buffer_name scan_delay_${name} -net_name scan_delay_${name}]
    incr added
    set later [shift_arrival $clock $kind]
    set step [expr {$later - $arrival}]
    set arrival $later
  }
  if {$added > 0} {
    set best $cell
    foreach trial $trim_cells {
      replace_cell $last $trial
      set trial_arrival [shift_arrival $clock $kind]
      if {abs($core_mean - $lead - $trial_arrival) < abs($core_mean - $lead - $arrival)} {
        set best $trial
        set arrival $trial_arrival
      }
    }
    replace_cell $last $best
  }
  set_dont_touch [get_cells $mux]
  puts [format "scan clock into %s: %d buffers, %s register %.1f ps behind the core registers" $name $added $kind \
    [expr {$core_mean - $arrival}]]
}

# Delay the core reset into the management synchronizer
# Its removal check in shift mode counts from the mean arrival of clk_scan, only
# 15 ps after its clock, while its recovery check in functional mode allows one
# quarter-rate period from the same pin. The synchronizer takes LVT, whose removal
# time is shorter, and small buffers on its reset pins alone give the removal
# check its margin.
set sync_pins [get_pins {u_clkgen.u_core_mgmt_sync.g_reset.u_first/SETN u_clkgen.u_core_mgmt_sync.g_reset.u_second/RESETN}]
foreach stage {u_first u_second} {
  [[ord::get_db_block] findInst u_clkgen.u_core_mgmt_sync.g_reset.$stage] swapMaster \
    [[ord::get_db] findMaster DFFASRHQNx1_ASAP7_75t_L]
}
set sync_location [lmap value [[[ord::get_db_block] findInst u_clkgen.u_core_mgmt_sync.g_reset.u_first] getLocation] {expr {$value / 1000.0}}]
set reset_margin 20.0
set reset_step 15.0
set reset_delays {}
proc reset_slack {pins kind} {
  expr {min([get_property [lindex $pins 0] $kind], [get_property [lindex $pins 1] $kind])}
}
while {[reset_slack $sync_pins slack_min] < $reset_margin && [reset_slack $sync_pins slack_max] - $reset_step > 0
       && [llength $reset_delays] < 8} {
  set recovery [reset_slack $sync_pins slack_max]
  lappend reset_delays [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $sync_pins -location $sync_location \
    -buffer_name reset_delay_mgmt -net_name reset_delay_mgmt]
  set reset_step [expr {$recovery - [reset_slack $sync_pins slack_max]}]
}
foreach inst [concat [get_cells u_clkgen.u_core_mgmt_sync.g_reset.*] $reset_delays] {
  set_dont_touch $inst
}
puts [format "core reset into the management synchronizer: %d buffers, removal slack %.1f ps, recovery slack %.1f ps" \
  [llength $reset_delays] [reset_slack $sync_pins slack_min] [reset_slack $sync_pins slack_max]]

# Repair the failing ends
# The routes of unchanged nets stay, and every net whose pins moved is routed
# again. A second round runs only where the first left setup misses, since each
# round costs a detailed route. The scan enable tree is repaired here first:
# earlier stages see scan_en only as the functional mode's constant, and with
# the gates' test enables on it, sign-off read 405 ps of slew on its inverters
# (build rel12) against the limit of 320 ps. Hold keeps 6 ps in hand, since
# this timing can read up to 0.3 ps above sign-off near the worst ends.
set eco_slew_margin 10
set eco_hold_margin 6
set eco_rounds 2
for {set round 1} {$round <= $eco_rounds} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1
  extract_scenes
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
