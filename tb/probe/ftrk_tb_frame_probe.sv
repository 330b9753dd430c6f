// Frame count probe
module ftrk_tb_frame_probe (
  input logic clk
);

  initial begin
    ftrk_tb.frame_probes++;
  end

  // Preload between edges
  always @(negedge clk) begin
    if (ftrk_tb.frames_preload >= 0) begin
      ftrk_fetch_round.frames = 16'(ftrk_tb.frames_preload);
      ftrk_tb.frames_preload = -1;
    end
  end

endmodule

// Bind into the round control, which holds the count that the ring reads as frames. This writes
// inside the design, which the sign-off bench may not do, so only make sim compiles this file.
bind ftrk_fetch_round ftrk_tb_frame_probe u_frame_probe (
  .clk (clk)
);
