# Flat timing at the block's ports

# Read the hand-off netlist, constraints and parasitics at one corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Return the clock port on a path, other than the given port
proc clock_port {pins {other ""}} {
  foreach pin $pins {
    if {$pin ne "NULL" && [sta::Pin_is_top_level_port $pin] && [get_full_name $pin] ne $other} {
      return [get_full_name $pin]
    }
  }
  return ""
}

# Ports and periods of the clocks defined at ports
set periods {}
set clock_ports {}
foreach clock [all_clocks] {
  if {![$clock is_generated] && ![$clock is_virtual]} {
    foreach source [$clock sources] {
      dict set periods [get_full_name $source] [$clock period]
      dict set clock_ports [get_name $clock] [get_full_name $source]
    }
  }
}

# Return the port of the clock that a port delay counts from
proc budget_port {clock} {
  if {[dict exists $::clock_ports [get_name $clock]]} {
    return [dict get $::clock_ports [get_name $clock]]
  }
  return "-"
}

set dump [open $::env(VIEW_DUMP).part w]
puts $dump "# kind\tport\tedge\tclock_port\tbudget_port\tclock_slew\tdata_slew_or_load\tvalue\tregister"
set ports [open $::env(VIEW_PORTS)]
foreach line [split [read $ports] "\n"] {
  if {[llength $line] != 2} continue
  lassign $line direction name
  set port [get_ports $name]

  # Setup and hold of an input: data from the port to the register, plus the check,
  # less the capture clock's arrival. Recovery and removal at reset pins count as
  # setup and hold, as the timing view writes them. A setup check on a divided
  # clock counts from the next edge of the clock at the port, which is the edge
  # that the chip top checks a view's arc against.
  if {$direction eq "input"} {
    foreach edge {rise fall} {
      foreach delay {max min} {
        set kind [expr {$delay eq "max" ? "setup" : "hold"}]
        set roles [expr {$delay eq "max" ? {setup recovery} : {hold removal}}]
        set data_slew [get_property $port slew_${delay}_$edge]
        foreach clock [all_clocks] {
          set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay \
                      -group_path_count 1 -endpoint_path_count 1]
          foreach end $ends {
            if {[$end check_role] ni $roles} continue
            set start [lindex [get_property $end points] 0]
            set data [expr {[$end data_arrival_time] - [sta::time_ui_sta [get_property $start arrival]]}]
            set source [clock_port [sta::Path_pins [$end target_clk_path]]]
            if {$kind eq "setup"} {
              set value [expr {$data + [$end margin] - ([$end target_clk_arrival] - [dict get $periods $source])}]
            } else {
              set value [expr {[$end target_clk_arrival] + [$end margin] - $data}]
            }
            set clock_side [expr {$kind eq "setup" ? "min" : "max"}]
            set clock_slew [get_property [get_ports $source] slew_${clock_side}_rise]
            puts $dump [join [list $kind $name $edge $source [budget_port [$end source_clk]] \
                                [format %.3f $clock_slew] [format %.3f $data_slew] [ps $value] \
                                [get_full_name [get_property $end endpoint]]] "\t"]
          }
        }
      }
    }
    continue
  }

  # Clock to output: arrival at the port from the launching clock's edge
  set load [format %.3f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
  foreach edge {rise fall} {
    foreach delay {max min} {
      foreach clock [all_clocks] {
        set ends [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay \
                    -group_path_count 1 -endpoint_path_count 1]
        foreach end $ends {
          if {[$end check_role] ni {"output setup" "output hold"}} continue
          set launch [lindex [[$end source_clk] waveform] 0]
          set value [expr {[$end data_arrival_time] - $launch}]
          set source [clock_port [sta::Path_pins [$end path]] $name]
          set clock_slew [get_property [get_ports $source] slew_${delay}_rise]
          puts $dump [join [list clock_to_output_$delay $name $edge $source [budget_port [$end target_clk]] \
                              [format %.3f $clock_slew] $load [ps $value] \
                              [get_full_name [get_property $end startpoint]]] "\t"]
        }
      }
    }
  }
}
close $ports
close $dump
file rename -force $::env(VIEW_DUMP).part $::env(VIEW_DUMP)
puts "flat timing: $::env(VIEW_DUMP)"
