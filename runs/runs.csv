run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,utilization_pct,record
first_synthesis,synthesis,,,,,,109937,14942,,01_first_synthesis.rst
grid_vss,floorplan,,,,,,,,,02_grid_vss.rst
place_scan_port,placement,-865.0,-4514.3,,,,131045,17532,53.7,03_place_scan_port.rst
place_adders,placement,-218.7,-5508.7,,,,130971,17478,53.6,04_place_adders.rst
place_chain_end,placement,-76.8,-1710.3,,,,132442,17676,53.9,05_place_repair.rst
place_repair,placement,34.7,0.0,,,,132790,17720,54.0,05_place_repair.rst
ci_clean_checkout,placement,31.9,0.0,,,,133728,17768,54.1,06_ci_flow.rst
clock_tree_first,clock tree,-91.8,-3719.2,1.0,,,,,,07_clock_tree.rst
route_first,detailed route,-67.1,-1282.1,-1.3,0,0,,,,08_routing.rst
eco_first,routed repair,-35.4,-591.9,2.1,0,0,,,,08_routing.rst
clock_tree,clock tree,-75.5,-2995.8,3.1,,,149347,19161,56.4,07_clock_tree.rst
route,detailed route,-27.1,-158.1,2.9,0,0,151732,19389,56.7,08_routing.rst
eco,routed repair,-30.2,-195.3,4.7,0,0,152231,19436,56.8,08_routing.rst
route_check,sign-off,59.9,0.0,10.9,0,0,,19103,,09_route_check.rst
last_route,detailed route,-18.1,-627.7,4.6,0,0,,,,09_route_check.rst
last_eco,routed repair,-9.1,-62.5,2.0,0,0,,,,09_route_check.rst
clock_root,clock tree,-43.0,-1768.3,1.4,,,153518,19664,57.2,11_clock_trunk.rst
clock_root_route,detailed route,-23.2,-199.6,5.4,0,0,156597,19965,57.7,11_clock_trunk.rst
clock_root_eco,routed repair,-2.5,-2.5,4.8,0,0,156618,19967,57.7,11_clock_trunk.rst
clock_root_signoff,sign-off,67.3,0.0,9.1,,,,,,11_clock_trunk.rst
grid_m8,routed repair,-7.7,-44.9,0.3,0,0,,,,12_power_grid.rst
signoff_final,sign-off,60.6,0.0,8.7,,443,,19672,,13_signoff_final.rst
grid_m7,routed repair,-7.1,-17.3,4.0,0,0,,,,15_power_grid_m6.rst
grid_m7_signoff,sign-off,66.6,0.0,9.3,,0,,,,15_power_grid_m6.rst
cbufP,routed repair,1.2,0.0,4.2,,,132543,17666,53.3,14_client_buffer_pool.rst
final1,routed repair,-13.9,-196.1,0.0,,,,,53.1,16_egress_credit.rst
final2,routed repair,-18.7,-203.3,0.2,,,,,,16_egress_credit.rst
final3_signoff,sign-off,120.7,0.0,9.1,,0,130172,17510,53.0,17_signoff_release.rst
baseline_1_0_power,sign-off,,,,,,130172,17510,,18_power_baseline.rst
flow_timing_correlation,routed repair,123.9,0.0,28.0,,,,,,19_timing_correlation.rst
a1_gate_per_entry,synthesis,,,,,,103509,15664,,20_clock_gating_synthesis.rst
r11_shared_gates,synthesis,,,,,,120025,16606,,20_clock_gating_synthesis.rst
trial1_gates_as_sinks,clock tree,40.9,0.0,5.9,,,123415,18302,49.9,21_gated_clock_tree.rst
r11_gates_lifted,clock tree,7.1,0.0,-141.4,,,,,,21_gated_clock_tree.rst
r11_routed,routed repair,38.7,0.0,0.6,,0,,,,21_gated_clock_tree.rst
r12_tree_variance,clock tree,37.4,0.0,5.2,,,,,,21_gated_clock_tree.rst
r13_release_candidate,routed repair,55.2,0.0,0.4,89,0,139641,,52.6,21_gated_clock_tree.rst
rel11_signoff_rtl_error,sign-off,,,,,,120025,,,22_signoff_rel11.rst
rel12_signoff,sign-off,56.8,0.0,-2.0,57,0,120489,16640,52.6,23_signoff_rel12.rst
r14_routed_repair_fix,sign-off partial,56.8,0.0,1.8,57,0,120489,16640,52.6,23_signoff_rel12.rst
rel13_signoff,sign-off,56.8,0.0,1.8,57,0,120489,16640,52.6,24_signoff_rel13.rst
rel13_release_bars,sign-off release,56.8,0.0,1.8,57,0,120489,16640,52.6,24_signoff_rel13.rst
rel13_hold_correlation,timing analysis,56.8,0.0,1.8,,,120489,16640,52.6,25_hold_correlation.rst
eco1_mk3_high_water_only,change repaired,10.6,0.0,5.1,,0,121347,,,26_eco1_change.rst
eco1_mk4_with_port_fix,change repaired,16.1,0.0,5.2,,0,121859,,,26_eco1_change.rst
eco1a_leaves_shared,change final,21.8,0.0,6.2,,0,121859,,,26_eco1_change.rst
eco1_twin_gates,change final,12.5,0.0,6.2,,0,121859,,,26_eco1_change.rst
eco1_signoff,sign-off,12.4,0.0,6.0,,0,121859,20358,55.7,27_signoff_eco1.rst
eco1_equiv_pending,sign-off partial,,,,,,121859,,,27_signoff_eco1.rst
eco1_cone_proof,own proof,,,,,,121859,,,28_cone_proof.rst
calendar_order_probe,simulation,,,,,,,,,29_calendar_order.rst
make_signoff_clean,sign-off,12.4,0.0,6.0,,0,121859,20358,55.7,30_make_signoff_clean.rst
functional_patch,ECO repair,20.2,0.0,6.1,,,,,,31_functional_patch.rst
eco1f_signoff,sign-off,20.2,0.0,6.0,,0,121859,20355,,32_signoff_eco1f.rst
release_eco1f,release bars,20.2,0.0,6.0,,0,121859,20355,,33_release_eco1f.rst
calendar_switch,simulation,,,,,,123078,,,34_calendar_switch.rst
layout_r13,routed repair,72.7,0.0,6.0,,0,123078,,53.9,35_layout_r13.rst
signoff_r13,sign-off,72.7,0.0,5.8,,0,123078,20622,,36_signoff_r13.rst
calendar_copy,simulation,,,,,,123634,,,37_calendar_copy.rst
layout_r14,routed repair,84.9,0.0,6.2,,0,123634,,54.1,38_layout_r14.rst
signoff_r14,sign-off,84.9,0.0,6.3,,0,123634,20533,,39_signoff_r14.rst
