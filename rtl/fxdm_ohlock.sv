// Overhead frame and multiframe lock

module fxdm_ohlock (
  input  logic         test_enable,
  input  logic         clk_core,
  input  logic         clk_qtr,
  input  logic         rst_core,
  input  logic         rst_qtr,
  input  logic [1:0]   blk_valid,
  input  logic [131:0] blk_data,
  input  logic         block_lock,
  input  logic [9:0]   cal_reps,
  input  logic         clear,
  output logic [3:0]   blk_tag,
  output logic         oh_lock,
  output logic         mf_lock,
  output logic [19:0]  group_num,
  output logic [7:0]   inst_num,
  output logic         c_bit,
  output logic         cal_valid,
  output logic [319:0] cal_a,
  output logic [319:0] cal_b,
  output logic         cal_changed,
  output logic [15:0]  crc_err
);

  typedef enum logic [1:0] {
    FRAME_HUNT,
    FRAME_CHECK,
    FRAME_LOCK
  } frame_state_t;

  typedef enum logic [1:0] {
    MF_HUNT,
    MF_CHECK,
    MF_LOCK
  } mf_state_t;

  // Derive the calendar blocks between overhead blocks
  logic [14:0] calendar_blocks;
  logic [14:0] calendar_blocks_less_one;
  logic [14:0] calendar_product;

  assign calendar_product = cal_reps == 10'd0 ? 15'd20 : {cal_reps, 4'd0} + {2'd0, cal_reps, 2'd0};

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      calendar_blocks          <= 15'd20;
      calendar_blocks_less_one <= 15'd19;
    end else begin
      calendar_blocks          <= calendar_product;
      calendar_blocks_less_one <= calendar_blocks - 15'd1;
    end
  end

  // Find frame start candidates
  logic [65:0] block [2];
  logic [1:0]  candidate;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      block[k]     = blk_data[66 * k +: 66];
      candidate[k] = block[k][1:0] == 2'b10 && block[k][9:2] == 8'h4B && block[k][37:34] == 4'h5;
    end
  end

  // Frame counting state
  frame_state_t frame_state;
  logic [14:0]  remain;
  logic [1:0]   at_overhead;
  logic [2:0]   position;
  logic [2:0]   misses;
  logic [1:0]   tag_overhead;
  logic [1:0]   tag_mfs;

  // Multiframe state
  mf_state_t    mf_state;
  logic [4:0]   frame_number;
  logic         omf_last;
  logic         omf_known;
  logic         omf_wrong;

  assign oh_lock = frame_state == FRAME_LOCK;
  assign mf_lock = mf_state == MF_LOCK;

  // Tag the blocks on the bus
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      blk_tag[2 * k]     = blk_valid[k] && tag_overhead[k];
      blk_tag[2 * k + 1] = blk_valid[k] && tag_mfs[k];
    end
  end

  // Pick the overhead block of this cycle. Overhead blocks are at least 21
  // blocks apart, so at most one of the two is at an overhead position, and
  // the registered position flag selects it ahead of the block valids.
  logic        hit_first;
  logic        hit_second;
  logic        overhead_hit;
  logic [63:0] overhead_bits;
  logic        overhead_candidate;
  logic        frame_start;
  logic [1:0]  block_count;
  logic        remain_is_2;
  logic        remain_is_3;

  assign hit_first          = blk_valid[0] && at_overhead[0];
  assign hit_second         = blk_valid[1] && at_overhead[1];
  assign overhead_hit       = hit_first || hit_second;
  assign overhead_bits      = at_overhead[1] ? block[1][65:2] : block[0][65:2];
  assign overhead_candidate = at_overhead[1] ? candidate[1] : candidate[0];
  assign frame_start        = overhead_hit && position == 3'd0;
  assign block_count        = {1'b0, blk_valid[0]} + {1'b0, blk_valid[1]};
  assign remain_is_2        = remain == 15'd2;
  assign remain_is_3        = remain == 15'd3;

  // Start a count on a candidate. A frame start that drops the count
  // restarts it at once when the second block is a candidate.
  logic start_first;
  logic start_second;
  logic restart;

  assign start_first  = frame_state == FRAME_HUNT && blk_valid[0] && candidate[0];
  assign start_second = frame_state == FRAME_HUNT && !start_first && blk_valid[1] && candidate[1];
  assign restart      = hit_first && position == 3'd0 && !candidate[0] &&
                        (frame_state == FRAME_CHECK || misses == 3'd4) && blk_valid[1] && candidate[1];

  // Count down to the next overhead position. Every value is formed from
  // registers alone, so the block valids and candidates only select.
  logic [14:0] remain_less_one;
  logic [14:0] remain_less_two;
  logic [14:0] reload_first;
  logic [14:0] count_down;
  logic [14:0] remain_next;

  assign remain_less_one = remain - 15'd1;
  assign remain_less_two = remain - 15'd2;
  assign reload_first    = blk_valid[1] ? calendar_blocks_less_one : calendar_blocks;

  // Count down by one or two. A cycle without a valid block leaves the count
  // alone, because the gate of the count stays closed in it.
  assign count_down = block_count == 2'd2 ? remain_less_two : remain_less_one;

  always_comb begin
    if (start_second || hit_second || restart)
      remain_next = calendar_blocks;
    else if (start_first || hit_first)
      remain_next = reload_first;
    else
      remain_next = count_down;
  end

  // Step the frame state
  frame_state_t frame_state_next;
  logic [1:0]   at_overhead_next;
  logic [2:0]   position_next;
  logic [2:0]   misses_next;

  always_comb begin
    frame_state_next = frame_state;
    at_overhead_next = at_overhead;
    position_next    = position;
    misses_next      = misses;

    if (frame_state == FRAME_HUNT) begin
      if (start_first || start_second) begin
        frame_state_next = FRAME_CHECK;
        position_next    = 3'd1;
        at_overhead_next = 2'b00;
      end
    end else begin
      if (overhead_hit)
        at_overhead_next = 2'b00;
      else if (block_count == 2'd1)
        at_overhead_next = {remain_is_2, at_overhead[1]};
      else if (block_count == 2'd2)
        at_overhead_next = {remain_is_3, remain_is_2};

      if (overhead_hit)
        position_next = position + 3'd1;

      if (frame_start) begin
        if (overhead_candidate) begin
          frame_state_next = FRAME_LOCK;
          misses_next      = '0;
        end else if (frame_state == FRAME_CHECK || misses == 3'd4) begin
          frame_state_next = FRAME_HUNT;
          at_overhead_next = 2'b00;
        end else begin
          misses_next = misses + 3'd1;
        end
      end

      if (restart) begin
        frame_state_next = FRAME_CHECK;
        position_next    = 3'd1;
      end
    end

    if (!block_lock) begin
      frame_state_next = FRAME_HUNT;
      at_overhead_next = 2'b00;
    end
  end

  // Step the multiframe state
  mf_state_t  mf_state_next;
  logic [4:0] frame_number_next;
  logic       omf_last_next;
  logic       omf_known_next;
  logic       omf_wrong_next;
  logic       omf;
  logic [4:0] frame_number_step;

  assign omf               = overhead_bits[9];
  assign frame_number_step = frame_number + 5'd1;

  always_comb begin
    mf_state_next     = mf_state;
    frame_number_next = frame_number;
    omf_last_next     = omf_last;
    omf_known_next    = omf_known;
    omf_wrong_next    = omf_wrong;

    if (frame_state_next != FRAME_LOCK) begin
      mf_state_next  = MF_HUNT;
      omf_known_next = 1'b0;
    end else if (frame_start) begin
      case (mf_state)
        MF_HUNT: begin
          if (!overhead_candidate) begin
            omf_known_next = 1'b0;
          end else begin
            if (omf_known && omf_last && !omf) begin
              mf_state_next     = MF_CHECK;
              frame_number_next = 5'd0;
            end
            omf_last_next  = omf;
            omf_known_next = 1'b1;
          end
        end

        MF_CHECK: begin
          frame_number_next = frame_number_step;
          if (!overhead_candidate) begin
            mf_state_next  = MF_HUNT;
            omf_known_next = 1'b0;
          end else if (omf != (frame_number_step == 5'd16)) begin
            mf_state_next  = MF_HUNT;
            omf_last_next  = omf;
            omf_known_next = 1'b1;
          end else if (frame_number_step == 5'd16) begin
            mf_state_next  = MF_LOCK;
            omf_wrong_next = 1'b0;
          end
        end

        // A missed frame start carries no OMF, so it counts as neither
        // right nor wrong while locked
        default: begin
          frame_number_next = frame_number_step;
          if (overhead_candidate) begin
            if (omf == frame_number_step[4]) begin
              omf_wrong_next = 1'b0;
            end else if (!omf_wrong) begin
              omf_wrong_next = 1'b1;
            end else begin
              mf_state_next  = MF_HUNT;
              omf_last_next  = omf;
              omf_known_next = 1'b1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      frame_state  <= FRAME_HUNT;
      at_overhead  <= 2'b00;
      position     <= '0;
      misses       <= '0;
      tag_overhead <= 2'b00;
      tag_mfs      <= 2'b00;
      mf_state     <= MF_HUNT;
      frame_number <= '0;
      omf_last     <= 1'b0;
      omf_known    <= 1'b0;
      omf_wrong    <= 1'b0;
    end else begin
      frame_state  <= frame_state_next;
      at_overhead  <= at_overhead_next;
      position     <= position_next;
      misses       <= misses_next;
      tag_overhead <= at_overhead_next & {2{frame_state_next == FRAME_LOCK}};
      tag_mfs      <= at_overhead_next & {2{frame_state_next == FRAME_LOCK && mf_state_next == MF_LOCK &&
                                            position_next == 3'd0 && frame_number_next == 5'd31}};
      mf_state     <= mf_state_next;
      frame_number <= frame_number_next;
      omf_last     <= omf_last_next;
      omf_known    <= omf_known_next;
      omf_wrong    <= omf_wrong_next;
    end
  end

  // Gate the count on the block valids. Every start, hit and restart comes with
  // a valid block, and without one the count stays.
  logic remain_load;
  logic remain_clock;

  assign remain_load = rst_core || blk_valid != 2'b00;

  fxdm_clock_gate u_remain_gate (
    .clk         (clk_core),
    .enable      (remain_load),
    .test_enable (test_enable),
    .clk_gated   (remain_clock)
  );

  always_ff @(posedge remain_clock) begin
    if (rst_core)
      remain <= '0;
    else
      remain <= remain_next;
  end

  // Hold positions 0 to 2 for the quarter-rate side, and hand the frame over
  // at position 2 with a toggle. The next overhead block comes at least ten
  // core cycles later, so the words stay put until a quarter-rate edge has
  // taken them.
  // Packed, since each word loads on its own gated clock
  logic [2:0][63:0] held_word;
  logic [4:0]  held_frame;
  logic        held_mf;
  logic        held_toggle;

  for (genvar k = 0; k < 3; k++) begin : g_held_word
    logic held_word_load;
    logic held_word_clock;

    assign held_word_load = overhead_hit && position == 3'(k);

    fxdm_clock_gate u_held_word_gate (
      .clk         (clk_core),
      .enable      (held_word_load),
      .test_enable (test_enable),
      .clk_gated   (held_word_clock)
    );

    always_ff @(posedge held_word_clock) begin
      held_word[k] <= overhead_bits;
    end
  end

  logic held_frame_clock;

  fxdm_clock_gate u_held_frame_gate (
    .clk         (clk_core),
    .enable      (frame_start),
    .test_enable (test_enable),
    .clk_gated   (held_frame_clock)
  );

  always_ff @(posedge held_frame_clock) begin
    held_frame <= frame_number_next;
    held_mf    <= mf_state_next == MF_LOCK;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core)
      held_toggle <= 1'b0;
    else if (overhead_hit && frame_state == FRAME_LOCK && position == 3'd2)
      held_toggle <= !held_toggle;
  end

  // Take the held frame at a quarter-rate edge
  logic         taken_toggle;
  logic         frame_ready;
  logic [191:0] frame_words;
  logic [4:0]   frame_slot;
  logic         frame_mf;

  always_ff @(posedge clk_qtr) begin
    frame_words <= {held_word[2], held_word[1], held_word[0]};
    frame_slot  <= held_frame;
    frame_mf    <= held_mf;
    if (rst_qtr) begin
      taken_toggle <= 1'b0;
      frame_ready  <= 1'b0;
    end else begin
      taken_toggle <= held_toggle;
      frame_ready  <= held_toggle != taken_toggle;
    end
  end

  // Column k of the CRC matrix is the remainder that a single one at
  // message bit k leaves, since the register starts at zero.
  function automatic logic [16 * 192 - 1:0] crc_matrix();
    logic [15:0] column;
    column = 16'h8005;
    for (int bit_index = 191; bit_index >= 0; bit_index--) begin
      for (int k = 0; k < 16; k++)
        crc_matrix[192 * k + bit_index] = column[k];
      column = {column[14:0], 1'b0} ^ (column[15] ? 16'h8005 : 16'h0000);
    end
  endfunction

  localparam logic [16 * 192 - 1:0] CRC_MATRIX = crc_matrix();

  // Check the CRC with its own field taken as zero
  logic [191:0] crc_message;
  logic [15:0]  crc_value;
  logic         crc_good;

  assign crc_message = {16'd0, frame_words[175:0]};

  always_comb begin
    for (int k = 0; k < 16; k++)
      crc_value[k] = ^(crc_message & CRC_MATRIX[192 * k +: 192]);
  end

  assign crc_good = crc_value == frame_words[191:176];

  // Take the fields of a good frame
  logic [63:0] field_word [3];
  logic        good_frame;
  logic        bad_frame;
  logic        calendar_frame;
  logic [19:0] slot_seen;

  assign field_word[0]  = frame_words[63:0];
  assign field_word[1]  = frame_words[127:64];
  assign field_word[2]  = frame_words[191:128];
  assign good_frame     = frame_ready && crc_good;
  assign bad_frame      = frame_ready && !crc_good;
  assign calendar_frame = good_frame && frame_mf && mf_lock && frame_slot < 5'd20;

  logic c_received;

  // Take the majority of the three C copies
  assign c_received = (field_word[0][8] && field_word[1][8]) ||
                      (field_word[0][8] && field_word[2][32]) ||
                      (field_word[1][8] && field_word[2][32]);

  // Take the group and instance numbers of a good frame
  logic group_num_load;
  logic group_num_clock;

  assign group_num_load = rst_qtr || good_frame;

  fxdm_clock_gate u_group_num_gate (
    .clk         (clk_qtr),
    .enable      (group_num_load),
    .test_enable (test_enable),
    .clk_gated   (group_num_clock)
  );

  always_ff @(posedge group_num_clock) begin
    if (rst_qtr) begin
      group_num <= '0;
      inst_num  <= '0;
    end else begin
      group_num <= field_word[0][31:12];
      inst_num  <= field_word[1][7:0];
    end
  end

  // Take C only from frames 16 to 31. The deinterleaver reads it up to 290
  // core cycles after a multiframe start has passed here, and this keeps the
  // value of the last frame before the start until the middle of the next
  // multiframe, whatever the skew or the valid pattern.
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr)
      c_bit <= 1'b0;
    else if (good_frame && frame_mf && frame_slot >= 5'd16)
      c_bit <= c_received;
  end

  // Update the calendar slots of the frame, one gate for each frame of the
  // multiframe. The fixed offsets also keep synthesis from a shift by a
  // negative amount, which the simulator of the netlist does not evaluate as
  // the RTL does.
  for (genvar f = 0; f < 20; f++) begin : g_calendar
    logic cal_load;
    logic cal_clock;

    assign cal_load = rst_qtr || (calendar_frame && frame_slot == 5'(f));

    fxdm_clock_gate u_cal_gate (
      .clk         (clk_qtr),
      .enable      (cal_load),
      .test_enable (test_enable),
      .clk_gated   (cal_clock)
    );

    always_ff @(posedge cal_clock) begin
      if (rst_qtr) begin
        cal_a[16 * f +: 16] <= '0;
        cal_b[16 * f +: 16] <= '0;
      end else begin
        cal_a[16 * f +: 16] <= field_word[2][15:0];
        cal_b[16 * f +: 16] <= field_word[2][31:16];
      end
    end
  end

  // Flag a calendar entry that changes, so that the group calendar knows when its tables are rebuilt
  logic [31:0] stored_entry;

  always_comb begin
    stored_entry = '0;
    for (int f = 0; f < 20; f++) begin
      if (frame_slot == 5'(f)) begin
        stored_entry = {cal_b[16 * f +: 16], cal_a[16 * f +: 16]};
      end
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr)
      cal_changed <= 1'b0;
    else
      cal_changed <= calendar_frame && field_word[2][31:0] != stored_entry;
  end

  // Mark the slots received since multiframe lock
  logic [19:0] slot_seen_next;

  always_comb begin
    slot_seen_next = slot_seen;
    if (calendar_frame)
      slot_seen_next[frame_slot] = 1'b1;
  end

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr || !mf_lock) begin
      slot_seen <= '0;
      cal_valid <= 1'b0;
    end else begin
      slot_seen <= slot_seen_next;
      cal_valid <= &slot_seen_next;
    end
  end

  // Count frames with a CRC error
  logic crc_err_load;
  logic crc_err_clock;

  assign crc_err_load = rst_qtr || clear || (bad_frame && crc_err != 16'hFFFF);

  fxdm_clock_gate u_crc_err_gate (
    .clk         (clk_qtr),
    .enable      (crc_err_load),
    .test_enable (test_enable),
    .clk_gated   (crc_err_clock)
  );

  always_ff @(posedge crc_err_clock) begin
    if (rst_qtr || clear)
      crc_err <= '0;
    else
      crc_err <= crc_err + 16'd1;
  end

endmodule
