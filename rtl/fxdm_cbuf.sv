// Client buffer

module fxdm_cbuf #(
  parameter int BANKS = 8
) (
  input  logic                test_enable,
  input  logic                clk,
  input  logic                rst,
  input  logic [1:0]          phase,
  input  logic [4:0]          cycle,
  input  logic                clear,
  input  logic [BANKS-1:0]    x_valid,
  input  logic [3*BANKS-1:0]  x_client,
  input  logic [68*BANKS-1:0] x_data,
  input  logic [BANKS-1:0]    x_par,
  input  logic [5*BANKS-1:0]  x_stamp,
  input  logic [BANKS-1:0]    x_lane_valid,
  input  logic [3*BANKS-1:0]  x_lane_client,
  input  logic [3*BANKS-1:0]  x_lane_bank,
  input  logic [23:0]         eg_credit,
  output logic [263:0]        eg_data,
  output logic [11:0]         eg_client,
  output logic [3:0]          eg_valid,
  output logic                eg_ready,
  output logic [127:0]        overflow_count,
  output logic [71:0]         high_water,
  output logic [15:0]         parity_count,
  output logic [4:0]          lat_max,
  output logic [4:0]          lat_min,
  output logic                lat_seen
);

  localparam int CLIENTS = 8;
  localparam int LANES = BANKS;
  localparam int WINDOW = 8;
  localparam int ROWS = 32;
  localparam int OUTPUTS = 4;
  localparam int SLOTS = 2 * OUTPUTS;
  localparam int GROUPS = BANKS / 4;

  // The scheduler takes two core cycles per half-rate cycle. Odd cycles
  // grant the banks and push the queues, even cycles advance the windows.
  logic odd;

  assign odd = phase[0];

  // Check that the half-rate word is settled in the cycle before it is sampled
  assert property (@(posedge clk) disable iff (rst)
    !odd || (x_valid == $past(x_valid) && x_par == $past(x_par) && x_stamp == $past(x_stamp)));

  // Blocks of the same client ahead of each bank's block in the crossbar word
  logic [2:0] lane_ahead [LANES];
  logic [2:0] bank_ahead [BANKS];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_ahead[l] = '0;
      for (int i = 0; i < l; i++) begin
        lane_ahead[l] = lane_ahead[l]
                      + 3'(x_lane_valid[i] && x_lane_client[3*i +: 3] == x_lane_client[3*l +: 3]);
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_ahead[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        bank_ahead[b] = bank_ahead[b] | ({3{x_lane_valid[l] && x_lane_bank[3*l +: 3] == 3'(b)}} & lane_ahead[l]);
      end
    end
  end

  // Banks
  logic [BANKS-1:0]     read_valid;
  logic [2:0]           read_client [BANKS];
  logic [2:0]           read_rank [BANKS];
  logic [67:0]          bank_data [BANKS];
  logic [BANKS-1:0]     bank_written;
  logic [BANKS-1:0]     bank_accepted;
  logic [2:0]           accepted_client [BANKS];
  logic [BANKS-1:0]     write_valid;
  logic [4:0]           write_latency [BANKS];
  logic [BANKS-1:0]     drop_valid;
  logic [2:0]           drop_client [BANKS];
  logic [8:0]           client_blocks [CLIENTS];
  logic [9*CLIENTS-1:0] client_blocks_flat;

  for (genvar c = 0; c < CLIENTS; c++) begin : g_blocks_flat
    assign client_blocks_flat[9*c +: 9] = client_blocks[c];
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fxdm_cbuf_bank u_bank (
      .test_enable     (test_enable),
      .clk             (clk),
      .rst             (rst),
      .odd_cycle       (odd),
      .cycle           (cycle),
      .x_valid         (x_valid[b]),
      .x_client        (x_client[3*b +: 3]),
      .x_data          (x_data[68*b +: 68]),
      .x_par           (x_par[b]),
      .x_stamp         (x_stamp[5*b +: 5]),
      .x_ahead         (bank_ahead[b]),
      .client_blocks   (client_blocks_flat),
      .read_valid      (read_valid[b]),
      .read_client     (read_client[b]),
      .read_data       (bank_data[b]),
      .written         (bank_written[b]),
      .accepted        (bank_accepted[b]),
      .accepted_client (accepted_client[b]),
      .write_valid     (write_valid[b]),
      .write_latency   (write_latency[b]),
      .drop_valid      (drop_valid[b]),
      .drop_client     (drop_client[b])
    );
  end

  // Count each client's blocks in the banks at the start of every half-rate
  // cycle, from the writes that the banks accepted and the reads of the last one
  logic [3:0] blocks_in [CLIENTS];
  logic [3:0] blocks_out [CLIENTS];

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      blocks_in[c]  = '0;
      blocks_out[c] = '0;
      for (int b = 0; b < BANKS; b++) begin
        blocks_in[c]  = blocks_in[c] + 4'(bank_accepted[b] && accepted_client[b] == 3'(c));
        blocks_out[c] = blocks_out[c] + 4'(read_valid[b] && read_client[b] == 3'(c));
      end
    end
  end

  logic client_blocks_clock;

  fxdm_clock_gate u_client_blocks_gate (
    .clk         (clk),
    .enable      (rst || odd),
    .test_enable (test_enable),
    .clk_gated   (client_blocks_clock)
  );

  always_ff @(posedge client_blocks_clock) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (rst) begin
        client_blocks[c] <= '0;
      end else begin
        client_blocks[c] <= client_blocks[c] + 9'(blocks_in[c]) - 9'(blocks_out[c]);
      end
    end
  end

  for (genvar c = 0; c < CLIENTS; c++) begin : g_blocks_check
    assert property (@(posedge clk) disable iff (rst) client_blocks[c] <= 9'd256);
  end

  // Keep each client's largest count since the last clear. A clear restarts
  // the maximum from the count held at that edge, so a client that keeps its
  // blocks through the clear still shows them.
  logic [8:0] high_water_base [CLIENTS];
  logic [8:0] high_water_count [CLIENTS];

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      high_water_base[c] = clear ? 9'd0 : high_water_count[c];
      high_water[9*c +: 9] = high_water_count[c];
    end
  end

  always_ff @(posedge client_blocks_clock) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (rst) begin
        high_water_count[c] <= '0;
      end else if (client_blocks[c] > high_water_base[c]) begin
        high_water_count[c] <= client_blocks[c];
      end else begin
        high_water_count[c] <= high_water_base[c];
      end
    end
  end

  // Queue push pipeline
  logic [LANES-1:0]  lane_valid_narrow;
  logic [2:0]        lane_client_narrow [LANES];
  logic [2:0]        lane_bank_narrow [LANES];
  logic [LANES-1:0]  lane_valid_written;
  logic [2:0]        lane_client_written [LANES];
  logic [2:0]        lane_bank_written [LANES];
  logic [LANES-1:0]  lane_kept;
  logic [2:0]        lane_offset [LANES];
  logic [LANES-1:0]  push_lane_kept;
  logic [2:0]        push_lane_client [LANES];
  logic [2:0]        push_lane_bank [LANES];
  logic [2:0]        push_lane_offset [LANES];
  logic [WINDOW-1:0] list_valid [CLIENTS];
  logic [2:0]        list_bank [CLIENTS][WINDOW];
  logic [3:0]        list_count [CLIENTS];
  logic [WINDOW-1:0] push_valid [CLIENTS];
  logic [2:0]        push_bank [CLIENTS][WINDOW];
  logic [3:0]        push_count [CLIENTS];

  // Hold the lane order until the writes of its word are done
  logic lane_valid_clock;
  logic lane_clock;

  fxdm_clock_gate u_lane_valid_gate (
    .clk         (clk),
    .enable      (rst || odd),
    .test_enable (test_enable),
    .clk_gated   (lane_valid_clock)
  );

  always_ff @(posedge lane_valid_clock) begin
    if (rst) begin
      lane_valid_narrow  <= '0;
      lane_valid_written <= '0;
    end else begin
      lane_valid_narrow  <= x_lane_valid;
      lane_valid_written <= lane_valid_narrow;
    end
  end

  fxdm_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (odd),
    .test_enable (test_enable),
    .clk_gated   (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    for (int l = 0; l < LANES; l++) begin
      lane_client_narrow[l]  <= x_lane_client[3*l +: 3];
      lane_bank_narrow[l]    <= x_lane_bank[3*l +: 3];
      lane_client_written[l] <= lane_client_narrow[l];
      lane_bank_written[l]   <= lane_bank_narrow[l];
    end
  end

  // Keep the written lanes and number them within their client
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_kept[l] = lane_valid_written[l] && bank_written[lane_bank_written[l]];
    end
    for (int l = 0; l < LANES; l++) begin
      lane_offset[l] = '0;
      for (int i = 0; i < l; i++) begin
        lane_offset[l] = lane_offset[l] + 3'(lane_kept[i] && lane_client_written[i] == lane_client_written[l]);
      end
    end
  end

  logic push_lane_kept_clock;
  logic push_lane_clock;

  fxdm_clock_gate u_push_lane_kept_gate (
    .clk         (clk),
    .enable      (rst || !odd),
    .test_enable (test_enable),
    .clk_gated   (push_lane_kept_clock)
  );

  always_ff @(posedge push_lane_kept_clock) begin
    if (rst) begin
      push_lane_kept <= '0;
    end else begin
      push_lane_kept <= lane_kept;
    end
  end

  fxdm_clock_gate u_push_lane_gate (
    .clk         (clk),
    .enable      (!odd),
    .test_enable (test_enable),
    .clk_gated   (push_lane_clock)
  );

  always_ff @(posedge push_lane_clock) begin
    push_lane_client <= lane_client_written;
    push_lane_bank   <= lane_bank_written;
    push_lane_offset <= lane_offset;
  end

  // Gather the pushes of each client in queue order
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      list_valid[c] = '0;
      list_count[c] = '0;
      for (int k = 0; k < WINDOW; k++) begin
        list_bank[c][k] = '0;
      end
      for (int l = 0; l < LANES; l++) begin
        list_count[c] = list_count[c] + 4'(push_lane_kept[l] && push_lane_client[l] == 3'(c));
        for (int k = 0; k < WINDOW; k++) begin
          if (push_lane_kept[l] && push_lane_client[l] == 3'(c) && push_lane_offset[l] == 3'(k)) begin
            list_valid[c][k] = 1'b1;
            list_bank[c][k]  = push_lane_bank[l];
          end
        end
      end
    end
  end

  logic push_valid_clock;
  logic push_bank_clock;

  fxdm_clock_gate u_push_valid_gate (
    .clk         (clk),
    .enable      (rst || odd),
    .test_enable (test_enable),
    .clk_gated   (push_valid_clock)
  );

  always_ff @(posedge push_valid_clock) begin
    if (rst) begin
      for (int c = 0; c < CLIENTS; c++) begin
        push_valid[c] <= '0;
        push_count[c] <= '0;
      end
    end else begin
      push_valid <= list_valid;
      push_count <= list_count;
    end
  end

  fxdm_clock_gate u_push_bank_gate (
    .clk         (clk),
    .enable      (odd),
    .test_enable (test_enable),
    .clk_gated   (push_bank_clock)
  );

  always_ff @(posedge push_bank_clock) begin
    push_bank <= list_bank;
  end

  // Scheduler signals between clients
  logic [BANKS-1:0] grant_now [CLIENTS];
  // Packed, since each client's grant loads on its own gated clock
  logic [CLIENTS-1:0][BANKS-1:0] grant;
  logic [2:0]       position [CLIENTS][BANKS];
  logic [3:0]       taken [CLIENTS];
  logic [WINDOW-1:0] request_hit [CLIENTS][BANKS];
  logic [WINDOW-1:0] window_open [CLIENTS];
  logic [8:0]       queue_length [CLIENTS];
  logic [2:0]       order;

  // Take the credits at the port
  // The counters add them one cycle later, so that the paths from eg_credit end
  // at registers that can stand beside the pins. Credits given while eg_ready is
  // low are dropped here.
  logic [23:0] credit_in;

  always_ff @(posedge clk) begin
    if (rst || !eg_ready) begin
      credit_in <= '0;
    end else begin
      credit_in <= eg_credit;
    end
  end

  // Bank-order queue, read window and credit of each client. The sub-arrays
  // and window registers have no reset, since the counts mark them empty.
  for (genvar c = 0; c < CLIENTS; c++) begin : g_client
    // Packed, since each row loads on its own gated clock
    logic [WINDOW-1:0][ROWS-1:0][2:0] queue;
    logic [2:0]        window [WINDOW];
    logic [2:0]        prefetch [WINDOW];
    logic [WINDOW-1:0] distinct;
    logic [WINDOW-1:0] credit_limit;
    logic [WINDOW-1:0] mask;
    logic [4:0]        fill;
    logic [8:0]        count;
    logic [7:0]        tail;
    logic [2:0]        head_low;
    logic [4:0]        prefetch_row;
    logic [4:0]        prefetch_wrap_row;
    logic [9:0]        credit;
    logic [2:0]        credit_add;
    logic [10:0]       credit_total;

    logic [WINDOW-1:0] window_mask;
    logic [2:0]        prefetch_entry [WINDOW];
    logic [2:0]        prefetch_read [WINDOW];
    logic [2*WINDOW-1:0] insert_valid;
    logic [2:0]        insert_bank [2*WINDOW];
    logic [2:0]        prefetch_inserted [WINDOW];
    logic [WINDOW-1:0] queue_write;
    logic [2:0]        queue_data [WINDOW];
    logic [4:0]        queue_row [WINDOW];

    logic [2:0]        span [2*WINDOW];
    logic [WINDOW-1:0] granted;
    logic              leading;
    logic [WINDOW-1:0] run;
    logic [WINDOW:0]   shift;
    logic [2:0]        window_shifted [WINDOW];
    logic [WINDOW-1:0] distinct_at [WINDOW+1];
    logic [WINDOW-1:0] distinct_shifted;
    logic              fresh;
    logic [2:0]        head_low_next;
    logic              head_carry;
    logic [3:0]        taken_next;
    logic [4:0]        count_clip;
    logic [4:0]        remain;
    logic [4:0]        fill_next;
    logic [4:0]        credit_sum;
    logic [WINDOW-1:0] credit_limit_next;
    logic [2:0]        window_position [BANKS];

    // Limit the window by its fill, its credit and the first repeated bank,
    // and mark where each bank lies in it
    always_comb begin
      for (int k = 0; k < WINDOW; k++) begin
        window_mask[k] = distinct[k] && credit_limit[k] && 5'(k) < fill;
      end
      window_open[c] = window_mask;
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < WINDOW; k++) begin
          request_hit[c][b][k] = window_mask[k] && window[k] == 3'(b);
        end
      end
    end

    // Read the eight entries that follow the window
    always_comb begin
      for (int s = 0; s < WINDOW; s++) begin
        prefetch_entry[s] = queue[s][3'(s) < head_low ? prefetch_wrap_row : prefetch_row];
      end
      for (int k = 0; k < WINDOW; k++) begin
        prefetch_read[k] = prefetch_entry[head_low + 3'(k)];
      end
    end

    // Place the pushes behind the queued entries. The window and the eight
    // entries after it are kept in registers, so that the even cycle never
    // reads the sub-arrays. A push that lands in them is written to both.
    always_comb begin
      for (int p = 0; p < 2 * WINDOW; p++) begin
        insert_valid[p] = 1'b0;
        insert_bank[p]  = '0;
        for (int k = 0; k < WINDOW; k++) begin
          if (p >= k && push_valid[c][k] && fill == 5'(p - k)) begin
            insert_valid[p] = 1'b1;
            insert_bank[p]  = push_bank[c][k];
          end
        end
      end
      for (int k = 0; k < WINDOW; k++) begin
        prefetch_inserted[k] = insert_valid[WINDOW+k] ? insert_bank[WINDOW+k] : prefetch_read[k];
      end
    end

    // Write the pushes into the sub-arrays from the tail on
    always_comb begin
      for (int s = 0; s < WINDOW; s++) begin
        queue_write[s] = push_valid[c][3'(s) - tail[2:0]];
        queue_data[s]  = push_bank[c][3'(s) - tail[2:0]];
        queue_row[s]   = tail[7:3] + 5'(3'(s) < tail[2:0]);
      end
    end

    // Clock each row when any column writes it
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic [WINDOW-1:0] row_write;
      logic              queue_clock;

      always_comb begin
        for (int s = 0; s < WINDOW; s++) begin
          row_write[s] = queue_write[s] && queue_row[s] == 5'(r);
        end
      end

      fxdm_clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (odd && |row_write),
        .test_enable (test_enable),
        .clk_gated   (queue_clock)
      );

      always_ff @(posedge queue_clock) begin
        for (int s = 0; s < WINDOW; s++) begin
          if (row_write[s]) begin
            queue[s][r] <= queue_data[s];
          end
        end
      end
    end

    // Take the longest prefix of the window whose banks were granted
    always_comb begin
      for (int k = 0; k < WINDOW; k++) begin
        granted[k] = mask[k] && grant[c][window[k]];
      end
      leading = 1'b1;
      for (int k = 0; k < WINDOW; k++) begin
        leading = leading && granted[k];
        run[k]  = leading;
      end
      shift[0] = !granted[0];
      for (int j = 1; j < WINDOW; j++) begin
        shift[j] = run[j-1] && !granted[j];
      end
      shift[WINDOW] = run[WINDOW-1];
    end

    // Shift the window and its repeat-free prefix
    always_comb begin
      for (int k = 0; k < WINDOW; k++) begin
        span[k]        = window[k];
        span[WINDOW+k] = prefetch[k];
      end
      for (int k = 0; k < WINDOW; k++) begin
        window_shifted[k] = '0;
        for (int j = 0; j <= WINDOW; j++) begin
          window_shifted[k] = window_shifted[k] | ({3{shift[j]}} & span[j+k]);
        end
      end
      for (int j = 0; j <= WINDOW; j++) begin
        distinct_at[j][0] = 1'b1;
        for (int k = 1; k < WINDOW; k++) begin
          fresh = 1'b1;
          for (int a = 0; a < k; a++) begin
            fresh = fresh && span[j+a] != span[j+k];
          end
          distinct_at[j][k] = distinct_at[j][k-1] && fresh;
        end
      end
      distinct_shifted = '0;
      for (int j = 0; j <= WINDOW; j++) begin
        distinct_shifted = distinct_shifted | ({WINDOW{shift[j]}} & distinct_at[j]);
      end
    end

    // Prepare the head, fill and credit limit of the next window. Each is
    // formed for every possible shift and picked by the shift, which keeps
    // the subtractions off the path from the grants.
    assign credit_add   = credit_in[3*c +: 3];
    assign credit_sum   = credit > 10'd16 ? 5'd16 : 5'(credit) + 5'(credit_add);
    assign count_clip   = count > 9'd24 ? 5'd24 : count[4:0];

    always_comb begin
      head_low_next     = '0;
      head_carry        = 1'b0;
      taken_next        = '0;
      fill_next         = '0;
      credit_limit_next = '0;
      for (int j = 0; j <= WINDOW; j++) begin
        head_low_next = head_low_next | ({3{shift[j]}} & (head_low + 3'(j)));
        head_carry    = head_carry || (shift[j] && 4'(head_low) + 4'(j) >= 4'd8);
        taken_next    = taken_next | ({4{shift[j]}} & 4'(j));
        remain        = count_clip - 5'(j);
        fill_next     = fill_next | ({5{shift[j]}} & (remain > 5'd16 ? 5'd16 : remain));
        for (int k = 0; k < WINDOW; k++) begin
          credit_limit_next[k] = credit_limit_next[k] || (shift[j] && credit_sum >= 5'(j + k + 1));
        end
      end
    end

    // Find each requested bank in the window
    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        window_position[b] = '0;
        for (int k = 0; k < WINDOW; k++) begin
          window_position[b] = window_position[b] | ({3{mask[k] && window[k] == 3'(b)}} & 3'(k));
        end
      end
    end

    assign position[c] = window_position;

    assign queue_length[c] = count;

    // Take the grants and the pushes in the odd cycle
    logic grant_clock;
    logic head_clock;
    logic prefetch_clock;
    logic distinct_clock;

    fxdm_clock_gate u_grant_gate (
      .clk         (clk),
      .enable      (rst || odd),
      .test_enable (test_enable),
      .clk_gated   (grant_clock)
    );

    always_ff @(posedge grant_clock) begin
      if (rst) begin
        mask     <= '0;
        grant[c] <= '0;
        count    <= '0;
        tail     <= '0;
      end else begin
        mask     <= window_mask;
        grant[c] <= grant_now[c];
        tail     <= tail + 8'(push_count[c]);
        count    <= count + 9'(push_count[c]) - 9'(taken[c]);
      end
    end

    // Advance the window in the even cycle
    fxdm_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (rst || !odd),
      .test_enable (test_enable),
      .clk_gated   (head_clock)
    );

    always_ff @(posedge head_clock) begin
      if (rst) begin
        head_low          <= '0;
        prefetch_row      <= 5'd1;
        prefetch_wrap_row <= 5'd2;
        fill              <= '0;
        credit_limit      <= '0;
        taken[c]          <= '0;
      end else begin
        head_low          <= head_low_next;
        prefetch_row      <= head_carry ? prefetch_wrap_row : prefetch_row;
        prefetch_wrap_row <= head_carry ? prefetch_wrap_row + 5'd1 : prefetch_wrap_row;
        fill              <= fill_next;
        credit_limit      <= credit_limit_next;
        taken[c]          <= taken_next;
      end
    end

    // Insert the pushes in the odd cycle and shift the window in the even one
    always_ff @(posedge clk) begin
      for (int k = 0; k < WINDOW; k++) begin
        if (!odd) begin
          window[k] <= window_shifted[k];
        end else if (insert_valid[k]) begin
          window[k] <= insert_bank[k];
        end
      end
    end

    fxdm_clock_gate u_prefetch_gate (
      .clk         (clk),
      .enable      (odd),
      .test_enable (test_enable),
      .clk_gated   (prefetch_clock)
    );

    always_ff @(posedge prefetch_clock) begin
      prefetch <= prefetch_inserted;
    end

    fxdm_clock_gate u_distinct_gate (
      .clk         (clk),
      .enable      (!odd),
      .test_enable (test_enable),
      .clk_gated   (distinct_clock)
    );

    always_ff @(posedge distinct_clock) begin
      distinct <= distinct_shifted;
    end

    // Credit counter, charged one cycle after the blocks are taken
    assign credit_total = 11'(credit) + 11'(credit_add) - 11'(odd ? taken[c] : 4'd0);

    always_ff @(posedge clk) begin
      if (rst || !eg_ready) begin
        credit <= '0;
      end else begin
        credit <= credit_total > 11'd1023 ? 10'd1023 : credit_total[9:0];
      end
    end

    // Check that no block is taken without credit and that the queue never overflows
    assert property (@(posedge clk) disable iff (rst) !odd || 10'(taken[c]) <= credit);
    assert property (@(posedge clk) disable iff (rst) count <= 9'd256);
  end

  // Count the arrivals of each client over 64 half-rate cycles
  logic [5:0] rate_time;
  logic [3:0] arrivals [CLIENTS];
  logic [9:0] arrival_sum [CLIENTS];
  logic [9:0] rate [CLIENTS];

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      arrivals[c] = '0;
      for (int l = 0; l < LANES; l++) begin
        arrivals[c] = arrivals[c] + 4'(lane_valid_written[l] && lane_client_written[l] == 3'(c));
      end
    end
  end

  logic arrival_clock;
  logic rate_clock;

  fxdm_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (rst || !odd),
    .test_enable (test_enable),
    .clk_gated   (arrival_clock)
  );

  always_ff @(posedge arrival_clock) begin
    if (rst) begin
      rate_time <= '0;
      for (int c = 0; c < CLIENTS; c++) begin
        arrival_sum[c] <= '0;
      end
    end else begin
      rate_time <= rate_time + 6'd1;
      for (int c = 0; c < CLIENTS; c++) begin
        if (rate_time == '1) begin
          arrival_sum[c] <= '0;
        end else begin
          arrival_sum[c] <= arrival_sum[c] + 10'(arrivals[c]);
        end
      end
    end
  end

  fxdm_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (rst || (!odd && rate_time == '1)),
    .test_enable (test_enable),
    .clk_gated   (rate_clock)
  );

  always_ff @(posedge rate_clock) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (rst) begin
        rate[c] <= '0;
      end else begin
        rate[c] <= arrival_sum[c] + 10'(arrivals[c]);
      end
    end
  end

  // Estimate the age of each queue as its length over its arrival rate. The
  // division is done on logarithms, the position of the leading one and the
  // three bits below it, which is close enough to order the clients.
  function automatic logic [6:0] log_estimate(input logic [9:0] value);
    logic [3:0] exponent;
    logic [9:0] mantissa;
    exponent = '0;
    for (int i = 1; i < 10; i++) begin
      if (value[i]) begin
        exponent = 4'(i);
      end
    end
    mantissa = value << (4'd9 - exponent);
    return {exponent, mantissa[8:6]};
  endfunction

  logic [6:0] rate_log [CLIENTS];
  logic [7:0] age [CLIENTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < CLIENTS; c++) begin
        rate_log[c] <= '0;
        age[c]      <= '0;
      end
    end else begin
      for (int c = 0; c < CLIENTS; c++) begin
        rate_log[c] <= log_estimate(rate[c]);
        age[c]      <= {1'b0, log_estimate(10'(queue_length[c]))} + {1'b0, ~rate_log[c]};
      end
    end
  end

  // Rank the clients by age, ties in rotating order. The ranking is
  // registered in the even cycle, so that the grant compares single bits.
  // Only one order of each pair is kept, since the other is its inverse.
  logic [CLIENTS-1:0] leads_now [CLIENTS];
  logic [CLIENTS-1:0] leads [CLIENTS];
  logic [CLIENTS-1:0] ahead [CLIENTS];

  always_comb begin
    for (int j = 0; j < CLIENTS; j++) begin
      for (int c = 0; c < CLIENTS; c++) begin
        leads_now[j][c] = age[j] > age[c] || (age[j] == age[c] && 3'(3'(j) - order) < 3'(3'(c) - order));
      end
    end
  end

  logic leads_clock;

  fxdm_clock_gate u_leads_gate (
    .clk         (clk),
    .enable      (rst || !odd),
    .test_enable (test_enable),
    .clk_gated   (leads_clock)
  );

  always_ff @(posedge leads_clock) begin
    for (int j = 0; j < CLIENTS; j++) begin
      for (int c = j + 1; c < CLIENTS; c++) begin
        if (rst) begin
          leads[j][c] <= 1'b0;
        end else begin
          leads[j][c] <= leads_now[j][c];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < CLIENTS; j++) begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (j < c) begin
          ahead[j][c] = leads[j][c];
        end else if (j > c) begin
          ahead[j][c] = !leads[c][j];
        end else begin
          ahead[j][c] = 1'b0;
        end
      end
    end
  end

  // Grant each bank to the request nearest its window head. A block at window
  // position k leaves only with the k blocks before it, so a nearer request
  // is never less useful. Equal positions go first to a window of five or
  // more positions, which a busy client reaches when it falls behind, then
  // to the oldest queue. Windows are prefixes, so position 4 marks them.
  logic [CLIENTS-1:0] first [CLIENTS];
  logic [WINDOW-1:0]  level_used [BANKS];
  logic [WINDOW-1:0]  nearest [BANKS];
  logic [BANKS-1:0]   eligible [CLIENTS];
  logic               blocked;

  always_comb begin
    for (int j = 0; j < CLIENTS; j++) begin
      for (int c = 0; c < CLIENTS; c++) begin
        first[j][c] = window_open[j][4] && !window_open[c][4]
                   || window_open[j][4] == window_open[c][4] && ahead[j][c];
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      level_used[b] = '0;
      for (int c = 0; c < CLIENTS; c++) begin
        level_used[b] = level_used[b] | request_hit[c][b];
      end
      nearest[b] = level_used[b] & ~(level_used[b] - WINDOW'(1));
      for (int c = 0; c < CLIENTS; c++) begin
        eligible[c][b] = |(request_hit[c][b] & nearest[b]);
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < CLIENTS; c++) begin
        blocked = 1'b0;
        for (int j = 0; j < CLIENTS; j++) begin
          if (j != c) begin
            blocked = blocked || (eligible[j][b] && first[j][c]);
          end
        end
        grant_now[c][b] = eligible[c][b] && !blocked;
      end
    end
  end

  // Note each granted bank with its client and window position
  logic [BANKS-1:0] owned_now;
  logic [2:0]       owner_now [BANKS];
  logic [2:0]       rank_now [BANKS];
  logic [BANKS-1:0] owned;
  logic [2:0]       owner [BANKS];
  logic [2:0]       rank [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      owned_now[b] = 1'b0;
      owner_now[b] = '0;
      rank_now[b]  = '0;
      for (int c = 0; c < CLIENTS; c++) begin
        owned_now[b] = owned_now[b] || grant[c][b];
        owner_now[b] = owner_now[b] | ({3{grant[c][b]}} & 3'(c));
        rank_now[b]  = rank_now[b] | ({3{grant[c][b]}} & position[c][b]);
      end
    end
  end

  logic owned_clock;
  logic owner_clock;

  fxdm_clock_gate u_owned_gate (
    .clk         (clk),
    .enable      (rst || !odd),
    .test_enable (test_enable),
    .clk_gated   (owned_clock)
  );

  always_ff @(posedge owned_clock) begin
    if (rst) begin
      owned <= '0;
    end else begin
      owned <= owned_now;
    end
  end

  fxdm_clock_gate u_owner_gate (
    .clk         (clk),
    .enable      (!odd),
    .test_enable (test_enable),
    .clk_gated   (owner_clock)
  );

  always_ff @(posedge owner_clock) begin
    owner <= owner_now;
    rank  <= rank_now;
  end

  // Read a granted bank when its client takes it
  logic read_valid_clock;
  logic read_client_clock;

  fxdm_clock_gate u_read_valid_gate (
    .clk         (clk),
    .enable      (rst || odd),
    .test_enable (test_enable),
    .clk_gated   (read_valid_clock)
  );

  always_ff @(posedge read_valid_clock) begin
    if (rst) begin
      read_valid <= '0;
      order      <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        read_valid[b] <= owned[b] && 4'(rank[b]) < taken[owner[b]];
      end
      order <= order + 3'd1;
    end
  end


  fxdm_clock_gate u_read_client_gate (
    .clk         (clk),
    .enable      (odd),
    .test_enable (test_enable),
    .clk_gated   (read_client_clock)
  );

  always_ff @(posedge read_client_clock) begin
    read_client <= owner;
    read_rank   <= rank;
  end

  // Order the reads of a half-rate cycle by client. The taken counts
  // still hold the counts of these reads in the following even cycle.
  logic [3:0] prefix [CLIENTS];
  logic [3:0] base [CLIENTS];
  logic [3:0] total;

  always_comb begin
    prefix = taken;
    for (int d = 1; d < CLIENTS; d = 2 * d) begin
      for (int c = CLIENTS - 1; c >= d; c--) begin
        prefix[c] = prefix[c] + prefix[c-d];
      end
    end
  end

  logic base_clock;

  fxdm_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (rst || !odd),
    .test_enable (test_enable),
    .clk_gated   (base_clock)
  );

  always_ff @(posedge base_clock) begin
    if (rst) begin
      for (int c = 0; c < CLIENTS; c++) begin
        base[c] <= '0;
      end
      total <= '0;
    end else begin
      base[0] <= '0;
      for (int c = 1; c < CLIENTS; c++) begin
        base[c] <= prefix[c-1];
      end
      total <= prefix[CLIENTS-1];
    end
  end

  // Select the bank of each egress slot
  logic [3:0]       slot_of [BANKS];
  logic [BANKS-1:0] slot_select_now [SLOTS];
  logic [2:0]       slot_client_now [SLOTS];
  logic [3:0]       limit [CLIENTS];
  logic [BANKS-1:0] slot_select [SLOTS];
  logic [2:0]       slot_client [SLOTS];
  logic [SLOTS-1:0] slot_valid;
  logic [BANKS-1:0] bank_valid;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      slot_of[b] = base[read_client[b]] + 4'(read_rank[b]);
    end
    for (int c = 0; c < CLIENTS; c++) begin
      limit[c] = c < CLIENTS - 1 ? base[(c+1) % CLIENTS] : total;
    end
    for (int j = 0; j < SLOTS; j++) begin
      for (int b = 0; b < BANKS; b++) begin
        slot_select_now[j][b] = read_valid[b] && slot_of[b] == 4'(j);
      end
      slot_client_now[j] = '0;
      for (int c = 0; c < CLIENTS; c++) begin
        slot_client_now[j] = slot_client_now[j] | ({3{base[c] <= 4'(j) && 4'(j) < limit[c]}} & 3'(c));
      end
    end
  end

  logic slot_clock;

  fxdm_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (rst || odd),
    .test_enable (test_enable),
    .clk_gated   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    if (rst) begin
      for (int j = 0; j < SLOTS; j++) begin
        slot_select[j] <= '0;
        slot_client[j] <= '0;
      end
      slot_valid <= '0;
      bank_valid <= '0;
    end else begin
      slot_select <= slot_select_now;
      slot_client <= slot_client_now;
      for (int j = 0; j < SLOTS; j++) begin
        slot_valid[j] <= 4'(j) < total;
      end
      bank_valid <= read_valid;
    end
  end

  // Egress lanes, slots 0 to 3 in the first core cycle and 4 to 7 in the second
  logic [65:0]        slot_data [SLOTS];
  logic [65:0]        hold_data [OUTPUTS];
  logic [2:0]         hold_client [OUTPUTS];
  logic [OUTPUTS-1:0] hold_valid;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot_data[j] = '0;
      for (int b = 0; b < BANKS; b++) begin
        slot_data[j] = slot_data[j] | ({66{slot_select[j][b]}} & bank_data[b][65:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eg_data   <= '0;
      eg_client <= '0;
      eg_valid  <= '0;
    end else if (odd) begin
      for (int l = 0; l < OUTPUTS; l++) begin
        eg_data[66*l +: 66] <= slot_data[l];
        eg_client[3*l +: 3] <= slot_client[l];
        eg_valid[l]         <= slot_valid[l];
      end
    end else begin
      for (int l = 0; l < OUTPUTS; l++) begin
        eg_data[66*l +: 66] <= hold_data[l];
        eg_client[3*l +: 3] <= hold_client[l];
      end
      eg_valid <= hold_valid;
    end
  end

  // Hold slots 4 to 7 for the second core cycle
  logic hold_clock;

  fxdm_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (rst || odd),
    .test_enable (test_enable),
    .clk_gated   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (rst) begin
      for (int l = 0; l < OUTPUTS; l++) begin
        hold_data[l]   <= '0;
        hold_client[l] <= '0;
      end
      hold_valid <= '0;
    end else begin
      for (int l = 0; l < OUTPUTS; l++) begin
        hold_data[l]   <= slot_data[OUTPUTS+l];
        hold_client[l] <= slot_client[OUTPUTS+l];
        hold_valid[l]  <= slot_valid[OUTPUTS+l];
      end
    end
  end

  // Ready for credit from the first cycle after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      eg_ready <= 1'b0;
    end else begin
      eg_ready <= 1'b1;
    end
  end

  // Count parity errors of the blocks sent
  logic [BANKS-1:0] parity_error;
  logic [3:0]       parity_errors;
  logic [16:0]      parity_sum;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      parity_error[b] = bank_valid[b] && ((^bank_data[b][32:0]) != bank_data[b][66]
                                       || (^bank_data[b][65:33]) != bank_data[b][67]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear || !odd) begin
      parity_errors <= '0;
    end else begin
      parity_errors <= 4'($countones(parity_error));
    end
  end

  assign parity_sum = 17'(parity_count) + 17'(parity_errors);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      parity_count <= '0;
    end else begin
      parity_count <= parity_sum[16] ? 16'hFFFF : parity_sum[15:0];
    end
  end

  // Count dropped blocks per client
  logic [3:0]  drops_now [CLIENTS];
  logic [3:0]  drops [CLIENTS];
  logic [15:0] overflow [CLIENTS];
  logic [16:0] overflow_sum [CLIENTS];

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      drops_now[c] = '0;
      for (int b = 0; b < BANKS; b++) begin
        drops_now[c] = drops_now[c] + 4'(drop_valid[b] && drop_client[b] == 3'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (rst || clear) begin
        drops[c] <= '0;
      end else begin
        drops[c] <= drops_now[c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      overflow_sum[c] = 17'(overflow[c]) + 17'(drops[c]);
      overflow_count[16*c +: 16] = overflow[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (rst || clear) begin
        overflow[c] <= '0;
      end else begin
        overflow[c] <= overflow_sum[c][16] ? 16'hFFFF : overflow_sum[c][15:0];
      end
    end
  end

  // Latency monitor, reduced over groups of four banks first
  logic [4:0]        latency_low [BANKS];
  logic [4:0]        latency_high [BANKS];
  logic [GROUPS-1:0] group_valid;
  logic [4:0]        group_min [GROUPS];
  logic [4:0]        group_max [GROUPS];
  logic [4:0]        pair_min [2*GROUPS];
  logic [4:0]        pair_max [2*GROUPS];
  logic [4:0]        latency_min_next;
  logic [4:0]        latency_max_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      latency_low[b]  = write_valid[b] ? write_latency[b] : 5'd31;
      latency_high[b] = write_valid[b] ? write_latency[b] : 5'd0;
    end
    for (int p = 0; p < 2 * GROUPS; p++) begin
      pair_min[p] = latency_low[2*p] < latency_low[2*p+1] ? latency_low[2*p] : latency_low[2*p+1];
      pair_max[p] = latency_high[2*p] > latency_high[2*p+1] ? latency_high[2*p] : latency_high[2*p+1];
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (rst || clear) begin
        group_valid[g] <= 1'b0;
        group_min[g]   <= 5'd31;
        group_max[g]   <= 5'd0;
      end else begin
        group_valid[g] <= |write_valid[4*g +: 4];
        group_min[g]   <= pair_min[2*g] < pair_min[2*g+1] ? pair_min[2*g] : pair_min[2*g+1];
        group_max[g]   <= pair_max[2*g] > pair_max[2*g+1] ? pair_max[2*g] : pair_max[2*g+1];
      end
    end
  end

  always_comb begin
    latency_min_next = lat_min;
    latency_max_next = lat_max;
    for (int g = 0; g < GROUPS; g++) begin
      latency_min_next = group_min[g] < latency_min_next ? group_min[g] : latency_min_next;
      latency_max_next = group_max[g] > latency_max_next ? group_max[g] : latency_max_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      lat_min  <= 5'd31;
      lat_max  <= 5'd0;
      lat_seen <= 1'b0;
    end else begin
      lat_min  <= latency_min_next;
      lat_max  <= latency_max_next;
      lat_seen <= lat_seen || |group_valid;
    end
  end

endmodule
