# Timing repair of the change

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
source $flow_dir/eco1_scenes.tcl
write_slack $stage_dir/before.rpt

# Hold the 1.1 cells as they are
# Repair may size the cells of the change and add buffers on any net, but the
# 1.1 cells keep their sizes and places. They stay locked through the whole
# repair, since hold repair shifts unlocked neighbours by a site or two to make
# room for its buffers. Cells that the routed repair of 1.1 had already set
# dont_touch stay so afterwards.
set new_cells [dict create]
set source [open $::env(ECO_NEW_CELLS)]
foreach line [split [read $source] "\n"] {
  if {[string trim $line] ne ""} {
    dict set new_cells [lindex [split $line " "] 0] 1
  }
}
close $source
set start_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $new_cells $name]} {
    dict set start_cells $name [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName] \
      [$inst isDoNotTouch]]
    $inst setDoNotTouch 1
  }
}
proc lock_start_cells {} {
  global start_cells block
  dict for {name record} $start_cells {
    set inst [$block findInst $name]
    if {[lindex $record 1] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc release_start_cells {} {
  global start_cells block
  dict for {name record} $start_cells {
    [$block findInst $name] setPlacementStatus [lindex $record 1]
  }
}

# Repair the paths that the change touches
# Every 1.1 path met its figures before the change, so the failing ends are those
# of the change and the tight hold ends at the fast corner. Setup repair moves no
# placed cell, places nothing again and leaves the clock tree alone, so that
# only the cells of the change and new buffers take part. Hold is repaired to
# 6 ps, because this timing can read up to 0.3 ps above sign-off near the worst
# ends, and the release asks for 5 ps at sign-off.
set eco_slew_margin 10
set eco_hold_margin 6
set eco_rounds 3
lock_start_cells
for {set round 1} {$round <= $eco_rounds} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp \
    -copy_registers off
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $stage_dir/route_drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1
  extract_scenes
  set setup_wns [worst_slack -max -scene ss]
  set hold_wns [expr {min([worst_slack -min -scene ff], [worst_slack -min -scene shift_ff])}]
  puts [format "repair round %d: setup WNS %.1f ps, fast hold WNS %.1f ps" $round $setup_wns $hold_wns]
  if {$setup_wns >= 0 && $hold_wns >= $eco_hold_margin} {
    break
  }
}
check_antennas -report_file $stage_dir/antenna.rpt
check_placement -verbose
release_start_cells

# Give back the dont_touch marks of 1.1
dict for {name record} $start_cells {
  [$block findInst $name] setDoNotTouch [lindex $record 3]
}
write_db $stage_dir/3_repair.odb
write_def $stage_dir/3_repair.def

# Reports
write_slack $stage_dir/summary.rpt
set moved 0
set resized 0
set removed 0
dict for {name record} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  if {[$inst getLocation] ne [lindex $record 0]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne [lindex $record 2]} {
    incr resized
  }
}
set added 0
set placed [open $stage_dir/new_cells.rpt w]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr added
    lassign [$inst getLocation] x y
    puts $placed [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $placed
set summary [open $stage_dir/summary.rpt a]
puts $summary "repair: cells added $added, removed $removed, resized $resized, moved $moved"
close $summary
report_clock_latency > $stage_dir/latency.rpt
report_checks -path_delay max -group_path_count 20 -format end > $stage_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $stage_dir/hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
