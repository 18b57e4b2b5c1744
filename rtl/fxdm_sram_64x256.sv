// Deskew SRAM wrapper

module fxdm_sram_64x256 (
  input  logic         test_enable,
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic clk_macro;

  // Clock the macro only in the cycles that access it
  // The macro's model charges every clock edge, enabled or not, and an edge with
  // ce low changes nothing inside it.
  fxdm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .clk_gated   (clk_macro)
  );

  fakeram7_64x256 u_macro (
    .clk     (clk_macro),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
