// RANSAC reciprocal divider
module ftrk_ransac_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [39:0] magnitude,
  input  logic        negative,
  output logic        busy,
  output logic [39:0] reciprocal
);

  typedef enum logic [1:0] {
    IDLE,
    ALIGN,
    DIVIDE,
    FINISH
  } phase_t;

  phase_t      phase;
  logic        work_clk;
  logic        result_clk;
  logic [39:0] divisor;
  logic        sign;
  logic [35:0] remainder;
  logic        below_zero;
  logic [32:0] quotient;
  logic [39:0] smeared;
  logic [32:0] leading;
  logic [36:0] difference;

  // Isolate the leading one of the divisor
  always_comb begin
    smeared = divisor;
    for (int i = 0; i < 6; i++) begin
      smeared = smeared | (smeared >> (1 << i));
    end
  end

  assign leading = smeared[32:0] & ~smeared[33:1];

  // Add the divisor after a negative difference and subtract it otherwise. This gives the
  // differences of a restoring divider without a wide multiplexer behind the adder, and the
  // divisor is below 2^33 whenever steps are taken, so 36 bits hold every difference.
  assign difference = {remainder, 1'b1} + {divisor[35:0] ^ {36{~below_zero}}, ~below_zero};

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= ALIGN;
          end
        end
        ALIGN: begin
          if (divisor[39:33] != 7'd0) begin
            phase <= FINISH;
          end else begin
            phase <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (quotient[32]) begin
            phase <= FINISH;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign busy = (phase != IDLE);

  // Working registers
  ftrk_clkgate u_work_gate (
    .clk     (clk),
    .enable  (start | (phase == ALIGN) | (phase == DIVIDE)),
    .scan_en (scan_en),
    .gclk    (work_clk)
  );

  // Start with the remainder at the divisor's leading one, since every earlier quotient bit of
  // 2^32 / divisor is zero. The quotient starts with a marker bit at the same place, and the
  // division ends when the marker leaves bit 32, after 33 - leading steps.
  always_ff @(posedge work_clk) begin
    if (phase == IDLE) begin
      divisor <= magnitude;
      sign    <= negative;
    end else if (phase == ALIGN) begin
      remainder  <= {3'd0, leading};
      below_zero <= 1'b0;
      quotient   <= leading;
    end else begin
      remainder  <= {difference[35:1], 1'b0};
      below_zero <= difference[36];
      quotient   <= {quotient[31:0], ~difference[36]};
    end
  end

  // Apply the sign
  ftrk_clkgate u_result_gate (
    .clk     (clk),
    .enable  (phase == FINISH),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (sign) begin
      reciprocal <= -{7'd0, quotient};
    end else begin
      reciprocal <= {7'd0, quotient};
    end
  end

endmodule
