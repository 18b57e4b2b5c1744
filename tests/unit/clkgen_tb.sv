// Clock and reset unit testbench

`timescale 1ns / 1ps

module clkgen_tb;

  logic       clk_core = 1'b0;
  logic       clk_mgmt = 1'b0;
  logic       clk_scan = 1'b0;
  logic       rst_core_n = 1'b1;
  logic       rst_mgmt_n = 1'b1;
  logic       scan_mode = 1'b0;
  logic       clk_core_i;
  logic       clk_half_i;
  logic       clk_qtr_i;
  logic       clk_mgmt_i;
  logic       rst_core;
  logic       rst_half;
  logic       rst_qtr;
  logic       rst_mgmt;
  logic       rst_core_mgmt;
  logic [1:0] phase;
  logic [4:0] cycle;

  fxdm_clkgen dut (
    .clk_core      (clk_core),
    .clk_mgmt      (clk_mgmt),
    .clk_scan      (clk_scan),
    .rst_core_n    (rst_core_n),
    .rst_mgmt_n    (rst_mgmt_n),
    .scan_mode     (scan_mode),
    .clk_core_i    (clk_core_i),
    .clk_half_i    (clk_half_i),
    .clk_qtr_i     (clk_qtr_i),
    .clk_mgmt_i    (clk_mgmt_i),
    .rst_core      (rst_core),
    .rst_half      (rst_half),
    .rst_qtr       (rst_qtr),
    .rst_mgmt      (rst_mgmt),
    .rst_core_mgmt (rst_core_mgmt),
    .phase         (phase),
    .cycle         (cycle)
  );

  always #0.47 clk_core = ~clk_core;
  always #2.5 clk_mgmt = ~clk_mgmt;
  always #5 clk_scan = ~clk_scan;

  int errors = 0;
  int releases = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  // Sample a core register on each divided clock
  logic [7:0] core_count = 8'd0;
  logic [7:0] half_count;
  logic [7:0] qtr_count;

  always @(posedge clk_core_i) core_count <= core_count + 8'd1;

  always @(posedge clk_half_i) half_count <= core_count;

  always @(posedge clk_qtr_i) qtr_count <= core_count;

  // Watch every core edge
  bit  watching = 1'b1;
  bit  short_pulse = 1'b0;
  bit  out_of_reset = 1'b0;
  int  edges = 0;
  int  release_edge = 0;
  int  pin_rise_edge = 0;
  int  assert_edge = -10;
  int  hold_fall_edge = -10;
  bit  hold_was;
  int  half_reset_edges = 0;
  int  qtr_reset_edges = 0;
  bit  half_was;
  bit  qtr_was;
  bit  rst_core_was;
  bit  rst_half_was;
  bit  rst_qtr_was;

  // rst_core falls at most this many core edges after rst_core_n rises
  localparam int RELEASE_EDGES = 17;

  always begin
    @(negedge clk_core);
    {half_was, qtr_was, rst_core_was, rst_half_was, rst_qtr_was} = {clk_half_i, clk_qtr_i, rst_core, rst_half, rst_qtr};
    hold_was = dut.hold;
    if (rst_core && !rst_core_mgmt && !short_pulse) begin
      fail("rst_core_mgmt is low while rst_core is high");
    end
    @(posedge clk_core);
    edges++;
    #0.1;
    if (hold_was && !dut.hold) begin
      hold_fall_edge = edges;
    end
    if (watching) begin
      check_edge();
    end
  end

  // Check one core edge against the expected pattern
  task automatic check_edge();
    bit half_rise;
    bit qtr_rise;
    bit core_release;
    int offset;

    half_rise = !half_was && clk_half_i;
    qtr_rise = !qtr_was && clk_qtr_i;
    core_release = rst_core_was && !rst_core;

    // A divided edge must come before the core registers change
    if ((half_rise && half_count != core_count - 8'd1) || (qtr_rise && qtr_count != core_count - 8'd1)) begin
      fail("a divided clock rose after the core registers took the edge");
    end

    // Count the divided edges that the registers take in reset
    if (half_rise && rst_half_was) begin
      half_reset_edges++;
    end
    if (qtr_rise && rst_qtr_was) begin
      qtr_reset_edges++;
    end

    if (core_release) begin
      releases++;
      if (!half_rise || !qtr_rise) begin
        fail($sformatf("rst_core fell without both divided clocks rising (half %0b, qtr %0b)", half_rise, qtr_rise));
      end
      if (!rst_half_was || rst_half || !rst_qtr_was || rst_qtr) begin
        fail("rst_half and rst_qtr did not fall with rst_core");
      end
      if (half_reset_edges < 2 || qtr_reset_edges < 2) begin
        fail($sformatf("too few divided edges in reset (half %0d, qtr %0d)", half_reset_edges, qtr_reset_edges));
      end
      if (!rst_core_n) begin
        fail("rst_core fell while rst_core_n is low");
      end else if (edges - pin_rise_edge > RELEASE_EDGES) begin
        fail($sformatf("release came %0d edges after rst_core_n rose", edges - pin_rise_edge));
      end
      out_of_reset = 1'b1;
      release_edge = edges;
    end else if (!rst_core_was && !rst_core && (rst_half_was || rst_qtr_was)) begin
      fail("rst_half or rst_qtr is high out of reset");
    end

    // A reset from a running state clears the divider for two cycles, with both clocks high,
    // and so does the end of every reset
    if (edges - assert_edge inside {2, 3} || edges - hold_fall_edge inside {1, 2}) begin
      if (!clk_half_i || !clk_qtr_i) begin
        fail("the divider was not cleared at the start or end of a reset");
      end
    end

    // Hold the divided clocks, phase and cycle to the release edge
    if (out_of_reset && rst_core_n) begin
      offset = edges - release_edge;
      if (clk_half_i != (offset % 2 == 0) || clk_qtr_i != (offset % 4 < 2)) begin
        fail($sformatf("divided clocks wrong %0d edges after release (half %0b, qtr %0b)", offset, clk_half_i, clk_qtr_i));
      end
      if (phase != 2'(offset) || cycle != 5'(offset)) begin
        fail($sformatf("phase %0d and cycle %0d wrong %0d edges after release", phase, cycle, offset));
      end
      if (rst_core || rst_half || rst_qtr) begin
        fail("a reset rose without rst_core_n");
      end
    end
  endtask

  // Assert the core reset pin
  task automatic core_reset_start();
    assert_edge = out_of_reset ? edges : -10;
    rst_core_n = 1'b0;
    out_of_reset = 1'b0;
    half_reset_edges = 0;
    qtr_reset_edges = 0;
  endtask

  // Drive one core reset pulse and wait for its release
  task automatic core_reset(input real low_ns);
    int before_releases;
    before_releases = releases;
    core_reset_start();
    #0.01;
    if (!rst_core_mgmt) begin
      fail("rst_core_mgmt did not rise with rst_core_n");
    end
    #(low_ns - 0.01);
    rst_core_n = 1'b1;
    pin_rise_edge = edges;
    repeat (RELEASE_EDGES + 4) @(posedge clk_core);
    if (releases != before_releases + 1) begin
      fail($sformatf("no single release after a reset of %0.2f ns", low_ns));
    end
    // The management copy clears within three management cycles
    #15;
    if (rst_core_mgmt) begin
      fail("rst_core_mgmt still high after the release");
    end
  endtask

  // Check the management reset
  task automatic mgmt_reset(input int cycles);
    rst_mgmt_n = 1'b0;
    repeat (2) @(posedge clk_mgmt);
    #0.1;
    if (!rst_mgmt) begin
      fail("rst_mgmt did not rise within two management edges");
    end
    repeat (cycles - 2) @(posedge clk_mgmt);
    #1.3;
    rst_mgmt_n = 1'b1;
    repeat (2) @(posedge clk_mgmt);
    #0.1;
    if (!rst_mgmt) begin
      fail("rst_mgmt fell too early");
    end
    @(posedge clk_mgmt);
    #0.1;
    if (rst_mgmt) begin
      fail("rst_mgmt still high three edges after rst_mgmt_n rose");
    end
  endtask

  // Check that every clock follows clk_scan and the divider holds
  task automatic scan_shift();
    logic [1:0] held;
    watching = 1'b0;
    @(negedge clk_scan);
    scan_mode = 1'b1;
    #1;
    held = dut.divider;
    repeat (40) begin
      #1.37;
      if (clk_core_i != clk_scan || clk_half_i != clk_scan || clk_qtr_i != clk_scan || clk_mgmt_i != clk_scan) begin
        fail("a clock does not follow clk_scan in shift mode");
      end
    end
    if (dut.divider != held) begin
      fail("the divider moved in shift mode");
    end
    @(negedge clk_scan);
    scan_mode = 1'b0;
    out_of_reset = 1'b0;
    @(posedge clk_core);
    watching = 1'b1;
  endtask

  real lengths [8] = '{15.04, 15.5, 16.0, 16.9, 17.4, 21.3, 30.1, 60.2};

  initial begin
    // Power up in reset from a random state
    #0.1;
    rst_mgmt_n = 1'b0;
    $display("clkgen_tb: power-up reset of 16 core cycles, divider %0d, age %0d, rst_core %0b",
             dut.divider, dut.age, rst_core);
    core_reset(16 * 0.94);
    rst_mgmt_n = 1'b1;

    // Core resets of several lengths, started at every divider phase
    foreach (lengths[i]) begin
      for (int start = 0; start < 4; start++) begin
        repeat (start + 5) @(posedge clk_core);
        #($urandom_range(900) / 1000.0);
        core_reset(lengths[i]);
      end
      $display("clkgen_tb: resets of %0.2f ns checked, %0d releases so far", lengths[i], releases);
    end

    // Pulses shorter than the minimum still release on a divided edge. The management
    // copy may then drop for a while before rst_core rises.
    short_pulse = 1'b1;
    for (int start = 0; start < 4; start++) begin
      repeat (start + 9) @(posedge clk_core);
      #0.2;
      core_reset(0.3 + start * 0.9);
    end
    #20;
    short_pulse = 1'b0;
    $display("clkgen_tb: short pulses checked");

    // A second pulse while the first release is still pending
    repeat (7) @(posedge clk_core);
    #0.2;
    core_reset_start();
    #(16 * 0.94);
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk_core);
    #0.3;
    core_reset(16 * 0.94);
    $display("clkgen_tb: repeated pulse checked");

    // Management reset alone and during a core reset
    mgmt_reset(8);
    fork
      mgmt_reset(8);
      core_reset(20 * 0.94);
    join
    $display("clkgen_tb: management resets checked");

    // Shift mode, then a reset to come back
    scan_shift();
    core_reset(16 * 0.94);
    $display("clkgen_tb: shift mode checked");

    repeat (40) @(posedge clk_core);
    if (errors == 0 && releases == 40) begin
      $display("PASS clkgen_tb: %0d releases, all on a divided edge", releases);
    end else begin
      $display("FAIL clkgen_tb: %0d errors in %0d releases", errors, releases);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #100000;
    $display("FAIL clkgen_tb: timed out");
    $finish;
  end

endmodule
