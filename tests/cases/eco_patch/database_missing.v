module top (clk,
    en,
    a,
    b,
    y);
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
 wire net7;

 ICGx1_ASAP7_75t_R \u_gate.u_gate  (.CLK(clk),
    .ENA(en),
    .SE(en),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \r9$_DFF_P_  (.CLK(gclk),
    .D(n1),
    .SE(en),
    .SI(a),
    .QN(q1));
 SDFHx1_ASAP7_75t_R \r2$_DFF_P_  (.CLK(gclk),
    .D(net7),
    .SE(en),
    .SI(q1),
    .QN(q2));
 NAND2xp5_ASAP7_75t_R _1_ (.A(a),
    .B(q2),
    .Y(n1));
 INVx1_ASAP7_75t_R _2_ (.A(q1),
    .Y(n2));
 BUFx2_ASAP7_75t_R hold7 (.A(n2),
    .Y(net7));
 INVx1_ASAP7_75t_R _3_ (.A(q1),
    .Y(y));
endmodule
