module top(clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire q1;
  wire q2;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_R \r1$_DFF_P_  (.CLK(clk), .D(n1), .QN(q1));
  DFFHQNx1_ASAP7_75t_R \r2$_DFF_P_  (.CLK(clk), .D(n2), .QN(q2));
  AND2x2_ASAP7_75t_R _1_ (.A(a), .B(b), .Y(n1));
  OR2x2_ASAP7_75t_R _2_ (.A(q1), .B(c), .Y(n2));
  INVx1_ASAP7_75t_R _3_ (.A(q2), .Y(y));
endmodule
