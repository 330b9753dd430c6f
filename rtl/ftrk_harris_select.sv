// Corner selection per grid cell
module ftrk_harris_select
  import ftrk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] cfg_rows,
  input  logic [15:0] cfg_threshold,
  input  logic        det_slot,
  input  logic        row_done,
  input  logic [8:0]  row_index,
  input  logic        frame_restart,
  input  logic        score_valid,
  input  logic [8:0]  score_column,
  input  logic [13:0] score_above,
  input  logic [13:0] score_middle,
  input  logic [13:0] score_below,
  output logic        busy,
  output logic        tab_req,
  output logic [7:0]  tab_addr,
  output logic [63:0] tab_wdata,
  input  logic        tab_gnt
);

  logic        valid15;
  logic        valid16;
  logic        window_clk;
  logic        corner_clk;

  logic [13:0] left_above;
  logic [13:0] left_middle;
  logic [13:0] left_below;
  logic [13:0] centre_above;
  logic [13:0] centre_middle;
  logic [13:0] centre_below;
  logic [13:0] right_above;
  logic [13:0] right_middle;
  logic [13:0] right_below;
  logic [8:0]  column15;
  logic        peak;

  logic        corner16;
  logic [13:0] score16;
  logic [8:0]  column16;
  logic        inside16;
  logic [3:0]  cell_column16;
  logic [4:0]  cell_offset16;

  logic [6:0]  cell_height;
  logic        rows_active;
  logic [2:0]  cell_row;
  logic [6:0]  cell_line;
  logic [8:0]  grid_y;

  logic [15:0]       best_valid;
  logic [15:0][13:0] best_score;
  logic [15:0][8:0]  best_x;
  logic [15:0][8:0]  best_y;
  logic [15:0]       best_write;
  logic [15:0]       best_clk;
  logic              candidate;
  logic              better;

  logic        drain_start;
  logic        drain_step;
  logic        entry_load;
  logic        entry_clk;
  logic [3:0]  entry_index;
  logic        entry_found;
  logic [8:0]  entry_x;
  logic [8:0]  entry_y;

  // Advance the valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid15 <= 1'b0;
      valid16 <= 1'b0;
    end else begin
      valid15 <= score_valid;
      valid16 <= valid15;
    end
  end

  // Shift the 3 x 3 score window
  ftrk_clkgate u_window_gate (
    .clk     (clk),
    .enable  (score_valid),
    .scan_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    left_above    <= centre_above;
    left_middle   <= centre_middle;
    left_below    <= centre_below;
    centre_above  <= right_above;
    centre_middle <= right_middle;
    centre_below  <= right_below;
    right_above   <= score_above;
    right_middle  <= score_middle;
    right_below   <= score_below;
    column15      <= score_column - 9'd1;
  end

  // Compare with the eight neighbours, strictly with the four earlier in raster order
  assign peak = (centre_middle > left_above)
              & (centre_middle > centre_above)
              & (centre_middle > right_above)
              & (centre_middle > left_middle)
              & (centre_middle >= right_middle)
              & (centre_middle >= left_below)
              & (centre_middle >= centre_below)
              & (centre_middle >= right_below)
              & ({2'b00, centre_middle} >= cfg_threshold)
              & (centre_middle != 14'd0);

  // Locate the cell column
  ftrk_clkgate u_corner_gate (
    .clk     (clk),
    .enable  (valid15),
    .scan_en (scan_en),
    .gclk    (corner_clk)
  );

  always_ff @(posedge corner_clk) begin
    corner16 <= peak;
    score16  <= centre_middle;
    column16 <= column15;
    inside16 <= (column15 >= 9'd40) & (column15 < 9'd472);
    if (column15 == 9'd40) begin
      cell_column16 <= 4'd0;
      cell_offset16 <= 5'd0;
    end else if (cell_offset16 == 5'd26) begin
      cell_column16 <= cell_column16 + 4'd1;
      cell_offset16 <= 5'd0;
    end else begin
      cell_offset16 <= cell_offset16 + 5'd1;
    end
  end

  // Track the cell row from the input rows
  // An item inside the grid leaves this stage before the last pixel of its input row arrives,
  // so the counters below still describe its row.
  assign cell_height = cfg_rows[9:3] - 7'd10;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_active <= 1'b0;
      cell_row    <= '0;
      cell_line   <= '0;
      grid_y      <= '0;
    end else if (frame_restart) begin
      rows_active <= 1'b0;
    end else if (row_done) begin
      grid_y <= row_index - 9'd2;
      if (row_index == 9'd42) begin
        rows_active <= 1'b1;
        cell_row    <= 3'd0;
        cell_line   <= 7'd0;
      end else if (cell_line == cell_height - 7'd1) begin
        cell_line <= 7'd0;
        cell_row  <= cell_row + 3'd1;
        if (cell_row == 3'd7) begin
          rows_active <= 1'b0;
        end
      end else begin
        cell_line <= cell_line + 7'd1;
      end
    end
  end

  // Keep the first best corner of each cell
  assign candidate = valid16 & corner16 & inside16 & rows_active;
  assign better    = ~best_valid[cell_column16] | (score16 > best_score[cell_column16]);

  for (genvar j = 0; j < 16; j++) begin : g_cell
    logic [13:0] score;
    logic [8:0]  x;
    logic [8:0]  y;

    assign best_write[j] = candidate & better & (cell_column16 == 4'(j));

    ftrk_clkgate u_gate (
      .clk     (clk),
      .enable  (best_write[j]),
      .scan_en (scan_en),
      .gclk    (best_clk[j])
    );

    always_ff @(posedge best_clk[j]) begin
      score <= score16;
      x     <= column16;
      y     <= grid_y;
    end

    assign best_score[j] = score;
    assign best_x[j]     = x;
    assign best_y[j]     = y;
  end

  // Write the cell row after its last corner column
  assign drain_start = valid16 & rows_active & (column16 == 9'd471) & (cell_line == cell_height - 7'd1);
  assign drain_step  = tab_req & tab_gnt;
  assign entry_index = drain_start ? 4'd0 : tab_addr[3:0] + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= '0;
    end else if (frame_restart) begin
      best_valid <= '0;
    end else begin
      for (int j = 0; j < 16; j++) begin
        if (best_write[j]) begin
          best_valid[j] <= 1'b1;
        end else if (drain_step && tab_addr[3:0] == 4'(j)) begin
          best_valid[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tab_req <= 1'b0;
    end else if (drain_start) begin
      tab_req <= 1'b1;
    end else if (drain_step && tab_addr[3:0] == 4'd15) begin
      tab_req <= 1'b0;
    end
  end

  // Load the next table entry
  assign entry_load = drain_start | (drain_step & (tab_addr[3:0] != 4'd15));

  ftrk_clkgate u_entry_gate (
    .clk     (clk),
    .enable  (entry_load),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      tab_addr    <= '0;
      entry_found <= 1'b0;
      entry_x     <= '0;
      entry_y     <= '0;
    end else begin
      tab_addr    <= {det_slot, drain_start ? cell_row : tab_addr[6:4], entry_index};
      entry_found <= best_valid[entry_index];
      entry_x     <= best_valid[entry_index] ? best_x[entry_index] : 9'd0;
      entry_y     <= best_valid[entry_index] ? best_y[entry_index] : 9'd0;
    end
  end

  assign tab_wdata = {42'd0, entry_y, entry_x, entry_found ? ST_DETECTED : ST_NO_CORNER};
  assign busy      = tab_req;

endmodule
