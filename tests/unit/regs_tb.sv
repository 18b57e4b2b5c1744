// Register port unit testbench

`timescale 1ns / 1ps

module regs_tb;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_mgmt = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_mgmt_n = 1'b1;
  logic clk_core_i;
  logic clk_half_i;
  logic clk_qtr_i;
  logic clk_mgmt_i;
  logic rst_core;
  logic rst_half;
  logic rst_qtr;
  logic rst_mgmt;
  logic rst_core_mgmt;
  logic [1:0] phase;
  logic [4:0] cycle;

  always #0.47 clk_core = ~clk_core;
  always #10 clk_scan = ~clk_scan;

  initial begin
    #0.3;
    forever #2.5 clk_mgmt = ~clk_mgmt;
  end

  fxdm_clkgen u_clkgen (
    .clk_core      (clk_core),
    .clk_mgmt      (clk_mgmt),
    .clk_scan      (clk_scan),
    .rst_core_n    (rst_core_n),
    .rst_mgmt_n    (rst_mgmt_n),
    .scan_mode     (1'b0),
    .clk_core_i    (clk_core_i),
    .clk_half_i    (clk_half_i),
    .clk_qtr_i     (clk_qtr_i),
    .clk_mgmt_i    (clk_mgmt_i),
    .rst_core      (rst_core),
    .rst_half      (rst_half),
    .rst_qtr       (rst_qtr),
    .rst_mgmt      (rst_mgmt),
    .rst_core_mgmt (rst_core_mgmt),
    .phase         (phase),
    .cycle         (cycle)
  );

  // Register port and status
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = 16'd0;
  logic [31:0]  reg_wdata = 32'd0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic [9:0]   cal_reps;
  logic [127:0] client_num;
  logic         clear;
  logic [1:0]   block_lock = 2'd0;
  logic [1:0]   oh_lock = 2'd0;
  logic [1:0]   mf_lock = 2'd0;
  logic [1:0]   cal_valid = 2'd0;
  logic         aligned = 1'b0;
  logic         swap = 1'b0;
  logic         group_mismatch = 1'b0;
  logic         inst_mismatch = 1'b0;
  logic         cal_in_use = 1'b0;
  logic         gcal_ready = 1'b0;
  logic         gcal_lower = 1'b0;
  logic [19:0]  group_num0 = 20'd0;
  logic [19:0]  group_num1 = 20'd0;
  logic [7:0]   inst_num0 = 8'd0;
  logic [7:0]   inst_num1 = 8'd0;
  logic [15:0]  crc_err0 = 16'd0;
  logic [15:0]  crc_err1 = 16'd0;
  logic [15:0]  parity_count = 16'd0;
  logic [4:0]   lat_max = 5'd0;
  logic [4:0]   lat_min = 5'd31;
  logic         lat_seen = 1'b0;
  logic [15:0]  realign_count = 16'd0;
  logic [15:0]  frame_count0 = 16'd0;
  logic [15:0]  frame_count1 = 16'd0;
  logic [127:0] overflow_count = 128'd0;
  logic [71:0]  high_water = 72'd0;
  logic [39:0]  gcal_a_valid = 40'd0;
  logic [119:0] gcal_a_client = 120'd0;
  logic [39:0]  gcal_b_valid = 40'd0;
  logic [119:0] gcal_b_client = 120'd0;

  fxdm_regs dut (
    .test_enable    (1'b0),
    .clk_mgmt       (clk_mgmt_i),
    .clk_qtr        (clk_qtr_i),
    .rst_mgmt       (rst_mgmt),
    .rst_qtr        (rst_qtr),
    .rst_core_mgmt  (rst_core_mgmt),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq),
    .cal_reps       (cal_reps),
    .client_num     (client_num),
    .clear          (clear),
    .block_lock     (block_lock),
    .oh_lock        (oh_lock),
    .mf_lock        (mf_lock),
    .cal_valid      (cal_valid),
    .aligned        (aligned),
    .swap           (swap),
    .group_mismatch (group_mismatch),
    .inst_mismatch  (inst_mismatch),
    .cal_in_use     (cal_in_use),
    .gcal_ready     (gcal_ready),
    .gcal_lower     (gcal_lower),
    .group_num0     (group_num0),
    .group_num1     (group_num1),
    .inst_num0      (inst_num0),
    .inst_num1      (inst_num1),
    .crc_err0       (crc_err0),
    .crc_err1       (crc_err1),
    .parity_count   (parity_count),
    .lat_max        (lat_max),
    .lat_min        (lat_min),
    .lat_seen       (lat_seen),
    .realign_count  (realign_count),
    .frame_count0   (frame_count0),
    .frame_count1   (frame_count1),
    .overflow_count (overflow_count),
    .high_water     (high_water),
    .gcal_a_valid   (gcal_a_valid),
    .gcal_a_client  (gcal_a_client),
    .gcal_b_valid   (gcal_b_valid),
    .gcal_b_client  (gcal_b_client)
  );

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CAL_REPS = 16'h0004;
  localparam logic [15:0] CONTROL = 16'h0008;
  localparam logic [15:0] CLIENT_NUM = 16'h0010;
  localparam logic [15:0] STATUS = 16'h0040;
  localparam logic [15:0] IRQ_STATUS = 16'h0050;
  localparam logic [15:0] IRQ_ENABLE = 16'h0054;
  localparam logic [15:0] OVERFLOW = 16'h0080;
  localparam logic [15:0] HIGH_WATER = 16'h00A0;

  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s: read %08h, expected %08h", what, seen, wanted));
    end
  endtask

  // Expected contents of the writable registers
  logic [9:0]  model_cal_reps = 10'd1023;
  logic [15:0] model_client [8] = '{default: 16'd0};
  logic [5:0]  model_irq_enable = 6'd0;

  task automatic model_reset();
    model_cal_reps = 10'd1023;
    model_client = '{default: 16'd0};
    model_irq_enable = 6'd0;
  endtask

  // Expected read data of an address, from the model and the status inputs. The group calendar tables hold
  // entry m of instance i at 2m + i, so group slot s is read from entry s ^ gcal_lower.
  function automatic logic [31:0] expected(input logic [15:0] addr);
    logic [13:0] word;
    int          entry;
    word = addr[15:2];
    entry = int'(word[5:0]) ^ int'(gcal_lower);
    if (word >= 14'h04 && word < 14'h0C) begin
      return {16'd0, model_client[word - 14'h04]};
    end
    if (word >= 14'h20 && word < 14'h28) begin
      return {16'd0, overflow_count[16*(word - 14'h20) +: 16]};
    end
    if (word >= 14'h28 && word < 14'h30) begin
      return {23'd0, high_water[9*(word - 14'h28) +: 9]};
    end
    if (word >= 14'h40 && word < 14'h68) begin
      return {28'd0, gcal_a_valid[entry], gcal_a_client[3*entry +: 3]};
    end
    if (word >= 14'h80 && word < 14'hA8) begin
      return {28'd0, gcal_b_valid[entry], gcal_b_client[3*entry +: 3]};
    end
    case (word)
      14'h00: return 32'h4658444D;
      14'h01: return {22'd0, model_cal_reps};
      14'h10: return {18'd0, gcal_ready, cal_in_use, inst_mismatch, group_mismatch, swap, aligned,
                      cal_valid, mf_lock, oh_lock, block_lock};
      14'h11: return {12'd0, group_num0};
      14'h12: return {12'd0, group_num1};
      14'h13: return {16'd0, inst_num1, inst_num0};
      14'h15: return {26'd0, model_irq_enable};
      14'h18: return {16'd0, crc_err0};
      14'h19: return {16'd0, crc_err1};
      14'h1A: return {16'd0, parity_count};
      14'h1B: return {15'd0, lat_seen, 3'd0, lat_min, 3'd0, lat_max};
      14'h1C: return {16'd0, realign_count};
      14'h1D: return {16'd0, frame_count0};
      14'h1E: return {16'd0, frame_count1};
      default: return 32'd0;
    endcase
  endfunction

  // Count acknowledges, accesses and clear pulses
  int  ack_rises = 0;
  int  accesses = 0;
  int  clears = 0;
  bit  ack_was = 1'b0;
  real ack_rise_time = 0.0;

  // Count the clk_mgmt edges that have seen the core reset. An acknowledge can
  // still rise at the first two, for an access made before the reset.
  int  core_reset_edges = 0;
  bit  req_at_edge = 1'b0;
  bit  ack_at_edge = 1'b0;
  bit  mgmt_reset_at_edge = 1'b0;

  always @(posedge clk_mgmt) begin
    core_reset_edges = rst_core_mgmt ? core_reset_edges + 1 : 0;
    req_at_edge = reg_req;
    ack_at_edge = reg_ack;
    mgmt_reset_at_edge = rst_mgmt;
    #0.1;
    if (reg_ack && !ack_was) begin
      ack_rises++;
      ack_rise_time = $realtime;
      if (!reg_req) begin
        fail("reg_ack rose without reg_req");
      end
      if (core_reset_edges > 2) begin
        fail($sformatf("reg_ack rose at the clk_mgmt edge %0d of a core reset", core_reset_edges));
      end
    end
    if (ack_at_edge && req_at_edge && !mgmt_reset_at_edge && !reg_ack) begin
      fail("reg_ack fell while reg_req was high");
    end
    ack_was = reg_ack;
  end

  // Note the first access edge after first_access_mark accesses
  int  first_access_mark = 0;
  real first_access_time = 0.0;

  always @(negedge clk_qtr_i) begin
    if (!rst_qtr && dut.access) begin
      accesses++;
      if (accesses == first_access_mark + 1) begin
        first_access_time = $realtime + 1.88;
      end
    end
  end

  // Check that the handshake decisions change only at clk_mgmt edges, since
  // they are made from clk_mgmt registers alone, and the accept decision also
  // from reg_req. A decision that changes between edges can be split between
  // the registers that take it at the next edge.
  real mgmt_edge_time = 0.0;
  real req_changes [$];
  real decision_changes [$];
  string decision_names [$];

  always @(reg_req) begin
    req_changes.push_back($realtime);
  end

  always @(dut.accept) begin
    decision_changes.push_back($realtime);
    decision_names.push_back("accept");
  end

  always @(dut.finish) begin
    decision_changes.push_back($realtime);
    decision_names.push_back("finish");
  end

  always @(dut.reissue) begin
    decision_changes.push_back($realtime);
    decision_names.push_back("reissue");
  end

  always @(posedge clk_mgmt_i) begin
    bit with_request;
    for (int k = 0; k < decision_changes.size(); k++) begin
      with_request = 1'b0;
      foreach (req_changes[r]) begin
        with_request |= decision_names[k] == "accept" && req_changes[r] == decision_changes[k];
      end
      if (decision_changes[k] > mgmt_edge_time && decision_changes[k] < $realtime && !with_request) begin
        fail($sformatf("%s changed at %0.3f ns, between clk_mgmt edges", decision_names[k], decision_changes[k]));
      end
    end
    decision_changes.delete();
    decision_names.delete();
    req_changes.delete();
    mgmt_edge_time = $realtime;
  end

  // Count core edges, and note the clear in each core cycle
  int core_edges = 0;
  bit clear_in_cycle = 1'b0;

  always @(negedge clk_core_i) begin
    core_edges++;
    clear_in_cycle = clear;
  end

  // Keep the marks as the client buffer does while emulate_marks is set. At
  // every core edge that starts a half-rate cycle each mark takes the larger
  // of itself, or 0 in a clear, and the count held until that edge, and a
  // new count is taken. Each count runs up or down by up to eight blocks an
  // edge and turns at random, so that it often falls below its largest value.
  localparam int COUNT_HISTORY = 16;

  bit emulate_marks = 1'b0;
  int mark_count [8] = '{default: 0};
  bit mark_falling [8] = '{default: 1'b0};
  int taken_edge [COUNT_HISTORY] = '{default: -1};
  int taken_count [8][COUNT_HISTORY];

  always @(posedge clk_core_i) begin
    int base;
    #0.1;
    if (rst_core) begin
      mark_count = '{default: 0};
    end else if (emulate_marks && !phase[0]) begin
      for (int c = 0; c < 8; c++) begin
        base = clear_in_cycle ? 0 : int'(high_water[9*c +: 9]);
        high_water[9*c +: 9] = 9'(mark_count[c] > base ? mark_count[c] : base);
        if ($urandom_range(0, 31) == 0) mark_falling[c] = !mark_falling[c];
        mark_count[c] += mark_falling[c] ? -int'($urandom_range(0, 8)) : int'($urandom_range(0, 8));
        if (mark_count[c] <= 0) begin
          mark_count[c] = 0;
          mark_falling[c] = 1'b0;
        end
        if (mark_count[c] >= 256) begin
          mark_count[c] = 256;
          mark_falling[c] = 1'b1;
        end
        taken_count[c][core_edges % COUNT_HISTORY] = mark_count[c];
      end
      taken_edge[core_edges % COUNT_HISTORY] = core_edges;
    end
  end

  // Expected marks from the interface description: a read at access edge R
  // returns the largest count taken after the last clear's access edge and no
  // later than R - 4. Only the clears that the test asks for count.
  int model_marks [8] = '{default: 0};
  bit model_known = 1'b1;
  int folded_edge = 0;
  int model_clear_edge = 0;
  int clears_asked = 0;
  int marks_expected [8];
  bit marks_expected_known;

  task automatic fold_marks(input int last);
    for (int e = folded_edge + 1; e <= last; e++) begin
      if (taken_edge[e % COUNT_HISTORY] == e && e > model_clear_edge) begin
        for (int c = 0; c < 8; c++) begin
          if (taken_count[c][e % COUNT_HISTORY] > model_marks[c]) model_marks[c] = taken_count[c][e % COUNT_HISTORY];
        end
        model_known = 1'b1;
      end
    end
    if (last > folded_edge) folded_edge = last;
  endtask

  // Note the OTN_FRAMES0 input at the quarter-rate edge that takes each access
  bit          access_seen = 1'b0;
  logic [15:0] frames_at_access;

  always @(negedge clk_qtr_i) begin
    access_seen = !rst_qtr && dut.access;
  end

  logic [71:0] marks_at_access;
  int          access_edge;

  always @(posedge clk_qtr_i) begin
    if (rst_qtr) begin
      model_marks = '{default: 0};
      model_known = 1'b1;
      model_clear_edge = core_edges;
      folded_edge = core_edges;
    end
    fold_marks(core_edges - 4);
    if (access_seen) begin
      frames_at_access = frame_count0;
      marks_at_access = high_water;
      access_edge = core_edges;
      marks_expected = model_marks;
      marks_expected_known = model_known;
      if (dut.hold_write && dut.hold_addr == CONTROL[15:2] && dut.hold_wdata[0] && clears_asked > 0) begin
        clears_asked--;
        model_marks = '{default: 0};
        model_known = 1'b0;
        model_clear_edge = core_edges;
      end
    end
  end

  always @(posedge clk_qtr_i) begin
    #0.1;
    if (clear) begin
      clears++;
    end
  end

  // Master process. A caller sets the bus_* request and waits for bus_done. abort drops the
  // request, as a master does in its own reset, hold_request keeps it up after the
  // acknowledge, and start_now raises it at once instead of after the next edge.
  bit          abort = 1'b0;
  bit          hold_request = 1'b0;
  bit          start_now = 1'b0;
  bit          bus_go = 1'b0;
  bit          bus_done = 1'b0;
  bit          bus_write;
  bit          bus_check;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;
  bit          bus_acked;

  initial begin
    int waited;
    forever begin
      wait (bus_go);
      bus_go = 1'b0;
      bus_acked = 1'b0;
      bus_rdata = 32'd0;
      if (!start_now) begin
        @(posedge clk_mgmt);
        #1;
      end
      reg_req = 1'b1;
      reg_write = bus_write;
      reg_addr = bus_addr;
      reg_wdata = bus_wdata;
      waited = 0;
      while (!bus_acked && !abort) begin
        @(posedge clk_mgmt);
        #0.1;
        if (reg_ack) begin
          bus_acked = 1'b1;
          bus_rdata = reg_rdata;
        end else if (++waited > 400) begin
          fail($sformatf("no acknowledge for address %04h", bus_addr));
          abort = 1'b1;
        end
      end
      if (bus_acked && bus_check) begin
        expect_equal($sformatf("address %04h", bus_addr), bus_rdata, expected(bus_addr));
      end
      while (hold_request && !abort) begin
        @(posedge clk_mgmt);
      end
      #0.9;
      reg_req = 1'b0;
      reg_write = 1'($urandom);
      reg_addr = 16'($urandom);
      reg_wdata = $urandom;
      while (reg_ack && !abort) begin
        @(posedge clk_mgmt);
        #0.1;
      end
      bus_done = 1'b1;
    end
  end

  task automatic transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input bit check);
    bus_write = write;
    bus_addr = addr;
    bus_wdata = wdata;
    bus_check = check;
    bus_done = 1'b0;
    bus_go = 1'b1;
    wait (bus_done);
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] wdata);
    transfer(1'b1, addr, wdata, 1'b0);
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] rdata);
    transfer(1'b0, addr, 32'd0, 1'b0);
    rdata = bus_rdata;
  endtask

  task automatic read_check(input logic [15:0] addr);
    transfer(1'b0, addr, 32'd0, 1'b1);
  endtask

  // Check every writable register against the model, in a process of its own that
  // check_config starts and waits for
  bit config_go = 1'b0;
  bit config_done = 1'b0;

  initial begin
    forever begin
      wait (config_go);
      config_go = 1'b0;
      read_check(CAL_REPS);
      for (int i = 0; i < 8; i++) begin
        read_check(CLIENT_NUM + 16'(4 * i));
      end
      read_check(IRQ_ENABLE);
      checks++;
      if (cal_reps !== model_cal_reps) begin
        fail("cal_reps output differs from the register");
      end
      for (int i = 0; i < 8; i++) begin
        checks++;
        if (client_num[16*i +: 16] !== model_client[i]) begin
          fail($sformatf("client_num output %0d differs from the register", i));
        end
      end
      config_done = 1'b1;
    end
  end

  task automatic check_config();
    config_done = 1'b0;
    config_go = 1'b1;
    wait (config_done);
  endtask

  // Fill the writable registers with distinct values
  task automatic fill_config();
    model_cal_reps = 10'($urandom);
    write_reg(CAL_REPS, {22'($urandom), model_cal_reps});
    for (int i = 0; i < 8; i++) begin
      model_client[i] = 16'($urandom);
      write_reg(CLIENT_NUM + 16'(4 * i), {16'($urandom), model_client[i]});
    end
  endtask

  // Drop the status while the core is in reset, as the units behind it do
  always @(posedge rst_core) begin
    {block_lock, oh_lock, mf_lock, cal_valid} = 8'd0;
    {aligned, swap, group_mismatch, inst_mismatch, cal_in_use, gcal_ready} = 6'd0;
    gcal_lower = 1'b0;
    group_num0 = 20'd0;
    group_num1 = 20'd0;
    inst_num0 = 8'd0;
    inst_num1 = 8'd0;
    crc_err0 = 16'd0;
    crc_err1 = 16'd0;
    parity_count = 16'd0;
    {lat_seen, lat_min, lat_max} = {1'b0, 5'd31, 5'd0};
    realign_count = 16'd0;
    frame_count0 = 16'd0;
    frame_count1 = 16'd0;
    overflow_count = 128'd0;
    high_water = 72'd0;
    {gcal_a_valid, gcal_b_valid} = 80'd0;
    {gcal_a_client, gcal_b_client} = 240'd0;
  end

  // Change core-domain status just after a core edge, as a register would
  task automatic core_step();
    @(posedge clk_core_i);
    #0.1;
  endtask

  task automatic wait_qtr(input int count);
    repeat (count) @(posedge clk_qtr_i);
    #0.1;
  endtask

  // Drive a core reset of the given length in core cycles
  task automatic core_reset(input int length);
    rst_core_n = 1'b0;
    #(length * 0.94);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    while (rst_core_mgmt || rst_core) begin
      @(posedge clk_mgmt);
    end
  endtask

  // Check that the last event set one IRQ_STATUS bit, or none for a negative index,
  // and clear it again
  task automatic irq_check(input string what, input int bit_index);
    logic [31:0] rdata;
    logic [31:0] wanted;
    wanted = bit_index < 0 ? 32'd0 : 32'd1 << bit_index;
    wait_qtr(3);
    read_reg(IRQ_STATUS, rdata);
    expect_equal(what, rdata, wanted);
    repeat (4) @(posedge clk_mgmt);
    checks++;
    if (reg_irq != (bit_index >= 0)) begin
      fail({what, ": reg_irq wrong"});
    end
    write_reg(IRQ_STATUS, wanted);
    wait_qtr(2);
    repeat (4) @(posedge clk_mgmt);
    read_reg(IRQ_STATUS, rdata);
    expect_equal({what, " cleared"}, rdata, 32'd0);
    checks++;
    if (reg_irq) begin
      fail({what, ": reg_irq still high after the clear"});
    end
  endtask

  // Interrupt events in test order, with the IRQ_STATUS bit that each sets
  string event_names [19] = '{
    "idle",
    "block lock lost",
    "frame lock lost",
    "multiframe lock lost",
    "block lock gained",
    "locks gained",
    "second block lock lost",
    "CRC error on port 1",
    "CRC error on port 0",
    "parity error",
    "overflow",
    "overflow",
    "overflow",
    "group mismatch",
    "mismatch gone",
    "instance mismatch",
    "realignment",
    "counters cleared",
    "lock regained"
  };
  int event_bits [19] = '{-1, 0, 0, 0, -1, -1, 0, 1, 1, 2, 3, 3, 3, 4, -1, 4, 5, -1, -1};

  // Phases of the test run in turn, each in its own process
  int step = 0;

  initial begin
    // Power up in reset
    #0.1;
    rst_core_n = 1'b0;
    rst_mgmt_n = 1'b0;
    #(16 * 0.94);
    rst_core_n = 1'b1;
    #40;
    rst_mgmt_n = 1'b1;
    @(negedge rst_mgmt);
    wait_core_ready();
    $display("regs_tb: out of reset at %0.1f ns", $realtime);

    // Reset values
    for (int word = 0; word < 14'hC0; word++) begin
      read_check(16'(4 * word));
    end
    $display("regs_tb: reset values checked");

    // Writable registers
    fill_config();
    check_config();
    model_irq_enable = 6'h2A;
    write_reg(IRQ_ENABLE, 32'hFFFF_FFEA);
    read_check(IRQ_ENABLE);
    write_reg(CLIENT_NUM + 16'd3, 32'h0000_1234);
    model_client[0] = 16'h1234;
    write_reg(16'h1004, 32'd5);
    write_reg(ID, 32'd0);
    write_reg(STATUS, 32'hFFFF_FFFF);
    write_reg(16'h0030, 32'hFFFF_FFFF);
    check_config();
    read_check(ID);
    read_check(CONTROL);
    read_check(16'h0041);
    $display("regs_tb: writes and reads checked");
    step = 1;
  end

  initial begin
    wait (step == 1);

    // Read-only registers with random status, and the tables read with each instance order
    for (int round = 0; round < 4; round++) begin
      core_step();
      {block_lock, oh_lock, mf_lock, cal_valid} = 8'($urandom);
      {aligned, swap, group_mismatch, inst_mismatch, cal_in_use, gcal_ready} = 6'($urandom);
      gcal_lower = 1'(round % 2);
      group_num0 = 20'($urandom);
      group_num1 = 20'($urandom);
      inst_num0 = 8'($urandom);
      inst_num1 = 8'($urandom);
      crc_err0 = 16'($urandom);
      crc_err1 = 16'($urandom);
      parity_count = 16'($urandom);
      {lat_seen, lat_min, lat_max} = 11'($urandom);
      realign_count = 16'($urandom);
      frame_count0 = 16'($urandom);
      frame_count1 = 16'($urandom);
      overflow_count = {$urandom, $urandom, $urandom, $urandom};
      for (int c = 0; c < 8; c++) begin
        high_water[9*c +: 9] = 9'($urandom_range(0, 256));
      end
      gcal_a_valid = {8'($urandom), $urandom};
      gcal_b_valid = {8'($urandom), $urandom};
      gcal_a_client = {24'($urandom), $urandom, $urandom, $urandom};
      gcal_b_client = {24'($urandom), $urandom, $urandom, $urandom};
      wait_qtr(2);
      for (int word = 16'h10; word < 16'h20; word++) begin
        if (word != 16'h14) begin
          read_check(16'(4 * word + round));
        end
      end
      for (int word = 16'h20; word < 16'h30; word++) begin
        read_check(16'(4 * word));
      end
      for (int word = 16'h40; word < 16'hB0; word++) begin
        read_check(16'(4 * word));
      end
      repeat (20) begin
        read_check(16'($urandom));
      end
    end

    // Read a counter that moves in every core cycle. The read returns its
    // value at the access, not at a later edge before reg_ack rises.
    begin
      logic [31:0] rdata;
      bit counting;
      counting = 1'b1;
      fork
        while (counting) begin
          core_step();
          frame_count0 = frame_count0 + 16'd1;
        end
      join_none
      for (int k = 0; k < 4; k++) begin
        read_reg(16'h0074, rdata);
        expect_equal("OTN_FRAMES0 moving during the read", rdata, {16'd0, frames_at_access});
      end
      counting = 1'b0;
      wait_qtr(2);
    end
    write_reg(IRQ_STATUS, 32'h3F);
    $display("regs_tb: read-only registers checked");
    step = 2;
  end

  initial begin
    logic [31:0] rdata;
    int clears_before;
    wait (step == 2);

    // Clear
    clears_before = clears;
    write_reg(CONTROL, 32'h1);
    wait_qtr(2);
    checks++;
    if (clears != clears_before + 1) begin
      fail($sformatf("CONTROL.CLEAR gave %0d quarter cycles of clear", clears - clears_before));
    end
    write_reg(CONTROL, 32'hFFFF_FFFE);
    wait_qtr(2);
    checks++;
    if (clears != clears_before + 1) begin
      fail("a write of 0 to CONTROL.CLEAR cleared");
    end
    read_check(CONTROL);
    $display("regs_tb: clear checked");

    // Interrupts, one event at a time
    core_step();
    {block_lock, oh_lock, mf_lock} = 6'h3F;
    {group_mismatch, inst_mismatch} = 2'b00;
    wait_qtr(3);
    write_reg(IRQ_STATUS, 32'h3F);
    model_irq_enable = 6'h3F;
    write_reg(IRQ_ENABLE, 32'h3F);

    for (int event_index = 0; event_index < 19; event_index++) begin
      core_step();
      case (event_index)
        1: block_lock[1] = 1'b0;
        2: oh_lock[0] = 1'b0;
        3: mf_lock[1] = 1'b0;
        4: block_lock = 2'b11;
        5: {oh_lock, mf_lock} = 4'hF;
        6: block_lock[0] = 1'b0;
        7: crc_err1 = crc_err1 + 16'd1;
        8: crc_err0 = crc_err0 + 16'd1;
        9: parity_count = parity_count + 16'd3;
        10, 11, 12: overflow_count[48*(event_index - 10) +: 16] = overflow_count[48*(event_index - 10) +: 16] + 16'd16;
        13: group_mismatch = 1'b1;
        14: group_mismatch = 1'b0;
        15: inst_mismatch = 1'b1;
        16: realign_count = realign_count + 16'd1;
        17: {crc_err0, crc_err1, parity_count, realign_count, overflow_count} = '0;
        default: block_lock[0] = 1'b1;
      endcase
      irq_check(event_names[event_index], event_bits[event_index]);
    end

    // A masked event sets its bit but not reg_irq
    model_irq_enable = 6'h3B;
    write_reg(IRQ_ENABLE, 32'h3B);
    core_step();
    parity_count = 16'd1;
    wait_qtr(3);
    read_check(IRQ_ENABLE);
    read_reg(IRQ_STATUS, rdata);
    expect_equal("masked parity error", rdata, 32'h4);
    repeat (4) @(posedge clk_mgmt);
    checks++;
    if (reg_irq) begin
      fail("reg_irq high for a masked event");
    end

    // An event in the cycle of the clearing write keeps its bit
    fork
      begin
        for (int k = 0; k < 40; k++) begin
          core_step();
          parity_count = parity_count + 16'd1;
        end
      end
      begin
        repeat (4) @(posedge clk_mgmt);
        write_reg(IRQ_STATUS, 32'h4);
      end
    join
    read_reg(IRQ_STATUS, rdata);
    expect_equal("parity error during its clear", rdata, 32'h4);
    write_reg(IRQ_STATUS, 32'h3F);
    $display("regs_tb: interrupts checked");
    step = 3;
  end

  // Transfers caught by a core reset, by the handshake step that the reset falls in
  string caught_names [4] = '{"before accept", "between accept and access",
                              "between access and acknowledge", "after the acknowledge"};
  int    caught_count [4] = '{default: 0};
  int    caught_repeated [4] = '{default: 0};
  real   edge_offsets [6] = '{-0.005, -0.002, -0.001, 0.001, 0.002, 0.005};

  // Raise a request just after a clk_mgmt edge, so that the next edge accepts
  // it, and start a core reset at the given time from that edge. A write goes
  // to CLIENT_NUM[2]. A read of OTN_FRAMES0 sees one value before the reset and
  // another after it, and holds its request for 12 clk_mgmt cycles after the
  // acknowledge. The transfer must be acknowledged once. Either it finished
  // before the reset, with the data of its last access and no access after the
  // reset, or it is carried out once after the reset and acknowledged then.
  task automatic caught_transfer(input bit reading, input real offset);
    logic [15:0] value;
    logic [15:0] before_reset;
    logic [15:0] after_reset;
    real         accept_time;
    real         reset_time;
    real         release_time;
    int          acks_before;
    int          accesses_before;
    int          accesses_at_release;
    int          repeated;
    int          step_index;
    string       what;

    // Set the register or the status input
    value = 16'($urandom) | 16'h1;
    before_reset = 16'($urandom) | 16'h1;
    after_reset = before_reset ^ 16'h8000;
    if (reading) begin
      core_step();
      frame_count0 = before_reset;
    end else begin
      model_client[2] = before_reset;
      write_reg(CLIENT_NUM + 16'd8, {16'd0, before_reset});
    end

    // Run the transfer and the reset
    @(posedge clk_mgmt);
    #0.001;
    accept_time = $realtime + 4.999;
    reset_time = accept_time + offset;
    release_time = 0.0;
    acks_before = ack_rises;
    accesses_before = accesses;
    accesses_at_release = 0;
    first_access_mark = accesses;
    first_access_time = 0.0;
    start_now = 1'b1;
    hold_request = reading;
    fork
      transfer(!reading, reading ? 16'h0074 : CLIENT_NUM + 16'd8, {16'd0, value}, 1'b0);
      begin
        #(reset_time - $realtime);
        core_reset(16);
        @(negedge rst_qtr);
        release_time = $realtime;
        accesses_at_release = accesses;
        frame_count0 = after_reset;
      end
      begin
        wait (reg_ack || abort);
        repeat (12) @(posedge clk_mgmt);
        hold_request = 1'b0;
      end
    join
    start_now = 1'b0;
    abort = 1'b0;
    wait_core_ready();
    repeat (20) @(posedge clk_mgmt);

    // Find the step that the reset fell in
    if (reset_time < accept_time) begin
      step_index = 0;
    end else if (first_access_time == 0.0 || reset_time < first_access_time) begin
      step_index = 1;
    end else if (ack_rises == acks_before || reset_time < ack_rise_time - 0.1) begin
      step_index = 2;
    end else begin
      step_index = 3;
    end
    repeated = accesses - accesses_at_release;
    caught_count[step_index]++;
    caught_repeated[step_index] += repeated;
    what = $sformatf("%s caught by a core reset %0.3f ns from its accept edge (%s)",
                     reading ? "read" : "write", offset, caught_names[step_index]);

    // Check the acknowledge and the accesses
    checks++;
    if (ack_rises != acks_before + 1) begin
      fail($sformatf("%s: %0d acknowledges", what, ack_rises - acks_before));
    end
    checks++;
    if (repeated > 1) begin
      fail($sformatf("%s: %0d accesses after the reset", what, repeated));
    end
    checks++;
    if (repeated == 1 && ack_rise_time < release_time) begin
      fail($sformatf("%s: acknowledged before the reset ended, and carried out again after it", what));
    end
    checks++;
    if (accesses == accesses_before) begin
      fail($sformatf("%s: acknowledged with no access", what));
    end

    // Check the read data, and the register after a write
    if (reading) begin
      expect_equal({what, ", against the status at its last access"}, bus_rdata, {16'd0, frames_at_access});
      if (repeated == 1) begin
        expect_equal({what, ", against the status after the reset"}, bus_rdata, {16'd0, after_reset});
      end
    end
    model_reset();
    if (!reading && repeated == 1) begin
      model_client[2] = value;
    end
    read_check(CLIENT_NUM + 16'd8);
    read_check(ID);
  endtask

  initial begin
    wait (step == 3);

    // A core reset clears the registers and reg_irq
    core_step();
    group_mismatch = 1'b1;
    model_irq_enable = 6'h3F;
    write_reg(IRQ_ENABLE, 32'h3F);
    wait_qtr(3);
    repeat (4) @(posedge clk_mgmt);
    checks++;
    if (!reg_irq) begin
      fail("reg_irq low before the core reset");
    end
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_mgmt);
    #0.1;
    checks++;
    if (reg_irq) begin
      fail("reg_irq high during the core reset");
    end
    #10;
    rst_core_n = 1'b1;
    core_step();
    group_mismatch = 1'b0;
    wait_core_ready();
    model_reset();
    check_config();
    read_check(IRQ_STATUS);
    $display("regs_tb: core reset values checked");

    // A transfer caught by a core reset at each step of its handshake. The reset
    // falls in 0.25 ns steps from one clk_mgmt cycle before the accept edge to
    // after the acknowledge, and 1, 2 and 5 ps either side of every clk_mgmt edge.
    for (int k = 0; k < 160; k++) begin
      caught_transfer(1'b0, -4.75 + 0.25 * k);
      caught_transfer(1'b1, -4.75 + 0.25 * k);
    end
    foreach (edge_offsets[k]) begin
      for (int edge_index = -1; edge_index < 8; edge_index++) begin
        if (edge_index >= 0 || edge_offsets[k] > 0.0) begin
          caught_transfer(1'b0, 5.0 * edge_index + edge_offsets[k]);
          caught_transfer(1'b1, 5.0 * edge_index + edge_offsets[k]);
        end
      end
    end
    model_reset();
    check_config();
    for (int i = 0; i < 4; i++) begin
      $display("regs_tb: core reset %s: %0d transfers, %0d finished before it, %0d carried out after it",
               caught_names[i], caught_count[i], caught_count[i] - caught_repeated[i], caught_repeated[i]);
    end
    $display("regs_tb: transfers caught by a core reset checked");
    step = 4;
  end

  initial begin
    int acks_before;
    int clears_before;
    wait (step == 4);

    // An acknowledged request held through a core reset keeps reg_ack and is not repeated
    for (int offset = 0; offset < 8; offset++) begin
      int accesses_at_release;
      clears_before = clears;
      acks_before = ack_rises;
      hold_request = 1'b1;
      fork
        transfer(1'b1, CONTROL, 32'h1, 1'b0);
        begin
          @(posedge reg_ack);
          #(offset * 1.9);
          core_reset(16 + offset);
          @(negedge rst_qtr);
          accesses_at_release = accesses;
          repeat (20) begin
            @(posedge clk_mgmt);
            #0.1;
            checks++;
            if (!reg_ack) begin
              fail("reg_ack fell during a held request");
            end
          end
          hold_request = 1'b0;
        end
      join
      repeat (20) @(posedge clk_mgmt);
      checks++;
      if (ack_rises != acks_before + 1 || clears != clears_before + 1 || accesses != accesses_at_release) begin
        fail($sformatf("held request: %0d acknowledges, %0d clears, %0d accesses after the reset",
                       ack_rises - acks_before, clears - clears_before, accesses - accesses_at_release));
      end
    end
    $display("regs_tb: requests held through a core reset checked");

    // A request raised around the end of a core reset is carried out once
    for (int offset = 0; offset < 40; offset++) begin
      logic [15:0] value;
      int accesses_before;
      value = 16'($urandom);
      acks_before = ack_rises;
      fork
        core_reset(16);
        begin
          #(offset * 0.61 + 5.0);
          accesses_before = accesses;
          start_now = 1'b1;
          transfer(1'b1, CLIENT_NUM + 16'd20, {16'd0, value}, 1'b0);
          start_now = 1'b0;
        end
      join
      model_reset();
      model_client[5] = value;
      checks++;
      if (ack_rises != acks_before + 1 || accesses != accesses_before + 1) begin
        fail($sformatf("request at the end of a core reset: %0d acknowledges, %0d accesses",
                       ack_rises - acks_before, accesses - accesses_before));
      end
      check_config();
    end
    $display("regs_tb: requests at the end of a core reset checked");
    step = 5;
  end

  initial begin
    int clears_before;
    int carried_out;
    wait (step == 5);

    // A request in the first management cycle after each reset ends
    core_reset(16);
    @(negedge rst_core_mgmt);
    #1;
    start_now = 1'b1;
    read_check(ID);
    start_now = 1'b0;
    model_reset();
    fill_config();
    rst_mgmt_n = 1'b0;
    #40;
    rst_mgmt_n = 1'b1;
    @(negedge rst_mgmt);
    #1;
    start_now = 1'b1;
    read_check(CLIENT_NUM + 16'd4);
    start_now = 1'b0;
    check_config();
    $display("regs_tb: requests right after each reset checked");

    // A request held high through a management reset is not carried out again
    begin
      int accesses_before;
      int acks_before;
      clears_before = clears;
      acks_before = ack_rises;
      hold_request = 1'b1;
      fork
        transfer(1'b1, CONTROL, 32'h1, 1'b0);
        begin
          @(posedge reg_ack);
          #3;
          accesses_before = accesses;
          rst_mgmt_n = 1'b0;
          #40;
          rst_mgmt_n = 1'b1;
          @(negedge rst_mgmt);
          repeat (30) @(posedge clk_mgmt);
          hold_request = 1'b0;
        end
      join
      checks++;
      if (ack_rises != acks_before + 1 || accesses != accesses_before || clears != clears_before + 1) begin
        fail("a request held through a management reset was carried out again");
      end
    end
    $display("regs_tb: request held through a management reset checked");

    // A management reset in every cycle of a write, at several quarter-rate phases
    carried_out = 0;
    for (int start = 0; start < 14; start++) begin
      for (int shift = 0; shift < 4; shift++) begin
        int target;
        int accesses_before;
        logic [15:0] value;
        target = $urandom_range(7);
        value = ~model_client[target];
        accesses_before = accesses;
        fork
          transfer(1'b1, CLIENT_NUM + 16'(4 * target), {16'd0, value}, 1'b0);
          begin
            @(posedge reg_req);
            repeat (start) @(posedge clk_mgmt);
            #(0.4 + shift * 1.03);
            rst_mgmt_n = 1'b0;
            abort = 1'b1;
            #40;
            rst_mgmt_n = 1'b1;
          end
        join
        abort = 1'b0;
        while (rst_mgmt) @(posedge clk_mgmt);
        checks++;
        if (accesses > accesses_before + 1) begin
          fail("a write cut by a management reset was carried out twice");
        end
        if (accesses == accesses_before + 1) begin
          model_client[target] = value;
          carried_out++;
        end
        check_config();
      end
    end
    $display("regs_tb: management resets during a write checked, %0d of 56 writes carried out", carried_out);
    step = 6;
  end

  // HIGH_WATER reads while the marks move, around a clear and each reset
  task automatic mark_read_check(input string what, input int c);
    logic [31:0] rdata;
    read_reg(HIGH_WATER + 16'(4 * c), rdata);
    expect_equal($sformatf("%s, HIGH_WATER[%0d] against its value at the access edge", what, c), rdata,
                 {23'd0, marks_at_access[9*c +: 9]});
    if (marks_expected_known) begin
      expect_equal($sformatf("%s, HIGH_WATER[%0d] against the counts since the last clear", what, c), rdata,
                   32'(marks_expected[c]));
    end
  endtask

  initial begin
    int clears_before;
    int accesses_before;
    int done_before;
    wait (step == 6);
    emulate_marks = 1'b1;
    repeat (40) @(posedge clk_qtr_i);

    // Reads while the marks move in every half-rate cycle
    for (int k = 0; k < 16; k++) begin
      mark_read_check("moving marks", k % 8);
    end
    $display("regs_tb: HIGH_WATER read while the marks move checked");

    // Clears between reads, while the counts go up and down
    for (int k = 0; k < 12; k++) begin
      clears_asked++;
      write_reg(CONTROL, 32'h1);
      repeat ($urandom_range(0, 3)) @(posedge clk_qtr_i);
      mark_read_check("after a clear", $urandom_range(0, 7));
      mark_read_check("after a clear", $urandom_range(0, 7));
    end
    $display("regs_tb: HIGH_WATER around a clear checked");

    // A clear held through a management reset clears the marks once
    clears_before = clears;
    clears_asked++;
    hold_request = 1'b1;
    fork
      transfer(1'b1, CONTROL, 32'h1, 1'b0);
      begin
        @(posedge reg_ack);
        #3;
        rst_mgmt_n = 1'b0;
        #40;
        rst_mgmt_n = 1'b1;
        @(negedge rst_mgmt);
        repeat (30) @(posedge clk_mgmt);
        hold_request = 1'b0;
      end
    join
    for (int c = 0; c < 8; c++) begin
      mark_read_check("after a management reset during a held clear", c);
    end
    checks++;
    if (clears != clears_before + 1) begin
      fail($sformatf("a clear held through a management reset gave %0d clears", clears - clears_before));
    end

    // A management reset in each management cycle of a HIGH_WATER read
    clears_before = clears;
    for (int start = 0; start < 14; start++) begin
      accesses_before = accesses;
      fork
        transfer(1'b0, HIGH_WATER + 16'(4 * (start % 8)), 32'd0, 1'b0);
        begin
          @(posedge reg_req);
          repeat (start) @(posedge clk_mgmt);
          #(0.4 + (start % 4) * 1.03);
          rst_mgmt_n = 1'b0;
          abort = 1'b1;
          #40;
          rst_mgmt_n = 1'b1;
        end
      join
      abort = 1'b0;
      while (rst_mgmt) @(posedge clk_mgmt);
      checks++;
      if (accesses > accesses_before + 1) begin
        fail("a read cut by a management reset was carried out twice");
      end
      mark_read_check("after a management reset during a read", start % 8);
    end
    checks++;
    if (clears != clears_before) begin
      fail($sformatf("management resets during reads gave %0d clears", clears - clears_before));
    end
    $display("regs_tb: HIGH_WATER across management resets checked");

    // A HIGH_WATER read caught by a core reset at every point returns the
    // marks at its access edge if it finished before the reset, and 0 if it
    // was carried out again after the reset
    emulate_marks = 1'b0;
    done_before = 0;
    for (int offset = 0; offset < 48; offset++) begin
      logic [8:0] value;
      int accesses_at_release;
      bit finished_before;
      core_step();
      value = 9'($urandom_range(1, 256));
      high_water[45 +: 9] = value;
      accesses_at_release = 0;
      fork
        transfer(1'b0, HIGH_WATER + 16'd20, 32'd0, 1'b0);
        begin
          @(posedge reg_req);
          #(offset * 0.98);
          core_reset(16);
          @(negedge rst_qtr);
          accesses_at_release = accesses;
        end
      join
      wait_core_ready();
      repeat (4) @(posedge clk_mgmt);
      finished_before = accesses == accesses_at_release;
      done_before += int'(finished_before);
      expect_equal("HIGH_WATER read caught by a core reset", bus_rdata,
                   finished_before ? {23'd0, marks_at_access[45 +: 9]} : 32'd0);
    end
    model_reset();
    check_config();
    $display("regs_tb: HIGH_WATER reads caught by a core reset checked, %0d of 48 done before it", done_before);
    step = 7;
  end

  // Report
  initial begin
    wait (step == 7);
    $display("regs_tb: %0d checks", checks);
    if (errors == 0) begin
      $display("PASS regs_tb: %0d checks", checks);
    end else begin
      $display("FAIL regs_tb: %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #400000;
    $display("FAIL regs_tb: timed out");
    $finish;
  end

endmodule
