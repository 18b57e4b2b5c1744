# Floorplan

source [file join [file dirname [info script]] setup.tcl]
set stage_dir $::env(STAGE_DIR)

# Outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros
source $flow_dir/macros.tcl

# Scan flops
source $flow_dir/scan_swap.tcl

# Rows and taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
source $flow_dir/pins.tcl

# Save before the grid
write_db $stage_dir/2_1_macros.odb

# Power grid
source $flow_dir/pdn.tcl

# Report the starting utilization
report_design_area

# Save
write_db $stage_dir/2_floorplan.odb
write_def $stage_dir/2_floorplan.def
