# Functional change on the routed layout

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2

# Take the fill out and note where every cell stands
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# Time the clock branches on the extracted routes before any edit
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "clock: no rising arrival at [get_full_name $pin]"
}

# Read the patch
source $::env(ECO_PATCH)

# Find the clock leaves of each head of a new register's branch
# The head is a clock gate or, for an ungated register, the clock mux of its
# domain. The tree stage copied and buffered the gates, so every copy drives
# leaf nets of its own. A register takes the nearest leaf whose sinks arrive
# within 10 ps of the mean over all leaves of that head, and the tree stays as
# it is. The walk passes buffers and inverters only, so the leaves of an ungated
# head are those of the registers without a gate.
set clock_tolerance 10.0
set eco_clock_nets {}
set leaves_of_gate [dict create]
foreach gate [lsort -unique [dict values $eco_register_gates]] {
  set leaves {}
  set total 0.0
  set count 0
  foreach copy [$block getInsts] {
    set copy_name [$copy getName]
    set suffix [string range $copy_name [string length $gate] end]
    if {![string equal -length [string length $gate] $gate $copy_name] || ![regexp {^(_\d+)?$} $suffix]} {
      continue
    }
    set pending {}
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks $inst
        }
      }
      if {[llength $sinks] == 0} {
        continue
      }
      set arrival 0.0
      set x 0.0
      set y 0.0
      foreach sink $sinks {
        set sink_arrival [clock_arrival [get_pins [$sink getName]/CLK]]
        set arrival [expr {$arrival + $sink_arrival}]
        set total [expr {$total + $sink_arrival}]
        incr count
        lassign [$sink getLocation] sx sy
        set x [expr {$x + $sx}]
        set y [expr {$y + $sy}]
      }
      set n [llength $sinks]
      lappend leaves [list $net [expr {$arrival / $n}] [expr {$x / $n}] [expr {$y / $n}] $n]
    }
  }
  if {$count == 0} {
    error "clock: no leaf of $gate found"
  }
  set mean [expr {$total / $count}]
  foreach leaf $leaves {
    lassign $leaf net arrival x y n
    puts [format "clock leaf %s of %s: %d sinks, arrival %.1f ps (mean %.1f ps)" [$net getName] $gate $n $arrival $mean]
  }
  dict set leaves_of_gate $gate [list $mean $leaves]
}

# Apply the patch
# The global router follows every edit from here on, so that only the nets that
# the change touches get new routes.
global_route -start_incremental
apply_patch
set patched [llength $eco_cells]
puts "patch: $patched cells created"

# Swap the new registers to scan flops
# Synchronizer stages stay plain, as in 1.1, and join no chain.
source $flow_dir/scan_swap.tcl
set new_registers [dict keys $eco_register_gates]
set scan_registers {}
foreach name $new_registers {
  if {[string match SDF* [[[$block findInst $name] getMaster] getName]]} {
    lappend scan_registers $name
  }
}
if {$swapped != [llength $scan_registers]} {
  error "scan swap took $swapped flops, [llength $scan_registers] of the new registers are scan flops"
}

# Place the new cells where their connections are
# Each cell goes to the mean location of the cells that share its nets, new
# cells counting once they have a place. Nets with more than 40 pins (scan
# enable, resets) say nothing about where a cell belongs and are left out. A new
# register follows its data input alone, so that it stays with its next-state
# logic on the fast clock and leaves the long wire to its slower readers.
proc net_cells {net} {
  set cells {}
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
    return $cells
  }
  foreach iterm [$net getITerms] {
    lappend cells [$iterm getInst]
  }
  return $cells
}
set eco_set [dict create]
foreach name $eco_cells {
  dict set eco_set $name 1
}
set where [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  foreach name $eco_cells {
    set inst [$block findInst $name]
    set xs 0.0
    set ys 0.0
    set count 0
    set register [dict exists $eco_register_gates $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ($register && [[$iterm getMTerm] getName] ne "D")} {
        continue
      }
      foreach other [net_cells $net] {
        set other_name [$other getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $eco_set $other_name]} {
          if {![dict exists $where $other_name]} {
            continue
          }
          lassign [dict get $where $other_name] x y
        } else {
          lassign [$other getLocation] x y
        }
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set where $name [list [expr {int($xs / $count)}] [expr {int($ys / $count)}]]
    }
  }
}
foreach name $eco_cells {
  if {![dict exists $where $name]} {
    error "placement: $name has no placed neighbour"
  }
  set inst [$block findInst $name]
  $inst setLocation {*}[dict get $where $name]
  $inst setPlacementStatus PLACED
}

