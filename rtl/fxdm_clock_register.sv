// Divided clock register

module fxdm_clock_register (
  input  logic clk,
  input  logic d,
  output logic q
);

  // This cell type is on the synthesis dont-use list and has no QN pin, so it
  // appears only here and the scan swap never takes it. The simulation model
  // of the divided clocks then replaces this cell alone.
  DFFHQx4_ASAP7_75t_R u_flop (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
