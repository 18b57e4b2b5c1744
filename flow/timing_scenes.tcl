# Timing scenes as sign-off reads them

set stage_dir $::env(STAGE_DIR)
set extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]

# Check the variables that the make rules export
foreach {name meaning} {
  EXTRACT_RUN "the command that runs sign-off's extractor on a script"
  PNR_HOOK_INPUTS "the router's hook for gate inputs on one net"
  LEF_FILES "the technology, cell and macro LEF files"
} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set: it must give $meaning"
  }
}

# Extract the routed wires as sign-off does
# The router's own extraction reads about 15% more capacitance than sign-off on
# short nets and up to 8% less on some clock trunks, which hides about 3 ps of
# hold at FF. The wires are therefore extracted by sign-off's extractor from a
# DEF of the database. The first call after this file is sourced returns at once,
# since the file has just read them.
proc extract_scenes {} {
  global stage_dir extract_script parasitics_current
  if {$parasitics_current} {
    set parasitics_current 0
    return
  }
  set def $stage_dir/timing.def
  set spef $stage_dir/timing.spef
  file delete $spef
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec {*}$::env(EXTRACT_RUN) $extract_script >& $stage_dir/extract.log
  file delete $def
  read_spef $spef
}

# Read the fast corner
set fast_libs [string map {_SS_ _FF_} $::env(SLOW_LIBS)]
foreach lib $fast_libs {
  read_liberty $lib
}
source $::env(PNR_HOOK_INPUTS)

# Define the fast scenes
set_mode func
define_scene ff -mode func -liberty [concat $fast_libs $::env(MACRO_LIBS)]
set_mode shift
define_scene shift_ff -mode shift -liberty [concat $fast_libs $::env(MACRO_LIBS)]

# Constrain the fast scenes on their extracted wires
# Each port delay counts from the register nearest the mean clock arrival, which
# the constraints pick as they are read, over the scenes then defined. Sign-off
# picks it at one corner with the parasitics already read, so the parasitics come
# first here. They are read again after the constraints, whose output loads a
# reduced net would otherwise miss.
set ::clock_tree_built 1
set parasitics_current 0
extract_scenes
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
set_mode func
set_propagated_clock [all_clocks]

# Add the slow scenes
# They share the constraints of the fast ones, so their port delays count from
# the registers picked at FF.
define_scene ss -mode func -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
define_scene shift_ss -mode shift -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)]
read_spef $stage_dir/timing.spef
set parasitics_current 1

# Time by the tables alone
source $::env(PNR_HOOK_PLAIN)
