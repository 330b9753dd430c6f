// Carry-save adder tree
module ftrk_harris_compress #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS    = ROWS / 3;
  localparam int LEFT      = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + LEFT;

  if (ROWS == 1) begin : g_single
    assign sum   = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_pair
    assign sum   = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next;

    // Reduce every three rows to two
    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      assign next[2*g]   = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      assign next[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
    end

    // Pass the remaining rows down
    for (genvar i = 0; i < LEFT; i++) begin : g_pass
      assign next[2*GROUPS+i] = rows[3*GROUPS+i];
    end

    ftrk_harris_compress #(
      .ROWS  (NEXT_ROWS),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
