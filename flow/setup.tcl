# Design setup

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# Read the kit and the macros
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Read the netlist
if {![info exists ::env(INPUT_DB)]} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# Read the constraints and wire values
read_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Time by the tables alone, as sign-off does
# A timing aim that adds its own share and crosstalk terms read the worst paths of
# release 1.0 up to 137 ps slower than sign-off, and repair spent cells on paths
# that met.
source $::env(PNR_HOOK_PLAIN)
