// Two-flop synchronizer

module fxdm_sync #(
  parameter bit RESET = 1'b0
) (
  input  logic clk,
  input  logic set_n,
  input  logic d,
  output logic q
);

  // Both stages store the inverse of their input, so the second stage takes
  // the first one's QN directly and q needs no inverter.
  logic first_n;

  if (RESET) begin : g_reset

    // Force q high at once while set_n is low, and release it on clk
    DFFASRHQNx1_ASAP7_75t_R u_first (
      .CLK    (clk),
      .D      (d),
      .RESETN (1'b1),
      .SETN   (set_n),
      .QN     (first_n)
    );

    DFFASRHQNx1_ASAP7_75t_R u_second (
      .CLK    (clk),
      .D      (first_n),
      .RESETN (set_n),
      .SETN   (1'b1),
      .QN     (q)
    );

  end else begin : g_plain

    DFFHQNx1_ASAP7_75t_R u_first (
      .CLK (clk),
      .D   (d),
      .QN  (first_n)
    );

    DFFHQNx1_ASAP7_75t_R u_second (
      .CLK (clk),
      .D   (first_n),
      .QN  (q)
    );

  end

endmodule
