// Widening register

module fxdm_widen (
  input  logic         test_enable,
  input  logic         clk_core,
  input  logic         clk_half,
  input  logic         rst_core,
  input  logic         rst_half,
  input  logic [1:0]   phase,
  input  logic [1:0]   pair_valid,
  input  logic [271:0] pair_data,
  input  logic [3:0]   pair_tag,
  input  logic [9:0]   pair_stamp,
  output logic [7:0]   w_valid,
  output logic [543:0] w_data,
  output logic [7:0]   w_first,
  output logic [7:0]   w_mfs,
  output logic [7:0]   w_par,
  output logic [39:0]  w_stamp
);

  typedef struct packed {
    logic         first;
    logic         mfs;
    logic [4:0]   stamp;
    logic [135:0] data;
  } pair_t;

  // Carry the overhead mark to the next calendar pair
  logic pending_first;
  logic pending_mfs;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      pending_first <= 1'b0;
      pending_mfs <= 1'b0;
    end else if (pair_valid[1]) begin
      pending_first <= pair_tag[2];
      pending_mfs <= pair_tag[3];
    end else if (pair_valid[0]) begin
      pending_first <= pair_tag[0];
      pending_mfs <= pair_tag[1];
    end
  end

  // Mark and pack the calendar pairs of this core cycle
  pair_t      marked [2];
  pair_t      packed_pair [2];
  logic [1:0] packed_valid;
  logic       keep0;
  logic       keep1;

  always_comb begin
    keep0 = pair_valid[0] & ~pair_tag[0];
    keep1 = pair_valid[1] & ~pair_tag[2];

    marked[0].first = pending_first;
    marked[0].mfs = pending_mfs;
    marked[0].stamp = pair_stamp[4:0];
    marked[0].data = pair_data[135:0];

    marked[1].first = pair_valid[0] ? pair_tag[0] : pending_first;
    marked[1].mfs = pair_valid[0] ? pair_tag[1] : pending_mfs;
    marked[1].stamp = pair_stamp[9:5];
    marked[1].data = pair_data[271:136];

    packed_pair[0] = keep0 ? marked[0] : marked[1];
    packed_pair[1] = marked[1];
    packed_valid = {keep0 & keep1, keep0 | keep1};
  end

  // Hold the even cycle's pairs through the odd cycle. Take the load enable from a local copy of the
  // phase, because the phase register sits at the clock root and this enable drives the clock gate of
  // the held pairs, whose clock pin sits early on the core tree.
  logic       even_cycle;
  pair_t      held [2];
  logic [1:0] held_valid;
  logic       held_clk;

  always_ff @(posedge clk_core) begin
    even_cycle <= rst_core | phase[0];
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      held_valid <= 2'b00;
    end else if (even_cycle) begin
      held_valid <= packed_valid;
    end
  end

  fxdm_clock_gate u_held_gate (
    .clk         (clk_core),
    .enable      (even_cycle),
    .test_enable (test_enable),
    .clk_gated   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held[0] <= packed_pair[0];
    held[1] <= packed_pair[1];
  end

  // Place held pairs first, then the odd cycle's pairs
  pair_t      slot [4];
  logic [3:0] slot_valid;
  logic [3:0] slot_odd;

  always_comb begin
    slot[0] = held_valid[0] ? held[0] : packed_pair[0];
    slot[1] = held_valid[1] ? held[1] : (held_valid[0] ? packed_pair[0] : packed_pair[1]);
    slot[2] = held_valid[1] ? packed_pair[0] : packed_pair[1];
    slot[3] = packed_pair[1];

    slot_odd = {2'b11, ~held_valid[1], ~held_valid[0]};

    slot_valid[0] = held_valid[0] | packed_valid[0];
    slot_valid[1] = held_valid[1] | packed_valid[1] | (held_valid[0] & packed_valid[0]);
    slot_valid[2] = (held_valid[1] & packed_valid[0]) | (held_valid[0] & packed_valid[1]);
    slot_valid[3] = held_valid[1] & packed_valid[1];
  end

  // Load the eight-lane word at the half-rate edge
  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      w_valid <= '0;
      w_first <= '0;
      w_mfs <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        w_valid[2*k] <= slot_valid[k];
        w_valid[2*k+1] <= slot_valid[k];
        w_first[2*k] <= slot_valid[k] & slot[k].first;
        w_first[2*k+1] <= 1'b0;
        w_mfs[2*k] <= slot_valid[k] & slot[k].first & slot[k].mfs;
        w_mfs[2*k+1] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    for (int k = 0; k < 4; k++) begin
      w_data[136*k +: 136] <= slot[k].data;
      w_stamp[10*k +: 5] <= slot[k].stamp;
      w_stamp[10*k+5 +: 5] <= slot[k].stamp;
      w_par[2*k] <= slot_odd[k];
      w_par[2*k+1] <= slot_odd[k];
    end
  end

endmodule
