// Harris corner detector
module ftrk_harris (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tlast,
  input  logic        pix_tuser,
  input  logic [15:0] cfg_rows,
  input  logic [7:0]  cfg_harris_k,
  input  logic [15:0] cfg_threshold,
  input  logic        det_slot,
  output logic        frame_start,
  output logic        frame_end,
  output logic        tab_req,
  output logic [7:0]  tab_addr,
  output logic [63:0] tab_wdata,
  input  logic        tab_gnt
);

  logic [14:0] valid;

  logic [14:0] stage_clk;

  logic [8:0]  column_count;
  logic [8:0]  row_count;
  logic [8:0]  pixel_column;
  logic [8:0]  pixel_row;
  logic        last_pixel;
  logic        end_pending;
  logic        select_busy;

  logic [7:0]  pixel0;
  logic [8:0]  column0;
  logic [8:0]  row0;
  logic        first0;
  logic        last0;
  logic [7:0]  pixel1;
  logic [8:0]  column1;
  logic        odd1;
  logic [7:0]  pixel2;
  logic [8:0]  column2;
  logic        odd2;
  logic [15:0] pixel_lines;

  logic [9:0]  smooth3;
  logic [8:0]  difference3;
  logic [8:0]  column3;
  logic        odd3;

  logic [9:0]  smooth_left;
  logic [9:0]  smooth_centre;
  logic [8:0]  difference_left;
  logic [8:0]  difference_centre;
  logic [10:0] ix4;
  logic [10:0] iy4;
  logic [8:0]  column4;
  logic        odd4;

  logic [21:0] xx_sum;
  logic [21:0] xx_carry;
  logic [21:0] yy_sum;
  logic [21:0] yy_carry;
  logic [21:0] xy_sum;
  logic [21:0] xy_carry;
  logic [21:0] xx_sum5;
  logic [21:0] xx_carry5;
  logic [21:0] yy_sum5;
  logic [21:0] yy_carry5;
  logic [21:0] xy_sum5;
  logic [21:0] xy_carry5;
  logic [8:0]  column5;
  logic        odd5;
  logic [21:0] xx_product;
  logic [21:0] yy_product;
  logic [21:0] xy_product;

  logic [9:0]  pxx6;
  logic [9:0]  pyy6;
  logic [10:0] pxy6;
  logic [8:0]  column6;
  logic        odd6;
  logic [30:0] tensor_write;
  logic [31:0] tensor_line0;
  logic [31:0] tensor_line1;

  logic [11:0] vertical_xx7;
  logic [11:0] vertical_yy7;
  logic [12:0] vertical_xy7;
  logic [8:0]  column7;

  logic [11:0] vertical_xx_left;
  logic [11:0] vertical_xx_centre;
  logic [11:0] vertical_yy_left;
  logic [11:0] vertical_yy_centre;
  logic [12:0] vertical_xy_left;
  logic [12:0] vertical_xy_centre;
  logic [13:0] sxx8;
  logic [13:0] syy8;
  logic [14:0] sxy8;
  logic [8:0]  column8;

  logic [27:0] direct_sum;
  logic [27:0] direct_carry;
  logic [29:0] cross_sum;
  logic [29:0] cross_carry;
  logic [27:0] direct_sum9;
  logic [27:0] direct_carry9;
  logic [29:0] cross_sum9;
  logic [29:0] cross_carry9;
  logic [14:0] trace9;
  logic [8:0]  column9;

  logic [29:0] square_sum;
  logic [29:0] square_carry;
  logic [27:0] direct10;
  logic [26:0] cross10;
  logic [29:0] square_sum10;
  logic [29:0] square_carry10;
  logic [8:0]  column10;

  logic [29:0] square_total;
  logic [27:0] det11;
  logic [28:0] square11;
  logic [8:0]  column11;

  logic [36:0] weighted_sum;
  logic [36:0] weighted_carry;
  logic [27:0] det12;
  logic [36:0] weighted_sum12;
  logic [36:0] weighted_carry12;
  logic [8:0]  column12;

  logic [36:0] weighted_total;
  logic [27:0] det13;
  logic [28:0] weighted13;
  logic [8:0]  column13;

  logic [30:0] response;
  logic [13:0] score14;
  logic [8:0]  column14;
  logic [31:0] score_lines;

  // Count columns and rows
  assign pixel_column = pix_tuser ? 9'd0 : column_count;
  assign pixel_row    = pix_tuser ? 9'd0 : row_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_count <= '0;
      row_count    <= '0;
    end else if (pix_tvalid) begin
      column_count <= pix_tlast ? 9'd0 : pixel_column + 9'd1;
      row_count    <= pix_tlast ? pixel_row + 9'd1 : pixel_row;
    end
  end

  // Advance the valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[13:0], pix_tvalid};
    end
  end

  // Gate each stage on the item that enters it
  ftrk_clkgate u_stage0_gate (
    .clk     (clk),
    .enable  (pix_tvalid),
    .scan_en (scan_en),
    .gclk    (stage_clk[0])
  );

  for (genvar k = 1; k < 15; k++) begin : g_stage_gate
    ftrk_clkgate u_gate (
      .clk     (clk),
      .enable  (valid[k-1]),
      .scan_en (scan_en),
      .gclk    (stage_clk[k])
    );
  end

  // Register the pixel
  always_ff @(posedge stage_clk[0]) begin
    pixel0  <= pix_tdata;
    column0 <= pixel_column;
    row0    <= pixel_row;
    first0  <= pix_tuser;
    last0   <= pix_tlast;
  end

  always_ff @(posedge stage_clk[1]) begin
    pixel1  <= pixel0;
    column1 <= column0;
    odd1    <= row0[0];
  end

  always_ff @(posedge stage_clk[2]) begin
    pixel2  <= pixel1;
    column2 <= column1;
    odd2    <= odd1;
  end

  // Pixel lines, row y-2 in the high byte and row y-1 in the low byte
  ftrk_sram_2p512x16 u_sram_pixels (
    .clk     (clk),
    .a_en    (valid[0]),
    .a_we    (1'b0),
    .a_addr  (column0),
    .a_wdata ('0),
    .a_rdata (pixel_lines),
    .b_en    (valid[2]),
    .b_we    (1'b1),
    .b_addr  (column2),
    .b_wdata ({pixel_lines[7:0], pixel2}),
    .b_rdata ()
  );

  // Smooth and difference each column
  always_ff @(posedge stage_clk[3]) begin
    smooth3     <= 10'(pixel_lines[15:8]) + {1'b0, pixel_lines[7:0], 1'b0} + 10'(pixel2);
    difference3 <= 9'(pixel2) - 9'(pixel_lines[15:8]);
    column3     <= column2;
    odd3        <= odd2;
  end

  // Sobel gradients at column x-1
  always_ff @(posedge stage_clk[4]) begin
    smooth_left       <= smooth_centre;
    smooth_centre     <= smooth3;
    difference_left   <= difference_centre;
    difference_centre <= difference3;
    ix4               <= 11'(smooth3) - 11'(smooth_left);
    iy4               <= 11'(signed'(difference_left)) + (11'(signed'(difference_centre)) << 1) + 11'(signed'(difference3));
    column4           <= column3 - 9'd1;
    odd4              <= odd3;
  end

  // Gradient products
  ftrk_harris_square #(
    .WIDTH  (11),
    .SIGNED (1'b1)
  ) u_xx_square (
    .a     (ix4),
    .sum   (xx_sum),
    .carry (xx_carry)
  );

  ftrk_harris_square #(
    .WIDTH  (11),
    .SIGNED (1'b1)
  ) u_yy_square (
    .a     (iy4),
    .sum   (yy_sum),
    .carry (yy_carry)
  );

  ftrk_harris_product #(
    .A_WIDTH (11),
    .B_WIDTH (11),
    .SIGNED  (1'b1)
  ) u_xy_product (
    .a     (ix4),
    .b     (iy4),
    .sum   (xy_sum),
    .carry (xy_carry)
  );

  always_ff @(posedge stage_clk[5]) begin
    xx_sum5   <= xx_sum;
    xx_carry5 <= xx_carry;
    yy_sum5   <= yy_sum;
    yy_carry5 <= yy_carry;
    xy_sum5   <= xy_sum;
    xy_carry5 <= xy_carry;
    column5   <= column4;
    odd5      <= odd4;
  end

  assign xx_product = xx_sum5 + xx_carry5;
  assign yy_product = yy_sum5 + yy_carry5;
  assign xy_product = xy_sum5 + xy_carry5;

  always_ff @(posedge stage_clk[6]) begin
    pxx6    <= xx_product[19:10];
    pyy6    <= yy_product[19:10];
    pxy6    <= xy_product[20:10];
    column6 <= column5;
    odd6    <= odd5;
  end

  // Tensor lines, one product row in each SRAM, written alternately
  assign tensor_write = {pxy6, pyy6, pxx6};

  ftrk_sram_2p512x32 u_sram_tensor0 (
    .clk     (clk),
    .a_en    (valid[4]),
    .a_we    (1'b0),
    .a_addr  (column4),
    .a_wdata ('0),
    .a_rdata (tensor_line0),
    .b_en    (valid[6] & odd6),
    .b_we    (1'b1),
    .b_addr  (column6),
    .b_wdata ({1'b0, tensor_write}),
    .b_rdata ()
  );

  ftrk_sram_2p512x32 u_sram_tensor1 (
    .clk     (clk),
    .a_en    (valid[4]),
    .a_we    (1'b0),
    .a_addr  (column4),
    .a_wdata ('0),
    .a_rdata (tensor_line1),
    .b_en    (valid[6] & ~odd6),
    .b_we    (1'b1),
    .b_addr  (column6),
    .b_wdata ({1'b0, tensor_write}),
    .b_rdata ()
  );

  // Sum three product rows
  always_ff @(posedge stage_clk[7]) begin
    vertical_xx7 <= 12'(pxx6) + 12'(tensor_line0[9:0]) + 12'(tensor_line1[9:0]);
    vertical_yy7 <= 12'(pyy6) + 12'(tensor_line0[19:10]) + 12'(tensor_line1[19:10]);
    vertical_xy7 <= 13'(signed'(pxy6)) + 13'(signed'(tensor_line0[30:20])) + 13'(signed'(tensor_line1[30:20]));
    column7      <= column6 - 9'd1;
  end

  // Sum three columns
  always_ff @(posedge stage_clk[8]) begin
    vertical_xx_left   <= vertical_xx_centre;
    vertical_xx_centre <= vertical_xx7;
    vertical_yy_left   <= vertical_yy_centre;
    vertical_yy_centre <= vertical_yy7;
    vertical_xy_left   <= vertical_xy_centre;
    vertical_xy_centre <= vertical_xy7;
    sxx8               <= 14'(vertical_xx_left) + 14'(vertical_xx_centre) + 14'(vertical_xx7);
    syy8               <= 14'(vertical_yy_left) + 14'(vertical_yy_centre) + 14'(vertical_yy7);
    sxy8               <= 15'(signed'(vertical_xy_left)) + 15'(signed'(vertical_xy_centre)) + 15'(signed'(vertical_xy7));
    column8            <= column7;
  end

  // Determinant products and trace
  ftrk_harris_product #(
    .A_WIDTH (14),
    .B_WIDTH (14),
    .SIGNED  (1'b0)
  ) u_direct_product (
    .a     (sxx8),
    .b     (syy8),
    .sum   (direct_sum),
    .carry (direct_carry)
  );

  ftrk_harris_square #(
    .WIDTH  (15),
    .SIGNED (1'b1)
  ) u_cross_square (
    .a     (sxy8),
    .sum   (cross_sum),
    .carry (cross_carry)
  );

  always_ff @(posedge stage_clk[9]) begin
    direct_sum9   <= direct_sum;
    direct_carry9 <= direct_carry;
    cross_sum9    <= cross_sum;
    cross_carry9  <= cross_carry;
    trace9        <= 15'(sxx8) + 15'(syy8);
    column9       <= column8;
  end

  // Square the trace
  ftrk_harris_square #(
    .WIDTH  (15),
    .SIGNED (1'b0)
  ) u_trace_square (
    .a     (trace9),
    .sum   (square_sum),
    .carry (square_carry)
  );

  // Keep 27 bits of sxy * sxy, which never exceeds 9153 * 9153
  always_ff @(posedge stage_clk[10]) begin
    direct10       <= direct_sum9 + direct_carry9;
    cross10        <= cross_sum9[26:0] + cross_carry9[26:0];
    square_sum10   <= square_sum;
    square_carry10 <= square_carry;
    column10       <= column9;
  end

  assign square_total = square_sum10 + square_carry10;

  always_ff @(posedge stage_clk[11]) begin
    det11    <= direct10 - 28'(cross10);
    square11 <= square_total[28:0];
    column11 <= column10;
  end

  // Weight the squared trace by k
  ftrk_harris_product #(
    .A_WIDTH (29),
    .B_WIDTH (8),
    .SIGNED  (1'b0)
  ) u_weighted_product (
    .a     (square11),
    .b     (cfg_harris_k),
    .sum   (weighted_sum),
    .carry (weighted_carry)
  );

  always_ff @(posedge stage_clk[12]) begin
    det12            <= det11;
    weighted_sum12   <= weighted_sum;
    weighted_carry12 <= weighted_carry;
    column12         <= column11;
  end

  assign weighted_total = weighted_sum12 + weighted_carry12;

  always_ff @(posedge stage_clk[13]) begin
    det13      <= det12;
    weighted13 <= weighted_total[36:8];
    column13   <= column12;
  end

  // Compress the response
  // A positive response never exceeds sxx * syy < 2^27, so the score fits in 14 bits and the
  // 65535 limit never acts. A zero response gives zero from the same bits.
  assign response = 31'(signed'(det13)) - 31'(weighted13);

  always_ff @(posedge stage_clk[14]) begin
    score14  <= response[30] ? 14'd0 : response[26:13];
    column14 <= column13;
  end

  // Score lines, row y-4 in the high half and row y-3 in the low half
  ftrk_sram_2p512x32 u_sram_scores (
    .clk     (clk),
    .a_en    (valid[12]),
    .a_we    (1'b0),
    .a_addr  (column12),
    .a_wdata ('0),
    .a_rdata (score_lines),
    .b_en    (valid[14]),
    .b_we    (1'b1),
    .b_addr  (column14),
    .b_wdata ({score_lines[15:0], 16'(score14)}),
    .b_rdata ()
  );

  // Suppress non-maxima and keep the best corner per cell
  ftrk_harris_select u_select (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_rows       (cfg_rows),
    .cfg_threshold  (cfg_threshold),
    .det_slot       (det_slot),
    .row_done       (valid[0] & last0),
    .row_index      (row0),
    .frame_restart  (valid[0] & first0),
    .score_valid    (valid[14]),
    .score_column   (column14),
    .score_above    (score_lines[29:16]),
    .score_middle   (score_lines[13:0]),
    .score_below    (score14),
    .busy           (select_busy),
    .tab_req        (tab_req),
    .tab_addr       (tab_addr),
    .tab_wdata      (tab_wdata),
    .tab_gnt        (tab_gnt)
  );

  // Frame markers
  assign last_pixel = pix_tvalid & pix_tlast & (pixel_row == cfg_rows[8:0] - 9'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_end   <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      frame_start <= pix_tvalid & pix_tuser;
      frame_end   <= end_pending & ~select_busy;
      if (last_pixel) begin
        end_pending <= 1'b1;
      end else if (!select_busy) begin
        end_pending <= 1'b0;
      end
    end
  end

endmodule
