// Fetch engine and round control
module ftrk_fetch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [15:0]      cfg_rows,
  input  logic [23:0]      cfg_start_delay,
  input  logic [3:0][31:0] cfg_base,
  input  logic             cfg_track_en,
  input  logic             frame_start,
  input  logic             frame_end,
  output logic             det_slot,
  output logic             tab_req,
  output logic             tab_we,
  output logic [7:0]       tab_addr,
  output logic [63:0]      tab_wdata,
  input  logic             tab_gnt,
  input  logic             tab_rvalid,
  input  logic [63:0]      tab_rdata,
  output logic [31:0]      m_axi_araddr,
  output logic [7:0]       m_axi_arlen,
  output logic             m_axi_arvalid,
  input  logic             m_axi_arready,
  input  logic [63:0]      m_axi_rdata,
  input  logic [1:0]       m_axi_rresp,
  input  logic             m_axi_rlast,
  input  logic             m_axi_rvalid,
  output logic             m_axi_rready,
  output logic [3:0]       feat_valid,
  input  logic [3:0]       feat_ready,
  output logic [3:0][47:0] feat_data,
  output logic [3:0]       win_we,
  output logic [3:0][10:0] win_addr,
  output logic [3:0][31:0] win_data,
  input  logic             res_valid,
  output logic             res_ready,
  input  logic [63:0]      res_data,
  output logic             ransac_start,
  output logic             ransac_slot,
  output logic [15:0]      ransac_frame,
  input  logic             ransac_done,
  output logic [15:0]      frames,
  output logic [15:0]      overruns,
  output logic [23:0]      track_cycles,
  output logic [15:0]      max_feature_cycles
);

  localparam int UNITS           = 12;
  localparam int PREFETCH_UNITS  = 6;
  localparam int LANE_UNITS      = 6;
  localparam int LANE_ENTRIES    = 10;
  localparam int PACE_SLACK      = 16;
  localparam int URGENT_UNITS    = 9;
  localparam int START_SPACING   = 240;
  localparam int PREFETCH_CUTOFF = 736;

  // Round state
  logic        round_start;
  logic        round_running;
  logic        round_slot;
  logic        round_done;
  logic [9:0]  round_rows;
  logic [15:0] template_base;
  logic [15:0] window_base;

  // Feature feed
  logic [3:0]       lane_want;
  logic [3:0]       lane_give;
  logic [6:0]       offer_id;
  logic [8:0]       offer_x;
  logic [8:0]       offer_y;
  logic [3:0]       lane_idle;
  logic [3:0]       write_valid;
  logic [3:0][6:0]  write_id;
  logic [3:0][63:0] write_data;
  logic [3:0]       write_accept;
  logic [3:0][15:0] lane_max_cycles;

  // Level results from the chain
  logic        result_valid;
  logic [63:0] result_data;

  // Jobs
  logic [3:0]      template_load;
  logic [3:0][1:0] template_level;
  logic [3:0][8:0] template_column;
  logic [3:0][8:0] template_row;
  logic [3:0][1:0] template_buffer;
  logic [3:0]      template_context;
  logic [3:0]      template_generation;
  logic [3:0]      template_critical;
  logic [3:0]      template_needed;
  logic [3:0]      template_busy;
  logic [3:0]      window_load;
  logic [3:0][1:0] window_level;
  logic [3:0][8:0] window_column;
  logic [3:0][8:0] window_row;
  logic [3:0][3:0] window_pair;
  logic [3:0]      window_context;
  logic [3:0]      window_generation;
  logic [3:0]      oldest;
  logic [3:0][1:0] window_busy;
  logic [3:0]      prefetch_hold;
  logic [3:0]      switch_ready;

  // Feature starts
  logic [3:0]      start_allow;
  logic [3:0]      start_pending;
  logic [3:0]      start_pick;
  logic            start_recent;
  logic [3:0][7:0] start_age;

  // Units in flight
  logic        tag_push;
  logic [17:0] tag_data;
  logic        tag_pop;
  logic [17:0] tag_head;
  logic        tag_empty;
  logic        unit_end;
  logic        unit_end_prefetch;
  logic [1:0]  unit_lane;
  logic        unit_window;
  logic        unit_context;
  logic        unit_generation;
  logic [1:0]  unit_level;
  logic        unit_error;

  // Lane buffers
  logic [3:0]   entry_push;
  logic [140:0] entry_word;
  logic [3:0]   entry_pop;
  logic [3:0]   first_write;
  logic [3:0]   first_template;
  logic [3:0][1:0] first_buffer;
  logic [3:0]   last_template;
  logic [3:0]   pair_end;

  // Register chain results
  assign res_ready = rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_data  <= '0;
    end else begin
      result_valid <= res_valid;
      if (res_valid) begin
        result_data <= res_data;
      end
    end
  end

  ftrk_fetch_round u_round (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_rows           (cfg_rows),
    .cfg_start_delay    (cfg_start_delay),
    .cfg_base           (cfg_base),
    .cfg_track_en       (cfg_track_en),
    .frame_start        (frame_start),
    .frame_end          (frame_end),
    .det_slot           (det_slot),
    .round_start        (round_start),
    .round_running      (round_running),
    .round_slot         (round_slot),
    .round_rows         (round_rows),
    .template_base      (template_base),
    .window_base        (window_base),
    .round_done         (round_done),
    .lane_max_cycles    (lane_max_cycles),
    .ransac_start       (ransac_start),
    .ransac_slot        (ransac_slot),
    .ransac_frame       (ransac_frame),
    .ransac_done        (ransac_done),
    .frames             (frames),
    .overruns           (overruns),
    .track_cycles       (track_cycles),
    .max_feature_cycles (max_feature_cycles)
  );

  ftrk_fetch_feed u_feed (
    .clk           (clk),
    .rst_n         (rst_n),
    .round_start   (round_start),
    .round_running (round_running),
    .round_slot    (round_slot),
    .round_done    (round_done),
    .tab_req       (tab_req),
    .tab_we        (tab_we),
    .tab_addr      (tab_addr),
    .tab_wdata     (tab_wdata),
    .tab_gnt       (tab_gnt),
    .tab_rvalid    (tab_rvalid),
    .tab_rdata     (tab_rdata),
    .lane_want     (lane_want),
    .lane_give     (lane_give),
    .offer_id      (offer_id),
    .offer_x       (offer_x),
    .offer_y       (offer_y),
    .lane_idle     (lane_idle),
    .write_valid   (write_valid),
    .write_id      (write_id),
    .write_data    (write_data),
    .write_accept  (write_accept)
  );

  // Space the lanes' feature starts (level-2 commands) by START_SPACING cycles. Lanes
  // that run equal features would otherwise switch levels together, and the port
  // serves only two switches at the lanes' write rate. A level takes about 965 cycles
  // from one switch to the next, so starts 240 cycles apart keep the switches of equal
  // features at least 240 cycles apart, and a switch's first nine pairs are granted
  // within about 180 cycles. The turn to start is registered and goes to one waiting
  // lane at a time, the lowest-numbered first.
  always_comb begin
    start_recent = start_pick != '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (start_age[lane] < 8'(START_SPACING)) begin
        start_recent = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_age   <= {4{8'(START_SPACING)}};
      start_allow <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (start_pick[lane]) begin
          start_age[lane] <= '0;
        end else if (start_age[lane] < 8'(START_SPACING)) begin
          start_age[lane] <= start_age[lane] + 8'd1;
        end
      end
      start_allow <= '0;
      if (!start_recent) begin
        for (int lane = 3; lane >= 0; lane--) begin
          if (start_pending[lane]) begin
            start_allow <= 4'b0001 << lane;
          end
        end
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    ftrk_fetch_lane #(
      .PREFETCH_CUTOFF (PREFETCH_CUTOFF)
    ) u_control (
      .clk                 (clk),
      .rst_n               (rst_n),
      .round_start         (round_start),
      .round_running       (round_running),
      .rows                (round_rows),
      .want                (lane_want[lane]),
      .give                (lane_give[lane]),
      .offer_id            (offer_id),
      .offer_x             (offer_x),
      .offer_y             (offer_y),
      .result_valid        (result_valid),
      .result_data         (result_data),
      .unit_done           (unit_end && unit_lane == 2'(lane)),
      .unit_window         (unit_window),
      .unit_context        (unit_context),
      .unit_generation     (unit_generation),
      .unit_level          (unit_level),
      .unit_error          (unit_error),
      .template_load       (template_load[lane]),
      .template_level      (template_level[lane]),
      .template_column     (template_column[lane]),
      .template_row        (template_row[lane]),
      .template_buffer     (template_buffer[lane]),
      .template_context    (template_context[lane]),
      .template_generation (template_generation[lane]),
      .template_critical   (template_critical[lane]),
      .template_needed     (template_needed[lane]),
      .template_busy       (template_busy[lane]),
      .window_load         (window_load[lane]),
      .window_level        (window_level[lane]),
      .window_column       (window_column[lane]),
      .window_row          (window_row[lane]),
      .window_pair         (window_pair[lane]),
      .window_context      (window_context[lane]),
      .window_generation   (window_generation[lane]),
      .oldest              (oldest[lane]),
      .window_busy         (window_busy[lane]),
      .switch_ready        (switch_ready[lane]),
      .prefetch_hold       (prefetch_hold[lane]),
      .first_write         (first_write[lane]),
      .first_template      (first_template[lane]),
      .first_buffer        (first_buffer[lane]),
      .last_template       (last_template[lane]),
      .pair_end            (pair_end[lane]),
      .start_allow         (start_allow[lane]),
      .start_pending       (start_pending[lane]),
      .start_pick          (start_pick[lane]),
      .feat_valid          (feat_valid[lane]),
      .feat_ready          (feat_ready[lane]),
      .feat_data           (feat_data[lane]),
      .write_valid         (write_valid[lane]),
      .write_id            (write_id[lane]),
      .write_data          (write_data[lane]),
      .write_accept        (write_accept[lane]),
      .idle                (lane_idle[lane]),
      .max_cycles          (lane_max_cycles[lane])
    );

    ftrk_fetch_write #(
      .ENTRIES (LANE_ENTRIES)
    ) u_write (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .entry_push     (entry_push[lane]),
      .entry_word     (entry_word),
      .entry_pop      (entry_pop[lane]),
      .win_we         (win_we[lane]),
      .win_addr       (win_addr[lane]),
      .win_data       (win_data[lane]),
      .first_write    (first_write[lane]),
      .first_template (first_template[lane]),
      .first_buffer   (first_buffer[lane]),
      .last_template  (last_template[lane]),
      .pair_end       (pair_end[lane])
    );
  end

  ftrk_fetch_request #(
    .UNITS          (UNITS),
    .PREFETCH_UNITS (PREFETCH_UNITS),
    .LANE_UNITS     (LANE_UNITS),
    .PACE_SLACK     (PACE_SLACK),
    .URGENT_UNITS   (URGENT_UNITS)
  ) u_request (
    .clk                 (clk),
    .rst_n               (rst_n),
    .template_base       (template_base),
    .window_base         (window_base),
    .template_load       (template_load),
    .template_level      (template_level),
    .template_column     (template_column),
    .template_row        (template_row),
    .template_buffer     (template_buffer),
    .template_context    (template_context),
    .template_generation (template_generation),
    .template_critical   (template_critical),
    .template_needed     (template_needed),
    .template_busy       (template_busy),
    .window_load         (window_load),
    .window_level        (window_level),
    .window_column       (window_column),
    .window_row          (window_row),
    .window_pair         (window_pair),
    .window_context      (window_context),
    .window_generation   (window_generation),
    .oldest              (oldest),
    .window_busy         (window_busy),
    .switch_ready        (switch_ready),
    .prefetch_hold       (prefetch_hold),
    .unit_end            (unit_end),
    .unit_end_prefetch   (unit_end_prefetch),
    .unit_end_lane       (unit_lane),
    .tag_push            (tag_push),
    .tag_data            (tag_data),
    .m_axi_araddr        (m_axi_araddr),
    .m_axi_arlen         (m_axi_arlen),
    .m_axi_arvalid       (m_axi_arvalid),
    .m_axi_arready       (m_axi_arready),
    .m_axi_rready        (m_axi_rready)
  );

  // Tags of units in flight
  ftrk_fetch_fifo #(
    .WIDTH (18),
    .DEPTH (UNITS)
  ) u_tags (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (tag_push),
    .push_data (tag_data),
    .pop       (tag_pop),
    .head      (tag_head),
    .empty     (tag_empty),
    .count     ()
  );

  ftrk_fetch_data #(
    .LANE_ENTRIES (LANE_ENTRIES)
  ) u_data (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .tag_head          (tag_head),
    .tag_empty         (tag_empty),
    .tag_pop           (tag_pop),
    .unit_end          (unit_end),
    .unit_end_prefetch (unit_end_prefetch),
    .unit_lane         (unit_lane),
    .unit_window       (unit_window),
    .unit_context      (unit_context),
    .unit_generation   (unit_generation),
    .unit_level        (unit_level),
    .unit_error        (unit_error),
    .entry_push        (entry_push),
    .entry_word        (entry_word),
    .entry_pop         (entry_pop)
  );

endmodule
