# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cluster grid and contents
# The pitch and the mix are derived in the floorplan guide. Every site lies
# within 45 um of a cluster, and a cluster holds a change of four register bits.
# The kit has no multiplexer cell, so an AO22 with a spare inverter on its
# select serves as one.
set spare_pitch 40.0
set spare_mix {
  inv   INVx2_ASAP7_75t_R   6
  buf   BUFx4_ASAP7_75t_R   2
  nand  NAND2x1_ASAP7_75t_R 3
  nor   NOR2x1_ASAP7_75t_R  2
  aoi21 AOI21x1_ASAP7_75t_R 2
  aoi22 AOI22x1_ASAP7_75t_R 2
  oai21 OAI21x1_ASAP7_75t_R 2
  oai22 OAI22x1_ASAP7_75t_R 2
  mux   AO22x1_ASAP7_75t_R  2
  flop  SDFHx1_ASAP7_75t_R  4
  tiehi TIEHIx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R

# Collect the free stretches of every row
# A row's occupied spans come from every placed cell. The macro pin channels
# are open to spares, so that a change at a macro's pins finds them close by.
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box dy] <= $row_height} {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    continue
  }
  foreach y [dict keys $row_spans] {
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Find the free site nearest to a point for a cell of a given width
proc nearest_free {px py width} {
  global row_spans occupied
  set best {}
  set best_cost inf
  set nearest_rows [lsort -integer -index 0 [lmap y [dict keys $row_spans] {list [expr {abs($y - $py)}] $y}]]
  foreach pair $nearest_rows {
    lassign $pair dy y
    if {$dy >= $best_cost} {
      break
    }
    set spans {}
    if {[dict exists $occupied $y]} {
      set spans [lsort -integer -index 0 [dict get $occupied $y]]
    }
    foreach row [dict get $row_spans $y] {
      lassign $row row_x1 row_x2 orient site
      set start $row_x1
      foreach span [concat $spans [list [list $row_x2 $row_x2]]] {
        lassign $span x1 x2
        if {$x2 <= $start} {
          continue
        }
        set end [expr {min($x1, $row_x2)}]
        set x [expr {max($start, min($px - $width / 2, $end - $width))}]
        set x [expr {$row_x1 + (($x - $row_x1 + $site - 1) / $site) * $site}]
        if {$x + $width > $end} {
          set x [expr {$x - $site}]
        }
        if {$x >= $start && $x + $width <= $end} {
          set cost [expr {abs($x + $width / 2 - $px) + $dy}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $x $y $orient]
          }
        }
        set start [expr {max($start, $x2)}]
        if {$start >= $row_x2} {
          break
        }
      }
    }
  }
  return $best
}

# Place one spare cell at the free site nearest to its cluster
proc place_spare {name master_name px py} {
  global block occupied
  set master [[ord::get_db] findMaster $master_name]
  set spot [nearest_free $px $py [$master getWidth]]
  if {$spot eq ""} {
    error "no free site for $name near ([expr {$px / 1000.0}], [expr {$py / 1000.0}]) um"
  }
  lassign $spot x y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend occupied $y [list $x [expr {$x + [$master getWidth]}]]
  return $inst
}

# Lay the cluster grid over the core
# The points sit at the middle of equal cells of the core. The tie cell of a
# cluster takes the free site nearest to its point, and the other cells gather
# around the tie. A point on a macro thus moves into the macro's pin channel or
# the nearest open row.
set core [$block getCoreArea]
set columns [expr {round([$core dx] / ($spare_pitch * $dbu))}]
set rows [expr {round([$core dy] / ($spare_pitch * $dbu))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
puts [format "spare grid: %d by %d clusters, pitch %.2f um by %.2f um" $columns $rows \
  [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]

# Find the leaves of the ungated core clock tree
# A spare flop needs a clock, or the timer reports it as an unclocked register.
# Each one hangs on the nearest leaf net below the core clock root that passes no
# clock gate, so a change can move it to another branch of the same domain.
set core_root [[[$block findInst u_clkgen.u_core_mux.u_mux] findITerm Y] getNet]
set core_leaves {}
set pending [list $core_root]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set sinks 0
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [$inst getLocation] sx sy
      set x [expr {$x + $sx}]
      set y [expr {$y + $sy}]
      incr sinks
    }
  }
  if {$sinks > 0 && $net ne $core_root} {
    lappend core_leaves [list $net [expr {$x / $sinks}] [expr {$y / $sinks}]]
  }
}
if {[llength $core_leaves] == 0} {
  error "spare cells: no leaf of the core clock tree found"
}
puts "spare cells: [llength $core_leaves] leaves of the ungated core clock tree"

proc nearest_core_leaf {px py} {
  global core_leaves
  set best {}
  set best_distance inf
  foreach leaf $core_leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

# Create the clusters
# Every input is tied low, so that each spare holds a constant output and
# draws no crossover current. The flops' clock pins go to the nearest core
# clock leaf instead.
set spare_clock_nets {}
set spare_gates {}
set spare_flops {}
set spare_ties {}
set spare_nets {}
set cluster 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set px [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set py [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    set tie [place_spare spare_${cluster}_tielo_0 $spare_tie $px $py]
    lassign [$tie getLocation] px py
    set tie_net [odb::dbNet_create $block spare_${cluster}_low]
    $tie_net setSigType SIGNAL
    lappend spare_nets $tie_net
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend spare_ties $tie
    foreach {kind master count} $spare_mix {
      for {set index 0} {$index < $count} {incr index} {
        set inst [place_spare spare_${cluster}_${kind}_${index} $master $px $py]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        if {$kind eq "flop"} {
          lassign [$inst getLocation] fx fy
          set clock_net [nearest_core_leaf $fx $fy]
          [$inst findITerm CLK] disconnect
          [$inst findITerm CLK] connect $clock_net
          lappend spare_clock_nets [$clock_net getName]
        }
        if {$kind eq "flop"} {
          lappend spare_flops $inst
        } elseif {[string match tie* $kind]} {
          lappend spare_ties $inst
        } else {
          lappend spare_gates $inst
        }
      }
    }
    incr cluster
  }
}
global_connect

# Keep repair away from the spares
# The flops stay free, because a dont_touch flop stops the clock tree builder
# if a later stage runs it.
foreach object [concat $spare_gates $spare_ties $spare_nets] {
  $object setDoNotTouch 1
}
set spare_clock_nets [lsort -unique $spare_clock_nets]
puts [format "spare cells: %d clusters, %d gates, %d flops on %d core clock leaves, %d ties" $cluster \
  [llength $spare_gates] [llength $spare_flops] [llength $spare_clock_nets] [llength $spare_ties]]
