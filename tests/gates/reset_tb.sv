// Four-state reset testbench

`timescale 1ns / 1ps

module reset_tb;

  localparam int CLIENTS = 8;
  localparam int LANES = 4;
  localparam int MAX_WORDS = 40000;
  localparam int ACCESS_TIMEOUT = 400;

  logic         clk_core = 1'b0;
  logic         clk_mgmt = 1'b0;
  logic         clk_scan = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_mgmt_n = 1'b0;
  logic [127:0] ig0_data = '0;
  logic         ig0_valid = 1'b0;
  logic         ig0_fs = 1'b0;
  logic [127:0] ig1_data = '0;
  logic         ig1_valid = 1'b0;
  logic         ig1_fs = 1'b0;
  logic [263:0] eg_data;
  logic [11:0]  eg_client;
  logic [3:0]   eg_valid;
  logic         eg_ready;
  logic [23:0]  eg_credit = {CLIENTS{3'd4}};
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  fxdm dut (
    .clk_core   (clk_core),
    .clk_mgmt   (clk_mgmt),
    .clk_scan   (clk_scan),
    .rst_core_n (rst_core_n),
    .rst_mgmt_n (rst_mgmt_n),
    .ig0_data   (ig0_data),
    .ig0_valid  (ig0_valid),
    .ig0_fs     (ig0_fs),
    .ig1_data   (ig1_data),
    .ig1_valid  (ig1_valid),
    .ig1_fs     (ig1_fs),
    .eg_data    (eg_data),
    .eg_client  (eg_client),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .eg_credit  (eg_credit),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Core clock at 1062.5 MHz, management clock at 200 MHz
  always begin
    #0.470 clk_core = 1'b1;
    #0.471 clk_core = 1'b0;
  end

  always #2.5 clk_mgmt = ~clk_mgmt;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
  endtask

  // Count the edges that each reset pin has been low
  int core_low_edges = 0;
  int mgmt_low_edges = 0;
  int core_low_mgmt_edges = 0;

  always @(posedge clk_core) begin
    core_low_edges <= rst_core_n ? 0 : core_low_edges + 1;
  end

  always @(posedge clk_mgmt) begin
    mgmt_low_edges <= rst_mgmt_n ? 0 : mgmt_low_edges + 1;
    core_low_mgmt_edges <= rst_core_n ? 0 : core_low_mgmt_edges + 1;
  end

  // Check the core outputs in the middle of every core cycle
  bit checking = 1'b0;
  int core_checks = 0;
  int valid_lanes = 0;

  always @(negedge clk_core) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(eg_valid)) begin
        fail($sformatf("eg_valid is %b", eg_valid));
      end
      if ($isunknown(eg_ready)) begin
        fail("eg_ready is unknown");
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (eg_valid[lane] === 1'b1) begin
          valid_lanes++;
          if ($isunknown(eg_client[3 * lane +: 3])) begin
            fail($sformatf("eg_client of valid lane %0d is %b", lane, eg_client[3 * lane +: 3]));
          end
        end
      end
      if (core_low_edges >= 4 && (eg_valid !== 4'b0 || eg_ready !== 1'b0)) begin
        fail("eg_valid or eg_ready is not low in core reset");
      end
    end
  end

  // Check the register port outputs in the middle of every management cycle
  int mgmt_checks = 0;
  int irq_rises = 0;
  logic irq_was = 1'b0;

  always @(negedge clk_mgmt) begin
    if (checking) begin
      mgmt_checks++;
      if ($isunknown(reg_ack)) begin
        fail("reg_ack is unknown");
      end
      if ($isunknown(reg_irq)) begin
        fail("reg_irq is unknown");
      end
      if (core_low_mgmt_edges >= 3 && !reg_req && (reg_ack !== 1'b0 || reg_irq !== 1'b0)) begin
        fail("reg_ack or reg_irq is not low in core reset");
      end
      if (reg_irq === 1'b1 && irq_was !== 1'b1) begin
        irq_rises++;
      end
      irq_was = reg_irq;
    end
  end

  // Do one register access as a four-phase master
  int accesses = 0;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    int waited;
    @(negedge clk_mgmt);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(negedge clk_mgmt);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address 0x%04h", address));
    end
    value = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_TIMEOUT) begin
      @(negedge clk_mgmt);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stays high after address 0x%04h", address));
    end
    accesses++;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, 32'h0, value);
    if (value !== expected) begin
      fail($sformatf("register 0x%04h reads %h, not %h", address, value, expected));
    end
  endtask

  // Replay the ingress words in about 78% of core cycles
  logic [255:0] words [MAX_WORDS];
  int word_count = 0;
  int next_word = 0;
  bit traffic = 1'b0;
  int traffic_cycle = 0;

  always @(posedge clk_core) begin
    bit valid;
    valid = traffic && next_word < word_count && (traffic_cycle * 7) % 9 < 7;
    traffic_cycle <= traffic_cycle + 1;
    ig0_valid <= valid;
    ig1_valid <= valid;
    if (valid) begin
      {ig1_data, ig0_data} <= words[next_word];
      next_word <= next_word + 1;
    end
  end

  // Wait for the core side to leave reset, which eg_ready shows
  task automatic wait_ready();
    int waited = 0;
    while (eg_ready !== 1'b1 && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    if (eg_ready !== 1'b1) begin
      fail("eg_ready does not rise after the core reset");
    end
  endtask

  string words_file;
  int first_block_cycle;

  initial begin
    if (!$value$plusargs("words=%s", words_file)) begin
      $fatal(1, "reset_tb: give +words=FILE");
    end
    $readmemh(words_file, words);
    while (word_count < MAX_WORDS && !$isunknown(words[word_count])) begin
      word_count++;
    end
    $display("reset_tb: %0d ingress words per port", word_count);

    // Power up with both resets low from an unknown state
    repeat (16) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    wait (mgmt_low_edges >= 8);
    #1.3;
    rst_mgmt_n = 1'b1;
    checking = 1'b1;
    $display("reset_tb: power-up reset released at %0.1f ns, checking from here", $realtime);

    // Configure one calendar repetition, eight clients and every interrupt
    wait_ready();
    check_register(16'h0000, 32'h4658_444D);
    write_register(16'h0004, 32'd1);
    for (int client = 0; client < CLIENTS; client++) begin
      write_register(16'h0010 + 16'(4 * client), 32'h0100 + client);
    end
    write_register(16'h0054, 32'h3F);
    check_register(16'h0004, 32'd1);
    $display("reset_tb: %0d register accesses done", accesses);

    // Run traffic until blocks leave, and a little longer
    traffic = 1'b1;
    first_block_cycle = -1;
    for (int cycle = 0; cycle < 20000 && first_block_cycle < 0; cycle++) begin
      @(negedge clk_core);
      if (valid_lanes > 0) begin
        first_block_cycle = cycle;
      end
    end
    if (first_block_cycle < 0) begin
      fail("no block left the egress, so eg_client went unchecked");
    end else begin
      $display("reset_tb: first block left %0d core cycles after the traffic started", first_block_cycle);
    end
    repeat (600) @(negedge clk_core);
    $display("reset_tb: %0d lanes with a block, %0d interrupt rises", valid_lanes, irq_rises);

    // Reset the core side alone in mid-traffic, for its minimum length
    #0.3;
    rst_core_n = 1'b0;
    repeat (16) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    wait_ready();
    repeat (400) @(negedge clk_core);
    check_register(16'h0004, 32'd1023);
    write_register(16'h0004, 32'd5);
    $display("reset_tb: core reset in mid-traffic checked");

    // Reset the management side alone, then read back a register
    @(negedge clk_mgmt);
    #0.7;
    rst_mgmt_n = 1'b0;
    repeat (8) @(posedge clk_mgmt);
    #0.9;
    rst_mgmt_n = 1'b1;
    repeat (4) @(posedge clk_mgmt);
    check_register(16'h0004, 32'd5);
    repeat (100) @(negedge clk_core);
    $display("reset_tb: management reset checked");

    $display("reset_tb: %0d core and %0d management cycles checked, %0d lanes with a block, %0d accesses",
             core_checks, mgmt_checks, valid_lanes, accesses);
    if (errors == 0) begin
      $display("PASS reset_tb: no unknown control output after reset");
    end else begin
      $display("FAIL reset_tb: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #60000;
    $display("FAIL reset_tb: timed out");
    $finish;
  end

endmodule
