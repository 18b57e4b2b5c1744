// Clock and reset generation

module fxdm_clkgen (
  input  logic       clk_core,
  input  logic       clk_mgmt,
  input  logic       clk_scan,
  input  logic       rst_core_n,
  input  logic       rst_mgmt_n,
  input  logic       scan_mode,
  output logic       clk_core_i,
  output logic       clk_half_i,
  output logic       clk_qtr_i,
  output logic       clk_mgmt_i,
  output logic       rst_core,
  output logic       rst_half,
  output logic       rst_qtr,
  output logic       rst_mgmt,
  output logic       rst_core_mgmt,
  output logic [1:0] phase,
  output logic [4:0] cycle
);

  // Release the core reset no earlier than this many cycles after the pin reset has been
  // synchronized out. The divider restarts there, so the quarter-rate reset register is set
  // on a quarter edge before the half and quarter registers take it on two more, the last
  // one being the release edge.
  localparam logic [3:0] HOLD_CYCLES = 4'd13;

  // Pin clocks
  fxdm_clock_mux u_core_mux (
    .clk_func  (clk_core),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (clk_core_i)
  );

  fxdm_clock_mux u_mgmt_mux (
    .clk_func  (clk_mgmt),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (clk_mgmt_i)
  );

  // Synchronize the core reset
  logic core_hold;
  logic hold;

  fxdm_sync #(.RESET(1'b1)) u_core_sync (
    .clk   (clk_core_i),
    .set_n (rst_core_n),
    .d     (1'b0),
    .q     (core_hold)
  );

  // core_hold is set asynchronously, so only this register samples it
  always_ff @(posedge clk_core_i) begin
    hold <= core_hold;
  end

  // Keep the last hold values and count the cycles since hold fell
  logic       hold_last;
  logic       hold_earlier;
  logic [3:0] age;

  always_ff @(posedge clk_core_i) begin
    hold_last <= hold;
    hold_earlier <= hold_last;
    if (hold) begin
      age <= 4'd0;
    end else if (age != 4'd15) begin
      age <= age + 4'd1;
    end
  end

  // Divider
  logic       divider_clear;
  logic [1:0] divider;
  logic [1:0] divider_next;

  // Clear the divider in the first two cycles after the reset asserts, so that it runs
  // from a known phase while the reset is held, and again in the first two after hold
  // falls. The second clear also starts it from a known state where the register
  // contents were unknown, as at power-up.
  assign divider_clear = (hold && !hold_earlier) || (!hold && age < 4'd2);

  always_comb begin
    if (scan_mode) begin
      divider_next = divider;
    end else if (divider_clear) begin
      divider_next = 2'd0;
    end else begin
      divider_next = divider + 2'd1;
    end
  end

  always_ff @(posedge clk_core_i) begin
    divider <= divider_next;
  end

  // Register the divided clocks in a cell type of their own. Its simulation model
  // lets the half and quarter registers sample core signals from before the core
  // edge, in the RTL and in every netlist, as the balanced clock trees make them do.
  logic half_clock;
  logic qtr_clock;

  fxdm_clock_register u_half_register (
    .clk (clk_core_i),
    .d   (!divider_next[0]),
    .q   (half_clock)
  );

  fxdm_clock_register u_qtr_register (
    .clk (clk_core_i),
    .d   (!divider_next[1]),
    .q   (qtr_clock)
  );

  // Buffer and mux the divided clocks
  logic half_buffered;
  logic qtr_buffered;

  fxdm_clock_buffer u_half_buffer (
    .clk_in  (half_clock),
    .clk_out (half_buffered)
  );

  fxdm_clock_buffer u_qtr_buffer (
    .clk_in  (qtr_clock),
    .clk_out (qtr_buffered)
  );

  fxdm_clock_mux u_half_mux (
    .clk_func  (half_buffered),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (clk_half_i)
  );

  fxdm_clock_mux u_qtr_mux (
    .clk_func  (qtr_buffered),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (clk_qtr_i)
  );

  // Release the resets where both divided clocks rise
  logic release_now;
  logic reset_next;

  assign release_now = !hold && age >= HOLD_CYCLES && divider == 2'd3 && !scan_mode;
  assign reset_next = hold || (rst_core && !release_now);

  always_ff @(posedge clk_core_i) begin
    rst_core <= reset_next;
  end

  always_ff @(posedge clk_half_i) begin
    rst_half <= reset_next;
  end

  always_ff @(posedge clk_qtr_i) begin
    rst_qtr <= reset_next;
  end

  // Phase and cycle counters
  always_ff @(posedge clk_core_i) begin
    if (rst_core) begin
      phase <= 2'd0;
      cycle <= 5'd0;
    end else begin
      phase <= phase + 2'd1;
      cycle <= cycle + 5'd1;
    end
  end

  // Synchronize the management reset
  logic mgmt_hold;

  fxdm_sync #(.RESET(1'b1)) u_mgmt_sync (
    .clk   (clk_mgmt_i),
    .set_n (rst_mgmt_n),
    .d     (1'b0),
    .q     (mgmt_hold)
  );

  always_ff @(posedge clk_mgmt_i) begin
    rst_mgmt <= mgmt_hold;
  end

  // Tell the management side that the core is in reset. The pin sets this at once,
  // and it clears two management edges after rst_core falls.
  fxdm_sync #(.RESET(1'b1)) u_core_mgmt_sync (
    .clk   (clk_mgmt_i),
    .set_n (rst_core_n),
    .d     (rst_core),
    .q     (rst_core_mgmt)
  );

endmodule
