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

endmodule
