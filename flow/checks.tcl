# Flow checks on the placed design

source [file join [file dirname [info script]] setup.tcl]
set report [open $::env(STAGE_DIR)/checks.rpt w]
set failures 0

# Record one check
proc verdict {name problems} {
  global report failures
  if {[llength $problems] == 0} {
    puts $report "pass  $name"
  } else {
    incr failures
    puts $report "FAIL  $name: [llength $problems] problems"
    foreach problem [lrange $problems 0 19] {
      puts $report "      $problem"
    }
  }
}

# Check that every endpoint and input is constrained
with_output_to_variable setup_text {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks -multiple_clock}
verdict "constrained endpoints" [lsearch -all -inline -not [split [string trim $setup_text] \n] {}]

# Check the macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "$name has orientation [$inst getOrient]"
  }
  if {![$core contains [$box getBox]]} {
    lappend problems "$name lies outside the core"
  }
  foreach other $macros {
    if {[[$box getBox] overlaps [[$other getBBox] getBox]]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 22} {
  lappend problems "found [llength $macros] macros, expected 22"
}
verdict "legal macros" $problems

# Check that every supply pin is on its net
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
verdict "connected supplies" $problems

# Check the SLVT share of the standard cells
# Tap and fill cells carry no logic, so they are left out of both counts.
set cells 0
set fast 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr fast
  }
}
set share [expr {100.0 * $fast / $cells}]
puts $report [format "      SLVT cells %d of %d standard cells without taps and fill (%.1f%%), limit %.0f%%" \
  $fast $cells $share $slvt_limit]
verdict "SLVT share" [expr {$share > $slvt_limit ? [list "SLVT share $share% above $slvt_limit%"] : {}}]

# Check the grid
set problems {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "$net: $message"
  }
}
verdict "power grid" $problems

close $report
if {$failures > 0} {
  error "$failures flow checks failed"
}
