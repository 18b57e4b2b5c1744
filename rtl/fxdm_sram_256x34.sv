// Client buffer memory wrapper

module fxdm_sram_256x34 (
  input  logic        test_enable,
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  logic clk_macro;

  // Clock the macro only in the cycles that access it
  // The macro's model charges every clock edge, enabled or not, and an edge with
  // the enable low changes nothing inside it.
  fxdm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .clk_gated   (clk_macro)
  );

  fakeram7_256x34 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk_macro),
    .ce_in   (enable)
  );

endmodule
