// Write crossbar

module fxdm_xbar (
  input  logic         clk,
  input  logic         rst,
  input  logic [7:0]   d_valid,
  input  logic [23:0]  d_client,
  input  logic [543:0] d_data,
  input  logic [7:0]   d_par,
  input  logic [39:0]  d_stamp,
  input  logic [2:0]   d_rot,
  output logic [7:0]   x_valid,
  output logic [23:0]  x_client,
  output logic [543:0] x_data,
  output logic [7:0]   x_par,
  output logic [39:0]  x_stamp,
  output logic [7:0]   x_lane_valid,
  output logic [23:0]  x_lane_client,
  output logic [23:0]  x_lane_bank
);

  localparam int BANKS = 8;

  typedef struct packed {
    logic        valid;
    logic [2:0]  client;
    logic        par;
    logic [4:0]  stamp;
    logic [67:0] data;
  } block_t;

  // Rotate lane l onto bank (l + d_rot) mod 8
  block_t lane [BANKS];
  block_t by_one [BANKS];
  block_t by_two [BANKS];
  block_t bank [BANKS];

  always_comb begin
    for (int l = 0; l < BANKS; l++) begin
      lane[l].valid = d_valid[l];
      lane[l].client = d_client[3*l +: 3];
      lane[l].par = d_par[l];
      lane[l].stamp = d_stamp[5*l +: 5];
      lane[l].data = d_data[68*l +: 68];
    end
    for (int b = 0; b < BANKS; b++) begin
      by_one[b] = d_rot[0] ? lane[(b + BANKS - 1) % BANKS] : lane[b];
    end
    for (int b = 0; b < BANKS; b++) begin
      by_two[b] = d_rot[1] ? by_one[(b + BANKS - 2) % BANKS] : by_one[b];
    end
    for (int b = 0; b < BANKS; b++) begin
      bank[b] = d_rot[2] ? by_two[(b + BANKS - 4) % BANKS] : by_two[b];
    end
  end

  // Register the bank word and the push order
  always_ff @(posedge clk) begin
    if (rst) begin
      x_valid <= '0;
      x_lane_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        x_valid[b] <= bank[b].valid;
      end
      x_lane_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      x_client[3*b +: 3] <= bank[b].client;
      x_par[b] <= bank[b].par;
      x_stamp[5*b +: 5] <= bank[b].stamp;
      x_data[68*b +: 68] <= bank[b].data;
    end
    x_lane_client <= d_client;
    for (int l = 0; l < BANKS; l++) begin
      x_lane_bank[3*l +: 3] <= 3'(l) + d_rot;
    end
  end

endmodule
