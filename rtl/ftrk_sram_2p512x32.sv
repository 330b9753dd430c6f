// Two-port 512x32 SRAM
module ftrk_sram_2p512x32 (
  input  logic        clk,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_en,
  input  logic        b_we,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        a_read_q;
  logic        b_read_q;

  // Tie the BIST port off and A_DLY, B_DLY high, as the datasheet asks
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_en),
    .A_WEN       (a_en & a_we),
    .A_REN       (a_en & ~a_we),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (b_en),
    .B_WEN       (b_en & b_we),
    .B_REN       (b_en & ~b_we),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // Register read data at the macro, since clock to output is 6.6 ns at the slow corner
  always_ff @(posedge clk) begin
    a_read_q <= a_en & ~a_we;
    b_read_q <= b_en & ~b_we;
  end

  always_ff @(posedge clk) begin
    if (a_read_q) begin
      a_rdata <= a_dout;
    end
  end

  always_ff @(posedge clk) begin
    if (b_read_q) begin
      b_rdata <= b_dout;
    end
  end

endmodule
