// Read data and row buffers
module ftrk_fetch_data #(
  parameter int ENTRIES = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [63:0]      m_axi_rdata,
  input  logic [1:0]       m_axi_rresp,
  input  logic             m_axi_rlast,
  input  logic             m_axi_rvalid,
  output logic             m_axi_rready,
  input  logic [16:0]      tag_head,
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
  output logic [3:0]       unit_ready,
  output logic             entry_freed,
  output logic [1:0]       entry_freed_lane,
  input  logic [1:0]       phase,
  input  logic [3:0]       read_request,
  output logic [127:0]     read_data,
  output logic [10:0]      read_address,
  output logic [1:0]       read_last
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int ENTRY_BITS = 141;

  // Registered read beat
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_error;

  // Head tag fields
  logic [1:0]  head_lane;
  logic        head_template;
  logic        head_buffer;
  logic        head_first;
  logic [3:0]  head_index;
  logic [2:0]  head_offset;
  logic        odd_half;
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
  logic         extract_buffer;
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
  logic         staging_buffer;
  logic         staging_first;
  logic [3:0]   staging_index;
  logic [1:0]   staging_entry;
  logic [7:0]   staging_word;

  // Pool write port
  logic         window_write;
  logic         staging_write;
  logic         pool_write;
  logic [1:0]   pool_lane;
  logic [ENTRY_BITS-1:0] pool_word;
  logic [ENTRIES-1:0]    free_entries;
  logic [INDEX_BITS-1:0] allocate_index;
  logic [127:0] pair_word;

  // Pool and lane lists
  logic [ENTRIES-1:0][ENTRY_BITS-1:0] pool;
  logic [ENTRIES-1:0]                 pool_gclk;
  logic [ENTRIES-1:0][INDEX_BITS-1:0] next_entry;
  logic [3:0][INDEX_BITS-1:0]         list_head;
  logic [3:0][INDEX_BITS-1:0]         list_tail;
  logic [3:0][INDEX_BITS:0]           list_count;
  logic                               pool_read;
  logic [1:0]                         read_lane;
  logic [INDEX_BITS-1:0]              read_index;
  logic [ENTRY_BITS-1:0]              read_word;

  assign m_axi_rready = rst_n;

  assign head_lane     = tag_head[1:0];
  assign head_template = tag_head[2];
  assign head_buffer   = tag_head[3];
  assign head_first    = tag_head[4];
  assign head_index    = tag_head[8:5];
  assign head_offset   = tag_head[11:9];

  // Register each beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_data  <= '0;
      beat_last  <= 1'b0;
      beat_error <= 1'b0;
    end else begin
      beat_valid <= m_axi_rvalid && !tag_empty;
      if (m_axi_rvalid) begin
        beat_data  <= m_axi_rdata;
        beat_last  <= m_axi_rlast;
        beat_error <= m_axi_rresp[1];
      end
    end
  end

  // Track half and beat
  assign tag_pop           = beat_valid && beat_last && odd_half;
  assign unit_end          = tag_pop;
  assign unit_end_prefetch = tag_head[16];
  assign unit_lane         = head_lane;
  assign unit_window       = !head_template;
  assign unit_context      = tag_head[12];
  assign unit_generation   = tag_head[13];
  assign unit_level        = tag_head[15:14];
  assign unit_error        = error_seen || beat_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_half   <= 1'b0;
      beat_index <= '0;
      error_seen <= 1'b0;
    end else if (beat_valid) begin
      beat_index <= beat_last ? 2'd0 : beat_index + 1'b1;
      if (beat_last) begin
        odd_half <= ~odd_half;
      end
      error_seen <= tag_pop ? 1'b0 : (error_seen || beat_error);
    end
  end

  // Hold row beats
  for (genvar b = 0; b < 4; b++) begin : g_held
    ftrk_clkgate u_gate (
      .clk     (clk),
      .enable  (beat_valid && beat_index == 2'(b) && (head_template || !odd_half)),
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

  assign window_write = beat_valid && !head_template && odd_half;

  // Extract template bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extract_valid  <= 1'b0;
      extract_odd    <= 1'b0;
      extract_offset <= '0;
      extract_lane   <= '0;
      extract_buffer <= 1'b0;
      extract_first  <= 1'b0;
      extract_index  <= '0;
    end else begin
      extract_valid <= beat_valid && beat_last && head_template;
      if (beat_valid && beat_last && head_template) begin
        extract_odd    <= odd_half;
        extract_offset <= head_offset;
        extract_lane   <= head_lane;
        extract_buffer <= head_buffer;
        extract_first  <= head_first;
        extract_index  <= head_index;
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
  assign staging_word  = {staging_index, 4'd0} + {3'd0, staging_index, 1'b0} + {3'd0, staging_entry, 3'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_left   <= '0;
      staging_lane   <= '0;
      staging_buffer <= 1'b0;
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

  // Select the pool write
  always_comb begin
    pool_write = window_write || staging_write;
    if (window_write) begin
      pool_lane = head_lane;
      pool_word = {2'd3, 1'b0, head_first && beat_index == 2'd0, head_buffer, head_index, beat_index, 2'b00, pair_word};
    end else begin
      pool_lane = staging_lane;
      case (staging_entry)
        2'd0:    pool_word = {2'd3, 1'b1, staging_first, staging_buffer, staging_word, staging[127:0]};
        2'd1:    pool_word = {2'd3, 1'b1, 1'b0, staging_buffer, staging_word, staging[255:128]};
        default: pool_word = {2'd0, 1'b1, 1'b0, staging_buffer, staging_word, 96'd0, staging[287:256]};
      endcase
    end
  end

  // Allocate lowest free entry
  always_comb begin
    allocate_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free_entries[e]) begin
        allocate_index = INDEX_BITS'(e);
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_pool
    ftrk_clkgate u_gate (
      .clk     (clk),
      .enable  (pool_write && allocate_index == INDEX_BITS'(e)),
      .scan_en (scan_en),
      .gclk    (pool_gclk[e])
    );

    always_ff @(posedge pool_gclk[e]) begin
      pool[e] <= pool_word;
    end
  end

  // Each lane reads the pool in its own cycle of four, one entry of four writes at a time
  assign read_lane  = phase;
  assign pool_read  = read_request[read_lane];
  assign read_index = list_head[read_lane];
  assign read_word  = pool[read_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data    <= '0;
      read_address <= '0;
      read_last    <= '0;
    end else if (pool_read) begin
      read_data    <= read_word[127:0];
      read_address <= read_word[138:128];
      read_last    <= read_word[140:139];
    end
  end

  // Link entries per lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_entries <= '1;
      next_entry   <= '0;
      list_head    <= '0;
      list_tail    <= '0;
      list_count   <= '0;
      entry_freed  <= 1'b0;
      entry_freed_lane     <= '0;
      unit_ready   <= '0;
    end else begin
      entry_freed <= pool_read;
      entry_freed_lane     <= read_lane;
      unit_ready  <= '0;

      for (int lane = 0; lane < 4; lane++) begin
        if (pool_read && read_lane == 2'(lane)) begin
          list_head[lane] <= next_entry[list_head[lane]];
        end
        if (pool_write && pool_lane == 2'(lane)) begin
          list_tail[lane] <= allocate_index;
          if (list_count[lane] == '0 || (list_count[lane] == 1 && pool_read && read_lane == 2'(lane))) begin
            list_head[lane] <= allocate_index;
          end else begin
            next_entry[list_tail[lane]] <= allocate_index;
          end
        end
        list_count[lane] <= list_count[lane]
                            + ((pool_write && pool_lane == 2'(lane)) ? 1'b1 : 1'b0)
                            - ((pool_read && read_lane == 2'(lane)) ? 1'b1 : 1'b0);
      end

      if (pool_read) begin
        free_entries[read_index] <= 1'b1;
      end
      if (pool_write) begin
        free_entries[allocate_index] <= 1'b0;
      end

      // Release complete units
      if (window_write && beat_last) begin
        unit_ready[head_lane] <= 1'b1;
      end
      if (staging_write && staging_left == 2'd1) begin
        unit_ready[staging_lane] <= 1'b1;
      end
    end
  end

endmodule
