// RANSAC multiply-accumulate
module ftrk_ransac_mac (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        capture,
  input  logic [39:0] x,
  input  logic [39:0] y,
  input  logic        multiply,
  input  logic        subtract,
  input  logic [39:0] acc,
  output logic [39:0] y_held,
  output logic [40:0] product,
  output logic [39:0] result
);

  localparam int LEVELS = 7;

  logic        operand_clk;
  logic        partial_clk;
  logic [19:0] digit_negate;
  logic [19:0] digit_one;
  logic [19:0] digit_two;
  logic [19:0] negate;
  logic [19:0] one;
  logic [19:0] two;
  logic [39:0] y_q;
  logic        subtract_q;
  logic [41:0] single;
  logic [41:0] double;
  logic [57:0] tree [LEVELS + 1][21];
  logic [15:0] low_sum;
  logic [15:0] low_majority;
  logic [16:0] low_total;
  logic [41:0] sum;
  logic [41:0] carry;
  logic        bridge;
  logic        carry_in;
  logic [39:0] acc_q;
  logic [41:0] addend;
  logic [41:0] merged_sum;
  logic [41:0] merged_carry;
  logic [42:0] total;

  // Recode x into radix-4 Booth digits, negated for a subtraction
  always_comb begin
    for (int i = 0; i < 20; i++) begin
      logic below;
      below           = (i == 0) ? 1'b0 : x[2 * i - 1];
      digit_negate[i] = x[2 * i + 1] ^ subtract;
      digit_one[i]    = x[2 * i] ^ below;
      digit_two[i]    = (x[2 * i + 1] & ~x[2 * i] & ~below) | (~x[2 * i + 1] & x[2 * i] & below);
    end
  end

  // Operand registers
  ftrk_clkgate u_operand_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    negate     <= digit_negate;
    one        <= digit_one;
    two        <= digit_two;
    y_q        <= y;
    subtract_q <= subtract;
  end

  assign y_held = y_q;

  // Select the partial products
  assign single = {{2{y_q[39]}}, y_q};
  assign double = {y_q[39], y_q, 1'b0};

  // Row i holds digit i times y with its sign bit inverted, and below it the negate bit of
  // row i - 1. Row 0 also holds the sign corrections of rows 0 to 8, as those of later rows
  // fall above bit 57.
  for (genvar i = 0; i < 20; i++) begin : g_row
    logic [41:0] bits;

    assign bits = (({42{one[i]}} & single) | ({42{two[i]}} & double)) ^ {42{negate[i]}};

    if (i == 0) begin : g_first
      assign tree[0][0] = {14'b01010101010101, ~bits[41], bits[41], bits[41], bits[40:0]};
    end else begin : g_other
      assign tree[0][i] = (58'({~bits[41], bits[40:0]}) << (2 * i)) | (58'(negate[i - 1]) << (2 * i - 2));
    end
  end

  assign tree[0][20] = 58'(negate[19]) << 38;

  // Count the rows left after a number of carry-save levels
  function automatic int rows_at(input int level);
    rows_at = 21;
    for (int l = 0; l < level; l++) begin
      rows_at = rows_at - rows_at / 3;
    end
  endfunction

  // Reduce the rows with carry-save adders
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int ROWS   = rows_at(level);
    localparam int GROUPS = ROWS / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [57:0] a;
      logic [57:0] b;
      logic [57:0] c;
      logic [57:0] majority;

      assign a        = tree[level][3 * g];
      assign b        = tree[level][3 * g + 1];
      assign c        = tree[level][3 * g + 2];
      assign majority = (a & b) | (a & c) | (b & c);

      assign tree[level + 1][2 * g]     = a ^ b ^ c;
      assign tree[level + 1][2 * g + 1] = {majority[56:0], 1'b0};
    end

    for (genvar k = 3 * GROUPS; k < ROWS; k++) begin : g_pass
      assign tree[level + 1][k - GROUPS] = tree[level][k];
    end
  end

  // Resolve the low 16 bits, which only carry into the result. A subtraction adds 2^16 - 1
  // here, since acc - (P >> 16) = (acc * 2^16 - P + 2^16 - 1) >> 16.
  assign low_sum      = tree[LEVELS][0][15:0] ^ tree[LEVELS][1][15:0] ^ {16{subtract_q}};
  assign low_majority = (tree[LEVELS][0][15:0] & tree[LEVELS][1][15:0])
                      | ((tree[LEVELS][0][15:0] | tree[LEVELS][1][15:0]) & {16{subtract_q}});
  assign low_total    = {1'b0, low_sum} + {1'b0, low_majority[14:0], 1'b0};

  // Partial product registers
  ftrk_clkgate u_partial_gate (
    .clk     (clk),
    .enable  (multiply),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    sum      <= tree[LEVELS][0][57:16];
    carry    <= tree[LEVELS][1][57:16];
    bridge   <= low_majority[15];
    carry_in <= low_total[16];
    acc_q    <= acc;
  end

  // Add the accumulator in carry-save form, with the low carry entering through an extra bit
  assign addend       = {{2{acc_q[39]}}, acc_q};
  assign merged_sum   = sum ^ carry ^ addend;
  assign merged_carry = {(sum[40:0] & carry[40:0]) | (sum[40:0] & addend[40:0]) | (carry[40:0] & addend[40:0]), bridge};
  assign total        = {merged_sum, 1'b1} + {merged_carry, carry_in};

  assign product = total[41:1];
  assign result  = total[40:1];

endmodule
