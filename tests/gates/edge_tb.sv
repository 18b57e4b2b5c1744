// Divider edge testbench

`timescale 1ns / 1ps

`include "probes.svh"

module edge_tb;

  // rst_core falls at most this many core edges after rst_core_n rises
  localparam int RELEASE_EDGES = 17;

  logic         clk_core = 1'b0;
  logic         clk_mgmt = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_mgmt_n = 1'b0;
  logic [263:0] eg_data;
  logic [11:0]  eg_client;
  logic [3:0]   eg_valid;
  logic         eg_ready;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic [15:0]  scan_out;

  fxdm dut (
    .clk_core   (clk_core),
    .clk_mgmt   (clk_mgmt),
    .clk_scan   (1'b0),
    .rst_core_n (rst_core_n),
    .rst_mgmt_n (rst_mgmt_n),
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
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'h0),
    .scan_out   (scan_out)
  );

  always begin
    #0.470 clk_core = 1'b1;
    #0.471 clk_core = 1'b0;
  end

  always #2.5 clk_mgmt = ~clk_mgmt;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
  endtask

  // Note when each clock rises
  realtime core_time = -1.0;
  realtime half_time = -1.0;
  realtime qtr_time = -1.0;
  int      half_rises = 0;
  int      qtr_rises = 0;
  int      edges = 0;

  always @(posedge clk_core) begin
    core_time = $realtime;
    edges++;
  end

  always @(posedge `HALF_CLOCK) begin
    half_time = $realtime;
    half_rises++;
  end

  always @(posedge `QTR_CLOCK) begin
    qtr_time = $realtime;
    qtr_rises++;
  end

  // Sample a core register from each divided clock. A divided edge that comes
  // later in the time step than the core registers' update takes the new count.
  logic [7:0] core_count = 8'd0;
  logic [7:0] half_count;
  logic [7:0] qtr_count;

  always @(posedge clk_core) core_count <= core_count + 8'd1;

  always @(posedge `HALF_CLOCK) half_count <= core_count;

  always @(posedge `QTR_CLOCK) qtr_count <= core_count;

  // Check every core edge from the middle of the cycle after it
  int  pin_rise_edge = 0;
  int  release_edge = -1;
  int  releases = 0;
  int  checked_edges = 0;
  bit  in_reset = 1'b1;
  logic reset_was = 1'b1;
  int  half_rises_was = 0;
  int  qtr_rises_was = 0;

  always @(negedge clk_core) begin
    bit half_rose;
    bit qtr_rose;
    logic reset_now;
    int offset;

    half_rose = half_time == core_time;
    qtr_rose = qtr_time == core_time;
    reset_now = `CORE_RESET;

    // Divided edges come only with core edges
    if (half_rises != half_rises_was + int'(half_rose) || qtr_rises != qtr_rises_was + int'(qtr_rose)) begin
      fail("a divided clock rose away from a core edge");
    end
    half_rises_was = half_rises;
    qtr_rises_was = qtr_rises;

    // Take the edge where rst_core fell as the first one out of reset
    if (reset_was === 1'b1 && reset_now === 1'b0) begin
      releases++;
      release_edge = edges;
      in_reset = 1'b0;
      if (!rst_core_n) begin
        fail("rst_core fell while rst_core_n is low");
      end else if (edges - pin_rise_edge > RELEASE_EDGES) begin
        fail($sformatf("rst_core fell %0d core edges after rst_core_n rose", edges - pin_rise_edge));
      end
    end else if (reset_now !== 1'b0 && !in_reset) begin
      fail("rst_core rose without rst_core_n");
    end
    reset_was = reset_now;

    // Hold the divided edges to the release edge
    if (!in_reset) begin
      offset = edges - release_edge;
      checked_edges++;
      if ($isunknown({`HALF_CLOCK, `QTR_CLOCK})) begin
        fail($sformatf("%0d core edges after the release: a divided clock is unknown", offset));
      end
      if (half_rose != (offset % 2 == 0) || qtr_rose != (offset % 4 == 0)) begin
        fail($sformatf("%0d core edges after the release: half rose %0b, quarter rose %0b",
                       offset, half_rose, qtr_rose));
      end
      if (half_rose && half_count !== core_count - 8'd1) begin
        fail($sformatf("%0d core edges after the release: the half-rate edge came after the core update",
                       offset));
      end
      if (qtr_rose && qtr_count !== core_count - 8'd1) begin
        fail($sformatf("%0d core edges after the release: the quarter-rate edge came after the core update",
                       offset));
      end
    end
  end

  // Assert the core reset pin, hold it, and release it
  int resets = 0;

  task automatic core_reset(input int cycles, input real offset_ns);
    #(offset_ns);
    rst_core_n = 1'b0;
    in_reset = 1'b1;
    repeat (cycles) @(posedge clk_core);
    #(offset_ns);
    rst_core_n = 1'b1;
    pin_rise_edge = edges;
    resets++;
  endtask

  int lengths [6] = '{16, 17, 18, 19, 23, 33};

  initial begin
    // Power up from an unknown state, with both resets low
    repeat (16) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    pin_rise_edge = edges;
    resets++;
    wait (!in_reset);
    repeat (8) @(posedge clk_mgmt);
    rst_mgmt_n = 1'b1;
    $display("edge_tb: power-up reset, %0d release", releases);

    // Core resets of several lengths, started in each core cycle of a quarter-rate
    // cycle, at a random point of that cycle
    foreach (lengths[i]) begin
      for (int start = 0; start < 4; start++) begin
        wait (!in_reset);
        repeat (16 + start) @(posedge clk_core);
        core_reset(lengths[i], $urandom_range(900, 20) / 1000.0);
      end
      wait (!in_reset);
      $display("edge_tb: resets of %0d core cycles, %0d releases", lengths[i], releases);
    end
    wait (!in_reset);
    repeat (12) @(posedge clk_core);

    // A management reset alone leaves the divided clocks running
    #1.1;
    rst_mgmt_n = 1'b0;
    repeat (8) @(posedge clk_mgmt);
    rst_mgmt_n = 1'b1;
    repeat (60) @(posedge clk_core);
    $display("edge_tb: management reset, %0d releases", releases);

    @(negedge clk_core);
    $display("edge_tb: %0d resets, %0d releases, %0d core edges checked out of reset",
             resets, releases, checked_edges);
    if (releases != resets) begin
      fail($sformatf("%0d releases for %0d resets", releases, resets));
    end
    if (errors == 0) begin
      $display("PASS edge_tb: divided clocks rise on the release edge and every second and fourth edge after it");
    end else begin
      $display("FAIL edge_tb: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5000;
    $display("FAIL edge_tb: timed out");
    $finish;
  end

endmodule
