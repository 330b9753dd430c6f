// Frame and round control
module ftrk_fetch_round (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [15:0]     cfg_rows,
  input  logic [23:0]     cfg_start_delay,
  input  logic [3:0][31:0] cfg_base,
  input  logic            cfg_track_en,
  input  logic            frame_start,
  input  logic            frame_end,
  output logic            det_slot,
  output logic            round_start,
  output logic            round_running,
  output logic            round_slot,
  output logic [9:0]      round_rows,
  output logic [15:0]     template_base,
  output logic [15:0]     window_base,
  input  logic            round_done,
  input  logic [3:0][15:0] lane_max_cycles,
  output logic            ransac_start,
  output logic            ransac_slot,
  output logic [15:0]     ransac_frame,
  input  logic            ransac_done,
  output logic [15:0]     frames,
  output logic [15:0]     overruns,
  output logic [23:0]     track_cycles,
  output logic [15:0]     max_feature_cycles
);

  typedef enum logic [2:0] {
    IDLE,
    DELAY,
    RUN,
    REDUCE,
    PUBLISH,
    SOLVE
  } state_t;

  state_t      state;
  logic        seen_frame;
  logic        frames_counted;
  logic [15:0] frame_number;
  logic [23:0] delay_count;
  logic [23:0] round_cycles;
  logic [15:0] low_max;
  logic [15:0] high_max;

  assign round_running = (state == RUN);
  assign ransac_slot   = round_slot;

  // Count frames, schedule rounds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= IDLE;
      seen_frame         <= 1'b0;
      det_slot           <= 1'b0;
      round_slot         <= 1'b1;
      round_start        <= 1'b0;
      ransac_start       <= 1'b0;
      ransac_frame       <= '0;
      frames             <= '0;
      frames_counted     <= 1'b0;
      overruns           <= '0;
      frame_number       <= '0;
      delay_count        <= '0;
      round_cycles       <= '0;
      low_max            <= '0;
      high_max           <= '0;
      round_rows         <= 10'd512;
      template_base      <= '0;
      window_base        <= '0;
      track_cycles       <= '0;
      max_feature_cycles <= '0;
    end else begin
      round_start  <= 1'b0;
      ransac_start <= 1'b0;

      // Count markers. The first since reset arms the slot swap, and the count may wrap.
      if (frame_start) begin
        frames         <= frames + 1'b1;
        frames_counted <= 1'b1;
      end

      // Swap slots at frame end
      if (frame_end && frames_counted) begin
        seen_frame <= 1'b1;
        if (seen_frame && cfg_track_en) begin
          if (state != IDLE) begin
            overruns <= overruns + 1'b1;
          end else begin
            state         <= DELAY;
            det_slot      <= ~det_slot;
            round_slot    <= det_slot;
            frame_number  <= frames - 1'b1;
            delay_count   <= cfg_start_delay;
            round_rows    <= cfg_rows[9:0];
            template_base <= cfg_base[2'(frames - 1'b1)][31:16];
            window_base   <= cfg_base[2'(frames - 2'd2)][31:16];
          end
        end
      end

      // Wait for the pyramid build
      if (state == DELAY) begin
        delay_count <= delay_count - 1'b1;
        if (delay_count == '0) begin
          state        <= RUN;
          round_start  <= 1'b1;
          round_cycles <= '0;
        end
      end

      // Time the round
      if (state == RUN) begin
        round_cycles <= round_cycles + 1'b1;
        if (round_done) begin
          state        <= REDUCE;
          track_cycles <= round_cycles + 1'b1;
        end
      end

      // Reduce lane maxima
      if (state == REDUCE) begin
        state    <= PUBLISH;
        low_max  <= (lane_max_cycles[0] >= lane_max_cycles[1]) ? lane_max_cycles[0] : lane_max_cycles[1];
        high_max <= (lane_max_cycles[2] >= lane_max_cycles[3]) ? lane_max_cycles[2] : lane_max_cycles[3];
      end

      if (state == PUBLISH) begin
        state              <= SOLVE;
        ransac_start       <= 1'b1;
        ransac_frame       <= frame_number;
        max_feature_cycles <= (low_max >= high_max) ? low_max : high_max;
      end

      if (state == SOLVE && ransac_done) begin
        state <= IDLE;
      end
    end
  end

endmodule
