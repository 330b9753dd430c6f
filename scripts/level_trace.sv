// Level trace monitors

// Print each level command, iteration and level end of one lane
module level_trace_lane (
  input logic        clk,
  input logic        feat_valid,
  input logic        feat_ready,
  input logic [47:0] feat_data,
  input logic        start_pass,
  input logic        row_wait,
  input logic        update,
  input logic        clear_level,
  input logic [6:0]  head_id,
  input logic [1:0]  head_level
);

  longint cycle = 0;
  int     pass_start;
  int     waits;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;

    // Count the row waits of the pass
    if (start_pass) begin
      pass_start <= int'(cycle);
      waits      <= 0;
    end else if (row_wait) begin
      waits <= waits + 1;
    end

    if (feat_valid && feat_ready) begin
      $display("TRACE %0d %m command %0d %0d", cycle, feat_data[6:0], feat_data[8:7]);
    end
    if (update) begin
      $display("TRACE %0d %m update %0d %0d", cycle, int'(cycle) - pass_start, waits);
    end
    if (clear_level) begin
      $display("TRACE %0d %m end %0d %0d", cycle, head_id, head_level);
    end
  end

endmodule

// Print the feature cycles of each finished feature and the round starts
module level_trace_fetch (
  input logic        clk,
  input logic [2:0]  calc_state,
  input logic        apply_final,
  input logic [6:0]  feature_id,
  input logic [15:0] cycles,
  input logic        round_start,
  input logic        give
);

  longint cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (round_start) begin
      $display("TRACE %0d %m round", cycle);
    end
    if (give) begin
      $display("TRACE %0d %m give", cycle);
    end
    if (calc_state == 3'd5 && apply_final) begin
      $display("TRACE %0d %m feature %0d %0d", cycle, feature_id, cycles);
    end
  end

endmodule

bind ftrk_lane_ctrl level_trace_lane u_level_trace (
  .clk         (clk),
  .feat_valid  (feat_valid),
  .feat_ready  (feat_ready),
  .feat_data   (feat_data),
  .start_pass  (start_pass),
  .row_wait    (row_wait),
  .update      (update),
  .clear_level (clear_level),
  .head_id     (head_id),
  .head_level  (head_level)
);

bind ftrk_fetch_lane level_trace_fetch u_level_trace (
  .clk         (clk),
  .calc_state  (calc_state),
  .apply_final (apply_final),
  .feature_id  (feature_id[calc_context]),
  .cycles      (cycles),
  .round_start (round_start),
  .give        (give)
);
