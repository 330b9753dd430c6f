// Shared constants
package ftrk_pkg;

  // Status codes
  localparam logic [3:0] ST_CONVERGED   = 4'd0;
  localparam logic [3:0] ST_ITER_LIMIT  = 4'd1;
  localparam logic [3:0] ST_LEFT_WINDOW = 4'd2;
  localparam logic [3:0] ST_LOW_TEXTURE = 4'd3;
  localparam logic [3:0] ST_AXI_ERROR   = 4'd4;
  localparam logic [3:0] ST_NO_CORNER   = 4'd5;
  localparam logic [3:0] ST_DETECTED    = 4'd6;

  // Ring layout
  localparam int TOP_CFG_BYTES     = 33;
  localparam int TOP_STATUS_BYTES  = 13;
  localparam int LANE_CFG_BYTES    = 4;
  localparam int LANE_STATUS_BYTES = 4;

  // Top configuration reset values, stage 0 in the low byte
  localparam logic [TOP_CFG_BYTES*8-1:0] TOP_CFG_RESET = {
    8'h01,                                  // control
    16'hACE1,                               // seed
    16'd16,                                 // pivot_min
    16'd128,                                // inlier_threshold
    8'd32,                                  // max_draws
    8'd64,                                  // hypotheses
    32'h0030_0000,                          // base3
    32'h0020_0000,                          // base2
    32'h0010_0000,                          // base1
    32'h0000_0000,                          // base0
    24'd1024,                               // start_delay
    16'd64,                                 // corner_threshold
    8'd10,                                  // harris_k
    16'd512                                 // rows
  };

  // Lane configuration reset values
  localparam logic [LANE_CFG_BYTES*8-1:0] LANE_CFG_RESET = {
    8'd5,                                   // max_iterations
    8'd2,                                   // epsilon
    16'd16                                  // det_min
  };

endpackage
