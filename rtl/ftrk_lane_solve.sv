// Update solve
module ftrk_lane_solve (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               hessian_ready,
  input  logic               sums_ready,
  input  logic               hessian_pass,
  input  logic [15:0]        det_min,
  input  logic [23:0]        gxx,
  input  logic signed [24:0] gxy,
  input  logic [23:0]        gyy,
  input  logic signed [30:0] sum_x,
  input  logic signed [30:0] sum_y,
  output logic               done,
  output logic               low_texture,
  output logic [11:0]        delta_x,
  output logic [11:0]        delta_y,
  output logic [10:0]        magnitude_x,
  output logic [10:0]        magnitude_y
);

  localparam logic [4:0] STEP_DET  = 5'd5;
  localparam logic [4:0] STEP_SIGN = 5'd9;
  localparam logic [4:0] STEP_LOAD = 5'd10;
  localparam logic [4:0] STEP_LAST = 5'd23;

  logic       running;
  logic [4:0] step;
  logic       start;

  // Start the determinant products as soon as the Hessian is final, so that the error sums
  // arrive exactly when step 2 needs them.
  assign start = hessian_pass ? hessian_ready : sums_ready;

  // Step through the solve
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= '0;
    end else if (start) begin
      running <= 1'b1;
      step    <= hessian_pass ? 5'd0 : 5'd2;
    end else if (running) begin
      step <= step + 5'd1;
      if (step == STEP_LAST) begin
        running <= 1'b0;
      end
    end
  end

  assign done = running & (step == STEP_LAST);

  // Decode the wide enables a cycle early
  logic det_strobe;
  logic sign_strobe;
  logic load;
  logic divide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_strobe  <= 1'b0;
      sign_strobe <= 1'b0;
      load        <= 1'b0;
      divide      <= 1'b0;
    end else begin
      det_strobe  <= running & hessian_pass & (step == STEP_DET - 5'd1);
      sign_strobe <= running & (step == STEP_SIGN - 5'd1);
      load        <= running & (step == STEP_LOAD - 5'd1);
      divide      <= running & (step >= STEP_LOAD) & (step < STEP_LAST - 5'd1);
    end
  end

  logic solve_clk;

  ftrk_clkgate u_gate (
    .clk     (clk),
    .enable  (running),
    .scan_en (scan_en),
    .gclk    (solve_clk)
  );

  // Choose the operands of both products
  logic signed [24:0] gxy_negative;
  logic signed [24:0] gxy_magnitude;
  logic signed [16:0] gyy_low;
  logic signed [16:0] gyy_high;
  logic signed [16:0] gxy_low;
  logic signed [16:0] gxy_high;
  logic signed [16:0] sum_x_low;
  logic signed [16:0] sum_x_high;
  logic signed [16:0] sum_y_low;
  logic signed [16:0] sum_y_high;

  assign gxy_negative  = -gxy;
  assign gxy_magnitude = gxy[24] ? gxy_negative : gxy;
  assign gyy_low       = {1'b0, gyy[15:0]};
  assign gyy_high      = {9'd0, gyy[23:16]};
  assign gxy_low       = {1'b0, gxy_magnitude[15:0]};
  assign gxy_high      = {9'd0, gxy_magnitude[23:16]};
  assign sum_x_low     = {1'b0, sum_x[15:0]};
  assign sum_x_high    = {{2{sum_x[30]}}, sum_x[30:16]};
  assign sum_y_low     = {1'b0, sum_y[15:0]};
  assign sum_y_high    = {{2{sum_y[30]}}, sum_y[30:16]};

  logic               issue;
  logic               clear;
  logic               upper;
  logic signed [24:0] coefficient_x;
  logic signed [24:0] coefficient_y;
  logic signed [16:0] chunk_x;
  logic signed [16:0] chunk_y;

  assign issue = running & (step <= 5'd5);
  assign clear = ~step[0] & (step != 5'd4);
  assign upper = step[0];

  // Products: gxx gyy and gxy gxy, then gyy sum_x - gxy sum_y and gxx sum_y - gxy sum_x
  always_comb begin
    case (step[2:1])
      2'd0: begin
        coefficient_x = {1'b0, gxx};
        chunk_x       = upper ? gyy_high : gyy_low;
        coefficient_y = gxy_magnitude;
        chunk_y       = upper ? gxy_high : gxy_low;
      end
      2'd1: begin
        coefficient_x = {1'b0, gyy};
        chunk_x       = upper ? sum_x_high : sum_x_low;
        coefficient_y = {1'b0, gxx};
        chunk_y       = upper ? sum_y_high : sum_y_low;
      end
      default: begin
        coefficient_x = gxy_negative;
        chunk_x       = upper ? sum_y_high : sum_y_low;
        coefficient_y = gxy_negative;
        chunk_y       = upper ? sum_x_high : sum_x_low;
      end
    endcase
  end

  logic signed [55:0] total_x;
  logic signed [55:0] total_y;

  ftrk_lane_mac u_mac_x (
    .clk         (solve_clk),
    .issue       (issue),
    .clear       (clear),
    .upper       (upper),
    .coefficient (coefficient_x),
    .chunk       (chunk_x),
    .total       (total_x)
  );

  ftrk_lane_mac u_mac_y (
    .clk         (solve_clk),
    .issue       (issue),
    .clear       (clear),
    .upper       (upper),
    .coefficient (coefficient_y),
    .chunk       (chunk_y),
    .total       (total_y)
  );

  // Take the determinant while both totals hold the Hessian products
  logic [47:0] det;

  always_ff @(posedge solve_clk) begin
    if (det_strobe) begin
      det <= total_x[47:0] - total_y[47:0];
    end
  end

  // A zero determinant cannot be divided by, so it counts as low texture whatever det_min is.
  always_ff @(posedge solve_clk) begin
    if (load) begin
      low_texture <= (det < {12'd0, det_min, 20'd0}) | (det == 48'd0);
    end
  end

  // Take the numerator magnitudes and signs
  logic [54:0] numerator_x;
  logic [54:0] numerator_y;
  logic        n_x_negative;
  logic        n_y_negative;

  always_ff @(posedge solve_clk) begin
    if (sign_strobe) begin
      numerator_x  <= total_x[55] ? -total_x[54:0] : total_x[54:0];
      numerator_y  <= total_y[55] ? -total_y[54:0] : total_y[54:0];
      n_x_negative <= total_x[55];
      n_y_negative <= total_y[55];
    end
  end

  // Divide twice the numerator magnitudes by the determinant
  logic [55:0] dividend_x;
  logic [55:0] dividend_y;
  logic [11:0] quotient_x;
  logic [11:0] quotient_y;

  assign dividend_x = {numerator_x, 1'b0};
  assign dividend_y = {numerator_y, 1'b0};

  ftrk_lane_div u_div_x (
    .clk      (solve_clk),
    .load     (load),
    .step     (divide),
    .dividend (dividend_x),
    .divisor  (det),
    .quotient (quotient_x)
  );

  ftrk_lane_div u_div_y (
    .clk      (solve_clk),
    .load     (load),
    .step     (divide),
    .dividend (dividend_y),
    .divisor  (det),
    .quotient (quotient_y)
  );

  // Clamp and give the update the sign opposite to the numerator
  assign magnitude_x = quotient_x[11] ? 11'd2047 : quotient_x[10:0];
  assign magnitude_y = quotient_y[11] ? 11'd2047 : quotient_y[10:0];
  assign delta_x     = n_x_negative ? {1'b0, magnitude_x} : -{1'b0, magnitude_x};
  assign delta_y     = n_y_negative ? {1'b0, magnitude_y} : -{1'b0, magnitude_y};

endmodule
