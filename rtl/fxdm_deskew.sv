// Deskew buffer

module fxdm_deskew (
  input  logic         test_enable,
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic [1:0]   blk_valid,
  input  logic [131:0] blk_data,
  input  logic [9:0]   blk_stamp,
  input  logic [3:0]   blk_tag,
  output logic [1:0]   in_valid,
  output logic [1:0]   in_mfs,
  input  logic         ptr_load,
  input  logic [1:0]   ptr_step,
  output logic [149:0] out_block
);

  // A buffer address is {row[6:0], macro[1:0], slot[1:0]}. Word w of the
  // buffer is row w / 3 of macro w mod 3, and row bit 6 counts laps so that
  // a word 64 rows back never compares equal to a new one.
  function automatic logic [10:0] advance(input logic [10:0] address, input logic [1:0] count);
    logic [6:0] row;
    logic [1:0] macro;
    logic [2:0] slot;
    row   = address[10:4];
    macro = address[3:2];
    slot  = {1'b0, address[1:0]} + {1'b0, count};
    if (slot >= 3'd3) begin
      slot = slot - 3'd3;
      if (macro == 2'd2) begin
        macro = 2'd0;
        row   = row + 7'd1;
      end else begin
        macro = macro + 2'd1;
      end
    end
    return {row, macro, slot[1:0]};
  endfunction

  // Row of the word for macro m in the three words from address on
  function automatic logic [6:0] wanted_row(input logic [10:2] word, input int m);
    if (m < int'(word[3:2]))
      return word[10:4] + 7'd1;
    else
      return word[10:4];
  endfunction

  function automatic logic [8:0] one_hot(input logic [3:0] position);
    logic [8:0] result;
    result = '0;
    result[3 * position[3:2] + {2'b0, position[1:0]}] = 1'b1;
    return result;
  endfunction

  // Entry: {tag, stamp, block with parity}
  localparam int ENTRY = 75;

  logic [ENTRY-1:0] entry_in [2];

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic [65:0] block;
    assign block = blk_data[66 * k +: 66];
    assign entry_in[k] = {blk_tag[2 * k +: 2], blk_stamp[5 * k +: 5], ^block[65:33], ^block[32:0], block};
  end

  // Write pointer and input stage
  logic [10:0] write_address;
  logic [10:0] write_address_next;
  logic [10:0] in_address;
  logic [10:0] in_address_next;
  logic [1:0]  block_count;
  logic        write_address_enable;
  logic        write_address_clk;

  assign write_address_next = advance(write_address, 2'd1);
  assign block_count = {blk_valid[1], blk_valid[0] & ~blk_valid[1]};
  assign write_address_enable = rst || flush || (|blk_valid);

  fxdm_clock_gate u_write_address_gate (
    .clk         (clk),
    .enable      (write_address_enable),
    .test_enable (test_enable),
    .clk_gated   (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    if (rst || flush)
      write_address <= '0;
    else
      write_address <= advance(write_address, block_count);
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      in_valid <= '0;
      in_mfs   <= '0;
    end else begin
      in_valid <= blk_valid;
      in_mfs   <= blk_valid & {blk_tag[3], blk_tag[1]};
    end
    in_address      <= write_address;
    in_address_next <= write_address_next;
  end

  // Macro turns: writes in one core cycle, reads in the next
  logic write_turn;

  always_ff @(posedge clk) begin
    if (rst)
      write_turn <= 1'b1;
    else
      write_turn <= ~write_turn;
  end

  // Read pointers: pointer1 is the address selected next cycle, pointer2
  // the one the cycle after. Only pointer2 steps, pointer1 follows it.
  logic [10:0] pointer1;
  logic [10:0] pointer2;
  logic [10:0] anchor;
  logic [1:0]  anchor_count;
  logic [10:0] load_pointer2;
  logic [3:0]  select_position;
  logic        pointer2_enable;
  logic        pointer2_clk;

  assign anchor       = in_mfs[0] ? in_address : in_address_next;
  assign anchor_count = in_mfs[0] ? {in_valid[1], in_valid[0] & ~in_valid[1]} : 2'd1;

  always_comb begin
    if (ptr_step == 2'd0)
      load_pointer2 = anchor;
    else if (ptr_step == anchor_count)
      load_pointer2 = write_address;
    else
      load_pointer2 = in_address_next;
  end

  assign select_position = ptr_load ? anchor[3:0] : pointer1[3:0];

  always_ff @(posedge clk) begin
    if (rst || flush)
      pointer1 <= '0;
    else if (ptr_load)
      pointer1 <= anchor;
    else
      pointer1 <= pointer2;
  end

  // A step of zero leaves pointer2 as it is
  assign pointer2_enable = rst || flush || ptr_load || ptr_step != 2'd0;

  fxdm_clock_gate u_pointer2_gate (
    .clk         (clk),
    .enable      (pointer2_enable),
    .test_enable (test_enable),
    .clk_gated   (pointer2_clk)
  );

  always_ff @(posedge pointer2_clk) begin
    if (rst || flush)
      pointer2 <= '0;
    else if (ptr_load)
      pointer2 <= load_pointer2;
    else
      pointer2 <= advance(pointer2, ptr_step);
  end

  // Block selects for the next cycle
  logic [8:0] select0;
  logic [8:0] select1;
  logic [8:0] select0_next;

  assign select0_next = one_hot(select_position);

  always_ff @(posedge clk) begin
    select0 <= select0_next;
    select1 <= {select0_next[7:0], select0_next[8]};
  end

  // Staging words, fetched words and macros
  logic [ENTRY-1:0] source_entry [3][3];

  for (genvar m = 0; m < 3; m++) begin : g_macro
    // Packed, since each entry loads on its own gated clock
    logic [2:0][ENTRY-1:0] stage_entry;
    logic [6:0]       stage_row;
    logic             stage_full;
    logic             stage_written;
    logic [ENTRY-1:0] fetch_entry [3];
    logic [6:0]       fetch_row;
    logic             fetch_valid;
    logic             fetch_hit;
    logic [6:0]       want1_row;
    logic [6:0]       want2_row;

    assign want1_row = wanted_row(pointer1[10:2], m);
    assign want2_row = wanted_row(pointer2[10:2], m);

    // Place incoming blocks
    logic [2:0] load0;
    logic [2:0] load1;
    logic [6:0] load_row;
    logic [6:0] stage_row_next;
    logic       stage_full_next;
    logic       stage_written_base;

    for (genvar s = 0; s < 3; s++) begin : g_slot
      logic stage_entry_enable;
      logic stage_entry_clk;

      assign load0[s] = blk_valid[0] && write_address[3:2] == 2'(m) && write_address[1:0] == 2'(s);
      assign load1[s] = blk_valid[1] && write_address_next[3:2] == 2'(m) && write_address_next[1:0] == 2'(s);
      assign stage_entry_enable = load0[s] || load1[s];

      fxdm_clock_gate u_stage_entry_gate (
        .clk         (clk),
        .enable      (stage_entry_enable),
        .test_enable (test_enable),
        .clk_gated   (stage_entry_clk)
      );

      always_ff @(posedge stage_entry_clk) begin
        if (load0[s])
          stage_entry[s] <= entry_in[0];
        else
          stage_entry[s] <= entry_in[1];
      end
    end

    logic stage_load;

    assign stage_load = (|load0) || (|load1);
    assign load_row = (|load0) ? write_address[10:4] : write_address_next[10:4];
    assign stage_row_next = stage_load ? load_row : stage_row;

    always_comb begin
      stage_full_next    = stage_full;
      stage_written_base = stage_written;
      if (flush) begin
        stage_full_next    = 1'b1;
        stage_written_base = 1'b1;
      end else if (load0[0] || load1[0]) begin
        stage_full_next    = 1'b0;
        stage_written_base = 1'b0;
      end else if (load0[2] || load1[2]) begin
        stage_full_next    = 1'b1;
      end
    end

    // Schedule the write of a full word for the next write turn
    logic write_next;

    assign write_next = !write_turn && stage_full_next && !stage_written_base;

    // After a flush the word before row 0 counts as written, so that nothing
    // ahead of the write pointer is taken for a word in the macro.
    always_ff @(posedge clk) begin
      if (rst) begin
        stage_full    <= 1'b1;
        stage_written <= 1'b1;
      end else begin
        stage_full    <= stage_full_next;
        stage_written <= stage_written_base || write_next;
      end
    end

    logic stage_row_enable;
    logic stage_row_clk;

    assign stage_row_enable = rst || flush || stage_load;

    fxdm_clock_gate u_stage_row_gate (
      .clk         (clk),
      .enable      (stage_row_enable),
      .test_enable (test_enable),
      .clk_gated   (stage_row_clk)
    );

    always_ff @(posedge stage_row_clk) begin
      if (rst || flush)
        stage_row <= 7'h7f;
      else
        stage_row <= load_row;
    end

    // Copy a full staging word that is wanted next cycle
    logic fetch_has_want1;
    logic copy;

    assign fetch_has_want1 = fetch_valid && fetch_row == want1_row;
    assign copy = stage_full && stage_row == want1_row && !fetch_has_want1 && !ptr_load && !flush;

    // Read the word wanted two cycles ahead once it is in the macro
    logic       read_now;
    logic [6:0] read_row;
    logic       read_back;
    logic [6:0] read_back_row;
    logic       in_macro;
    logic       have_want2;
    logic       read_next;

    assign in_macro = (want2_row == stage_row) ? stage_written : (want2_row != stage_row + 7'd1);
    assign have_want2 = (fetch_valid && fetch_row == want2_row)
                     || (read_now && read_row == want2_row)
                     || (read_back && read_back_row == want2_row)
                     || (copy && want1_row == want2_row);
    assign read_next = write_turn && in_macro && !have_want2 && !ptr_load && !flush;

    // Macro port registers
    logic         memory_ce;
    logic         memory_we;
    logic [5:0]   memory_address;
    logic [255:0] memory_wdata;
    logic [255:0] memory_rdata;

    always_ff @(posedge clk) begin
      if (rst) begin
        memory_ce <= 1'b0;
        memory_we <= 1'b0;
      end else begin
        memory_ce <= write_next || read_next;
        memory_we <= write_next;
      end
      memory_address <= write_turn ? want2_row[5:0] : stage_row_next[5:0];
    end

    always_comb begin
      memory_wdata = '0;
      for (int s = 0; s < 3; s++) begin
        memory_wdata[68 * s +: 68]      = stage_entry[s][67:0];
        memory_wdata[204 + 5 * s +: 5]  = stage_entry[s][72:68];
        memory_wdata[219 + 2 * s +: 2]  = stage_entry[s][74:73];
      end
    end

    fxdm_sram_64x256 u_sram (
      .test_enable (test_enable),
      .clk         (clk),
      .ce          (memory_ce),
      .we          (memory_we),
      .addr        (memory_address),
      .wdata       (memory_wdata),
      .rdata       (memory_rdata)
    );

    // Track the read in flight
    always_ff @(posedge clk) begin
      if (rst || flush || ptr_load) begin
        read_now  <= 1'b0;
        read_back <= 1'b0;
      end else begin
        read_now  <= read_next;
        read_back <= read_now;
      end
      read_back_row <= read_row;
    end

    logic read_row_clk;

    fxdm_clock_gate u_read_row_gate (
      .clk         (clk),
      .enable      (read_next),
      .test_enable (test_enable),
      .clk_gated   (read_row_clk)
    );

    always_ff @(posedge read_row_clk) begin
      read_row <= want2_row;
    end

    // Load the fetched word by copy or from the macro
    logic land;
    logic fetch_entry_enable;
    logic fetch_entry_clk;

    assign land = read_back && read_back_row == want1_row && !copy && !ptr_load && !flush;
    assign fetch_entry_enable = copy || land;

    fxdm_clock_gate u_fetch_entry_gate (
      .clk         (clk),
      .enable      (fetch_entry_enable),
      .test_enable (test_enable),
      .clk_gated   (fetch_entry_clk)
    );

    always_ff @(posedge fetch_entry_clk) begin
      for (int s = 0; s < 3; s++) begin
        if (copy)
          fetch_entry[s] <= stage_entry[s];
        else
          fetch_entry[s] <= {memory_rdata[219 + 2 * s +: 2], memory_rdata[204 + 5 * s +: 5], memory_rdata[68 * s +: 68]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst || flush || ptr_load) begin
        fetch_valid <= 1'b0;
        fetch_hit   <= 1'b0;
      end else begin
        if (copy || land)
          fetch_valid <= 1'b1;
        fetch_hit <= copy || land || fetch_has_want1;
      end
    end

    // Record the fetched row. It has no reset and holds while rst is asserted.
    logic fetch_row_enable;
    logic fetch_row_clk;

    assign fetch_row_enable = !rst && (copy || land);

    fxdm_clock_gate u_fetch_row_gate (
      .clk         (clk),
      .enable      (fetch_row_enable),
      .test_enable (test_enable),
      .clk_gated   (fetch_row_clk)
    );

    always_ff @(posedge fetch_row_clk) begin
      if (copy)
        fetch_row <= stage_row;
      else
        fetch_row <= read_back_row;
    end

    // A word that is not fetched yet is still in its staging register
    for (genvar s = 0; s < 3; s++) begin : g_source
      assign source_entry[m][s] = fetch_hit ? fetch_entry[s] : stage_entry[s];
    end

    // Writes and reads take alternate cycles
    always_ff @(posedge clk) begin
      if (!rst && memory_ce) begin
        assert (memory_we == write_turn);
      end
    end
  end

  // Select the two blocks of this cycle
  always_comb begin
    out_block = '0;
    for (int m = 0; m < 3; m++) begin
      for (int s = 0; s < 3; s++) begin
        if (select0[3 * m + s])
          out_block[ENTRY-1:0] = out_block[ENTRY-1:0] | source_entry[m][s];
        if (select1[3 * m + s])
          out_block[2*ENTRY-1:ENTRY] = out_block[2*ENTRY-1:ENTRY] | source_entry[m][s];
      end
    end
  end

endmodule
