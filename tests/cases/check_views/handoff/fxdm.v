module fxdm (clk_core,
    clk_mgmt,
    ig0_valid,
    reg_ack,
    reg_req,
    scan_en,
    eg_valid);
 input clk_core;
 input clk_mgmt;
 input ig0_valid;
 output reg_ack;
 input reg_req;
 input scan_en;
 output [1:0] eg_valid;

 wire _000_;

endmodule
