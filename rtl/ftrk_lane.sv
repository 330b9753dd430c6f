// Tracking lane
module ftrk_lane (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,
  input  logic        feat_valid,
  output logic        feat_ready,
  input  logic [47:0] feat_data,
  input  logic        win_we,
  input  logic [10:0] win_addr,
  input  logic [31:0] win_data,
  input  logic        rin_valid,
  output logic        rin_ready,
  input  logic [63:0] rin_data,
  output logic        rout_valid,
  input  logic        rout_ready,
  output logic [63:0] rout_data,
  input  logic [7:0]  ring_din,
  output logic [7:0]  ring_dout,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture
);

  // Core reset
  logic core_rst_n;

  ftrk_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  assign scan_out = 5'b00000;

  // Configuration ring
  logic [31:0] cfg;
  logic [31:0] status;
  logic [7:0]  ring_mid;
  logic [15:0] results;
  logic [15:0] max_iteration_cycles;

  ftrk_ring #(
    .CFG_BYTES    (ftrk_pkg::LANE_CFG_BYTES),
    .STATUS_BYTES (ftrk_pkg::LANE_STATUS_BYTES),
    .CFG_RESET    (ftrk_pkg::LANE_CFG_RESET)
  ) u_ring (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .scan_en      (scan_en),
    .ring_din     (ring_din),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .ring_mid_out (ring_mid),
    .ring_mid_in  (ring_mid),
    .ring_dout    (ring_dout),
    .cfg          (cfg),
    .status       (status)
  );

  assign status = {max_iteration_cycles, results};

  // Window and template writes
  logic             window_b_read;
  logic [8:0]       even_b_read_addr;
  logic [8:0]       odd_b_read_addr;
  logic             template_b_read;
  logic [8:0]       template_b_read_addr;
  logic             clear_level;
  logic             wbuf;
  logic [1:0]       tbuf;
  logic             even_b_en;
  logic             even_b_we;
  logic [8:0]       even_b_addr;
  logic [15:0]      even_b_wdata;
  logic             odd_b_en;
  logic             odd_b_we;
  logic [8:0]       odd_b_addr;
  logic [15:0]      odd_b_wdata;
  logic             template_b_en;
  logic             template_b_we;
  logic [8:0]       template_b_addr;
  logic [15:0]      template_b_wdata;
  logic [1:0][15:0] row_ready;
  logic [2:0]       template_complete;

  ftrk_lane_bus u_bus (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .win_we                (win_we),
    .win_addr              (win_addr),
    .win_data              (win_data),
    .window_b_read         (window_b_read),
    .even_b_read_addr      (even_b_read_addr),
    .odd_b_read_addr       (odd_b_read_addr),
    .template_b_read       (template_b_read),
    .template_b_read_addr  (template_b_read_addr),
    .clear_window          (clear_level),
    .clear_window_buffer   (wbuf),
    .clear_template        (clear_level),
    .clear_template_buffer (tbuf),
    .even_b_en             (even_b_en),
    .even_b_we             (even_b_we),
    .even_b_addr           (even_b_addr),
    .even_b_wdata          (even_b_wdata),
    .odd_b_en              (odd_b_en),
    .odd_b_we              (odd_b_we),
    .odd_b_addr            (odd_b_addr),
    .odd_b_wdata           (odd_b_wdata),
    .template_b_en         (template_b_en),
    .template_b_we         (template_b_we),
    .template_b_addr       (template_b_addr),
    .template_b_wdata      (template_b_wdata),
    .row_ready             (row_ready),
    .template_complete     (template_complete)
  );

  // Read stream
  logic       start_prologue;
  logic       start_pass;
  logic       warp_request;
  logic [3:0] base_x;
  logic [3:0] base_y;
  logic [5:0] fraction_x;
  logic [5:0] fraction_y;
  logic       stream_busy;
  logic       first_read;
  logic       even_a_en;
  logic [8:0] even_a_addr;
  logic       odd_a_en;
  logic [8:0] odd_a_addr;
  logic       template_a_en;
  logic [8:0] template_a_addr;
  logic       template_valid;
  logic       patch_valid;
  logic       beat_first;
  logic       top_odd;
  logic       pass_last;

  logic row_wait;

  ftrk_lane_stream u_stream (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start_prologue  (start_prologue),
    .start_pass      (start_pass),
    .warp_enable     (warp_request),
    .wbuf            (wbuf),
    .tbuf            (tbuf),
    .base_x          (base_x),
    .base_y          (base_y),
    .row_ready       (row_ready),
    .busy            (stream_busy),
    .row_wait        (row_wait),
    .first_read      (first_read),
    .even_a_en       (even_a_en),
    .even_a_addr     (even_a_addr),
    .odd_a_en        (odd_a_en),
    .odd_a_addr      (odd_a_addr),
    .template_a_en   (template_a_en),
    .template_a_addr (template_a_addr),
    .window_b_read   (window_b_read),
    .even_b_addr     (even_b_read_addr),
    .odd_b_addr      (odd_b_read_addr),
    .template_b_read (template_b_read),
    .template_b_addr (template_b_read_addr),
    .template_valid  (template_valid),
    .patch_valid     (patch_valid),
    .beat_first      (beat_first),
    .top_odd         (top_odd),
    .pass_last       (pass_last)
  );

  // Window and template SRAMs
  logic [15:0] even_a_rdata;
  logic [15:0] even_b_rdata;
  logic [15:0] odd_a_rdata;
  logic [15:0] odd_b_rdata;
  logic [15:0] template_a_rdata;
  logic [15:0] template_b_rdata;

  ftrk_sram_2p512x16 u_sram_even (
    .clk     (clk),
    .a_en    (even_a_en),
    .a_we    (1'b0),
    .a_addr  (even_a_addr),
    .a_wdata (16'd0),
    .a_rdata (even_a_rdata),
    .b_en    (even_b_en),
    .b_we    (even_b_we),
    .b_addr  (even_b_addr),
    .b_wdata (even_b_wdata),
    .b_rdata (even_b_rdata)
  );

  ftrk_sram_2p512x16 u_sram_odd (
    .clk     (clk),
    .a_en    (odd_a_en),
    .a_we    (1'b0),
    .a_addr  (odd_a_addr),
    .a_wdata (16'd0),
    .a_rdata (odd_a_rdata),
    .b_en    (odd_b_en),
    .b_we    (odd_b_we),
    .b_addr  (odd_b_addr),
    .b_wdata (odd_b_wdata),
    .b_rdata (odd_b_rdata)
  );

  ftrk_sram_2p512x16 u_sram_tmpl (
    .clk     (clk),
    .a_en    (template_a_en),
    .a_we    (1'b0),
    .a_addr  (template_a_addr),
    .a_wdata (16'd0),
    .a_rdata (template_a_rdata),
    .b_en    (template_b_en),
    .b_we    (template_b_we),
    .b_addr  (template_b_addr),
    .b_wdata (template_b_wdata),
    .b_rdata (template_b_rdata)
  );

  // Datapath clocks
  logic accum_busy;
  logic datapath_clk;
  logic store_clk;

  ftrk_clkgate u_datapath_gate (
    .clk     (clk),
    .enable  (template_valid | accum_busy | start_pass),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  ftrk_clkgate u_store_gate (
    .clk     (clk),
    .enable  (template_valid),
    .scan_en (scan_en),
    .gclk    (store_clk)
  );

  // Template gradients
  logic [1:0][8:0] grad_x;
  logic [1:0][8:0] grad_y;
  logic [1:0][7:0] value_late;
  logic [1:0][8:0] grad_x_late;
  logic [1:0][8:0] grad_y_late;

  ftrk_lane_grad u_grad (
    .clk              (datapath_clk),
    .store_clk        (store_clk),
    .template_valid   (template_valid),
    .beat_first       (beat_first),
    .template_a_rdata (template_a_rdata),
    .template_b_rdata (template_b_rdata),
    .grad_x           (grad_x),
    .grad_y           (grad_y),
    .value_late       (value_late),
    .grad_x_late      (grad_x_late),
    .grad_y_late      (grad_y_late)
  );

  // Warp
  logic [1:0][15:0] error;

  ftrk_lane_warp u_warp (
    .clk          (datapath_clk),
    .patch_valid  (patch_valid),
    .beat_first   (beat_first),
    .top_odd      (top_odd),
    .base_x_odd   (base_x[0]),
    .fraction_x   (fraction_x),
    .fraction_y   (fraction_y),
    .even_a_rdata (even_a_rdata),
    .even_b_rdata (even_b_rdata),
    .odd_a_rdata  (odd_a_rdata),
    .odd_b_rdata  (odd_b_rdata),
    .value_late   (value_late),
    .error        (error)
  );

  // Normal equation sums
  logic               hessian_pass;
  logic               hessian_ready;
  logic               sums_ready;
  logic [23:0]        gxx;
  logic signed [24:0] gxy;
  logic [23:0]        gyy;
  logic signed [30:0] sum_x;
  logic signed [30:0] sum_y;

  ftrk_lane_accum u_accum (
    .clk            (clk),
    .datapath_clk   (datapath_clk),
    .rst_n          (core_rst_n),
    .clear          (start_pass),
    .hessian_enable (hessian_pass),
    .patch_valid    (patch_valid),
    .pass_last      (pass_last),
    .grad_x         (grad_x),
    .grad_y         (grad_y),
    .grad_x_late    (grad_x_late),
    .grad_y_late    (grad_y_late),
    .error          (error),
    .busy           (accum_busy),
    .hessian_ready  (hessian_ready),
    .sums_ready     (sums_ready),
    .gxx            (gxx),
    .gxy            (gxy),
    .gyy            (gyy),
    .sum_x          (sum_x),
    .sum_y          (sum_y)
  );

  // Solve
  logic        solve_done;
  logic        low_texture;
  logic [11:0] delta_x;
  logic [11:0] delta_y;
  logic [10:0] magnitude_x;
  logic [10:0] magnitude_y;

  ftrk_lane_solve u_solve (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hessian_ready (hessian_ready),
    .sums_ready    (sums_ready),
    .hessian_pass  (hessian_pass),
    .det_min       (cfg[15:0]),
    .gxx           (gxx),
    .gxy           (gxy),
    .gyy           (gyy),
    .sum_x         (sum_x),
    .sum_y         (sum_y),
    .done          (solve_done),
    .low_texture   (low_texture),
    .delta_x       (delta_x),
    .delta_y       (delta_y),
    .magnitude_x   (magnitude_x),
    .magnitude_y   (magnitude_y)
  );

  // Commands, iterations and results
  logic        own_valid;
  logic [63:0] own_data;
  logic        own_take;

  ftrk_lane_ctrl u_ctrl (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .feat_valid           (feat_valid),
    .feat_ready           (feat_ready),
    .feat_data            (feat_data),
    .epsilon              (cfg[23:16]),
    .max_iterations       (cfg[31:24]),
    .template_complete    (template_complete),
    .stream_busy          (stream_busy),
    .first_read           (first_read),
    .solve_done           (solve_done),
    .low_texture          (low_texture),
    .delta_x              (delta_x),
    .delta_y              (delta_y),
    .magnitude_x          (magnitude_x),
    .magnitude_y          (magnitude_y),
    .own_take             (own_take),
    .start_prologue       (start_prologue),
    .start_pass           (start_pass),
    .warp_request         (warp_request),
    .wbuf                 (wbuf),
    .tbuf                 (tbuf),
    .base_x               (base_x),
    .base_y               (base_y),
    .fraction_x           (fraction_x),
    .fraction_y           (fraction_y),
    .hessian_pass         (hessian_pass),
    .clear_level          (clear_level),
    .own_valid            (own_valid),
    .own_data             (own_data),
    .results              (results),
    .row_wait             (row_wait),
    .max_iteration_cycles (max_iteration_cycles)
  );

  // Result chain
  ftrk_lane_merge u_merge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .own_valid  (own_valid),
    .own_data   (own_data),
    .own_take   (own_take),
    .rin_valid  (rin_valid),
    .rin_ready  (rin_ready),
    .rin_data   (rin_data),
    .rout_valid (rout_valid),
    .rout_ready (rout_ready),
    .rout_data  (rout_data)
  );

endmodule
