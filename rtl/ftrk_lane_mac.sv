// Solve multiply-accumulate
module ftrk_lane_mac (
  input  logic               clk,
  input  logic               issue,
  input  logic               clear,
  input  logic               upper,
  input  logic signed [24:0] coefficient,
  input  logic signed [16:0] chunk,
  output logic signed [55:0] total
);

  logic               operand_valid;
  logic               operand_clear;
  logic               operand_upper;
  logic signed [24:0] operand_coefficient;
  logic signed [16:0] operand_chunk;

  // Register the operands
  always_ff @(posedge clk) begin
    operand_valid       <= issue;
    operand_clear       <= clear;
    operand_upper       <= upper;
    operand_coefficient <= coefficient;
    operand_chunk       <= chunk;
  end

  // Multiply by three slices of the chunk
  logic               partial_valid;
  logic               partial_clear;
  logic               partial_upper;
  logic signed [31:0] partial_low;
  logic signed [31:0] partial_middle;
  logic signed [29:0] partial_high;

  always_ff @(posedge clk) begin
    partial_valid  <= operand_valid;
    partial_clear  <= operand_clear;
    partial_upper  <= operand_upper;
    partial_low    <= operand_coefficient * $signed({1'b0, operand_chunk[5:0]});
    partial_middle <= operand_coefficient * $signed({1'b0, operand_chunk[11:6]});
    partial_high   <= operand_coefficient * $signed(operand_chunk[16:12]);
  end

  // Sum the slices and align the product
  logic               addend_valid;
  logic               addend_clear;
  logic signed [41:0] product;
  logic signed [55:0] addend;

  assign product = 42'(partial_low) + (42'(partial_middle) <<< 6) + (42'(partial_high) <<< 12);

  always_ff @(posedge clk) begin
    addend_valid <= partial_valid;
    addend_clear <= partial_clear;
    addend       <= partial_upper ? (56'(product) <<< 16) : 56'(product);
  end

  // Accumulate
  always_ff @(posedge clk) begin
    if (addend_valid) begin
      total <= addend_clear ? addend : total + addend;
    end
  end

endmodule
