// Result chain merge
module ftrk_lane_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        own_valid,
  input  logic [63:0] own_data,
  output logic        own_take,
  input  logic        rin_valid,
  output logic        rin_ready,
  input  logic [63:0] rin_data,
  output logic        rout_valid,
  input  logic        rout_ready,
  output logic [63:0] rout_data
);

  logic        upstream_valid;
  logic [63:0] upstream_data;
  logic        upstream_turn;
  logic        output_free;
  logic        both_waiting;
  logic        pick_upstream;
  logic        send;
  logic        upstream_take;
  logic        upstream_valid_next;

  // Alternate when both sides wait, upstream first after reset
  assign output_free         = ~rout_valid | rout_ready;
  assign both_waiting        = upstream_valid & own_valid;
  assign pick_upstream       = upstream_valid & (~own_valid | upstream_turn);
  assign send                = output_free & (upstream_valid | own_valid);
  assign upstream_take       = output_free & pick_upstream;
  assign own_take            = output_free & own_valid & ~pick_upstream;
  assign upstream_valid_next = rin_ready ? rin_valid : (upstream_valid & ~upstream_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upstream_valid <= 1'b0;
      upstream_turn  <= 1'b1;
      rin_ready      <= 1'b0;
      rout_valid     <= 1'b0;
    end else begin
      upstream_valid <= upstream_valid_next;
      rin_ready      <= ~upstream_valid_next;
      if (output_free) begin
        rout_valid <= upstream_valid | own_valid;
      end
      if (output_free && both_waiting) begin
        upstream_turn <= ~upstream_turn;
      end
    end
  end

  // Take the upstream word while the register is free
  logic upstream_clk;

  ftrk_clkgate u_upstream_gate (
    .clk     (clk),
    .enable  (rin_ready),
    .scan_en (scan_en),
    .gclk    (upstream_clk)
  );

  always_ff @(posedge upstream_clk) begin
    upstream_data <= rin_data;
  end

  // Output register
  always_ff @(posedge clk) begin
    if (send) begin
      rout_data <= pick_upstream ? upstream_data : own_data;
    end
  end

endmodule
