// Deskew and realignment unit test

`timescale 1ns / 1ps

module align_tb;

  // Stream shape: an overhead block every 21 blocks, a multiframe start
  // every 55 overhead blocks. The short multiframe keeps the run short and
  // is still longer than twice the usable skew.
  localparam int FRAME = 21;
  localparam int MULTIFRAME = 55 * FRAME;
  localparam int SKEW_LIMIT = 570;
  localparam int RING = 8192;
  localparam int HISTORY = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.4705 clk = ~clk;

  // Stimulus
  logic         clear = 1'b0;
  logic [1:0]   blk_valid [2];
  logic [131:0] blk_data [2];
  logic [9:0]   blk_stamp [2];
  logic [3:0]   blk_tag [2];
  logic [1:0]   block_lock = '0;
  logic [1:0]   oh_lock = '0;
  logic [1:0]   mf_lock = '0;
  logic [1:0]   cal_valid = '0;
  logic [19:0]  group_num [2];
  logic [7:0]   inst_num [2];

  // Results
  logic [1:0]   pair_valid;
  logic [271:0] pair_data;
  logic [3:0]   pair_tag;
  logic [9:0]   pair_stamp;
  logic         aligned;
  logic         swap;
  logic         group_mismatch;
  logic         inst_mismatch;
  logic [15:0]  realign_count;

  // Delay the controls of the test sequence by 100 ps for the unit and the
  // model. The simulator applies a nonblocking assignment of the resumed
  // sequence ahead of the registers of that edge, but after the clock gates
  // have taken their enables, so both now see it at the next edge.
  logic         unit_rst;
  logic         unit_clear;
  logic [1:0]   unit_block_lock;
  logic [1:0]   unit_oh_lock;
  logic [1:0]   unit_mf_lock;
  logic [1:0]   unit_cal_valid;
  logic [19:0]  unit_group_num [2];
  logic [7:0]   unit_inst_num [2];

  assign #0.1 unit_rst = rst;
  assign #0.1 unit_clear = clear;
  assign #0.1 unit_block_lock = block_lock;
  assign #0.1 unit_oh_lock = oh_lock;
  assign #0.1 unit_mf_lock = mf_lock;
  assign #0.1 unit_cal_valid = cal_valid;

  for (genvar i = 0; i < 2; i++) begin : g_numbers
    assign #0.1 unit_group_num[i] = group_num[i];
    assign #0.1 unit_inst_num[i] = inst_num[i];
  end

  fxdm_align dut (
    .test_enable    (1'b0),
    .clk            (clk),
    .rst            (unit_rst),
    .clear          (unit_clear),
    .blk_valid0     (blk_valid[0]),
    .blk_data0      (blk_data[0]),
    .blk_stamp0     (blk_stamp[0]),
    .blk_tag0       (blk_tag[0]),
    .blk_valid1     (blk_valid[1]),
    .blk_data1      (blk_data[1]),
    .blk_stamp1     (blk_stamp[1]),
    .blk_tag1       (blk_tag[1]),
    .block_lock     (unit_block_lock),
    .oh_lock        (unit_oh_lock),
    .mf_lock        (unit_mf_lock),
    .cal_valid      (unit_cal_valid),
    .group_num0     (unit_group_num[0]),
    .group_num1     (unit_group_num[1]),
    .inst_num0      (unit_inst_num[0]),
    .inst_num1      (unit_inst_num[1]),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_tag       (pair_tag),
    .pair_stamp     (pair_stamp),
    .aligned        (aligned),
    .swap           (swap),
    .group_mismatch (group_mismatch),
    .inst_mismatch  (inst_mismatch),
    .realign_count  (realign_count)
  );

  // Block content from port and stream index
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value ^ 32'h9e3779b9;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [65:0] make_block(input int port, input int index);
    logic [31:0] hash;
    hash = mix(32'(index) * 2 + 32'(port));
    return {32'(index), port[0], hash[31:1], hash[0] ? 2'b01 : 2'b10};
  endfunction

  function automatic logic [67:0] with_parity(input logic [65:0] block);
    return {^block[65:33], ^block[32:0], block};
  endfunction

  // Port 1 leaves the overhead mark off frame position 7, so that a pair
  // tag shows which port it was taken from.
  function automatic logic [1:0] make_tag(input int port, input int index);
    logic overhead;
    overhead = index % FRAME == 0 && !(port == 1 && (index / FRAME) % 8 == 7);
    return {index % MULTIFRAME == 0, overhead};
  endfunction

  // Generator state
  int   cycle_count = 0;
  int   next_index [2];
  int   bits [2];
  int   words [2];
  int   rate_percent = 78;
  int   drift_bound = 2;
  int   rate_start = 0;
  logic deliver = 1'b0;
  logic unit_deliver;

  assign #0.1 unit_deliver = deliver;

  logic quals_ok;
  logic lock_all;

  // Arrival record per stream index
  int   arrival [2][RING];
  int   arrival_index [2][RING];

  // Input history for the model
  logic locked_history [HISTORY];
  logic ready_history [HISTORY];
  int   arrived_count [2][HISTORY];
  int   arrived_first [2][HISTORY];

  // Model state, for the cycle being checked
  logic model_aligned = 1'b0;
  logic model_swap = 1'b0;
  int   model_count = 0;
  logic model_group_mismatch = 1'b0;
  logic model_inst_mismatch = 1'b0;
  logic candidate_valid = 1'b0;
  int   candidate_port = 0;
  int   candidate_count = 0;
  logic pairs_active = 1'b0;
  int   anchor [2];
  int   next_pair = 0;
  int   reload_lead = 0;

  // Statistics
  int   errors = 0;
  int   pairs_checked = 0;
  int   reloads_seen = 0;
  int   largest_lead = 0;
  int   phase_pairs = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("align_tb: ERROR cycle %0d: %s", cycle_count, message);
  endtask

  // Release cycle of pair j, or -1 while a block is missing
  function automatic int release_cycle(input int j);
    int index0;
    int index1;
    index0 = anchor[0] + j;
    index1 = anchor[1] + j;
    if (arrival_index[0][index0 % RING] != index0 || arrival_index[1][index1 % RING] != index1)
      return -1;
    if (arrival[0][index0 % RING] > arrival[1][index1 % RING])
      return arrival[0][index0 % RING] + 4;
    return arrival[1][index1 % RING] + 4;
  endfunction

  // Compare the outputs of the cycle that just ended
  task automatic check_outputs();
    int expected;
    int t;
    int lower;
    t = cycle_count;
    if (aligned !== model_aligned)
      fail($sformatf("aligned %b, expected %b", aligned, model_aligned));
    if (model_aligned && swap !== model_swap)
      fail($sformatf("swap %b, expected %b", swap, model_swap));
    if (realign_count !== 16'(model_count))
      fail($sformatf("realign_count %0d, expected %0d", realign_count, model_count));
    if (group_mismatch !== model_group_mismatch)
      fail($sformatf("group_mismatch %b, expected %b", group_mismatch, model_group_mismatch));
    if (inst_mismatch !== model_inst_mismatch)
      fail($sformatf("inst_mismatch %b, expected %b", inst_mismatch, model_inst_mismatch));

    expected = 0;
    if (pairs_active) begin
      while (expected < 3 && release_cycle(next_pair + expected) == t)
        expected++;
      if (release_cycle(next_pair) != -1 && release_cycle(next_pair) < t)
        fail($sformatf("pair %0d was due in cycle %0d", next_pair, release_cycle(next_pair)));
    end
    if (expected > 2)
      fail("more than two pairs due in one cycle");
    if (pair_valid !== (expected == 0 ? 2'b00 : expected == 1 ? 2'b01 : 2'b11)) begin
      fail($sformatf("pair_valid %b, expected %0d pairs (next pair %0d, due %0d)", pair_valid, expected,
                     next_pair, release_cycle(next_pair)));
      return;
    end

    lower = model_swap ? 1 : 0;
    for (int p = 0; p < expected; p++) begin
      int j;
      int index_lower;
      int index_upper;
      int later;
      j = next_pair + p;
      index_lower = anchor[lower] + j;
      index_upper = anchor[1 - lower] + j;
      later = release_cycle(j) - 4;
      if (pair_data[136 * p +: 68] !== with_parity(make_block(lower, index_lower)))
        fail($sformatf("pair %0d lane %0d: lower block is not block %0d of port %0d", j, p, index_lower, lower));
      if (pair_data[136 * p + 68 +: 68] !== with_parity(make_block(1 - lower, index_upper)))
        fail($sformatf("pair %0d lane %0d: upper block is not block %0d of port %0d", j, p, index_upper, 1 - lower));
      if (pair_tag[2 * p +: 2] !== make_tag(lower, index_lower))
        fail($sformatf("pair %0d: tag %b", j, pair_tag[2 * p +: 2]));
      if (pair_stamp[5 * p +: 5] !== 5'(later - 2))
        fail($sformatf("pair %0d: stamp %0d, expected %0d", j, pair_stamp[5 * p +: 5], (later - 2) % 32));
      if (j == 0 && (index_lower % MULTIFRAME != 0 || index_upper % MULTIFRAME != 0))
        fail("the first pair is not the multiframe start");
      pairs_checked++;
      phase_pairs++;
    end
    next_pair += expected;
  endtask

  // Step the reference model through the cycle that just ended
  task automatic model_step();
    int t;
    int slot;
    int previous;
    logic searching;
    logic has_mfs [2];
    int from_mfs [2];
    int count [2];
    logic realign;
    t = cycle_count;
    slot = t % HISTORY;
    previous = (t + HISTORY - 1) % HISTORY;

    // Blocks of the previous cycle reach the input stage now
    for (int i = 0; i < 2; i++) begin
      count[i] = locked_history[previous] ? arrived_count[i][previous] : 0;
      has_mfs[i] = 1'b0;
      from_mfs[i] = 0;
      for (int k = 0; k < count[i]; k++) begin
        if ((arrived_first[i][previous] + k) % MULTIFRAME == 0) begin
          has_mfs[i] = 1'b1;
          from_mfs[i] = count[i] - k;
        end
      end
    end

    searching = ready_history[previous] && locked_history[slot] && !model_aligned;
    realign = 1'b0;
    if (searching) begin
      if (has_mfs[0] && has_mfs[1]) begin
        realign = 1'b1;
        reload_lead = from_mfs[0] - from_mfs[1];
      end else if (candidate_valid && has_mfs[1 - candidate_port]
                   && candidate_count + count[candidate_port] - from_mfs[1 - candidate_port] <= SKEW_LIMIT) begin
        realign = 1'b1;
        reload_lead = candidate_count + count[candidate_port] - from_mfs[1 - candidate_port];
      end else if (has_mfs[0] || has_mfs[1]) begin
        candidate_valid = 1'b1;
        candidate_port = has_mfs[1] ? 1 : 0;
        candidate_count = from_mfs[candidate_port];
      end else if (candidate_valid) begin
        candidate_count += count[candidate_port];
      end
    end else begin
      candidate_valid = 1'b0;
    end

    if (realign) begin
      for (int i = 0; i < 2; i++) begin
        if (has_mfs[i])
          anchor[i] = arrived_first[i][previous] + count[i] - from_mfs[i];
        else
          anchor[i] = (arrived_first[i][previous] + count[i]) - (candidate_count + count[i]);
      end
      candidate_valid = 1'b0;
      pairs_active = 1'b1;
      next_pair = 0;
      reloads_seen++;
      if (reload_lead < 0)
        reload_lead = -reload_lead;
      if (has_mfs[0] && has_mfs[1])
        $display("align_tb: cycle %0d reload on both starts, anchors %0d and %0d", t, anchor[0], anchor[1]);
      else
        $display("align_tb: cycle %0d reload, anchors %0d and %0d, skew %0d blocks", t, anchor[0], anchor[1],
                 reload_lead);
    end

    // Registered results for the next cycle
    if (!locked_history[slot]) begin
      model_aligned = 1'b0;
      pairs_active = 1'b0;
      candidate_valid = 1'b0;
    end else if (realign) begin
      model_aligned = 1'b1;
      model_swap = unit_inst_num[1] < unit_inst_num[0];
    end
    if (unit_clear)
      model_count = 0;
    else if (realign && model_count < 65535)
      model_count++;
    model_group_mismatch = &unit_oh_lock && &unit_cal_valid && unit_group_num[0] != unit_group_num[1];
    model_inst_mismatch = &unit_oh_lock && &unit_cal_valid && unit_inst_num[0] == unit_inst_num[1];

    // Largest lead of either instance while pairs leave
    if (pairs_active && !realign) begin
      int lead;
      lead = (next_index[0] - anchor[0]) - (next_index[1] - anchor[1]);
      if (lead < 0)
        lead = -lead;
      if (lead > largest_lead)
        largest_lead = lead;
    end
  endtask

  // Drive the blocks of the next cycle
  task automatic drive_next();
    int t;
    int ideal;
    int slot;
    t = cycle_count + 1;
    slot = t % HISTORY;
    ideal = ((t - rate_start) * rate_percent) / 100;
    for (int i = 0; i < 2; i++) begin
      logic word;
      int blocks;
      word = ($urandom_range(99) < rate_percent);
      if (words[i] < ideal - drift_bound)
        word = 1'b1;
      if (words[i] > ideal + drift_bound)
        word = 1'b0;
      blocks = 0;
      if (unit_deliver && word) begin
        words[i]++;
        bits[i] += 128;
        blocks = bits[i] / 66;
        bits[i] -= 66 * blocks;
      end
      arrived_count[i][slot] = blocks;
      arrived_first[i][slot] = next_index[i];
      blk_valid[i] <= (blocks == 2) ? 2'b11 : (blocks == 1) ? 2'b01 : 2'b00;
      blk_data[i] <= {make_block(i, next_index[i] + 1), make_block(i, next_index[i])};
      blk_stamp[i] <= {5'(t - 2), 5'(t - 2)};
      blk_tag[i] <= {blocks == 2 ? make_tag(i, next_index[i] + 1) : 2'b00, blocks >= 1 ? make_tag(i, next_index[i]) : 2'b00};
      for (int k = 0; k < blocks; k++) begin
        arrival[i][(next_index[i] + k) % RING] = t;
        arrival_index[i][(next_index[i] + k) % RING] = next_index[i] + k;
      end
      next_index[i] += blocks;
    end
  endtask

  // Inputs read here are those of the cycle that just ended
  always @(posedge clk) begin
    lock_all = &unit_block_lock && &unit_oh_lock && &unit_mf_lock;
    quals_ok = &unit_cal_valid && unit_group_num[0] == unit_group_num[1] && unit_inst_num[0] != unit_inst_num[1];
    locked_history[cycle_count % HISTORY] = lock_all;
    ready_history[cycle_count % HISTORY] = lock_all && quals_ok;
    if (!unit_rst) begin
      check_outputs();
      model_step();
    end
    drive_next();
    cycle_count++;
  end

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic set_locks(input logic value);
    block_lock <= {2{value}};
    oh_lock    <= {2{value}};
    mf_lock    <= {2{value}};
    cal_valid  <= {2{value}};
  endtask

  // Restart both streams with instance 0 ahead by skew blocks, the first
  // multiframe start of instance 0 coming lead_in blocks after the restart
  task automatic restart(input string name, input int skew, input int lead_in, input int rate, input int bound);
    deliver <= 1'b0;
    set_locks(1'b0);
    run(20);
    next_index[0] = 40 * MULTIFRAME - lead_in;
    next_index[1] = next_index[0] - skew;
    for (int i = 0; i < 2; i++) begin
      bits[i] = 0;
      words[i] = 0;
      for (int k = 0; k < RING; k++)
        arrival_index[i][k] = -1;
    end
    rate_percent = rate;
    drift_bound = bound;
    rate_start = cycle_count + 1;
    phase_pairs = 0;
    $display("align_tb: %s: skew %0d blocks, valid %0d%%, drift bound %0d words", name, skew, rate, bound);
    deliver <= 1'b1;
    set_locks(1'b1);
    run(1);
  endtask

  // Run until the pairs are aligned and some have left
  task automatic expect_alignment(input int limit, input int extra);
    int waited;
    waited = 0;
    while (!aligned && waited < limit) begin
      run(1);
      waited++;
    end
    if (!aligned)
      fail($sformatf("no alignment within %0d cycles", limit));
    run(extra);
    $display("align_tb:   aligned after %0d cycles, %0d pairs checked", waited, phase_pairs);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("align_tb: seed %0d", seed);
    for (int i = 0; i < 2; i++) begin
      blk_valid[i] = '0;
      blk_data[i] = '0;
      blk_stamp[i] = '0;
      blk_tag[i] = '0;
      group_num[i] = 20'h12345;
      next_index[i] = 0;
      bits[i] = 0;
      words[i] = 0;
      for (int k = 0; k < RING; k++)
        arrival_index[i][k] = -1;
    end
    for (int k = 0; k < HISTORY; k++) begin
      locked_history[k] = 1'b0;
      ready_history[k] = 1'b0;
      arrived_count[0][k] = 0;
      arrived_count[1][k] = 0;
    end
    inst_num[0] = 8'd5;
    inst_num[1] = 8'd9;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    run(4);

    inst_num[0] <= 8'd5;
    inst_num[1] <= 8'd9;
    restart("zero skew", 0, 300, 78, 2);
    expect_alignment(3000, 3000);

    restart("zero skew, equal patterns", 0, 101, 100, 0);
    expect_alignment(3000, 500);

    inst_num[0] <= 8'd12;
    inst_num[1] <= 8'd3;
    restart("small skew, port 1 lower", 7, 200, 90, 3);
    expect_alignment(3000, 2500);

    inst_num[0] <= 8'd4;
    inst_num[1] <= 8'd6;
    restart("small negative skew", -13, 250, 66, 3);
    expect_alignment(3000, 2500);

    inst_num[0] <= 8'd9;
    inst_num[1] <= 8'd2;
    restart("skew near the limit, port 1 ahead", -566, 100, 78, 1);
    expect_alignment(3000, 3000);

    inst_num[0] <= 8'd1;
    inst_num[1] <= 8'd2;
    restart("skew near the limit, port 0 ahead, full rate", 568, 100, 100, 0);
    expect_alignment(3000, 2500);

    inst_num[0] <= 8'd7;
    inst_num[1] <= 8'd8;
    restart("skew beyond the limit", 620, 100, 85, 1);
    expect_alignment(4000, 2000);
    if (reload_lead < MULTIFRAME - 620 - 8 || reload_lead > MULTIFRAME - 620 + 8)
      fail($sformatf("reload skew %0d, expected the next multiframe start (%0d)", reload_lead, MULTIFRAME - 620));

    // The first multiframe start seen is the later one
    inst_num[0] <= 8'd3;
    inst_num[1] <= 8'd1;
    restart("search starts between the starts", 300, -100, 78, 2);
    expect_alignment(4000, 1500);
    if (reload_lead < 300 - 8 || reload_lead > 300 + 8)
      fail($sformatf("reload skew %0d, expected 300", reload_lead));

    // Lock loss in mid traffic, then relock on the same streams
    $display("align_tb: multiframe lock lost on port 1 for 40 cycles");
    mf_lock[1] <= 1'b0;
    run(2);
    if (aligned || pair_valid != 2'b00)
      fail("release goes on after the lock loss");
    run(38);
    mf_lock[1] <= 1'b1;
    phase_pairs = 0;
    expect_alignment(3000, 1500);

    $display("align_tb: block lock lost on port 0 for 10 cycles");
    block_lock[0] <= 1'b0;
    run(10);
    block_lock[0] <= 1'b1;
    phase_pairs = 0;
    expect_alignment(3000, 1000);

    // Mismatches hold the search
    inst_num[0] <= 8'd6;
    inst_num[1] <= 8'd5;
    group_num[1] <= 20'h54321;
    restart("group mismatch", 40, 100, 78, 2);
    run(2 * MULTIFRAME);
    if (aligned || !group_mismatch)
      fail("aligned despite the group mismatch");
    group_num[1] <= group_num[0];
    run(2);
    if (group_mismatch)
      fail("group_mismatch stays after the match");
    expect_alignment(3000, 500);

    inst_num[1] <= inst_num[0];
    restart("equal instance numbers", -40, 100, 78, 2);
    run(2 * MULTIFRAME);
    if (aligned || !inst_mismatch)
      fail("aligned despite equal instance numbers");
    inst_num[1] <= 8'd200;
    expect_alignment(3000, 500);

    // Drop one lock or calendar valid at random times, in the search and
    // while aligned. A calendar valid that falls leaves the alignment alone.
    inst_num[1] <= 8'd4;
    restart("random lock losses", 450, 100, 80, 2);
    for (int n = 0; n < 12; n++) begin
      int which;
      int port;
      int length;
      string name;
      run($urandom_range(2500, 50));
      which = $urandom_range(3);
      port = $urandom_range(1);
      length = $urandom_range(60, 1);
      case (which)
        0: begin
          name = "block lock";
          block_lock[port] <= 1'b0;
        end
        1: begin
          name = "frame lock";
          oh_lock[port] <= 1'b0;
        end
        2: begin
          name = "multiframe lock";
          mf_lock[port] <= 1'b0;
        end
        default: begin
          name = "calendar valid";
          cal_valid[port] <= 1'b0;
        end
      endcase
      $display("align_tb: %s of port %0d low for %0d cycles, aligned %b", name, port, length, aligned);
      run(length);
      set_locks(1'b1);
    end
    expect_alignment(3000, 500);

    // Clear the reload counter
    $display("align_tb: clear with %0d reloads counted", realign_count);
    clear <= 1'b1;
    run(4);
    clear <= 1'b0;
    run(2);
    if (realign_count != 16'd0)
      fail("realign_count not cleared");

    $display("align_tb: %0d pairs checked, %0d reloads, largest lead %0d blocks", pairs_checked, reloads_seen,
             largest_lead);
    if (reloads_seen < 13)
      fail($sformatf("%0d reloads, expected at least 13", reloads_seen));
    if (errors == 0) begin
      $display("align_tb: PASS");
      $finish;
    end else begin
      $display("align_tb: FAIL, %0d errors", errors);
      $fatal(1, "align_tb failed");
    end
  end

endmodule
