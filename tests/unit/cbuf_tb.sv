// Client buffer unit test

`timescale 1ns / 1ps

module cbuf_tb;

  localparam int BANKS = 8;
  localparam int CLIENTS = 8;
  localparam int SLOTS = 40;
  localparam int LATENCY = 14;
  localparam int CREDIT_CAP = 600;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [1:0]   phase;
  logic [4:0]   cycle;
  logic         clear = 1'b0;
  logic         rst_held = 1'b0;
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

  // Source and checker state
  int  calendar [SLOTS];
  int  slot;
  int  round;
  bit  traffic;
  int  corrupt_percent;
  bit  credit_on [CLIENTS];
  bit  credit_flood;
  int  sent [CLIENTS];
  int  received [CLIENTS];
  int  next_seq [CLIENTS];
  int  last_seq [CLIENTS];
  int  first_seq [CLIENTS];
  int  mirror [CLIENTS];
  int  corrupt_sent;
  int  corrupt_received;
  int  errors;
  int  blocks_out;

  task automatic fail(input string message);
    errors++;
    $display("cbuf_tb: ERROR at %0t: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "cbuf_tb: FAIL, too many errors");
    end
  endtask

  function automatic int pick_slots();
    int draw;
    draw = $urandom_range(0, 99);
    if (draw < 5) return 4;
    if (draw < 25) return 5;
    if (draw < 75) return 6;
    if (draw < 95) return 7;
    return 8;
  endfunction

  // Drive one crossbar word per half-rate cycle, changing at phases 0 and 2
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
    logic [67:0]  word;
    int           count;
    int           split;
    int           rotation;
    int           bank;
    int           owner;
    bit           corrupt;

    if (rst) begin
      x_valid       <= '0;
      x_client      <= '0;
      x_data        <= '0;
      x_par         <= '0;
      x_stamp       <= '0;
      x_lane_valid  <= '0;
      x_lane_client <= '0;
      x_lane_bank   <= '0;
    end else if (phase[0]) begin
      valid = '0;
      client = '0;
      data = '0;
      par = '0;
      stamp = '0;
      lane_valid = '0;
      lane_client = '0;
      lane_bank = '0;
      count = traffic ? pick_slots() : 0;
      split = $urandom_range(0, count);
      rotation = (slot + round) % BANKS;
      for (int l = 0; l < count; l++) begin
        owner = calendar[(slot + l) % SLOTS];
        bank = (l + rotation) % BANKS;
        if (owner >= 0) begin
          corrupt = $urandom_range(0, 99) < corrupt_percent;
          block = {32'($urandom()), 4'($urandom()), 24'(next_seq[owner]), corrupt, 3'(owner), 2'b01};
          word = {^block[65:33], (^block[32:0]) ^ corrupt, block};
          next_seq[owner]++;
          sent[owner]++;
          if (corrupt) corrupt_sent++;
          valid[bank] = 1'b1;
          client[3*bank +: 3] = 3'(owner);
          data[68*bank +: 68] = word;
          par[bank] = l >= split;
          stamp[5*bank +: 5] = 5'(int'(cycle) + 3 + int'(l >= split) - LATENCY);
          lane_valid[l] = 1'b1;
          lane_client[3*l +: 3] = 3'(owner);
          lane_bank[3*l +: 3] = 3'(bank);
        end
      end
      if (slot + count >= SLOTS) begin
        round = (round + 1) % BANKS;
      end
      slot = (slot + count) % SLOTS;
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

  // Check the egress lanes and grant credit
  always @(posedge clk) begin
    logic [65:0] block;
    logic [2:0]  lane_client;
    logic [23:0] grant;
    int          owner;
    int          seq;

    // The outputs clear one cycle into the synchronous reset
    if ((rst_held || !rst) && $isunknown({eg_data, eg_client, eg_valid, eg_ready, overflow_count,
                                          parity_count, lat_max, lat_min, lat_seen})) begin
      fail("unknown output");
    end
    if (rst) begin
      if (rst_held && eg_valid != '0) fail("eg_valid high in reset");
    end else begin
      if (!(eg_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
        fail($sformatf("eg_valid %b not packed", eg_valid));
      end
      for (int l = 0; l < 4; l++) begin
        if (eg_valid[l]) begin
          block = eg_data[66*l +: 66];
          lane_client = eg_client[3*l +: 3];
          owner = int'(block[4:2]);
          seq = int'(block[29:6]);
          blocks_out++;
          if (block[1:0] != 2'b01 || 3'(owner) != lane_client) begin
            fail($sformatf("lane %0d carries a block of client %0d as client %0d", l, owner, lane_client));
          end else begin
            if (seq <= last_seq[owner] || seq < first_seq[owner]) begin
              fail($sformatf("client %0d block %0d after %0d", owner, seq, last_seq[owner]));
            end
            last_seq[owner] = seq;
            received[owner]++;
            mirror[owner]--;
            if (mirror[owner] < 0) fail($sformatf("client %0d sent beyond its credit", owner));
            if (block[5]) corrupt_received++;
          end
        end
      end
    end

    // Saturate the mirror as the counter does. The cap keeps it below 1023
    // in normal traffic, where it runs ahead of the counter by the blocks in flight.
    if (eg_ready) begin
      for (int c = 0; c < CLIENTS; c++) begin
        mirror[c] += int'(eg_credit[3*c +: 3]);
        if (mirror[c] > 1023) mirror[c] = 1023;
      end
    end

    grant = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (credit_flood) begin
        grant[3*c +: 3] = 3'd7;
      end else if (credit_on[c] && mirror[c] < CREDIT_CAP) begin
        grant[3*c +: 3] = 3'($urandom_range(0, 7));
      end
    end
    eg_credit <= grant;
    rst_held <= rst;
  end

  // Test steps
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic restart_accounting();
    for (int c = 0; c < CLIENTS; c++) begin
      sent[c] = 0;
      received[c] = 0;
      first_seq[c] = next_seq[c];
      last_seq[c] = next_seq[c] - 1;
    end
    corrupt_sent = 0;
    corrupt_received = 0;
  endtask

  task automatic mixed_calendar(input int unused_percent);
    for (int s = 0; s < SLOTS; s++) begin
      calendar[s] = $urandom_range(0, 99) < unused_percent ? -1 : int'($urandom_range(0, CLIENTS - 1));
    end
  endtask

  task automatic run_traffic(input int count, input int drain);
    traffic = 1'b1;
    wait_cycles(count);
    traffic = 1'b0;
    wait_cycles(drain);
  endtask

  task automatic check_no_loss(input string name);
    int total;
    total = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      total += sent[c];
      if (received[c] != sent[c]) begin
        fail($sformatf("%s: client %0d received %0d of %0d blocks", name, c, received[c], sent[c]));
      end
      if (overflow_count[16*c +: 16] != 0) begin
        fail($sformatf("%s: client %0d overflow %0d", name, c, overflow_count[16*c +: 16]));
      end
    end
    $display("cbuf_tb: %s: %0d blocks sent and received in order", name, total);
  endtask

  task automatic check_latency(input string name);
    if (!lat_seen || lat_min != 5'(LATENCY) || lat_max != 5'(LATENCY)) begin
      fail($sformatf("%s: latency min %0d max %0d seen %0d", name, lat_min, lat_max, lat_seen));
    end else begin
      $display("cbuf_tb: %s: write latency %0d cycles", name, lat_min);
    end
  endtask

  initial begin
    int seed;
    int lost;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("cbuf_tb: seed %0d", seed);

    traffic = 1'b0;
    credit_flood = 1'b0;
    corrupt_percent = 0;
    slot = 0;
    round = 0;
    errors = 0;
    blocks_out = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      credit_on[c] = 1'b1;
      next_seq[c] = 0;
      mirror[c] = 0;
    end
    restart_accounting();
    mixed_calendar(10);

    // Reset
    rst <= 1'b1;
    wait_cycles(20);
    if (eg_ready) fail("eg_ready high in reset");
    rst <= 1'b0;
    wait_cycles(4);
    if (!eg_ready) fail("eg_ready low after reset");

    // Eight clients on a random calendar with ample credit
    $display("cbuf_tb: mixed calendar, ample credit");
    run_traffic(4000, 300);
    check_no_loss("mixed");
    check_latency("mixed");

    // One client on all 40 slots
    $display("cbuf_tb: one client on all slots");
    restart_accounting();
    for (int s = 0; s < SLOTS; s++) calendar[s] = 5;
    run_traffic(3000, 300);
    check_no_loss("single");

    // Withhold one client's credit until its regions fill
    $display("cbuf_tb: client 2 without credit");
    restart_accounting();
    mixed_calendar(0);
    calendar[3] = 2;
    calendar[17] = 2;
    calendar[30] = 2;
    credit_on[2] = 1'b0;
    traffic = 1'b1;
    wait_cycles(2500);
    credit_on[2] = 1'b1;
    wait_cycles(500);
    traffic = 1'b0;
    wait_cycles(600);
    lost = sent[2] - received[2];
    if (lost <= 0 || int'(overflow_count[32 +: 16]) != lost) begin
      fail($sformatf("overflow: client 2 sent %0d received %0d counted %0d", sent[2], received[2], overflow_count[32 +: 16]));
    end else begin
      $display("cbuf_tb: overflow: client 2 sent %0d, received %0d in order, %0d dropped and counted",
               sent[2], received[2], lost);
    end
    for (int c = 0; c < CLIENTS; c++) begin
      if (c != 2 && (received[c] != sent[c] || overflow_count[16*c +: 16] != 0)) begin
        fail($sformatf("overflow: client %0d received %0d of %0d", c, received[c], sent[c]));
      end
    end

    // Credit saturates at 1023 and no block is sent beyond it
    $display("cbuf_tb: credit saturation");
    restart_accounting();
    credit_flood = 1'b1;
    wait_cycles(200);
    credit_flood = 1'b0;
    for (int c = 0; c < CLIENTS; c++) credit_on[c] = 1'b0;
    for (int s = 0; s < SLOTS; s++) calendar[s] = 4;
    run_traffic(700, 100);
    if (received[4] != 1023 || mirror[4] != 0) begin
      fail($sformatf("saturation: client 4 received %0d blocks against 1023 credits", received[4]));
    end else begin
      $display("cbuf_tb: saturation: client 4 received exactly 1023 blocks, %0d sent", sent[4]);
    end
    for (int c = 0; c < CLIENTS; c++) credit_on[c] = 1'b1;
    wait_cycles(300);
    lost = sent[4] - received[4];
    if (lost <= 0 || int'(overflow_count[64 +: 16]) != lost) begin
      fail($sformatf("saturation: client 4 sent %0d received %0d counted %0d", sent[4], received[4], overflow_count[64 +: 16]));
    end else begin
      $display("cbuf_tb: saturation: the queue drained, %0d blocks dropped and counted", lost);
    end

    // Clear the counters
    $display("cbuf_tb: clear");
    clear <= 1'b1;
    wait_cycles(4);
    clear <= 1'b0;
    wait_cycles(2);
    if (overflow_count != '0 || parity_count != '0 || lat_seen || lat_min != 5'd31 || lat_max != 5'd0) begin
      fail("clear left a counter set");
    end

    // Blocks with parity errors are counted and still sent
    $display("cbuf_tb: parity errors");
    restart_accounting();
    mixed_calendar(20);
    corrupt_percent = 3;
    run_traffic(1500, 300);
    corrupt_percent = 0;
    check_no_loss("parity");
    check_latency("parity");
    if (int'(parity_count) != corrupt_sent || corrupt_received != corrupt_sent) begin
      fail($sformatf("parity: %0d corrupted, %0d received, %0d counted", corrupt_sent, corrupt_received, parity_count));
    end else begin
      $display("cbuf_tb: parity: %0d corrupted blocks sent and counted", parity_count);
    end

    // Reset in mid-traffic
    $display("cbuf_tb: reset under traffic");
    traffic = 1'b1;
    wait_cycles(333);
    rst <= 1'b1;
    wait_cycles(2);
    for (int i = 0; i < 14; i++) begin
      if (eg_ready || eg_valid != '0) fail("egress active in reset");
      wait_cycles(1);
    end
    traffic = 1'b0;
    restart_accounting();
    for (int c = 0; c < CLIENTS; c++) mirror[c] = 0;
    rst <= 1'b0;
    wait_cycles(1);
    run_traffic(1500, 300);
    check_no_loss("after reset");
    check_latency("after reset");

    if (errors == 0 && blocks_out > 0) begin
      $display("cbuf_tb: PASS, %0d blocks checked", blocks_out);
      $finish;
    end else begin
      $fatal(1, "cbuf_tb: FAIL, %0d errors", errors);
    end
  end

endmodule
