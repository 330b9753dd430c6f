// Read data and row pairing
module ftrk_fetch_data #(
  parameter int LANE_ENTRIES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [63:0]      m_axi_rdata,
  input  logic [1:0]       m_axi_rresp,
  input  logic             m_axi_rlast,
  input  logic             m_axi_rvalid,
  output logic             m_axi_rready,
  input  logic [17:0]      tag_head,
  input  logic             tag_empty,
  output logic             tag_pop,
  output logic             unit_end,
  output logic             unit_end_prefetch,
  output logic [1:0]       unit_lane,
  output logic             unit_window,
  output logic             unit_context,
  output logic             unit_generation,
  output logic [1:0]       unit_level,
  output logic             unit_error,
  output logic [3:0]       entry_push,
  output logic [140:0]     entry_word,
  input  logic [3:0]       entry_pop
);

  localparam int FREE_BITS = $clog2(LANE_ENTRIES + 1);

  // Read port position
  logic        accept;
  logic        receive_end;
  logic        receive_valid;
  logic [17:0] receive_tag;
  logic        receive_window;
  logic        port_odd;
  logic        port_first;
  logic [1:0]  claim;
  logic [FREE_BITS-1:0] receive_free;
  logic        stay_ready;
  logic        odd_ready;
  logic        next_ready;
  logic [3:0][FREE_BITS-1:0] lane_free;

  // Registered read beat
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_error;
  logic        odd_half;
  logic [17:0] beat_tag;

  // Beat tag fields
  logic [1:0]  beat_lane;
  logic        beat_template;
  logic [1:0]  beat_buffer;
  logic        beat_first;
  logic [3:0]  beat_pair;
  logic [2:0]  beat_offset;
  logic [1:0]  beat_index;
  logic        error_seen;

  // Held row
  logic [3:0][63:0] held_row;
  logic [3:0]       held_gclk;

  // Template extraction and staging
  logic         extract_valid;
  logic         extract_odd;
  logic [2:0]   extract_offset;
  logic [1:0]   extract_lane;
  logic [1:0]   extract_buffer;
  logic         extract_first;
  logic [3:0]   extract_index;
  logic [255:0] extract_shifted;
  logic [143:0] extract_bytes;
  logic [143:0] template_even;
  logic         template_even_gclk;
  logic [287:0] staging;
  logic         staging_gclk;
  logic [1:0]   staging_left;
  logic [1:0]   staging_lane;
  logic [1:0]   staging_buffer;
  logic         staging_first;
  logic [3:0]   staging_index;
  logic [1:0]   staging_entry;
  logic [6:0]   staging_word;

  // Lane buffer write
  logic         window_write;
  logic         staging_write;
  logic [1:0]   entry_lane;
  logic [127:0] pair_word;

  // Claim lane buffer entries beat by beat. An odd window beat needs one entry
  // and the first odd template beat the three of its row pair. m_axi_rready is
  // then set a cycle ahead for whatever beat can come next.
  assign accept         = m_axi_rvalid && m_axi_rready;
  assign receive_end    = accept && m_axi_rlast && port_odd;
  assign receive_window = !receive_tag[2];
  assign receive_free   = lane_free[receive_tag[1:0]];
  assign claim          = !port_odd ? 2'd0 : receive_window ? 2'd1 : port_first ? 2'd3 : 2'd0;
  assign tag_pop        = !tag_empty && (!receive_valid || receive_end);

  assign stay_ready = receive_valid ? receive_free >= FREE_BITS'(claim) : !tag_empty;
  assign odd_ready  = receive_free >= (receive_window ? FREE_BITS'(1) : FREE_BITS'(3));
  assign next_ready = !(port_odd && receive_window) || receive_free >= FREE_BITS'(2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_rready  <= 1'b0;
      receive_valid <= 1'b0;
      receive_tag   <= '0;
      port_odd      <= 1'b0;
      port_first    <= 1'b1;
      lane_free     <= {4{FREE_BITS'(LANE_ENTRIES)}};
    end else begin
      if (!accept) begin
        m_axi_rready <= stay_ready;
      end else if (!m_axi_rlast) begin
        m_axi_rready <= next_ready;
      end else if (!port_odd) begin
        m_axi_rready <= odd_ready;
      end else begin
        m_axi_rready <= !tag_empty;
      end

      if (tag_pop) begin
        receive_valid <= 1'b1;
        receive_tag   <= tag_head;
      end else if (receive_end) begin
        receive_valid <= 1'b0;
      end

      if (accept) begin
        port_first <= m_axi_rlast;
        if (m_axi_rlast) begin
          port_odd <= ~port_odd;
        end
      end

      for (int lane = 0; lane < 4; lane++) begin
        lane_free[lane] <= lane_free[lane]
                           - ((accept && receive_tag[1:0] == 2'(lane)) ? FREE_BITS'(claim) : FREE_BITS'(0))
                           + (entry_pop[lane] ? 1'b1 : 1'b0);
      end
    end
  end

  // Register each beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data  <= '0;
      beat_last  <= 1'b0;
      beat_error <= 1'b0;
      odd_half   <= 1'b0;
      beat_tag   <= '0;
    end else begin
      beat_valid <= m_axi_rvalid && m_axi_rready;
      if (m_axi_rvalid && m_axi_rready) begin
        beat_data  <= m_axi_rdata;
        beat_last  <= m_axi_rlast;
        beat_error <= m_axi_rresp[1];
        odd_half   <= port_odd;
        beat_tag   <= receive_tag;
      end
    end
  end

  assign beat_lane     = beat_tag[1:0];
  assign beat_template = beat_tag[2];
  assign beat_buffer   = {beat_tag[17], beat_tag[3]};
  assign beat_first    = beat_tag[4];
  assign beat_pair    = beat_tag[8:5];
  assign beat_offset   = beat_tag[11:9];

  // Report unit ends
  assign unit_end          = beat_valid && beat_last && odd_half;
  assign unit_end_prefetch = beat_tag[16];
  assign unit_lane         = beat_lane;
  assign unit_window       = !beat_template;
  assign unit_context      = beat_tag[12];
  assign unit_generation   = beat_tag[13];
  assign unit_level        = beat_tag[15:14];
  assign unit_error        = error_seen || beat_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= '0;
      error_seen <= 1'b0;
    end else if (beat_valid) begin
      beat_index <= beat_last ? 2'd0 : beat_index + 1'b1;
      error_seen <= unit_end ? 1'b0 : (error_seen || beat_error);
    end
  end

  // Hold row beats
  for (genvar b = 0; b < 4; b++) begin : g_held
    ftrk_clkgate u_gate (
      .clk     (clk),
      .enable  (beat_valid && beat_index == 2'(b) && (beat_template || !odd_half)),
      .scan_en (scan_en),
      .gclk    (held_gclk[b])
    );

    always_ff @(posedge held_gclk[b]) begin
      held_row[b] <= beat_data;
    end
  end

  // Pair even and odd words
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pair_word[32*i +: 32] = {beat_data[16*i +: 16], held_row[beat_index][16*i +: 16]};
    end
  end

  assign window_write = beat_valid && !beat_template && odd_half;

  // Extract template bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extract_valid  <= 1'b0;
      extract_odd    <= 1'b0;
      extract_offset <= '0;
      extract_lane   <= '0;
      extract_buffer <= '0;
      extract_first  <= 1'b0;
      extract_index  <= '0;
    end else begin
      extract_valid <= beat_valid && beat_last && beat_template;
      if (beat_valid && beat_last && beat_template) begin
        extract_odd    <= odd_half;
        extract_offset <= beat_offset;
        extract_lane   <= beat_lane;
        extract_buffer <= beat_buffer;
        extract_first  <= beat_first;
        extract_index  <= beat_pair;
      end
    end
  end

  assign extract_shifted = held_row >> {extract_offset, 3'b000};
  assign extract_bytes   = extract_shifted[143:0];

  ftrk_clkgate u_template_even_gate (
    .clk     (clk),
    .enable  (extract_valid && !extract_odd),
    .scan_en (scan_en),
    .gclk    (template_even_gclk)
  );

  always_ff @(posedge template_even_gclk) begin
    template_even <= extract_bytes;
  end

  ftrk_clkgate u_staging_gate (
    .clk     (clk),
    .enable  (extract_valid && extract_odd),
    .scan_en (scan_en),
    .gclk    (staging_gclk)
  );

  always_ff @(posedge staging_gclk) begin
    staging <= {extract_bytes, template_even};
  end

  // A template row pair is 36 bytes, so it is stored as entries of 4, 4 and 1 writes.
  // They always fit in the cycles while the next unit's even row arrives.
  assign staging_write = staging_left != '0 && !window_write;
  assign staging_entry = 2'd3 - staging_left;
  assign staging_word  = {staging_index, 3'd0} + {3'd0, staging_index} + {3'd0, staging_entry, 2'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_left   <= '0;
      staging_lane   <= '0;
      staging_buffer <= '0;
      staging_first  <= 1'b0;
      staging_index  <= '0;
    end else begin
      if (staging_write) begin
        staging_left <= staging_left - 1'b1;
      end
      if (extract_valid && extract_odd) begin
        staging_left   <= 2'd3;
        staging_lane   <= extract_lane;
        staging_buffer <= extract_buffer;
        staging_first  <= extract_first;
        staging_index  <= extract_index;
      end
    end
  end

  // Select the lane buffer write
  always_comb begin
    if (window_write) begin
      entry_lane = beat_lane;
      entry_word = {2'd3, 1'b0, beat_first && beat_index == 2'd0, beat_buffer[0], beat_pair, beat_index, 2'b00, pair_word};
    end else begin
      entry_lane = staging_lane;
      case (staging_entry)
        2'd0:    entry_word = {2'd3, 1'b1, staging_first, staging_buffer, staging_word, staging[127:0]};
        2'd1:    entry_word = {2'd3, 1'b1, 1'b0, staging_buffer, staging_word, staging[255:128]};
        default: entry_word = {2'd0, 1'b1, 1'b0, staging_buffer, staging_word, 96'd0, staging[287:256]};
      endcase
    end
  end

  always_comb begin
    entry_push = '0;
    if (window_write || staging_write) begin
      entry_push[entry_lane] = 1'b1;
    end
  end

endmodule
