// Bilinear warp
module ftrk_lane_warp (
  input  logic                     clk,
  input  logic                     patch_valid,
  input  logic                     beat_first,
  input  logic                     top_odd,
  input  logic                     base_x_odd,
  input  logic [5:0]               fraction_x,
  input  logic [5:0]               fraction_y,
  input  logic [15:0]              even_a_rdata,
  input  logic [15:0]              even_b_rdata,
  input  logic [15:0]              odd_a_rdata,
  input  logic [15:0]              odd_b_rdata,
  input  logic [1:0][7:0]          value_late,
  output logic [1:0][15:0]         error
);

  logic [15:0] even_last;
  logic [15:0] odd_last;
  logic [15:0] even_previous;
  logic [15:0] odd_previous;
  logic [15:0] top_previous;
  logic [15:0] top_current;
  logic [15:0] bottom_previous;
  logic [15:0] bottom_current;
  logic [23:0] top_pixels;
  logic [23:0] bottom_pixels;

  // Order the words of the two source rows
  assign even_previous   = beat_first ? even_b_rdata : even_last;
  assign odd_previous    = beat_first ? odd_b_rdata : odd_last;
  assign top_previous    = top_odd ? odd_previous : even_previous;
  assign top_current     = top_odd ? odd_a_rdata : even_a_rdata;
  assign bottom_previous = top_odd ? even_previous : odd_previous;
  assign bottom_current  = top_odd ? even_a_rdata : odd_a_rdata;

  // Pick three neighbouring pixels of each row
  assign top_pixels    = base_x_odd ? {top_current, top_previous[15:8]} : {top_current[7:0], top_previous};
  assign bottom_pixels = base_x_odd ? {bottom_current, bottom_previous[15:8]}
                                    : {bottom_current[7:0], bottom_previous};

  logic [2:0][7:0] top;
  logic [2:0][7:0] bottom;

  always_ff @(posedge clk) begin
    if (patch_valid) begin
      even_last <= even_a_rdata;
      odd_last  <= odd_a_rdata;
      top       <= top_pixels;
      bottom    <= bottom_pixels;
    end
  end

  // Interpolate along x
  logic [6:0]        weight_x;
  logic [6:0]        weight_y;
  logic [1:0][13:0]  top_x;
  logic [1:0][13:0]  bottom_x;

  assign weight_x = 7'd64 - {1'b0, fraction_x};
  assign weight_y = 7'd64 - {1'b0, fraction_y};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      top_x[k]    <= weight_x * top[k] + fraction_x * top[k+1];
      bottom_x[k] <= weight_x * bottom[k] + fraction_x * bottom[k+1];
    end
  end

  // Weight the rows along y
  logic [1:0][19:0] top_xy;
  logic [1:0][19:0] bottom_xy;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      top_xy[k]    <= weight_y * top_x[k];
      bottom_xy[k] <= fraction_y * bottom_x[k];
    end
  end

  // Subtract 4096 t before the shift, which gives w - 64 t exactly because 4096 t is a multiple of 64
  logic [1:0][21:0] difference;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      difference[k] = $signed({2'b00, top_xy[k]}) + $signed({2'b00, bottom_xy[k]}) + 22'sd32
                    - $signed({2'b00, value_late[k], 12'd0});
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      error[k] <= difference[k][21:6];
    end
  end

endmodule
