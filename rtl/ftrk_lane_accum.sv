// Normal equation sums
module ftrk_lane_accum (
  input  logic                clk,
  input  logic                datapath_clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic                hessian_enable,
  input  logic                patch_valid,
  input  logic                pass_last,
  input  logic [1:0][8:0]     grad_x,
  input  logic [1:0][8:0]     grad_y,
  input  logic [1:0][8:0]     grad_x_late,
  input  logic [1:0][8:0]     grad_y_late,
  input  logic [1:0][15:0]    error,
  output logic                busy,
  output logic                hessian_ready,
  output logic                sums_ready,
  output logic [23:0]         gxx,
  output logic signed [24:0]  gxy,
  output logic [23:0]         gyy,
  output logic signed [30:0]  sum_x,
  output logic signed [30:0]  sum_y
);

  // Follow each beat down the pipeline
  logic [5:1] stage_valid;
  logic [5:1] stage_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_last  <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], patch_valid};
      stage_last  <= {stage_last[4:1], pass_last};
    end
  end

  // Flag the cycles before the Hessian and the error sums are final
  assign hessian_ready = stage_last[3];
  assign sums_ready    = stage_last[5];

  assign busy = |stage_valid;

  // Form the Hessian terms
  logic [1:0][16:0]        square_x;
  logic [1:0][17:0]        product_xy;
  logic [1:0][16:0]        square_y;

  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < 2; k++) begin
      square_x[k] <= $signed(grad_x[k]) * $signed(grad_x[k]);
      product_xy[k]    <= $signed(grad_x[k]) * $signed(grad_y[k]);
      square_y[k] <= $signed(grad_y[k]) * $signed(grad_y[k]);
    end
  end

  // Accumulate the Hessian in the first pass of a level
  always_ff @(posedge datapath_clk) begin
    if (clear && hessian_enable) begin
      gxx <= '0;
      gxy <= '0;
      gyy <= '0;
    end else if (stage_valid[2] && hessian_enable) begin
      gxx <= gxx + {7'd0, square_x[0]} + {7'd0, square_x[1]};
      gxy <= gxy + 25'($signed(product_xy[0])) + 25'($signed(product_xy[1]));
      gyy <= gyy + {7'd0, square_y[0]} + {7'd0, square_y[1]};
    end
  end

  // Form the error terms
  logic [1:0][24:0] product_x;
  logic [1:0][24:0] product_y;

  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < 2; k++) begin
      product_x[k] <= $signed(grad_x_late[k]) * $signed(error[k]);
      product_y[k] <= $signed(grad_y_late[k]) * $signed(error[k]);
    end
  end

  // Accumulate the error sums
  always_ff @(posedge datapath_clk) begin
    if (clear) begin
      sum_x <= '0;
      sum_y <= '0;
    end else if (stage_valid[5]) begin
      sum_x <= sum_x + 31'($signed(product_x[0])) + 31'($signed(product_x[1]));
      sum_y <= sum_y + 31'($signed(product_y[0])) + 31'($signed(product_y[1]));
    end
  end

endmodule
