// Lane testbench
`timescale 1ns / 1ps

module ftrk_lane_tb;

  localparam real RingPeriod = 40.013;
  localparam int MaxCommands = 16;
  localparam int LaneStages = 8;
  localparam int ResultWait = 20000;

  // Run settings
  real         clk_period;
  int          seed;
  logic [31:0] random_state;

  // Case data
  logic [31:0] info [8];
  logic [47:0] commands [MaxCommands];
  logic [31:0] templates [MaxCommands * 81];
  logic [31:0] windows [(MaxCommands + 1) * 256];
  logic [63:0] expected [MaxCommands];
  int          command_total;

  // Clocks, resets and ports
  logic        clk;
  logic        cfg_clk;
  logic        rst_n;
  logic        cfg_rst_n;
  logic        test_mode;
  logic        feat_valid;
  logic        feat_ready;
  logic [47:0] feat_data;
  logic        win_we;
  logic [10:0] win_addr;
  logic [31:0] win_data;
  logic        rin_valid;
  logic        rin_ready;
  logic [63:0] rin_data;
  logic        rout_valid;
  logic        rout_ready;
  logic [63:0] rout_data;
  logic [7:0]  ring_din;
  logic [7:0]  ring_dout;
  logic        ring_shift;
  logic        ring_capture;
  logic [4:0]  scan_out;

  int errors;

  ftrk_lane dut (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      (5'd0),
    .scan_out     (scan_out),
    .feat_valid   (feat_valid),
    .feat_ready   (feat_ready),
    .feat_data    (feat_data),
    .win_we       (win_we),
    .win_addr     (win_addr),
    .win_data     (win_data),
    .rin_valid    (rin_valid),
    .rin_ready    (rin_ready),
    .rin_data     (rin_data),
    .rout_valid   (rout_valid),
    .rout_ready   (rout_ready),
    .rout_data    (rout_data),
    .ring_din     (ring_din),
    .ring_dout    (ring_dout),
    .ring_shift   (ring_shift),
    .ring_update  (1'b0),
    .ring_capture (ring_capture)
  );

  // Core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 8.5;
    end
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  // Ring clock
  initial begin
    cfg_clk = 1'b0;
    #13.7;
    forever begin
      #(RingPeriod / 2.0) cfg_clk = ~cfg_clk;
    end
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL %0t lane bench: %s", $time, message);
    end
  endtask

  task automatic finish_run();
    $display("[%0t] lane bench: %0d commands accepted, %0d results and %0d upstream words received", $time,
             accepted_total, results_total, upstream_total);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish(0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Reset release.
  // Edge 1 is the first rising clk edge with rst_n high. The ready outputs must open exactly on the
  // edge that the interface gives, three edges after release through the synchronizer, one in test mode.
  int released_edges;
  int reset_edges;
  int open_edge;

  always @(posedge clk) begin
    if (!rst_n) begin
      released_edges <= 0;
      if (reset_edges < 3) begin
        reset_edges <= reset_edges + 1;
      end
    end else begin
      reset_edges <= 0;
      if (released_edges < 1000) begin
        released_edges <= released_edges + 1;
      end
    end
  end

  // Sample between edges, where each output holds the value that the next edge sees
  always @(negedge clk) begin
    if (!rst_n) begin
      if (reset_edges >= 2 && (feat_ready !== 1'b0 || rin_ready !== 1'b0 || rout_valid !== 1'b0)) begin
        fail($sformatf("feat_ready %b, rin_ready %b, rout_valid %b in reset", feat_ready, rin_ready, rout_valid));
      end
    end else if (released_edges <= open_edge) begin
      if (released_edges < open_edge && (feat_ready !== 1'b0 || rin_ready !== 1'b0)) begin
        fail($sformatf("feat_ready %b and rin_ready %b after edge %0d of the release, before edge %0d", feat_ready,
                       rin_ready, released_edges, open_edge));
      end
      if (released_edges == open_edge && (feat_ready !== 1'b1 || rin_ready !== 1'b1)) begin
        fail($sformatf("feat_ready %b and rin_ready %b after edge %0d of the release", feat_ready, rin_ready,
                       released_edges));
      end
      if (rout_valid !== 1'b0) begin
        fail($sformatf("rout_valid high after edge %0d of the release", released_edges));
      end
    end
  end

  // Hold reset for the shortest allowed time, then release a fifth of a cycle away from an edge
  task automatic pulse_reset(input bit test);
    @(negedge clk);
    rst_n = 1'b0;
    test_mode = test;
    open_edge = test ? 1 : 3;
    #(4.0 * RingPeriod);
    @(posedge clk);
    #(clk_period * (0.2 + 0.6 * (next_random() % 2)));
    rst_n = 1'b1;
    wait_cycles(open_edge + 2);
    if (test) begin
      $display("[%0t] lane bench: test-mode release, feat_ready and rin_ready checked to open on edge %0d", $time,
               open_edge);
    end else begin
      $display("[%0t] lane bench: core release, feat_ready and rin_ready checked to open on edge %0d", $time,
               open_edge);
    end
  endtask

  // Commands offered, results expected, once reset has acted
  bit reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  int          accepted_total;
  int          results_total;
  int          results_since_reset;
  int          upstream_total;
  int          offered_next;
  int          offered_last;
  logic [63:0] own_queue [$];
  int          own_queue_index [$];
  logic [63:0] upstream_queue [$];
  bit          upstream_enable;
  int          upstream_sent;
  int          ready_percent;

  // Offer commands in order as soon as the lane is ready for them
  always @(negedge clk) begin
    if (!rst_n) begin
      feat_valid <= 1'b0;
    end else begin
      feat_valid <= (offered_next <= offered_last);
      feat_data  <= commands[offered_next];
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n && feat_valid && feat_ready) begin
      own_queue.push_back(expected[offered_next]);
      own_queue_index.push_back(offered_next);
      offered_next <= offered_next + 1;
      accepted_total <= accepted_total + 1;
    end
  end

  // Send upstream words now and then
  logic [63:0] upstream_word;

  always @(negedge clk) begin
    if (!rst_n) begin
      rin_valid <= 1'b0;
    end else if (!rin_valid && upstream_enable && (next_random() % 100) < 4) begin
      upstream_word = {1'b1, 23'(upstream_sent), next_random(), 8'(next_random())};
      rin_valid <= 1'b1;
      rin_data  <= upstream_word;
      upstream_sent++;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n && rin_valid && rin_ready) begin
      upstream_queue.push_back(rin_data);
      rin_valid <= 1'b0;
    end
  end

  // Take results with random backpressure
  always @(negedge clk) begin
    rout_ready <= reset_seen && rst_n && (next_random() % 100) < ready_percent;
  end

  bit          word_pending;
  logic [63:0] pending_data;
  logic [63:0] want;

  always @(posedge clk) begin
    if (!rst_n || !reset_seen) begin
      word_pending = 1'b0;
    end else begin
      if (word_pending && (rout_valid !== 1'b1 || rout_data !== pending_data)) begin
        fail("rout_valid dropped or rout_data changed before rout_ready");
      end
      word_pending = rout_valid === 1'b1 && !rout_ready;
      pending_data = rout_data;

      if (rout_valid && rout_ready) begin
        if (rout_data[63]) begin
          upstream_total++;
          if (upstream_queue.size() == 0) begin
            fail($sformatf("upstream word %016h was never sent", rout_data));
          end else begin
            want = upstream_queue.pop_front();
            if (rout_data !== want) begin
              fail($sformatf("upstream word %016h passed as %016h", want, rout_data));
            end
          end
        end else begin
          results_since_reset++;
          results_total++;
          if (own_queue.size() == 0) begin
            fail($sformatf("result %016h without a command", rout_data));
          end else begin
            want = own_queue.pop_front();
            $display("[%0t] lane bench: command %0d result %s", $time, own_queue_index.pop_front(),
                     result_text(rout_data));
            if (rout_data !== want) begin
              fail($sformatf("got %s, expected %s", result_text(rout_data), result_text(want)));
            end
          end
        end
      end
    end
  end

  function automatic string result_text(input logic [63:0] word);
    string text;

    text = $sformatf("id %0d level %0d status %0d iterations %0d at (%0d, %0d)", word[6:0], word[8:7], word[12:9],
                     word[15:13], $signed(word[27:16]), $signed(word[39:28]));
    if (word[63:40] != '0) begin
      text = {text, $sformatf(", reserved bits %06h", word[63:40])};
    end
    return text;
  endfunction

  // Writes

  task automatic write_word(input logic [10:0] address, input logic [31:0] data);
    @(negedge clk);
    win_we = 1'b1;
    win_addr = address;
    win_data = data;
    @(negedge clk);
    win_we = 1'b0;
  endtask

  // Write a template at most once in three cycles
  task automatic write_template(input int command, input logic [1:0] buffer);
    for (int k = 0; k < 81; k++) begin
      write_word({1'b1, k == 0, buffer, 7'(k)}, templates[81 * command + k]);
      wait_cycles(1 + random_range(0, 2));
    end
  endtask

  // Write a window in runs of one row pair with four idle cycles or more between runs
  task automatic write_window(input int window, input bit buffer);
    for (int pair = 0; pair < 16; pair++) begin
      @(negedge clk);
      for (int word = 0; word < 16; word++) begin
        win_we = 1'b1;
        win_addr = {1'b0, pair == 0 && word == 0, buffer, 4'(pair), 4'(word)};
        win_data = windows[256 * window + 16 * pair + word];
        @(negedge clk);
      end
      win_we = 1'b0;
      wait_cycles(3 + random_range(0, 3));
    end
  endtask

  function automatic bit command_buffer(input int command);
    return commands[command][9];
  endfunction

  function automatic logic [1:0] command_template(input int command);
    return commands[command][11:10];
  endfunction

  task automatic wait_results(input int count);
    int waited;

    waited = 0;
    while (results_since_reset < count && waited < ResultWait) begin
      wait_cycles(10);
      waited += 10;
    end
    if (results_since_reset < count) begin
      fail($sformatf("%0d results after %0d cycles, %0d expected", results_since_reset, waited, count));
      finish_run();
    end
  endtask

  // Tests

  // Offer every command as soon as the lane is ready, with each buffer written for its next command once the
  // command before on that buffer has sent its result. The lane must hold two commands at most.
  task automatic run_stream(input int last);
    write_template(0, command_template(0));
    write_window(0, command_buffer(0));
    write_template(1, command_template(1));
    write_window(1, command_buffer(1));
    offered_next = 0;
    offered_last = last;
    for (int k = 2; k <= last; k++) begin
      wait_results(k - 1);
      if (command_buffer(k) != command_buffer(k - 2)) begin
        fail($sformatf("commands %0d and %0d of the case use different buffers", k - 2, k));
      end
      write_template(k, command_template(k));
      write_window(k, command_buffer(k));
    end
    wait_results(last + 1);
  endtask

  // Write a stale window into a buffer, reset the core, then run a command on that buffer with its window
  // written long after it starts. The reset clears the row flags, so the result must wait for the new rows.
  task automatic run_stale_rows(input int command, input int stale_window);
    int results_before;
    bit buffer;

    buffer = command_buffer(command);
    write_window(stale_window, buffer);
    pulse_reset(1'b0);
    results_since_reset = 0;
    write_template(command, command_template(command));
    offered_next = command;
    offered_last = command;
    while (offered_next <= command) begin
      @(negedge clk);
    end
    wait_cycles(2500);
    if (results_since_reset != 0) begin
      fail($sformatf("command %0d sent its result before its window was written after the reset", command));
    end
    write_window(command, buffer);
    wait_results(1);
  endtask

  // Read the lane's ring stages
  task automatic read_ring(output logic [7:0] seen [LaneStages]);
    @(negedge cfg_clk);
    ring_capture = 1'b1;
    @(negedge cfg_clk);
    ring_capture = 1'b0;
    for (int k = 0; k < LaneStages; k++) begin
      seen[LaneStages - 1 - k] = ring_dout;
      ring_shift = 1'b1;
      @(negedge cfg_clk);
    end
    ring_shift = 1'b0;
  endtask

  // Check the reset configuration and the status counters after the results
  task automatic check_status(input int results);
    logic [7:0] seen [LaneStages];
    int longest;

    #(10.0 * RingPeriod);
    read_ring(seen);
    if ({seen[1], seen[0]} != 16'(info[1]) || seen[2] != 8'(info[2]) || seen[3] != 8'(info[3])) begin
      fail($sformatf("ring reads det_min %0d, epsilon %0d, max_iterations %0d", {seen[1], seen[0]}, seen[2], seen[3]));
    end
    if ({seen[5], seen[4]} != 16'(results)) begin
      fail($sformatf("results reads %0d after %0d results", {seen[5], seen[4]}, results));
    end
    longest = {seen[7], seen[6]};
    $display("[%0t] ring: results %0d, max_iteration_cycles %0d", $time, {seen[5], seen[4]}, longest);
    if (longest <= 128 || longest > 160) begin
      fail($sformatf("max_iteration_cycles %0d lies outside 129 to 160", longest));
    end
  endtask

  // Watchdog
  initial begin
    #(400000 * 8.5);
    fail("watchdog: the lane bench is still running");
    finish_run();
  end

  // Main sequence
  initial begin
    errors = 0;
    accepted_total = 0;
    results_total = 0;
    results_since_reset = 0;
    upstream_total = 0;
    upstream_sent = 0;
    upstream_enable = 1'b0;
    offered_next = 0;
    offered_last = -1;
    ready_percent = 100;
    released_edges = 1000;
    reset_edges = 0;
    open_edge = 3;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    test_mode = 1'b0;
    feat_valid = 1'b0;
    feat_data = '0;
    rin_valid = 1'b0;
    rin_data = '0;
    rout_ready = 1'b0;
    win_we = 1'b0;
    win_addr = '0;
    win_data = '0;
    ring_din = '0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'hC3A5_5A3C ^ (seed * 32'h9E37_79B9);
    $timeformat(-9, 1, " ns", 12);

    // Load the case
    $readmemh("tests/cases/lane/info.hex", info);
    command_total = int'(info[0]);
    if (command_total < 3 || command_total > MaxCommands) begin
      fail($sformatf("info.hex gives %0d commands", command_total));
      finish_run();
    end
    $readmemh("tests/cases/lane/commands.hex", commands);
    $readmemh("tests/cases/lane/templates.hex", templates);
    $readmemh("tests/cases/lane/windows.hex", windows);
    $readmemh("tests/cases/lane/expected.hex", expected);
    $display("[%0t] lane bench: seed %0d, clock %0.2f ns, %0d commands", $time, seed, clk_period, command_total);

    // Assert both resets a few cycles after power-up, so that the synchronized reset falls too, and release them
    wait_cycles(4);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(4.0 * RingPeriod);
    cfg_rst_n = 1'b1;
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    wait_cycles(open_edge + 2);
    $display("[%0t] lane bench: power-up release, feat_ready and rin_ready checked to open on edge %0d", $time,
             open_edge);

    // Run commands back to back beside upstream words and backpressure
    upstream_enable = 1'b1;
    ready_percent = 70;
    run_stream(command_total - 2);
    upstream_enable = 1'b0;
    check_status(command_total - 1);
    while (upstream_queue.size() > 0 || rin_valid) begin
      @(negedge clk);
    end

    // Run the last command after a core reset over a written window
    run_stale_rows(command_total - 1, command_total);
    check_status(1);

    // Release in test mode, which bypasses the synchronizer
    pulse_reset(1'b1);
    finish_run();
  end

endmodule
