// Scan shift testbench

`timescale 1ns / 1ps

module shift_tb;

  localparam int MAX_CYCLES = 16384;

  logic         clk_scan = 1'b0;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [263:0] eg_data;
  logic [11:0]  eg_client;
  logic [3:0]   eg_valid;
  logic         eg_ready;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;

  // Shift mode, with the functional clocks stopped and both resets released
  fxdm dut (
    .clk_core   (1'b0),
    .clk_mgmt   (1'b0),
    .clk_scan   (clk_scan),
    .rst_core_n (1'b1),
    .rst_mgmt_n (1'b1),
    .ig0_data   (128'h0),
    .ig0_valid  (1'b0),
    .ig0_fs     (1'b0),
    .ig1_data   (128'h0),
    .ig1_valid  (1'b0),
    .ig1_fs     (1'b0),
    .eg_data    (eg_data),
    .eg_client  (eg_client),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .eg_credit  (24'h0),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (16'h0),
    .reg_wdata  (32'h0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic [15:0] stimulus [MAX_CYCLES];
  string       stimulus_file;
  string       trace_file;
  int          cycles;
  int          trace;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "shift_tb: give +stimulus=FILE +trace=FILE +cycles=N");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "shift_tb: %0d cycles, at most %0d", cycles, MAX_CYCLES);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");

    // Drive each input bit 2.5 ns before the rising edge of the 100 MHz scan
    // clock, and record the outputs 0.5 ns before that edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #2.0;
      $fdisplay(trace, "%b", scan_out);
      #0.5;
      clk_scan = 1'b1;
      #5.0;
      clk_scan = 1'b0;
      #2.5;
      if (cycle % 500 == 499) begin
        $display("shift_tb: %0d cycles shifted", cycle + 1);
      end
    end
    $fclose(trace);
    $display("shift_tb: %0d cycles recorded", cycles);
    $finish;
  end

endmodule
