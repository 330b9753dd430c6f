// Update divider
module ftrk_lane_div (
  input  logic        clk,
  input  logic        load,
  input  logic        step,
  input  logic [55:0] dividend,
  input  logic [47:0] divisor,
  output logic [11:0] quotient
);

  logic [47:0] remainder;
  logic [11:0] low_bits;
  logic [48:0] candidate;
  logic [49:0] difference;
  logic        fits;

  // Bring down one dividend bit and try the divisor
  assign candidate  = {remainder, low_bits[11]};
  assign difference = {1'b0, candidate} - {2'b00, divisor};
  assign fits       = ~difference[49];

  // The first of the twelve steps compares against 2048 times the divisor and flags overflow in bit 11.
  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= {4'd0, dividend[55:12]};
      low_bits  <= dividend[11:0];
    end else if (step) begin
      remainder <= fits ? difference[47:0] : candidate[47:0];
      low_bits  <= {low_bits[10:0], 1'b0};
      quotient  <= {quotient[10:0], fits};
    end
  end

endmodule
