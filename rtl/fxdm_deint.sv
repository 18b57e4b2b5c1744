// Calendar deinterleaver

module fxdm_deint (
  input  logic         test_enable,
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   w_valid,
  input  logic [543:0] w_data,
  input  logic [7:0]   w_first,
  input  logic [7:0]   w_mfs,
  input  logic [7:0]   w_par,
  input  logic [39:0]  w_stamp,
  input  logic [39:0]  gcal_a_valid,
  input  logic [119:0] gcal_a_client,
  input  logic [39:0]  gcal_b_valid,
  input  logic [119:0] gcal_b_client,
  input  logic         gcal_sel,
  input  logic         gcal_lower,
  input  logic         gcal_ready,
  output logic [7:0]   d_valid,
  output logic [23:0]  d_client,
  output logic [543:0] d_data,
  output logic [7:0]   d_par,
  output logic [39:0]  d_stamp,
  output logic [2:0]   d_rot,
  output logic         cal_in_use
);

  localparam int SLOTS = 40;
  localparam int LANES = 8;

  // Local copy of the calendar in use
  logic [SLOTS-1:0] table_valid;
  logic [2:0]       table_client [SLOTS];

  // Slot count. Keep the slot of every lane in its own register, so that the 40:1 lookups select straight
  // from registers and not through an adder.
  logic [5:0] lane_slot [LANES];
  logic       after_last_slot;
  logic [2:0] round;

  // Find the restarts of this word
  logic             restarted [LANES];
  logic [2:0]       restart_offset [LANES];
  logic             copied [LANES];
  logic             restart_seen;
  logic [2:0]       restart_lane;
  logic             mfs_seen;

  always_comb begin
    restart_seen = 1'b0;
    restart_lane = 3'd0;
    mfs_seen = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (w_valid[l] && w_first[l]) begin
        restart_seen = 1'b1;
        restart_lane = 3'(l);
        if (w_mfs[l]) begin
          mfs_seen = 1'b1;
        end
      end
      restarted[l] = restart_seen;
      restart_offset[l] = 3'(l) - restart_lane;
      copied[l] = mfs_seen;
    end
  end

  // Take the new calendar from the selected table, lower instance first. The tables hold their entries
  // by instance, so the order swaps each pair of slots.
  logic [SLOTS-1:0] new_valid;
  logic [2:0]       new_client [SLOTS];
  logic [SLOTS-1:0] sel_valid;
  logic [2:0]       sel_client [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      sel_valid[s] = gcal_sel ? gcal_b_valid[s] : gcal_a_valid[s];
      sel_client[s] = gcal_sel ? gcal_b_client[3*s +: 3] : gcal_a_client[3*s +: 3];
    end
    for (int s = 0; s < SLOTS; s++) begin
      new_valid[s] = gcal_ready & sel_valid[s ^ 32'(gcal_lower)];
      new_client[s] = sel_client[s ^ 32'(gcal_lower)];
    end
  end

  // Look up the client of each lane. Pad the table to 64 invalid entries so that every index is defined.
  logic [63:0] padded_valid;
  logic [2:0]  padded_client [64];
  logic        hit [LANES];
  logic        keep [LANES];
  logic [2:0]  client [LANES];

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      padded_valid[s] = (s < SLOTS) ? table_valid[s % SLOTS] : 1'b0;
      padded_client[s] = (s < SLOTS) ? table_client[s % SLOTS] : 3'd0;
    end
    for (int l = 0; l < LANES; l++) begin
      if (!restarted[l]) begin
        hit[l] = padded_valid[lane_slot[l]];
        client[l] = padded_client[lane_slot[l]];
      end else if (copied[l]) begin
        hit[l] = new_valid[6'(restart_offset[l])];
        client[l] = new_client[6'(restart_offset[l])];
      end else begin
        hit[l] = table_valid[6'(restart_offset[l])];
        client[l] = table_client[6'(restart_offset[l])];
      end
      keep[l] = hit[l] & w_valid[l];
    end
  end

  // Advance the round offset where slot 39 is followed by slot 0
  logic       first_wrap;
  logic       word_wrap;
  logic [2:0] word_round;
  logic [2:0] first_slot;

  always_comb begin
    first_wrap = w_valid[0] & after_last_slot;
    word_wrap = first_wrap;
    for (int l = 1; l < LANES; l++) begin
      if (w_valid[l] && !restarted[l-1] && lane_slot[l-1] == 6'(SLOTS - 1)) begin
        word_wrap = 1'b1;
      end
    end
    word_round = round + 3'(first_wrap);
    first_slot = (w_valid[0] && w_first[0]) ? 3'd0 : lane_slot[0][2:0];
  end

  // Number the next word
  logic [3:0] lane_count;
  logic [5:0] next_slot;
  logic       next_after_last;
  logic [5:0] next_lane_slot [LANES];

  always_comb begin
    lane_count = 4'd0;
    for (int l = 0; l < LANES; l++) begin
      lane_count = lane_count + 4'(w_valid[l]);
    end

    if (lane_count == 4'd0) begin
      next_slot = lane_slot[0];
      next_after_last = after_last_slot;
    end else if (restart_seen) begin
      next_slot = 6'(lane_count) - 6'(restart_lane);
      next_after_last = 1'b0;
    end else begin
      next_slot = lane_slot[0] + 6'(lane_count);
      if (next_slot >= 6'(SLOTS)) begin
        next_slot = next_slot - 6'(SLOTS);
      end
      next_after_last = next_slot == 6'd0;
    end

    for (int l = 0; l < LANES; l++) begin
      next_lane_slot[l] = next_slot + 6'(l);
      if (next_lane_slot[l] >= 6'(SLOTS)) begin
        next_lane_slot[l] = next_lane_slot[l] - 6'(SLOTS);
      end
    end
  end

  // Update the slot count and the round offset
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < LANES; l++) begin
        lane_slot[l] <= 6'(l);
      end
      after_last_slot <= 1'b0;
      round <= 3'd0;
    end else begin
      lane_slot <= next_lane_slot;
      after_last_slot <= next_after_last;
      round <= round + 3'(word_wrap);
    end
  end

  // Copy the calendar at a multiframe start. The valid bits are reset and the
  // client indices are not, so the two take separate gates.
  logic table_valid_load;
  logic table_valid_clock;
  logic table_client_clock;

  assign table_valid_load = rst || mfs_seen;

  fxdm_clock_gate u_table_valid_gate (
    .clk         (clk),
    .enable      (table_valid_load),
    .test_enable (test_enable),
    .clk_gated   (table_valid_clock)
  );

  always_ff @(posedge table_valid_clock) begin
    if (rst) begin
      table_valid <= '0;
      cal_in_use <= 1'b0;
    end else begin
      table_valid <= new_valid;
      cal_in_use <= gcal_sel;
    end
  end

  fxdm_clock_gate u_table_client_gate (
    .clk         (clk),
    .enable      (mfs_seen),
    .test_enable (test_enable),
    .clk_gated   (table_client_clock)
  );

  always_ff @(posedge table_client_clock) begin
    table_client <= new_client;
  end

  // Register the word with its clients
  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= '0;
      d_rot <= 3'd0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        d_valid[l] <= keep[l];
      end
      d_rot <= first_slot + word_round;
    end
  end

  always_ff @(posedge clk) begin
    d_data <= w_data;
    d_par <= w_par;
    d_stamp <= w_stamp;
    for (int l = 0; l < LANES; l++) begin
      d_client[3*l +: 3] <= client[l];
    end
  end

endmodule
