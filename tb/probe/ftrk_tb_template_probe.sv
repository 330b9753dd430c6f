// Template write probe
module ftrk_tb_template_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        win_we,
  input logic [10:0] win_addr,
  input logic        template_pop,
  input logic        template_first,
  input logic [1:0]  template_buffer,
  input logic        level_start,
  input logic [1:0]  tbuf
);

  int     lane;
  longint cycle;
  longint sent [3];
  longint stored [3];
  int     written [3];
  longint completed [3];
  int     starts;
  int     misses;
  longint smallest = 0;
  bit     measured;

  // Find the lane from the instance path
  initial begin
    string path;

    path = $sformatf("%m");
    lane = -1;
    for (int k = 0; k + 6 < path.len(); k++) begin
      if (path.substr(k, k + 5) == "u_lane") begin
        lane = path.getc(k + 6) - "0";
      end
    end
    starts = 0;
    misses = 0;
    measured = 0;
    ftrk_tb.template_probes++;
  end

  // Follow each buffer's writes from the lane's write bus into the template SRAM. A write that has
  // entered the lane but not left its template FIFO is in flight. A level start needs none of its
  // buffer in flight and all 81 writes of the job stored since the job's first write.
  always @(posedge clk) begin
    if (!rst_n) begin
      cycle = 0;
      for (int b = 0; b < 3; b++) begin
        sent[b] = 0;
        stored[b] = 0;
        written[b] = 0;
        completed[b] = 0;
      end
    end else begin
      cycle++;

      // Count writes entering the lane
      if (win_we && win_addr[10]) begin
        if (win_addr[8:7] == 2'd3) begin
          $display("BENCH FAIL %0t template probe: lane %0d took a template write to buffer 3", $time, lane);
          misses++;
          ftrk_tb.probe_errors++;
        end else begin
          sent[win_addr[8:7]]++;
        end
      end

      // Count writes reaching the SRAM
      if (template_pop && template_buffer != 2'd3) begin
        stored[template_buffer]++;
        written[template_buffer] = template_first ? 1 : written[template_buffer] + 1;
        if (written[template_buffer] == 81) begin
          completed[template_buffer] = cycle;
        end
      end

      // Judge the level start
      if (level_start) begin
        starts++;
        if (tbuf == 2'd3 || sent[tbuf] != stored[tbuf] || written[tbuf] != 81) begin
          if (misses < 20) begin
            $display("BENCH FAIL %0t template probe: lane %0d started a level on template buffer %0d with %0d of its writes in flight and %0d stored since its first write",
                     $time, lane, tbuf, (tbuf == 2'd3) ? 0 : sent[tbuf] - stored[tbuf], (tbuf == 2'd3) ? 0 : written[tbuf]);
          end
          misses++;
          ftrk_tb.probe_errors++;
        end else if (!measured || cycle - completed[tbuf] < smallest) begin
          smallest = cycle - completed[tbuf];
          measured = 1;
        end
      end
    end
  end

  final begin
    $display("- template probe: lane %0d started %0d levels, %0d before their template was stored, the closest %0d cycles after its last write",
             lane, starts, misses, smallest);
  end

endmodule

// Bind into every lane. This reaches inside the lane's write bus and control, which the sign-off bench
// may not do, so only make sim compiles this file.
bind ftrk_lane ftrk_tb_template_probe u_template_probe (
  .clk             (clk),
  .rst_n           (core_rst_n),
  .win_we          (win_we),
  .win_addr        (win_addr),
  .template_pop    (u_bus.template_pop),
  .template_first  (u_bus.template_first),
  .template_buffer (u_bus.template_buffer),
  .level_start     (u_ctrl.level_start),
  .tbuf            (tbuf)
);
