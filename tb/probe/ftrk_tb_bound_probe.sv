// Write bound probe
module ftrk_tb_bound_probe (
  input logic             clk,
  input logic             rst_n,
  input logic             grant,
  input logic [1:0]       grant_lane,
  input logic             grant_window,
  input logic [3:0]       ask_urgent,
  input logic [3:0][8:0]  write_next,
  input logic [3:0][8:0]  write_bound,
  input logic [3:0][8:0]  urgent_after,
  input logic [3:0]       urgent_granted,
  input logic [3:0]       switch_ready,
  input logic [3:0]       window_load,
  input logic [3:0][1:0]  window_level,
  input logic [3:0]       window_context,
  input logic [3:0]       oldest,
  input logic [3:0]       feat_valid,
  input logic [3:0]       feat_ready,
  input logic [3:0][47:0] feat_data,
  input logic [3:0]       pair_end,
  input logic             arvalid,
  input logic             arready,
  input logic             rvalid,
  input logic             rready,
  input logic             rlast
);

  longint cycle = 0;
  longint deadlines [4][$];
  bit     urgent [4][$];
  int     unit_switch [4][$];
  longint smallest = 0;
  bit     measured = 0;
  int     pairs = 0;
  int     misses = 0;
  int     others_late = 0;
  longint addresses [$];
  int     gaps = 0;

  // Switch state
  int     switch_id [4];
  int     switch_units [4];
  bit     switch_pending [4];
  longint candidate [4];
  bit     valid_before [4];
  bit     ready_before [4];
  int     switch_count = 0;
  longint switch_deadline [int];
  longint switch_written [int];
  int     switches_checked = 0;
  int     switch_misses = 0;
  longint switch_smallest = 0;
  bit     switch_measured = 0;

  // Count the cycles in which the frame store holds back a beat that is due. The bounds
  // assume a latency of at most 64 cycles and each burst's beats back to back, so a run
  // with such cycles lies outside the cycle budgets' conditions, and its late pairs are
  // counted, not judged.
  always @(posedge clk) begin
    if (!rst_n) begin
      addresses.delete();
    end else begin
      if (addresses.size() != 0 && cycle - addresses[0] >= 66 && rready && !rvalid) begin
        gaps++;
      end
      if (rvalid && rready && rlast) begin
        void'(addresses.pop_front());
      end
      if (arvalid && arready) begin
        addresses.push_back(cycle);
      end
    end
  end

  // Judge a first-iteration pair against its switch's command bound
  function automatic void judge_switch(int lane, longint write, longint deadline);
    if (!switch_measured || deadline - write < switch_smallest) begin
      switch_smallest = deadline - write;
      switch_measured = 1;
    end
    if (write > deadline) begin
      if (gaps == 0) begin
        $display("BENCH FAIL: lane %0d wrote a first-iteration row pair %0d cycles after the bound that let its level command go out", lane, write - deadline);
      end
      switch_misses++;
    end
  endfunction

  // Queue each window unit's bound at its grant and check it at its row pair's write.
  // The level commands rest on the bounds of the first iteration's nine pairs, so those
  // must hold, and a later bound of another unit is only counted.
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        deadlines[lane].delete();
        urgent[lane].delete();
        unit_switch[lane].delete();
        switch_units[lane]   = 0;
        switch_pending[lane] = 0;
        valid_before[lane]   = 0;
        ready_before[lane]   = 0;
      end
    end else begin
      cycle++;
      for (int lane = 0; lane < 4; lane++) begin
        if (pair_end[lane]) begin
          longint deadline;
          int     owner;
          if (deadlines[lane].size() == 0) begin
            $display("BENCH FAIL: lane %0d wrote a row pair that no granted unit accounts for", lane);
            misses++;
          end else begin
            deadline = deadlines[lane].pop_front();
            owner    = unit_switch[lane].pop_front();
            if (!urgent[lane].pop_front()) begin
              others_late += (cycle > deadline) ? 1 : 0;
            end else begin
              pairs++;
              if (!measured || deadline - cycle < smallest) begin
                smallest = deadline - cycle;
                measured = 1;
              end
              if (cycle > deadline) begin
                if (gaps == 0) begin
                  $display("BENCH FAIL: lane %0d wrote a first-iteration row pair %0d cycles after the fetch engine's bound", lane, cycle - deadline);
                end
                misses++;
              end
            end

            // Note the switch pair's write
            if (owner >= 0) begin
              switch_written[owner] = cycle;
              if (switch_deadline.exists(owner)) begin
                judge_switch(lane, cycle, switch_deadline[owner]);
              end
            end
          end
        end
      end
      if (grant && grant_window) begin
        deadlines[grant_lane].push_back(cycle + longint'(write_next[grant_lane]));
        urgent[grant_lane].push_back(ask_urgent[grant_lane]);
        unit_switch[grant_lane].push_back((ask_urgent[grant_lane] && switch_units[grant_lane] != 0) ? switch_id[grant_lane] : -1);
        if (ask_urgent[grant_lane] && switch_units[grant_lane] != 0) begin
          switch_units[grant_lane]--;
        end
      end

      // Follow each lane's level switches. A command that goes out on switch_ready rests on
      // the bound that made it rise, so the switch's nine pairs are checked against that
      // bound as well, taken when the probe first sees switch_ready high.
      for (int lane = 0; lane < 4; lane++) begin

        // Drop a switch whose command went out without switch_ready. The lane registered
        // the command a cycle before it shows, from that cycle's switch_ready.
        if (feat_valid[lane] && (!valid_before[lane] || ready_before[lane]) && feat_data[lane][8:7] != 2'd2) begin
          switch_pending[lane] = 0;
        end
        valid_before[lane] = feat_valid[lane];
        ready_before[lane] = feat_ready[lane];

        // Take the bound that made switch_ready rise
        if (switch_pending[lane] && switch_ready[lane]) begin
          switch_pending[lane] = 0;
          switches_checked++;
          switch_deadline[switch_id[lane]] = candidate[lane];
          if (switch_written.exists(switch_id[lane])) begin
            judge_switch(lane, switch_written[switch_id[lane]], candidate[lane]);
          end
        end

        // Form the ninth pair's deadline from the values compared this cycle. At the ninth
        // grant the grant's own bound is compared and registered here, and after it the
        // registered write_bound and urgent_after, which count from the cycle before.
        if (!urgent_granted[lane]) begin
          candidate[lane] = cycle + longint'(write_next[lane]);
        end else begin
          candidate[lane] = cycle - 1 + longint'(write_bound[lane]) - longint'(urgent_after[lane]);
        end

        // Open a switch when its window is placed
        if (window_load[lane] && window_context[lane] == oldest[lane] && window_level[lane] != 2'd2) begin
          switch_id[lane]      = switch_count++;
          switch_units[lane]   = 9;
          switch_pending[lane] = 1;
        end
      end
    end
  end

  final begin
    $display("- write bound probe: %0d first-iteration row pairs, %0d late, smallest margin %0d cycles, %0d other row pairs late, %0d switches checked against their command bound, %0d late, smallest margin %0d cycles, %0d cycles of held beats%s",
             pairs, misses, smallest, others_late, switches_checked, switch_misses, switch_smallest, gaps,
             (gaps != 0) ? " (outside the budgets' conditions, not judged)" : "");
  end

endmodule

// Bind into the fetch engine, whose write bounds time the level commands
bind ftrk_fetch ftrk_tb_bound_probe u_bound_probe (
  .clk            (clk),
  .rst_n          (rst_n),
  .grant          (u_request.grant),
  .grant_lane     (u_request.grant_lane),
  .grant_window   (u_request.grant_window),
  .ask_urgent     (u_request.ask_urgent),
  .write_next     (u_request.write_next),
  .write_bound    (u_request.write_bound),
  .urgent_after   (u_request.urgent_after),
  .urgent_granted (u_request.urgent_granted),
  .switch_ready   (u_request.switch_ready),
  .window_load    (window_load),
  .window_level   (window_level),
  .window_context (window_context),
  .oldest         (oldest),
  .feat_valid     (feat_valid),
  .feat_ready     (feat_ready),
  .feat_data      (feat_data),
  .pair_end       (pair_end),
  .arvalid        (m_axi_arvalid),
  .arready        (m_axi_arready),
  .rvalid         (m_axi_rvalid),
  .rready         (m_axi_rready),
  .rlast          (m_axi_rlast)
);
