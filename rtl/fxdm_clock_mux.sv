// Scan clock mux

module fxdm_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_select;

  // Select the functional clock
  INVx1_ASAP7_75t_R u_select (
    .A (scan_mode),
    .Y (func_select)
  );

  // The kit has no 2:1 mux cell, so an AND-OR cell selects the clock. scan_mode
  // changes only while the clocks are stopped, so the switch need not be glitch-free.
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
