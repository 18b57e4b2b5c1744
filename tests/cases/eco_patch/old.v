module top(clk, en, a, b, y);
  input clk;
  input en;
  input a;
  input b;
  output y;
  wire gclk;
  wire q1;
  wire q2;
  wire n1;
  wire n2;
  ICGx1_ASAP7_75t_R \u_gate.u_gate  (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(gclk), .D(n1), .QN(q1));
  DFFHQNx1_ASAP7_75t_R \r2$_DFF_P_  (.CLK(gclk), .D(n2), .QN(q2));
  NAND2xp5_ASAP7_75t_R _1_ (.A(a), .B(q2), .Y(n1));
  INVx1_ASAP7_75t_R _2_ (.A(q1), .Y(n2));
  INVx1_ASAP7_75t_R _3_ (.A(q1), .Y(y));
endmodule
