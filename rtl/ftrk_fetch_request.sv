// AXI read requests
module ftrk_fetch_request #(
  parameter int UNITS           = 12,
  parameter int PREFETCH_UNITS  = 6,
  parameter int LANE_UNITS      = 4,
  parameter int PACE_SLACK      = 16,
  parameter int URGENT_UNITS    = 9,
  parameter int URGENT_PACE     = 18,
  parameter int WRITE_DELAY     = 101,
  parameter int COMMAND_BOUND   = 124,
  parameter int LANDED_WINDOW   = 28,
  parameter int LANDED_TEMPLATE = 40,
  parameter int RETURN_SLACK    = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [15:0]     template_base,
  input  logic [15:0]     window_base,
  input  logic [3:0]      template_load,
  input  logic [3:0][1:0] template_level,
  input  logic [3:0][8:0] template_column,
  input  logic [3:0][8:0] template_row,
  input  logic [3:0][1:0] template_buffer,
  input  logic [3:0]      template_context,
  input  logic [3:0]      template_generation,
  input  logic [3:0]      template_critical,
  input  logic [3:0]      template_needed,
  output logic [3:0]      template_busy,
  input  logic [3:0]      window_load,
  input  logic [3:0][1:0] window_level,
  input  logic [3:0][8:0] window_column,
  input  logic [3:0][8:0] window_row,
  input  logic [3:0][3:0] window_pair,
  input  logic [3:0]      window_context,
  input  logic [3:0]      window_generation,
  input  logic [3:0]      oldest,
  output logic [3:0][1:0] window_busy,
  output logic [3:0]      switch_ready,
  input  logic [3:0]      prefetch_hold,
  input  logic            unit_end,
  input  logic            unit_end_prefetch,
  input  logic [1:0]      unit_end_lane,
  output logic            tag_push,
  output logic [17:0]     tag_data,
  output logic [31:0]     m_axi_araddr,
  output logic [7:0]      m_axi_arlen,
  output logic            m_axi_arvalid,
  input  logic            m_axi_arready,
  input  logic            m_axi_rready
);

  localparam logic signed [6:0] PACE_FLOOR = 7'(-PACE_SLACK);

  typedef enum logic [1:0] {
    AR_IDLE,
    AR_ADDRESS,
    AR_EVEN,
    AR_ODD
  } ar_state_t;

  // Job slots
  logic [3:0][1:0] t_level;
  logic [3:0][8:0] t_column;
  logic [3:0][8:0] t_row;
  logic [3:0][1:0] t_buffer;
  logic [3:0]      t_context;
  logic [3:0]      t_generation;
  logic [3:0][3:0] t_count;
  logic [3:0][1:0][1:0] w_level;
  logic [3:0][1:0][8:0] w_column;
  logic [3:0][1:0][8:0] w_row;
  logic [3:0][1:0]      w_generation;
  logic [3:0][1:0][3:0] w_pair;
  logic [3:0][1:0][3:0] w_first;
  logic [3:0][1:0][3:0] w_count;
  logic [3:0][1:0][3:0] w_next;

  // Read port state
  ar_state_t   ar_state;
  logic [$clog2(UNITS+1)-1:0]          units_out;
  logic [$clog2(PREFETCH_UNITS+1)-1:0] prefetch_out;
  logic [3:0][$clog2(LANE_UNITS+1)-1:0] lane_units;
  logic [3:0]                          lane_room;
  logic [3:0][6:0]                     lane_pace;
  logic [1:0]  pointer;
  logic        grant;
  logic [1:0]  grant_lane;
  logic        grant_window;
  logic        grant_context;
  logic        grant_prefetch;
  logic [3:0]  grant_index;
  logic        grant_first;
  logic        ar_window;
  logic [1:0]  ar_level;
  logic [8:0]  ar_row;
  logic [8:0]  ar_column;
  logic [31:0] odd_address;
  logic [31:0] even_address;
  logic [31:0] next_address;
  logic        ar_free;
  logic        room_unit;
  logic        room_prefetch;
  logic [1:0]  ar_lane;
  logic        ar_context;
  logic        ar_prefetch;
  logic [3:0]  ar_index;
  logic        ar_first;

  // Registered asks, one a lane
  logic [3:0]      ask;
  logic [3:0]      ask_prefetch;
  logic [3:0]      ask_window;
  logic [3:0]      ask_context;
  logic [3:0][3:0] ask_index;
  logic [3:0]      ask_first;
  logic [3:0]      ask_critical;
  logic [3:0]      ask_full;
  logic [3:0]      ask_urgent;
  logic [3:0]      ask_whole;
  logic [3:0]      ask_needed;
  logic [3:0][2:0] ahead;
  logic [3:0]      critical_seen;
  logic [3:0]      critical_settled;
  logic [3:0][3:0] older;
  logic [3:0]      full_rate;
  logic [3:0]      ask_steady;
  logic [3:0]      steady_due;
  logic [6:0]      return_due;
  logic [6:0]      return_next;
  logic            others_clear;
  logic            port_stall;
  logic            address_wait;
  logic [6:0]      return_left;
  logic [8:0]      bound_return;
  logic [3:0][8:0] write_bound;
  logic [3:0][8:0] window_bound;
  logic [3:0][8:0] template_bound;
  logic [3:0][8:0] write_next;
  logic [3:0][LANE_UNITS-1:0][8:0] flight_term;
  logic [3:0][LANE_UNITS-1:0][8:0] flight_after;
  logic [3:0][LANE_UNITS-1:0]      flight_window;
  logic [3:0][8:0] flight_late;
  logic [3:0][8:0] late_pace;
  logic [3:0][8:0] late_new;
  logic [3:0][8:0] landed_bound;
  logic [3:0][8:0] urgent_after;
  logic [3:0]      urgent_granted;
  logic [3:0]      candidate;
  logic [3:0]      winner;

  // Map plane row and column
  function automatic logic [31:0] plane_address(input logic [15:0] base, input logic [1:0] level,
                                                input logic [8:0] row, input logic [8:0] column);
    logic [18:0] offset;
    case (level)
      2'd0:    offset = {1'b0, row, column[8:3], 3'b000};
      2'd1:    offset = {3'b100, row[7:0], column[7:3], 3'b000};
      default: offset = {3'b101, 2'b00, row[6:0], column[6:3], 3'b000};
    endcase
    plane_address = {base + {13'd0, offset[18:16]}, offset[15:0]};
  endfunction

  // Grant only from idle, so m_axi_arready reaches no further than the address state
  assign ar_free       = ar_state == AR_IDLE;
  assign room_unit     = units_out < UNITS;
  assign room_prefetch = prefetch_out < PREFETCH_UNITS;

  // Space each lane's units by the cycles its write bus needs for them, 20 for a
  // window row pair and 27 for a template row pair. Data returns in order, so a
  // lane that received faster than it writes would hold up the other lanes. The
  // pace counts down to -PACE_SLACK, so a unit that waited for the port lets the
  // lane's next one follow sooner and the lane keeps its write rate.
  for (genvar lane = 0; lane < 4; lane++) begin : g_room
    assign lane_room[lane] = lane_units[lane] < LANE_UNITS && $signed(lane_pace[lane]) <= 7'sd0;
  end

  // Order a window's row pairs. The first iteration's nine pairs come first, from the
  // patch's first row down, then the pairs above them, nearest first, since a patch
  // that moves up needs those at the start of the next iteration, and then the pairs
  // below them.
  for (genvar lane = 0; lane < 4; lane++) begin : g_order
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic [4:0] count_next;
      logic [4:0] below;
      logic [4:0] above;

      assign count_next = {1'b0, w_count[lane][slot]} + 5'd1;
      assign below      = (w_first[lane][slot] > 4'd7) ? 5'd16 - {1'b0, w_first[lane][slot]} : 5'd9;
      assign above      = below + {1'b0, w_first[lane][slot]};

      always_comb begin
        if (count_next < below) begin
          w_next[lane][slot] = w_pair[lane][slot] + 4'd1;
        end else if (count_next == below && w_first[lane][slot] != '0) begin
          w_next[lane][slot] = w_first[lane][slot] - 4'd1;
        end else if (count_next < above) begin
          w_next[lane][slot] = w_pair[lane][slot] - 4'd1;
        end else begin
          w_next[lane][slot] = count_next[3:0];
        end
      end
    end
  end

  // Register each lane's next unit. This stage keeps the lanes' feature state out of
  // the grant, which reads only the asks and the port's own counters. A lane's
  // template goes ahead of a window that it would otherwise interleave with, because
  // the lane cannot start a level before its template is complete.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ask          <= '0;
      ask_prefetch <= '0;
      ask_window   <= '0;
      ask_context  <= '0;
      ask_index    <= '0;
      ask_first    <= '0;
      ask_urgent   <= '0;
      ask_whole    <= '0;
      ask_needed   <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        ask[lane]          <= 1'b0;
        ask_prefetch[lane] <= 1'b1;
        ask_window[lane]   <= 1'b0;
        ask_context[lane]  <= oldest[lane];
        ask_index[lane]    <= t_count[lane];
        ask_first[lane]    <= t_count[lane] == '0;
        ask_urgent[lane]   <= 1'b0;
        ask_whole[lane]    <= 1'b0;
        ask_needed[lane]   <= 1'b0;
        if (template_busy[lane] && template_critical[lane]) begin
          ask[lane]          <= 1'b1;
          ask_prefetch[lane] <= 1'b0;
        end else if (window_busy[lane][oldest[lane]]) begin
          ask[lane]          <= 1'b1;
          ask_prefetch[lane] <= 1'b0;
          ask_window[lane]   <= 1'b1;
          ask_index[lane]    <= w_pair[lane][oldest[lane]];
          ask_first[lane]    <= w_count[lane][oldest[lane]] == '0;
          ask_urgent[lane]   <= w_count[lane][oldest[lane]] < 4'(URGENT_UNITS);
          ask_whole[lane]    <= w_level[lane][oldest[lane]] == 2'd2;
        end else if (template_busy[lane] && template_needed[lane]) begin
          ask[lane]          <= 1'b1;
          ask_prefetch[lane] <= 1'b0;
          ask_needed[lane]   <= 1'b1;
        end else if (!prefetch_hold[lane] && !template_busy[lane] && window_busy[lane][!oldest[lane]]) begin
          ask[lane]         <= 1'b1;
          ask_window[lane]  <= 1'b1;
          ask_context[lane] <= !oldest[lane];
          ask_index[lane]   <= w_pair[lane][!oldest[lane]];
          ask_first[lane]   <= w_count[lane][!oldest[lane]] == '0;
        end else if (!prefetch_hold[lane] && template_busy[lane]) begin
          ask[lane] <= 1'b1;
        end
      end
    end
  end

  // Order the lanes' level switches by age. A lane becomes the youngest when it first
  // asks for a level-switch unit, and older[i][j] says that lane i asked first.
  // Lanes in turn would give four lanes that switch together a quarter of the port
  // each, so all of them would wait and they would stay in step.
  for (genvar lane = 0; lane < 4; lane++) begin : g_critical
    assign ask_critical[lane] = ask[lane] && !ask_prefetch[lane] && !ask_needed[lane];

    // Serve a level-2 window, which its command needs whole, and a template that a level
    // waits for at the write rate. A level-1 or level-0 switch window goes by its first
    // iteration's pairs and then by age instead, so that a third switch's first pairs are
    // granted ahead of the later pairs of the switches before it.
    assign ask_full[lane] = ask_critical[lane] && (!ask_window[lane] || ask_whole[lane]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      critical_seen    <= '0;
      critical_settled <= '0;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          older[i][j] <= i < j;
        end
      end
    end else begin
      critical_seen    <= ask_critical;
      critical_settled <= ask_critical & critical_seen;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (i != j && ask_critical[i] && !critical_seen[i] && !(ask_critical[j] && !critical_seen[j])) begin
            older[i][j] <= 1'b0;
            older[j][i] <= 1'b1;
          end
        end
      end
    end
  end

  // Tell each lane whether its full-rate ask is one of the two oldest. Two lanes at their
  // write rate take 16 beats in 20 cycles, so the port serves both at that rate.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      ahead[lane] = '0;
      for (int other = 0; other < 4; other++) begin
        if (other != lane && ask_full[other] && critical_seen[other] && older[other][lane]) begin
          ahead[lane] = ahead[lane] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_rate <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        full_rate[lane] <= ahead[lane] < 3'd2;
      end
    end
  end

  // Hold the other units while beats are owed or a steady unit falls due. Read data
  // return in order at one beat a cycle, so a unit also waits for the beats that earlier
  // units still owe. return_due counts those beats beyond the latency of the units in
  // flight, taking every burst at the largest latency. Other units are granted only
  // while at most RETURN_SLACK beats are owed and no steady unit is due within the
  // address handshakes of a grant, so a steady unit finds little owed ahead of it.
  for (genvar lane = 0; lane < 4; lane++) begin : g_steady
    assign ask_steady[lane] = ask_full[lane] && full_rate[lane];
    assign steady_due[lane] = ask_steady[lane] && $signed(lane_pace[lane]) <= 7'sd5;
  end

  // Register the hold a cycle ahead, so no grant uses a condition that it has made stale
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      others_clear <= 1'b0;
    end else begin
      others_clear <= return_due <= 7'(RETURN_SLACK) && steady_due == '0;
    end
  end

  // Grant steady switches first, then other level switches before prefetches, the
  // first iteration's pairs of a switch (URGENT_UNITS) before its other pairs, switch
  // units before needed templates, the oldest switch first and prefetches lanes in turn. An ask is a cycle old, but
  // never stale for its own lane, since the two address handshakes of a grant keep
  // the port busy until the ask has been taken again from the updated job.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      candidate[lane] = ask[lane] && lane_room[lane] && room_unit &&
                        (!ask_prefetch[lane] || room_prefetch) && (ask_steady[lane] || others_clear);
    end
    for (int i = 0; i < 4; i++) begin
      winner[i] = candidate[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && candidate[j]) begin
          if (ask_steady[j] != ask_steady[i] ? ask_steady[j] :
              ask_prefetch[j] != ask_prefetch[i] ? ask_prefetch[i] :
              ask_prefetch[i] ? 2'(j - pointer) < 2'(i - pointer) :
              ask_urgent[j] != ask_urgent[i] ? ask_urgent[j] :
              ask_needed[j] != ask_needed[i] ? ask_needed[i] : older[j][i]) begin
            winner[i] = 1'b0;
          end
        end
      end
    end
    grant      = ar_free && winner != '0;
    grant_lane = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (winner[lane]) begin
        grant_lane = 2'(lane);
      end
    end
  end

  assign grant_window   = ask_window[grant_lane];
  assign grant_context  = ask_context[grant_lane];
  assign grant_prefetch = ask_prefetch[grant_lane];
  assign grant_index    = ask_index[grant_lane];
  assign grant_first    = ask_first[grant_lane];

  // Read the granted job in the address state. Its slot cannot be reloaded
  // before then, because a lane loads a job only after seeing it idle.
  assign ar_level  = ar_window ? w_level[ar_lane][ar_context] : t_level[ar_lane];
  assign ar_row    = (ar_window ? w_row[ar_lane][ar_context] : t_row[ar_lane]) + {4'd0, ar_index, 1'b0};
  assign ar_column = ar_window ? w_column[ar_lane][ar_context] : t_column[ar_lane];

  // Register the unit tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_push <= 1'b0;
      tag_data <= '0;
    end else begin
      tag_push <= ar_state == AR_ADDRESS;
      tag_data <= ar_window ?
                  {1'b0, ar_prefetch, ar_level, w_generation[ar_lane][ar_context], ar_context,
                   3'b000, ar_index, ar_first, ar_context, 1'b0, ar_lane} :
                  {t_buffer[ar_lane][1], ar_prefetch, ar_level, t_generation[ar_lane], t_context[ar_lane],
                   ar_column[2:0], ar_index, ar_first, t_buffer[ar_lane][0], 1'b1, ar_lane};
    end
  end

  assign even_address = plane_address(ar_window ? window_base : template_base, ar_level, ar_row, ar_column);
  assign next_address = plane_address(ar_window ? window_base : template_base, ar_level, ar_row + 1'b1, ar_column);

  // Step jobs through row pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_busy <= '0;
      window_busy   <= '0;
      t_level       <= '0;
      t_column      <= '0;
      t_row         <= '0;
      t_buffer      <= '0;
      t_context     <= '0;
      t_generation  <= '0;
      t_count       <= '0;
      w_level       <= '0;
      w_column      <= '0;
      w_row         <= '0;
      w_generation  <= '0;
      w_pair        <= '0;
      w_first       <= '0;
      w_count       <= '0;
      pointer       <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (template_load[lane]) begin
          template_busy[lane] <= 1'b1;
          t_level[lane]       <= template_level[lane];
          t_column[lane]      <= template_column[lane];
          t_row[lane]         <= template_row[lane];
          t_buffer[lane]      <= template_buffer[lane];
          t_context[lane]     <= template_context[lane];
          t_generation[lane]  <= template_generation[lane];
          t_count[lane]       <= '0;
        end
        if (window_load[lane]) begin
          window_busy[lane][window_context[lane]]  <= 1'b1;
          w_level[lane][window_context[lane]]      <= window_level[lane];
          w_column[lane][window_context[lane]]     <= window_column[lane];
          w_row[lane][window_context[lane]]        <= window_row[lane];
          w_generation[lane][window_context[lane]] <= window_generation[lane];
          w_pair[lane][window_context[lane]]       <= window_pair[lane];
          w_first[lane][window_context[lane]]      <= window_pair[lane];
          w_count[lane][window_context[lane]]      <= '0;
        end
      end
      if (grant) begin
        pointer <= grant_lane + 1'b1;
        if (grant_window) begin
          w_pair[grant_lane][grant_context]  <= w_next[grant_lane][grant_context];
          w_count[grant_lane][grant_context] <= w_count[grant_lane][grant_context] + 1'b1;
          if (w_count[grant_lane][grant_context] == 4'd15) begin
            window_busy[grant_lane][grant_context] <= 1'b0;
          end
        end else begin
          t_count[grant_lane] <= t_count[grant_lane] + 1'b1;
          if (t_count[grant_lane] == 4'd8) begin
            template_busy[grant_lane] <= 1'b0;
          end
        end
      end
    end
  end

  // Count units and pace lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      units_out    <= '0;
      prefetch_out <= '0;
      lane_units   <= '0;
      lane_pace    <= '0;
      return_due   <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (grant && grant_lane == 2'(lane)) begin
          lane_pace[lane] <= lane_pace[lane] + (!grant_window ? 7'd27 : ask_urgent[lane] ? 7'(URGENT_PACE) : 7'd20);
        end else if ($signed(lane_pace[lane]) > PACE_FLOOR) begin
          lane_pace[lane] <= lane_pace[lane] - 7'd1;
        end
        lane_units[lane] <= lane_units[lane]
                            + ((grant && grant_lane == 2'(lane)) ? 1'b1 : 1'b0)
                            - ((unit_end && unit_end_lane == 2'(lane)) ? 1'b1 : 1'b0);
      end
      units_out <= units_out + (grant ? 1'b1 : 1'b0) - (unit_end ? 1'b1 : 1'b0);
      return_due <= return_next;
      prefetch_out <= prefetch_out + (grant && grant_prefetch ? 1'b1 : 1'b0) - (unit_end && unit_end_prefetch ? 1'b1 : 1'b0);
    end
  end

  // Bound the write of each lane's last granted unit, in cycles from now. A unit's row
  // pair is written within WRITE_DELAY cycles plus the beats owed before its grant, and
  // the lane's write bus takes 20 cycles for a window row pair and 36 for a template row
  // pair after the unit before. Each unit in flight keeps its own term, which stands
  // still while the port stalls, since its data then come later than the latency assumes.
  // A unit whose data have all arrived folds its term into the landed bound, which counts
  // down in every cycle, because the write bus goes on writing from the lane's buffer
  // whatever the port does. The address stall is taken a cycle late, so that
  // m_axi_arready reaches no further than the address state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_wait <= 1'b0;
    end else begin
      address_wait <= m_axi_arvalid && !m_axi_arready;
    end
  end

  assign port_stall   = (!m_axi_rready && units_out != '0) || address_wait;
  assign return_left  = return_due - ((return_due != '0 && !port_stall) ? 7'd1 : 7'd0);
  assign return_next  = return_left + (grant ? 7'd8 : 7'd0);
  assign bound_return = 9'(WRITE_DELAY) + {2'd0, return_left};

  // Form every bound ahead of the grant, which only selects one. The largest term in
  // flight is taken from the registered terms a cycle late, plus the pace and the new
  // term of a grant in that cycle, which keeps the tree off the grant's path. It is then
  // at most a cycle too large and never too small.
  for (genvar lane = 0; lane < 4; lane++) begin : g_bound
    logic                            granted;
    logic                            ended;
    logic [$clog2(LANE_UNITS+1)-1:0] kept;
    logic [LANE_UNITS-1:0][8:0]      term_left;
    logic [LANE_UNITS-1:0][8:0]      term_shifted;
    logic [LANE_UNITS-1:0][8:0]      after_shifted;
    logic [LANE_UNITS-1:0]           window_shifted;
    logic [2:0][8:0]                 pair_top;
    logic [8:0]                      flight_top;
    logic [8:0]                      flight_paced;
    logic [8:0]                      flight_bound;
    logic [8:0]                      landed_left;
    logic [8:0]                      landed_term;
    logic [8:0]                      landed_folded;
    logic [8:0]                      bound_left;
    logic [8:0]                      window_paced;
    logic [8:0]                      template_paced;
    logic [8:0]                      pace;

    assign granted = grant && grant_lane == 2'(lane);
    assign ended   = unit_end && unit_end_lane == 2'(lane);
    assign kept    = lane_units[lane] - (ended ? 1'b1 : 1'b0);
    assign pace    = grant_window ? 9'd20 : 9'd36;

    // Count the terms down
    for (genvar entry = 0; entry < LANE_UNITS; entry++) begin : g_entry
      assign term_left[entry] = flight_term[lane][entry] -
                                ((flight_term[lane][entry] != '0 && !port_stall) ? 9'd1 : 9'd0);
    end
    assign landed_left = landed_bound[lane] - ((landed_bound[lane] != '0) ? 9'd1 : 9'd0);

    // Take the largest registered term in pairs, then of the pairs
    always_comb begin
      for (int half = 0; half < 3; half++) begin
        pair_top[half] = '0;
        for (int entry = 2 * half; entry < 2 * half + 2 && entry < LANE_UNITS; entry++) begin
          if (entry < int'(lane_units[lane]) && flight_term[lane][entry] > pair_top[half]) begin
            pair_top[half] = flight_term[lane][entry];
          end
        end
      end
      flight_top = pair_top[0];
      if (pair_top[1] > flight_top) begin
        flight_top = pair_top[1];
      end
      if (pair_top[2] > flight_top) begin
        flight_top = pair_top[2];
      end
    end

    // Bring the late maximum up to date
    assign flight_paced = flight_late[lane] + late_pace[lane];
    assign flight_bound = (late_new[lane] > flight_paced) ? late_new[lane] : flight_paced;

    // Fold the oldest unit in when its last beat arrives, timed from now
    assign landed_term = (flight_window[lane][0] ? 9'(LANDED_WINDOW) : 9'(LANDED_TEMPLATE)) + flight_after[lane][0];

    always_comb begin
      landed_folded = landed_left;
      if (ended && landed_term > landed_left) begin
        landed_folded = landed_term;
      end
      for (int entry = 0; entry < LANE_UNITS; entry++) begin
        term_shifted[entry]   = '0;
        after_shifted[entry]  = '0;
        window_shifted[entry] = 1'b0;
        if (entry < int'(kept)) begin
          term_shifted[entry]   = ended ? term_left[(entry + 1) % LANE_UNITS] : term_left[entry];
          after_shifted[entry]  = ended ? flight_after[lane][(entry + 1) % LANE_UNITS] : flight_after[lane][entry];
          window_shifted[entry] = ended ? flight_window[lane][(entry + 1) % LANE_UNITS] : flight_window[lane][entry];
        end
      end
    end

    assign bound_left           = (flight_bound > landed_left) ? flight_bound : landed_left;
    assign window_paced         = bound_left + 9'd20;
    assign template_paced       = bound_left + 9'd36;
    assign window_bound[lane]   = (window_paced > bound_return) ? window_paced : bound_return;
    assign template_bound[lane] = (template_paced > bound_return) ? template_paced : bound_return;
    assign write_next[lane]     = !granted ? bound_left : grant_window ? window_bound[lane] : template_bound[lane];

    // Step the terms, adding a new unit's write to every earlier one
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flight_term[lane]   <= '0;
        flight_after[lane]  <= '0;
        flight_window[lane] <= '0;
        flight_late[lane]   <= '0;
        late_pace[lane]     <= '0;
        late_new[lane]      <= '0;
        landed_bound[lane]  <= '0;
      end else begin
        flight_late[lane]  <= flight_top;
        late_pace[lane]    <= granted ? pace : 9'd0;
        late_new[lane]     <= granted ? bound_return : 9'd0;
        landed_bound[lane] <= landed_folded + (granted ? pace : 9'd0);
        for (int entry = 0; entry < LANE_UNITS; entry++) begin
          flight_term[lane][entry]   <= term_shifted[entry] + ((granted && entry < int'(kept)) ? pace : 9'd0);
          flight_after[lane][entry]  <= after_shifted[entry] + ((granted && entry < int'(kept)) ? pace : 9'd0);
          flight_window[lane][entry] <= window_shifted[entry];
          if (granted && entry == int'(kept)) begin
            flight_term[lane][entry]   <= bound_return;
            flight_after[lane][entry]  <= '0;
            flight_window[lane][entry] <= grant_window;
          end
        end
      end
    end
  end

  // Clear a lane's switch state when its oldest feature's window is placed, and mark the
  // grant of the first iteration's last pair. The lane's later window pairs are each
  // written at least 20 cycles after the one before, so the last pair of the nine is
  // written within the lane's bound less 20 cycles for each window pair granted since.
  // Earlier pairs are written at least 20 cycles apart while the iteration reads them 16
  // apart, so that pair's bound covers the rest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bound    <= '0;
      urgent_after   <= '0;
      urgent_granted <= '0;
      switch_ready   <= '0;
    end else begin
      write_bound <= write_next;
      for (int lane = 0; lane < 4; lane++) begin
        if (window_load[lane] && window_context[lane] == oldest[lane]) begin
          urgent_granted[lane] <= 1'b0;
          switch_ready[lane]   <= 1'b0;
        end else if (grant && grant_lane == 2'(lane) && grant_window && ask_urgent[lane] &&
                     w_count[lane][grant_context] == 4'(URGENT_UNITS - 1)) begin
          urgent_granted[lane] <= 1'b1;
          urgent_after[lane]   <= '0;
          switch_ready[lane]   <= window_bound[lane] <= 9'(COMMAND_BOUND);
        end else begin
          if (grant && grant_lane == 2'(lane) && grant_window && urgent_granted[lane] && urgent_after[lane] < 9'd480) begin
            urgent_after[lane] <= urgent_after[lane] + 9'd20;
          end
          switch_ready[lane] <= urgent_granted[lane] && {1'b0, write_bound[lane]} <= 10'(COMMAND_BOUND) + {1'b0, urgent_after[lane]};
        end
      end
    end
  end

  // Drive even then odd row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_state      <= AR_IDLE;
      ar_window     <= 1'b0;
      ar_lane       <= '0;
      ar_context    <= 1'b0;
      ar_prefetch   <= 1'b0;
      ar_index      <= '0;
      ar_first      <= 1'b0;
      odd_address   <= '0;
      m_axi_araddr  <= '0;
      m_axi_arlen   <= '0;
      m_axi_arvalid <= 1'b0;
    end else begin
      case (ar_state)
        AR_ADDRESS: begin
          ar_state      <= AR_EVEN;
          m_axi_araddr  <= even_address;
          odd_address   <= next_address;
          m_axi_arvalid <= 1'b1;
          m_axi_arlen   <= (ar_window || ar_column[2:0] == 3'd7) ? 8'd3 : 8'd2;
        end
        AR_EVEN: begin
          if (m_axi_arready) begin
            ar_state     <= AR_ODD;
            m_axi_araddr <= odd_address;
          end
        end
        AR_ODD: begin
          if (m_axi_arready) begin
            ar_state      <= AR_IDLE;
            m_axi_arvalid <= 1'b0;
          end
        end
        default: begin
        end
      endcase
      if (grant) begin
        ar_state  <= AR_ADDRESS;
        ar_window   <= grant_window;
        ar_lane     <= grant_lane;
        ar_context  <= grant_context;
        ar_prefetch <= grant_prefetch;
        ar_index    <= grant_index;
        ar_first    <= grant_first;
      end
    end
  end

endmodule
