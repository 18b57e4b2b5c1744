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

# Find the macro gates
# Each macro is clocked through a gate of its own in its wrapper, which the tree
# builder balances like any other gate, with the macro behind it.
set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "the clock of [$inst getName] does not come from a gate"
    }
    lappend macro_gates [list $gate $inst]
  }
}
puts "macro gates: [llength $macro_gates]"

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

# Split the gates that drive more than a leaf
# A gate stands where a leaf buffer would, so it drives no more flops, over no
# larger a span, than a sink cluster of the tree. A larger or wider group is cut
# in halves along the longer side of its spread until each part fits, and each
# part gets a copy of the gate on the same enable, placed at the middle of its
# flops. The first build cut by count alone, and gates whose 17 flops spread
# over 110 um, from a bank's north macro to its south macro, took 130 ps. Parts
# of 20 flops within 24 um took 2,418 gates, each of which clocks in every
# cycle, and parts of 32 within 40 um take 1,502 with the same tree delays.
set gate_sink_limit 32
set gate_span_limit [expr {round(40 * $dbu)}]
proc split_sinks {sinks limit span_limit} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $limit && $width + $height <= $span_limit)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span_limit] \
    [split_sinks [lrange $sorted $half end] $limit $span_limit]]
}
proc centre_of {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}
set macro_gate_names [lmap entry $macro_gates {[lindex $entry 0] getName}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $macro_gate_names [$inst getName]] < 0} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach term [$output getITerms] {
    if {[$term isInputSignal] || [$term getIoType] eq "INPUT"} {
      lassign [[$term getInst] getLocation] x y
      lappend sinks [list $term $x $y]
    }
  }
  set parts [split_sinks $sinks $gate_sink_limit $gate_span_limit]
  lassign [centre_of [lindex $parts 0]] x y
  $gate setLocation $x $y
  set number 0
  foreach part [lrange $parts 1 end] {
    incr number
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$number"]
    set net [odb::dbNet_create $block "[$output getName]_$number"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach sink $part {
      set term [lindex $sink 0]
      $term disconnect
      $term connect $net
    }
    lassign [centre_of $part] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend gates $copy
    incr copies
  }
}
puts "gates: [llength $gates], of them copies: $copies"

# Size the gates by their load
# The fastest threshold matches the tree's buffers, so a gated branch keeps its
# share of the tree's delay at both corners.
foreach gate $gates {
  set count [llength [[[$gate findITerm GCLK] getNet] getITerms]]
  set count [expr {$count - 1}]
  if {$count <= 4} {
    set size x1
  } elseif {$count <= 10} {
    set size x2
  } elseif {$count <= 15} {
    set size x3
  } else {
    set size x4
  }
  $gate swapMaster [[ord::get_db] findMaster ICG${size}_ASAP7_75t_SL]
}
foreach entry $macro_gates {
  [lindex $entry 0] swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
}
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

# No tree is made later to spare hold buffers on paths into it, since the divided
# trees set how late the core tree must end, and repair mends hold afterwards.
# The quarter-rate registers lie in the west half, far from the clock pins on
# the south edge, and a slew aim of 70 ps there takes a level out of their tree.
set_wire_rc -clock -layer M5
set cts_max_skew 40
set cts_max_slew 70
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_SL \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_slew $cts_max_slew \
  -max_skew $cts_max_skew -apply_ndr half -no_gate_clones -no_tree_balance
write_db $stage_dir/4_1_tree.odb


# Balance the core tree against the divided trees
# The divided trees start about 120 ps after the core tree, behind the divider
# register and two gates, and cover nearly as much of the core, so they end
# later. Buffers at the core root bring the latest core register to 50 ps ahead
# of the latest divided register, which keeps the skew at the crossings within
# its limit, but no buffer takes the core tree past 355 ps by this estimate,
# which has read the routed core tree 9 to 18 ps late, against its limit of 350.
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
set core_cap 355.0
set divided_latest [expr {max([latest_arrival clk_half], [latest_arrival clk_qtr])}]
set core_latest [latest_arrival clk_core]
set step 0.0
set core_delays {}
while {$divided_latest - $core_latest - $core_lead > $step / 2 && $core_latest + $step <= $core_cap
       && [llength $core_delays] < 8} {
  lappend core_delays [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [get_pins clkbuf_core_root/A] \
    -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
    -buffer_name clkbuf_core_delay -net_name clknet_core_delay]
  estimate_parasitics -placement
  set later [latest_arrival clk_core]
  set step [expr {$later - $core_latest}]
  set core_latest $later
}

# Trim the last delay buffer
# A whole buffer moves the core tree by about 14 ps, and stopping half a step
# short of the aim left the core registers 64 ps ahead of the quarter-rate ones
# on average in the first release 1.4 build, where the crossing pairs reached
# 81.7 ps. The last buffer takes the size or threshold that comes closest to
# the aim within the cap.
if {[llength $core_delays] > 0} {
  set last [lindex $core_delays end]
  set aim [expr {min($divided_latest - $core_lead, $core_cap)}]
  set best BUFx4f_ASAP7_75t_SL
  set best_latest $core_latest
  foreach trial {BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
                 BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
    replace_cell $last $trial
    estimate_parasitics -placement
    set trial_latest [latest_arrival clk_core]
    if {$trial_latest <= $core_cap && abs($aim - $trial_latest) < abs($aim - $best_latest)} {
      set best $trial
      set best_latest $trial_latest
    }
  }
  replace_cell $last $best
  estimate_parasitics -placement
  set core_latest [latest_arrival clk_core]
  puts "last core delay buffer: $best"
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

# Spare cells in the sites that placement and repair leave free
source $flow_dir/spares.tcl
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
