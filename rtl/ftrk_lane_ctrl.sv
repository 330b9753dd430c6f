// Lane control
module ftrk_lane_ctrl
  import ftrk_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        feat_valid,
  output logic        feat_ready,
  input  logic [47:0] feat_data,
  input  logic [7:0]  epsilon,
  input  logic [7:0]  max_iterations,
  input  logic [2:0]  template_complete,
  input  logic        stream_busy,
  input  logic        first_read,
  input  logic        solve_done,
  input  logic        low_texture,
  input  logic [11:0] delta_x,
  input  logic [11:0] delta_y,
  input  logic [10:0] magnitude_x,
  input  logic [10:0] magnitude_y,
  input  logic        own_take,
  output logic        start_prologue,
  output logic        start_pass,
  output logic        warp_request,
  output logic        wbuf,
  output logic [1:0]  tbuf,
  output logic [3:0]  base_x,
  output logic [3:0]  base_y,
  output logic [5:0]  fraction_x,
  output logic [5:0]  fraction_y,
  output logic        hessian_pass,
  output logic        clear_level,
  output logic        own_valid,
  output logic [63:0] own_data,
  output logic [15:0] results,
  input  logic        row_wait,
  output logic [15:0] max_iteration_cycles
);

  // Command queue of two
  logic [1:0][35:0] command;
  logic             write_slot;
  logic             read_slot;
  logic [1:0]       held;
  logic             push;
  logic             pop;
  logic [1:0]       held_next;

  assign push      = feat_valid & feat_ready;
  assign held_next = held + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      held       <= '0;
      feat_ready <= 1'b0;
    end else begin
      write_slot <= write_slot ^ push;
      read_slot  <= read_slot ^ pop;
      held       <= held_next;
      feat_ready <= held_next != 2'd2;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_command
    logic        command_clk;
    logic [35:0] stored;

    ftrk_clkgate u_gate (
      .clk     (clk),
      .enable  (push && write_slot == i),
      .scan_en (scan_en),
      .gclk    (command_clk)
    );

    always_ff @(posedge command_clk) begin
      stored <= feat_data[35:0];
    end

    assign command[i] = stored;
  end

  logic [6:0]  head_id;
  logic [1:0]  head_level;
  logic [11:0] head_start_x;
  logic [11:0] head_start_y;

  assign {head_start_y, head_start_x, tbuf, wbuf, head_level, head_id} = command[read_slot];

  // Level sequence
  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    RUN,
    FINISH
  } state_t;

  state_t      state;
  logic        warp_enable;
  logic [12:0] position_x;
  logic [12:0] position_y;
  logic [2:0]  iterations;
  logic [1:0]  level_status;
  logic [2:0]  limit;
  logic        outside;
  logic        level_start;
  logic        update;
  logic        converged;
  logic [12:0] next_x;
  logic [12:0] next_y;

  assign limit       = (max_iterations == 8'd0) ? 3'd1 : (max_iterations > 8'd5) ? 3'd5 : max_iterations[2:0];
  assign outside     = (position_x[12:10] != 3'd0) | (position_y[12:10] != 3'd0);
  assign level_start = (state == IDLE) & (held != 2'd0) & template_complete[tbuf] & ~stream_busy;
  assign update      = (state == RUN) & solve_done & ~(hessian_pass & (low_texture | ~warp_enable));
  assign converged   = (epsilon != 8'd0) & (magnitude_x <= {3'd0, epsilon}) & (magnitude_y <= {3'd0, epsilon});
  assign next_x      = position_x + {delta_x[11], delta_x};
  assign next_y      = position_y + {delta_y[11], delta_y};

  assign warp_request   = ~outside;
  assign start_prologue = level_start;
  assign start_pass     = (state == CHECK) & ~stream_busy & ~(outside & ~hessian_pass);
  assign clear_level    = (state == FINISH) & ~own_valid;
  assign pop            = clear_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      hessian_pass <= 1'b0;
      warp_enable  <= 1'b0;
      iterations   <= '0;
      level_status <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (level_start) begin
            state        <= CHECK;
            hessian_pass <= 1'b1;
            iterations   <= '0;
          end
        end
        CHECK: begin
          if (outside && !hessian_pass) begin
            state        <= FINISH;
            level_status <= ST_LEFT_WINDOW[1:0];
          end else if (start_pass) begin
            state       <= RUN;
            warp_enable <= ~outside;
          end
        end
        RUN: begin
          if (solve_done) begin
            hessian_pass <= 1'b0;
            if (hessian_pass && low_texture) begin
              state        <= FINISH;
              level_status <= ST_LOW_TEXTURE[1:0];
            end else if (hessian_pass && !warp_enable) begin
              state        <= FINISH;
              level_status <= ST_LEFT_WINDOW[1:0];
            end else begin
              iterations <= iterations + 3'd1;
              if (converged) begin
                state        <= FINISH;
                level_status <= ST_CONVERGED[1:0];
              end else if (iterations + 3'd1 >= limit) begin
                state        <= FINISH;
                level_status <= ST_ITER_LIMIT[1:0];
              end else begin
                state <= CHECK;
              end
            end
          end
        end
        default: begin
          if (clear_level) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Position and the warp offsets of the next pass
  logic position_clk;

  ftrk_clkgate u_position_gate (
    .clk     (clk),
    .enable  (level_start | update | start_pass),
    .scan_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (level_start) begin
      position_x <= {head_start_x[11], head_start_x};
      position_y <= {head_start_y[11], head_start_y};
    end else if (update) begin
      position_x <= next_x;
      position_y <= next_y;
    end
    if (start_pass) begin
      base_x <= position_x[9:6];
      base_y <= position_y[9:6];
      fraction_x <= position_x[5:0];
      fraction_y <= position_y[5:0];
    end
  end

  // Result slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
    end else if (clear_level) begin
      own_valid <= 1'b1;
    end else if (own_take) begin
      own_valid <= 1'b0;
    end
  end

  logic        result_clk;
  logic [39:0] result;

  ftrk_clkgate u_result_gate (
    .clk     (clk),
    .enable  (clear_level),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= {position_y[11:0], position_x[11:0], iterations, 2'b00, level_status, head_level, head_id};
  end

  assign own_data = {24'd0, result};

  // Iteration length, counting both the first window read and the update cycle.
  // Cycles in which the warp waits for a row pair still being written are left out.
  logic [15:0] iteration_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iteration_cycles     <= '0;
      max_iteration_cycles <= '0;
      results              <= '0;
    end else begin
      if (first_read) begin
        iteration_cycles <= 16'd2;
      end else if (state == RUN && !row_wait && iteration_cycles != 16'hFFFF) begin
        iteration_cycles <= iteration_cycles + 16'd1;
      end
      if (update && iteration_cycles > max_iteration_cycles) begin
        max_iteration_cycles <= iteration_cycles;
      end
      if (own_take) begin
        results <= results + 16'd1;
      end
    end
  end

endmodule
