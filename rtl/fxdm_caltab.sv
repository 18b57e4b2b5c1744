// Group calendar tables

module fxdm_caltab (
  input  logic         test_enable,
  input  logic         clk,
  input  logic         rst,
  input  logic [319:0] cal_a0,
  input  logic [319:0] cal_b0,
  input  logic [319:0] cal_a1,
  input  logic [319:0] cal_b1,
  input  logic         cal_valid0,
  input  logic         cal_valid1,
  input  logic         c_bit0,
  input  logic         c_bit1,
  input  logic [7:0]   inst_num0,
  input  logic [7:0]   inst_num1,
  input  logic         aligned,
  input  logic         swap,
  input  logic [127:0] client_num,
  input  logic         client_num_written,
  input  logic         cal_changed0,
  input  logic         cal_changed1,
  output logic [39:0]  gcal_a_valid,
  output logic [119:0] gcal_a_client,
  output logic [39:0]  gcal_b_valid,
  output logic [119:0] gcal_b_client,
  output logic         gcal_sel,
  output logic         gcal_lower,
  output logic         gcal_ready
);

  // The tables are rebuilt in five parts of four instance slots each, one part per cycle. This keeps 128
  // comparators instead of 640. Each table holds its entries by instance (entry m of instance i at 2m+i),
  // so that the instance order is applied where a table is read and an order change needs no rebuild.
  localparam int PARTS = 5;
  localparam int PART_SLOTS = 4;

  logic [2:0] part;

  always_ff @(posedge clk) begin
    if (rst || part == 3'(PARTS - 1)) begin
      part <= '0;
    end else begin
      part <= part + 3'd1;
    end
  end

  // Find the client of one calendar entry, {valid, index}
  function automatic logic [3:0] client_of(input logic [15:0] number, input logic [127:0] numbers);
    logic [3:0] found;
    found = 4'b0000;
    for (int i = 7; i >= 0; i--) begin
      if (numbers[16*i +: 16] == number) begin
        found = {1'b1, 3'(i)};
      end
    end
    if (number == 16'h0000 || number == 16'hFFFF) begin
      found = 4'b0000;
    end
    return found;
  endfunction

  // Order the instances as realignment set them while aligned, and by instance number otherwise. The
  // aligned flag and the swap come from the core clock through a flop each, so that no core-clock path
  // reaches the quarter-rate registers.
  logic aligned_qtr;
  logic swap_qtr;
  logic lower1;

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_qtr <= 1'b0;
      swap_qtr <= 1'b0;
    end else begin
      aligned_qtr <= aligned;
      swap_qtr <= swap;
    end
  end

  assign lower1 = aligned_qtr ? swap_qtr : inst_num1 < inst_num0;

  // Match the entries of this part
  logic [15:0] entry_a0 [PART_SLOTS];
  logic [15:0] entry_b0 [PART_SLOTS];
  logic [15:0] entry_a1 [PART_SLOTS];
  logic [15:0] entry_b1 [PART_SLOTS];
  logic [3:0]  group_a [2*PART_SLOTS];
  logic [3:0]  group_b [2*PART_SLOTS];

  always_comb begin
    for (int m = 0; m < PART_SLOTS; m++) begin
      entry_a0[m] = '0;
      entry_b0[m] = '0;
      entry_a1[m] = '0;
      entry_b1[m] = '0;
      for (int p = 0; p < PARTS; p++) begin
        if (part == 3'(p)) begin
          entry_a0[m] = cal_a0[16*(PART_SLOTS*p+m) +: 16];
          entry_b0[m] = cal_b0[16*(PART_SLOTS*p+m) +: 16];
          entry_a1[m] = cal_a1[16*(PART_SLOTS*p+m) +: 16];
          entry_b1[m] = cal_b1[16*(PART_SLOTS*p+m) +: 16];
        end
      end
    end

    for (int m = 0; m < PART_SLOTS; m++) begin
      group_a[2*m] = client_of(entry_a0[m], client_num);
      group_a[2*m+1] = client_of(entry_a1[m], client_num);
      group_b[2*m] = client_of(entry_b0[m], client_num);
      group_b[2*m+1] = client_of(entry_b1[m], client_num);
    end
  end

  logic [39:0]  build_a_valid;
  logic [119:0] build_a_client;
  logic [39:0]  build_b_valid;
  logic [119:0] build_b_client;

  // Write the eight slots of each part in its own cycle, one gate per part
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    localparam int FIRST = 2*PART_SLOTS*p;

    logic gcal_load;
    logic gcal_clock;

    assign gcal_load = rst || part == 3'(p);

    fxdm_clock_gate u_gcal_gate (
      .clk         (clk),
      .enable      (gcal_load),
      .test_enable (test_enable),
      .clk_gated   (gcal_clock)
    );

    always_ff @(posedge gcal_clock) begin
      if (rst) begin
        build_a_valid[FIRST +: 2*PART_SLOTS] <= '0;
        build_a_client[3*FIRST +: 6*PART_SLOTS] <= '0;
        build_b_valid[FIRST +: 2*PART_SLOTS] <= '0;
        build_b_client[3*FIRST +: 6*PART_SLOTS] <= '0;
      end else begin
        for (int m = 0; m < 2*PART_SLOTS; m++) begin
          build_a_valid[FIRST + m] <= group_a[m][3];
          build_a_client[3*(FIRST + m) +: 3] <= group_a[m][2:0];
          build_b_valid[FIRST + m] <= group_b[m][3];
          build_b_client[3*(FIRST + m) +: 3] <= group_b[m][2:0];
        end
      end
    end
  end

  // Select the calendar named by the lower instance, and give the order with it. Both leave without a
  // register of their own, so that the order that realignment sets reaches the first copy after it.
  assign gcal_sel = lower1 ? c_bit1 : c_bit0;
  assign gcal_lower = lower1;

  // Note a whole rebuild with valid calendars and a known instance order
  logic usable;
  logic rebuilding;
  logic built_ready;

  assign usable = cal_valid0 & cal_valid1 & (aligned_qtr | inst_num0 != inst_num1);

  always_ff @(posedge clk) begin
    if (rst || !usable) begin
      rebuilding <= 1'b0;
      built_ready <= 1'b0;
    end else begin
      if (part == 3'd0) begin
        rebuilding <= 1'b1;
      end
      if (rebuilding && part == 3'(PARTS - 1)) begin
        built_ready <= 1'b1;
      end
    end
  end

  // Track the parts not rebuilt since an input last changed
  logic [PARTS-1:0] this_part;
  logic             input_changed;
  logic [PARTS-1:0] unbuilt;
  logic [PARTS-1:0] unbuilt_next;
  logic             built_stable;

  always_comb begin
    this_part = '0;
    for (int p = 0; p < PARTS; p++) begin
      if (part == 3'(p)) begin
        this_part[p] = 1'b1;
      end
    end
    input_changed = client_num_written | cal_changed0 | cal_changed1;
    unbuilt_next = (input_changed ? '1 : unbuilt) & ~this_part;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unbuilt <= '1;
      built_stable <= 1'b0;
    end else begin
      unbuilt <= unbuilt_next;
      built_stable <= unbuilt_next == '0;
    end
  end

  // Copy the tables whenever every part is built from the same inputs, so that the deinterleaver always
  // reads one whole set of inputs, the last or the one before, whatever changes next to its copy
  logic commit_load;
  logic commit_clock;

  assign commit_load = rst || built_stable;

  fxdm_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit_load),
    .test_enable (test_enable),
    .clk_gated   (commit_clock)
  );

  always_ff @(posedge commit_clock) begin
    if (rst) begin
      gcal_a_valid <= '0;
      gcal_a_client <= '0;
      gcal_b_valid <= '0;
      gcal_b_client <= '0;
    end else begin
      gcal_a_valid <= build_a_valid;
      gcal_a_client <= build_a_client;
      gcal_b_valid <= build_b_valid;
      gcal_b_client <= build_b_client;
    end
  end

  // Report ready from the first copy of a whole rebuild with usable inputs until they are no longer usable
  always_ff @(posedge clk) begin
    if (rst || !usable) begin
      gcal_ready <= 1'b0;
    end else if (built_stable) begin
      gcal_ready <= built_ready;
    end
  end

endmodule
