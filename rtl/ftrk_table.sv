// Correspondence table
module ftrk_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        h_req,
  input  logic [7:0]  h_addr,
  input  logic [63:0] h_wdata,
  output logic        h_gnt,
  input  logic        f_req,
  input  logic        f_we,
  input  logic [7:0]  f_addr,
  input  logic [63:0] f_wdata,
  output logic        f_gnt,
  output logic        f_rvalid,
  input  logic        r_req,
  input  logic [7:0]  r_addr,
  output logic        r_gnt,
  output logic        r_rvalid,
  output logic [63:0] rdata
);

  logic        write;
  logic [7:0]  address;
  logic [63:0] write_data;
  logic [1:0]  fetch_read;
  logic [1:0]  ransac_read;

  // Grant by fixed priority
  assign h_gnt = h_req;
  assign f_gnt = f_req & ~h_req;
  assign r_gnt = r_req & ~h_req & ~f_req;

  // Select the granted access
  assign write      = h_req | (f_gnt & f_we);
  assign address    = h_req ? h_addr : (f_req ? f_addr : r_addr);
  assign write_data = h_req ? h_wdata : f_wdata;

  ftrk_sram_1p256x64 u_sram (
    .clk   (clk),
    .en    (h_req | f_req | r_req),
    .we    (write),
    .addr  (address),
    .wdata (write_data),
    .rdata (rdata)
  );

  // Mark read data two cycles after the grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_read  <= 2'b00;
      ransac_read <= 2'b00;
    end else begin
      fetch_read  <= {fetch_read[0], f_gnt & ~f_we};
      ransac_read <= {ransac_read[0], r_gnt};
    end
  end

  assign f_rvalid = fetch_read[1];
  assign r_rvalid = ransac_read[1];

endmodule
