// Client buffer bank

module fxdm_cbuf_bank #(
  parameter int CLIENTS = 8,
  parameter int CHUNKS = 32,
  parameter int FLOOR = 3
) (
  input  logic                test_enable,
  input  logic                clk,
  input  logic                rst,
  input  logic                odd_cycle,
  input  logic [4:0]          cycle,
  input  logic                x_valid,
  input  logic [2:0]          x_client,
  input  logic [67:0]         x_data,
  input  logic                x_par,
  input  logic [4:0]          x_stamp,
  input  logic [2:0]          x_ahead,
  input  logic [9*CLIENTS-1:0] client_blocks,
  input  logic                read_valid,
  input  logic [2:0]          read_client,
  output logic [67:0]         read_data,
  output logic                written,
  output logic                accepted,
  output logic [2:0]          accepted_client,
  output logic                write_valid,
  output logic [4:0]          write_latency,
  output logic                drop_valid,
  output logic [2:0]          drop_client
);

  localparam int CHUNK_BITS = $clog2(CHUNKS);

  logic              block_valid;
  logic [2:0]        block_client;
  logic              block_par;
  logic [4:0]        block_stamp;
  logic [2:0]        block_ahead;
  logic [67:0]       block_data;

  // Narrowing register, loaded at the end of phases 1 and 3. That edge
  // also launches the next crossbar word, so the register takes the word
  // that was held through the whole half-rate cycle.
  logic narrow_clock;
  logic block_data_clock;

  fxdm_clock_gate u_narrow_gate (
    .clk         (clk),
    .enable      (rst || odd_cycle),
    .test_enable (test_enable),
    .clk_gated   (narrow_clock)
  );

  always_ff @(posedge narrow_clock) begin
    if (rst) begin
      block_valid  <= 1'b0;
      block_client <= '0;
      block_par    <= 1'b0;
      block_stamp  <= '0;
      block_ahead  <= '0;
    end else begin
      block_valid  <= x_valid;
      block_client <= x_client;
      block_par    <= x_par;
      block_stamp  <= x_stamp;
      block_ahead  <= x_ahead;
    end
  end

  fxdm_clock_gate u_block_data_gate (
    .clk         (clk),
    .enable      (odd_cycle),
    .test_enable (test_enable),
    .clk_gated   (block_data_clock)
  );

  always_ff @(posedge block_data_clock) begin
    block_data <= x_data;
  end

  // Chunk lists
  // The lists and their head and tail registers are packed, because their
  // entries load on different gated clocks, and an unpacked array written on
  // several clocks reads as a memory that the equivalence flow cannot map.
  logic [CHUNKS-1:0]                  free;
  logic [CHUNKS-1:0][CHUNK_BITS-1:0]  next_chunk;
  logic [CLIENTS-1:0][CHUNK_BITS-1:0] head_chunk;
  logic [CLIENTS-1:0][2:0]            head_offset;
  logic [CLIENTS-1:0][CHUNK_BITS-1:0] tail_chunk;
  logic [CLIENTS-1:0][3:0]            tail_offset;
  logic [3:0]                         chunk_count [CLIENTS];

  // Figures of the free chunks and floors, formed in the odd cycle from the
  // lists that the even cycle left, so that the even cycle only selects
  logic [CHUNK_BITS-1:0] lowest_free;
  logic                  any_free;
  logic                  more_free;
  logic [CLIENTS-1:0]    below_floor;
  logic [CLIENTS-1:0]    at_floor;
  logic [CLIENTS-1:0]    above_floor;

  // Read of the half-rate cycle, taken ahead of the write
  logic [CHUNK_BITS-1:0] read_chunk;
  logic [2:0]            read_offset;
  logic                  read_frees;

  assign read_chunk  = head_chunk[read_client];
  assign read_offset = head_offset[read_client];
  assign read_frees  = read_valid && read_offset == 3'd7;

  // Write of the half-rate cycle
  logic [8:0]            queued;
  logic                  at_limit;
  logic                  need_chunk;
  logic                  same_client;
  logic                  empty_after;
  logic                  chunk_allowed;
  logic                  accept;
  logic [CHUNK_BITS-1:0] new_chunk;
  logic [7:0]            write_address;
  logic [7:0]            read_address;

  // Check the queue limit, counting the client's blocks ahead in the word
  assign queued   = client_blocks[9*block_client +: 9];
  assign at_limit = queued[8] || (&queued[7:3] && 4'(queued[2:0]) + 4'(block_ahead) >= 4'd8);

  // Decide whether the write needs and gets a chunk
  assign need_chunk    = chunk_count[block_client] == '0 || tail_offset[block_client][3];
  assign same_client   = read_valid && read_client == block_client;
  assign empty_after   = chunk_count[block_client] == '0
                      || (same_client && read_frees && chunk_count[block_client] == 4'd1);
  assign chunk_allowed = below_floor[block_client]
                      || (same_client && read_frees && at_floor[block_client])
                      || more_free
                      || (read_frees && above_floor[read_client]);
  assign accept        = block_valid && !at_limit && (!need_chunk || chunk_allowed);

  // Take the lowest free chunk, counting the one that the read frees
  assign new_chunk = read_frees && (!any_free || read_chunk < lowest_free) ? read_chunk : lowest_free;

  assign write_address = need_chunk ? {new_chunk, 3'd0}
                                    : {tail_chunk[block_client], tail_offset[block_client][2:0]};
  assign read_address  = {read_chunk, read_offset};

  // Update the lists once a half-rate cycle, at the end of the even cycle.
  // The write's choices take priority over the read's, so that a chunk freed
  // and taken again stays taken, and a list that the read empties restarts.
  logic                  update;
  logic [CLIENTS-1:0]    client_read;
  logic [CLIENTS-1:0]    client_freed;
  logic [CLIENTS-1:0]    client_write;
  logic [CLIENTS-1:0]    client_linked;
  logic [CLIENTS-1:0]    client_restart;
  logic [CHUNKS-1:0]     chunk_linked;

  assign update = !rst && !odd_cycle;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      client_read[c]    = read_valid && read_client == 3'(c);
      client_freed[c]   = read_frees && read_client == 3'(c);
      client_write[c]   = accept && block_client == 3'(c);
      client_linked[c]  = accept && need_chunk && block_client == 3'(c);
      client_restart[c] = client_linked[c] && empty_after;
    end
    for (int k = 0; k < CHUNKS; k++) begin
      chunk_linked[k] = accept && need_chunk && !empty_after && tail_chunk[block_client] == CHUNK_BITS'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '1;
    end else if (!odd_cycle) begin
      if (read_frees) begin
        free[read_chunk] <= 1'b1;
      end
      if (accept && need_chunk) begin
        free[new_chunk] <= 1'b0;
      end
    end
  end

  // Link a new chunk behind the tail, four entries to a clock gate
  for (genvar g = 0; g < CHUNKS / 4; g++) begin : g_chunk_group
    logic next_chunk_clock;

    fxdm_clock_gate u_next_chunk_gate (
      .clk         (clk),
      .enable      (update && |chunk_linked[4*g +: 4]),
      .test_enable (test_enable),
      .clk_gated   (next_chunk_clock)
    );

    always_ff @(posedge next_chunk_clock) begin
      for (int k = 4 * g; k < 4 * g + 4; k++) begin
        if (chunk_linked[k]) begin
          next_chunk[k] <= new_chunk;
        end
      end
    end
  end

  // Move the head and tail of each list. Each offset shares the clock gate of
  // its chunk, and every register keeps its own load condition under it.
  for (genvar c = 0; c < CLIENTS; c++) begin : g_list
    logic head_clock;
    logic tail_clock;

    fxdm_clock_gate u_head_chunk_gate (
      .clk         (clk),
      .enable      (update && (client_read[c] || client_restart[c])),
      .test_enable (test_enable),
      .clk_gated   (head_clock)
    );

    always_ff @(posedge head_clock) begin
      if (client_restart[c]) begin
        head_chunk[c]  <= new_chunk;
        head_offset[c] <= '0;
      end else begin
        if (client_freed[c]) begin
          head_chunk[c] <= next_chunk[read_chunk];
        end
        head_offset[c] <= read_offset + 3'd1;
      end
    end

    fxdm_clock_gate u_tail_chunk_gate (
      .clk         (clk),
      .enable      (rst || (!odd_cycle && client_write[c])),
      .test_enable (test_enable),
      .clk_gated   (tail_clock)
    );

    always_ff @(posedge tail_clock) begin
      if (update && client_linked[c]) begin
        tail_chunk[c] <= new_chunk;
      end
    end

    always_ff @(posedge tail_clock) begin
      if (rst) begin
        tail_offset[c] <= '0;
      end else if (need_chunk) begin
        tail_offset[c] <= 4'd1;
      end else begin
        tail_offset[c] <= tail_offset[c] + 4'd1;
      end
    end
  end

  // Count the chunks of each list
  logic chunk_count_clock;

  fxdm_clock_gate u_chunk_count_gate (
    .clk         (clk),
    .enable      (rst || !odd_cycle),
    .test_enable (test_enable),
    .clk_gated   (chunk_count_clock)
  );

  always_ff @(posedge chunk_count_clock) begin
    for (int c = 0; c < CLIENTS; c++) begin
      if (rst) begin
        chunk_count[c] <= '0;
      end else begin
        chunk_count[c] <= chunk_count[c]
                        + 4'(client_linked[c])
                        - 4'(client_freed[c]);
      end
    end
  end

  // Form the free-chunk figures for the next even cycle
  logic [CHUNK_BITS:0]   free_count;
  logic [4:0]            reserve;
  logic [CHUNK_BITS-1:0] lowest_now;

  always_comb begin
    free_count = '0;
    lowest_now = '0;
    for (int k = CHUNKS - 1; k >= 0; k--) begin
      free_count = free_count + (CHUNK_BITS + 1)'(free[k]);
      if (free[k]) begin
        lowest_now = CHUNK_BITS'(k);
      end
    end
    reserve = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (chunk_count[c] < 4'(FLOOR)) begin
        reserve = reserve + 5'(4'(FLOOR) - chunk_count[c]);
      end
    end
  end

  logic figures_clock;

  fxdm_clock_gate u_figures_gate (
    .clk         (clk),
    .enable      (rst || odd_cycle),
    .test_enable (test_enable),
    .clk_gated   (figures_clock)
  );

  always_ff @(posedge figures_clock) begin
    if (rst) begin
      lowest_free <= '0;
      any_free    <= 1'b1;
      more_free   <= 1'b1;
      below_floor <= '1;
      at_floor    <= '0;
      above_floor <= '0;
    end else begin
      lowest_free <= lowest_now;
      any_free    <= |free;
      more_free   <= free_count > (CHUNK_BITS + 1)'(reserve);
      for (int c = 0; c < CLIENTS; c++) begin
        below_floor[c] <= chunk_count[c] < 4'(FLOOR);
        at_floor[c]    <= chunk_count[c] == 4'(FLOOR);
        above_floor[c] <= chunk_count[c] > 4'(FLOOR);
      end
    end
  end

  // Hold the decisions for the odd cycle
  logic       accept_held;
  logic [7:0] write_address_held;
  logic [7:0] read_address_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_held <= 1'b0;
    end else if (!odd_cycle) begin
      accept_held <= accept;
    end
  end

  logic address_held_clock;

  fxdm_clock_gate u_address_held_gate (
    .clk         (clk),
    .enable      (!odd_cycle),
    .test_enable (test_enable),
    .clk_gated   (address_held_clock)
  );

  always_ff @(posedge address_held_clock) begin
    write_address_held <= write_address;
    read_address_held  <= read_address;
  end

  assign accepted        = accept_held;
  assign accepted_client = block_client;

  // Write in the cycle of the block's parity and read in the other one
  logic even_write;
  logic write_slot;
  logic write_now;
  logic drop_now;
  logic read_now;
  logic read_done;
  logic enable;
  logic [7:0] address;
  logic [33:0] low_out;
  logic [33:0] high_out;

  assign even_write = block_valid && !block_par;
  assign write_slot = block_valid && block_par == odd_cycle;
  assign write_now  = write_slot && (odd_cycle ? accept_held : accept);
  assign drop_now   = write_slot && !(odd_cycle ? accept_held : accept);
  assign read_now   = read_valid && odd_cycle == even_write;

  // Memories
  assign enable  = write_now || read_now;
  assign address = odd_cycle ? (even_write ? read_address_held : write_address_held)
                             : (even_write ? write_address : read_address);

  fxdm_sram_256x34 u_low (
    .test_enable (test_enable),
    .clk         (clk),
    .enable      (enable),
    .write       (write_now),
    .address     (address),
    .write_data  (block_data[33:0]),
    .read_data   (low_out)
  );

  fxdm_sram_256x34 u_high (
    .test_enable (test_enable),
    .clk         (clk),
    .enable      (enable),
    .write       (write_now),
    .address     (address),
    .write_data  (block_data[67:34]),
    .read_data   (high_out)
  );

  // Capture the read word next to the memories
  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_now;
    end
  end

  logic read_data_clock;

  fxdm_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_enable),
    .clk_gated   (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    read_data <= {high_out, low_out};
  end

  // Write and drop events
  always_ff @(posedge clk) begin
    if (rst) begin
      written     <= 1'b0;
      write_valid <= 1'b0;
      drop_valid  <= 1'b0;
    end else begin
      written     <= (odd_cycle && written) || write_now;
      write_valid <= write_now;
      drop_valid  <= drop_now;
    end
  end

  always_ff @(posedge clk) begin
    write_latency <= cycle - block_stamp;
    drop_client   <= block_client;
  end

  // Check one access per core cycle and one write and one read per half-rate cycle
  assert property (@(posedge clk) disable iff (rst) !(write_now && read_now));
  assert property (@(posedge clk) disable iff (rst) !(odd_cycle && write_now && written));
  assert property (@(posedge clk) disable iff (rst) !(odd_cycle && read_now && read_done));

  // Check that a read finds a written block and a new chunk is free
  assert property (@(posedge clk) disable iff (rst)
    odd_cycle || !read_valid || (chunk_count[read_client] != '0
      && !(read_chunk == tail_chunk[read_client] && {1'b0, read_offset} == tail_offset[read_client])));
  assert property (@(posedge clk) disable iff (rst)
    odd_cycle || !(accept && need_chunk) || free[new_chunk] || (read_frees && new_chunk == read_chunk));

  // Check that no list outgrows the shared chunks
  for (genvar c = 0; c < CLIENTS; c++) begin : g_count_check
    assert property (@(posedge clk) disable iff (rst) chunk_count[c] <= 4'(CHUNKS - (CLIENTS - 1) * FLOOR));
  end

endmodule
