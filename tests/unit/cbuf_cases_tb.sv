// Client buffer allocation cases

`timescale 1ns / 1ps

module cbuf_cases_tb;

  localparam int BANKS = 8;
  localparam int CLIENTS = 8;
  localparam int SLOTS = 40;
  localparam int LATENCY = 14;
  localparam int QUEUE = 256;
  localparam int CHUNKS = 32;
  localparam int CHUNK_SIZE = 8;
  localparam int FLOOR = 3;
  localparam int UNLIMITED = 1 << 30;
  localparam int MAX_BLOCKS = 1 << 17;
  localparam int HISTORY = 32;

  // OVERFLOW may follow the allocation by up to this many core cycles
  localparam int COUNT_LAG = 8;

  // The source delivers 25 blocks per instance in 17 core cycles (3,125 M blocks/s
  // for the group), through a 128-bit gearbox whose words are valid 1650 times in 2176.
  localparam int VALID_NUMERATOR = 1650;
  localparam int VALID_DENOMINATOR = 2176;

  // The rate adapter drains each client at 2% above its share of 50 blocks per
  // 17 core cycles (0.0735 blocks per slot and core cycle), counted in 1/3400.
  localparam int DRAIN_PER_SLOT = 255;
  localparam int DRAIN_UNIT = 3400;
  localparam int ADAPTER_SPACE = 64;

  // Fate of a block in the reference model
  localparam byte KEPT = 1;
  localparam byte LIMIT_DROP = 2;
  localparam byte CHUNK_DROP = 3;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [1:0]   phase;
  logic [4:0]   cycle;
  logic [7:0]   x_valid;
  logic [23:0]  x_client;
  logic [543:0] x_data;
  logic [7:0]   x_par;
  logic [39:0]  x_stamp;
  logic [7:0]   x_lane_valid;
  logic [23:0]  x_lane_client;
  logic [23:0]  x_lane_bank;
  logic [23:0]  eg_credit;
  logic [263:0] eg_data;
  logic [11:0]  eg_client;
  logic [3:0]   eg_valid;
  logic         eg_ready;
  logic         clear = 1'b0;
  logic [127:0] overflow_count;
  logic [71:0]  high_water;
  logic [15:0]  parity_count;
  logic [4:0]   lat_max;
  logic [4:0]   lat_min;
  logic         lat_seen;

  fxdm_cbuf #(.BANKS(BANKS)) dut (
    .test_enable    (1'b0),
    .clk            (clk),
    .rst            (rst),
    .phase          (phase),
    .cycle          (cycle),
    .clear          (clear),
    .x_valid        (x_valid),
    .x_client       (x_client),
    .x_data         (x_data),
    .x_par          (x_par),
    .x_stamp        (x_stamp),
    .x_lane_valid   (x_lane_valid),
    .x_lane_client  (x_lane_client),
    .x_lane_bank    (x_lane_bank),
    .eg_credit      (eg_credit),
    .eg_data        (eg_data),
    .eg_client      (eg_client),
    .eg_valid       (eg_valid),
    .eg_ready       (eg_ready),
    .overflow_count (overflow_count),
    .high_water     (high_water),
    .parity_count   (parity_count),
    .lat_max        (lat_max),
    .lat_min        (lat_min),
    .lat_seen       (lat_seen)
  );

  always #0.5 clk = ~clk;

  // Phase and cycle counters as the clock unit makes them
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      cycle <= '0;
    end else begin
      phase <= phase + 2'd1;
      cycle <= cycle + 5'd1;
    end
  end

  // Core cycles since the start, never reset
  int now = 0;

  always @(posedge clk) now <= now + 1;

  // One crossbar word as the model sees it, lane by lane
  typedef struct packed {
    logic [7:0]   valid;
    logic [7:0]   parity;
    logic [23:0]  client;
    logic [23:0]  bank;
    logic [191:0] number;
  } word_t;

  // Source, adapter and checker state
  int    calendar [SLOTS];
  int    slot;
  int    round;
  int    slots_sent;
  bit    traffic;
  int    epoch;
  int    gearbox_bits;
  int    valid_error;
  int    pairs_even;
  word_t presented;
  word_t narrowed;
  int    limit [CLIENTS];
  int    slots_of [CLIENTS];
  bit    adapter_on [CLIENTS];
  bit    stalled [CLIENTS];
  int    occupancy [CLIENTS];
  int    drain [CLIENTS];
  int    drain_percent [CLIENTS];
  int    mirror [CLIENTS];
  int    sent [CLIENTS];
  int    received [CLIENTS];
  int    last_seq [CLIENTS];
  int    first_lost [CLIENTS];
  int    lost_seen [CLIENTS];
  int    history_start;
  int    overflow_base [CLIENTS];
  int    case_errors;
  int    errors;

  // Reference model state, per bank
  bit    free_chunk [BANKS][CHUNKS];
  int    next_chunk [BANKS][CHUNKS];
  int    head_chunk [BANKS][CLIENTS];
  int    head_offset [BANKS][CLIENTS];
  int    tail_chunk [BANKS][CLIENTS];
  int    tail_offset [BANKS][CLIENTS];
  int    chunks_held [BANKS][CLIENTS];
  int    entry_block [BANKS][CHUNKS * CHUNK_SIZE];
  int    blocks_in_bank [BANKS][CLIENTS];

  // Reference model state, per client and per block
  int    buffered [CLIENTS];
  int    decided [CLIENTS];
  int    model_drops [CLIENTS];
  int    model_first_drop [CLIENTS];
  int    bank_share [CLIENTS][BANKS];
  int    floor_bound [CLIENTS];
  int    largest_share [CLIENTS];
  byte   fate [CLIENTS][MAX_BLOCKS];
  byte   fate_bank [CLIENTS][MAX_BLOCKS];
  int    fate_cycle [CLIENTS][MAX_BLOCKS];
  int    fate_detail [CLIENTS][MAX_BLOCKS];
  int    read_cycle [CLIENTS][MAX_BLOCKS];

  // Reads and state of the half-rate cycle being modelled
  int    step_start_count [CLIENTS];
  int    step_reads [CLIENTS];
  int    step_freed [BANKS];
  int    step_reader [BANKS];
  int    step_free_before [BANKS];
  int    step_unused_before [BANKS];
  int    step_held_before [BANKS][CLIENTS];

  // Write of each bank in the half-rate cycle, as the model decides it and as
  // the bank makes it. The model's entry is -1 for a dropped block.
  int    expect_client [BANKS];
  int    expect_number [BANKS];
  int    expect_entry [BANKS];
  int    seen_entry [BANKS];
  int    seen_cycle [BANKS];
  int    address_checks;

  // Allocation events and checker history
  int    reuse_events;
  int    ahead_limit_events;
  int    read_limit_events;
  int    needed_read_events;
  int    emptied_events;
  int    egress_delay_min;
  int    egress_delay_max;
  bit    delay_flagged;
  int    model_history [CLIENTS][HISTORY];
  int    count_history [CLIENTS][HISTORY];
  bit    count_flagged [CLIENTS];

  // High-water model. The counts taken at half-rate edges are kept for a few
  // edges, and a read at a quarter-rate edge includes those up to the
  // quarter-rate edge before it and after the last clear's access edge.
  localparam int MARK_HISTORY = 16;

  int    taken_edge [MARK_HISTORY];
  int    taken_count [CLIENTS][MARK_HISTORY];
  int    mark [CLIENTS];
  bit    mark_known;
  int    folded_edge;
  int    clear_edge;
  int    before_clear [CLIENTS];
  int    at_clear [CLIENTS];
  bit    clear_request;
  bit    clear_next;
  int    reset_edges;
  int    mark_checks;
  int    case_mark_checks;
  int    clears_done;
  int    forgotten_events;
  int    new_max_events;
  bit    mark_flagged [CLIENTS];

  // The entry that each write uses is not seen at the ports, so it is taken
  // from the bank's own memory enable and address inside the design.
  logic [BANKS-1:0] bank_write;
  logic [7:0]       bank_address [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_tap
    assign bank_write[b]   = dut.g_bank[b].u_bank.write_now;
    assign bank_address[b] = dut.g_bank[b].u_bank.address;
  end

  task automatic fail(input string message);
    errors++;
    case_errors++;
    if (case_errors <= 12) begin
      $display("cbuf_cases_tb: ERROR at cycle %0d: %s", now, message);
    end
  endtask

  // OVERFLOW as counted since the last reset, over any clears
  function automatic int overflow_of(input int c);
    return int'(overflow_count[16*c +: 16]) + overflow_base[c];
  endfunction

  function automatic int high_water_of(input int c);
    return int'(high_water[9*c +: 9]);
  endfunction

  function automatic int backlog_of(input int c);
    return sent[c] - received[c] - overflow_of(c);
  endfunction

  // Reference model helpers
  function automatic int free_count(input int b);
    int count;
    count = 0;
    for (int k = 0; k < CHUNKS; k++) count += int'(free_chunk[b][k]);
    return count;
  endfunction

  function automatic int unused_floors(input int b);
    int count;
    count = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (chunks_held[b][c] < FLOOR) count += FLOOR - chunks_held[b][c];
    end
    return count;
  endfunction

  function automatic int lowest_free(input int b);
    for (int k = 0; k < CHUNKS; k++) begin
      if (free_chunk[b][k]) return k;
    end
    return -1;
  endfunction

  // Describe the model's fate of one block for an error message
  function automatic string describe(input int c, input int number);
    int detail;
    if (number < 0 || number >= decided[c]) begin
      return $sformatf("block %0d of client %0d, not yet written or dropped in the model", number, c);
    end
    detail = fate_detail[c][number];
    case (fate[c][number])
      KEPT: return $sformatf("block %0d of client %0d, kept by the model in bank %0d chunk %0d offset %0d in the half-rate cycle from cycle %0d",
                             number, c, fate_bank[c][number], detail / CHUNK_SIZE, detail % CHUNK_SIZE,
                             fate_cycle[c][number]);
      LIMIT_DROP: return $sformatf("block %0d of client %0d, dropped by the model at the queue limit (%0d queued and ahead) in bank %0d in the half-rate cycle from cycle %0d",
                                   number, c, detail, fate_bank[c][number], fate_cycle[c][number]);
      default: return $sformatf("block %0d of client %0d, dropped by the model for want of a chunk in bank %0d in the half-rate cycle from cycle %0d (it held %0d chunks there, %0d free, %0d unused floors)",
                                number, c, fate_bank[c][number], fate_cycle[c][number], detail / 10000,
                                detail / 100 % 100, detail % 100);
    endcase
  endfunction

  // Empty every list and free every chunk, as a core reset does
  task automatic model_reset();
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < CHUNKS; k++) begin
        free_chunk[b][k] = 1'b1;
        next_chunk[b][k] = 0;
      end
      for (int c = 0; c < CLIENTS; c++) begin
        head_chunk[b][c] = 0;
        head_offset[b][c] = 0;
        tail_chunk[b][c] = 0;
        tail_offset[b][c] = 0;
        chunks_held[b][c] = 0;
        blocks_in_bank[b][c] = 0;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      expect_client[b] = -1;
      seen_entry[b] = -1;
    end
    for (int c = 0; c < CLIENTS; c++) begin
      overflow_base[c] = 0;
      buffered[c] = 0;
      decided[c] = 0;
      model_drops[c] = 0;
      model_first_drop[c] = -1;
      floor_bound[c] = -1;
      largest_share[c] = 0;
      for (int b = 0; b < BANKS; b++) bank_share[c][b] = 0;
    end
  endtask

  // Read the head entry of a client's list in one bank
  task automatic model_read(input int b, input int c);
    int entry;
    int number;
    if (chunks_held[b][c] == 0 || (head_chunk[b][c] == tail_chunk[b][c] && head_offset[b][c] == tail_offset[b][c])) begin
      fail($sformatf("bank %0d reads client %0d in the half-rate cycle from cycle %0d, where the model holds none of its blocks",
                     b, c, now));
      return;
    end
    entry = CHUNK_SIZE * head_chunk[b][c] + head_offset[b][c];
    number = entry_block[b][entry];
    read_cycle[c][number] = now;
    buffered[c]--;
    blocks_in_bank[b][c]--;
    head_offset[b][c]++;
    if (head_offset[b][c] == CHUNK_SIZE) begin
      step_freed[b] = head_chunk[b][c];
      free_chunk[b][head_chunk[b][c]] = 1'b1;
      chunks_held[b][c]--;
      if (head_chunk[b][c] != tail_chunk[b][c]) begin
        head_chunk[b][c] = next_chunk[b][head_chunk[b][c]];
        head_offset[b][c] = 0;
      end
    end
  endtask

  // Keep a drop that a clear removes from OVERFLOW apart. The counters are
  // cleared from the first core edge after the clear's access edge A to the
  // next quarter-rate edge, so they miss the drops of the half-rate cycle from
  // A and the even-cycle drops of the one from A + 2.
  task automatic count_cleared_drop(input int c, input bit odd);
    if (now <= clear_edge || (now == clear_edge + 2 && !odd)) overflow_base[c]++;
  endtask

  // Write or drop one block. The count is the client's blocks in the buffer
  // at the start of the half-rate cycle plus those ahead in the same word.
  task automatic model_write(input int b, input int c, input int number, input int count, input bit odd);
    int chunk;
    int entry;
    int free_now;
    int unused_now;

    if (number != decided[c] || number >= MAX_BLOCKS) begin
      $fatal(1, "cbuf_cases_tb: model got block %0d of client %0d out of order", number, c);
    end
    decided[c]++;
    fate_bank[c][number] = 8'(b);
    fate_cycle[c][number] = now;
    read_cycle[c][number] = -1;
    bank_share[c][b]++;
    if (bank_share[c][b] == FLOOR * CHUNK_SIZE + 1 && floor_bound[c] < 0) floor_bound[c] = number + 1;
    if (number < QUEUE && bank_share[c][b] > largest_share[c]) largest_share[c] = bank_share[c][b];

    // Apply the queue limit, noting drops that only the blocks ahead in the
    // word cause, and those that a count after this cycle's reads would pass
    if (count >= QUEUE) begin
      count_cleared_drop(c, odd);
      if (step_start_count[c] < QUEUE) ahead_limit_events++;
      if (count - step_reads[c] < QUEUE) read_limit_events++;
      fate[c][number] = LIMIT_DROP;
      fate_detail[c][number] = count;
      model_drops[c]++;
      if (model_first_drop[c] < 0) model_first_drop[c] = number + 1;
      return;
    end

    // Take a chunk when the tail is missing or full
    if (chunks_held[b][c] == 0 || tail_offset[b][c] == CHUNK_SIZE) begin
      free_now = free_count(b);
      unused_now = unused_floors(b);
      if (chunks_held[b][c] >= FLOOR && free_now <= unused_now) begin
        // A client with 16 blocks or fewer in the bank never lacks a chunk
        if (blocks_in_bank[b][c] <= 2 * CHUNK_SIZE) begin
          fail($sformatf("the model drops block %0d of client %0d in bank %0d, where it holds only %0d blocks",
                         number, c, b, blocks_in_bank[b][c]));
        end
        count_cleared_drop(c, odd);
        fate[c][number] = CHUNK_DROP;
        fate_detail[c][number] = 10000 * chunks_held[b][c] + 100 * free_now + unused_now;
        model_drops[c]++;
        if (model_first_drop[c] < 0) model_first_drop[c] = number + 1;
        return;
      end
      chunk = lowest_free(b);
      if (chunk < 0) begin
        $fatal(1, "cbuf_cases_tb: model found no free chunk in bank %0d for client %0d", b, c);
      end

      // Note the chunks that only the read of this half-rate cycle made available
      if (chunk == step_freed[b]) reuse_events++;
      if (step_held_before[b][c] >= FLOOR && step_free_before[b] <= step_unused_before[b]) needed_read_events++;
      if (step_reader[b] == c && step_freed[b] >= 0 && chunks_held[b][c] == 0) emptied_events++;

      free_chunk[b][chunk] = 1'b0;
      if (chunks_held[b][c] == 0) begin
        head_chunk[b][c] = chunk;
        head_offset[b][c] = 0;
      end else begin
        next_chunk[b][tail_chunk[b][c]] = chunk;
      end
      tail_chunk[b][c] = chunk;
      tail_offset[b][c] = 0;
      chunks_held[b][c]++;
    end

    // Write at the tail
    entry = CHUNK_SIZE * tail_chunk[b][c] + tail_offset[b][c];
    entry_block[b][entry] = number;
    tail_offset[b][c]++;
    buffered[c]++;
    blocks_in_bank[b][c]++;
    fate[c][number] = KEPT;
    fate_detail[c][number] = entry;
  endtask

  // Model one half-rate cycle: every read first, then the writes in lane order.
  // The reads are the scheduler's, taken from dut.read_valid and dut.read_client,
  // which are loaded together with the narrowing register at the end of the
  // odd core cycle and hold the read of each bank for this half-rate cycle.
  task automatic model_step();
    int ahead [CLIENTS];
    int c;
    int b;

    for (int k = 0; k < CLIENTS; k++) begin
      step_start_count[k] = buffered[k];
      step_reads[k] = 0;
      ahead[k] = 0;
      taken_count[k][now % MARK_HISTORY] = buffered[k];
    end
    taken_edge[now % MARK_HISTORY] = now;
    for (int k = 0; k < BANKS; k++) begin
      step_freed[k] = -1;
      step_reader[k] = -1;
      expect_client[k] = -1;
      step_free_before[k] = free_count(k);
      step_unused_before[k] = unused_floors(k);
      for (int j = 0; j < CLIENTS; j++) step_held_before[k][j] = chunks_held[k][j];
    end

    // Read first
    for (int k = 0; k < BANKS; k++) begin
      if (dut.read_valid[k]) begin
        step_reader[k] = int'(dut.read_client[k]);
        step_reads[step_reader[k]]++;
        model_read(k, step_reader[k]);
      end
    end

    // Write in slot order
    for (int l = 0; l < BANKS; l++) begin
      if (narrowed.valid[l]) begin
        c = int'(narrowed.client[3*l +: 3]);
        b = int'(narrowed.bank[3*l +: 3]);
        model_write(b, c, int'(narrowed.number[24*l +: 24]), step_start_count[c] + ahead[c], narrowed.parity[l]);
        ahead[c]++;
        expect_client[b] = c;
        expect_number[b] = int'(narrowed.number[24*l +: 24]);
        expect_entry[b] = fate[c][expect_number[b]] == KEPT ? fate_detail[c][expect_number[b]] : -1;
      end
    end

    // Check that the floors stay covered
    for (int k = 0; k < BANKS; k++) begin
      if (free_count(k) < unused_floors(k)) begin
        $fatal(1, "cbuf_cases_tb: model bank %0d has %0d free chunks for %0d unused floors", k, free_count(k),
               unused_floors(k));
      end
    end
  endtask

  function automatic string entry_text(input int entry);
    if (entry < 0) return "none";
    return $sformatf("chunk %0d offset %0d", entry / CHUNK_SIZE, entry % CHUNK_SIZE);
  endfunction

  // Note the write that each bank makes in this core cycle
  task automatic observe_writes();
    for (int b = 0; b < BANKS; b++) begin
      if (bank_write[b]) begin
        if (seen_entry[b] >= 0) fail($sformatf("bank %0d writes twice in one half-rate cycle", b));
        seen_entry[b] = int'(bank_address[b]);
        seen_cycle[b] = now;
      end
    end
  endtask

  // Compare the entry of every write of the half-rate cycle with the model's
  task automatic check_addresses();
    string client;
    for (int b = 0; b < BANKS; b++) begin
      if (expect_client[b] >= 0 || seen_entry[b] >= 0) begin
        client = expect_client[b] >= 0 ? $sformatf("client %0d block %0d", expect_client[b], expect_number[b])
                                       : "no block";
        if (expect_client[b] < 0 || seen_entry[b] != expect_entry[b]) begin
          fail($sformatf("bank %0d, %s: write expected at %s, seen at %s%s", b, client,
                         entry_text(expect_client[b] < 0 ? -1 : expect_entry[b]), entry_text(seen_entry[b]),
                         seen_entry[b] >= 0 ? $sformatf(" in cycle %0d", seen_cycle[b]) : ""));
        end else if (seen_entry[b] >= 0) begin
          address_checks++;
        end
      end
      seen_entry[b] = -1;
    end
  endtask

  // Fold the counts taken up to an edge into the high-water model
  task automatic mark_fold(input int last);
    int value;
    for (int e = folded_edge + 1; e <= last; e++) begin
      if (taken_edge[e % MARK_HISTORY] == e) begin
        for (int c = 0; c < CLIENTS; c++) begin
          value = taken_count[c][e % MARK_HISTORY];
          if (e <= clear_edge) begin
            if (value > before_clear[c]) before_clear[c] = value;
            if (e == clear_edge) at_clear[c] = value;
          end else begin
            if (e == clear_edge + 2 && clears_done > 0) begin
              if (value > before_clear[c]) new_max_events++;
              if (at_clear[c] > value) forgotten_events++;
            end
            if (value > mark[c]) mark[c] = value;
          end
        end
        if (e > clear_edge) mark_known = 1'b1;
      end
    end
    if (last > folded_edge) folded_edge = last;
  endtask

  // Compare HIGH_WATER with the model as a read at the next quarter-rate edge
  // would take it, then start a clear there if one was asked for
  task automatic mark_check();
    int edge_next;
    edge_next = now + 1;
    mark_fold(edge_next - 4);
    if (mark_known) begin
      mark_checks++;
      case_mark_checks++;
      for (int c = 0; c < CLIENTS; c++) begin
        if (high_water_of(c) != mark[c] && !mark_flagged[c]) begin
          mark_flagged[c] = 1'b1;
          fail($sformatf("client %0d: HIGH_WATER is %0d before the quarter-rate edge at cycle %0d, where the model has %0d (last clear at cycle %0d)",
                         c, high_water_of(c), edge_next, mark[c], clear_edge));
        end
      end
    end
    clear_next = clear_request;
    if (clear_request) begin
      clear_request = 1'b0;
      clears_done++;
      for (int c = 0; c < CLIENTS; c++) begin
        before_clear[c] = mark[c];
        mark[c] = 0;
        overflow_base[c] = model_drops[c];
      end
      mark_known = 1'b0;
      clear_edge = edge_next;
      history_start = edge_next + 8;
    end
  endtask

  // Hold the model's mark at 0 through a core reset, and check the reset value
  task automatic mark_reset();
    for (int c = 0; c < CLIENTS; c++) begin
      mark[c] = 0;
      if (reset_edges >= 2 && high_water_of(c) != 0) fail($sformatf("client %0d: HIGH_WATER is %0d in a core reset", c, high_water_of(c)));
    end
    for (int k = 0; k < MARK_HISTORY; k++) taken_edge[k] = -1;
    mark_known = 1'b1;
    folded_edge = now;
    clear_edge = now;
    clear_request = 1'b0;
    clear_next = 1'b0;
  endtask

  // Model each half-rate cycle at its even cycle, and check its writes at
  // the odd one, after the write of either parity has been made
  always @(negedge clk) begin
    if (rst) begin
      model_reset();
      mark_reset();
      reset_edges++;
    end else begin
      reset_edges = 0;
      if (!phase[0]) model_step();
      observe_writes();
      if (phase[0]) check_addresses();
      if (phase == 2'd3) mark_check();
    end
  end

  // Raise the clear for one quarter-rate cycle from a quarter-rate edge, as
  // the register file does
  always @(posedge clk) begin
    if (rst) begin
      clear <= 1'b0;
    end else if (phase == 2'd3) begin
      clear <= clear_next;
    end
  end

  // Deliver the blocks of one core cycle from a 128-bit gearbox. The valid
  // pattern is dithered, but its error stays bounded, so the rate is exact.
  function automatic int gearbox_pairs();
    int threshold;
    int pairs;
    threshold = $urandom_range(0, VALID_DENOMINATOR - 1);
    valid_error += VALID_NUMERATOR;
    if (valid_error >= threshold) begin
      valid_error -= VALID_DENOMINATOR;
      gearbox_bits += 128;
    end
    pairs = gearbox_bits / 66;
    gearbox_bits -= 66 * pairs;
    return pairs;
  endfunction

  // Drive one crossbar word per half-rate cycle, changing at the end of each
  // odd core cycle. Lane l holds slot (slot + l) mod 40 and goes to bank
  // (slot + l + round) mod 8, with the round taken at lane 0. The narrowing
  // register takes the word one half-rate cycle later, so it is kept for the model.
  always @(posedge clk) begin
    logic [7:0]   valid;
    logic [23:0]  client;
    logic [543:0] data;
    logic [7:0]   par;
    logic [39:0]  stamp;
    logic [65:0]  block;
    word_t        word;
    int           pairs;
    int           count;
    int           bank;
    int           owner;
    bit           odd_lane;

    if (rst) begin
      x_valid       <= '0;
      x_client      <= '0;
      x_data        <= '0;
      x_par         <= '0;
      x_stamp       <= '0;
      x_lane_valid  <= '0;
      x_lane_client <= '0;
      x_lane_bank   <= '0;
      presented = '0;
      narrowed = '0;
      pairs_even = 0;
    end else begin
      pairs = traffic ? gearbox_pairs() : 0;
      if (!phase[0]) begin
        pairs_even = pairs;
      end else begin
        valid = '0;
        client = '0;
        data = '0;
        par = '0;
        stamp = '0;
        word = '0;
        count = 2 * (pairs_even + pairs);
        for (int l = 0; l < count; l++) begin
          owner = calendar[(slot + l) % SLOTS];
          bank = (slot + l + round) % BANKS;
          odd_lane = l >= 2 * pairs_even;
          if (owner >= 0 && sent[owner] < limit[owner]) begin
            block = {32'($urandom()), 4'(epoch), 24'(sent[owner]), 1'b0, 3'(owner), 2'b01};
            valid[bank] = 1'b1;
            client[3*bank +: 3] = 3'(owner);
            data[68*bank +: 68] = {^block[65:33], ^block[32:0], block};
            par[bank] = odd_lane;
            stamp[5*bank +: 5] = 5'(int'(cycle) + 3 + int'(odd_lane) - LATENCY);
            word.valid[l] = 1'b1;
            word.parity[l] = odd_lane;
            word.client[3*l +: 3] = 3'(owner);
            word.bank[3*l +: 3] = 3'(bank);
            word.number[24*l +: 24] = 24'(sent[owner]);
            sent[owner]++;
          end
        end
        if (slot + count >= SLOTS) begin
          round = (round + 1) % BANKS;
        end
        slot = (slot + count) % SLOTS;
        slots_sent += count;
        x_valid       <= valid;
        x_client      <= client;
        x_data        <= data;
        x_par         <= par;
        x_stamp       <= stamp;
        x_lane_valid  <= word.valid;
        x_lane_client <= word.client;
        x_lane_bank   <= word.bank;
        narrowed = presented;
        presented = word;
      end
    end
  end

  // Find the next block of a client that the model kept, or -1
  function automatic int next_kept(input int c, input int from);
    for (int n = from; n < decided[c]; n++) begin
      if (fate[c][n] == KEPT) return n;
    end
    return -1;
  endfunction

  // Check the egress lanes against the model, run the rate adapters and
  // grant their free space
  always @(posedge clk) begin
    logic [65:0] block;
    logic [23:0] grant;
    int          owner;
    int          number;
    int          expected;
    int          delay;
    int          space;
    int          then;

    if (rst) history_start = now + 1;
    if (!rst && $isunknown({eg_data, eg_client, eg_valid, eg_ready, overflow_count, high_water})) begin
      fail("unknown output");
    end
    if (!rst) begin
      for (int l = 0; l < 4; l++) begin
        if (eg_valid[l]) begin
          block = eg_data[66*l +: 66];
          owner = int'(block[4:2]);
          number = int'(block[29:6]);
          if (block[1:0] != 2'b01 || 3'(owner) != eg_client[3*l +: 3]) begin
            fail($sformatf("lane %0d carries a block of client %0d as client %0d", l, owner, eg_client[3*l +: 3]));
          end else if (int'(block[33:30]) != epoch % 16) begin
            fail($sformatf("lane %0d carries block %0d of client %0d from before the last reset", l, number, owner));
          end else begin
            // Every kept block arrives in order, and no dropped block arrives
            expected = next_kept(owner, last_seq[owner] + 1);
            if (number != expected) begin
              fail($sformatf("client %0d: egress sends %s, where the model next expects %s", owner,
                             describe(owner, number), describe(owner, expected)));
            end else begin
              // Check that the model read this block from its bank
              delay = now - read_cycle[owner][number];
              if (read_cycle[owner][number] < 0) begin
                fail($sformatf("client %0d: egress sends %s, which the model never read", owner,
                               describe(owner, number)));
              end else begin
                if (delay < egress_delay_min) egress_delay_min = delay;
                if (delay > egress_delay_max) egress_delay_max = delay;
                if (egress_delay_max - egress_delay_min > 1 && !delay_flagged) begin
                  delay_flagged = 1'b1;
                  fail($sformatf("client %0d block %0d leaves %0d cycles after the model's read, outside %0d to %0d",
                                 owner, number, delay, egress_delay_min, egress_delay_max));
                end
              end
            end
            if (number <= last_seq[owner]) begin
              fail($sformatf("client %0d block %0d after %0d", owner, number, last_seq[owner]));
            end else if (number != last_seq[owner] + 1) begin
              lost_seen[owner] += number - last_seq[owner] - 1;
              if (first_lost[owner] < 0) first_lost[owner] = last_seq[owner] + 1;
            end
            last_seq[owner] = number;
            received[owner]++;
            occupancy[owner]++;
            mirror[owner]--;
            if (mirror[owner] < 0) fail($sformatf("client %0d sent beyond its credit", owner));
          end
        end
      end

      // Compare OVERFLOW with the model's drops, allowing the counter its lag
      for (int c = 0; c < CLIENTS; c++) begin
        model_history[c][now % HISTORY] = model_drops[c];
        count_history[c][now % HISTORY] = overflow_of(c);
        if (now - history_start >= 2 * COUNT_LAG && !count_flagged[c]) begin
          then = count_history[c][(now - COUNT_LAG) % HISTORY];
          if (then < model_history[c][(now - 2 * COUNT_LAG) % HISTORY] || then > model_history[c][now % HISTORY]) begin
            count_flagged[c] = 1'b1;
            fail($sformatf("client %0d: OVERFLOW is %0d at cycle %0d, where the model has %0d to %0d; its last drop is %s",
                           c, then, now - COUNT_LAG, model_history[c][(now - 2 * COUNT_LAG) % HISTORY],
                           model_history[c][now % HISTORY], describe(c, model_first_drop[c] < 0 ? -1 : last_drop(c))));
          end
        end
      end
    end

    if (eg_ready) begin
      for (int c = 0; c < CLIENTS; c++) begin
        mirror[c] += int'(eg_credit[3*c +: 3]);
        if (mirror[c] > 1023) mirror[c] = 1023;
      end
    end

    grant = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      drain[c] += DRAIN_PER_SLOT * slots_of[c] * drain_percent[c] / 100;
      while (drain[c] >= DRAIN_UNIT) begin
        drain[c] -= DRAIN_UNIT;
        if (occupancy[c] > 0) occupancy[c]--;
      end
      space = ADAPTER_SPACE - occupancy[c] - mirror[c];
      if (adapter_on[c] && !stalled[c] && eg_ready && space > 0) begin
        grant[3*c +: 3] = 3'(space > 7 ? 7 : space);
      end
    end
    eg_credit <= grant;
  end

  // Find the model's latest drop of a client
  function automatic int last_drop(input int c);
    for (int n = decided[c] - 1; n >= 0; n--) begin
      if (fate[c][n] != KEPT) return n;
    end
    return -1;
  endfunction

  // Test steps
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Fill the calendar with one of the case patterns. The target client, and
  // the second one where given, take the pattern's slots, and the other
  // clients share the rest in turn.
  task automatic set_calendar(input string pattern, input int target, input int second);
    int next;
    for (int s = 0; s < SLOTS; s++) begin
      calendar[s] = -2;
      case (pattern)
        "four-in-eight": if (s % 8 < 4) calendar[s] = target;
        "even-slots":    if (s % 2 == 0) calendar[s] = target;
        "ten-slots":     if (s < 10) calendar[s] = target;
        "all-slots":     calendar[s] = target;
        "worst": begin
          if ((s % 8 >= 3 && s % 8 <= 6) || s == 31 || s == 39) begin
            calendar[s] = target;
          end else if (s % 8 < 3 && second >= 0) begin
            calendar[s] = second;
          end
        end
        "one-slot":      calendar[s] = s == 0 ? 0 : (s % 8 == 0 ? -1 : s % 8);
        "reuse":         if (s == 7 || s == 15 || s == 16) calendar[s] = target;
        "split":         calendar[s] = s % 8 == 0 ? second : target;
        default:         calendar[s] = s % 8;
      endcase
    end
    next = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (calendar[s] == -2) begin
        while (next % CLIENTS == target || next % CLIENTS == second) next++;
        calendar[s] = next % CLIENTS;
        next++;
      end
    end
    for (int c = 0; c < CLIENTS; c++) slots_of[c] = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (calendar[s] >= 0) slots_of[calendar[s]]++;
    end
  endtask

  // Reset the block, the model and the source, with the round offset at a
  // random start. Clients in the withheld mask get no credit.
  task automatic restart(input string pattern, input int target, input int second, input int withheld,
                         input int reset_cycles, input bit keep_traffic);
    if (!keep_traffic) traffic = 1'b0;
    rst <= 1'b1;
    wait_cycles(reset_cycles);
    epoch++;
    slot = 0;
    round = $urandom_range(0, BANKS - 1);
    slots_sent = 0;
    gearbox_bits = $urandom_range(0, 65);
    valid_error = -int'($urandom_range(0, VALID_DENOMINATOR - 1));
    set_calendar(pattern, target, second);
    for (int c = 0; c < CLIENTS; c++) begin
      limit[c] = UNLIMITED;
      adapter_on[c] = !withheld[c];
      stalled[c] = 1'b0;
      occupancy[c] = 0;
      drain[c] = 0;
      drain_percent[c] = 100;
      mirror[c] = 0;
      sent[c] = 0;
      received[c] = 0;
      last_seq[c] = -1;
      first_lost[c] = -1;
      lost_seen[c] = 0;
      count_flagged[c] = 1'b0;
    end
    reuse_events = 0;
    ahead_limit_events = 0;
    read_limit_events = 0;
    needed_read_events = 0;
    emptied_events = 0;
    rst <= 1'b0;
    wait_cycles(2);
  endtask

  // Start a case
  task automatic begin_case(input string title);
    $display("cbuf_cases_tb: %s", title);
    case_errors = 0;
    case_mark_checks = 0;
    for (int c = 0; c < CLIENTS; c++) mark_flagged[c] = 1'b0;
    egress_delay_min = UNLIMITED;
    egress_delay_max = -UNLIMITED;
    delay_flagged = 1'b0;
  endtask

  // Print one case result
  task automatic report(input string name, input string text);
    $display("RESULT %s %s: %s", name, case_errors == 0 ? "PASS" : "MISS", text);
  endtask

  // Wait until a client has sent a number of blocks
  task automatic wait_sent(input int c, input int count, input int timeout);
    int start;
    start = now;
    while (sent[c] < count) begin
      if (now - start > timeout) begin
        fail($sformatf("client %0d sent only %0d of %0d blocks in %0d cycles", c, sent[c], count, timeout));
        return;
      end
      wait_cycles(1);
    end
  endtask

  // Stop traffic, wait until every block is out or dropped, and check the
  // egress and OVERFLOW against the model
  task automatic drain_all(input string name, input int timeout);
    bit busy;
    int missing;
    int expected;
    traffic = 1'b0;
    for (int c = 0; c < CLIENTS; c++) adapter_on[c] = 1'b1;
    wait_cycles(40);
    for (int t = 0; t < timeout; t += 10) begin
      busy = 1'b0;
      for (int c = 0; c < CLIENTS; c++) busy |= backlog_of(c) != 0;
      if (!busy) break;
      wait_cycles(10);
    end
    wait_cycles(20);
    $display("cbuf_cases_tb: %s: drained, blocks leave %0d to %0d cycles after the bank read", name, egress_delay_min,
             egress_delay_max);
    for (int c = 0; c < CLIENTS; c++) begin
      missing = lost_seen[c] + sent[c] - 1 - last_seq[c];
      if (first_lost[c] < 0 && last_seq[c] < sent[c] - 1) first_lost[c] = last_seq[c] + 1;
      if (decided[c] != sent[c]) begin
        fail($sformatf("%s: client %0d sent %0d blocks, and the model saw %0d", name, c, sent[c], decided[c]));
      end
      expected = next_kept(c, last_seq[c] + 1);
      if (expected >= 0) begin
        fail($sformatf("%s: client %0d never sends %s", name, c, describe(c, expected)));
      end
      if (overflow_of(c) != model_drops[c]) begin
        fail($sformatf("%s: client %0d has OVERFLOW %0d, where the model dropped %0d (first at block %0d)", name, c,
                       overflow_of(c), model_drops[c], model_first_drop[c]));
      end
      if (received[c] + overflow_of(c) != sent[c] || missing != overflow_of(c)) begin
        fail($sformatf("%s: client %0d received %0d of %0d, %0d dropped, %0d missing", name, c,
                       received[c], sent[c], overflow_of(c), missing));
      end
    end
  endtask

  // Check a client's first drop against the block that the specification gives
  task automatic expect_first_drop(input string name, input int c, input int block);
    if (model_first_drop[c] != block) begin
      fail($sformatf("%s: the model drops client %0d first at block %0d, where the specification gives %0d", name, c,
                     model_first_drop[c], block));
    end
  endtask

  // Check that a client filled its floor in a bank before its first drop
  task automatic expect_floor_bound(input string name, input int c);
    if (model_first_drop[c] >= 0 && (floor_bound[c] < 0 || model_first_drop[c] < floor_bound[c])) begin
      fail($sformatf("%s: the model drops client %0d first at block %0d, before its floor bound at block %0d", name, c,
                     model_first_drop[c], floor_bound[c]));
    end
  endtask

  // Print the model's first drops and floor bounds
  function automatic string drop_list();
    string line;
    line = "";
    for (int c = 0; c < CLIENTS; c++) begin
      if (slots_of[c] > 0) begin
        line = {line, $sformatf(" %0d:%0d/%0d", c, model_first_drop[c], floor_bound[c])};
      end
    end
    return line;
  endfunction

  // Fill one client's queue past 256 with its credit withheld while the
  // others flow, then drain it
  task automatic fill_queue(input string pattern, input int target, input int attempt, output int first,
                            output int share);
    restart(pattern, target, -1, 1 << target, 20, 1'b0);
    limit[target] = QUEUE + 14;
    traffic = 1'b1;
    wait_sent(target, limit[target], 20000);
    wait_cycles(60);
    $display("cbuf_cases_tb: %s %0d: client %0d holds %0d of %0d blocks, %0d dropped, first at block %0d, largest bank share %0d",
             pattern, attempt, target, backlog_of(target), sent[target], overflow_of(target),
             model_first_drop[target], largest_share[target]);
    first = model_first_drop[target];
    share = largest_share[target];
    expect_first_drop(pattern, target, QUEUE + 1);
    if (largest_share[target] > 66) begin
      fail($sformatf("%s: client %0d has %0d of its first 256 blocks in one bank, over 66", pattern, target,
                     largest_share[target]));
    end
    for (int c = 0; c < CLIENTS; c++) begin
      if (c != target && model_drops[c] != 0) begin
        fail($sformatf("%s: client %0d with credit loses block %0d", pattern, c, model_first_drop[c]));
      end
    end
    drain_all(pattern, 4000);
  endtask

  // Fill a queue from several start phases and round offsets
  task automatic full_queue_case(input string pattern, input int target, input int attempts);
    int first;
    int share;
    int largest;
    int earliest;
    int latest;
    begin_case($sformatf("R2-1, client %0d on the %s calendar, credit withheld", target, pattern));
    largest = 0;
    earliest = UNLIMITED;
    latest = -1;
    for (int a = 1; a <= attempts; a++) begin
      fill_queue(pattern, target, a, first, share);
      if (share > largest) largest = share;
      if (first < earliest) earliest = first;
      if (first > latest) latest = first;
    end
    report($sformatf("R2-1 %s", pattern), $sformatf("first drop at blocks %0d to %0d in %0d fills, largest bank share %0d",
                                                    earliest, latest, attempts, largest));
  endtask

  // One client on all 40 slots, credit withheld, and then given credit at
  // half its rate, so that it stays at 256 blocks while it is read
  task automatic all_slots_case();
    int first;
    int share;
    int ahead;
    int read;
    begin_case("R2-1, client 0 on all 40 slots, credit withheld, then half its credit");
    fill_queue("all-slots", 0, 1, first, share);
    ahead = ahead_limit_events;

    restart("all-slots", 0, -1, 0, 20, 1'b0);
    drain_percent[0] = 50;
    traffic = 1'b1;
    wait_cycles(2000);
    ahead += ahead_limit_events;
    read = read_limit_events;
    $display("cbuf_cases_tb: all-slots at half credit: client 0 holds %0d blocks, %0d dropped at the queue limit",
             backlog_of(0), model_drops[0]);
    if (ahead == 0) fail("all-slots: no drop at the queue limit came from the blocks ahead in the word");
    if (read == 0) fail("all-slots: no drop at the queue limit came in a half-rate cycle that reads the client");
    drain_all("all-slots at half credit", 4000);
    report("R2-1 all-slots", $sformatf("first drop at block %0d, largest bank share %0d, %0d drops due to blocks ahead, %0d in cycles with reads",
                                       first, share, ahead, read));
  endtask

  // Two clients withheld together on the calendar with the fullest bank
  task automatic two_withheld_case();
    string name;
    name = "two-withheld";
    begin_case("DR-13, clients 1 (slots 3 to 6 of every eight, 31 and 39) and 2 (slots 0 to 2 of every eight) withheld");
    restart("worst", 1, 2, 6, 20, 1'b0);
    limit[1] = QUEUE + 14;
    limit[2] = QUEUE + 14;
    traffic = 1'b1;
    wait_sent(1, limit[1], 20000);
    wait_sent(2, limit[2], 20000);
    wait_cycles(60);
    $display("cbuf_cases_tb: %s: first drops (client:block/floor bound)%s, largest bank shares %0d and %0d", name,
             drop_list(), largest_share[1], largest_share[2]);
    expect_first_drop(name, 1, QUEUE + 1);
    expect_first_drop(name, 2, QUEUE + 1);
    for (int c = 3; c < CLIENTS; c++) begin
      if (model_drops[c] != 0) fail($sformatf("%s: client %0d with credit loses block %0d", name, c, model_first_drop[c]));
    end
    drain_all(name, 4000);
    report($sformatf("DR-13 %s", name), $sformatf("first drops at blocks %0d and %0d, largest bank shares %0d and %0d",
                                                  model_first_drop[1], model_first_drop[2], largest_share[1],
                                                  largest_share[2]));
  endtask

  // Seven clients withheld past 256 while client 0 has credit
  task automatic seven_withheld_case();
    string name;
    name = "seven-withheld";
    begin_case("DR-12, client c on slots c, c+8, c+16, c+24 and c+32, clients 1 to 7 withheld, client 0 with credit");
    restart("interleaved", -1, -1, 32'hFE, 20, 1'b0);
    traffic = 1'b1;
    wait_sent(0, 1000, 20000);
    $display("cbuf_cases_tb: %s: first drops (client:block/floor bound)%s, model events %0d reused, %0d needing the read",
             name, drop_list(), reuse_events, needed_read_events);
    if (model_drops[0] != 0) fail($sformatf("%s: client 0 with credit loses block %0d", name, model_first_drop[0]));
    drain_all(name, 6000);
    report($sformatf("DR-12 %s", name), $sformatf("client 0 sends %0d blocks, %0d dropped, first drops (client:block/floor bound)%s",
                                                  sent[0], model_drops[0], drop_list()));
  endtask

  // Every client withheld until each has dropped or sent enough blocks
  task automatic all_withheld(input string name, input string pattern, input int target, input int cap);
    bit busy;
    int start;
    restart(pattern, target, -1, 32'hFF, 20, 1'b0);
    traffic = 1'b1;
    start = now;
    do begin
      wait_cycles(10);
      busy = 1'b0;
      for (int c = 0; c < CLIENTS; c++) busy |= slots_of[c] > 0 && model_first_drop[c] < 0 && sent[c] < cap;
    end while (busy && now - start < 20000);
    wait_cycles(60);
    $display("cbuf_cases_tb: %s: first drops (client:block/floor bound)%s", name, drop_list());
    for (int c = 0; c < CLIENTS; c++) begin
      if (slots_of[c] > 0) begin
        if (model_first_drop[c] < 0) fail($sformatf("%s: client %0d never drops", name, c));
        expect_floor_bound(name, c);
      end
    end
  endtask

  // Client 0 on slot 0 alone and the other clients on five slots, all withheld
  task automatic one_slot_case();
    begin_case("DR-13, client 0 on slot 0 only, clients 1 to 7 on slots c, c+8, c+16, c+24 and c+32, all withheld");
    all_withheld("one-slot", "one-slot", -1, 400);
    drain_all("one-slot", 6000);
    report("DR-13 one-slot", $sformatf("client 0 first drop at block %0d, floor bound %0d", model_first_drop[0],
                                       floor_bound[0]));
  endtask

  // Every client withheld on two calendars
  task automatic every_withheld_case();
    string line;
    begin_case("DR-13, every client withheld on the interleaved and the four-in-eight calendars");
    all_withheld("interleaved", "interleaved", -1, 400);
    line = drop_list();
    drain_all("interleaved", 6000);
    all_withheld("four-in-eight", "four-in-eight", 1, 600);
    line = {line, ";", drop_list()};
    drain_all("four-in-eight", 6000);
    report("DR-13 every-withheld", $sformatf("first drops (client:block/floor bound)%s", line));
  endtask

  // Free and take chunks in one half-rate cycle. With credit, a block is
  // read five half-rate cycles after its write, so client 0 on slots 7, 15
  // and 16 often reads out its full tail chunk while it writes to the same
  // bank. Then, with every client short of chunks, client 0 drains at 60% of
  // its rate, so that it stays at its floor and its reads free chunks that
  // its own and the others' writes take at once.
  task automatic reuse_case();
    int reused;
    int needed;
    int emptied;
    begin_case("Chunks freed and taken in one half-rate cycle, client 0 on slots 7, 15 and 16, then every client short of chunks");
    restart("reuse", 0, -1, 0, 20, 1'b0);
    traffic = 1'b1;
    wait_cycles(1500);
    reused = reuse_events;
    emptied = emptied_events;
    $display("cbuf_cases_tb: reuse, client 0 on slots 7, 15 and 16: %0d chunks freed and taken, %0d after a read that emptied the list",
             reused, emptied);
    if (reused == 0) fail("reuse: no chunk was freed and taken in one half-rate cycle");
    if (emptied == 0) fail("reuse: no read emptied a list in the half-rate cycle of its client's write");
    drain_all("reuse own list", 4000);

    all_withheld("reuse", "interleaved", -1, 300);
    adapter_on[0] = 1'b1;
    drain_percent[0] = 60;
    needed = needed_read_events;
    wait_cycles(4000);
    needed = needed_read_events - needed;
    $display("cbuf_cases_tb: reuse, every client short of chunks: %0d chunks given that only the read of their half-rate cycle freed",
             needed);
    if (needed == 0) fail("reuse: no chunk was given that only the read of its half-rate cycle freed");
    drain_all("reuse others", 6000);
    report("chunk same-cycle", $sformatf("%0d chunks freed and taken, %0d after the list was emptied, %0d given only after the read",
                                         reused, emptied, needed));
  endtask

  // Tell whether a chunk is in a client's list in a bank with a chunk behind it
  function automatic bit linked_behind(input int b, input int c, input int k);
    int chunk;
    chunk = head_chunk[b][c];
    for (int n = 1; n < chunks_held[b][c]; n++) begin
      if (chunk == k) return 1'b1;
      chunk = next_chunk[b][chunk];
    end
    return 1'b0;
  endfunction

  // Wait until every block sent has been written or dropped in the model
  task automatic wait_decided(input int timeout);
    bit busy;
    int start;
    start = now;
    do begin
      wait_cycles(1);
      busy = 1'b0;
      for (int c = 0; c < CLIENTS; c++) busy |= decided[c] != sent[c];
    end while (busy && now - start < timeout);
  endtask

  // Restart a list whose old tail chunk another client holds with a chunk
  // linked behind it. Clients 2 to 7, withheld, fill the chunks below the old
  // tail, the last few a block at a time so that the count is exact. Client 0,
  // with credit on slot 0 alone, is stopped after its eighth block in the bank,
  // so that its list there empties. Client 1, withheld, then takes the freed
  // chunk and links the next one behind it before client 0 writes to the bank
  // again, and its blocks are read out only after that.
  task automatic restart_case(input int bank, input int tail);
    int start;
    int filler;
    int first_chunk;
    int behind;
    int restart_chunk;
    string name;
    name = "restart";
    begin_case($sformatf("List of client 0 in bank %0d restarted while client 1 holds its old tail chunk %0d with a chunk behind it",
                         bank, tail));
    restart("one-slot", -1, -1, 32'hFE, 20, 1'b0);
    for (int c = 0; c < CLIENTS; c++) limit[c] = c >= 2 ? QUEUE : 0;
    traffic = 1'b1;

    // Fill the chunks below the old tail
    start = now;
    while (CHUNKS - free_count(bank) < tail - 3 && now - start < 4000) wait_cycles(1);
    for (int c = 2; c < CLIENTS; c++) limit[c] = sent[c];
    wait_decided(40);
    filler = 2;
    while (CHUNKS - free_count(bank) < tail && now - start < 8000) begin
      if (sent[filler] < QUEUE) begin
        limit[filler] = sent[filler] + 1;
        while (decided[filler] < limit[filler] && now - start < 8000) wait_cycles(1);
      end
      filler = filler == CLIENTS - 1 ? 2 : filler + 1;
    end
    $display("cbuf_cases_tb: %s: clients 2 to 7 hold %0d chunks of bank %0d at cycle %0d, lowest free chunk %0d", name,
             CHUNKS - free_count(bank), bank, now, lowest_free(bank));
    if (lowest_free(bank) != tail) fail($sformatf("%s: the lowest free chunk of bank %0d is %0d", name, bank, lowest_free(bank)));

    // Let client 0 fill one chunk of the bank and read it out
    limit[0] = UNLIMITED;
    start = now;
    while (bank_share[0][bank] < CHUNK_SIZE && now - start < 2000) wait_cycles(1);
    limit[0] = sent[0];
    first_chunk = tail_chunk[bank][0];
    while (chunks_held[bank][0] != 0 && now - start < 2000) wait_cycles(1);
    wait_decided(40);
    $display("cbuf_cases_tb: %s: client 0 emptied its list in bank %0d at cycle %0d, old tail chunk %0d after %0d blocks there",
             name, bank, now, tail_chunk[bank][0], bank_share[0][bank]);
    if (first_chunk != tail || chunks_held[bank][0] != 0 || bank_share[0][bank] != CHUNK_SIZE) begin
      fail($sformatf("%s: client 0 took chunk %0d and holds %0d chunks after %0d blocks in bank %0d", name, first_chunk,
                     chunks_held[bank][0], bank_share[0][bank], bank));
    end

    // Let client 1 take the freed chunk and link one behind it
    limit[1] = UNLIMITED;
    start = now;
    while (!linked_behind(bank, 1, tail) && now - start < 2000) wait_cycles(1);
    limit[1] = sent[1];
    wait_decided(40);
    behind = next_chunk[bank][tail];
    $display("cbuf_cases_tb: %s: client 1 holds chunk %0d with chunk %0d behind it at cycle %0d, %0d of its blocks in bank %0d",
             name, tail, behind, now, blocks_in_bank[bank][1], bank);
    if (!linked_behind(bank, 1, tail)) fail($sformatf("%s: client 1 links no chunk behind chunk %0d", name, tail));

    // Restart the list of client 0
    limit[0] = UNLIMITED;
    start = now;
    while (chunks_held[bank][0] == 0 && now - start < 2000) wait_cycles(1);
    limit[0] = sent[0];
    wait_decided(40);
    restart_chunk = head_chunk[bank][0];
    $display("cbuf_cases_tb: %s: client 0 restarted its list in bank %0d with chunk %0d at cycle %0d", name, bank,
             restart_chunk, now);
    if (chunks_held[bank][0] == 0 || restart_chunk == tail || restart_chunk == behind) begin
      fail($sformatf("%s: client 0 holds %0d chunks in bank %0d, the first chunk %0d", name, chunks_held[bank][0], bank,
                     restart_chunk));
    end

    // Check that nothing was dropped, then read every block out
    for (int c = 0; c < CLIENTS; c++) begin
      if (model_drops[c] != 0) fail($sformatf("%s: client %0d loses block %0d", name, c, model_first_drop[c]));
    end
    drain_all(name, 6000);
    report($sformatf("list %s", name), $sformatf("bank %0d, client 0 restarts with chunk %0d after old tail %0d, client 1 reads %0d blocks through chunks %0d and %0d",
                                            bank, restart_chunk, tail, received[1], tail, behind));
  endtask

  // Reset the core with every bank partly full, then fill one queue afresh
  task automatic reset_case();
    int used;
    int mark_before;
    int mark_after;
    string name;
    name = "partly-full";
    begin_case("Core reset with every bank partly full, then a fresh fill");
    restart("interleaved", -1, -1, 32'h3F, 20, 1'b0);
    traffic = 1'b1;
    wait_cycles(300 + $urandom_range(0, 3));
    for (int b = 0; b < BANKS; b++) begin
      used = CHUNKS - free_count(b);
      if (used == 0 || used == CHUNKS) fail($sformatf("%s: bank %0d holds %0d chunks before the reset", name, b, used));
    end
    $display("cbuf_cases_tb: %s: core reset at cycle %0d, bank 0 holds %0d chunks, client 0 %0d blocks", name, now,
             CHUNKS - free_count(0), backlog_of(0));
    mark_before = high_water_of(0);
    if (mark_before == 0) fail($sformatf("%s: HIGH_WATER of client 0 is 0 before the reset", name));
    restart("four-in-eight", 1, -1, 2, 16, 1'b1);
    mark_after = high_water_of(0);
    if (mark_after != 0) fail($sformatf("%s: HIGH_WATER of client 0 is %0d after the reset", name, mark_after));
    limit[1] = QUEUE + 14;
    wait_sent(1, limit[1], 20000);
    wait_cycles(60);
    expect_first_drop(name, 1, QUEUE + 1);
    for (int c = 0; c < CLIENTS; c++) begin
      if (c != 1 && model_drops[c] != 0) fail($sformatf("%s: client %0d loses block %0d", name, c, model_first_drop[c]));
    end
    drain_all(name, 4000);
    report($sformatf("reset %s", name), $sformatf("client 1 first drop at block %0d after the reset, HIGH_WATER of client 0 %0d before it and %0d after",
                                                  model_first_drop[1], mark_before, mark_after));
  endtask

  // Change the calendar while a withheld client holds 200 blocks
  task automatic switch_case();
    string name;
    name = "four-in-eight-to-ten-slots";
    begin_case("Calendar switch from four-in-eight to ten-slots with client 1 withheld at 200 blocks");
    restart("four-in-eight", 1, -1, 2, 20, 1'b0);
    limit[1] = QUEUE + 14;
    traffic = 1'b1;
    wait_sent(1, 200, 20000);
    set_calendar("ten-slots", 1, -1);
    $display("cbuf_cases_tb: %s: calendar switched at cycle %0d, client 1 holds %0d blocks", name, now, backlog_of(1));
    wait_sent(1, limit[1], 20000);
    wait_cycles(60);
    expect_first_drop(name, 1, QUEUE + 1);
    for (int c = 0; c < CLIENTS; c++) begin
      if (c != 1 && model_drops[c] != 0) fail($sformatf("%s: client %0d loses block %0d", name, c, model_first_drop[c]));
    end
    drain_all(name, 4000);
    report($sformatf("switch %s", name), $sformatf("client 1 first drop at block %0d", model_first_drop[1]));
  endtask

  // Withhold client 1 on slots 0, 8, 16, 24 and 32 until it holds 256 blocks,
  // then give it credit while client 0 runs at its full rate on the other 35
  task automatic backlog_case(input int run_cycles);
    string name;
    int start;
    int held;
    int dropped;
    name = "split";
    begin_case("R3-1, client 0 on the 35 slots outside slots 0, 8, 16, 24 and 32, client 1 on those five, withheld to 256 blocks and then given credit");
    restart("split", 0, 1, 2, 20, 1'b0);
    traffic = 1'b1;
    start = now;
    while (buffered[1] < QUEUE && now - start < 20000) wait_cycles(1);
    if (buffered[1] < QUEUE) fail($sformatf("%s: client 1 holds only %0d blocks", name, buffered[1]));
    adapter_on[1] = 1'b1;
    $display("cbuf_cases_tb: %s: client 1 holds %0d blocks at cycle %0d and gets credit", name, buffered[1], now);

    for (int t = 1; t <= run_cycles; t++) begin
      wait_cycles(1);
      if (t % 2000 == 0) begin
        $display("cbuf_cases_tb: %s: after %0d cycles, client 0 holds %0d and dropped %0d, client 1 holds %0d and dropped %0d",
                 name, t, backlog_of(0), model_drops[0], backlog_of(1), model_drops[1]);
      end
    end
    held = backlog_of(1);
    if (model_drops[0] != 0) fail($sformatf("%s: client 0 with credit loses %0d blocks, the first at block %0d", name,
                                            model_drops[0], model_first_drop[0]));
    drain_all(name, 6000);
    dropped = overflow_of(1);
    if (overflow_of(0) != 0) fail($sformatf("%s: OVERFLOW of client 0 is %0d", name, overflow_of(0)));
    report($sformatf("R3-1 %s", name), $sformatf("client 0 sends %0d blocks and drops %0d, client 1 has a backlog of %0d blocks after %0d cycles with credit and drops %0d of %0d",
                                               sent[0], overflow_of(0), held, run_cycles, dropped, sent[1]));
  endtask

  // Print the backlog of every client
  task automatic show_backlog(input string label, input int largest);
    string line;
    int total;
    int dropped;
    line = "";
    total = 0;
    dropped = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      line = {line, $sformatf(" %0d", backlog_of(c))};
      total += backlog_of(c);
      dropped += overflow_of(c);
    end
    $display("cbuf_cases_tb: %-22s backlog %3d (largest %3d), dropped %5d, per client%s",
             label, total, largest, dropped, line);
  endtask

  function automatic int total_backlog();
    int total;
    total = 0;
    for (int c = 0; c < CLIENTS; c++) total += backlog_of(c);
    return total;
  endfunction

  // Withhold a client's credit until its counter is empty, then for one round of 40 slots
  task automatic stall_client(input int c);
    int start_slots;
    stalled[c] = 1'b1;
    while (mirror[c] != 0) wait_cycles(1);
    start_slots = slots_sent;
    while (slots_sent < start_slots + SLOTS) wait_cycles(1);
    stalled[c] = 1'b0;
  endtask

  // Stall clients for one round each on the interleaved calendar, client 0
  // first, and watch the backlog recover over the rest of the run
  task automatic stall_case(input int run_cycles, input int stalls);
    int largest;
    int before_stall;
    int at_stall;
    int final_largest;
    int dropped;
    int model_errors;
    string name;

    name = stalls == 1 ? "stall" : $sformatf("%0d-stalls", stalls);
    begin_case($sformatf("R2-2, eight clients on slots c, c+8, c+16, c+24 and c+32, %0d one-round stalls", stalls));
    restart("interleaved", -1, -1, 0, 20, 1'b0);
    traffic = 1'b1;
    largest = 0;
    for (int t = 0; t < 4000; t++) begin
      wait_cycles(1);
      if (total_backlog() > largest) largest = total_backlog();
    end
    before_stall = largest;
    show_backlog("before the stall", largest);

    largest = 0;
    final_largest = 0;
    at_stall = 0;
    for (int t = 1; t <= run_cycles; t++) begin
      if ((t - 1) % (run_cycles / 8) == 0 && (t - 1) / (run_cycles / 8) < stalls) begin
        stall_client(3 * ((t - 1) / (run_cycles / 8)) % CLIENTS);
        if (total_backlog() > at_stall) at_stall = total_backlog();
      end
      wait_cycles(1);
      if (total_backlog() > largest) largest = total_backlog();
      if (t % (run_cycles / 8) == 0) begin
        show_backlog($sformatf("after %0d cycles", t), largest);
        final_largest = largest;
        largest = 0;
      end
    end
    dropped = 0;
    for (int c = 0; c < CLIENTS; c++) dropped += overflow_of(c);
    drain_all(name, 4000);
    model_errors = case_errors;

    // The stall case passes when nothing was dropped. Recovery passes when the largest
    // backlog of the last eighth of the run is back within 8 blocks of that before the stalls.
    if (dropped != 0) fail($sformatf("%s: %0d dropped in %0d cycles", name, dropped, run_cycles));
    report($sformatf("R2-2 %s", name), $sformatf("%0d dropped in %0d cycles", dropped, run_cycles));
    case_errors = model_errors;
    if (final_largest > before_stall + 8) fail("recovery: the backlog stays above that before the stall");
    report("R2-2 recovery", $sformatf("backlog %0d before, %0d after the stall, %0d at the end",
                                      before_stall, at_stall, final_largest));
  endtask

  // Fill every bank with every client withheld, then change each client's
  // credit at random every 500 cycles while the traffic goes on, so that
  // lists empty and restart while the high chunks of full banks change hands.
  task automatic turnover_case(input string pattern, input int target, input int phases);
    int rates [5] = '{0, 40, 70, 100, 100};
    int dropped;
    begin_case($sformatf("Chunk turnover in full banks on the %s calendar, every client's credit changed at random", pattern));
    all_withheld("turnover", pattern, target, 300);
    for (int p = 0; p < phases; p++) begin
      for (int c = 0; c < CLIENTS; c++) begin
        drain_percent[c] = rates[$urandom_range(0, 4)];
        adapter_on[c] = drain_percent[c] != 0;
      end
      wait_cycles(500);
    end
    dropped = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      dropped += overflow_of(c);
      drain_percent[c] = 100;
    end
    drain_all("turnover", 8000);
    report($sformatf("turnover %s", pattern), $sformatf("%0d phases of 500 cycles, %0d blocks dropped as the model gives", phases, dropped));
  endtask

  // Clear HIGH_WATER at random quarter-rate edges while client 1's count
  // rises and falls, so that clears meet both a new largest count and a
  // largest count that the clear forgets
  task automatic high_water_clear_case(input int run_cycles);
    int start;
    int forgotten;
    int new_max;
    int clears;
    int checks;
    begin_case("HIGH_WATER cleared at random quarter-rate edges while client 1 on slots 0 to 3 of every eight is withheld and released in turn");
    restart("four-in-eight", 1, -1, 2, 20, 1'b0);
    drain_percent[1] = 250;
    traffic = 1'b1;
    forgotten = forgotten_events;
    new_max = new_max_events;
    clears = clears_done;
    checks = mark_checks;
    start = now;
    while (now - start < run_cycles) begin
      if (buffered[1] > 160) begin
        adapter_on[1] = 1'b1;
      end else if ($urandom_range(0, 99) == 0) begin
        adapter_on[1] = !adapter_on[1];
      end
      if ($urandom_range(0, 39) == 0) clear_request = 1'b1;
      wait_cycles(1);
    end
    forgotten = forgotten_events - forgotten;
    new_max = new_max_events - new_max;
    clears = clears_done - clears;
    checks = mark_checks - checks;
    $display("cbuf_cases_tb: high-water clear: %0d clears, %0d counts above the earlier largest taken just after a clear, %0d larger counts forgotten at a clear",
             clears, new_max, forgotten);
    if (new_max == 0) fail("high-water clear: no clear met a new largest count");
    if (forgotten == 0) fail("high-water clear: no clear forgot a larger count taken at its access edge");
    if (model_drops[1] != 0) fail($sformatf("high-water clear: client 1 drops block %0d", model_first_drop[1]));
    drain_all("high-water clear", 6000);
    report("high-water clear", $sformatf("%0d clears, %0d new largest counts just after a clear, %0d larger counts forgotten, %0d reads compared",
                                         clears, new_max, forgotten, checks));
  endtask

  // Hold client 1 at 256 blocks while its blocks keep arriving, with a clear
  // in between
  task automatic high_water_full_case();
    int start;
    int dropped_before;
    int dropped_held;
    int raw_before;
    int raw_after;
    string name;
    name = "high-water full";
    begin_case("HIGH_WATER of client 1 on slots 0 to 3 of every eight, withheld, held at 256 blocks while it keeps dropping");
    restart("four-in-eight", 1, -1, 2, 20, 1'b0);
    traffic = 1'b1;
    start = now;
    while (model_drops[1] < 100 && now - start < 20000) wait_cycles(1);
    wait_cycles(20);
    dropped_before = overflow_of(1);
    for (int k = 0; k < 8; k++) begin
      if (high_water_of(1) != QUEUE) fail($sformatf("%s: HIGH_WATER of client 1 is %0d while it drops", name, high_water_of(1)));
      wait_cycles(25);
    end
    dropped_held = overflow_of(1) - dropped_before;
    if (dropped_held == 0) fail($sformatf("%s: OVERFLOW of client 1 stops at %0d", name, dropped_before));

    // Clear while it is held at 256
    raw_before = int'(overflow_count[16 +: 16]);
    clear_request = 1'b1;
    wait_cycles(40);
    raw_after = int'(overflow_count[16 +: 16]);
    if (raw_after >= raw_before) fail($sformatf("%s: OVERFLOW of client 1 goes from %0d to %0d over a clear", name, raw_before, raw_after));
    if (high_water_of(1) != QUEUE) fail($sformatf("%s: HIGH_WATER of client 1 is %0d after a clear at 256 blocks", name, high_water_of(1)));
    wait_cycles(200);
    if (int'(overflow_count[16 +: 16]) <= raw_after) fail($sformatf("%s: OVERFLOW of client 1 stops after the clear", name));
    if (high_water_of(1) != QUEUE) fail($sformatf("%s: HIGH_WATER of client 1 is %0d after the clear", name, high_water_of(1)));
    $display("cbuf_cases_tb: %s: HIGH_WATER of client 1 stays %0d while OVERFLOW counts %0d drops, and %0d again after a clear",
             name, QUEUE, dropped_held, high_water_of(1));
    drain_all(name, 6000);
    report(name, $sformatf("HIGH_WATER stays 256 while OVERFLOW counts %0d drops in 200 cycles, OVERFLOW %0d to %0d over a clear, HIGH_WATER 256 after it",
                           dropped_held, raw_before, raw_after));
  endtask

  // Run the cases
  initial begin
    int seed;
    int run_cycles;
    int fills;
    int stalls;
    int turnover_phases;
    int mark_cycles;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 40000;
    if (!$value$plusargs("fills=%d", fills)) fills = 4;
    if (!$value$plusargs("stalls=%d", stalls)) stalls = 1;
    if (!$value$plusargs("turnover=%d", turnover_phases)) turnover_phases = 16;
    if (!$value$plusargs("mark_cycles=%d", mark_cycles)) mark_cycles = 12000;
    void'($urandom(seed));
    $display("cbuf_cases_tb: seed %0d", seed);
    errors = 0;
    epoch = 0;
    eg_credit = '0;

    full_queue_case("four-in-eight", 1, fills);
    full_queue_case("even-slots", 3, fills);
    full_queue_case("ten-slots", 5, fills);
    all_slots_case();
    two_withheld_case();
    seven_withheld_case();
    one_slot_case();
    every_withheld_case();
    reuse_case();
    reset_case();
    switch_case();
    backlog_case(8000);
    stall_case(run_cycles, stalls);
    turnover_case("interleaved", -1, turnover_phases);
    turnover_case("ten-slots", 0, turnover_phases);
    high_water_clear_case(mark_cycles);
    high_water_full_case();
    restart_case(7, 23);

    // Mismatched addresses fail the case they occur in, so this only counts
    begin_case("Write addresses of every case");
    if (address_checks == 0) fail("no write address was compared with the model");
    report("address all-cases", $sformatf("%0d writes use the chunk and entry that the model gives", address_checks));

    // Mismatched HIGH_WATER values fail the case they occur in, so this only counts
    begin_case("HIGH_WATER of every case");
    if (mark_checks == 0) fail("no HIGH_WATER value was compared with the model");
    report("high-water all-cases", $sformatf("%0d quarter-rate edges at which every HIGH_WATER matches the model", mark_checks));

    $display("cbuf_cases_tb: DONE with %0d errors", errors);
    $finish;
  end

endmodule
