# Timing scenes of the change

# Extract the routed wires for every scene
proc extract_scenes {} {
  global platform_dir
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

# Load both modes at both corners
# A timing setup of its own, where it exists, replaces this one. It must define
# the same four scenes and may replace extract_scenes.
if {[file exists $flow_dir/eco1_timing.tcl]} {
  source $flow_dir/eco1_timing.tcl
} else {
  set fast_libs [string map {_SS_ _FF_} $::env(SLOW_LIBS)]
  foreach lib $fast_libs {
    read_liberty $lib
  }
  set_mode func
  read_sdc -mode func $::env(SDC_FUNC)
  read_sdc -mode shift $::env(SDC_SHIFT)
  define_scene ss -mode func -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
  define_scene ff -mode func -liberty [concat $fast_libs $::env(MACRO_LIBS)]
  define_scene shift_ss -mode shift -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
  define_scene shift_ff -mode shift -liberty [concat $fast_libs $::env(MACRO_LIBS)]
  source $::env(PNR_HOOK_PLAIN)
  set_propagated_clock [all_clocks]
}
extract_scenes
set scenes {ss ff shift_ss shift_ff}

proc write_slack {path} {
  global scenes
  set report [open $path w]
  foreach scene $scenes {
    puts $report [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $report
}
