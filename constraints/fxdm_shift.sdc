# Khunjerab-FXDM scan shift mode

source /opt/signoff/sdc.tcl

# Scan clock
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 30 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# Mode
# Shift mode turns every clock mux to clk_scan and holds the dividers.
set_case_analysis 1 [get_ports scan_mode]
# The functional clocks are idle in shift mode, and the muxes block them anyway.
set_case_analysis 0 [get_ports {clk_core clk_mgmt}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
# Late side of the same macro derate.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Ports, at half the scan period
set scan_outside [at_mean_arrival clk_scan]
set inputs [get_ports {rst_* ig* eg_credit* reg_req reg_write reg_addr* reg_wdata* scan_en scan_in*}]
set_input_delay {*}$scan_outside -max 5000 $inputs
set_input_delay {*}$scan_outside -min 0 $inputs
set_output_delay {*}$scan_outside -max 5000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
