// Client buffer review cases

`timescale 1ns / 1ps

module cbuf_cases_tb;

  localparam int BANKS = 8;
  localparam int CLIENTS = 8;
  localparam int SLOTS = 40;
  localparam int LATENCY = 14;
  localparam int QUEUE = 256;
  localparam int UNLIMITED = 1 << 30;

  // The source delivers 25 blocks per instance in 17 core cycles (3,125 M blocks/s
  // for the group), through a 128-bit gearbox whose words are valid 1650 times in 2176.
  localparam int VALID_NUMERATOR = 1650;
  localparam int VALID_DENOMINATOR = 2176;

  // The rate adapter drains each client at 2% above its share of 50 blocks per
  // 17 core cycles (0.0735 blocks per slot and core cycle), counted in 1/3400.
  localparam int DRAIN_PER_SLOT = 255;
  localparam int DRAIN_UNIT = 3400;
  localparam int ADAPTER_SPACE = 64;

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
  logic [127:0] overflow_count;
  logic [15:0]  parity_count;
  logic [4:0]   lat_max;
  logic [4:0]   lat_min;
  logic         lat_seen;

  fxdm_cbuf #(.BANKS(BANKS)) dut (
    .clk            (clk),
    .rst            (rst),
    .phase          (phase),
    .cycle          (cycle),
    .clear          (1'b0),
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

  // Source, adapter and checker state
  int  calendar [SLOTS];
  int  slot;
  int  round;
  int  slots_sent;
  bit  traffic;
  int  gearbox_bits;
  int  valid_error;
  int  pairs_even;
  int  limit [CLIENTS];
  int  slots_of [CLIENTS];
  bit  adapter_on [CLIENTS];
  bit  stalled [CLIENTS];
  int  occupancy [CLIENTS];
  int  drain [CLIENTS];
  int  mirror [CLIENTS];
  int  sent [CLIENTS];
  int  received [CLIENTS];
  int  last_seq [CLIENTS];
  int  first_lost [CLIENTS];
  int  lost_seen [CLIENTS];
  int  watched;
  int  held [BANKS];
  int  expected_first;
  int  expected_drops;
  int  largest_share;
  int  errors;

  task automatic fail(input string message);
    errors++;
    $display("cbuf_cases_tb: ERROR at %0t: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "cbuf_cases_tb: FAIL, too many errors");
    end
  endtask

  function automatic int overflow_of(input int c);
    return int'(overflow_count[16*c +: 16]);
  endfunction

  function automatic int backlog_of(input int c);
    return sent[c] - received[c] - overflow_of(c);
  endfunction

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

  // Drive one crossbar word per half-rate cycle, changing at phases 0 and 2.
  // Lane l holds slot (slot + l) mod 40 and goes to bank (slot + l + round) mod 8,
  // with the round taken at lane 0.
  always @(posedge clk) begin
    logic [7:0]   valid;
    logic [23:0]  client;
    logic [543:0] data;
    logic [7:0]   par;
    logic [39:0]  stamp;
    logic [7:0]   lane_valid;
    logic [23:0]  lane_client;
    logic [23:0]  lane_bank;
    logic [65:0]  block;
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
        lane_valid = '0;
        lane_client = '0;
        lane_bank = '0;
        count = 2 * (pairs_even + pairs);
        for (int l = 0; l < count; l++) begin
          owner = calendar[(slot + l) % SLOTS];
          bank = (slot + l + round) % BANKS;
          odd_lane = l >= 2 * pairs_even;
          if (owner >= 0 && sent[owner] < limit[owner]) begin
            block = {32'($urandom()), 4'd0, 24'(sent[owner]), 1'b0, 3'(owner), 2'b01};
            // Count the watched client's share of each bank. Nothing is read
            // from it while its credit is withheld.
            if (owner == watched) begin
              if (held[bank] == QUEUE / BANKS) begin
                expected_drops++;
                if (expected_first < 0) expected_first = sent[owner];
              end else begin
                held[bank]++;
                if (held[bank] > largest_share) largest_share = held[bank];
              end
            end
            sent[owner]++;
            valid[bank] = 1'b1;
            client[3*bank +: 3] = 3'(owner);
            data[68*bank +: 68] = {^block[65:33], ^block[32:0], block};
            par[bank] = odd_lane;
            stamp[5*bank +: 5] = 5'(int'(cycle) + 3 + int'(odd_lane) - LATENCY);
            lane_valid[l] = 1'b1;
            lane_client[3*l +: 3] = 3'(owner);
            lane_bank[3*l +: 3] = 3'(bank);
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
        x_lane_valid  <= lane_valid;
        x_lane_client <= lane_client;
        x_lane_bank   <= lane_bank;
      end
    end
  end

  // Check the egress lanes, run the rate adapters and grant their free space
  always @(posedge clk) begin
    logic [65:0] block;
    logic [23:0] grant;
    int          owner;
    int          seq;
    int          space;

    if (!rst && $isunknown({eg_data, eg_client, eg_valid, eg_ready, overflow_count})) begin
      fail("unknown output");
    end
    if (!rst) begin
      for (int l = 0; l < 4; l++) begin
        if (eg_valid[l]) begin
          block = eg_data[66*l +: 66];
          owner = int'(block[4:2]);
          seq = int'(block[29:6]);
          if (block[1:0] != 2'b01 || 3'(owner) != eg_client[3*l +: 3]) begin
            fail($sformatf("lane %0d carries a block of client %0d as client %0d", l, owner, eg_client[3*l +: 3]));
          end else begin
            if (seq <= last_seq[owner]) begin
              fail($sformatf("client %0d block %0d after %0d", owner, seq, last_seq[owner]));
            end else if (seq != last_seq[owner] + 1) begin
              lost_seen[owner] += seq - last_seq[owner] - 1;
              if (first_lost[owner] < 0) first_lost[owner] = last_seq[owner] + 1;
            end
            last_seq[owner] = seq;
            received[owner]++;
            occupancy[owner]++;
            mirror[owner]--;
            if (mirror[owner] < 0) fail($sformatf("client %0d sent beyond its credit", owner));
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
      drain[c] += DRAIN_PER_SLOT * slots_of[c];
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

  // Test steps
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Fill the calendar with one of the case patterns
  task automatic set_calendar(input string pattern);
    for (int s = 0; s < SLOTS; s++) begin
      case (pattern)
        "four-in-eight": calendar[s] = s % 8 < 4 ? 1 : 2 + (s / 8 + s % 8) % 6;
        "even-slots":    calendar[s] = s % 2 == 0 ? 3 : 4 + (s / 2) % 4;
        default:         calendar[s] = s % 8;
      endcase
    end
  endtask

  // Reset the block and the source, so that the round offset starts at 0.
  // The target client gets no credit until the case grants it.
  task automatic restart(input string pattern, input int target);
    traffic = 1'b0;
    rst <= 1'b1;
    wait_cycles(20);
    slot = 0;
    round = 0;
    slots_sent = 0;
    gearbox_bits = $urandom_range(0, 65);
    valid_error = -int'($urandom_range(0, VALID_DENOMINATOR - 1));
    set_calendar(pattern);
    for (int c = 0; c < CLIENTS; c++) begin
      limit[c] = UNLIMITED;
      slots_of[c] = 0;
      adapter_on[c] = c != target;
      stalled[c] = 1'b0;
      occupancy[c] = 0;
      drain[c] = 0;
      mirror[c] = 0;
      sent[c] = 0;
      received[c] = 0;
      last_seq[c] = -1;
      first_lost[c] = -1;
      lost_seen[c] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (calendar[s] >= 0) slots_of[calendar[s]]++;
    end
    watched = target;
    for (int b = 0; b < BANKS; b++) held[b] = 0;
    expected_first = -1;
    expected_drops = 0;
    largest_share = 0;
    rst <= 1'b0;
    wait_cycles(2);
  endtask

  // Stop traffic, wait until every block is out or dropped, and count the
  // blocks missing at the egress, those after the last one received included
  task automatic drain_all(input string name, input int timeout);
    bit busy;
    int missing;
    traffic = 1'b0;
    wait_cycles(40);
    for (int t = 0; t < timeout; t += 10) begin
      busy = 1'b0;
      for (int c = 0; c < CLIENTS; c++) busy |= backlog_of(c) != 0;
      if (!busy) break;
      wait_cycles(10);
    end
    for (int c = 0; c < CLIENTS; c++) begin
      missing = lost_seen[c] + sent[c] - 1 - last_seq[c];
      if (first_lost[c] < 0 && last_seq[c] < sent[c] - 1) first_lost[c] = last_seq[c] + 1;
      if (received[c] + overflow_of(c) != sent[c] || missing != overflow_of(c)) begin
        fail($sformatf("%s: client %0d received %0d of %0d, %0d dropped, %0d missing", name, c,
                       received[c], sent[c], overflow_of(c), missing));
      end
    end
  endtask

  // Fill one client's queue with its credit withheld, then drain it. The
  // result is the index of the first block dropped, or -1.
  task automatic fill_queue(input string pattern, input int target, input int attempt, output int first);
    int dropped;

    restart(pattern, target);
    limit[target] = QUEUE;
    traffic = 1'b1;
    while (sent[target] < QUEUE) wait_cycles(1);
    wait_cycles(60);
    dropped = overflow_of(target);
    $display("cbuf_cases_tb: %s %0d: client %0d holds %0d of %0d blocks, %0d dropped, largest bank share %0d",
             pattern, attempt, target, backlog_of(target), sent[target], dropped, largest_share);

    adapter_on[target] = 1'b1;
    drain_all(pattern, 4000);
    for (int c = 0; c < CLIENTS; c++) begin
      if (c != target && overflow_of(c) != 0) begin
        fail($sformatf("%s: client %0d with credit dropped %0d blocks", pattern, c, overflow_of(c)));
      end
    end
    if (first_lost[target] != expected_first || dropped != expected_drops) begin
      fail($sformatf("%s: first drop at block %0d and %0d dropped, where the bank shares give %0d and %0d",
                     pattern, first_lost[target] + 1, dropped, expected_first + 1, expected_drops));
    end
    first = first_lost[target];
  endtask

  // Fill a queue from several start phases and report the earliest drop
  task automatic full_queue_case(input string pattern, input int target, input int attempts);
    int first;
    int earliest;
    int missed;
    $display("cbuf_cases_tb: R2-1, client %0d on the %s calendar, credit withheld", target, pattern);
    earliest = QUEUE;
    missed = 0;
    for (int a = 1; a <= attempts; a++) begin
      fill_queue(pattern, target, a, first);
      if (first >= 0) begin
        missed++;
        if (first < earliest) earliest = first;
      end
    end
    if (missed == 0) begin
      $display("RESULT R2-1 %s PASS: %0d blocks queued with no drop in %0d fills", pattern, QUEUE, attempts);
    end else begin
      $display("RESULT R2-1 %s MISS: %0d of %0d fills dropped, the earliest at block %0d of %0d",
               pattern, missed, attempts, earliest + 1, QUEUE);
    end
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
    string name;

    name = stalls == 1 ? "stall" : $sformatf("%0d-stalls", stalls);
    $display("cbuf_cases_tb: R2-2, eight clients on slots c, c+8, c+16, c+24 and c+32, %0d one-round stalls",
             stalls);
    restart("interleaved", -1);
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

    // The stall case passes when nothing was dropped. Recovery passes when the largest
    // backlog of the last eighth of the run is back within 8 blocks of that before the stalls.
    if (dropped == 0) begin
      $display("RESULT R2-2 %s PASS: no drop in %0d cycles", name, run_cycles);
    end else begin
      $display("RESULT R2-2 %s MISS: %0d dropped in %0d cycles", name, dropped, run_cycles);
    end
    if (final_largest <= before_stall + 8) begin
      $display("RESULT R2-2 recovery PASS: backlog %0d before, %0d after the stall, %0d at the end",
               before_stall, at_stall, final_largest);
    end else begin
      $display("RESULT R2-2 recovery MISS: backlog %0d before, %0d after the stall, %0d at the end",
               before_stall, at_stall, final_largest);
    end
  endtask

  // Run the cases
  initial begin
    int seed;
    int run_cycles;
    int fills;
    int stalls;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 40000;
    if (!$value$plusargs("fills=%d", fills)) fills = 4;
    if (!$value$plusargs("stalls=%d", stalls)) stalls = 1;
    void'($urandom(seed));
    $display("cbuf_cases_tb: seed %0d", seed);
    errors = 0;
    eg_credit = '0;

    full_queue_case("four-in-eight", 1, fills);
    full_queue_case("even-slots", 3, fills);
    stall_case(run_cycles, stalls);

    if (errors == 0) begin
      $display("cbuf_cases_tb: DONE");
      $finish;
    end else begin
      $fatal(1, "cbuf_cases_tb: FAIL, %0d errors", errors);
    end
  end

endmodule
