// Realignment

module fxdm_align (
  input  logic         test_enable,
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic [1:0]   blk_valid0,
  input  logic [131:0] blk_data0,
  input  logic [9:0]   blk_stamp0,
  input  logic [3:0]   blk_tag0,
  input  logic [1:0]   blk_valid1,
  input  logic [131:0] blk_data1,
  input  logic [9:0]   blk_stamp1,
  input  logic [3:0]   blk_tag1,
  input  logic [1:0]   block_lock,
  input  logic [1:0]   oh_lock,
  input  logic [1:0]   mf_lock,
  input  logic [1:0]   cal_valid,
  input  logic [19:0]  group_num0,
  input  logic [19:0]  group_num1,
  input  logic [7:0]   inst_num0,
  input  logic [7:0]   inst_num1,
  output logic [1:0]   pair_valid,
  output logic [271:0] pair_data,
  output logic [3:0]   pair_tag,
  output logic [9:0]   pair_stamp,
  output logic         aligned,
  output logic         swap,
  output logic         group_mismatch,
  output logic         inst_mismatch,
  output logic [15:0]  realign_count
);

  // Largest skew accepted at a reload, in blocks
  localparam logic [9:0] SKEW_LIMIT = 10'd570;

  // Any lost lock empties both buffers
  logic locked;
  logic flush;

  assign locked = &block_lock && &oh_lock && &mf_lock;
  assign flush  = !locked;

  // Group qualification. The numbers are compared only once both calendars
  // are valid, since each instance's numbers arrive with its own first good
  // frame and would show a false mismatch during a normal start.
  logic ready;
  logic lower_on_port1;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready          <= 1'b0;
      group_mismatch <= 1'b0;
      inst_mismatch  <= 1'b0;
      lower_on_port1 <= 1'b0;
    end else begin
      ready          <= locked && &cal_valid && group_num0 == group_num1 && inst_num0 != inst_num1;
      group_mismatch <= &oh_lock && &cal_valid && group_num0 != group_num1;
      inst_mismatch  <= &oh_lock && &cal_valid && inst_num0 == inst_num1;
      lower_on_port1 <= inst_num1 < inst_num0;
    end
  end

  // Deskew buffers
  logic [1:0]   in_valid [2];
  logic [1:0]   in_mfs [2];
  logic [1:0]   ptr_load;
  logic [1:0]   ptr_step;
  logic [149:0] out_block [2];

  fxdm_deskew u_deskew0 (
    .test_enable (test_enable),
    .clk         (clk),
    .rst         (rst),
    .flush       (flush),
    .blk_valid   (blk_valid0),
    .blk_data    (blk_data0),
    .blk_stamp   (blk_stamp0),
    .blk_tag     (blk_tag0),
    .in_valid    (in_valid[0]),
    .in_mfs      (in_mfs[0]),
    .ptr_load    (ptr_load[0]),
    .ptr_step    (ptr_step),
    .out_block   (out_block[0])
  );

  fxdm_deskew u_deskew1 (
    .test_enable (test_enable),
    .clk         (clk),
    .rst         (rst),
    .flush       (flush),
    .blk_valid   (blk_valid1),
    .blk_data    (blk_data1),
    .blk_stamp   (blk_stamp1),
    .blk_tag     (blk_tag1),
    .in_valid    (in_valid[1]),
    .in_mfs      (in_mfs[1]),
    .ptr_load    (ptr_load[1]),
    .ptr_step    (ptr_step),
    .out_block   (out_block[1])
  );

  // Count the blocks of the input stage
  logic [1:0] count [2];
  logic [1:0] from_mfs [2];
  logic [1:0] has_mfs;

  for (genvar i = 0; i < 2; i++) begin : g_count
    assign count[i]    = {in_valid[i][1], in_valid[i][0] & ~in_valid[i][1]};
    assign from_mfs[i] = in_mfs[i][0] ? count[i] : {1'b0, in_mfs[i][1]};
    assign has_mfs[i]  = |in_mfs[i];
  end

  // Candidate anchor of the instance whose multiframe start came first.
  // candidate_count holds its blocks from the anchor on, and skew_ok[k]
  // holds candidate_count <= 569 + k, so that the skew test needs no adder.
  logic       candidate_valid;
  logic       candidate_port;
  logic [9:0] candidate_count;
  logic [3:0] skew_ok;
  logic       searching;
  logic       both_start;
  logic       other_start;
  logic       near;
  logic       realign;
  logic       new_candidate;
  logic [1:0] candidate_step;
  logic [1:0] new_from_mfs;
  logic [2:0] limit_index;

  assign searching      = ready && locked && !aligned;
  assign both_start     = &has_mfs;
  assign other_start    = candidate_port ? has_mfs[0] : has_mfs[1];
  assign candidate_step = candidate_port ? count[1] : count[0];
  assign new_from_mfs   = candidate_port ? from_mfs[0] : from_mfs[1];

  // Skew test: candidate_count + candidate_step - new_from_mfs <= 570
  assign limit_index = 3'd1 + {1'b0, new_from_mfs} - {1'b0, candidate_step};
  assign near        = limit_index[2] ? 1'b0 : skew_ok[limit_index[1:0]];

  assign realign       = searching && (both_start || candidate_valid && other_start && near);
  assign new_candidate = searching && !realign && |has_mfs;

  logic [9:0] candidate_total;
  logic [9:0] count_next;

  always_comb begin
    if ({1'b0, candidate_count} + {9'b0, candidate_step} > 11'd1023)
      candidate_total = 10'd1023;
    else
      candidate_total = candidate_count + {8'b0, candidate_step};
  end

  assign count_next = new_candidate ? {8'b0, from_mfs[has_mfs[1]]} : candidate_total;

  always_ff @(posedge clk) begin
    if (rst || !searching) begin
      candidate_valid <= 1'b0;
      candidate_port  <= 1'b0;
      candidate_count <= '0;
      skew_ok          <= '1;
    end else begin
      if (new_candidate) begin
        candidate_valid <= 1'b1;
        candidate_port  <= has_mfs[1];
      end
      candidate_count <= count_next;
      for (int k = 0; k < 4; k++)
        skew_ok[k] <= count_next <= SKEW_LIMIT - 10'd1 + 10'(k);
    end
  end

  // Lead of each instance over the pairs completed so far
  logic [9:0] lead [2];
  logic [1:0] take;
  logic       late;
  logic [1:0] reach [2];
  logic [1:0] start_take;
  logic [1:0] candidate_reach;
  logic [9:0] start_lead [2];

  for (genvar i = 0; i < 2; i++) begin : g_reach
    always_comb begin
      if (lead[i] >= 10'd2)
        reach[i] = 2'd2;
      else if (lead[i][0] && count[i] != 2'd0)
        reach[i] = 2'd2;
      else
        reach[i] = lead[i][0] ? 2'd1 : count[i];
    end
  end

  // Pairs completed at a reload
  assign candidate_reach = (candidate_count >= 10'd2) ? 2'd2 : (candidate_step != 2'd0 ? 2'd2 : 2'd1);

  always_comb begin
    if (both_start) begin
      start_take    = (from_mfs[0] < from_mfs[1]) ? from_mfs[0] : from_mfs[1];
      start_lead[0] = {8'b0, from_mfs[0] - start_take};
      start_lead[1] = {8'b0, from_mfs[1] - start_take};
    end else begin
      start_take    = (candidate_reach < new_from_mfs) ? candidate_reach : new_from_mfs;
      start_lead[0] = candidate_port ? {8'b0, new_from_mfs - start_take} : candidate_total - {8'b0, start_take};
      start_lead[1] = candidate_port ? candidate_total - {8'b0, start_take} : {8'b0, new_from_mfs - start_take};
    end
  end

  always_comb begin
    if (realign) begin
      take = start_take;
      late = !both_start && !candidate_port;
    end else if (aligned) begin
      take = (reach[0] < reach[1]) ? reach[0] : reach[1];
      late = lead[0] != 10'd0;
    end else begin
      take = 2'd0;
      late = 1'b0;
    end
  end

  logic lead_enable;
  logic lead_clk;

  assign lead_enable = rst || flush || realign || aligned;

  fxdm_clock_gate u_lead_gate (
    .clk         (clk),
    .enable      (lead_enable),
    .test_enable (test_enable),
    .clk_gated   (lead_clk)
  );

  always_ff @(posedge lead_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (rst || flush)
        lead[i] <= '0;
      else if (realign)
        lead[i] <= start_lead[i];
      else
        lead[i] <= lead[i] + {8'b0, count[i]} - {8'b0, take};
    end
  end

  // Pointer control
  assign ptr_load = searching ? has_mfs : 2'b00;
  assign ptr_step = take;

  // Release pipeline: pairs completed now leave three cycles later
  logic [1:0] take_a;
  logic       late_a;
  logic [1:0] take_b;
  logic       late_b;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      take_a <= '0;
      late_a <= 1'b0;
      take_b <= '0;
      late_b <= 1'b0;
    end else begin
      take_a <= take;
      late_a <= late;
      take_b <= take_a;
      late_b <= late_a;
    end
  end

  // Alignment state
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      aligned <= 1'b0;
      swap    <= 1'b0;
    end else if (realign) begin
      aligned <= 1'b1;
      swap    <= lower_on_port1;
    end
  end

  // Count realignments, saturating
  // The counter keeps its multiplexer. Its clear comes from the quarter-rate
  // register file, and at a gate's clock pin, one gate delay ahead of the core
  // registers, that crossing had 83.5 ps of skew at SS, over the 80 ps limit.
  always_ff @(posedge clk) begin
    if (rst || clear)
      realign_count <= '0;
    else if (realign && realign_count != 16'hffff)
      realign_count <= realign_count + 16'd1;
  end

  // Pair registers
  always_ff @(posedge clk) begin
    if (rst || flush)
      pair_valid <= '0;
    else
      pair_valid <= {take_b == 2'd2, take_b != 2'd0};
  end

  logic pair_enable;
  logic pair_data_clk;
  logic pair_tag_clk;
  logic pair_stamp_clk;

  assign pair_enable = rst || take_b != 2'd0;

  fxdm_clock_gate u_pair_data_gate (
    .clk         (clk),
    .enable      (pair_enable),
    .test_enable (test_enable),
    .clk_gated   (pair_data_clk)
  );

  fxdm_clock_gate u_pair_tag_gate (
    .clk         (clk),
    .enable      (pair_enable),
    .test_enable (test_enable),
    .clk_gated   (pair_tag_clk)
  );

  fxdm_clock_gate u_pair_stamp_gate (
    .clk         (clk),
    .enable      (pair_enable),
    .test_enable (test_enable),
    .clk_gated   (pair_stamp_clk)
  );

  always_ff @(posedge pair_data_clk) begin
    if (rst) begin
      pair_data <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        pair_data[136 * p +: 68]      <= out_block[swap][75 * p +: 68];
        pair_data[136 * p + 68 +: 68] <= out_block[!swap][75 * p +: 68];
      end
    end
  end

  always_ff @(posedge pair_tag_clk) begin
    if (rst) begin
      pair_tag <= '0;
    end else begin
      for (int p = 0; p < 2; p++)
        pair_tag[2 * p +: 2] <= out_block[swap][75 * p + 73 +: 2];
    end
  end

  always_ff @(posedge pair_stamp_clk) begin
    if (rst) begin
      pair_stamp <= '0;
    end else begin
      for (int p = 0; p < 2; p++)
        pair_stamp[5 * p +: 5] <= out_block[late_b][75 * p + 68 +: 5];
    end
  end

  // Beyond a lead of 578 blocks a word can be overwritten in its macro
  // before it is fetched
  always_ff @(posedge clk) begin
    if (!rst && aligned) begin
      assert (lead[0] <= 10'd578 && lead[1] <= 10'd578);
    end
  end

endmodule
