// Deinterleaver unit testbench

module deint_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int RELEASE_EDGE = 40;
  localparam int SLOTS = 40;
  localparam int LANES = 8;
  // Shorten the multiframe to 16 overhead pairs so that calendar switches come often. The units only see the tags.
  localparam int MF_OVERHEADS = 16;
  localparam int MULTIFRAMES = 24;
  // End the pairs before the first overhead pair at slot 35, so that the first restart comes mid-round
  localparam int PRE_PAIRS = 18;
  localparam int STREAM_START = 260;
  // gcal_ready rises at the first copy of the tables after a whole rebuild that starts with part 0, up to ten
  // quarter-rate cycles after the inputs become usable
  localparam int SETTLE_CYCLES = 40;

  // Clocks, edges aligned
  logic clk_core = 1'b0;
  logic clk_half = 1'b0;
  logic clk_qtr = 1'b0;
  int   core_edge = -1;

  initial begin
    forever begin
      #470;
      core_edge = core_edge + 1;
      clk_core = 1'b1;
      clk_half = core_edge % 2 == 0;
      clk_qtr = core_edge % 4 < 2;
      #471;
      clk_core = 1'b0;
    end
  end

  // Resets, each a register of its own domain. Release the half-rate and quarter-rate resets one of their own
  // cycles early, so that their registers leave reset at the same edge as the core registers.
  logic       rst_core = 1'b1;
  logic       rst_half = 1'b1;
  logic       rst_qtr = 1'b1;
  logic [1:0] phase = 2'd0;

  always @(posedge clk_core) begin
    rst_core <= core_edge < RELEASE_EDGE;
    phase <= rst_core ? 2'd0 : phase + 2'd1;
  end

  always @(posedge clk_half) begin
    rst_half <= core_edge < RELEASE_EDGE - 2;
  end

  always @(posedge clk_qtr) begin
    rst_qtr <= core_edge < RELEASE_EDGE - 4;
  end

  // Units under test
  logic [1:0]   pair_valid = '0;
  logic [271:0] pair_data = '0;
  logic [3:0]   pair_tag = '0;
  logic [9:0]   pair_stamp = '0;
  logic [7:0]   w_valid;
  logic [543:0] w_data;
  logic [7:0]   w_first;
  logic [7:0]   w_mfs;
  logic [7:0]   w_par;
  logic [39:0]  w_stamp;
  logic [319:0] cal_a0 = '0;
  logic [319:0] cal_b0 = '0;
  logic [319:0] cal_a1 = '0;
  logic [319:0] cal_b1 = '0;
  logic         cal_valid0 = 1'b0;
  logic         cal_valid1 = 1'b0;
  logic         c_bit0 = 1'b0;
  logic         c_bit1 = 1'b0;
  logic [7:0]   inst_num0 = '0;
  logic [7:0]   inst_num1 = '0;
  logic [127:0] client_num = '0;
  logic         client_num_written = 1'b0;
  logic         cal_changed0 = 1'b0;
  logic         cal_changed1 = 1'b0;
  logic [39:0]  gcal_a_valid;
  logic [119:0] gcal_a_client;
  logic [39:0]  gcal_b_valid;
  logic [119:0] gcal_b_client;
  logic         gcal_sel;
  logic         gcal_lower;
  logic         gcal_ready;
  logic [7:0]   d_valid;
  logic [23:0]  d_client;
  logic [543:0] d_data;
  logic [7:0]   d_par;
  logic [39:0]  d_stamp;
  logic [2:0]   d_rot;
  logic         cal_in_use;
  logic [7:0]   x_valid;
  logic [23:0]  x_client;
  logic [543:0] x_data;
  logic [7:0]   x_par;
  logic [39:0]  x_stamp;
  logic [7:0]   x_lane_valid;
  logic [23:0]  x_lane_client;
  logic [23:0]  x_lane_bank;

  fxdm_widen u_widen (
    .test_enable (1'b0),
    .clk_core   (clk_core),
    .clk_half   (clk_half),
    .rst_core   (rst_core),
    .rst_half   (rst_half),
    .phase      (phase),
    .pair_valid (pair_valid),
    .pair_data  (pair_data),
    .pair_tag   (pair_tag),
    .pair_stamp (pair_stamp),
    .w_valid    (w_valid),
    .w_data     (w_data),
    .w_first    (w_first),
    .w_mfs      (w_mfs),
    .w_par      (w_par),
    .w_stamp    (w_stamp)
  );

  fxdm_caltab u_caltab (
    .test_enable   (1'b0),
    .clk           (clk_qtr),
    .rst           (rst_qtr),
    .cal_a0        (cal_a0),
    .cal_b0        (cal_b0),
    .cal_a1        (cal_a1),
    .cal_b1        (cal_b1),
    .cal_valid0    (cal_valid0),
    .cal_valid1    (cal_valid1),
    .c_bit0        (c_bit0),
    .c_bit1        (c_bit1),
    .inst_num0     (inst_num0),
    .inst_num1     (inst_num1),
    .aligned       (1'b0),
    .swap          (1'b0),
    .client_num    (client_num),
    .client_num_written (client_num_written),
    .cal_changed0  (cal_changed0),
    .cal_changed1  (cal_changed1),
    .gcal_a_valid  (gcal_a_valid),
    .gcal_a_client (gcal_a_client),
    .gcal_b_valid  (gcal_b_valid),
    .gcal_b_client (gcal_b_client),
    .gcal_sel      (gcal_sel),
    .gcal_lower    (gcal_lower),
    .gcal_ready    (gcal_ready)
  );

  fxdm_deint u_deint (
    .test_enable   (1'b0),
    .clk           (clk_half),
    .rst           (rst_half),
    .w_valid       (w_valid),
    .w_data        (w_data),
    .w_first       (w_first),
    .w_mfs         (w_mfs),
    .w_par         (w_par),
    .w_stamp       (w_stamp),
    .gcal_a_valid  (gcal_a_valid),
    .gcal_a_client (gcal_a_client),
    .gcal_b_valid  (gcal_b_valid),
    .gcal_b_client (gcal_b_client),
    .gcal_sel      (gcal_sel),
    .gcal_lower    (gcal_lower),
    .gcal_ready    (gcal_ready),
    .d_valid       (d_valid),
    .d_client      (d_client),
    .d_data        (d_data),
    .d_par         (d_par),
    .d_stamp       (d_stamp),
    .d_rot         (d_rot),
    .cal_in_use    (cal_in_use)
  );

  fxdm_xbar u_xbar (
    .clk           (clk_half),
    .rst           (rst_half),
    .d_valid       (d_valid),
    .d_client      (d_client),
    .d_data        (d_data),
    .d_par         (d_par),
    .d_stamp       (d_stamp),
    .d_rot         (d_rot),
    .x_valid       (x_valid),
    .x_client      (x_client),
    .x_data        (x_data),
    .x_par         (x_par),
    .x_stamp       (x_stamp),
    .x_lane_valid  (x_lane_valid),
    .x_lane_client (x_lane_client),
    .x_lane_bank   (x_lane_bank)
  );

  // Random numbers
  int unsigned seed = 32'h1234_5678;

  function automatic int unsigned random_word();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // Expected words, one per half-rate cycle
  class Word;
    int          lanes = 0;
    logic [67:0] data [LANES];
    bit          first [LANES];
    bit          mfs [LANES];
    bit          par [LANES];
    logic [4:0]  stamp [LANES];
    int          known_slot [LANES];
    int          slot [LANES];
    bit          keep [LANES];
    int          client [LANES];
    int          rot = 0;
    bit          in_use = 0;
  endclass

  Word words [int];

  function automatic Word word_at(input int half);
    if (!words.exists(half)) begin
      words[half] = new();
    end
    return words[half];
  endfunction

  // Errors
  int errors = 0;

  function automatic void report(input string what);
    errors++;
    if (errors <= 20) begin
      $display("deint_tb: ERROR at core cycle %0d: %s", core_edge - RELEASE_EDGE, what);
    end
  endfunction

  // Configuration as the overhead units and registers would present it
  int last_config_cycle = 0;

  function automatic logic [15:0] random_client_number();
    logic [15:0] number;
    number = 16'(random_word());
    if (number == 16'h0000 || number == 16'hFFFF) begin
      number = 16'h0101;
    end
    return number;
  endfunction

  // Fill one instance calendar with clients, unused, unavailable and unmatched slots
  function automatic logic [319:0] random_calendar(input logic [127:0] numbers);
    logic [319:0] calendar;
    for (int k = 0; k < 20; k++) begin
      int pick;
      pick = random_below(20);
      if (pick < 2) begin
        calendar[16*k +: 16] = 16'h0000;
      end else if (pick < 4) begin
        calendar[16*k +: 16] = 16'hFFFF;
      end else if (pick < 5) begin
        calendar[16*k +: 16] = 16'hDEAD;
      end else begin
        calendar[16*k +: 16] = numbers[16*random_below(8) +: 16];
      end
    end
    return calendar;
  endfunction

  // Give clients 2 and 5 one number, so that the lower index must win
  function automatic logic [127:0] random_clients();
    logic [127:0] numbers;
    for (int i = 0; i < 8; i++) begin
      numbers[16*i +: 16] = random_client_number();
    end
    numbers[16*5 +: 16] = numbers[16*2 +: 16];
    numbers[16*7 +: 16] = 16'hFFFF;
    numbers[16*6 +: 16] = 16'h0000;
    return numbers;
  endfunction

  // Build the expected group calendar from the configuration
  bit model_valid [SLOTS];
  int model_client [SLOTS];

  function automatic bit model_lower();
    return inst_num1 < inst_num0;
  endfunction

  function automatic void group_calendar(input bit use_b);
    bit lower_is_1;
    lower_is_1 = model_lower();
    for (int g = 0; g < SLOTS; g++) begin
      bit          from_1;
      logic [15:0] number;
      from_1 = (g % 2 == 0) ? lower_is_1 : !lower_is_1;
      if (use_b) begin
        number = from_1 ? cal_b1[16*(g/2) +: 16] : cal_b0[16*(g/2) +: 16];
      end else begin
        number = from_1 ? cal_a1[16*(g/2) +: 16] : cal_a0[16*(g/2) +: 16];
      end
      model_valid[g] = 1'b0;
      model_client[g] = 0;
      if (number != 16'h0000 && number != 16'hFFFF) begin
        for (int i = 7; i >= 0; i--) begin
          if (client_num[16*i +: 16] == number) begin
            model_valid[g] = 1'b1;
            model_client[g] = i;
          end
        end
      end
    end
  endfunction

  function automatic bit usable();
    return cal_valid0 && cal_valid1 && inst_num0 != inst_num1;
  endfunction

  function automatic bit lower_c();
    return model_lower() ? c_bit1 : c_bit0;
  endfunction

  // Deinterleaver model, in stream order
  bit table_valid [SLOTS];
  int table_client [SLOTS];
  int next_slot = 0;
  int previous_slot = -1;
  int round_offset = 0;
  bit model_in_use = 0;
  bit model_copy_lower = 0;
  int pair_order_blocks [2];
  int calendar_copies = 0;
  int calendar_switches = 0;

  function automatic void model_word(Word word);
    int word_round;
    bit broken_round;
    word_round = round_offset;
    broken_round = 1'b0;
    for (int l = 0; l < word.lanes; l++) begin
      int slot;
      if (word.first[l]) begin
        slot = 0;
        broken_round = broken_round || (l > 0 && previous_slot != SLOTS - 1);
        if (word.mfs[l]) begin
          group_calendar(lower_c());
          for (int s = 0; s < SLOTS; s++) begin
            table_valid[s] = model_valid[s] && usable();
            table_client[s] = model_client[s];
          end
          if (calendar_copies > 0 && model_in_use != lower_c()) begin
            calendar_switches++;
          end
          model_in_use = lower_c();
          model_copy_lower = model_lower();
          calendar_copies++;
        end
      end else begin
        slot = next_slot;
      end
      if (slot == 0 && previous_slot == SLOTS - 1) begin
        round_offset = (round_offset + 1) % 8;
      end
      if (l == 0) begin
        word_round = round_offset;
      end
      if (word.known_slot[l] >= 0 && word.known_slot[l] != slot) begin
        report($sformatf("model numbers lane %0d as slot %0d, stream says %0d", l, slot, word.known_slot[l]));
      end
      word.slot[l] = slot;
      word.keep[l] = table_valid[slot];
      word.client[l] = table_client[slot];
      if (table_valid[slot] && (!table_valid[slot ^ 1] || table_client[slot ^ 1] != table_client[slot])) begin
        pair_order_blocks[model_copy_lower]++;
      end
      previous_slot = slot;
      next_slot = (slot + 1) % SLOTS;
    end
    if (word.lanes > 0) begin
      word.rot = (word.slot[0] + word_round) % 8;
    end
    // A restart that does not follow slot 39 leaves the lanes after it off their slot banks, but still distinct
    for (int l = 0; l < word.lanes && !broken_round; l++) begin
      if (word.known_slot[l] >= 0 && (word.known_slot[l] + word_round) % 8 != (word.rot + l) % 8) begin
        report($sformatf("lane %0d of slot %0d does not follow the rotation", l, word.slot[l]));
      end
    end
    word.in_use = model_in_use;
  endfunction

  // Pair stream
  int  pair_sequence = 0;
  int  pre_left = PRE_PAIRS;
  int  period_position = 0;
  int  reps = 1;
  int  overheads_in_mf = 0;
  int  multiframe = -1;
  bit  last_overhead = 0;
  bit  last_mfs = 0;
  bit  stream_on = 0;
  bit  stream_done = 0;
  int  last_half = 0;
  int  traffic_mode = 0;
  int  blocks_sent = 0;
  int  rewrites = 0;

  function automatic logic [67:0] block_of(input int sequence_number, input bit upper);
    logic [67:0] block;
    block = {36'(random_word()), 32'(sequence_number)};
    block[33] = upper;
    return block;
  endfunction

  // Change the configuration half way through a multiframe, well away from any multiframe start
  task automatic midway_change();
    case (multiframe)
      0: begin
        cal_valid1 = 1'b1;
        $display("deint_tb: multiframe 0 midway, calendars become valid");
      end
      1: begin
        cal_a0 = random_calendar(client_num);
        cal_b0 = random_calendar(client_num);
        cal_b1 = random_calendar(client_num);
        c_bit1 = 1'b1;
        c_bit0 = 1'b0;
        $display("deint_tb: multiframe 1 midway, calendar B requested, calendar A in use changed");
      end
      2: begin
        client_num[16*0 +: 16] = random_client_number();
        client_num[16*3 +: 16] = client_num[16*1 +: 16];
        $display("deint_tb: multiframe 2 midway, client numbers changed");
      end
      4: begin
        inst_num0 = 8'd3;
        inst_num1 = 8'd9;
        c_bit1 = 1'(random_below(2));
        c_bit0 = 1'(random_below(2));
        $display("deint_tb: multiframe 4 midway, instance 0 lower");
      end
      7: begin
        inst_num0 = 8'd12;
        inst_num1 = 8'd4;
        c_bit1 = 1'(random_below(2));
        c_bit0 = 1'(random_below(2));
        $display("deint_tb: multiframe 7 midway, instance 1 lower");
      end
      default: begin
        if (random_below(2) == 0) begin
          cal_a1 = random_calendar(client_num);
        end else begin
          cal_b0 = random_calendar(client_num);
        end
        c_bit1 = 1'(random_below(2));
        c_bit0 = 1'(random_below(2));
      end
    endcase
    last_config_cycle = core_edge - RELEASE_EDGE;
  endtask

  function automatic void next_pair(output bit overhead, output bit mfs, output bit first, output bit first_mfs,
                                    output int known);
    overhead = 1'b0;
    mfs = 1'b0;
    known = -1;
    first = last_overhead;
    first_mfs = last_mfs;
    if (pre_left > 0) begin
      pre_left--;
    end else if (period_position == 0) begin
      overhead = 1'b1;
      mfs = overheads_in_mf == 0;
      period_position = 1;
      overheads_in_mf = (overheads_in_mf + 1) % MF_OVERHEADS;
    end else begin
      known = 2 * ((period_position - 1) % 20);
      period_position = period_position + 1;
      if (period_position > 20 * reps) begin
        period_position = 0;
      end
    end
    last_overhead = overhead;
    last_mfs = mfs;
  endfunction

  // Drive the pairs of core cycle t from its falling edge and record them in their word
  task automatic drive_cycle(input int t);
    int  count;
    bit  overhead;
    bit  mfs;
    bit  first;
    bit  first_mfs;
    int  known;
    Word word;
    logic [1:0]   valid;
    logic [271:0] data;
    logic [3:0]   tag;
    logic [9:0]   stamp;

    if (t % 64 == 0) begin
      traffic_mode = random_below(5);
    end
    case (traffic_mode)
      0: count = random_below(3);
      1: count = 2;
      2: count = (random_below(4) == 0) ? 1 : 0;
      3: count = (t % 2 == 0) ? 2 : 0;
      default: count = (random_below(5) == 0) ? 1 : 2;
    endcase
    if (!stream_on) begin
      count = 0;
    end

    valid = '0;
    data = '0;
    tag = '0;
    stamp = '0;
    word = word_at(t / 2);
    for (int p = 0; p < count; p++) begin
      // Start each multiframe with its own calendar repetitions, and stop after the last
      if (pre_left == 0 && period_position == 0 && overheads_in_mf == 0) begin
        multiframe++;
        if (multiframe == MULTIFRAMES) begin
          stream_on = 0;
          stream_done = 1;
          last_half = t / 2;
          break;
        end
        reps = (multiframe < 3) ? 1 : 1 + random_below(3);
        $display("deint_tb: multiframe %0d starts at core cycle %0d, %0d calendar rounds per overhead block",
                 multiframe, t, reps);
      end
      next_pair(overhead, mfs, first, first_mfs, known);
      if (!overhead && period_position == 20 * reps / 2 + 1 && overheads_in_mf == MF_OVERHEADS / 2) begin
        midway_change();
      end
      // Write CLIENT_NUM with the numbers it holds shortly before every multiframe start from the third on,
      // which must not put off the calendar that C names
      if (known >= 0 && multiframe >= 1 && overheads_in_mf == 0 && period_position == 20 * reps - 8) begin
        client_num_written = 1'b1;
        rewrites++;
      end
      valid[p] = 1'b1;
      tag[2*p +: 2] = {mfs, overhead};
      stamp[5*p +: 5] = 5'(t - 6);
      data[136*p +: 68] = block_of(pair_sequence, 1'b0);
      data[136*p+68 +: 68] = block_of(pair_sequence, 1'b1);
      if (!overhead) begin
        for (int b = 0; b < 2; b++) begin
          int l;
          l = word.lanes;
          word.data[l] = data[136*p+68*b +: 68];
          word.first[l] = (b == 0) && first;
          word.mfs[l] = (b == 0) && first && first_mfs;
          word.par[l] = 1'(t % 2);
          word.stamp[l] = 5'(t - 6);
          word.known_slot[l] = (known < 0) ? -1 : known + b;
          word.lanes++;
        end
        blocks_sent += 2;
      end
      pair_sequence++;
    end
    pair_valid = valid;
    pair_data = data;
    pair_tag = tag;
    pair_stamp = stamp;
  endtask

  // Apply a setup step at a quarter-rate edge
  task automatic setup_step(input int t);
    case (t)
      0: begin
        logic [127:0] numbers;
        numbers = random_clients();
        client_num = numbers;
        cal_a0 = random_calendar(numbers);
        cal_b0 = random_calendar(numbers);
        cal_a1 = random_calendar(numbers);
        cal_b1 = random_calendar(numbers);
        inst_num0 = 8'd3;
        inst_num1 = 8'd9;
        cal_valid0 = 1'b1;
        cal_valid1 = 1'b1;
        $display("deint_tb: setup, instance 0 lower");
        last_config_cycle = t;
      end
      80: begin
        inst_num0 = 8'd12;
        inst_num1 = 8'd4;
        $display("deint_tb: setup, instance 1 lower");
        last_config_cycle = t;
      end
      140: begin
        inst_num0 = 8'd4;
        $display("deint_tb: setup, equal instance numbers");
        last_config_cycle = t;
      end
      180: begin
        inst_num0 = 8'd12;
        $display("deint_tb: setup, instance 1 lower again");
        last_config_cycle = t;
      end
      220: begin
        cal_valid1 = 1'b0;
        $display("deint_tb: setup, calendars of instance 1 not valid");
        last_config_cycle = t;
      end
      STREAM_START: begin
        stream_on = 1;
        $display("deint_tb: stream starts with %0d calendar pairs before the first overhead pair", PRE_PAIRS);
      end
      default: begin
      end
    endcase
  endtask

  // Check the group calendars once a configuration has settled
  int calendar_checks = 0;
  int ready_rises = 0;
  bit ready_before = 0;
  bit calendar_checked_with [2];

  task automatic check_calendars();
    bit ready;
    ready = usable();
    if (gcal_ready !== ready) begin
      report($sformatf("gcal_ready %0b, expected %0b", gcal_ready, ready));
    end
    if (gcal_sel !== lower_c()) begin
      report($sformatf("gcal_sel %0b, expected %0b", gcal_sel, lower_c()));
    end
    if (gcal_lower !== model_lower()) begin
      report($sformatf("gcal_lower %0b, expected %0b", gcal_lower, model_lower()));
    end
    // Read group slot s from entry s ^ gcal_lower, as the deinterleaver does
    for (int c = 0; c < 2; c++) begin
      group_calendar(c == 1);
      for (int s = 0; s < SLOTS; s++) begin
        int         e;
        logic       valid;
        logic [2:0] client;
        e = s ^ int'(gcal_lower);
        valid = (c == 1) ? gcal_b_valid[e] : gcal_a_valid[e];
        client = (c == 1) ? gcal_b_client[3*e +: 3] : gcal_a_client[3*e +: 3];
        if (valid !== model_valid[s] || (valid && client !== 3'(model_client[s]))) begin
          report($sformatf("calendar %s slot %0d: valid %0b client %0d, expected %0b %0d",
                           (c == 1) ? "B" : "A", s, valid, client, model_valid[s], model_client[s]));
        end
      end
    end
    calendar_checks++;
    calendar_checked_with[model_lower()] = 1'b1;
  endtask

  // Check the widening, deinterleaver and crossbar registers of one half-rate cycle
  int words_checked = 0;
  int blocks_checked = 0;
  int blocks_kept = 0;
  int full_words = 0;
  int client_blocks [8];

  task automatic check_widen(input Word word);
    for (int l = 0; l < LANES; l++) begin
      bit present;
      present = l < word.lanes;
      if (w_valid[l] !== present) begin
        report($sformatf("w_valid[%0d] %0b, expected %0b", l, w_valid[l], present));
      end else if (present) begin
        if (w_data[68*l +: 68] !== word.data[l]) begin
          report($sformatf("w_data lane %0d holds the wrong block", l));
        end
        if (w_par[l] !== word.par[l] || w_stamp[5*l +: 5] !== word.stamp[l]) begin
          report($sformatf("w_par or w_stamp of lane %0d", l));
        end
      end
      if (w_first[l] !== (present && word.first[l]) || w_mfs[l] !== (present && word.mfs[l])) begin
        report($sformatf("w_first %0b w_mfs %0b of lane %0d, expected %0b %0b", w_first[l], w_mfs[l], l,
                         word.first[l], word.mfs[l]));
      end
    end
  endtask

  task automatic check_deint(input Word word);
    for (int l = 0; l < LANES; l++) begin
      bit kept;
      kept = l < word.lanes && word.keep[l];
      if (d_valid[l] !== kept) begin
        report($sformatf("d_valid[%0d] %0b, expected %0b (slot %0d)", l, d_valid[l], kept, word.slot[l]));
      end else if (kept && d_client[3*l +: 3] !== 3'(word.client[l])) begin
        report($sformatf("d_client lane %0d slot %0d is %0d, expected %0d", l, word.slot[l], d_client[3*l +: 3],
                         word.client[l]));
      end
      if (l < word.lanes && (d_data[68*l +: 68] !== word.data[l] || d_par[l] !== word.par[l] ||
                             d_stamp[5*l +: 5] !== word.stamp[l])) begin
        report($sformatf("d_data, d_par or d_stamp of lane %0d", l));
      end
    end
    if (word.lanes > 0 && d_rot !== 3'(word.rot)) begin
      report($sformatf("d_rot %0d, expected %0d (first slot %0d)", d_rot, word.rot, word.slot[0]));
    end
    if (cal_in_use !== word.in_use) begin
      report($sformatf("cal_in_use %0b, expected %0b", cal_in_use, word.in_use));
    end
  endtask

  task automatic check_xbar(input Word word);
    bit used [LANES];
    for (int b = 0; b < LANES; b++) begin
      used[b] = 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      bit kept;
      int bank;
      kept = l < word.lanes && word.keep[l];
      bank = (word.rot + l) % 8;
      if (x_lane_valid[l] !== kept) begin
        report($sformatf("x_lane_valid[%0d] %0b, expected %0b", l, x_lane_valid[l], kept));
      end
      if (l >= word.lanes) begin
        continue;
      end
      if (kept) begin
        if (x_lane_bank[3*l +: 3] !== 3'(bank) || x_lane_client[3*l +: 3] !== 3'(word.client[l])) begin
          report($sformatf("lane %0d pushes bank %0d client %0d, expected %0d %0d", l, x_lane_bank[3*l +: 3],
                           x_lane_client[3*l +: 3], bank, word.client[l]));
        end
        if (used[x_lane_bank[3*l +: 3]]) begin
          report($sformatf("two lanes of one word in bank %0d", x_lane_bank[3*l +: 3]));
        end
        used[x_lane_bank[3*l +: 3]] = 1'b1;
        blocks_kept++;
        client_blocks[word.client[l]]++;
      end
      if (x_valid[bank] !== kept) begin
        report($sformatf("x_valid[%0d] %0b, expected %0b", bank, x_valid[bank], kept));
      end else if (kept) begin
        if (x_data[68*bank +: 68] !== word.data[l] || x_client[3*bank +: 3] !== 3'(word.client[l]) ||
            x_par[bank] !== word.par[l] || x_stamp[5*bank +: 5] !== word.stamp[l]) begin
          report($sformatf("bank %0d does not hold lane %0d (slot %0d)", bank, l, word.slot[l]));
        end
      end
      blocks_checked++;
    end
    for (int b = 0; b < LANES; b++) begin
      bit expected;
      expected = 1'b0;
      for (int l = 0; l < word.lanes; l++) begin
        if ((word.rot + l) % 8 == b && word.keep[l]) begin
          expected = 1'b1;
        end
      end
      if (!expected && x_valid[b] !== 1'b0) begin
        report($sformatf("x_valid[%0d] set for no lane", b));
      end
    end
    if (word.lanes == LANES) begin
      full_words++;
    end
    words_checked++;
  endtask

  task automatic check_cycle(input int t);
    int h;
    if (phase !== 2'(t % 4)) begin
      report($sformatf("phase %0d in core cycle %0d", phase, t));
    end
    if (t % 4 == 0 && gcal_ready && !ready_before) begin
      check_calendars();
      ready_rises++;
    end else if (t % 4 == 0 && t - last_config_cycle > SETTLE_CYCLES) begin
      check_calendars();
    end
    if (t % 4 == 0) begin
      ready_before = gcal_ready;
    end
    if (t % 2 != 0) begin
      return;
    end
    h = t / 2;
    if (h >= 1) begin
      Word word;
      word = word_at(h - 1);
      model_word(word);
      check_widen(word);
    end
    if (h >= 2) begin
      check_deint(word_at(h - 2));
    end
    if (h >= 3) begin
      check_xbar(word_at(h - 3));
      words.delete(h - 3);
    end
    if (t % 2000 == 0 && t > 0) begin
      $display("deint_tb: core cycle %0d, %0d words and %0d blocks checked, %0d errors", t, words_checked,
               blocks_checked, errors);
    end
    if (stream_done && h - 3 > last_half) begin
      finish_test();
    end
  endtask

  task automatic finish_test();
    $display("deint_tb: %0d words (%0d full), %0d blocks checked, %0d kept, %0d deleted", words_checked, full_words,
             blocks_checked, blocks_kept, blocks_checked - blocks_kept);
    $display("deint_tb: blocks per client %0d %0d %0d %0d %0d %0d %0d %0d", client_blocks[0], client_blocks[1],
             client_blocks[2], client_blocks[3], client_blocks[4], client_blocks[5], client_blocks[6],
             client_blocks[7]);
    $display("deint_tb: %0d calendar copies, %0d switches, %0d calendar checks, %0d of them as ready rose",
             calendar_copies, calendar_switches, calendar_checks, ready_rises);
    $display("deint_tb: %0d CLIENT_NUM rewrites next to a start, %0d and %0d blocks that the order of a pair decides with instance 0 and 1 lower",
             rewrites, pair_order_blocks[0], pair_order_blocks[1]);
    if (blocks_checked != blocks_sent) begin
      report($sformatf("%0d blocks sent but %0d checked", blocks_sent, blocks_checked));
    end
    if (calendar_switches == 0 || ready_rises < 3 || !calendar_checked_with[0] || !calendar_checked_with[1] ||
        rewrites == 0 || pair_order_blocks[0] == 0 || pair_order_blocks[1] == 0) begin
      report("the run missed a calendar switch, an instance order or a rewrite next to a start");
    end
    if (errors == 0) begin
      $display("deint_tb: PASS");
      $finish;
    end else begin
      $display("deint_tb: FAIL, %0d errors", errors);
      $fatal(1, "deint_tb failed");
    end
  endtask

  // Check, then drive, at every falling core edge, so that no input changes at an edge where the units sample it
  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("deint_tb: seed %0d", seed);
    end
    if (seed == 0) begin
      seed = 1;
    end
  end

  // Flag every table input change until the quarter-rate edge after it, as the register file and the
  // overhead units do
  logic [127:0] flagged_numbers = '0;
  logic [319:0] flagged_calendars [4] = '{default: '0};

  task automatic flag_changes();
    if (client_num != flagged_numbers) begin
      client_num_written = 1'b1;
    end
    if (cal_a0 != flagged_calendars[0] || cal_b0 != flagged_calendars[1]) begin
      cal_changed0 = 1'b1;
    end
    if (cal_a1 != flagged_calendars[2] || cal_b1 != flagged_calendars[3]) begin
      cal_changed1 = 1'b1;
    end
    flagged_numbers = client_num;
    flagged_calendars = '{cal_a0, cal_b0, cal_a1, cal_b1};
  endtask

  always @(negedge clk_core) begin
    if (core_edge >= RELEASE_EDGE) begin
      check_cycle(core_edge - RELEASE_EDGE);
      if ((core_edge - RELEASE_EDGE) % 4 == 0) begin
        client_num_written = 1'b0;
        cal_changed0 = 1'b0;
        cal_changed1 = 1'b0;
        setup_step(core_edge - RELEASE_EDGE);
      end
      drive_cycle(core_edge - RELEASE_EDGE);
      flag_changes();
    end
  end

  initial begin
    #2_000_000_000;
    $display("deint_tb: FAIL, timeout");
    $fatal(1, "deint_tb timed out");
  end

endmodule
