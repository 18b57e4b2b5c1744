# Detailed route of the change

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set stage_dir $::env(STAGE_DIR)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route the nets that the change opened
detailed_route -output_drc $stage_dir/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt
write_db $stage_dir/2_route.odb
write_def $stage_dir/2_route.def

# Reports
source $flow_dir/eco1_scenes.tcl
write_slack $stage_dir/summary.rpt
report_checks -path_delay max -group_path_count 20 -format end > $stage_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $stage_dir/hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
