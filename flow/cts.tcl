# Clock trees

source [file join [file dirname [info script]] setup.tcl]
set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Load the fast corner beside the slow one
set fast_libs [string map {_SS_ _FF_} $::env(SLOW_LIBS)]
foreach lib $fast_libs {
  read_liberty $lib
}
define_scene ss -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
define_scene ff -liberty [concat $fast_libs $::env(MACRO_LIBS)]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Move the dividers next to the root
# The divided clocks start at the divider registers, so their output buffers and
# scan muxes sit beside the core clock mux at the pins, and the core tree and the
# divided trees leave from one place. The reset synchronizers of the pins go
# there too, since rst_core_n has one core period to reach the management side.
set root [$block findInst u_clkgen.u_core_mux.u_mux]
lassign [$root getLocation] root_x root_y
set root_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clkgen\.(divider\\\[\d\\\]|u_half_register\.|u_qtr_register\.|u_half_buffer\.|u_qtr_buffer\.|u_half_mux\.|u_qtr_mux\.|u_core_mgmt_sync\.|u_core_sync\.|u_mgmt_sync\.)} [$inst getName]]} {
    lappend root_cells $inst
  }
}
set step [expr {round(1.0 * $dbu)}]
set index 0
foreach inst $root_cells {
  set x [expr {$root_x - 8 * $step + ($index % 8) * 2 * $step}]
  set y [expr {$root_y + ($index / 8 + 1) * round(0.27 * $dbu)}]
  $inst setLocation $x $y
  incr index
}
puts "cells moved next to the clock root: [llength $root_cells]"

# Drop the buffers that placement laid on the reset pins
# They ran to where the synchronizers stood before the move, and would now
# carry the asynchronous resets there and back.
foreach port {rst_core_n rst_mgmt_n} {
  set net [[$block findBTerm $port] getNet]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && ![string match u_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        foreach load [$output getITerms] {
          if {[$load getInst] ne $inst} {
            $load disconnect
            $load connect $net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
        break
      }
    }
  }
  puts "buffers removed from $port: $removed"
}

# Buffer the inputs that drive logic directly
# Repair folded some port buffers into the gates behind them. Every input that
# switches gets a buffer of its own again, placed at its pin, and the buffer is
# kept out of later repairs, which would fold it in again.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getIoType] ne "INPUT" || [string match clk_core [$port getName]] || [string match clk_mgmt [$port getName]]} {
    continue
  }
  set direct 0
  foreach term [$net getITerms] {
    if {![regexp {^(BUF|HB|INV)} [[[$term getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    lassign [$port getFirstPinLocation] found pin_x pin_y
    set port_buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name port_[regsub -all {[^A-Za-z0-9]} [$port getName] _] \
      -net_name port_[regsub -all {[^A-Za-z0-9]} [$port getName] _]]
    set_dont_touch $port_buffer
    puts "buffer added at input [$port getName]"
  }
}

# Speed up the divider path
# The divided clocks lose a register delay and two gates against the core tree,
# so these cells and the pin muxes take the fastest threshold.
proc fast_threshold {inst} {
  set master [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]
  $inst swapMaster [[ord::get_db] findMaster $master]
  set_dont_touch [get_cells [$inst getName]]
}
foreach name {half qtr} {
  set buffer [$block findInst u_clkgen.u_${name}_buffer.u_buffer]
  fast_threshold [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  fast_threshold $buffer
}
foreach name {core half qtr mgmt} {
  fast_threshold [$block findInst u_clkgen.u_${name}_mux.u_mux]
}
detailed_placement

# Take the macro clock pins off the tree
# The tree builder gives macros a branch of their own, which clocks them well
# ahead of their registers. Their clock pins are hung on the nearest register
# leaf after the tree is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clock_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "macro clock pins taken off: [llength $macro_clock_pins]"

# Buffer the clock pins
# A small buffer at each clock pin loads the port's driver less than the tree's
# own root buffer would, which saves about 15 ps on every tree.
foreach port {clk_core clk_mgmt} {
  lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
  set port_buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [get_nets $port] \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name port_$port -net_name port_$port]
  set_dont_touch $port_buffer
}

# Give the core registers a root of their own
# Built from the core mux, the tree balances the branches behind the divider
# registers against the core registers and pads the whole core tree to the
# depth of the divided trees. The divider registers therefore stay alone on the
# core mux, and every other core sink moves behind a root buffer beside it.
set core_net [[$root findITerm Y] getNet]
set core_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clkbuf_core_root]
set core_tree_net [odb::dbNet_create $block clknet_core_root]
$core_tree_net setSigType CLOCK
foreach term [$core_net getITerms] {
  if {[$term getIoType] eq "INPUT" && ![string match u_clkgen.u_*_register.* [[$term getInst] getName]]} {
    $term disconnect
    $term connect $core_tree_net
  }
}
[$core_root findITerm A] connect $core_net
[$core_root findITerm Y] connect $core_tree_net
$core_root setLocation $root_x [expr {$root_y + round(0.27 * $dbu)}]
$core_root setPlacementStatus PLACED
global_connect
detailed_placement

# Build the trees
# Each tree is built from its own root net: the core root, and the outputs of
# the half-rate, quarter-rate and management muxes. The nets from the divider
# registers to the muxes get no tree buffers. Clock wires are estimated on M5,
# where the trunks are routed, rather than with the platform's average of the
# lower layers.
set tree_nets [list [$core_tree_net getName]]
foreach name {half qtr mgmt} {
  lappend tree_nets [[[[$block findInst u_clkgen.u_${name}_mux.u_mux] findITerm Y] getNet] getName]
}
puts "clock tree roots: $tree_nets"
set_wire_rc -clock -layer M5
set cts_max_skew 40
set cts_max_slew 55
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_SL \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_slew $cts_max_slew \
  -max_skew $cts_max_skew -apply_ndr half -no_gate_clones
write_db $stage_dir/4_1_tree.odb

# Hang the macros on the register tree
# Each macro gets a buffer of its own, driven from the net above the nearest leaf
# of its clock, so that it is clocked at the depth of the registers around it.
proc clock_root_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match clkbuf* [$inst getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf* [$inst getName]]} {
    lappend leaves [list $inst [[clock_root_of [[$inst findITerm A] getNet]] getName]]
  }
}
set macro_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
foreach entry $macro_clock_pins {
  lassign $entry pin root_name
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf inst leaf_root
    if {$leaf_root ne $root_name} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $root_name for [[$pin getInst] getName]"
  }
  set name [[$pin getInst] getName]
  set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_[regsub -all {[^A-Za-z0-9]} $name _]"]
  set net [odb::dbNet_create $block "clknet_macro_[regsub -all {[^A-Za-z0-9]} $name _]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "macro %s clocked beside %s, %.1f um away" $name [$best getName] [expr {$best_distance / double($dbu)}]]
}
global_connect
detailed_placement

