// Squarer in carry-save form
module ftrk_harris_square #(
  parameter int WIDTH  = 8,
  parameter bit SIGNED = 1'b0
) (
  input  logic [WIDTH-1:0]   a,
  output logic [2*WIDTH-1:0] sum,
  output logic [2*WIDTH-1:0] carry
);

  localparam int TOTAL = 2 * WIDTH;
  localparam int BITS  = SIGNED ? WIDTH - 1 : WIDTH;
  localparam int HALF  = BITS / 2 + 1;
  localparam int ROWS  = SIGNED ? HALF + 2 : HALF;

  logic [BITS-1:0]            low;
  logic [BITS-1:0][TOTAL-1:0] line;
  logic [ROWS-1:0][TOTAL-1:0] rows;

  assign low = a[BITS-1:0];

  // Form one line per bit, low[i] at 2i and low[i] & low[j] at i+j+1 for every j > i
  for (genvar i = 0; i < BITS; i++) begin : g_line
    if (i < BITS - 1) begin : g_cross
      assign line[i] = ((TOTAL'(low >> (i + 1)) << (2 * i + 2)) | (TOTAL'(1) << (2 * i))) & {TOTAL{low[i]}};
    end else begin : g_top
      assign line[i] = (TOTAL'(1) << (2 * i)) & {TOTAL{low[i]}};
    end
  end

  // Pair line i with line i + HALF, which starts above the last bit of line i
  for (genvar i = 0; i < HALF; i++) begin : g_row
    if (i + HALF < BITS) begin : g_pair
      assign rows[i] = line[i] | line[i+HALF];
    end else begin : g_single
      assign rows[i] = line[i];
    end
  end

  // Subtract sign * low * 2^WIDTH and add sign * 2^(2 WIDTH - 2)
  if (SIGNED) begin : g_sign
    assign rows[HALF]   = {~({1'b0, low} & {WIDTH{a[WIDTH-1]}}), WIDTH'(0)};
    assign rows[HALF+1] = (TOTAL'(1) << WIDTH) | (TOTAL'(a[WIDTH-1]) << (TOTAL - 2));
  end

  ftrk_harris_compress #(
    .ROWS  (ROWS),
    .WIDTH (TOTAL)
  ) u_compress (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
