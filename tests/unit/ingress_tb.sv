// Ingress unit testbench

`timescale 1ns / 1ps

module ingress_tb;

  logic         clk = 1'b0;
  logic         rst;
  logic [127:0] ig_data;
  logic         ig_valid;
  logic         ig_fs;
  logic [4:0]   cycle;
  logic [1:0]   blk_valid;
  logic [131:0] blk_data;
  logic [9:0]   blk_stamp;
  logic         block_lock;
  logic [15:0]  frame_count;

  fxdm_ingress dut (
    .test_enable (1'b0),
    .clk         (clk),
    .rst         (rst),
    .ig_data     (ig_data),
    .ig_valid    (ig_valid),
    .ig_fs       (ig_fs),
    .cycle       (cycle),
    .blk_valid   (blk_valid),
    .blk_data    (blk_data),
    .blk_stamp   (blk_stamp),
    .block_lock  (block_lock),
    .frame_count (frame_count)
  );

  always #5 clk = ~clk;

  // Stream of the current run
  logic [65:0] blocks [$];
  logic        junk [$];
  longint      word_cycle [$];
  bit          corrupt [longint];
  longint      offset;
  longint      stream_words;

  // Valid pattern of the current run
  int          pattern;
  int          valid_percent;
  int          gap_left;

  // Checker state. The counters start at zero in their declarations, as
  // the simulator carried a zero set in the initial block past later waits.
  longint      now = 0;
  longint      next_block;
  bit          tracking;
  bit          checking;
  longint      delivered;
  longint      first_block;
  longint      lock_changes = 0;
  int          errors = 0;
  int          expected_frames;

  function automatic logic [65:0] make_block(longint index);
    logic [65:0] value;
    value[65:34] = $urandom;
    value[33:2]  = $urandom;
    value[1:0]   = $urandom_range(0, 1) ? 2'b01 : 2'b10;
    if (corrupt.exists(index))
      value[1:0] = $urandom_range(0, 1) ? 2'b00 : 2'b11;
    return value;
  endfunction

  function automatic logic stream_bit(longint position);
    longint index;
    if (position < offset)
      return junk[position];
    index = (position - offset) / 66;
    while (blocks.size() <= index)
      blocks.push_back(make_block(blocks.size()));
    return blocks[index][(position - offset) % 66];
  endfunction

  // Ingress cycle of the word that holds the last bit of a block
  function automatic longint stamp_of(longint index);
    longint word_index;
    word_index = (offset + 66 * index + 65) / 128;
    if (word_index >= word_cycle.size())
      return -1;
    return word_cycle[word_index];
  endfunction

  function automatic bit next_valid();
    case (pattern)
      0: return 1'b1;
      1: return ($urandom_range(0, 99) < valid_percent);
      2: return (now % 4) != 3;
      default: begin
        if (gap_left > 0) begin
          gap_left--;
          return 1'b0;
        end
        if ($urandom_range(0, 99) < 30)
          gap_left = $urandom_range(0, 2);
        return 1'b1;
      end
    endcase
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", now, message);
  endtask

  // Compare the outputs with the blocks due in this cycle
  task automatic check_outputs();
    longint     due;
    logic [1:0] expected_valid;

    if (!checking)
      return;

    if (!tracking && blk_valid != 2'b00) begin
      for (longint index = 0; index < blocks.size(); index++) begin
        if (blocks[index] == blk_data[65:0] && stamp_of(index) + 2 == now) begin
          tracking   = 1'b1;
          next_block = index;
          $display("  first block %0d delivered in cycle %0d", index, now);
          first_block = index;
          break;
        end
      end
      if (!tracking)
        fail("first delivered block is not in the stream at its cycle");
    end

    if (blk_valid == 2'b10)
      fail("blk_valid is 2'b10");

    if (!tracking)
      return;

    // Skip blocks that ended in words discarded by reset
    while (stamp_of(next_block) < -1)
      next_block++;

    if (stamp_of(next_block) >= 0 && stamp_of(next_block) + 2 < now)
      fail($sformatf("block %0d was never delivered", next_block));

    due = 0;
    while (stamp_of(next_block + due) >= 0 && stamp_of(next_block + due) + 2 == now)
      due++;
    if (due > 2)
      fail("more than two blocks due in one cycle");

    expected_valid = block_lock ? (due == 0 ? 2'b00 : due == 1 ? 2'b01 : 2'b11) : 2'b00;
    if (blk_valid != expected_valid) begin
      fail($sformatf("blk_valid %b, expected %b (block %0d)", blk_valid, expected_valid, next_block));
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (blk_valid[k]) begin
          if (blk_data[66 * k +: 66] != blocks[next_block + k])
            fail($sformatf("block %0d data mismatch", next_block + k));
          if (blk_stamp[5 * k +: 5] != 5'(stamp_of(next_block + k)))
            fail($sformatf("block %0d stamp %0d, expected %0d", next_block + k,
                           blk_stamp[5 * k +: 5], 5'(stamp_of(next_block + k))));
          delivered++;
        end
      end
    end
    next_block += due;
  endtask

  // Drive the word for the next ingress cycle
  bit reset_request;
  bit quiet_reset;
  bit idle_request;
  bit last_lock;

  function automatic void drive();
    logic [127:0] data;
    bit           valid;
    bit           fs;
    valid = next_valid() && !(reset_request && quiet_reset) && !idle_request;
    fs    = $urandom_range(0, 15) == 0;
    data  = {$urandom, $urandom, $urandom, $urandom};
    if (valid) begin
      for (int i = 0; i < 128; i++)
        data[i] = stream_bit(128 * stream_words + i);
      stream_words++;
      word_cycle.push_back(reset_request ? -100 : now + 1);
    end
    rst      <= reset_request;
    ig_data  <= data;
    ig_valid <= valid;
    ig_fs    <= fs;
    if (reset_request)
      expected_frames = 0;
    else if (valid && fs)
      expected_frames++;
  endfunction

  always @(posedge clk) begin
    now++;
    cycle <= 5'(now);
    drive();
  end

  always @(negedge clk) begin
    check_outputs();
    if (block_lock != last_lock)
      lock_changes++;
    last_lock = block_lock;
  end

  task automatic run_cycles(int count, bit reset);
    reset_request = reset;
    repeat (count) @(posedge clk);
    reset_request = 1'b0;
  endtask

  // Wait for lock and report how long it took
  task automatic wait_lock(string label, int limit);
    longint begin_cycle;
    begin_cycle = now;
    while (!block_lock && now - begin_cycle < limit)
      @(posedge clk);
    if (!block_lock)
      fail($sformatf("%s: no lock within %0d cycles", label, limit));
    else
      $display("  %s: locked after %0d cycles", label, now - begin_cycle);
  endtask

  // Corrupt headers of future blocks
  function automatic void corrupt_blocks(longint first, int count, int spacing);
    for (int i = 0; i < count; i++)
      corrupt[first + i * spacing] = 1'b1;
  endfunction

  task automatic run_one(int run, longint run_offset, int run_pattern);
    longint changes_before;
    longint first;

    blocks.delete();
    junk.delete();
    word_cycle.delete();
    corrupt.delete();
    offset       = run_offset;
    stream_words = 0;
    pattern      = run_pattern;
    valid_percent = $urandom_range(50, 95);
    gap_left     = 0;
    tracking     = 1'b0;
    delivered    = 0;
    first_block  = -1;
    for (longint i = 0; i < offset; i++)
      junk.push_back(1'($urandom_range(0, 1)));

    $display("run %0d: offset %0d bits, valid pattern %0d (%0d%%)", run, offset, pattern, valid_percent);

    // Reset with words arriving, which must be discarded
    checking = 1'b0;
    run_cycles(6, 1'b1);
    checking = 1'b1;

    // Lock from the initial offset
    wait_lock("initial lock", 3000);
    run_cycles(800, 1'b0);

    // From an aligned start, lock comes exactly with the 64th header, and
    // the first block out is the first block of that word.
    if (quiet_reset && offset == 0) begin
      longint expected_first;
      expected_first = 63;
      while (stamp_of(expected_first - 1) == stamp_of(63))
        expected_first--;
      if (first_block != expected_first)
        fail($sformatf("first block %0d, expected %0d", first_block, expected_first));
      else
        $display("  aligned start: lock at the 64th header");
    end

    // Fifteen bad headers in a row must not drop lock
    changes_before = lock_changes;
    first = blocks.size() + 8;
    corrupt_blocks(first, 15, 1);
    run_cycles(300, 1'b0);
    if (lock_changes != changes_before || !block_lock)
      fail("lock dropped on 15 bad headers");
    else
      $display("  15 bad headers in a row: lock held");

    // One bad header in four must drop lock, then lock again
    first = blocks.size() + 8;
    corrupt_blocks(first, 32, 4);
    changes_before = lock_changes;
    run_cycles(150, 1'b0);
    if (lock_changes == changes_before)
      fail("lock held through one bad header in four");
    wait_lock("relock after 16 in 64", 3000);
    run_cycles(300, 1'b0);

    // Thirty-one bad headers in a row must drop lock
    first = blocks.size() + 8;
    corrupt_blocks(first, 31, 1);
    changes_before = lock_changes;
    run_cycles(100, 1'b0);
    if (lock_changes == changes_before)
      fail("lock held through 31 bad headers");
    wait_lock("relock after 31 in a row", 3000);
    run_cycles(300, 1'b0);

    // Reset in mid traffic
    run_cycles(3, 1'b1);
    if (block_lock || blk_valid != 2'b00)
      fail("lock or blocks during reset");
    wait_lock("relock after reset", 3000);
    run_cycles(500, 1'b0);

    // Frame starts counted since the reset, once the last word is in
    idle_request = 1'b1;
    run_cycles(4, 1'b0);
    idle_request = 1'b0;
    if (frame_count != 16'(expected_frames))
      fail($sformatf("frame_count %0d, expected %0d", frame_count, expected_frames));

    $display("  %0d blocks delivered and checked, frame_count %0d", delivered, frame_count);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    last_lock     = 1'b0;
    reset_request = 1'b1;
    idle_request  = 1'b0;
    checking      = 1'b0;
    rst           = 1'b1;
    ig_valid      = 1'b0;
    ig_fs         = 1'b0;
    ig_data       = '0;
    cycle         = '0;

    quiet_reset = 1'b1;
    run_one(0, 0, 0);
    quiet_reset = 1'b0;
    run_one(1, 65, 1);
    run_one(2, 1, 2);
    for (int run = 3; run < 12; run++)
      run_one(run, $urandom_range(0, 127), run % 4);

    if (errors == 0) begin
      $display("PASS ingress_tb: 12 runs, no errors");
      $finish;
    end else begin
      $display("FAIL ingress_tb: %0d errors", errors);
      $fatal(1, "ingress_tb failed");
    end
  end

endmodule