# Balance the core tree against the divided trees
# The divided trees start about 120 ps after the core tree, behind the divider
# register and two gates, and cover nearly as much of the core, so they end
# later. Buffers at the core root bring the latest core register to 50 ps ahead
# of the latest divided register, which keeps both the insertion delay of the
# core tree and the skew at the crossings within their limits. In the outline of
# the pooled client buffer a lead of 40 ps left the core tree at 352.9 ps at the
# slow corner, over its 350 ps, with 56 ps of skew at the crossings against 80.
proc latest_arrival {clock} {
  set latest 0.0
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}
estimate_parasitics -placement
set core_lead 50.0
set divided_latest [expr {max([latest_arrival clk_half], [latest_arrival clk_qtr])}]
set core_latest [latest_arrival clk_core]
set step 0.0
set core_delays {}
while {$divided_latest - $core_latest - $core_lead > $step / 2 && [llength $core_delays] < 8} {
  lappend core_delays [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [get_pins clkbuf_core_root/A] \
    -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
    -buffer_name clkbuf_core_delay -net_name clknet_core_delay]
  estimate_parasitics -placement
  set later [latest_arrival clk_core]
  set step [expr {$later - $core_latest}]
  set core_latest $later
}
puts [format "core tree delayed by %d buffers: latest core register %.1f ps, latest divided register %.1f ps" \
  [llength $core_delays] $core_latest $divided_latest]
foreach delay [concat [get_cells clkbuf_core_root] $core_delays] {
  set_dont_touch $delay
}
detailed_placement
write_db $stage_dir/4_2_macros.odb

# Time against the built tree
# The constraints are read again so that port delays count from the mean clock
# arrival at the registers through the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PNR_HOOK_PLAIN)
estimate_parasitics -placement
report_clock_latency > $stage_dir/latency_tree.rpt

# Repair setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
set cts_hold_margin 5
repair_timing -hold -hold_margin $cts_hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
write_db $stage_dir/4_cts.odb
write_def $stage_dir/4_cts.def

# Reports
estimate_parasitics -placement
set summary [open $stage_dir/summary.rpt w]
foreach scene {ss ff} {
  puts $summary [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $summary
report_clock_latency > $stage_dir/latency.rpt
report_checks -path_delay max -group_path_count 10 -format end > $stage_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $stage_dir/hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
