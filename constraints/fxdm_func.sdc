# Khunjerab-FXDM functional mode

source /opt/signoff/sdc.tcl

# Return the output pin of one divider output buffer. Synthesis sees the
# hierarchy and the layout a flat netlist, so both spellings are searched, and
# anything but exactly one pin stops the run rather than move the clock.
proc divider_output {name} {
  set pins {}
  foreach pattern [list u_clkgen/u_${name}_buffer/u_buffer/* u_clkgen.u_${name}_buffer.u_buffer/*] {
    foreach pin [get_pins -quiet $pattern] {
      if {[get_property $pin direction] eq "output"} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] != 1} {
    error "expected one output pin on the $name divider buffer, found [llength $pins]"
  }
  return $pins
}

# Core clock
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Divided clocks
# The generated clocks sit on the divider output buffers inside u_clkgen, behind
# the divider registers, as the tree builder cannot start from a register output.
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 [divider_output half]
# Quarter-rate clock, on the second divider output buffer for the same reason.
create_generated_clock -name clk_qtr -source [get_ports clk_core] -divide_by 4 [divider_output qtr]
set_clock_uncertainty -setup 30 [get_clocks {clk_half clk_qtr}]
set_clock_uncertainty -hold 10 [get_clocks {clk_half clk_qtr}]

# Management clock
create_clock -name clk_mgmt -period 5000 [get_ports clk_mgmt]
set_clock_uncertainty -setup 150 [get_clocks clk_mgmt]
set_clock_uncertainty -hold 10 [get_clocks clk_mgmt]

# Mode
# Functional mode holds the scan muxes on the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode holds the scan flops on their data inputs.
set_case_analysis 0 [get_ports scan_en]
# The scan clock is idle in functional mode, and the muxes block it anyway.
set_case_analysis 0 [get_ports clk_scan]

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

# Ingress ports
set core_outside [at_mean_arrival clk_core]
set ingress [get_ports {ig0_* ig1_*}]
set_input_delay {*}$core_outside -max 425 $ingress
set_input_delay {*}$core_outside -min 0 $ingress

# Egress ports
set_input_delay {*}$core_outside -max 425 [get_ports eg_credit*]
set_input_delay {*}$core_outside -min 0 [get_ports eg_credit*]
set egress [get_ports {eg_data* eg_client* eg_valid* eg_ready}]
set_output_delay {*}$core_outside -max 375 $egress
set_output_delay {*}$core_outside -min 0 $egress

# Register port
set mgmt_outside [at_mean_arrival clk_mgmt]
set_input_delay {*}$mgmt_outside -max 2500 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$mgmt_outside -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$mgmt_outside -max 2500 [get_ports {reg_ack reg_rdata* reg_irq}]
set_output_delay {*}$mgmt_outside -min 0 [get_ports {reg_ack reg_rdata* reg_irq}]

# Resets, at half the period of their clock
set_input_delay {*}$core_outside -max 470.5 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
set_input_delay {*}$mgmt_outside -max 2500 [get_ports rst_mgmt_n]
set_input_delay {*}$mgmt_outside -min 0 [get_ports rst_mgmt_n]

# Scan ports, at half the period of the clock of their chain. Chains 0 to 14 run
# on the core, half-rate and quarter-rate branches, chain 15 on the management branch.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_outside -max 470.5 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 470.5 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$mgmt_outside -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$mgmt_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$mgmt_outside -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$mgmt_outside -min 0 [get_ports {scan_out[15]}]

# Register port crossings
# The management side holds address, data and write stable from the request until
# the acknowledge, and the quarter-rate side reads them only after its two-flop
# synchronizer has seen the request, so the held words need only arrive within one
# quarter-rate period. Hold is meaningless across the asynchronous boundary.
set_max_delay -ignore_clock_latency -from [get_clocks clk_mgmt] -to [get_clocks clk_qtr] 3764
# Asynchronous crossing from clk_mgmt, so no hold check.
set_false_path -hold -from [get_clocks clk_mgmt] -to [get_clocks clk_qtr]
# The quarter-rate side holds the read data and raises the acknowledge and interrupt
# levels, which two-flop synchronizers take into clk_mgmt. The read data are taken
# only after the synchronized acknowledge, so one quarter-rate period bounds them.
set_max_delay -ignore_clock_latency -from [get_clocks clk_qtr] -to [get_clocks clk_mgmt] 3764
# Asynchronous crossing into clk_mgmt, so no hold check.
set_false_path -hold -from [get_clocks clk_qtr] -to [get_clocks clk_mgmt]
# The core reset level and the reset pin reach the management-side synchronizer
# that tells the register port the core is in reset. Its release is seen two
# clk_mgmt periods later at the earliest, long after the core side has left
# reset, so one quarter-rate period bounds them, as for the register port. A
# bound of one core period left no room for the delay that the removal check of
# the same pins needs in shift mode. The bound ends at that synchronizer's two
# stages only, so any other path from core to management is timed as it stands.
proc core_mgmt_sync_stages {} {
  set names {}
  set cells {}
  foreach stage {u_first u_second} {
    foreach pattern [list u_clkgen.u_core_mgmt_sync.g_reset.$stage u_clkgen/u_core_mgmt_sync/g_reset.$stage u_clkgen/u_core_mgmt_sync/g_reset/$stage] {
      foreach cell [get_cells -quiet $pattern] {
        set name [get_full_name $cell]
        if {[lsearch -exact $names $name] < 0} {
          lappend names $name
          lappend cells $cell
        }
      }
    }
  }
  if {[llength $cells] != 2} {
    error "expected two stages in the core reset synchronizer on clk_mgmt, found [llength $cells]: $names"
  }
  return $cells
}
set core_mgmt_sync [core_mgmt_sync_stages]
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to $core_mgmt_sync 3764
# Asynchronous crossing into clk_mgmt, so no hold check.
set_false_path -hold -from [get_clocks clk_core] -to $core_mgmt_sync
