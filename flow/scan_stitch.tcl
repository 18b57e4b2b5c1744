# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the cell or port that heads the clock branch of a clock pin. Buffers,
# inverters and clock gates are passed; the scan clock mux or a port ends the walk.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
}

# Rank a branch by the order of the scan clock muxes in the settings
proc branch_rank {branch} {
  global scan_branch_order
  set rank 0
  foreach pattern $scan_branch_order {
    if {[string match $pattern $branch]} {
      return $rank
    }
    incr rank
  }
  return $rank
}

# Return the net on a pin, and make one if the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# Group the scan flops by clock branch
set branches [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend branches [clock_branch [$inst findITerm CLK]] $inst
}
set ordered_branches [dict create]
foreach branch [lsort -command {apply {{a b} {expr {[branch_rank $a] - [branch_rank $b]}}}} [dict keys $branches]] {
  dict set ordered_branches $branch [dict get $branches $branch]
}
set branches $ordered_branches
set total 0
dict for {branch flops} $branches {
  incr total [llength $flops]
  puts "scan branch $branch: [llength $flops] flops"
}

# Share the chains among the branches
# Every chain stays on one clock branch, so no chain needs a lockup latch. Each
# branch starts with one chain, and each further chain goes to the branch whose
# chains are longest, which keeps the longest chain short.
set shares [dict create]
dict for {branch flops} $branches {
  dict set shares $branch 1
}
if {[dict size $branches] > $scan_chains} {
  error "scan chains: [dict size $branches] clock branches for $scan_chains chains"
}
for {set given [dict size $branches]} {$given < $scan_chains} {incr given} {
  set longest ""
  set longest_length 0
  dict for {branch flops} $branches {
    set length [expr {double([llength $flops]) / [dict get $shares $branch]}]
    if {$length > $longest_length} {
      set longest $branch
      set longest_length $length
    }
  }
  dict incr shares $longest
}

# Order the flops of each chain by location
# A branch is cut into vertical strips of equal count, one strip a chain. Inside a
# strip the chain snakes through 5 um bands, so each scan wire stays short.
set chains {}
set band [expr {5.0 * $dbu}]
dict for {branch flops} $branches {
  set count [dict get $shares $branch]
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]}]]
  set size [expr {int(ceil(double([llength $by_x]) / $count))}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $by_x [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set keyed {}
    foreach member $members {
      lassign $member inst x y
      set row [expr {int($y / $band)}]
      lappend keyed [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    set ordered [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]
    # Falling-edge flops go first, so that each shift moves data by one stage
    set falling {}
    set rising {}
    foreach entry $ordered {
      set inst [lindex $entry 0]
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    set flops [concat $falling $rising]

    # End the chain at the south edge, where the scan outputs are, since the
    # functional constraints time the last flop to its port
    if {[lindex [[lindex $flops 0] getLocation] 1] < [lindex [[lindex $flops end] getLocation] 1] && [llength $falling] == 0} {
      set flops [lreverse $flops]
    }
    lappend chains [list $branch $flops]
  }
}

# Connect the chains
set report [open $stage_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain branch flops
  set port [$block findBTerm "scan_in\[$index\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
  }

  # Move the scan output from its tie-off to the chain end
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver ""
  foreach term [$out_net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  set tie ""
  if {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne ""} {
      set tie $out_net
      $driver disconnect
    }
    [$block findBTerm "scan_out\[$index\]"] connect $previous
  }

  # Remove tie cells that drive nothing now
  if {$tie ne ""} {
    set loads 0
    set tie_cell ""
    foreach term [$tie getITerms] {
      if {[$term isOutputSignal]} {
        set tie_cell [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tie getBTerms]] == 0} {
      if {$tie_cell ne ""} {
        odb::dbInst_destroy $tie_cell
      }
      odb::dbNet_destroy $tie
    }
  }

  puts $report "chain $index branch $branch length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
  puts "scan chain $index: [llength $flops] flops on $branch"
  incr index
}
close $report
