# Synthesis script

set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Read the slow corner, cells first and macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# Keep registers by name and polarity
# Registers that hold a constant or equal another from reset on must stay, or the
# register-by-register comparison with the source cannot pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leave room for the derates and the wires of the placed design
set_layout_estimate -figures {derate 0.1}

# Group cells into their units for the per-unit counts
set_keep_hierarchy -all -across

# Read the source and the functional constraints
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FUNC)

# Build the netlist
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist -flat -paths $out/$top.v
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate -path_count 20 > $out/estimate.rpt
report_checks -path_count 20 > $out/timing.rpt
report_results > $out/results.rpt
