// Divided clock register models

// Write Q with a blocking assignment. The divided clocks then rise in the same
// simulation step as the core edge, and the half and quarter registers sample
// core signals from before it, as the balanced clock trees make them do. The
// other threshold flavours behave alike, in case the layout swaps one in.
module DFFHQx4_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic Q
);
  always @(posedge CLK) begin
    Q = D;
  end
endmodule

module DFFHQx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  output logic Q
);
  always @(posedge CLK) begin
    Q = D;
  end
endmodule

module DFFHQx4_ASAP7_75t_SL (
  input  logic CLK,
  input  logic D,
  output logic Q
);
  always @(posedge CLK) begin
    Q = D;
  end
endmodule
