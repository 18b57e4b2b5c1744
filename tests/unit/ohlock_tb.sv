// Overhead lock unit testbench

`timescale 1ns / 1ps

module ohlock_tb;

  logic         clk_core = 1'b0;
  logic         clk_qtr = 1'b0;
  logic         rst_core;
  logic         rst_qtr;
  logic [1:0]   blk_valid;
  logic [131:0] blk_data;
  logic         block_lock;
  logic [9:0]   cal_reps;
  logic         clear;
  logic [3:0]   blk_tag;
  logic         oh_lock;
  logic         mf_lock;
  logic [19:0]  group_num;
  logic [7:0]   inst_num;
  logic         c_bit;
  logic         cal_valid;
  logic [319:0] cal_a;
  logic [319:0] cal_b;
  logic [15:0]  crc_err;

  fxdm_ohlock dut (
    .test_enable (1'b0),
    .clk_core   (clk_core),
    .clk_qtr    (clk_qtr),
    .rst_core   (rst_core),
    .rst_qtr    (rst_qtr),
    .blk_valid  (blk_valid),
    .blk_data   (blk_data),
    .block_lock (block_lock),
    .cal_reps   (cal_reps),
    .clear      (clear),
    .blk_tag    (blk_tag),
    .oh_lock    (oh_lock),
    .mf_lock    (mf_lock),
    .group_num  (group_num),
    .inst_num   (inst_num),
    .c_bit      (c_bit),
    .cal_valid  (cal_valid),
    .cal_a      (cal_a),
    .cal_b      (cal_b),
    .crc_err    (crc_err)
  );

  // Clocks: clk_qtr rises with every fourth rising edge of clk_core
  int phase = 0;

  initial begin
    forever begin
      #5;
      clk_core = 1'b1;
      if (phase == 0)
        clk_qtr = 1'b1;
      if (phase == 2)
        clk_qtr = 1'b0;
      #5;
      clk_core = 1'b0;
      phase = (phase + 1) % 4;
    end
  end

  // Stream of one instance
  longint      period;
  logic [19:0] group_value;
  logic [7:0]  instance_value;
  logic [15:0] entry_a [20];
  logic [15:0] entry_b [20];
  bit          corrupt_type [longint];
  bit          flip_omf [longint];
  bit          bad_crc [longint];
  int          flip_c [longint];

  // Loop bounds are variables so that the simulator keeps the loops rolled,
  // which keeps the build short
  int block_bits = 66;
  int lanes = 2;
  int slots = 20;

  function automatic logic [15:0] crc16(logic [65:0] word [3]);
    logic [15:0] value;
    logic        feedback;
    value = '0;
    for (int position = 0; position < 3; position++) begin
      for (int k = 2; k < block_bits; k++) begin
        feedback = (position == 2 && k >= 50) ? value[15] : word[position][k] ^ value[15];
        value = {value[14:0], 1'b0} ^ (feedback ? 16'h8005 : 16'h0000);
      end
    end
    return value;
  endfunction

  function automatic bit c_of(longint frame);
    return ((frame / 3) % 2) == 1;
  endfunction

  function automatic logic [65:0] overhead_block(longint frame, int position);
    logic [65:0] word [3];
    int          number;
    bit          omf;
    number = int'(frame % 32);
    omf    = number >= 16;
    if (flip_omf.exists(frame))
      omf = !omf;
    word[0] = '0;
    word[0][1:0]   = 2'b10;
    word[0][9:2]   = 8'h4B;
    word[0][10]    = c_of(frame) ^ (flip_c.exists(frame) && flip_c[frame] == 0);
    word[0][11]    = omf;
    word[0][33:14] = group_value;
    word[0][37:34] = 4'h5;
    word[1] = '0;
    word[1][1:0]   = 2'b01;
    word[1][9:2]   = instance_value;
    word[1][10]    = c_of(frame) ^ (flip_c.exists(frame) && flip_c[frame] == 1);
    word[2] = '0;
    word[2][1:0]   = 2'b01;
    word[2][17:2]  = number < 20 ? entry_a[number] : 16'h0000;
    word[2][33:18] = number < 20 ? entry_b[number] : 16'h0000;
    word[2][34]    = c_of(frame) ^ (flip_c.exists(frame) && flip_c[frame] == 2);
    word[2][65:50] = crc16(word);
    if (bad_crc.exists(frame))
      word[2][2] = !word[2][2];
    if (corrupt_type.exists(frame))
      word[0][9:2] = 8'h4C;
    return word[position];
  endfunction

  function automatic logic [65:0] stream_block(longint index);
    longint count;
    logic [65:0] value;
    count = index / period;
    value = {$urandom, $urandom, 2'b01};
    if (index % period == 0 && count % 8 < 3)
      value = overhead_block(count / 8, int'(count % 8));
    return value;
  endfunction

  // Reference model, one block at a time
  localparam int HUNT  = 0;
  localparam int CHECK = 1;
  localparam int LOCK  = 2;

  int          model_state;
  longint      model_remain;
  int          model_position;
  int          model_misses;
  int          model_mf;
  int          model_frame;
  bit          model_omf_last;
  bit          model_omf_known;
  bit          model_omf_wrong;
  logic [65:0] model_word [3];
  int          model_held_frame;
  bit          model_held_mf;
  logic [19:0] model_group;
  logic [7:0]  model_instance;
  bit          model_c;
  logic [15:0] model_cal_a [20];
  logic [15:0] model_cal_b [20];
  bit          model_seen [20];
  int          model_crc_err;
  longint      lock_events = 0;

  function automatic void model_reset_frame();
    model_state = HUNT;
    model_mf    = HUNT;
    model_omf_known = 1'b0;
    for (int slot = 0; slot < slots; slot++)
      model_seen[slot] = 1'b0;
  endfunction

  function automatic void model_frame_done();
    logic [15:0] crc;
    crc = crc16(model_word);
    if (crc != model_word[2][65:50]) begin
      if (model_crc_err < 65535)
        model_crc_err++;
      return;
    end
    model_group    = model_word[0][33:14];
    model_instance = model_word[1][9:2];
    if (model_held_mf && model_mf == LOCK && model_held_frame >= 16)
      model_c = (model_word[0][10] + model_word[1][10] + model_word[2][34]) >= 2;
    if (model_held_mf && model_mf == LOCK && model_held_frame < 20) begin
      model_cal_a[model_held_frame] = model_word[2][17:2];
      model_cal_b[model_held_frame] = model_word[2][33:18];
      model_seen[model_held_frame]  = 1'b1;
    end
  endfunction

  function automatic void model_multiframe(bit candidate, bit omf);
    int step;
    step = (model_frame + 1) % 32;
    case (model_mf)
      HUNT: begin
        if (!candidate) begin
          model_omf_known = 1'b0;
        end else begin
          if (model_omf_known && model_omf_last && !omf) begin
            model_mf    = CHECK;
            model_frame = 0;
          end
          model_omf_last  = omf;
          model_omf_known = 1'b1;
        end
      end
      CHECK: begin
        model_frame = step;
        if (!candidate) begin
          model_mf        = HUNT;
          model_omf_known = 1'b0;
        end else if (omf != (step == 16)) begin
          model_mf        = HUNT;
          model_omf_last  = omf;
          model_omf_known = 1'b1;
        end else if (step == 16) begin
          model_mf        = LOCK;
          model_omf_wrong = 1'b0;
        end
      end
      default: begin
        model_frame = step;
        if (!candidate) begin
          // A missed frame start carries no OMF, so it is neither right nor wrong
        end else if (omf == (step >= 16)) begin
          model_omf_wrong = 1'b0;
        end else if (!model_omf_wrong) begin
          model_omf_wrong = 1'b1;
        end else begin
          model_mf        = HUNT;
          model_omf_last  = omf;
          model_omf_known = 1'b1;
        end
      end
    endcase
    if (model_mf != LOCK)
      for (int slot = 0; slot < slots; slot++)
        model_seen[slot] = 1'b0;
  endfunction

  // Advance the model by one block and give its tag
  function automatic logic [1:0] model_block(logic [65:0] value);
    bit       candidate;
    bit       at_overhead;
    int       position;
    logic [1:0] tag;
    candidate   = value[1:0] == 2'b10 && value[9:2] == 8'h4B && value[37:34] == 4'h5;
    at_overhead = model_state != HUNT && model_remain == 0;
    tag[0] = at_overhead && model_state == LOCK;
    tag[1] = tag[0] && model_position == 0 && model_mf == LOCK && model_frame == 31;

    if (model_state == HUNT) begin
      if (candidate) begin
        model_state    = CHECK;
        model_position = 1;
        model_remain   = period - 1;
      end
      return tag;
    end
    if (!at_overhead) begin
      model_remain--;
      return tag;
    end

    model_remain   = period - 1;
    position       = model_position;
    model_position = (model_position + 1) % 8;

    if (position == 0) begin
      if (candidate) begin
        if (model_state == CHECK)
          lock_events++;
        model_state  = LOCK;
        model_misses = 0;
      end else if (model_state == CHECK || model_misses == 4) begin
        model_state = HUNT;
      end else begin
        model_misses++;
      end
      if (model_state == LOCK) begin
        model_multiframe(candidate, value[11]);
        model_word[0]    = value;
        model_held_frame = model_frame;
        model_held_mf    = model_mf == LOCK;
      end else begin
        model_mf        = HUNT;
        model_omf_known = 1'b0;
        for (int slot = 0; slot < slots; slot++)
          model_seen[slot] = 1'b0;
      end
    end else if (model_state == LOCK && position == 1) begin
      model_word[1] = value;
    end else if (model_state == LOCK && position == 2) begin
      model_word[2] = value;
      model_frame_done();
    end
    return tag;
  endfunction

  function automatic bit model_cal_valid();
    if (model_mf != LOCK)
      return 1'b0;
    for (int slot = 0; slot < slots; slot++)
      if (!model_seen[slot])
        return 1'b0;
    return 1'b1;
  endfunction

  // Checker state. The counters start at zero in their declarations, as
  // the simulator carried a zero set in the initial block past later waits.
  longint now = 0;
  longint next_index;
  int     errors = 0;
  int     rate;
  bit     lock_request;
  bit     checking;
  longint qtr_checks = 0;
  longint tagged_overhead = 0;
  longint tagged_mfs = 0;
  bit     last_oh_lock;
  bit     last_mf_lock;
  bit     last_cal_valid;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", now, message);
  endfunction

  // Compare the quarter-rate outputs once they have settled
  function automatic void check_fields();
    qtr_checks++;
    if (group_num != model_group)
      fail($sformatf("group_num %h, expected %h", group_num, model_group));
    if (inst_num != model_instance)
      fail($sformatf("inst_num %h, expected %h", inst_num, model_instance));
    if (c_bit != model_c)
      fail($sformatf("c_bit %b, expected %b", c_bit, model_c));
    if (crc_err != 16'(model_crc_err))
      fail($sformatf("crc_err %0d, expected %0d", crc_err, model_crc_err));
    if (cal_valid != model_cal_valid())
      fail($sformatf("cal_valid %b, expected %b", cal_valid, model_cal_valid()));
    for (int slot = 0; slot < slots; slot++) begin
      if (cal_a[16 * slot +: 16] != model_cal_a[slot] || cal_b[16 * slot +: 16] != model_cal_b[slot])
        fail($sformatf("calendar slot %0d: %h %h, expected %h %h", slot, cal_a[16 * slot +: 16],
                       cal_b[16 * slot +: 16], model_cal_a[slot], model_cal_b[slot]));
    end
  endfunction

  // Deliver blocks on the core clock
  logic [65:0] bus_block [2];
  longint      bus_index [2];

  always @(posedge clk_core) begin
    int count;
    now++;
    count = rate >= 100 ? 2 : $urandom_range(0, 99) < rate ? ($urandom_range(0, 2) == 0 ? 1 : 2) : 0;
    if (!lock_request)
      count = 0;
    for (int k = 0; k < 2; k++) begin
      bus_block[k] = {$urandom, $urandom, 2'b11};
      bus_index[k] = -1;
      if (k < count) begin
        bus_block[k] = stream_block(next_index);
        bus_index[k] = next_index;
        next_index++;
      end
    end
    blk_valid  <= count == 2 ? 2'b11 : count == 1 ? 2'b01 : 2'b00;
    blk_data   <= {bus_block[1], bus_block[0]};
    block_lock <= lock_request;
  end

  always @(negedge clk_core) begin
    logic [1:0] tag;
    bit         settle;
    if (checking) begin
      // Lock levels reflect the blocks of earlier cycles
      if (oh_lock != (model_state == LOCK))
        fail($sformatf("oh_lock %b, model state %0d", oh_lock, model_state));
      if (mf_lock != (model_mf == LOCK))
        fail($sformatf("mf_lock %b, model state %0d", mf_lock, model_mf));
      if (oh_lock != last_oh_lock)
        $display("  cycle %0d: oh_lock %b before block %0d", now, oh_lock, bus_index[0]);
      if (mf_lock != last_mf_lock)
        $display("  cycle %0d: mf_lock %b before block %0d", now, mf_lock, bus_index[0]);
      if (cal_valid != last_cal_valid)
        $display("  cycle %0d: cal_valid %b", now, cal_valid);
      last_oh_lock   = oh_lock;
      last_mf_lock   = mf_lock;
      last_cal_valid = cal_valid;

      // Fields of the last frame must be out before position 3 of it
      settle = 1'b0;
      for (int k = 0; k < 2; k++)
        if (blk_valid[k] && model_state == LOCK && model_remain == k && model_position == 3)
          settle = 1'b1;
      if (settle)
        check_fields();

      // Tags of the blocks on the bus
      for (int k = 0; k < lanes; k++) begin
        tag = 2'b00;
        if (blk_valid[k])
          tag = model_block(bus_block[k]);
        if (blk_tag[2 * k +: 2] != tag)
          fail($sformatf("block %0d tag %b, expected %b", bus_index[k], blk_tag[2 * k +: 2], tag));
        tagged_overhead += tag[0];
        tagged_mfs      += tag[1];

      end
    end
    if (!block_lock)
      model_reset_frame();
  end

  // Pulse clear for one quarter-rate cycle. Inputs from these tasks change
  // 1 ns after the edge, so that clock gates and flip-flops see them at the
  // same edge.
  task automatic pulse_clear();
    @(posedge clk_qtr);
    clear <= #1 1'b1;
    @(posedge clk_qtr);
    clear <= #1 1'b0;
    model_crc_err = 0;
  endtask

  task automatic run_blocks(longint count);
    longint last;
    last = next_index + count;
    while (next_index < last)
      @(posedge clk_core);
  endtask

  // Run up to a block index, which must not have been delivered yet
  task automatic run_to(longint index);
    while (next_index < index)
      @(posedge clk_core);
  endtask

  function automatic longint frame_index(longint frame);
    return frame * 8 * period;
  endfunction

  function automatic longint next_frame();
    return next_index / (8 * period) + 1;
  endfunction

  // Give the levels two cycles to follow the last block
  task automatic settle();
    repeat (2) @(posedge clk_core);
  endtask

  function automatic void expect_level(string name, bit value, bit expected);
    if (value != expected)
      fail($sformatf("%s is %b, expected %b", name, value, expected));
    else
      $display("  %s %b as expected", name, value);
  endfunction

  task automatic run_one(int run, int reps, int reps_register, bit full);
    longint start;
    longint frame;
    longint expected_lock;

    period         = 20 * reps + 1;
    group_value    = 20'($urandom);
    instance_value = 8'($urandom);
    for (int slot = 0; slot < slots; slot++) begin
      entry_a[slot] = 16'($urandom);
      entry_b[slot] = 16'($urandom);
    end
    corrupt_type.delete();
    flip_omf.delete();
    bad_crc.delete();
    flip_c.delete();
    rate = 70;

    // Reset both domains together
    checking     = 1'b0;
    lock_request = 1'b0;
    cal_reps     = 10'(reps_register);
    rst_core     = 1'b1;
    rst_qtr      = 1'b1;
    repeat (16) @(posedge clk_core);
    wait (phase == 3);
    @(posedge clk_core);
    rst_core <= #1 1'b0;
    rst_qtr  <= #1 1'b0;

    model_reset_frame();
    model_group    = '0;
    model_instance = '0;
    model_c        = 1'b0;
    model_crc_err  = 0;
    for (int slot = 0; slot < slots; slot++) begin
      model_cal_a[slot] = '0;
      model_cal_b[slot] = '0;
    end
    last_oh_lock   = 1'b0;
    last_mf_lock   = 1'b0;
    last_cal_valid = 1'b0;

    start      = $urandom_range(0, 32 * 8 * int'(period) - 1);
    next_index = start;
    $display("run %0d: N = %0d (CAL_REPS %0d), period %0d blocks, first block %0d",
             run, reps, reps_register, period, start);

    // One C copy in seven frames disagrees, and the majority must win
    for (longint f = 0; f < 400; f += 7)
      flip_c[f] = int'(f / 7 % 3);

    // Acquire frame and multiframe lock
    @(posedge clk_core);
    checking     = 1'b1;
    lock_request = 1'b1;

    // Lock comes exactly one frame after the first frame start
    frame = (start + 8 * period - 1) / (8 * period);
    expected_lock = frame_index(frame + 1) + 1;
    run_to(expected_lock - 2);
    if (oh_lock)
      fail("frame lock before the second frame start");
    run_blocks(8);
    settle();
    expect_level("oh_lock one frame after the first frame start", oh_lock, 1'b1);

    // Multiframe lock at frame 16 of the first multiframe seen whole
    frame = (frame + 1) / 32 * 32 + 32;
    run_to(frame_index(frame + 16) - 2);
    if (mf_lock)
      fail("multiframe lock before frame 16");
    run_blocks(8);
    settle();
    expect_level("mf_lock at frame 16", mf_lock, 1'b1);

    if (!full) begin
      run_to(frame_index(frame + 32 + 21));
      settle();
      expect_level("cal_valid after frames 0 to 19", cal_valid, 1'b1);
      checking = 1'b0;
      return;
    end

    // A bad CRC in the first frame of slot 8 holds cal_valid back a multiframe
    bad_crc[frame + 32 + 8] = 1'b1;
    run_to(frame_index(frame + 32 + 21));
    settle();
    expect_level("cal_valid with slot 8 missing", cal_valid, 1'b0);
    run_to(frame_index(frame + 64 + 21));
    settle();
    expect_level("cal_valid once slot 8 has come", cal_valid, 1'b1);
    if (crc_err != 16'd1)
      fail($sformatf("crc_err %0d after one bad frame", crc_err));

    // Clear the CRC error count
    run_to(frame_index(frame + 64 + 22) + 3 * period + 1);
    pulse_clear();
    run_blocks(2 * period);
    if (crc_err != 16'd0)
      fail($sformatf("crc_err %0d after clear", crc_err));
    else
      $display("  crc_err cleared");

    // At full rate, one wrong OMF keeps multiframe lock and two lose it
    rate = 100;
    frame = next_frame() / 32 * 32 + 32;
    flip_omf[frame + 5] = 1'b1;
    run_to(frame_index(frame + 8));
    settle();
    expect_level("mf_lock after one wrong OMF", mf_lock, 1'b1);
    flip_omf[frame + 32 + 5] = 1'b1;
    flip_omf[frame + 32 + 6] = 1'b1;
    run_to(frame_index(frame + 32 + 8));
    settle();
    expect_level("mf_lock after two wrong OMF", mf_lock, 1'b0);
    settle();
    expect_level("oh_lock after two wrong OMF", oh_lock, 1'b1);
    settle();
    expect_level("cal_valid after multiframe loss", cal_valid, 1'b0);
    rate = 70;
    run_to(frame_index(frame + 96 + 17));
    settle();
    expect_level("mf_lock again", mf_lock, 1'b1);

    // Four missed frame starts keep frame lock and five lose it
    frame = next_frame() + 2;
    for (longint f = frame; f < frame + 4; f++)
      corrupt_type[f] = 1'b1;
    run_to(frame_index(frame + 5));
    settle();
    expect_level("oh_lock after four missed frame starts", oh_lock, 1'b1);
    settle();
    expect_level("mf_lock after four missed frame starts", mf_lock, 1'b1);
    frame = next_frame() + 2;
    for (longint f = frame; f < frame + 5; f++)
      corrupt_type[f] = 1'b1;
    run_to(frame_index(frame + 5) + 2);
    settle();
    expect_level("oh_lock after five missed frame starts", oh_lock, 1'b0);
    settle();
    expect_level("mf_lock after five missed frame starts", mf_lock, 1'b0);
    run_to(frame_index(frame + 7) + 2);
    settle();
    expect_level("oh_lock again", oh_lock, 1'b1);

    // Losing block lock drops both locks, and the stream skips ahead
    run_blocks(1000);
    lock_request = 1'b0;
    repeat (3) @(posedge clk_core);
    next_index += $urandom_range(1, 3000);
    lock_request = 1'b1;
    repeat (3) @(posedge clk_core);
    settle();
    expect_level("oh_lock after block lock loss", oh_lock, 1'b0);
    run_to(frame_index(next_frame() + 1) + 2);
    settle();
    expect_level("oh_lock after block lock returns", oh_lock, 1'b1);
    run_to(frame_index(next_frame() + 80));
    settle();
    expect_level("cal_valid at the end", cal_valid, 1'b1);

    run_blocks(4 * period);
    check_fields();
    checking = 1'b0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    rst_core        = 1'b1;
    rst_qtr         = 1'b1;
    clear           = 1'b0;
    blk_valid       = 2'b00;
    blk_data        = '0;
    block_lock      = 1'b0;
    lock_request    = 1'b0;
    cal_reps        = 10'd1;

    // Full run at N = 1, then CAL_REPS 0 and N = 2 up to cal_valid
    for (int run = 0; run < 3; run++)
      run_one(run, run < 2 ? 1 : 2, run == 0 ? 1 : run == 1 ? 0 : 2, run == 0);

    $display("%0d overhead tags and %0d multiframe tags checked, %0d field checks, %0d frame locks",
             tagged_overhead, tagged_mfs, qtr_checks, lock_events);
    if (errors == 0) begin
      $display("PASS ohlock_tb: 3 runs, no errors");
      $finish;
    end else begin
      $display("FAIL ohlock_tb: %0d errors", errors);
      $fatal(1, "ohlock_tb failed");
    end
  end

endmodule
