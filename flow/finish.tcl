# Fill and hand-off views

# Draw the routed layout
# This part runs in the open viewer, which reads the final DEF, and ends there.
if {[info exists ::env(IMAGE)]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(INPUT_DEF)
  save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
  exit
}

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set stage_dir $::env(STAGE_DIR)
set_propagated_clock [all_clocks]

# Time by the tables alone, as sign-off and the chip top do
source $::env(PNR_HOOK_PLAIN)

# Write the timing view of one corner
# Each corner gets a session of its own, with only its libraries loaded, so that
# no arc of the view takes another corner's delay. The constraints are read
# again without the port driving cells, because the chip top times its own
# drivers into the block.
if {[info exists ::env(VIEW_CORNER)]} {
  set source [open $::env(SDC_FUNC)]
  set view_sdc $stage_dir/view_$::env(VIEW_CORNER).sdc
  set copy [open $view_sdc w]
  foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
  set_mode view
  read_sdc -mode view $view_sdc
  set_propagated_clock [all_clocks]
  read_spef $stage_dir/$::env(DESIGN).spef
  write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN) \
    $stage_dir/$::env(DESIGN)_$::env(VIEW_CORNER).lib
  exit
}

# Fill the rows
# Each threshold needs fill of its own implant next to its cells.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# Check the wiring
set drc_report $stage_dir/drc.rpt
detailed_route -check_only -output_drc $drc_report
check_antennas -report_file $stage_dir/antenna.rpt

# Save the layout
write_db $stage_dir/6_final.odb
write_def $stage_dir/$::env(DESIGN)_final.def
write_verilog -remove_cells [concat $fillers $tap_master] $stage_dir/$::env(DESIGN).v
write_verilog -include_pwr_gnd -remove_cells $fillers $stage_dir/$::env(DESIGN)_power.v

# Extract and write the parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$::env(DESIGN).spef

# Write the abstract
write_abstract_lef -bloat_occupied_layers $stage_dir/$::env(DESIGN).lef

# Reports
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set summary [open $stage_dir/summary.rpt w]
puts $summary [format "ss setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $summary
report_checks -path_delay max -group_path_count 20 -format end > $stage_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $stage_dir/hold_ends.rpt
