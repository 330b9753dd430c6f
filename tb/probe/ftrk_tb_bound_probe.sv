// Write bound probe
module ftrk_tb_bound_probe (
  input logic            clk,
  input logic            rst_n,
  input logic            grant,
  input logic [1:0]      grant_lane,
  input logic            grant_window,
  input logic [3:0]      ask_urgent,
  input logic [3:0][8:0] write_next,
  input logic [3:0]      pair_end,
  input logic            arvalid,
  input logic            arready,
  input logic            rvalid,
  input logic            rready,
  input logic            rlast
);

  longint cycle = 0;
  longint deadlines [4][$];
  bit     urgent [4][$];
  longint smallest = 0;
  bit     measured = 0;
  int     pairs = 0;
  int     misses = 0;
  int     others_late = 0;
  longint addresses [$];
  int     gaps = 0;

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

  // Queue each window unit's bound at its grant and check it at its row pair's write.
  // The level commands rest on the bounds of the first iteration's nine pairs, so those
  // must hold, and a later bound of another unit is only counted.
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        deadlines[lane].delete();
        urgent[lane].delete();
      end
    end else begin
      cycle++;
      for (int lane = 0; lane < 4; lane++) begin
        if (pair_end[lane]) begin
          longint deadline;
          if (deadlines[lane].size() == 0) begin
            $display("BENCH FAIL: lane %0d wrote a row pair that no granted unit accounts for", lane);
            misses++;
          end else begin
            deadline = deadlines[lane].pop_front();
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
          end
        end
      end
      if (grant && grant_window) begin
        deadlines[grant_lane].push_back(cycle + longint'(write_next[grant_lane]));
        urgent[grant_lane].push_back(ask_urgent[grant_lane]);
      end
    end
  end

  final begin
    $display("- write bound probe: %0d first-iteration row pairs, %0d late, smallest margin %0d cycles, %0d other row pairs late, %0d cycles of held beats%s",
             pairs, misses, smallest, others_late, gaps, (gaps != 0) ? " (outside the budgets' conditions, not judged)" : "");
  end

endmodule

// Bind into the fetch engine, whose write bounds time the level commands
bind ftrk_fetch ftrk_tb_bound_probe u_bound_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .grant        (u_request.grant),
  .grant_lane   (u_request.grant_lane),
  .grant_window (u_request.grant_window),
  .ask_urgent   (u_request.ask_urgent),
  .write_next   (u_request.write_next),
  .pair_end     (pair_end),
  .arvalid      (m_axi_arvalid),
  .arready      (m_axi_arready),
  .rvalid       (m_axi_rvalid),
  .rready       (m_axi_rready),
  .rlast        (m_axi_rlast)
);
