# Flow settings by stage

# Kit
set platform_dir $::env(PLATFORM_DIR)
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
# Scan twins come in after synthesis, and the full adder's ripple carry is slow at
# the slow corner, so neither is mapped.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* FAx1*}
set signal_layers M2-M7
set clock_layers M4-M7
set slvt_limit 35

# Floorplan
# The core sizes are derived in the floorplan guide: a 2:1 rectangle holding the
# synthesis, its scan flops and the 22 macros at 52% utilization. Both are
# multiples of 2.16 um, the common pitch of rows and M4 tracks, so that macros flush
# with either edge keep their pins on track.
set core_width 360.72
set core_height 179.28
set core_margin 2.16
set target_utilization 0.52

# Regions
# The macro regions follow from the macros and their channels. What is left of the
# width is shared by the west band, the control column and the egress column.
set deskew_macro fakeram7_64x256
set deskew_channel 6.0
set cbuf_macro fakeram7_256x34
set cbuf_channel 4.8
set column_shares {west 36 control 24 egress 28}
set macro_halo 1.08
set cbuf_bank_pattern {bank\D*(\d+)}
set cbuf_low_pattern {\.u_low\.}
set cbuf_high_pattern {\.u_high\.}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set rail_pitch 0.54
set strap_pitch 5.4
set top_strap_pitch 21.6
set top_strap_width 1.6
# M7 pairs join the M6 straps to M8 over the logic and the macros alike, so that no
# via stack passes M6. Their 0.544 um is the widest M7 width in the kit's table below
# the 0.64 um limit. M7 is also the top signal layer, so the pairs stand 21.6 um
# apart: at 10.8 um the egress ports' paths missed setup by 13.9 ps after routed
# repair, with a static drop of 0.9% that leaves room for half the straps.
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch 21.6
set m7_offset 2.7
set m8_width 1.2
set m8_spacing 1.0
set m8_pitch 10.8
set m8_offset 7.705

# Scan
set scan_chains 16
# Chains are numbered by clock branch in this order, so the management branch,
# which takes one chain, always ends on scan_out[15].
set scan_branch_order {*u_core_mux* *u_half_mux* *u_qtr_mux* *u_mgmt_mux*}
set scan_exclude {*.g_plain.u_first *.g_plain.u_second}

# Placement
set place_density 0.62
# Repair before routing aims 20 ps past zero, since routing took up to 20 ps from
# the egress ports' paths and routed repair recovers only a few.
set setup_margin 20
