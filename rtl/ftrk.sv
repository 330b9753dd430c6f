// Feature tracker
module ftrk
  import ftrk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  pix_tdata,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic        pix_tlast,
  input  logic        pix_tuser,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic [7:0]  ring_din,
  output logic [7:0]  ring_dout,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture,
  output logic [31:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready,
  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic        res_tlast,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [20:0] scan_in,
  output logic [20:0] scan_out
);

  logic core_rst_n;
  logic ring_rst_n;

  // Synchronize both resets
  ftrk_rst_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  ftrk_rst_sync u_ring_rst_sync (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  // Active configuration
  logic [TOP_CFG_BYTES*8-1:0]    cfg;
  logic [TOP_STATUS_BYTES*8-1:0] status;
  logic [15:0] cfg_rows;
  logic [7:0]  cfg_harris_k;
  logic [15:0] cfg_corner_threshold;
  logic [23:0] cfg_start_delay;
  logic [3:0][31:0] cfg_base;
  logic [7:0]  cfg_hypotheses;
  logic [7:0]  cfg_max_draws;
  logic [15:0] cfg_inlier_threshold;
  logic [15:0] cfg_pivot_min;
  logic [15:0] cfg_seed;
  logic [7:0]  cfg_control;

  assign cfg_rows             = cfg[15:0];
  assign cfg_harris_k         = cfg[23:16];
  assign cfg_corner_threshold = cfg[39:24];
  assign cfg_start_delay      = cfg[63:40];
  assign cfg_base             = cfg[191:64];
  assign cfg_hypotheses       = cfg[199:192];
  assign cfg_max_draws        = cfg[207:200];
  assign cfg_inlier_threshold = cfg[223:208];
  assign cfg_pivot_min        = cfg[239:224];
  assign cfg_seed             = cfg[255:240];
  assign cfg_control          = cfg[263:256];

  // Ring stages of the top, lanes between its two segments
  logic [7:0] ring_to_lanes;
  logic [7:0] ring_from_lanes;
  logic [7:0] ring_lane01;
  logic [7:0] ring_lane12;
  logic [7:0] ring_lane23;

  ftrk_ring #(
    .CFG_BYTES    (TOP_CFG_BYTES),
    .STATUS_BYTES (TOP_STATUS_BYTES),
    .CFG_RESET    (TOP_CFG_RESET)
  ) u_ring (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (ring_rst_n),
    .scan_en      (scan_en),
    .ring_din     (ring_din),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .ring_mid_out (ring_to_lanes),
    .ring_mid_in  (ring_from_lanes),
    .ring_dout    (ring_dout),
    .cfg          (cfg),
    .status       (status)
  );

  // Correspondence table
  logic        det_slot;
  logic        harris_req;
  logic [7:0]  harris_addr;
  logic [63:0] harris_wdata;
  logic        harris_gnt;
  logic        fetch_tab_req;
  logic        fetch_tab_we;
  logic [7:0]  fetch_tab_addr;
  logic [63:0] fetch_tab_wdata;
  logic        fetch_tab_gnt;
  logic        fetch_tab_rvalid;
  logic        ransac_tab_req;
  logic [7:0]  ransac_tab_addr;
  logic        ransac_tab_gnt;
  logic        ransac_tab_rvalid;
  logic [63:0] tab_rdata;

  ftrk_table u_table (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .h_req    (harris_req),
    .h_addr   (harris_addr),
    .h_wdata  (harris_wdata),
    .h_gnt    (harris_gnt),
    .f_req    (fetch_tab_req),
    .f_we     (fetch_tab_we),
    .f_addr   (fetch_tab_addr),
    .f_wdata  (fetch_tab_wdata),
    .f_gnt    (fetch_tab_gnt),
    .f_rvalid (fetch_tab_rvalid),
    .r_req    (ransac_tab_req),
    .r_addr   (ransac_tab_addr),
    .r_gnt    (ransac_tab_gnt),
    .r_rvalid (ransac_tab_rvalid),
    .rdata    (tab_rdata)
  );

  // Corner detection
  logic frame_start;
  logic frame_end;

  assign pix_tready = core_rst_n;

  ftrk_harris u_harris (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .pix_tdata        (pix_tdata),
    .pix_tvalid       (pix_tvalid),
    .pix_tlast        (pix_tlast),
    .pix_tuser        (pix_tuser),
    .cfg_rows         (cfg_rows),
    .cfg_harris_k     (cfg_harris_k),
    .cfg_threshold    (cfg_corner_threshold),
    .det_slot         (det_slot),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .tab_req          (harris_req),
    .tab_addr         (harris_addr),
    .tab_wdata        (harris_wdata),
    .tab_gnt          (harris_gnt)
  );

  // Lanes
  logic [3:0]        feat_valid;
  logic [3:0]        feat_ready;
  logic [3:0][47:0]  feat_data;
  logic [3:0]        win_we;
  logic [3:0][10:0]  win_addr;
  logic [3:0][31:0]  win_data;
  logic              chain01_valid;
  logic              chain01_ready;
  logic [63:0]       chain01_data;
  logic              chain12_valid;
  logic              chain12_ready;
  logic [63:0]       chain12_data;
  logic              chain23_valid;
  logic              chain23_ready;
  logic [63:0]       chain23_data;
  logic              lane_res_valid;
  logic              lane_res_ready;
  logic [63:0]       lane_res_data;
  logic              lane0_rin_ready;
  logic [4:0]        cfg_chain12;
  logic [4:0]        cfg_chain23;
  logic [4:0]        cfg_chain3;
  logic [4:0]        lane0_scan_out;

  ftrk_lane u_lane0 (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (ring_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      ({scan_in[20], scan_in[3:0]}),
    .scan_out     (lane0_scan_out),
    .feat_valid   (feat_valid[0]),
    .feat_ready   (feat_ready[0]),
    .feat_data    (feat_data[0]),
    .win_we       (win_we[0]),
    .win_addr     (win_addr[0]),
    .win_data     (win_data[0]),
    .rin_valid    (1'b0),
    .rin_ready    (lane0_rin_ready),
    .rin_data     (64'd0),
    .rout_valid   (chain01_valid),
    .rout_ready   (chain01_ready),
    .rout_data    (chain01_data),
    .ring_din     (ring_to_lanes),
    .ring_dout    (ring_lane01),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture)
  );

  ftrk_lane u_lane1 (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (ring_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      ({lane0_scan_out[4], scan_in[7:4]}),
    .scan_out     (cfg_chain12),
    .feat_valid   (feat_valid[1]),
    .feat_ready   (feat_ready[1]),
    .feat_data    (feat_data[1]),
    .win_we       (win_we[1]),
    .win_addr     (win_addr[1]),
    .win_data     (win_data[1]),
    .rin_valid    (chain01_valid),
    .rin_ready    (chain01_ready),
    .rin_data     (chain01_data),
    .rout_valid   (chain12_valid),
    .rout_ready   (chain12_ready),
    .rout_data    (chain12_data),
    .ring_din     (ring_lane01),
    .ring_dout    (ring_lane12),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture)
  );

  ftrk_lane u_lane2 (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (ring_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      ({cfg_chain12[4], scan_in[11:8]}),
    .scan_out     (cfg_chain23),
    .feat_valid   (feat_valid[2]),
    .feat_ready   (feat_ready[2]),
    .feat_data    (feat_data[2]),
    .win_we       (win_we[2]),
    .win_addr     (win_addr[2]),
    .win_data     (win_data[2]),
    .rin_valid    (chain12_valid),
    .rin_ready    (chain12_ready),
    .rin_data     (chain12_data),
    .rout_valid   (chain23_valid),
    .rout_ready   (chain23_ready),
    .rout_data    (chain23_data),
    .ring_din     (ring_lane12),
    .ring_dout    (ring_lane23),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture)
  );

  ftrk_lane u_lane3 (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (ring_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      ({cfg_chain23[4], scan_in[15:12]}),
    .scan_out     (cfg_chain3),
    .feat_valid   (feat_valid[3]),
    .feat_ready   (feat_ready[3]),
    .feat_data    (feat_data[3]),
    .win_we       (win_we[3]),
    .win_addr     (win_addr[3]),
    .win_data     (win_data[3]),
    .rin_valid    (chain23_valid),
    .rin_ready    (chain23_ready),
    .rin_data     (chain23_data),
    .rout_valid   (lane_res_valid),
    .rout_ready   (lane_res_ready),
    .rout_data    (lane_res_data),
    .ring_din     (ring_lane23),
    .ring_dout    (ring_from_lanes),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture)
  );

  // Scan outputs: lane chains pass through, top chains are stitched in the flow
  assign scan_out = {cfg_chain3[4],
                     4'b0000,
                     cfg_chain3[3:0],
                     cfg_chain23[3:0],
                     cfg_chain12[3:0],
                     lane0_scan_out[3:0]};

  // Fetch engine and round control
  logic        ransac_start;
  logic        ransac_slot;
  logic [15:0] ransac_frame;
  logic        ransac_done;
  logic [15:0] frames;
  logic [15:0] overruns;
  logic [23:0] track_cycles;
  logic [15:0] max_feature_cycles;

  ftrk_fetch u_fetch (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cfg_rows         (cfg_rows),
    .cfg_start_delay  (cfg_start_delay),
    .cfg_base         (cfg_base),
    .cfg_track_en     (cfg_control[0]),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .det_slot         (det_slot),
    .tab_req          (fetch_tab_req),
    .tab_we           (fetch_tab_we),
    .tab_addr         (fetch_tab_addr),
    .tab_wdata        (fetch_tab_wdata),
    .tab_gnt          (fetch_tab_gnt),
    .tab_rvalid       (fetch_tab_rvalid),
    .tab_rdata        (tab_rdata),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .feat_valid       (feat_valid),
    .feat_ready       (feat_ready),
    .feat_data        (feat_data),
    .win_we           (win_we),
    .win_addr         (win_addr),
    .win_data         (win_data),
    .res_valid        (lane_res_valid),
    .res_ready        (lane_res_ready),
    .res_data         (lane_res_data),
    .ransac_start     (ransac_start),
    .ransac_slot      (ransac_slot),
    .ransac_frame     (ransac_frame),
    .ransac_done      (ransac_done),
    .frames           (frames),
    .overruns         (overruns),
    .track_cycles     (track_cycles),
    .max_feature_cycles (max_feature_cycles)
  );

  // RANSAC and result packet
  logic [15:0] rounds;
  logic [7:0]  last_status;
  logic [7:0]  last_valid;

  ftrk_ransac u_ransac (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .cfg_rows             (cfg_rows),
    .cfg_hypotheses       (cfg_hypotheses),
    .cfg_max_draws        (cfg_max_draws),
    .cfg_inlier_threshold (cfg_inlier_threshold),
    .cfg_pivot_min        (cfg_pivot_min),
    .cfg_seed             (cfg_seed),
    .start                (ransac_start),
    .slot                 (ransac_slot),
    .frame_number         (ransac_frame),
    .done                 (ransac_done),
    .tab_req              (ransac_tab_req),
    .tab_addr             (ransac_tab_addr),
    .tab_gnt              (ransac_tab_gnt),
    .tab_rvalid           (ransac_tab_rvalid),
    .tab_rdata            (tab_rdata),
    .res_tdata            (res_tdata),
    .res_tvalid           (res_tvalid),
    .res_tready           (res_tready),
    .res_tlast            (res_tlast),
    .rounds               (rounds),
    .last_status          (last_status),
    .last_valid           (last_valid)
  );

  // Status stages, lowest stage in the low byte
  assign status = {max_feature_cycles, track_cycles, last_valid, last_status, rounds, overruns, frames};

endmodule
