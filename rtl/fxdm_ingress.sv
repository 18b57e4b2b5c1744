// Ingress and block lock

module fxdm_ingress (
  input  logic         test_enable,
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] ig_data,
  input  logic         ig_valid,
  input  logic         ig_fs,
  input  logic [4:0]   cycle,
  output logic [1:0]   blk_valid,
  output logic [131:0] blk_data,
  output logic [9:0]   blk_stamp,
  output logic         block_lock,
  output logic [15:0]  frame_count
);

  // Register the ingress word
  logic [127:0] word;
  logic         word_valid;
  logic         word_fs;

  always_ff @(posedge clk) begin
    word <= ig_data;
    if (rst) begin
      word_valid <= 1'b0;
      word_fs    <= 1'b0;
    end else begin
      word_valid <= ig_valid;
      word_fs    <= ig_fs;
    end
  end

  // Count frame starts
  logic frame_count_enable;
  logic frame_count_clk;

  assign frame_count_enable = rst || (word_valid && word_fs);

  fxdm_clock_gate u_frame_count_gate (
    .clk         (clk),
    .enable      (frame_count_enable),
    .test_enable (test_enable),
    .clk_gated   (frame_count_clk)
  );

  always_ff @(posedge frame_count_clk) begin
    if (rst)
      frame_count <= '0;
    else
      frame_count <= frame_count + 16'd1;
  end

  // Keep the tail of the last valid word
  logic [64:0] last_tail;
  logic        last_tail_clk;

  fxdm_clock_gate u_last_tail_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (test_enable),
    .clk_gated   (last_tail_clk)
  );

  always_ff @(posedge last_tail_clk) begin
    last_tail <= word[127:63];
  end

  // The next block starts at bit start of {word, last_tail}. The leftover of
  // the last word is 65 - start bits, and start = 66 means that bit 0 of the
  // next word is skipped after a slip.
  logic [6:0] start;
  logic [8:0] coarse_select;
  logic       two_blocks;

  assign two_blocks = start <= 7'd61;

  // Select the window in steps of eight bits
  logic [192:0] window;
  logic [202:0] window_padded;
  logic [138:0] coarse;

  assign window = {word, last_tail};
  assign window_padded = {10'd0, window};

  always_comb begin
    coarse = '0;
    for (int step = 0; step < 9; step++) begin
      if (coarse_select[step])
        coarse = coarse | window_padded[8 * step +: 139];
    end
  end

  // Check both sync headers
  logic [1:0] header_ok;

  assign header_ok[0] = ^coarse[{5'd0, start[2:0]} +: 2];
  assign header_ok[1] = ^coarse[{5'd0, start[2:0]} + 8'd66 +: 2];

  // Carry the word to the middle stage
  logic [138:0] mid_coarse;
  logic [2:0]   mid_fine;
  logic         mid_valid;
  logic         mid_two;
  logic         mid_stale;
  logic [1:0]   mid_header_ok;
  logic [4:0]   mid_stamp;
  logic         slip;

  always_ff @(posedge clk) begin
    mid_coarse    <= coarse;
    mid_fine      <= start[2:0];
    mid_two       <= two_blocks;
    mid_header_ok <= header_ok;
    mid_stamp     <= cycle;
    if (rst) begin
      mid_valid <= 1'b0;
      mid_stale <= 1'b0;
    end else begin
      mid_valid <= word_valid;
      mid_stale <= slip;
    end
  end

  // Track block lock
  logic       locked;
  logic [5:0] good_count;
  logic [5:0] window_count;
  logic [4:0] error_count;
  logic       header_check;
  logic       locked_checked;
  logic       slip_checked;
  logic       locked_next;
  logic [5:0] good_count_next;
  logic [5:0] window_count_next;
  logic [4:0] error_count_next;

  // Slip at most once per word. The rest of the word and the next word were
  // cut at the old boundary, so their headers are not counted.
  assign header_check = mid_valid && !mid_stale;

  // Check the headers of the middle stage
  always_comb begin
    locked_checked    = locked;
    good_count_next   = good_count;
    window_count_next = window_count;
    error_count_next  = error_count;
    slip_checked      = 1'b0;
    for (int k = 0; k < 2; k++) begin
      if ((k == 0 || mid_two) && !slip_checked) begin
        if (!locked_checked) begin
          if (!mid_header_ok[k]) begin
            slip_checked    = 1'b1;
            good_count_next = '0;
          end else if (good_count_next == 6'd63) begin
            locked_checked    = 1'b1;
            good_count_next   = '0;
            window_count_next = '0;
            error_count_next  = '0;
          end else begin
            good_count_next = good_count_next + 6'd1;
          end
        end else begin
          window_count_next = window_count_next + 6'd1;
          if (!mid_header_ok[k])
            error_count_next = error_count_next + 5'd1;
          if (error_count_next == 5'd16) begin
            locked_checked = 1'b0;
            slip_checked   = 1'b1;
          end else if (window_count_next == 6'd0) begin
            error_count_next = '0;
          end
        end
      end
    end
  end

  assign locked_next = header_check ? locked_checked : locked;
  assign slip        = header_check && slip_checked;

  always_ff @(posedge clk) begin
    if (rst)
      locked <= 1'b0;
    else
      locked <= locked_next;
  end

  // Gate the lock counters on the words that are checked
  logic count_enable;
  logic good_count_clk;
  logic window_count_clk;
  logic error_count_clk;

  assign count_enable = rst || header_check;

  fxdm_clock_gate u_good_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (test_enable),
    .clk_gated   (good_count_clk)
  );

  fxdm_clock_gate u_window_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (test_enable),
    .clk_gated   (window_count_clk)
  );

  fxdm_clock_gate u_error_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (test_enable),
    .clk_gated   (error_count_clk)
  );

  always_ff @(posedge good_count_clk) begin
    if (rst)
      good_count <= '0;
    else
      good_count <= good_count_next;
  end

  always_ff @(posedge window_count_clk) begin
    if (rst)
      window_count <= '0;
    else
      window_count <= window_count_next;
  end

  always_ff @(posedge error_count_clk) begin
    if (rst)
      error_count <= '0;
    else
      error_count <= error_count_next;
  end

  assign block_lock = locked;

  // Advance the start offset
  logic [6:0] start_advance;
  logic [6:0] start_advance_slip;
  logic [6:0] start_next;

  always_comb begin
    if (!word_valid) begin
      start_advance      = start;
      start_advance_slip = start + 7'd1;
    end else if (two_blocks) begin
      start_advance      = start + 7'd4;
      start_advance_slip = start + 7'd5;
    end else begin
      start_advance      = start - 7'd62;
      start_advance_slip = start - 7'd61;
    end
    start_next = slip ? start_advance_slip : start_advance;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start         <= 7'd65;
      coarse_select <= 9'b1_0000_0000;
    end else begin
      start         <= start_next;
      coarse_select <= 9'd1 << start_next[6:3];
    end
  end

  // Register the blocks
  always_ff @(posedge clk) begin
    blk_data  <= mid_coarse[{5'd0, mid_fine} +: 132];
    blk_stamp <= {mid_stamp, mid_stamp};
    if (rst)
      blk_valid <= 2'b00;
    else
      blk_valid <= {mid_two, 1'b1} & {2{mid_valid && locked_next}};
  end

  // Check the offset range
  always_ff @(posedge clk) begin
    if (!rst)
      assert (start <= 7'd66);
  end

endmodule
