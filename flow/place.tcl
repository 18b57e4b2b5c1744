# Placement

source [file join [file dirname [info script]] setup.tcl]
set stage_dir $::env(STAGE_DIR)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement
global_placement -timing_driven -density $place_density
write_db $stage_dir/3_1_global.odb

# Scan chains
source $flow_dir/scan_stitch.tcl
write_db $stage_dir/3_2_scan.odb

# Electrical and setup repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
write_db $stage_dir/3_3_repair.odb

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $stage_dir/3_place.odb
write_def $stage_dir/3_place.def
write_verilog $stage_dir/3_place.v

# Reports
estimate_parasitics -placement
source $flow_dir/report.tcl
