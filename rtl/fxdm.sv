// Khunjerab-FXDM top level

module fxdm (
  input  logic         clk_core,
  input  logic         clk_mgmt,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_mgmt_n,

  input  logic [127:0] ig0_data,
  input  logic         ig0_valid,
  input  logic         ig0_fs,
  input  logic [127:0] ig1_data,
  input  logic         ig1_valid,
  input  logic         ig1_fs,

  output logic [263:0] eg_data,
  output logic [11:0]  eg_client,
  output logic [3:0]   eg_valid,
  output logic         eg_ready,
  input  logic [23:0]  eg_credit,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clocks and resets
  logic       clk_core_i;
  logic       clk_half_i;
  logic       clk_qtr_i;
  logic       clk_mgmt_i;
  logic       rst_core;
  logic       rst_half;
  logic       rst_qtr;
  logic       rst_mgmt;
  logic       rst_core_mgmt;
  logic [1:0] phase;
  logic [4:0] cycle;

  fxdm_clkgen u_clkgen (
    .clk_core      (clk_core),
    .clk_mgmt      (clk_mgmt),
    .clk_scan      (clk_scan),
    .rst_core_n    (rst_core_n),
    .rst_mgmt_n    (rst_mgmt_n),
    .scan_mode     (scan_mode),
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

  // Configuration and status
  logic [9:0]   cal_reps;
  logic [127:0] client_num;
  logic         client_num_written;
  logic         clear;

  // Ingress and block lock
  logic [1:0]   blk_valid0;
  logic [131:0] blk_data0;
  logic [9:0]   blk_stamp0;
  logic         block_lock0;
  logic [15:0]  frame_count0;
  logic [1:0]   blk_valid1;
  logic [131:0] blk_data1;
  logic [9:0]   blk_stamp1;
  logic         block_lock1;
  logic [15:0]  frame_count1;

  fxdm_ingress u_ingress0 (
    .test_enable (scan_en),
    .clk         (clk_core_i),
    .rst         (rst_core),
    .ig_data     (ig0_data),
    .ig_valid    (ig0_valid),
    .ig_fs       (ig0_fs),
    .cycle       (cycle),
    .blk_valid   (blk_valid0),
    .blk_data    (blk_data0),
    .blk_stamp   (blk_stamp0),
    .block_lock  (block_lock0),
    .frame_count (frame_count0)
  );

  fxdm_ingress u_ingress1 (
    .test_enable (scan_en),
    .clk         (clk_core_i),
    .rst         (rst_core),
    .ig_data     (ig1_data),
    .ig_valid    (ig1_valid),
    .ig_fs       (ig1_fs),
    .cycle       (cycle),
    .blk_valid   (blk_valid1),
    .blk_data    (blk_data1),
    .blk_stamp   (blk_stamp1),
    .block_lock  (block_lock1),
    .frame_count (frame_count1)
  );

  // Overhead lock
  logic [3:0]   blk_tag0;
  logic         oh_lock0;
  logic         mf_lock0;
  logic [19:0]  group_num0;
  logic [7:0]   inst_num0;
  logic         c_bit0;
  logic         cal_valid0;
  logic [319:0] cal_a0;
  logic [319:0] cal_b0;
  logic         cal_changed0;
  logic [15:0]  crc_err0;
  logic [3:0]   blk_tag1;
  logic         oh_lock1;
  logic         mf_lock1;
  logic [19:0]  group_num1;
  logic [7:0]   inst_num1;
  logic         c_bit1;
  logic         cal_valid1;
  logic [319:0] cal_a1;
  logic [319:0] cal_b1;
  logic         cal_changed1;
  logic [15:0]  crc_err1;

  fxdm_ohlock u_ohlock0 (
    .test_enable (scan_en),
    .clk_core   (clk_core_i),
    .clk_qtr    (clk_qtr_i),
    .rst_core   (rst_core),
    .rst_qtr    (rst_qtr),
    .blk_valid  (blk_valid0),
    .blk_data   (blk_data0),
    .block_lock (block_lock0),
    .cal_reps   (cal_reps),
    .clear      (clear),
    .blk_tag    (blk_tag0),
    .oh_lock    (oh_lock0),
    .mf_lock    (mf_lock0),
    .group_num  (group_num0),
    .inst_num   (inst_num0),
    .c_bit      (c_bit0),
    .cal_valid  (cal_valid0),
    .cal_a      (cal_a0),
    .cal_b      (cal_b0),
    .cal_changed (cal_changed0),
    .crc_err    (crc_err0)
  );

  fxdm_ohlock u_ohlock1 (
    .test_enable (scan_en),
    .clk_core   (clk_core_i),
    .clk_qtr    (clk_qtr_i),
    .rst_core   (rst_core),
    .rst_qtr    (rst_qtr),
    .blk_valid  (blk_valid1),
    .blk_data   (blk_data1),
    .block_lock (block_lock1),
    .cal_reps   (cal_reps),
    .clear      (clear),
    .blk_tag    (blk_tag1),
    .oh_lock    (oh_lock1),
    .mf_lock    (mf_lock1),
    .group_num  (group_num1),
    .inst_num   (inst_num1),
    .c_bit      (c_bit1),
    .cal_valid  (cal_valid1),
    .cal_a      (cal_a1),
    .cal_b      (cal_b1),
    .cal_changed (cal_changed1),
    .crc_err    (crc_err1)
  );

  // Deskew and realignment
  logic [1:0]   pair_valid;
  logic [271:0] pair_data;
  logic [3:0]   pair_tag;
  logic [9:0]   pair_stamp;
  logic         aligned;
  logic         swap;
  logic         group_mismatch;
  logic         inst_mismatch;
  logic [15:0]  realign_count;

  fxdm_align u_align (
    .test_enable    (scan_en),
    .clk            (clk_core_i),
    .rst            (rst_core),
    .clear          (clear),
    .blk_valid0     (blk_valid0),
    .blk_data0      (blk_data0),
    .blk_stamp0     (blk_stamp0),
    .blk_tag0       (blk_tag0),
    .blk_valid1     (blk_valid1),
    .blk_data1      (blk_data1),
    .blk_stamp1     (blk_stamp1),
    .blk_tag1       (blk_tag1),
    .block_lock     ({block_lock1, block_lock0}),
    .oh_lock        ({oh_lock1, oh_lock0}),
    .mf_lock        ({mf_lock1, mf_lock0}),
    .cal_valid      ({cal_valid1, cal_valid0}),
    .group_num0     (group_num0),
    .group_num1     (group_num1),
    .inst_num0      (inst_num0),
    .inst_num1      (inst_num1),
    .pair_valid     (pair_valid),
    .pair_data      (pair_data),
    .pair_tag       (pair_tag),
    .pair_stamp     (pair_stamp),
    .aligned        (aligned),
    .swap           (swap),
    .group_mismatch (group_mismatch),
    .inst_mismatch  (inst_mismatch),
    .realign_count  (realign_count)
  );

  // Widening
  logic [7:0]   w_valid;
  logic [543:0] w_data;
  logic [7:0]   w_first;
  logic [7:0]   w_mfs;
  logic [7:0]   w_par;
  logic [39:0]  w_stamp;

  fxdm_widen u_widen (
    .test_enable (scan_en),
    .clk_core   (clk_core_i),
    .clk_half   (clk_half_i),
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

  // Calendar tables
  logic [39:0]  gcal_a_valid;
  logic [119:0] gcal_a_client;
  logic [39:0]  gcal_b_valid;
  logic [119:0] gcal_b_client;
  logic         gcal_sel;
  logic         gcal_lower;
  logic         gcal_ready;

  fxdm_caltab u_caltab (
    .test_enable   (scan_en),
    .clk           (clk_qtr_i),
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
    .aligned       (aligned),
    .swap          (swap),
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

  // Deinterleaver
  logic [7:0]   d_valid;
  logic [23:0]  d_client;
  logic [543:0] d_data;
  logic [7:0]   d_par;
  logic [39:0]  d_stamp;
  logic [2:0]   d_rot;
  logic         cal_in_use;

  fxdm_deint u_deint (
    .test_enable   (scan_en),
    .clk           (clk_half_i),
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

  // Write crossbar
  logic [7:0]   x_valid;
  logic [23:0]  x_client;
  logic [543:0] x_data;
  logic [7:0]   x_par;
  logic [39:0]  x_stamp;
  logic [7:0]   x_lane_valid;
  logic [23:0]  x_lane_client;
  logic [23:0]  x_lane_bank;

  fxdm_xbar u_xbar (
    .clk           (clk_half_i),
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

  // Client buffer and egress
  logic [127:0] overflow_count;
  logic [71:0]  high_water;
  logic [15:0]  parity_count;
  logic [4:0]   lat_max;
  logic [4:0]   lat_min;
  logic         lat_seen;

  fxdm_cbuf u_cbuf (
    .test_enable    (scan_en),
    .clk            (clk_core_i),
    .rst            (rst_core),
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
    .high_water     (high_water),
    .parity_count   (parity_count),
    .lat_max        (lat_max),
    .lat_min        (lat_min),
    .lat_seen       (lat_seen)
  );

  // Register port
  fxdm_regs u_regs (
    .test_enable    (scan_en),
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
    .client_num_written (client_num_written),
    .clear          (clear),
    .block_lock     ({block_lock1, block_lock0}),
    .oh_lock        ({oh_lock1, oh_lock0}),
    .mf_lock        ({mf_lock1, mf_lock0}),
    .cal_valid      ({cal_valid1, cal_valid0}),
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

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
