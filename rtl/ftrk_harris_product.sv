// Multiplier in carry-save form
module ftrk_harris_product #(
  parameter int A_WIDTH = 8,
  parameter int B_WIDTH = 8,
  parameter bit SIGNED  = 1'b0
) (
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] sum,
  output logic [A_WIDTH+B_WIDTH-1:0] carry
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int ROWS  = SIGNED ? B_WIDTH + 1 : B_WIDTH;

  logic [WIDTH-1:0]           multiplicand;
  logic [ROWS-1:0][WIDTH-1:0] rows;

  assign multiplicand = {{B_WIDTH{SIGNED & a[A_WIDTH-1]}}, a};

  // Form the partial products
  for (genvar i = 0; i < B_WIDTH; i++) begin : g_row
    if (SIGNED && i == B_WIDTH - 1) begin : g_negative
      assign rows[i] = ~(multiplicand << i) & {WIDTH{b[i]}};
    end else begin : g_positive
      assign rows[i] = (multiplicand << i) & {WIDTH{b[i]}};
    end
  end

  // Complete the negated top row with its +1
  if (SIGNED) begin : g_correction
    assign rows[B_WIDTH] = WIDTH'(b[B_WIDTH-1]);
  end

  ftrk_harris_compress #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_compress (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
