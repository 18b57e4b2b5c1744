// Register port and register file

module fxdm_regs (
  input  logic         test_enable,
  input  logic         clk_mgmt,
  input  logic         clk_qtr,
  input  logic         rst_mgmt,
  input  logic         rst_qtr,
  input  logic         rst_core_mgmt,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  output logic [9:0]   cal_reps,
  output logic [127:0] client_num,
  output logic         client_num_written,
  output logic         clear,

  input  logic [1:0]   block_lock,
  input  logic [1:0]   oh_lock,
  input  logic [1:0]   mf_lock,
  input  logic [1:0]   cal_valid,
  input  logic         aligned,
  input  logic         swap,
  input  logic         group_mismatch,
  input  logic         inst_mismatch,
  input  logic         cal_in_use,
  input  logic         gcal_ready,
  input  logic         gcal_lower,
  input  logic [19:0]  group_num0,
  input  logic [19:0]  group_num1,
  input  logic [7:0]   inst_num0,
  input  logic [7:0]   inst_num1,
  input  logic [15:0]  crc_err0,
  input  logic [15:0]  crc_err1,
  input  logic [15:0]  parity_count,
  input  logic [4:0]   lat_max,
  input  logic [4:0]   lat_min,
  input  logic         lat_seen,
  input  logic [15:0]  realign_count,
  input  logic [15:0]  frame_count0,
  input  logic [15:0]  frame_count1,
  input  logic [127:0] overflow_count,
  input  logic [71:0]  high_water,
  input  logic [39:0]  gcal_a_valid,
  input  logic [119:0] gcal_a_client,
  input  logic [39:0]  gcal_b_valid,
  input  logic [119:0] gcal_b_client
);

  // Word addresses
  localparam logic [13:0] ADDR_ID            = 14'h0000;
  localparam logic [13:0] ADDR_CAL_REPS      = 14'h0001;
  localparam logic [13:0] ADDR_CONTROL       = 14'h0002;
  localparam logic [13:0] ADDR_CLIENT_NUM    = 14'h0004;
  localparam logic [13:0] ADDR_STATUS        = 14'h0010;
  localparam logic [13:0] ADDR_GROUP_NUM0    = 14'h0011;
  localparam logic [13:0] ADDR_GROUP_NUM1    = 14'h0012;
  localparam logic [13:0] ADDR_INST_NUM      = 14'h0013;
  localparam logic [13:0] ADDR_IRQ_STATUS    = 14'h0014;
  localparam logic [13:0] ADDR_IRQ_ENABLE    = 14'h0015;
  localparam logic [13:0] ADDR_CRC_ERR0      = 14'h0018;
  localparam logic [13:0] ADDR_CRC_ERR1      = 14'h0019;
  localparam logic [13:0] ADDR_PARITY_ERR    = 14'h001A;
  localparam logic [13:0] ADDR_LATENCY       = 14'h001B;
  localparam logic [13:0] ADDR_REALIGN_COUNT = 14'h001C;
  localparam logic [13:0] ADDR_OTN_FRAMES0   = 14'h001D;
  localparam logic [13:0] ADDR_OTN_FRAMES1   = 14'h001E;
  localparam logic [13:0] ADDR_OVERFLOW      = 14'h0020;
  localparam logic [13:0] ADDR_HIGH_WATER    = 14'h0028;
  localparam logic [13:0] ADDR_CAL_A         = 14'h0040;
  localparam logic [13:0] ADDR_CAL_B         = 14'h0080;

  localparam logic [31:0] ID_VALUE = 32'h4658444D;
  localparam logic [9:0]  CAL_REPS_RESET = 10'd1023;

  // Interrupt bits
  localparam int IRQ_LOCK = 0;
  localparam int IRQ_CRC = 1;
  localparam int IRQ_PARITY = 2;
  localparam int IRQ_OVERFLOW = 3;
  localparam int IRQ_MISMATCH = 4;
  localparam int IRQ_REALIGN = 5;

  // Counter changes are found on the low bits alone, because no counter can
  // advance by 32 in one quarter-rate cycle.
  localparam int TRACK = 5;

  // Management side

  logic        req_level;
  logic        pending;
  logic        armed;
  logic        ack_seen;
  logic        irq_seen;
  logic        idle;
  logic        accept;
  logic        finish;
  logic        reissue;
  logic [13:0] hold_addr;
  logic [15:0] hold_wdata;
  logic        hold_write;
  logic        ack_level;
  logic        irq_level;
  logic        core_reset_seen;
  logic [31:0] rdata_qtr;

  // Take the core reset state on clk_mgmt edges. rst_core_mgmt rises with the
  // pin at any time, so only this synchronizer samples it, and every handshake
  // register sees the reset at the same edge.
  fxdm_sync u_core_reset_sync (
    .clk   (clk_mgmt),
    .set_n (1'b1),
    .d     (rst_core_mgmt),
    .q     (core_reset_seen)
  );

  // Return the acknowledge and interrupt levels
  fxdm_sync u_ack_sync (
    .clk   (clk_mgmt),
    .set_n (1'b1),
    .d     (ack_level),
    .q     (ack_seen)
  );

  fxdm_sync u_irq_sync (
    .clk   (clk_mgmt),
    .set_n (1'b1),
    .d     (irq_level),
    .q     (irq_seen)
  );

  // Decide the handshake steps
  assign idle = !req_level && !pending && !ack_seen;
  assign accept = reg_req && !reg_ack && armed && idle && !core_reset_seen && !rst_mgmt;
  assign finish = req_level && ack_seen && !core_reset_seen;
  assign reissue = pending && !req_level && !ack_seen && !core_reset_seen;

  // Run the handshake. A request that the core reset catches is withdrawn and
  // issued again once the core is out of reset, since the reset undoes it. An
  // acknowledge seen before core_reset_seen rises still finishes its request.
  always_ff @(posedge clk_mgmt) begin
    if (rst_mgmt) begin
      req_level <= 1'b0;
      pending <= 1'b0;
      reg_ack <= 1'b0;
      reg_irq <= 1'b0;
    end else begin
      if (accept) begin
        req_level <= 1'b1;
        pending <= 1'b1;
      end else if (core_reset_seen) begin
        req_level <= 1'b0;
      end else if (finish) begin
        req_level <= 1'b0;
        pending <= 1'b0;
      end else if (reissue) begin
        req_level <= 1'b1;
      end

      reg_ack <= reg_req && (reg_ack || finish);
      reg_irq <= irq_seen && !core_reset_seen;
    end
  end

  // Take the read data once the synchronized acknowledge is seen
  logic reg_rdata_load;
  logic reg_rdata_clock;

  assign reg_rdata_load = rst_mgmt || finish;

  fxdm_clock_gate u_reg_rdata_gate (
    .clk         (clk_mgmt),
    .enable      (reg_rdata_load),
    .test_enable (test_enable),
    .clk_gated   (reg_rdata_clock)
  );

  always_ff @(posedge reg_rdata_clock) begin
    if (rst_mgmt) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= rdata_qtr;
    end
  end

  // Arm for a new request once reg_req has been low. A management reset leaves this
  // alone, so that a request held high through it is not carried out again.
  always_ff @(posedge clk_mgmt) begin
    armed <= !reg_req || (armed && !accept);
  end

  // Hold the request for the quarter-rate side. These registers have no reset, so
  // that a management reset cannot change a request that is already passed on.
  logic hold_clock;

  fxdm_clock_gate u_hold_gate (
    .clk         (clk_mgmt),
    .enable      (accept),
    .test_enable (test_enable),
    .clk_gated   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_addr <= reg_addr[15:2];
    hold_wdata <= reg_wdata[15:0];
    hold_write <= reg_write;
  end

  // Quarter-rate side

  logic req_seen;
  logic access;
  logic write;

  fxdm_sync u_req_sync (
    .clk   (clk_qtr),
    .set_n (1'b1),
    .d     (req_level),
    .q     (req_seen)
  );

  // Take no access in reset, so that rdata_qtr keeps the data of an access
  // made before the reset until the management side has taken it
  assign access = req_seen && !ack_level && !rst_qtr;
  assign write = access && hold_write;

  // Acknowledge once per request
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= req_seen;
    end
  end

  // Decode the address
  logic       at_overflow;
  logic       at_high_water;
  logic       at_cal_a;
  logic       at_cal_b;
  logic       at_client;
  logic [2:0] client;
  logic [5:0] slot;
  logic [5:0] entry;

  // Read the group slot from the tables, which hold their entries by instance
  assign slot = hold_addr[5:0];
  assign entry = {slot[5:1], slot[0] ^ gcal_lower};
  assign at_overflow = hold_addr[13:3] == ADDR_OVERFLOW[13:3];
  assign at_high_water = hold_addr[13:3] == ADDR_HIGH_WATER[13:3];
  assign at_client = hold_addr >= ADDR_CLIENT_NUM && hold_addr < ADDR_CLIENT_NUM + 14'd8;
  assign client = 3'(hold_addr - ADDR_CLIENT_NUM);
  assign at_cal_a = hold_addr[13:6] == ADDR_CAL_A[13:6] && slot < 6'd40;
  assign at_cal_b = hold_addr[13:6] == ADDR_CAL_B[13:6] && slot < 6'd40;

  // Select the read data
  logic [31:0] status;
  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic [31:0] read_data;

  assign status = {18'd0, gcal_ready, cal_in_use, inst_mismatch, group_mismatch, swap, aligned,
                   cal_valid, mf_lock, oh_lock, block_lock};

  always_comb begin
    read_data = 32'd0;
    case (hold_addr)
      ADDR_ID:            read_data = ID_VALUE;
      ADDR_CAL_REPS:      read_data = {22'd0, cal_reps};
      ADDR_STATUS:        read_data = status;
      ADDR_GROUP_NUM0:    read_data = {12'd0, group_num0};
      ADDR_GROUP_NUM1:    read_data = {12'd0, group_num1};
      ADDR_INST_NUM:      read_data = {16'd0, inst_num1, inst_num0};
      ADDR_IRQ_STATUS:    read_data = {26'd0, irq_status};
      ADDR_IRQ_ENABLE:    read_data = {26'd0, irq_enable};
      ADDR_CRC_ERR0:      read_data = {16'd0, crc_err0};
      ADDR_CRC_ERR1:      read_data = {16'd0, crc_err1};
      ADDR_PARITY_ERR:    read_data = {16'd0, parity_count};
      ADDR_LATENCY:       read_data = {15'd0, lat_seen, 3'd0, lat_min, 3'd0, lat_max};
      ADDR_REALIGN_COUNT: read_data = {16'd0, realign_count};
      ADDR_OTN_FRAMES0:   read_data = {16'd0, frame_count0};
      ADDR_OTN_FRAMES1:   read_data = {16'd0, frame_count1};
      default: begin
        if (at_client) begin
          read_data = {16'd0, client_num[16*client +: 16]};
        end
        if (at_overflow) begin
          read_data = {16'd0, overflow_count[16*hold_addr[2:0] +: 16]};
        end
        if (at_high_water) begin
          read_data = {23'd0, high_water[9*hold_addr[2:0] +: 9]};
        end
        if (at_cal_a) begin
          read_data = {28'd0, gcal_a_valid[entry], gcal_a_client[3*entry +: 3]};
        end
        if (at_cal_b) begin
          read_data = {28'd0, gcal_b_valid[entry], gcal_b_client[3*entry +: 3]};
        end
      end
    endcase
  end

  // Capture the read data at the access. This register has no reset, because
  // the management side can still take it in the first clk_mgmt cycles of a
  // core reset, for a read whose acknowledge it saw before the reset.
  logic rdata_qtr_clock;

  fxdm_clock_gate u_rdata_qtr_gate (
    .clk         (clk_qtr),
    .enable      (access),
    .test_enable (test_enable),
    .clk_gated   (rdata_qtr_clock)
  );

  always_ff @(posedge rdata_qtr_clock) begin
    rdata_qtr <= hold_write ? 32'd0 : read_data;
  end

  // Write the calendar repetitions
  logic cal_reps_load;
  logic cal_reps_clock;

  assign cal_reps_load = rst_qtr || (write && hold_addr == ADDR_CAL_REPS);

  fxdm_clock_gate u_cal_reps_gate (
    .clk         (clk_qtr),
    .enable      (cal_reps_load),
    .test_enable (test_enable),
    .clk_gated   (cal_reps_clock)
  );

  always_ff @(posedge cal_reps_clock) begin
    if (rst_qtr) begin
      cal_reps <= CAL_REPS_RESET;
    end else begin
      cal_reps <= hold_wdata[9:0];
    end
  end

  // Write each client number at a fixed offset, as for the calendar slots in the overhead lock
  for (genvar c = 0; c < 8; c++) begin : g_client
    logic client_num_load;
    logic client_num_clock;

    assign client_num_load = rst_qtr || (write && at_client && client == 3'(c));

    fxdm_clock_gate u_client_num_gate (
      .clk         (clk_qtr),
      .enable      (client_num_load),
      .test_enable (test_enable),
      .clk_gated   (client_num_clock)
    );

    always_ff @(posedge client_num_clock) begin
      if (rst_qtr) begin
        client_num[16*c +: 16] <= 16'd0;
      end else begin
        client_num[16*c +: 16] <= hold_wdata[15:0];
      end
    end
  end

  // Flag the first cycle of a new client number, so that the group calendar knows when its tables are rebuilt
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      client_num_written <= 1'b0;
    end else begin
      client_num_written <= write && at_client;
    end
  end

  // Write the interrupt enables
  logic irq_enable_load;
  logic irq_enable_clock;

  assign irq_enable_load = rst_qtr || (write && hold_addr == ADDR_IRQ_ENABLE);

  fxdm_clock_gate u_irq_enable_gate (
    .clk         (clk_qtr),
    .enable      (irq_enable_load),
    .test_enable (test_enable),
    .clk_gated   (irq_enable_clock)
  );

  always_ff @(posedge irq_enable_clock) begin
    if (rst_qtr) begin
      irq_enable <= 6'd0;
    end else begin
      irq_enable <= hold_wdata[5:0];
    end
  end

  // Pulse the counter clear
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      clear <= 1'b0;
    end else begin
      clear <= write && hold_addr == ADDR_CONTROL && hold_wdata[0];
    end
  end

  // Keep the last lock and mismatch levels and the low counter bits
  logic [5:0]       lock_last;
  logic [1:0]       mismatch_last;
  logic [TRACK-1:0] crc0_last;
  logic [TRACK-1:0] crc1_last;
  logic [TRACK-1:0] parity_last;
  logic [TRACK-1:0] realign_last;
  logic [TRACK-1:0] overflow_last [8];
  logic [5:0]       locks;
  logic [1:0]       mismatches;

  assign locks = {mf_lock, oh_lock, block_lock};
  assign mismatches = {inst_mismatch, group_mismatch};

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      lock_last <= 6'd0;
      mismatch_last <= 2'd0;
      crc0_last <= '0;
      crc1_last <= '0;
      parity_last <= '0;
      realign_last <= '0;
      for (int c = 0; c < 8; c++) begin
        overflow_last[c] <= '0;
      end
    end else begin
      lock_last <= locks;
      mismatch_last <= mismatches;
      crc0_last <= crc_err0[TRACK-1:0];
      crc1_last <= crc_err1[TRACK-1:0];
      parity_last <= parity_count[TRACK-1:0];
      realign_last <= realign_count[TRACK-1:0];
      for (int c = 0; c < 8; c++) begin
        overflow_last[c] <= overflow_count[16*c +: TRACK];
      end
    end
  end

  // Find a counter that moved, other than to zero by a clear
  function automatic logic counted(input logic [15:0] value, input logic [TRACK-1:0] last);
    return value[TRACK-1:0] != last && value != 16'd0;
  endfunction

  // Derive the interrupt events
  logic [5:0] events;
  logic       overflowed;

  always_comb begin
    overflowed = 1'b0;
    for (int c = 0; c < 8; c++) begin
      overflowed |= counted(overflow_count[16*c +: 16], overflow_last[c]);
    end
  end

  always_comb begin
    events = 6'd0;
    events[IRQ_LOCK] = |(lock_last & ~locks);
    events[IRQ_CRC] = counted(crc_err0, crc0_last) || counted(crc_err1, crc1_last);
    events[IRQ_PARITY] = counted(parity_count, parity_last);
    events[IRQ_OVERFLOW] = overflowed;
    events[IRQ_MISMATCH] = |(~mismatch_last & mismatches);
    events[IRQ_REALIGN] = counted(realign_count, realign_last);
  end

  // Update the interrupt status. An event in the cycle of a clearing write
  // leaves its bit set.
  logic [5:0] irq_cleared;

  assign irq_cleared = write && hold_addr == ADDR_IRQ_STATUS ? hold_wdata[5:0] : 6'd0;

  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      irq_status <= 6'd0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_cleared) | events;
      irq_level <= |(irq_status & irq_enable);
    end
  end

endmodule
