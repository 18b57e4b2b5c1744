// Divider edge testbench

`timescale 1ns / 1ps

`include "probes.svh"

module edge_tb;

  import fxdm_tb_pkg::*;

  // rst_core falls at most this many core edges after rst_core_n rises
  localparam int RELEASE_EDGES = 17;

  // A run that hangs stops here, in ns
  localparam real RUN_LIMIT_NS = 100000.0;

  // Core cycles of traffic to wait for a block at the egress
  localparam int EGRESS_WAIT = 16000;

  // Registers of the traffic setup
  localparam logic [15:0] CAL_REPS = 16'h0004;
  localparam logic [15:0] CLIENT_NUM = 16'h0010;
  localparam logic [15:0] STATUS = 16'h0040;
  localparam logic [15:0] CLIENT = 16'h0A01;

  // Reset cases, in the order of the run
  typedef enum int {
    POWER_UP,
    CORE_MINIMUM,
    CORE_LONGER,
    BOTH,
    MGMT_ALONE,
    CORE_TRAFFIC,
    CASES
  } reset_case_t;

  string case_names [CASES] = '{
    "Power-up, both resets from the start",
    "rst_core_n alone, 16 core cycles",
    "rst_core_n alone, 17 to 33 core cycles",
    "rst_core_n and rst_mgmt_n together, 8 clk_mgmt cycles",
    "rst_mgmt_n alone, 8 clk_mgmt cycles",
    "rst_core_n alone in mid-traffic, 16 core cycles"
  };

  logic         clk_core = 1'b0;
  logic         clk_mgmt = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_mgmt_n = 1'b0;
  logic [127:0] ig_data [2] = '{128'h0, 128'h0};
  logic         ig_valid [2] = '{1'b0, 1'b0};
  logic [23:0]  eg_credit = 24'h0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = 16'h0;
  logic [31:0]  reg_wdata = 32'h0;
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
    .ig0_data   (ig_data[0]),
    .ig0_valid  (ig_valid[0]),
    .ig0_fs     (1'b0),
    .ig1_data   (ig_data[1]),
    .ig1_valid  (ig_valid[1]),
    .ig1_fs     (1'b0),
    .eg_data    (eg_data),
    .eg_client  (eg_client),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .eg_credit  (eg_credit),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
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

  // Count errors, in total and by case. The edges from one reset to the next belong
  // to the case of the first.
  int          errors = 0;
  reset_case_t case_now = POWER_UP;
  reset_case_t case_next = POWER_UP;
  int          case_resets [CASES];
  int          case_core_resets [CASES];
  int          case_releases [CASES];
  int          case_edges [CASES];
  int          case_misses [CASES];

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
    int errors_was;

    errors_was = errors;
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
      case_releases[case_now]++;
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
      case_edges[case_now]++;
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

    if (errors != errors_was && !in_reset) begin
      case_misses[case_now]++;
    end
  end

  // Traffic: both instances of one FlexE group, seven words in nine, every
  // calendar slot on client 0, and credit for every client
  bit           traffic = 1'b0;
  stream_cfg_t  stream [2];
  logic [255:0] serial [2];
  int           fill [2];
  int           stream_index [2];
  int           word_count [2];

  function automatic logic [127:0] next_word(int port);
    logic [127:0] word;
    while (fill[port] < 128) begin
      serial[port] = serial[port] | (256'(make_block(stream[port], stream_index[port])) << fill[port]);
      fill[port] += 66;
      stream_index[port]++;
    end
    word = serial[port][127:0];
    serial[port] = serial[port] >> 128;
    fill[port] -= 128;
    return word;
  endfunction

  always @(posedge clk_core) begin
    for (int port = 0; port < 2; port++) begin
      if (traffic && (word_count[port] + 4 * port) % 9 < 7) begin
        ig_data[port] <= next_word(port);
        ig_valid[port] <= 1'b1;
      end else begin
        ig_data[port] <= 128'h0;
        ig_valid[port] <= 1'b0;
      end
      if (traffic) begin
        word_count[port]++;
      end
    end
    eg_credit <= traffic ? {8{3'd4}} : 24'h0;
  end

  // Register port: write the setup once after each core reset, then read STATUS
  bit          register_traffic = 1'b0;
  bit          configured = 1'b0;
  logic [31:0] status_read = 32'h0;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(posedge clk_mgmt);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    do @(posedge clk_mgmt); while (reg_ack !== 1'b1);
    if (!write) begin
      status_read = reg_rdata;
    end
    reg_req <= 1'b0;
    do @(posedge clk_mgmt); while (reg_ack !== 1'b0);
  endtask

  initial begin
    forever begin
      if (!register_traffic) begin
        @(posedge clk_mgmt);
      end else if (!configured) begin
        access(1'b1, CAL_REPS, 32'd1);
        access(1'b1, CLIENT_NUM, {16'h0, CLIENT});
        configured = 1'b1;
      end else begin
        access(1'b0, STATUS, 32'h0);
      end
    end
  end

  // Wait until a block leaves the egress
  task automatic wait_egress();
    int cycles;
    cycles = 0;
    while ((|eg_valid) !== 1'b1 && cycles < EGRESS_WAIT) begin
      @(posedge clk_core);
      cycles++;
    end
    if ((|eg_valid) !== 1'b1) begin
      fail($sformatf("no block reached the egress in %0d core cycles of traffic, STATUS %h",
                     EGRESS_WAIT, status_read));
    end else begin
      $display("edge_tb: blocks leave the egress, STATUS %h", status_read);
    end
  endtask

  // Name the case of the resets that follow
  task automatic begin_case(input reset_case_t name);
    wait (!in_reset);
    case_next = name;
  endtask

  // Assert the core reset pin, hold it, and release it
  int resets = 0;

  task automatic core_reset(input int cycles, input real offset_ns);
    #(offset_ns);
    rst_core_n = 1'b0;
    in_reset = 1'b1;
    case_now = case_next;
    repeat (cycles) @(posedge clk_core);
    #(offset_ns);
    rst_core_n = 1'b1;
    pin_rise_edge = edges;
    resets++;
    case_resets[case_now]++;
    case_core_resets[case_now]++;
  endtask

  // Assert both reset pins together, hold them for the longer minimum, and release them together
  task automatic both_resets(input real offset_ns);
    #(offset_ns);
    rst_core_n = 1'b0;
    rst_mgmt_n = 1'b0;
    in_reset = 1'b1;
    case_now = case_next;
    repeat (8) @(posedge clk_mgmt);
    #(offset_ns);
    rst_core_n = 1'b1;
    rst_mgmt_n = 1'b1;
    pin_rise_edge = edges;
    resets++;
    case_resets[case_now]++;
    case_core_resets[case_now]++;
  endtask

  function automatic real random_offset();
    return $urandom_range(900, 20) / 1000.0;
  endfunction

  int lengths [5] = '{17, 18, 19, 23, 33};

  initial begin
    // Power up from an unknown state, with both resets low
    repeat (16) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    pin_rise_edge = edges;
    resets++;
    case_resets[POWER_UP]++;
    case_core_resets[POWER_UP]++;
    wait (!in_reset);
    repeat (8) @(posedge clk_mgmt);
    rst_mgmt_n = 1'b1;
    $display("edge_tb: power-up reset, %0d release", releases);

    // Core resets at the minimum length, started in each core cycle of a quarter-rate
    // cycle, at a random point of that cycle
    begin_case(CORE_MINIMUM);
    for (int start = 0; start < 4; start++) begin
      wait (!in_reset);
      repeat (16 + start) @(posedge clk_core);
      core_reset(16, random_offset());
    end
    wait (!in_reset);
    $display("edge_tb: resets of 16 core cycles, %0d releases", releases);

    // Longer core resets, started alike
    begin_case(CORE_LONGER);
    foreach (lengths[i]) begin
      for (int start = 0; start < 4; start++) begin
        wait (!in_reset);
        repeat (16 + start) @(posedge clk_core);
        core_reset(lengths[i], random_offset());
      end
      wait (!in_reset);
      $display("edge_tb: resets of %0d core cycles, %0d releases", lengths[i], releases);
    end

    // Both resets together, started alike
    begin_case(BOTH);
    for (int start = 0; start < 4; start++) begin
      wait (!in_reset);
      repeat (16 + start) @(posedge clk_core);
      both_resets(random_offset());
    end
    wait (!in_reset);
    $display("edge_tb: both resets together, %0d releases", releases);
    repeat (12) @(posedge clk_core);

    // A management reset alone leaves the divided clocks running
    begin_case(MGMT_ALONE);
    #1.1;
    rst_mgmt_n = 1'b0;
    case_now = case_next;
    case_resets[MGMT_ALONE]++;
    repeat (8) @(posedge clk_mgmt);
    rst_mgmt_n = 1'b1;
    repeat (60) @(posedge clk_core);
    $display("edge_tb: management reset, %0d releases", releases);

    // Core resets in mid-traffic, each started in another core cycle of a quarter-rate
    // cycle, with the setup written again after each. The first comes while blocks
    // leave the egress, the others while the block locks again.
    begin_case(CORE_TRAFFIC);
    for (int port = 0; port < 2; port++) begin
      stream[port] = default_cfg(8'h11 + 8'(port), 20'h2C0DE, 10'd1);
      for (int slot = 0; slot < INSTANCE_SLOTS; slot++) begin
        stream[port].cal_a[slot] = CLIENT;
        stream[port].cal_b[slot] = CLIENT;
      end
      stream_index[port] = 28 * POSITIONS * period(stream[port]);
      serial[port] = '0;
      fill[port] = 0;
    end
    traffic = 1'b1;
    register_traffic = 1'b1;
    for (int start = 0; start < 4; start++) begin
      wait (!in_reset);
      configured = 1'b0;
      if (start == 0) begin
        wait_egress();
      end
      repeat (300) @(negedge clk_core);
      while ((edges - release_edge) % 4 != start) @(negedge clk_core);
      @(posedge clk_core);
      core_reset(16, random_offset());
    end
    wait (!in_reset);
    configured = 1'b0;
    repeat (200) @(posedge clk_core);
    $display("edge_tb: resets in mid-traffic, %0d releases", releases);

    // Report each case
    @(negedge clk_core);
    for (int name = 0; name < CASES; name++) begin
      if (case_releases[name] != case_core_resets[name]) begin
        fail($sformatf("%s: %0d releases for %0d core resets", case_names[name], case_releases[name],
                       case_core_resets[name]));
        if (case_core_resets[name] > case_releases[name]) begin
          case_misses[name] += case_core_resets[name] - case_releases[name];
        end
      end
      if (case_edges[name] == 0) begin
        fail($sformatf("%s: no core edge checked", case_names[name]));
      end
      $display("edge_tb: case %0d resets %0d edges %0d misses %0d: %s", name, case_resets[name],
               case_edges[name], case_misses[name], case_names[name]);
    end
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
    #(RUN_LIMIT_NS);
    $display("FAIL edge_tb: timed out");
    $finish;
  end

endmodule