# Hang each new register on the nearest leaf that arrives near the mean
# A leaf takes at most as many new sinks as it had.
set clock_report [open $stage_dir/clock_leaves.rpt w]
set taken [dict create]
set leaf_registers [dict create]
foreach name $new_registers {
  set gate [dict get $eco_register_gates $name]
  lassign [dict get $leaves_of_gate $gate] mean leaves
  lassign [dict get $where $name] rx ry
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net arrival x y n
    set distance [expr {hypot($x - $rx, $y - $ry)}]
    set full [expr {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $n}]
    if {!$full && abs($arrival - $mean) <= $clock_tolerance && $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [lindex [lsort -real -index 1 [lmap leaf $leaves {list $leaf [expr {abs([lindex $leaf 1] - $mean)}]}]] 0 0]
  }
  set net [lindex $best 0]
  dict incr taken [$net getName]
  dict lappend leaf_registers [$net getName] $name
  puts $clock_report [format "%s %s %.1f ps %.1f um" $name [$net getName] [lindex $best 1] [expr {$best_distance / $dbu}]]
}

# Give each leaf of a clock gate a twin gate for its new registers
# The twin is a copy of the leaf's gate on the same clock, enable and test
# enable, so its new registers arrive with the old ones and the old leaf keeps
# its load and slew. A leaf of an ungated head takes its new registers itself.
set twins 0
dict for {leaf names} $leaf_registers {
  set net [$block findNet $leaf]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    incr twins
    set twin_name eco1_clock_gate_$twins
    set twin [odb::dbInst_create $block [$driver getMaster] $twin_name]
    foreach pin {CLK ENA SE} {
      set input [[$driver findITerm $pin] getNet]
      [$twin findITerm $pin] connect $input
      lappend eco_clock_nets [$input getName]
    }
    set net [odb::dbNet_create $block ${twin_name}_clock]
    $net setSigType CLOCK
    [$twin findITerm GCLK] connect $net
    set xs 0.0
    set ys 0.0
    foreach name $names {
      lassign [dict get $where $name] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set count [llength $names]
    dict set where $twin_name [list [expr {int($xs / $count)}] [expr {int($ys / $count)}]]
    $twin setLocation {*}[dict get $where $twin_name]
    $twin setPlacementStatus PLACED
    lappend eco_cells $twin_name
    dict set eco_set $twin_name 1
    puts $clock_report [format "%s twin of %s for %d registers of leaf %s" $twin_name [$driver getName] $count $leaf]
  }
  foreach name $names {
    set clock_pin [[$block findInst $name] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
  }
  lappend eco_clock_nets [$net getName]
}
close $clock_report
puts "clock: $twins twin clock gates for [llength $new_registers] new registers"

# Take the scan enable from the nearest scan flop
# The swap hung every new scan enable on the port, whose tree ends at the 1.1
# flops, so each new flop joins the leaf of its nearest neighbour instead.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $eco_set [$inst getName]]} {
    lappend scan_flops $inst
  }
}
proc nearest_flop {x y flops} {
  set best ""
  set best_distance 1e30
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set distance [expr {hypot($fx - $x, $fy - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}
set scan_enable_nets {}
foreach name $scan_registers {
  lassign [dict get $where $name] x y
  set neighbour [nearest_flop $x $y $scan_flops]
  set enable [[$neighbour findITerm SE] getNet]
  set iterm [[$block findInst $name] findITerm SE]
  $iterm disconnect
  $iterm connect $enable
  lappend scan_enable_nets [$enable getName]
}

# Read the chains of the 1.1 layout from their scan inputs
set chain_lines {}
set source [open $::env(SCAN_CHAINS)]
foreach line [split [read $source] "\n"] {
  if {[string trim $line] ne ""} {
    lappend chain_lines $line
  }
}
close $source
proc chain_flops {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    # Find the next scan input behind buffers and inverters
    set next ""
    set pending [list $net]
    while {[llength $pending] > 0 && $next eq ""} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      return $flops
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

# Stitch the new flops into the nearest chain of their clock branch
# No scan port may be added, so the new flops go between two neighbouring flops
# of the chain of their own branch that passes nearest to them. The chain keeps
# one clock branch, so no lockup latch is needed.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
}
set branches [lsort -unique [lmap name $scan_registers {clock_branch [$block findInst $name]}]]
if {[llength $branches] != 1} {
  error "scan: the new flops hang on [llength $branches] clock branches ($branches)"
}
set rx 0.0
set ry 0.0
foreach name $scan_registers {
  lassign [dict get $where $name] x y
  set rx [expr {$rx + $x / [llength $scan_registers]}]
  set ry [expr {$ry + $y / [llength $scan_registers]}]
}
set best_chain -1
set best_position -1
set best_distance 1e30
set chains [dict create]
foreach line $chain_lines {
  regexp {^chain (\d+) branch (\S+) length (\d+)} $line -> index branch length
  if {$branch ne [lindex $branches 0]} {
    continue
  }
  set flops [chain_flops $index]
  if {[llength $flops] != $length} {
    error "scan chain $index: [llength $flops] flops traced, the chain file says $length"
  }
  dict set chains $index $flops
  for {set position 0} {$position < [llength $flops] - 1} {incr position} {
    lassign [[lindex $flops $position] getLocation] fx fy
    set distance [expr {hypot($fx - $rx, $fy - $ry)}]
    if {$distance < $best_distance} {
      set best_chain $index
      set best_position $position
      set best_distance $distance
    }
  }
}
set flops [dict get $chains $best_chain]
set before [lindex $flops $best_position]
set after [lindex $flops [expr {$best_position + 1}]]

# Order the new flops from the one nearest the cut, each next the nearest left
set order {}
set remaining [lmap name $scan_registers {$block findInst $name}]
lassign [$before getLocation] x y
while {[llength $remaining] > 0} {
  set next [nearest_flop $x $y $remaining]
  lappend order $next
  set remaining [lsearch -all -inline -not -exact $remaining $next]
  lassign [$next getLocation] x y
}

# Connect the cut
set scan_nets {}
set into [[$after findITerm SI] getNet]
[$after findITerm SI] disconnect
lappend scan_nets [$into getName]
foreach inst $order {
  set iterm [$inst findITerm SI]
  $iterm disconnect
  $iterm connect $into
  set into [[$inst findITerm QN] getNet]
  lappend scan_nets [$into getName]
}
[$after findITerm SI] connect $into
puts [format "scan: %d flops into chain %d after %s, %.1f um from their centre" [llength $order] $best_chain \
  [$before getName] [expr {$best_distance / $dbu}]]

# Write the chain file with the new length
set chain_file [open $stage_dir/scan_chains.txt w]
foreach line $chain_lines {
  regexp {^chain (\d+) branch (\S+) length (\d+) first (\S+) last (\S+)} $line -> index branch length first last
  if {$index == $best_chain} {
    set length [expr {$length + [llength $order]}]
  }
  puts $chain_file "chain $index branch $branch length $length first $first last $last"
}
close $chain_file

# Legalize the new cells with every 1.1 cell locked
proc lock_start_cells {} {
  global start_cells block
  dict for {name record} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lindex $record 1] ne "FIRM"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc release_start_cells {} {
  global start_cells block
  dict for {name record} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [lindex $record 1]
    }
  }
}
lock_start_cells
detailed_placement
release_start_cells

# Spare cells
# They take free sites after the change is placed, so the change keeps the sites
# nearest its logic.
if {[file exists $flow_dir/eco1_spares.tcl]} {
  foreach name $eco_cells {
    [$block findInst $name] setPlacementStatus LOCKED
  }
  lock_start_cells
  source $flow_dir/eco1_spares.tcl
  if {[info exists spare_clock_nets]} {
    lappend eco_touched {*}$spare_clock_nets
  }
  detailed_placement
  release_start_cells
  foreach name $eco_cells {
    [$block findInst $name] setPlacementStatus PLACED
  }
}
check_placement -verbose

# Take the wires off every net whose pins changed
set touched [lsort -unique [concat $eco_touched $eco_clock_nets $scan_enable_nets $scan_nets]]
set touched_file [open $stage_dir/touched_nets.txt w]
puts $touched_file [join $touched "\n"]
close $touched_file
set unwired 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

# Remove the logic that the change left without loads
# This runs after the global route, so that a net that only loses a pin keeps
# its 1.1 wires, with a short stub where the pin was, and is not routed again.
remove_dead_cells
write_db $stage_dir/1_insert.odb

# Reports
set moved 0
set removed 0
dict for {name record} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[$inst getLocation] ne [lindex $record 0]} {
    incr moved
  }
}
set added 0
set placed [open $stage_dir/new_cells.rpt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr added
    lassign [$inst getLocation] x y
    puts $placed [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $placed
set summary [open $stage_dir/summary.rpt w]
puts $summary "cells added $added, removed $removed, moved $moved"
puts $summary "new registers [llength $new_registers], [llength $scan_registers] of them on scan chain $best_chain"
puts $summary "nets unwired for routing $unwired"
close $summary
