# Hand-off constraints of one mode and corner

# Read the final database at one corner
set database $::env(INPUT_DB)
read_db $database
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(PNR_HOOK_PLAIN)]} {
  source $::env(PNR_HOOK_PLAIN)
}
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)

namespace eval handoff {
  variable references {}
  variable outside {}
  variable local_procs {}
  variable items {}
  variable pending {}
}

# Record the register that each port budget counts from
proc handoff::wrap_helper {} {
  if {[info commands ::handoff::helper_at_mean_arrival] ne ""} {
    rename ::handoff::helper_at_mean_arrival {}
  }
  rename ::at_mean_arrival ::handoff::helper_at_mean_arrival
  proc ::at_mean_arrival {clock} {
    set words [::handoff::helper_at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "at_mean_arrival gave no reference register for $clock: is the clock tree in the database?"
    }
    dict set ::handoff::references $clock [get_full_name [lindex $words $at+1]]
    return $words
  }
}

# Return the rise arrival of a clock at a pin, early and late
proc handoff::arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no rise arrival of $clock at $pin in: $text"
  }
  return [list $early $late]
}

# Replace calls of the file's own procs by the pins or cells they return
proc handoff::resolve_calls {command} {
  variable local_procs
  foreach name $local_procs {
    while {[regexp -indices "\\\[${name}(\\s+\[^\]\]*)?\\\]" $command span]} {
      set call [string range $command [lindex $span 0]+1 [lindex $span 1]-1]
      set objects [uplevel #0 $call]
      set names [lmap object $objects { get_full_name $object }]
      set kind get_cells
      if {[llength [get_pins -quiet [lindex $names 0]]] > 0} {
        set kind get_pins
      }
      set command [string replace $command {*}$span "\[$kind [list $names]\]"]
    }
  }
  return $command
}

# Evaluate the project constraints command by command
set sdc_file $::env(HANDOFF_SDC)
set source [open $sdc_file]
set command ""
foreach line [split [read $source] "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set text [string trimright $command "\n"]
  set command ""
  set trimmed [string trim $text]

  # Comments and blank lines wait for the command that they stand above
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
    lappend handoff::pending [list text $text]
    continue
  }

  # The sign-off helper is left out of the hand-off file
  if {[regexp {^source\s} $trimmed]} {
    uplevel #0 $text
    handoff::wrap_helper
    set handoff::items [concat $handoff::items $handoff::pending]
    set handoff::pending {}
    continue
  }

  # The file's own procs are resolved, so they and their comments are left out
  if {[regexp {^proc\s+(\S+)} $trimmed -> name]} {
    uplevel #0 $text
    lappend handoff::local_procs $name
    set handoff::pending {}
    continue
  }

  # A reference register stands in a comment until its arrival is known
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]$} $trimmed -> variable clock]} {
    uplevel #0 $text
    dict set handoff::outside $variable $clock
    set handoff::items [concat $handoff::items $handoff::pending]
    lappend handoff::items [list reference $clock]
    set handoff::pending {}
    continue
  }

  uplevel #0 $text
  set resolved [handoff::resolve_calls $text]
  set handoff::items [concat $handoff::items $handoff::pending]
  set handoff::pending {}
  if {[regexp {\{\*\}\$(\w+)} $resolved -> variable] && [dict exists $handoff::outside $variable]} {
    lappend handoff::items [list delay $resolved $variable]
  } elseif {[regexp {at_mean_arrival|-reference_pin|\$\w+_outside} $resolved]} {
    error "$sdc_file: cannot resolve '$trimmed'"
  } else {
    lappend handoff::items [list text $resolved]
  }
}
close $source
set handoff::items [concat $handoff::items $handoff::pending]

# Time the clocks again with the loads of the constraints in place
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Give a port delay a number that counts from the clock at its port
# An input's latest data count from the register's latest clock and its earliest
# from the earliest; an output's are due against the register's earliest clock for
# setup and its latest for hold. These are the arrivals that the timer takes for a
# reference pin, less the reconvergence credit on outputs, which no number can carry.
proc handoff::resolve_delay {command variable} {
  variable outside
  variable references
  set clock [dict get $outside $variable]
  lassign [arrival $clock [dict get $references $clock]] early late
  set words [regsub "\\{\\*\\}\\\$$variable" $command "-clock $clock"]
  if {![regexp {^\s*(set_input_delay|set_output_delay)\s} $words -> kind]} {
    error "cannot resolve '$command': only port delays count from a reference register"
  }
  if {![regexp {\s-(max|min)\s+(-?[0-9.]+)\s} $words -> side value]} {
    error "cannot resolve '$command': it needs -max or -min and a number"
  }
  set input [expr {$kind eq "set_input_delay"}]
  set arrival [expr {($side eq "max") == $input ? $late : $early}]
  set delay [expr {$input ? $value + $arrival : $value - $arrival}]
  regsub {\s-(max|min)\s+-?[0-9.]+\s} $words [format " -%s %.1f " $side $delay] words
  return $words
}

# Write the hand-off file
set out_file $::env(HANDOFF_OUT)
set hash [lindex [exec sha256sum $database] 0]
set out [open $out_file.part w]
set corner $::env(HANDOFF_CORNER)
set title [lindex [lsearch -inline -index 0 $handoff::items text] 1]
puts $out "$title, hand-off constraints at the $corner corner"
puts $out "# Generated by scripts/handoff_sdc.tcl from $sdc_file and the final database"
puts $out "# $database"
puts $out "# (sha256 $hash)"
puts $out "# with its parasitics $::env(HANDOFF_SPEF)."
puts $out "# Port delays are numbers in ps from the clock edge at its port, for this corner only."
puts $out "# Edit the project constraints and generate this file again rather than edit it."
set first 1
set blank 0
foreach item $handoff::items {
  switch [lindex $item 0] {
    reference {
      set clock [lindex $item 1]
      set pin [dict get $handoff::references $clock]
      lassign [handoff::arrival $clock $pin] early late
      puts $out [format "# Budgets count from %s at %s, %.1f ps early and %.1f ps late." $clock $pin $early $late]
    }
    delay {
      puts $out [handoff::resolve_delay [lindex $item 1] [lindex $item 2]]
    }
    text {
      set text [lindex $item 1]
      if {$first} {
        set first 0
        continue
      }
      if {[string trim $text] eq ""} {
        if {$blank} continue
        set blank 1
      } else {
        set blank 0
      }
      puts $out $text
    }
  }
  if {[lindex $item 0] ne "text"} {
    set blank 0
  }
}
if {!$blank} {
  puts $out ""
}
puts $out "# Clocks"
puts $out "# The block's clock trees are built, so every clock is propagated."
puts $out "set_propagated_clock \[all_clocks\]"
close $out
file rename -force $out_file.part $out_file
puts "hand-off constraints: $out_file"
