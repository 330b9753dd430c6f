// Lane feature control
module ftrk_fetch_lane
  import ftrk_pkg::*;
#(
  parameter int PREFETCH_CUTOFF = 704
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        round_start,
  input  logic        round_running,
  input  logic [9:0]  rows,
  output logic        want,
  input  logic        give,
  input  logic [6:0]  offer_id,
  input  logic [8:0]  offer_x,
  input  logic [8:0]  offer_y,
  input  logic        result_valid,
  input  logic [63:0] result_data,
  input  logic        unit_done,
  input  logic        unit_window,
  input  logic        unit_context,
  input  logic        unit_generation,
  input  logic [1:0]  unit_level,
  input  logic        unit_error,
  output logic        template_load,
  output logic [1:0]  template_level,
  output logic [8:0]  template_column,
  output logic [8:0]  template_row,
  output logic [1:0]  template_buffer,
  output logic        template_context,
  output logic        template_generation,
  output logic        template_critical,
  output logic        template_needed,
  input  logic        template_busy,
  output logic        window_load,
  output logic [1:0]  window_level,
  output logic [8:0]  window_column,
  output logic [8:0]  window_row,
  output logic [3:0]  window_pair,
  output logic        window_context,
  output logic        window_generation,
  output logic        oldest,
  input  logic [1:0]  window_busy,
  input  logic        switch_ready,
  output logic        prefetch_hold,
  input  logic        first_write,
  input  logic        first_template,
  input  logic [1:0]  first_buffer,
  input  logic        last_template,
  input  logic        pair_end,
  input  logic        start_allow,
  output logic        start_pending,
  output logic        start_pick,
  output logic        feat_valid,
  input  logic        feat_ready,
  output logic [47:0] feat_data,
  output logic        write_valid,
  output logic [6:0]  write_id,
  output logic [63:0] write_data,
  input  logic        write_accept,
  output logic        idle,
  output logic [15:0] max_cycles
);

  typedef enum logic [2:0] {
    CALC_IDLE,
    WINDOW_OFFSET,
    WINDOW_ORIGIN,
    WINDOW_START,
    RESULT_POSITION,
    RESULT_APPLY
  } calc_t;

  // Feature contexts
  logic [1:0]        active;
  logic [1:0]        generation;
  logic [1:0]        window_issued;
  logic [1:0]        command_sent;
  logic [1:0]        result_pending;
  logic [1:0]        iteration_limit;
  logic [1:0]        counting;
  logic [1:0][6:0]   feature_id;
  logic [1:0][8:0]   feature_x;
  logic [1:0][8:0]   feature_y;
  logic [1:0][1:0]   level;
  logic [1:0][17:0]  predict_x;
  logic [1:0][17:0]  predict_y;
  logic [1:0][8:0]   origin_x;
  logic [1:0][8:0]   origin_y;
  logic [1:0][11:0]  start_x;
  logic [1:0][11:0]  start_y;
  logic [1:0][4:0]   units_out;
  logic [1:0][2:0]   level_error;
  logic [1:0][1:0]   templates_sent;
  logic [1:0][1:0]   window_allocated;
  logic [1:0][1:0]   window_written;
  logic [1:0][4:0]   pairs_written;
  logic [1:0][2:0][1:0] template_of;
  logic [1:0][3:0]   result_status;
  logic [1:0][11:0]  result_x;
  logic [1:0][11:0]  result_y;
  logic [15:0]       cycles;
  logic [9:0]        level_cycles;

  // Buffer bookkeeping
  logic              young;
  logic [1:0]        template_next;
  logic              template_free;
  logic              oldest_waiting;
  logic [2:0]        buffer_busy;
  logic [2:0]        buffer_owner;
  logic [2:0][1:0]   template_allocated;
  logic [2:0][1:0]   template_written;
  logic [2:0][1:0]   template_finished;
  logic [2:0]        template_cleared;
  logic [2:0]        template_stale;
  logic              job_context;
  logic              job_generation;
  logic [1:0]        job_level;
  logic              command_context;

  // Arithmetic sequencer
  calc_t             calc_state;
  logic              calc_context;
  logic signed [17:0] calc_x;
  logic signed [17:0] calc_y;
  logic [3:0]        calc_status;

  // Selections
  logic              load_context;
  logic              template_pick;
  logic              template_context_pick;
  logic [1:0]        template_level_pick;
  logic [8:0]        template_fx;
  logic [8:0]        template_fy;
  logic              window_ready_oldest;
  logic              window_ready_young;
  logic              result_ready;
  logic              command_pick;
  logic              command_context_pick;
  logic              command_free;
  logic [1:0]        command_ready;
  logic [1:0]        command_written;
  logic [6:0]        result_id;
  logic [1:0]        result_level;
  logic [3:0]        result_code;
  logic [9:0]        level_rows;
  logic [8:0]        origin_x_limit;
  logic [9:0]        origin_y_limit;
  logic signed [8:0]  column_quotient;
  logic signed [11:0] row_quotient;
  logic signed [11:0] column_candidate;
  logic signed [17:0] start_x_full;
  logic signed [17:0] start_y_full;
  logic signed [11:0] start_row;
  logic [4:0]        first_row;
  logic              apply_ok;
  logic              apply_final;
  logic [1:0]        apply_level;
  logic [3:0]        final_status;
  logic [15:0]       final_u;
  logic [15:0]       final_v;

  assign young        = ~oldest;
  assign result_id    = result_data[6:0];
  assign result_level = result_data[8:7];
  assign result_code  = result_data[12:9];

  assign want = round_running && !(active[0] && active[1]);
  assign idle = !active[0] && !active[1] && !write_valid;

  // Pick the free context
  assign load_context = active[oldest] ? young : oldest;

  // Pick a free template buffer
  always_comb begin
    template_next = 2'd0;
    if (buffer_busy[0]) begin
      template_next = buffer_busy[1] ? 2'd2 : 2'd1;
    end
  end

  assign template_free = buffer_busy != 3'b111;

  // Pick the next template. The oldest feature's next level comes first, then the younger
  // feature's level 2, so that a younger feature finds its level-2 template written even
  // when the oldest ends at level 2 or 1. The oldest's level 0 waits for that while it runs
  // level 2, because its level-2 buffer frees in time for it.
  always_comb begin
    template_pick         = 1'b0;
    template_context_pick = oldest;
    if (active[oldest] && templates_sent[oldest] != 2'd3 && (templates_sent[oldest] != 2'd2 || level[oldest] != 2'd2)) begin
      template_pick         = 1'b1;
      template_context_pick = oldest;
    end else if (active[young] && templates_sent[young] == 2'd0) begin
      template_pick         = 1'b1;
      template_context_pick = young;
    end else if (active[oldest] && templates_sent[oldest] != 2'd3 && active[young]) begin
      template_pick         = 1'b1;
      template_context_pick = oldest;
    end else if (active[young] && templates_sent[young] != 2'd3) begin
      template_pick         = 1'b1;
      template_context_pick = young;
    end
    if (template_busy || !template_free) begin
      template_pick = 1'b0;
    end
  end

  assign template_level_pick = 2'd2 - templates_sent[template_context_pick];
  assign template_fx         = feature_x[template_context_pick] >> template_level_pick;
  assign template_fy         = feature_y[template_context_pick] >> template_level_pick;

  // Load the template job
  assign template_load       = template_pick;
  assign template_level      = template_level_pick;
  assign template_column     = template_fx - 9'd9;
  assign template_row        = template_fy - 9'd9;
  assign template_buffer     = template_next;
  assign template_context    = template_context_pick;
  assign template_generation = generation[template_context_pick];

  // Classify the template job
  assign template_critical = template_busy && job_context == oldest && active[oldest] &&
                             job_generation == generation[oldest] && job_level == level[oldest] &&
                             !command_sent[oldest];

  // Ask for a template that a sent command waits for ahead of prefetches. A younger feature's level-2 template still keeps behind a pending switch of the oldest,
  // unless the oldest waits for the lane's one template job to ask for a template of its own.
  assign oldest_waiting  = active[oldest] && templates_sent[oldest] < ((level[oldest] == 2'd2) ? 2'd2 : 2'd3);
  assign template_needed = template_busy && active[job_context] && job_generation == generation[job_context] &&
                           ((command_sent[job_context] && job_level == level[job_context] &&
                             (job_context == oldest || !prefetch_hold)) ||
                            (job_context == young && oldest_waiting));

  // Pick the next window
  assign window_ready_oldest = active[oldest] && !window_issued[oldest] && !result_pending[oldest] && !window_busy[oldest];
  assign window_ready_young  = active[young] && !window_issued[young] && !result_pending[young] && !window_busy[young];

  // Hold this lane's prefetches while a level switch is pending, and the younger feature's
  // from PREFETCH_CUTOFF cycles into a level of the oldest feature that a switch will follow.
  // Writes keep fetch order, so a prefetch granted late in the level would still be written
  // ahead of the switch window and hold back its level command. The oldest feature's next
  // template is not held, because the switch cannot go out without it.
  assign prefetch_hold = result_pending[oldest] || (calc_state != CALC_IDLE && calc_context == oldest) ||
                         window_ready_oldest || window_busy[oldest] ||
                         (active[oldest] && command_sent[oldest] && level[oldest] != 2'd0 &&
                          level_cycles >= 10'(PREFETCH_CUTOFF) &&
                          !(template_busy && job_context == oldest && job_generation == generation[oldest]));

  // Apply a result only after every unit of its window has returned, because an
  // error on a row the lane never read still ends the feature.
  assign result_ready = active[oldest] && result_pending[oldest] && units_out[oldest] == '0 && !write_valid;

  // Send a command only after the first writes of its window and template, since
  // those clear the lane's row flags and template count. Stale flags would let a
  // command start on the previous contents.
  //
  // A template buffer that no command has used since its last job, because that job's
  // feature ended first, still counts as complete in the lane until the next job's first
  // write lands there, and a command that overtakes that write would start on the old
  // template. A command for such a stale buffer therefore waits for the last write of
  // its template. The lane's write path holds at most three writes, so the first has
  // landed by then.
  //
  // The first iteration reads a row pair every 16 cycles and the write bus brings one
  // every 20, so a command waits until the rest of its window will arrive in time and
  // the iteration never waits for a row. A level-2 command waits for its whole window,
  // which was prefetched in normal operation. At a level switch of the oldest feature,
  // the command goes out once the port has granted the first iteration's nine pairs
  // and bounds their writes early enough (switch_ready). Otherwise it waits until those
  // pairs are written.
  assign command_free = !feat_valid || feat_ready;

  for (genvar c = 0; c < 2; c++) begin : g_written
    assign command_ready[c] = window_written[c] == window_allocated[c] &&
                              template_written[template_of[c][level[c]]] == template_allocated[template_of[c][level[c]]] &&
                              (!template_stale[template_of[c][level[c]]] ||
                               template_finished[template_of[c][level[c]]] == template_allocated[template_of[c][level[c]]]) &&
                              templates_sent[c] > 2'd2 - level[c] &&
                              (units_out[c] == '0 ||
                               (level[c] != 2'd2 &&
                                (pairs_written[c] >= 5'd9 || (oldest == 1'(c) && switch_ready))));

    // Hold a feature's start while the fetch engine spaces the lanes' starts
    assign command_written[c] = command_ready[c] && (level[c] != 2'd2 || start_allow);
  end

  // Tell the fetch engine that a level-2 command waits only for its turn to start
  always_comb begin
    start_pending = 1'b0;
    if (active[oldest] && window_issued[oldest] && !command_sent[oldest] && command_ready[oldest]) begin
      start_pending = level[oldest] == 2'd2;
    end else if (active[young] && window_issued[young] && !command_sent[young] && command_ready[young] &&
                 (!active[oldest] || (level[oldest] == 2'd0 && command_sent[oldest]))) begin
      start_pending = level[young] == 2'd2;
    end
  end

  always_comb begin
    command_pick         = 1'b0;
    command_context_pick = oldest;
    if (active[oldest] && window_issued[oldest] && !command_sent[oldest] && command_written[oldest]) begin
      command_pick = 1'b1;
    end else if (active[young] && window_issued[young] && !command_sent[young] && command_written[young] &&
                 (!active[oldest] || (level[oldest] == 2'd0 && command_sent[oldest]))) begin
      command_pick         = 1'b1;
      command_context_pick = young;
    end
  end

  assign start_pick = command_free && command_pick && level[command_context_pick] == 2'd2;

  // Window arithmetic
  assign level_rows       = rows >> level[calc_context];
  assign origin_x_limit   = 9'(10'd512 >> level[calc_context]) - 9'd32;
  assign origin_y_limit   = level_rows - 10'd32;
  assign column_quotient  = 9'(calc_x >>> 9);
  assign row_quotient     = 12'(calc_y >>> 6);
  assign column_candidate = {column_quotient, 3'b000};
  assign start_x_full     = predict_x[calc_context] - {3'b000, origin_x[calc_context], 6'd0};
  assign start_y_full     = predict_y[calc_context] - {3'b000, origin_y[calc_context], 6'd0};
  assign start_row        = 12'(start_y_full >>> 6);
  assign first_row        = (start_row < 0) ? 5'd0 : (start_row > 12'sd31) ? 5'd31 : start_row[4:0];

  // Load the window job
  assign window_load       = calc_state == WINDOW_START;
  assign window_level      = level[calc_context];
  assign window_column     = origin_x[calc_context];
  assign window_row        = origin_y[calc_context];
  assign window_pair       = first_row[4:1];
  assign window_context    = calc_context;
  assign window_generation = generation[calc_context];

  // Result arithmetic
  assign apply_level  = level[calc_context];
  assign apply_ok     = calc_status == ST_CONVERGED || calc_status == ST_ITER_LIMIT;
  assign apply_final  = !apply_ok || apply_level == 2'd0;
  assign final_status = !apply_ok ? calc_status :
                        (iteration_limit[calc_context] || calc_status == ST_ITER_LIMIT) ? ST_ITER_LIMIT : ST_CONVERGED;
  assign final_u      = apply_ok ? 16'(calc_x + 18'sd512) : 16'd0;
  assign final_v      = apply_ok ? 16'(calc_y + 18'sd512) : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= '0;
      generation      <= '0;
      window_issued   <= '0;
      command_sent    <= '0;
      result_pending  <= '0;
      iteration_limit <= '0;
      counting        <= '0;
      feature_id      <= '0;
      feature_x       <= '0;
      feature_y       <= '0;
      level           <= '0;
      predict_x       <= '0;
      predict_y       <= '0;
      origin_x        <= '0;
      origin_y        <= '0;
      start_x         <= '0;
      start_y         <= '0;
      units_out       <= '0;
      level_error     <= '0;
      templates_sent  <= '0;
      window_allocated <= '0;
      window_written  <= '0;
      pairs_written   <= '0;
      template_allocated <= '0;
      template_written   <= '0;
      template_finished  <= '0;
      template_cleared   <= '1;
      template_stale     <= '0;
      template_of     <= '0;
      result_status   <= '0;
      result_x        <= '0;
      result_y        <= '0;
      cycles          <= '0;
      level_cycles    <= '0;
      oldest          <= 1'b0;
      buffer_busy     <= '0;
      buffer_owner    <= '0;
      job_context     <= 1'b0;
      job_generation  <= 1'b0;
      job_level       <= '0;
      command_context <= 1'b0;
      calc_state      <= CALC_IDLE;
      calc_context    <= 1'b0;
      calc_x          <= '0;
      calc_y          <= '0;
      calc_status     <= '0;
      feat_valid      <= 1'b0;
      feat_data       <= '0;
      write_valid     <= 1'b0;
      write_id        <= '0;
      write_data      <= '0;
      max_cycles      <= '0;
    end else begin
      if (round_start) begin
        max_cycles <= '0;
      end

      // Count the oldest feature's cycles, excluding its wait as the younger one
      if (counting[oldest] && cycles != 16'hFFFF) begin
        cycles <= cycles + 1'b1;
      end
      if (give && !active[oldest]) begin
        cycles <= '0;
      end

      // Load an offered feature
      if (give) begin
        active[load_context]          <= 1'b1;
        generation[load_context]      <= ~generation[load_context];
        feature_id[load_context]      <= offer_id;
        feature_x[load_context]       <= offer_x;
        feature_y[load_context]       <= offer_y;
        level[load_context]           <= 2'd2;
        window_issued[load_context]   <= 1'b0;
        command_sent[load_context]    <= 1'b0;
        result_pending[load_context]  <= 1'b0;
        iteration_limit[load_context] <= 1'b0;
        counting[load_context]        <= 1'b0;
        level_error[load_context]     <= '0;
        templates_sent[load_context]  <= '0;
        units_out[load_context]       <= '0;
        predict_x[load_context]       <= {5'd0, offer_x[8:2] - 7'd8, 6'd0};
        predict_y[load_context]       <= {5'd0, offer_y[8:2] - 7'd8, 6'd0};
      end

      // Start a template job
      if (template_pick) begin
        job_context         <= template_context_pick;
        job_generation      <= generation[template_context_pick];
        job_level           <= template_level_pick;
        buffer_busy[template_next]  <= 1'b1;
        buffer_owner[template_next] <= template_context_pick;
        template_allocated[template_next] <= template_allocated[template_next] + 1'b1;
        template_cleared[template_next]   <= 1'b0;
        template_stale[template_next]     <= !template_cleared[template_next];
        template_of[template_context_pick][template_level_pick] <= template_next;
        templates_sent[template_context_pick] <= templates_sent[template_context_pick] + 1'b1;
      end

      // Count first writes and last template writes
      if (first_write) begin
        if (first_template) begin
          template_written[first_buffer] <= template_written[first_buffer] + 1'b1;
        end else begin
          window_written[first_buffer[0]] <= window_written[first_buffer[0]] + 1'b1;
          pairs_written[first_buffer[0]]  <= '0;
        end
      end
      if (last_template) begin
        template_finished[first_buffer] <= template_finished[first_buffer] + 1'b1;
      end

      // Count written row pairs
      if (pair_end && pairs_written[first_buffer[0]] != 5'd16) begin
        pairs_written[first_buffer[0]] <= pairs_written[first_buffer[0]] + 1'b1;
      end

      // Count returned units
      if (unit_done) begin
        if (unit_window) begin
          units_out[unit_context] <= units_out[unit_context] - 1'b1;
        end
        if (unit_error && active[unit_context] && generation[unit_context] == unit_generation) begin
          level_error[unit_context][unit_level] <= 1'b1;
        end
      end

      // Capture a level result
      if (result_valid) begin
        for (int c = 0; c < 2; c++) begin
          if (active[c] && command_sent[c] && !result_pending[c] &&
              feature_id[c] == result_id && level[c] == result_level) begin
            result_pending[c] <= 1'b1;
            result_status[c]  <= result_code;
            result_x[c]       <= result_data[27:16];
            result_y[c]       <= result_data[39:28];
            if (result_level == 2'd0 || result_code > ST_ITER_LIMIT) begin
              counting[c] <= 1'b0;
            end
          end
        end
      end

      // Time the oldest feature's running level from its command or from the previous feature's end
      if (level_cycles != 10'h3FF) begin
        level_cycles <= level_cycles + 1'b1;
      end
      if (feat_valid && feat_ready && command_context == oldest) begin
        level_cycles <= '0;
      end

      // Send the next level command
      if (feat_valid && feat_ready && feat_data[8:7] == 2'd2) begin
        counting[command_context] <= 1'b1;
      end
      if (command_free) begin
        feat_valid <= command_pick;
        if (command_pick) begin
          command_context <= command_context_pick;
          command_sent[command_context_pick] <= 1'b1;
          feat_data <= {12'd0,
                        start_y[command_context_pick],
                        start_x[command_context_pick],
                        template_of[command_context_pick][level[command_context_pick]],
                        command_context_pick,
                        level[command_context_pick],
                        feature_id[command_context_pick]};
        end
      end

      if (write_accept) begin
        write_valid <= 1'b0;
      end

      // Step the arithmetic
      case (calc_state)
        CALC_IDLE: begin
          if (result_ready) begin
            calc_state   <= RESULT_POSITION;
            calc_context <= oldest;
          end else if (window_ready_oldest || window_ready_young) begin
            calc_state   <= WINDOW_OFFSET;
            calc_context <= window_ready_oldest ? oldest : young;
          end
        end

        WINDOW_OFFSET: begin
          calc_state <= WINDOW_ORIGIN;
          calc_x     <= predict_x[calc_context] - 18'sd256;
          calc_y     <= predict_y[calc_context] - 18'sd480;
        end

        WINDOW_ORIGIN: begin
          calc_state <= WINDOW_START;
          if (column_candidate < 0) begin
            origin_x[calc_context] <= '0;
          end else if (column_candidate > $signed({3'b000, origin_x_limit})) begin
            origin_x[calc_context] <= origin_x_limit;
          end else begin
            origin_x[calc_context] <= column_candidate[8:0];
          end
          if (row_quotient < 0) begin
            origin_y[calc_context] <= '0;
          end else if (row_quotient > $signed({2'b00, origin_y_limit})) begin
            origin_y[calc_context] <= origin_y_limit[8:0];
          end else begin
            origin_y[calc_context] <= row_quotient[8:0];
          end
        end

        WINDOW_START: begin
          calc_state <= CALC_IDLE;
          start_x[calc_context] <= (start_x_full > 18'sd2047) ? 12'h7FF : (start_x_full < -18'sd2048) ? 12'h800 : start_x_full[11:0];
          start_y[calc_context] <= (start_y_full > 18'sd2047) ? 12'h7FF : (start_y_full < -18'sd2048) ? 12'h800 : start_y_full[11:0];
          window_issued[calc_context] <= 1'b1;
          units_out[calc_context]     <= 5'd16;
          window_allocated[calc_context] <= window_allocated[calc_context] + 1'b1;
        end

        RESULT_POSITION: begin
          calc_state  <= RESULT_APPLY;
          calc_status <= level_error[calc_context][level[calc_context]] ? ST_AXI_ERROR : result_status[calc_context];
          calc_x      <= 18'($signed(result_x[calc_context])) + $signed({3'b000, origin_x[calc_context], 6'd0});
          calc_y      <= 18'($signed(result_y[calc_context])) + $signed({3'b000, origin_y[calc_context], 6'd0});
        end

        RESULT_APPLY: begin
          calc_state <= CALC_IDLE;
          result_pending[calc_context] <= 1'b0;
          buffer_busy[template_of[calc_context][apply_level]] <= 1'b0;
          template_cleared[template_of[calc_context][apply_level]] <= 1'b1;
          if (!apply_final) begin
            level[calc_context]         <= apply_level - 1'b1;
            window_issued[calc_context] <= 1'b0;
            command_sent[calc_context]  <= 1'b0;
            predict_x[calc_context] <= {calc_x[16:0], 1'b0} + 18'sd512 + {11'd0, feature_x[calc_context][apply_level - 1'b1], 6'd0};
            predict_y[calc_context] <= {calc_y[16:0], 1'b0} + 18'sd512 + {11'd0, feature_y[calc_context][apply_level - 1'b1], 6'd0};
            if (calc_status == ST_ITER_LIMIT) begin
              iteration_limit[calc_context] <= 1'b1;
            end
          end else begin
            active[calc_context]   <= 1'b0;
            counting[calc_context] <= 1'b0;
            oldest                 <= ~calc_context;
            for (int b = 0; b < 3; b++) begin
              if (buffer_busy[b] && buffer_owner[b] == calc_context) begin
                buffer_busy[b] <= 1'b0;
              end
            end
            cycles                 <= '0;
            level_cycles           <= '0;
            if (cycles > max_cycles) begin
              max_cycles <= cycles;
            end
            write_valid <= 1'b1;
            write_id    <= feature_id[calc_context];
            write_data  <= {10'd0, final_v, final_u, feature_y[calc_context], feature_x[calc_context], final_status};
          end
        end

        default: begin
          calc_state <= CALC_IDLE;
        end
      endcase
    end
  end

endmodule
