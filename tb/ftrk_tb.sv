// Feature tracker testbench
`timescale 1ns / 1ps

module ftrk_tb;

  localparam int Stages = 78;
  localparam real RingPeriod = 40.013;
  localparam int ReleaseShifts = 8;

  // Run settings
  string       test_name;
  int          seed;
  int          read_latency;
  int          least_latency;
  string       case_name;
  real         clk_period;
  string       case_dir;
  logic [31:0] random_state;

  // Case settings
  logic [31:0] info [8];
  logic [7:0]  case_image [Stages];
  logic [7:0]  run_image [Stages];
  logic [7:0]  reset_image [Stages];
  int          frame_total;
  int          rows;
  int          start_delay;
  int          hypotheses;
  logic [31:0] bases [4];

  // Clocks, resets and ports
  logic        clk;
  logic        cfg_clk;
  logic        rst_n;
  logic        cfg_rst_n;
  logic [7:0]  pix_tdata;
  logic        pix_tvalid;
  logic        pix_tready;
  logic        pix_tlast;
  logic        pix_tuser;
  logic [7:0]  ring_din;
  logic [7:0]  ring_dout;
  logic        ring_shift;
  logic        ring_update;
  logic        ring_capture;
  logic [31:0] m_axi_araddr;
  logic [7:0]  m_axi_arlen;
  logic        m_axi_arvalid;
  logic        m_axi_arready;
  logic [63:0] m_axi_rdata;
  logic [1:0]  m_axi_rresp;
  logic        m_axi_rlast;
  logic        m_axi_rvalid;
  logic        m_axi_rready;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tready;
  logic        res_tlast;
  logic        test_mode;
  logic [20:0] scan_out;
  int          file_frame;

  int  errors;
  real last_edge;

  // Lane timing from the probe that make sim binds into every lane
  localparam int ProbeEnds = 256;
  int  probe_lanes = 0;
  int  probe_longest [4];
  int  probe_longest_waits [4];
  int  probe_longest_round [4];
  int  probe_longest_pass [4];
  int  probe_counted [4];
  int  probe_ends [4];
  real probe_end_time [4][ProbeEnds];

  // Template probes and the failures that make sim's probes find
  int  template_probes = 0;
  int  probe_errors = 0;

  // Frame count preload, make sim only
  int  frame_probes = 0;
  int  frames_preload = -1;

  // Counters seen by the last ring read since the core reset
  logic [7:0] counters_before [Stages];
  bit         counters_known;
  int         reset_edges;
  real        core_release;

  ftrk dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_tdata     (pix_tdata),
    .pix_tvalid    (pix_tvalid),
    .pix_tready    (pix_tready),
    .pix_tlast     (pix_tlast),
    .pix_tuser     (pix_tuser),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .ring_din      (ring_din),
    .ring_dout     (ring_dout),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_capture  (ring_capture),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .res_tlast     (res_tlast),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out)
  );

  ftrk_tb_camera camera (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_tdata  (pix_tdata),
    .pix_tvalid (pix_tvalid),
    .pix_tready (pix_tready),
    .pix_tlast  (pix_tlast),
    .pix_tuser  (pix_tuser),
    .file_frame (file_frame)
  );

  ftrk_tb_frame_store frame_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_tdata     (pix_tdata),
    .pix_tvalid    (pix_tvalid),
    .pix_tready    (pix_tready),
    .pix_tlast     (pix_tlast),
    .pix_tuser     (pix_tuser),
    .file_frame    (file_frame),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .res_tlast     (res_tlast)
  );

  ftrk_tb_ring ring (
    .cfg_clk      (cfg_clk),
    .ring_din     (ring_din),
    .ring_dout    (ring_dout),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture)
  );

  ftrk_tb_results results (
    .clk        (clk),
    .rst_n      (rst_n),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tlast  (res_tlast),
    .pix_tvalid (pix_tvalid),
    .pix_tready (pix_tready),
    .pix_tuser  (pix_tuser),
    .file_frame (file_frame)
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

  // Ring clock, drifting against the core clock
  initial begin
    cfg_clk = 1'b0;
    #13.7;
    forever begin
      #(RingPeriod / 2.0) cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  always @(rst_n) begin
    reset_edges++;
    counters_known = 1'b0;
    if (rst_n) begin
      core_release = $realtime;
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
      $display("BENCH FAIL %0t bench: %s", $time, message);
    end
  endtask

  function automatic int total_errors();
    return errors + camera.errors + frame_store.errors + results.errors + probe_errors;
  endfunction

  task automatic wait_cycles(input int count);
    #(count * clk_period);
  endtask

  task automatic finish_run();
    $display("[%0t] %0d packets received, %0d compared with the model, %0d matched, %0d reads, %0d with an error response",
             $time, results.packets_total, results.checked_packets, results.matched_packets, frame_store.reads_total,
             frame_store.error_reads);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total_errors());
    end
    $finish(0);
  endtask

  // Stop soon after the first failure
  initial begin
    forever begin
      #100000;
      if (total_errors() > 0) begin
        #20000;
        finish_run();
      end
    end
  end

  // Ring images

  function automatic int field(input logic [7:0] image [Stages], input int first, input int count);
    int value;

    value = 0;
    for (int k = count - 1; k >= 0; k--) begin
      value = (value << 8) | int'(image[first + k]);
    end
    return value;
  endfunction

  function automatic bit is_config_stage(input int stage);
    return stage <= 32 || (stage <= 64 && (stage - 33) % 8 < 4);
  endfunction

  task automatic set_reset_image();
    logic [7:0] top_config [33];

    top_config = '{8'h00, 8'h02, 8'd10, 8'd64, 8'h00, 8'h00, 8'h04, 8'h00,
                   8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h10, 8'h00,
                   8'h00, 8'h00, 8'h20, 8'h00, 8'h00, 8'h00, 8'h30, 8'h00,
                   8'd64, 8'd32, 8'h80, 8'h00, 8'h10, 8'h00, 8'hE1, 8'hAC, 8'h01};
    for (int s = 0; s < Stages; s++) begin
      reset_image[s] = 8'h00;
    end
    for (int s = 0; s < 33; s++) begin
      reset_image[s] = top_config[s];
    end
    for (int n = 0; n < 4; n++) begin
      reset_image[33 + 8 * n] = 8'd16;
      reset_image[35 + 8 * n] = 8'd2;
      reset_image[36 + 8 * n] = 8'd5;
    end
  endtask

  task automatic check_config(input logic [7:0] seen [Stages], input logic [7:0] image [Stages], input string label);
    int wrong;

    wrong = 0;
    for (int s = 0; s < Stages; s++) begin
      if (is_config_stage(s) && seen[s] !== image[s]) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("%s: ring stage %0d reads %02h, expected %02h", label, s, seen[s], image[s]));
        end
      end
    end
    if (wrong > 0) begin
      $display("  stages 0 to 77: %s", image_text(seen));
    end
  endtask

  function automatic string image_text(input logic [7:0] image [Stages]);
    string text;

    text = "";
    for (int s = 0; s < Stages; s++) begin
      text = {text, $sformatf("%02h ", image[s])};
    end
    return text;
  endfunction

  // Check cleared status, where a frame may already have started
  task automatic check_status_cleared(input logic [7:0] seen [Stages], input string label);
    logic [7:0] expected;

    for (int s = 0; s < Stages; s++) begin
      expected = s == 65 ? 8'(results.frames_since_reset) : 8'h00;
      if (!is_config_stage(s) && seen[s] !== expected) begin
        fail($sformatf("%s: status stage %0d reads %02h, expected %02h", label, s, seen[s], expected));
      end
    end
  endtask

  // Check live counters.
  // A capture can be eight ring cycles old, so the counts from before the read also pass.
  task automatic check_status_live(input logic [7:0] seen [Stages], input int frames_before, input int packets_before,
                                   input string label);
    int frames;
    int rounds;

    frames = field(seen, 65, 2);
    rounds = field(seen, 69, 2);
    if (frames != (results.frames_since_reset & 16'hFFFF) && frames != (frames_before & 16'hFFFF)) begin
      fail($sformatf("%s: frames reads %0d, %0d frames were sent", label, frames, results.frames_since_reset));
    end
    if (rounds != (results.packets & 16'hFFFF) && rounds != (packets_before & 16'hFFFF)) begin
      fail($sformatf("%s: rounds reads %0d, %0d packets were received", label, rounds, results.packets));
    end
  endtask

  task automatic read_ring(output logic [7:0] seen [Stages]);
    real started;
    int  edges;

    started = $realtime;
    edges = reset_edges;
    ring.read(run_image, seen);

    // Compare only reads made wholly after the status copy caught up with a core reset
    if (edges == reset_edges && rst_n && started >= core_release + 10.0 * RingPeriod) begin
      if (counters_known) begin
        check_counters_grow(seen);
      end
      counters_before = seen;
      counters_known = 1'b1;
    end
  endtask

  // Check that counters kept since the core reset never fall
  task automatic check_counters_grow(input logic [7:0] seen [Stages]);
    int stages [11];

    stages = '{37, 39, 45, 47, 53, 55, 61, 63, 65, 67, 69};
    foreach (stages[i]) begin
      if (field(seen, stages[i], 2) < field(counters_before, stages[i], 2)) begin
        fail($sformatf("status stages %0d and %0d fell from %0d to %0d without a core reset", stages[i], stages[i] + 1,
                       field(counters_before, stages[i], 2), field(seen, stages[i], 2)));
      end
    end
  endtask

  // Find the common release edge
  function automatic int release_offset(input logic [7:0] pattern [Stages], input logic [7:0] seen [Stages]);
    bit fits;
    int shifted;

    for (int d = 0; d < ReleaseShifts; d++) begin
      fits = 1'b1;
      shifted = ReleaseShifts - d;
      for (int j = 0; j < Stages; j++) begin
        fits &= seen[j] === (j < shifted ? pattern[j] : reset_image[j - shifted]);
      end
      if (fits) begin
        return d;
      end
    end
    return -1;
  endfunction

  // Shift from the first edge after release.
  // Only a few bytes go in, so the reset values stay in the ring and show any stage that left reset late.
  task automatic shift_after_release(input bit core, input string label);
    logic [7:0] pattern [Stages];
    logic [7:0] seen [Stages];
    int offset;

    for (int s = 0; s < Stages; s++) begin
      pattern[s] = 8'(8'hA3 + 7 * s);
    end
    // Release just before a shift edge
    @(negedge cfg_clk);
    #1.3;
    if (core) begin
      rst_n = 1'b0;
    end else begin
      hold_beats_past(4.0 * RingPeriod);
    end
    cfg_rst_n = 1'b0;
    fork
      begin
        #(4.0 * RingPeriod);
        cfg_rst_n = 1'b1;
        if (core) begin
          rst_n = 1'b1;
        end
      end
      begin
        #(3.5 * RingPeriod);
        ring.shift_in(pattern, ReleaseShifts);
      end
    join
    // Read back and fit
    ring.exchange(run_image, seen);
    offset = release_offset(pattern, seen);
    if (offset < 0) begin
      fail($sformatf("%s: %0d bytes shifted from the first edge after release fit no common release edge", label,
                     ReleaseShifts));
      $display("  stages 0 to 77: %s", image_text(seen));
    end else begin
      $display("[%0t] ring: %s, every stage left reset %0d edges after its pin", $time, label, offset);
    end
  endtask

  // Hold read data past a release
  task automatic hold_beats_past(input real delay);
    int edges;

    edges = int'($floor(($realtime + delay - last_edge) / clk_period)) + 1;
    frame_store.hold_data_until(frame_store.cycle + edges);
  endtask

  // Pulse resets at minimum length
  task automatic pulse_reset(input bit core, input bit ring_domain);
    if (core) begin
      rst_n = 1'b0;
    end
    if (ring_domain) begin
      cfg_rst_n = 1'b0;
    end
    #(4.0 * RingPeriod);
    if (core) begin
      rst_n = 1'b1;
    end
    if (ring_domain) begin
      cfg_rst_n = 1'b1;
    end
  endtask

  // Change every setting that a round uses, within its range
  task automatic make_decoy(output logic [7:0] decoy [Stages]);
    decoy = run_image;
    decoy[2] = run_image[2] + 8'd1;
    decoy[3] = run_image[3] + 8'd1;
    decoy[24] = run_image[24] == 8'd64 ? 8'd63 : run_image[24] + 8'd1;
    decoy[25] = run_image[25] == 8'd255 ? 8'd254 : run_image[25] + 8'd1;
    decoy[26] = run_image[26] + 8'd1;
    decoy[30] = run_image[30] + 8'd1;
    for (int n = 0; n < 4; n++) begin
      decoy[33 + 8 * n] = run_image[33 + 8 * n] + 8'd1;
      decoy[35 + 8 * n] = run_image[35 + 8 * n] + 8'd1;
      decoy[36 + 8 * n] = run_image[36 + 8 * n] == 8'd5 ? 8'd4 : 8'd5;
    end
  endtask

  // Case files

  task automatic load_case(input string name);
    case_dir = {"tests/cases/", name, "/"};
    $readmemh({case_dir, "info.hex"}, info);
    $readmemh({case_dir, "ring.hex"}, case_image);
    frame_total = int'(info[0]);
    rows = int'(info[1]);
    if (frame_total < 2 || frame_total > 16 || rows < 128 || rows > 512) begin
      fail($sformatf("case %s: info.hex gives %0d frames of %0d rows", name, frame_total, rows));
      finish_run();
    end
    for (int s = 0; s < Stages; s++) begin
      run_image[s] = case_image[s];
    end
    if (field(case_image, 0, 2) != rows) begin
      fail($sformatf("case %s: ring.hex sets %0d rows, info.hex %0d", name, field(case_image, 0, 2), rows));
    end
    camera.load({case_dir, "frames.hex"}, rows, seed);
    $display("[%0t] bench: case %s, %0d frames of %0d rows", $time, name, frame_total, rows);
  endtask

  // Move frame buffers, low bits set
  task automatic relocate_buffers();
    logic [31:0] moved [4];

    moved = '{32'h1234_ABCD, 32'h0800_0000, 32'h0055_00FF, 32'h7FA0_0000};
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 4; k++) begin
        run_image[8 + 4 * b + k] = moved[b][8 * k +: 8];
      end
    end
  endtask

  // Set up bench units
  task automatic setup_units(input bit compare_ransac);
    start_delay = field(run_image, 5, 3);
    hypotheses = int'(run_image[24]);
    for (int b = 0; b < 4; b++) begin
      bases[b] = 32'(field(run_image, 8 + 4 * b, 4));
    end
    frame_store.setup(rows, start_delay, bases, seed);
    if (info[2] == 1) begin
      frame_store.set_error_rule(int'(info[3]), int'(info[4]), int'(info[5]), int'(info[6]));
    end else if (info[2] == 2) begin
      frame_store.set_template_errors(int'(info[3]), int'(info[4]), info[5]);
    end
    results.load(case_dir, frame_total, rows, hypotheses, seed);
    results.compare_ransac = compare_ransac;
  endtask

  // Sequences

  task automatic start_up();
    logic [7:0] seen [Stages];
    logic [7:0] decoy [Stages];

    // Release both resets together at minimum length, from the power-up state
    #(4.0 * RingPeriod - $realtime);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #(9.0 * RingPeriod);

    // Write another configuration first, so that the second update must replace every setting of it
    $display("[%0t] ring: writing a decoy configuration, then the run's", $time);
    make_decoy(decoy);
    ring.write(decoy);
    ring.write(run_image);
    #(10.0 * RingPeriod);
    read_ring(seen);
    check_config(seen, run_image, "after start-up");
    check_status_cleared(seen, "after start-up");
  endtask

  // Stream frames back to back
  task automatic stream(input int first, input int last);
    camera.queue_frames(first, last);
    camera.set_gate(1'b1);
    while (!camera.idle()) begin
      wait_cycles(100);
    end
  endtask

  // Stream frames paced by rounds, and read the round counters after each round unless another task owns the ring.
  // Each frame's last pixel waits for the round before it, so frames and rounds overlap without an overrun.
  task automatic stream_paced(input int first, input int last, input bit read_status);
    int budget;
    int waited;

    budget = start_delay + 90000 + 130000;
    camera.queue_frames(first, last);
    camera.allow_ends(2);
    camera.set_gate(1'b1);
    for (int k = 1; k <= last - first; k++) begin
      while (camera.frames_ended < k + 1) begin
        wait_cycles(100);
      end

      // Wait for the round of the frame that just ended
      waited = 0;
      while (results.packets < k && waited < budget) begin
        wait_cycles(500);
        waited += 500;
      end
      if (results.packets < k) begin
        fail($sformatf("no packet for frame %0d within %0d cycles of its end", k, budget));
      end else begin
        $display("[%0t] bench: round for frame %0d done within %0d cycles of its end", $time, k, waited);
      end
      camera.allow_ends(k + 2);
      if (read_status) begin
        check_round_status();
      end
    end
    while (!camera.idle()) begin
      wait_cycles(100);
    end
    camera.allow_ends(frame_total + 1024);
  endtask

  // Check the round counters once the status copy has caught up with the packet
  task automatic check_round_status();
    logic [7:0] seen [Stages];
    int track;
    int feature;

    #(10.0 * RingPeriod);
    read_ring(seen);
    track = field(seen, 73, 3);
    feature = field(seen, 76, 2);
    if (field(seen, 69, 2) != results.packets) begin
      fail($sformatf("rounds reads %0d after %0d packets", field(seen, 69, 2), results.packets));
    end
    if (feature > track || (results.last_detected > 0 && feature == 0)) begin
      fail($sformatf("max_feature_cycles %0d and track_cycles %0d after a round of %0d features", feature, track,
                     results.last_detected));
    end
    if (results.last_detected == 1) begin
      check_single_feature(feature, track);
    end
  endtask

  // Bound a round's only feature by the port.
  // Its level-2 command waits for the whole level-2 window, and its level-0 result comes before the round's
  // last table write, so it lies within the span from the window's last beat to the round's end. The slack
  // covers the cycles from the frame's last pixel to the slot swap.
  task automatic check_single_feature(input int feature, input int track);
    int longest;

    if (frame_store.last_span_frame != results.last_frame_number || frame_store.last_span_coarse_last == 0) begin
      fail($sformatf("the round of one feature for frame %0d read no level-2 window", results.last_frame_number));
      return;
    end
    longest = frame_store.last_span_start + track - frame_store.last_span_coarse_last + 16;
    $display("[%0t] bench: the only feature of round %0d took %0d cycles, at most %0d from its level-2 window", $time,
             results.last_frame_number, feature, longest);
    if (feature > longest) begin
      fail($sformatf("max_feature_cycles %0d after a round of one feature whose level-2 window ended %0d cycles before the round",
                     feature, longest - 16));
    end
  endtask

  // Settle and check counters
  task automatic settle(input int limit, output logic [7:0] seen [Stages]);
    int frames;
    int rounds;
    int overruns;
    int waited;
    int lane_results;
    bit done;

    waited = 0;
    done = 1'b0;
    while (!done) begin
      wait_cycles(5000);
      waited += 5000;
      read_ring(seen);
      frames = field(seen, 65, 2);
      rounds = field(seen, 69, 2);
      overruns = field(seen, 67, 2);
      done = frames >= 1 && frames - 1 == rounds + overruns && rounds == results.packets && camera.idle();
      if (!done && waited >= limit) begin
        fail($sformatf("after %0d cycles: frames %0d, rounds %0d, overruns %0d, %0d packets received",
                       waited, frames, rounds, overruns, results.packets));
        done = 1'b1;
      end
    end
    $display("[%0t] ring: frames %0d, rounds %0d, overruns %0d", $time, frames, rounds, overruns);

    if (frames != results.frames_since_reset) begin
      fail($sformatf("frames reads %0d, %0d frames were sent since reset", frames, results.frames_since_reset));
    end
    if (results.packets > 0
        && (field(seen, 71, 1) != results.last_round_status || field(seen, 72, 1) != results.last_valid)) begin
      fail($sformatf("last_status %0d and last_valid %0d, the last packet had %0d and %0d", field(seen, 71, 1),
                     field(seen, 72, 1), results.last_round_status, results.last_valid));
    end
    lane_results = 0;
    for (int n = 0; n < 4; n++) begin
      lane_results += field(seen, 37 + 8 * n, 2);
    end
    if (lane_results < 3 * results.valid_total || lane_results > 3 * results.detected_total) begin
      fail($sformatf("lanes sent %0d results for %0d valid of %0d detected features", lane_results, results.valid_total,
                     results.detected_total));
    end
    check_lane_status(seen);
    check_config(seen, run_image, "after the rounds");
  endtask

  // Check lane counters against the windows read.
  // Every level command follows the read of its 32-row window, so the windows count the results.
  task automatic check_lane_status(input logic [7:0] seen [Stages]);
    int windows;
    int lane_total;
    int sent;
    int longest;

    windows = frame_store.window_bursts / 32;
    if (frame_store.window_bursts % 32 != 0) begin
      fail($sformatf("%0d window row reads since reset are not whole windows", frame_store.window_bursts));
    end
    lane_total = 0;
    for (int n = 0; n < 4; n++) begin
      lane_total += field(seen, 37 + 8 * n, 2);
    end
    lane_total &= 16'hFFFF;
    if (info[2] == 0 && lane_total != (windows & 16'hFFFF)) begin
      fail($sformatf("lanes sent %0d results since reset, %0d windows were read", lane_total, windows));
    end

    // Compare with the level commands that the model runs for the rounds received
    if (info[2] == 0 && lane_total != (results.level_results & 16'hFFFF)) begin
      fail($sformatf("lanes sent %0d results since reset, the model runs %0d level commands for the rounds received",
                     lane_total, results.level_results));
    end
    if (info[2] != 0 && (lane_total > windows || lane_total < windows - results.error_total)) begin
      fail($sformatf("lanes sent %0d results since reset, %0d windows were read and %0d features met an error",
                     lane_total, windows, results.error_total));
    end
    $display("[%0t] ring: lanes sent %0d results since reset for %0d windows read", $time, lane_total, windows);

    // Bound each lane's longest iteration by the patch stream and the budget
    for (int n = 0; n < 4; n++) begin
      sent = field(seen, 37 + 8 * n, 2);
      longest = field(seen, 39 + 8 * n, 2);
      if (results.max_detected == 128 && sent == 0) begin
        fail($sformatf("lane %0d sent no result in rounds of 128 features", n));
      end
      if ((sent > 0 || results.max_detected == 128) && longest != 0 && (longest <= 128 || longest > 160)) begin
        fail($sformatf("lane %0d max_iteration_cycles %0d lies outside 129 to 160", n, longest));
      end
      if (results.max_detected == 128 && longest == 0) begin
        fail($sformatf("lane %0d max_iteration_cycles reads 0 after rounds of textured frames", n));
      end
      if (sent == 0 && longest != 0) begin
        fail($sformatf("lane %0d max_iteration_cycles reads %0d without a result", n, longest));
      end
    end
  endtask

  // Report figures
  task automatic report_figures(input logic [7:0] seen [Stages]);
    int track;
    int feature;
    int iteration;
    int span;
    int first_read;

    track = field(seen, 73, 3);
    feature = field(seen, 76, 2);
    iteration = 0;
    for (int n = 0; n < 4; n++) begin
      if (field(seen, 39 + 8 * n, 2) > iteration) begin
        iteration = field(seen, 39 + 8 * n, 2);
      end
    end
    $display("FIGURE track_cycles %0d", track);
    $display("FIGURE feature_cycles %0d", feature);
    $display("FIGURE iteration_overhead_cycles %0d", iteration - 128);
    if (probe_lanes == 4) begin
      report_probe(seen);
    end

    // Bound the longest feature by five iterations of 128 stream cycles at each level, and by its round
    if (feature < 15 * 128 || feature > track) begin
      fail($sformatf("max_feature_cycles %0d lies outside %0d to track_cycles %0d", feature, 15 * 128, track));
    end

    if (frame_store.last_span_frame != results.last_frame_number) begin
      fail($sformatf("the last packet's round (frame %0d) made no reads", results.last_frame_number));
    end else begin
      span = frame_store.last_span_last - frame_store.last_span_first;
      first_read = frame_store.last_span_first - frame_store.last_span_start;
      $display("[%0t] bench: round %0d read from %0d to %0d cycles after its start", $time, frame_store.last_span_frame,
               first_read, first_read + span);

      // Allow for the level-0 iterations that follow the last read
      if (track < span - 4 || track > first_read + span + 1500) begin
        fail($sformatf("track_cycles %0d does not fit reads from %0d to %0d cycles after the round start", track,
                       first_read, first_read + span));
      end
    end
  endtask

  // Report the longest pass with its waits for rows, where make sim's probe watches the lanes.
  // Without the waits it must give each lane's max_iteration_cycles, as the interface defines that counter.
  task automatic report_probe(input logic [7:0] seen [Stages]);
    int longest;
    int waits;
    int lane;

    longest = 0;
    waits = 0;
    lane = 0;
    for (int n = 0; n < 4; n++) begin
      if (probe_counted[n] != field(seen, 39 + 8 * n, 2)) begin
        fail($sformatf("lane %0d max_iteration_cycles reads %0d, the probe counted %0d", n, field(seen, 39 + 8 * n, 2),
                       probe_counted[n]));
      end
      if (probe_longest[n] > longest) begin
        longest = probe_longest[n];
        waits = probe_longest_waits[n];
        lane = n;
      end
    end
    $display("[%0t] probe: the longest iteration took %0d cycles, %0d of them waiting for rows", $time, longest, waits);
    $display("[%0t] probe: it was iteration %0d of its level in lane %0d, round %0d", $time, probe_longest_pass[lane], lane,
             probe_longest_round[lane]);
    $display("FIGURE longest_iteration_cycles %0d", longest);
  endtask

  // Tests

  // R1, R4, R7: back-to-back workload frames.
  // A round outlasts one 128-row frame but not two, so five frames give two overruns and a round after the first.
  // A case of two frames gives a single round, which is judged against the cycle budgets instead.
  task automatic run_workload(input string name);
    logic [7:0] seen [Stages];

    load_case(name);
    setup_units(1'b1);
    start_up();
    frame_store.set_timing(read_latency, 0);
    stream(0, frame_total - 1);
    settle(400000, seen);
    if (frame_total > 2 && (field(seen, 67, 2) == 0 || results.rounds_after_overrun == 0)) begin
      fail($sformatf("back-to-back frames gave %0d overruns and %0d rounds after one", field(seen, 67, 2),
                     results.rounds_after_overrun));
    end
    if (results.max_detected != 128) begin
      fail($sformatf("a textured %0d-row frame gave %0d features", rows, results.max_detected));
    end
    report_figures(seen);

    // Judge a single round
    if (frame_total == 2) begin
      check_budgets(field(seen, 73, 3), field(seen, 76, 2), "workload round");
    end
  endtask

  // R9, R2: full-height textured frames with corners in the extreme cells moving outward.
  // Test mode bypasses both reset synchronizers, so the pins reset every flop directly.
  task automatic run_frames512();
    logic [7:0] seen [Stages];

    load_case("frames512");
    setup_units(1'b1);
    test_mode = 1'b1;
    camera.ready_latency = 0;
    start_up();
    stream(0, frame_total - 1);
    settle(300000, seen);
    if (results.max_detected != 128) begin
      fail($sformatf("a textured 512-row frame gave %0d features", results.max_detected));
    end
  endtask

  // R3, R6: degenerate RANSAC rounds around resets in mid-traffic.
  // The ring reset alone lands in round 1, the core reset alone in round 2, and rounds 2 to 4 run again after it.
  task automatic run_degenerate();
    logic [7:0] seen [Stages];
    int start_wait;
    int frames_before;
    int packets_before;

    load_case("degenerate");
    setup_units(1'b1);
    start_up();
    fork
      stream_paced(0, 1, 1'b0);
      begin
        start_wait = 2 * rows * 512 + start_delay + random_range(0, 2000);
        $display("[%0t] bench: running %0d cycles before the ring reset", $time, start_wait);
        wait_cycles(start_wait);
        $display("[%0t] bench: ring reset, %0d reads outstanding", $time, frame_store.queue_count);

        // Reset the ring mid-round, and let the round end on the kept configuration
        shift_after_release(1'b0, "ring reset");
        frames_before = results.frames_since_reset;
        packets_before = results.packets;
        read_ring(seen);
        check_config(seen, reset_image, "ring reset");
        check_status_live(seen, frames_before, packets_before, "ring reset");
        while (results.packets < 1) begin
          wait_cycles(500);
        end

        // Reset the ring over an update
        ring.write(run_image);
        sweep_update(1'b0, 1'b1, "ring reset");
      end
    join
    check_matched(1, "the ring reset");

    // Run into round 2 while file frame 3 streams
    camera.queue_frames(2, frame_total - 1);
    camera.set_gate(1'b1);
    start_wait = rows * 512 + start_delay + random_range(0, 8000);
    $display("[%0t] bench: running %0d cycles before the core reset", $time, start_wait);
    wait_cycles(start_wait);
    camera.set_gate(1'b0);

    // Reset the core mid-round, during a status capture
    fork
      read_ring(seen);
      begin
        wait_cycles(random_range(0, 400));
        #(random_range(0, 84) / 10.0);
        $display("[%0t] bench: core reset, %0d reads outstanding", $time, frame_store.queue_count);
        pulse_reset(1'b1, 1'b0);
      end
    join

    // Let the status copy catch up, since a capture may be eight ring cycles old
    #(10.0 * RingPeriod);
    read_ring(seen);
    check_config(seen, run_image, "core reset");
    check_status_cleared(seen, "core reset");
    #(9.0 * RingPeriod);
    ring.write(run_image);
    sweep_update(1'b1, 1'b0, "core reset");

    // Reset both at minimum length
    shift_after_release(1'b1, "both resets");
    read_ring(seen);
    check_config(seen, reset_image, "both resets");
    check_status_cleared(seen, "both resets");
    #(9.0 * RingPeriod);
    ring.write(run_image);
    sweep_update(1'b1, 1'b1, "both resets");

    // Restart at file frame 1, so rounds 1 to 3 are file frames 2 to 4
    while (camera.streaming) begin
      wait_cycles(100);
    end
    $display("[%0t] bench: streaming file frames 1 to %0d after the resets", $time, frame_total - 1);
    stream_paced(1, frame_total - 1, 1'b1);
    settle(100000, seen);
    check_matched(frame_total - 2, "the core reset");
  endtask

  // Check that every round since reset matched the model
  task automatic check_matched(input int rounds, input string label);
    if (results.packets != rounds || results.matched_packets < rounds) begin
      fail($sformatf("%0d packets after %s, %0d expected, %0d matched the model in all", results.packets, label, rounds,
                     results.matched_packets));
    end
  endtask

  // Error responses, high-contrast frames and another harris_k, under backpressure and read stalls
  task automatic run_backpressure();
    logic [7:0] seen [Stages];

    load_case("contrast");
    relocate_buffers();
    setup_units(1'b1);
    start_up();
    camera.set_gaps(10);
    frame_store.set_timing(0, 20);
    frame_store.set_stalls(2, 300);
    results.set_ready(50);
    stream_paced(0, frame_total - 1, 1'b1);
    settle(100000, seen);
    $display("[%0t] bench: %0d read stalls", $time, frame_store.stalls);
    if (frame_store.error_reads == 0) begin
      fail("no read met the case's error rule");
    end
  endtask

  // Faint corners thrown past the command field, with the LFSR seed at zero and one iteration a level,
  // then a round split at det_min
  task automatic run_extremes();
    logic [7:0] seen [Stages];

    load_case("extremes");
    setup_units(1'b1);
    start_up();
    stream_paced(0, frame_total - 1, 1'b1);
    settle(100000, seen);
    run_threshold();
  endtask

  // Reset the core, then load a case and write its configuration
  task automatic next_case(input string name);
    logic [7:0] seen [Stages];

    pulse_reset(1'b1, 1'b0);
    #(10.0 * RingPeriod);
    load_case(name);
    setup_units(1'b1);
    ring.write(run_image);
    #(10.0 * RingPeriod);
    read_ring(seen);
    check_config(seen, run_image, {"case ", name});
  endtask

  // det_min between two close level-2 determinants of faint corners.
  // The lanes' result counts show which features went on past level 2.
  task automatic run_threshold();
    logic [7:0] seen [Stages];

    next_case("threshold");
    stream_paced(0, frame_total - 1, 1'b1);
    settle(100000, seen);
  endtask

  // Pairs of dots of equal score in one cell, the first with its response just above a score step
  task automatic run_ties();
    logic [7:0] seen [Stages];

    next_case("ties");
    stream_paced(0, frame_total - 1, 1'b1);
    settle(100000, seen);
  endtask

  // Rounds of one corner through five iterations at each level, so one lane holds each round's only feature.
  // The case follows a core reset, whose frame count restarts both the tracker and the frame store.
  task automatic run_single();
    logic [7:0] seen [Stages];
    int feature;
    int track;
    int owner;

    next_case("single");
    stream_paced(0, frame_total - 1, 1'b1);
    settle(100000, seen);

    // Find the lane that sent the features' level results, three a round
    owner = -1;
    for (int n = 0; n < 4; n++) begin
      if (field(seen, 37 + 8 * n, 2) == 3 * (frame_total - 1)) begin
        owner = n;
      end else if (field(seen, 37 + 8 * n, 2) % 3 != 0) begin
        fail($sformatf("lane %0d sent %0d results in rounds of one feature", n, field(seen, 37 + 8 * n, 2)));
      end
    end
    if (owner < 0) begin
      $display("[%0t] ring: the rounds' features went to more than one lane, which sent %0d, %0d, %0d and %0d results",
               $time, field(seen, 37, 2), field(seen, 45, 2), field(seen, 53, 2), field(seen, 61, 2));
    end

    // Bound the feature by 15 iterations of 128 stream cycles, and by its round
    feature = field(seen, 76, 2);
    track = field(seen, 73, 3);
    $display("[%0t] ring: the last round's only feature took %0d cycles of a %0d-cycle round", $time, feature, track);
    if (feature < 15 * 128 || feature > track) begin
      fail($sformatf("max_feature_cycles %0d lies outside %0d to track_cycles %0d for a feature of 15 iterations",
                     feature, 15 * 128, track));
    end
  endtask

  // R6: ring release and round trip, then rounds of one corner and of tied corners
  task automatic run_ring();
    logic [7:0] seen [Stages];

    load_case("degenerate");
    setup_units(1'b1);
    start_up();

    // Release the ring alone
    shift_after_release(1'b0, "ring reset");
    read_ring(seen);
    check_config(seen, reset_image, "after ring reset");
    check_status_cleared(seen, "after ring reset");

    // Release both
    shift_after_release(1'b1, "both resets");
    read_ring(seen);
    check_config(seen, reset_image, "after both resets");
    check_status_cleared(seen, "after both resets");

    // Round trip through the shadows
    #(9.0 * RingPeriod);
    ring.write(run_image);
    read_ring(seen);
    check_config(seen, run_image, "after update");

    // Keep the stages and shadows through a core reset
    pulse_reset(1'b1, 1'b0);
    #(10.0 * RingPeriod);
    read_ring(seen);
    check_config(seen, run_image, "after core reset");
    check_status_cleared(seen, "after core reset");

    // Read the feature counters after a round of one corner, then break ties at score steps
    run_single();
    run_ties();
  endtask

  // Four features, one in each lane, through five iterations at every level.
  // The case lines up the ends of their levels. The spread of the ends is reported, not judged, since it
  // follows the fetch engine's timing, which no rule of the interface fixes.
  task automatic run_aligned();
    logic [7:0] seen [Stages];
    real first;
    real last;
    int  spread;
    int  closest;

    if (probe_lanes != 4) begin
      fail($sformatf("the aligned run needs the lane probe of make sim in all four lanes, %0d found", probe_lanes));
      finish_run();
    end
    load_case("aligned");
    setup_units(1'b1);
    frame_store.set_timing(64, 0);
    start_up();
    clear_probe();
    stream_paced(0, frame_total - 1, 1'b1);
    settle(100000, seen);

    // Find the level whose four ends lie closest together
    closest = -1;
    for (int level = 0; level < 3; level++) begin
      for (int n = 0; n < 4; n++) begin
        if (probe_ends[n] != 3) begin
          fail($sformatf("lane %0d ended %0d levels in a round of one feature a lane", n, probe_ends[n]));
          return;
        end
        first = n == 0 || probe_end_time[n][level] < first ? probe_end_time[n][level] : first;
        last = n == 0 || probe_end_time[n][level] > last ? probe_end_time[n][level] : last;
      end
      spread = int'((last - first) / clk_period);
      $display("[%0t] probe: the four lanes ended level %0d within %0d cycles", $time, 2 - level, spread);
      if (closest < 0 || spread < closest) begin
        closest = spread;
      end
    end
    report_figures(seen);
    $display("FIGURE aligned_level_end_spread_cycles %0d", closest);
  endtask

  task automatic clear_probe();
    for (int n = 0; n < 4; n++) begin
      probe_longest[n] = 0;
      probe_longest_waits[n] = 0;
      probe_longest_round[n] = 0;
      probe_longest_pass[n] = 0;
      probe_counted[n] = 0;
      probe_ends[n] = 0;
    end
  endtask

  // Judge the cycle budgets
  task automatic check_budgets(input int track, input int feature, input string label);
    if (track >= 90000) begin
      fail($sformatf("%s: track_cycles %0d, the budget is under 90000", label, track));
    end
    if (feature > 2800) begin
      fail($sformatf("%s: max_feature_cycles %0d, the budget is 2800", label, feature));
    end
  endtask

  // Judge iterations with their row waits
  task automatic check_iteration_budget(input bit required);
    int longest;
    int lane;

    if (probe_lanes != 4) begin
      if (required) begin
        fail($sformatf("the iteration budget needs the lane probe of make sim in all four lanes, %0d found",
                       probe_lanes));
      end
      return;
    end
    longest = 0;
    lane = 0;
    for (int n = 0; n < 4; n++) begin
      if (probe_longest[n] > longest) begin
        longest = probe_longest[n];
        lane = n;
      end
    end
    if (longest > 160) begin
      fail($sformatf("lane %0d's longest iteration took %0d cycles, %0d of them waiting for rows, the budget is 160",
                     lane, longest, probe_longest_waits[lane]));
    end
  endtask

  // Count level ends in step
  task automatic report_level_ends();
    int total;
    int paired;
    int all_lanes;
    int near;

    if (probe_lanes != 4) begin
      return;
    end
    total = 0;
    paired = 0;
    all_lanes = 0;
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < probe_ends[n]; k++) begin
        near = 0;
        for (int m = 0; m < 4; m++) begin
          for (int j = 0; j < probe_ends[m] && m != n; j++) begin
            if (probe_end_time[m][j] - probe_end_time[n][k] <= 16.0 * clk_period
                && probe_end_time[n][k] - probe_end_time[m][j] <= 16.0 * clk_period) begin
              near++;
              break;
            end
          end
        end
        total++;
        paired += near > 0;
        all_lanes += near == 3;
      end
    end
    $display("[%0t] probe: %0d of %0d level ends lie within 16 cycles of another lane's, %0d of all three others'",
             $time, paired, total, all_lanes);
  endtask

  // One round in which every feature does the same work, at a constant read latency of 64 cycles unless the run
  // sets another
  task automatic run_instep(input string name);
    logic [7:0] seen [Stages];

    load_case(name);
    setup_units(1'b1);
    frame_store.set_timing(read_latency, 0);
    start_up();
    clear_probe();
    stream(0, frame_total - 1);
    settle(200000, seen);
    report_figures(seen);
    report_level_ends();
    check_budgets(field(seen, 73, 3), field(seen, 76, 2), "in-step round");

    // Require the probe away from latency 64.
    // Sign-off runs this case at latency 64 without the probe, for the round and feature budgets. A run at
    // another latency is there for the iteration budget, so it must not pass without the probe.
    check_iteration_budget(read_latency != 64);
  endtask

  // Switch tracking through the ring
  task automatic set_tracking(input bit enabled);
    logic [7:0] seen [Stages];

    run_image[32] = {7'd0, enabled};
    ring.write(run_image);
    #(10.0 * RingPeriod);
    read_ring(seen);
    if (enabled) begin
      check_config(seen, run_image, "tracking enabled");
    end else begin
      check_config(seen, run_image, "tracking disabled");
    end
  endtask

  // Wait for packets, at most a round
  task automatic wait_packets(input int count, output bit arrived);
    int waited;

    waited = 0;
    while (results.packets < count && waited < round_budget()) begin
      wait_cycles(500);
      waited += 500;
    end
    arrived = results.packets >= count;
  endtask

  function automatic int round_budget();
    return start_delay + 90000 + 130000;
  endfunction

  // Pairs of frames whose second frame moves patches up into the row pair that their window writes last.
  // Only the second frame of a pair is tracked. Every round runs before any is judged, so that the
  // figures cover them all. The drift and other moveup cases run here too.
  task automatic run_moveup(input string name);
    logic [7:0] seen [Stages];
    int pairs;
    int track [8];
    int feature [8];
    int worst_track;
    int worst_feature;
    int iteration;
    bit arrived;

    if (probe_lanes != 4) begin
      fail($sformatf("the %s run needs the lane probe of make sim in all four lanes, %0d found", name, probe_lanes));
      finish_run();
    end
    load_case(name);
    setup_units(1'b1);
    frame_store.set_timing(read_latency, 0);
    start_up();
    clear_probe();
    pairs = frame_total / 2 < 8 ? frame_total / 2 : 8;
    worst_track = 0;
    worst_feature = 0;
    camera.queue_frames(0, 2 * pairs - 1);
    camera.allow_ends(0);
    camera.set_gate(1'b1);
    for (int pair = 0; pair < pairs; pair++) begin
      // End the first frame untracked
      set_tracking(1'b0);
      camera.allow_ends(2 * pair + 1);
      while (camera.frames_ended < 2 * pair + 1) begin
        wait_cycles(100);
      end

      // End the second frame tracked
      set_tracking(1'b1);
      camera.allow_ends(2 * pair + 2);
      while (camera.frames_ended < 2 * pair + 2) begin
        wait_cycles(100);
      end
      wait_packets(pair + 1, arrived);
      if (!arrived) begin
        fail($sformatf("no packet for the second frame of pair %0d within %0d cycles", pair + 1, round_budget()));
        return;
      end

      // Read the round's counters
      #(10.0 * RingPeriod);
      read_ring(seen);
      track[pair] = field(seen, 73, 3);
      feature[pair] = field(seen, 76, 2);
      $display("[%0t] ring: round %0d of %0d took %0d cycles, its longest feature %0d", $time, pair + 1, pairs,
               track[pair], feature[pair]);
      if (field(seen, 69, 2) != results.packets) begin
        fail($sformatf("rounds reads %0d after %0d packets", field(seen, 69, 2), results.packets));
      end
      if (feature[pair] < 15 * 128 || feature[pair] > track[pair]) begin
        fail($sformatf("max_feature_cycles %0d lies outside %0d to track_cycles %0d", feature[pair], 15 * 128,
                       track[pair]));
      end
      worst_track = track[pair] > worst_track ? track[pair] : worst_track;
      worst_feature = feature[pair] > worst_feature ? feature[pair] : worst_feature;
    end

    // Check frames, rounds and overruns
    if (field(seen, 65, 2) != 2 * pairs || field(seen, 69, 2) != pairs || field(seen, 67, 2) != 0) begin
      fail($sformatf("frames %0d, rounds %0d, overruns %0d after %0d pairs with tracking disabled for the first frame",
                     field(seen, 65, 2), field(seen, 69, 2), field(seen, 67, 2), pairs));
    end
    check_lane_status(seen);
    iteration = 0;
    for (int n = 0; n < 4; n++) begin
      iteration = field(seen, 39 + 8 * n, 2) > iteration ? field(seen, 39 + 8 * n, 2) : iteration;
    end
    $display("FIGURE track_cycles %0d", worst_track);
    $display("FIGURE feature_cycles %0d", worst_feature);
    $display("FIGURE iteration_overhead_cycles %0d", iteration - 128);
    if (probe_lanes == 4) begin
      report_probe(seen);
    end
    for (int pair = 0; pair < pairs; pair++) begin
      check_budgets(track[pair], feature[pair], $sformatf("round %0d", pair + 1));
    end
    check_iteration_budget(1'b1);
  endtask

  // Frames that move on from one to the next, each tracked into the one before. Each frame's last pixel waits
  // for the round before it, so that no frame is an overrun. Every round runs before any is judged.
  task automatic run_chain(input string name);
    logic [7:0] seen [Stages];
    int rounds;
    int track [16];
    int feature [16];
    int worst_track;
    int worst_feature;
    int iteration;
    bit arrived;

    if (probe_lanes != 4) begin
      fail($sformatf("the %s run needs the lane probe of make sim in all four lanes, %0d found", name, probe_lanes));
      finish_run();
    end
    load_case(name);
    setup_units(1'b1);
    frame_store.set_timing(read_latency, 0);
    start_up();
    clear_probe();
    rounds = frame_total - 1;
    worst_track = 0;
    worst_feature = 0;
    camera.queue_frames(0, frame_total - 1);
    camera.allow_ends(1);
    camera.set_gate(1'b1);
    for (int round = 1; round <= rounds; round++) begin
      camera.allow_ends(round + 1);
      while (camera.frames_ended < round + 1) begin
        wait_cycles(100);
      end
      wait_packets(round, arrived);
      if (!arrived) begin
        fail($sformatf("no packet for frame %0d within %0d cycles", round, round_budget()));
        return;
      end

      // Read the round's counters
      #(10.0 * RingPeriod);
      read_ring(seen);
      track[round - 1] = field(seen, 73, 3);
      feature[round - 1] = field(seen, 76, 2);
      $display("[%0t] ring: round %0d of %0d took %0d cycles, its longest feature %0d", $time, round, rounds,
               track[round - 1], feature[round - 1]);
      if (field(seen, 69, 2) != results.packets) begin
        fail($sformatf("rounds reads %0d after %0d packets", field(seen, 69, 2), results.packets));
      end
      if (feature[round - 1] == 0 || feature[round - 1] > track[round - 1]) begin
        fail($sformatf("max_feature_cycles %0d lies outside 1 to track_cycles %0d", feature[round - 1],
                       track[round - 1]));
      end
      worst_track = track[round - 1] > worst_track ? track[round - 1] : worst_track;
      worst_feature = feature[round - 1] > worst_feature ? feature[round - 1] : worst_feature;
    end

    // Check frames, rounds and overruns
    while (!camera.idle()) begin
      wait_cycles(100);
    end
    read_ring(seen);
    if (field(seen, 65, 2) != frame_total || field(seen, 69, 2) != rounds || field(seen, 67, 2) != 0) begin
      fail($sformatf("frames %0d, rounds %0d, overruns %0d after %0d frames paced by their rounds",
                     field(seen, 65, 2), field(seen, 69, 2), field(seen, 67, 2), frame_total));
    end
    check_lane_status(seen);
    check_config(seen, run_image, "after the rounds");
    iteration = 0;
    for (int n = 0; n < 4; n++) begin
      iteration = field(seen, 39 + 8 * n, 2) > iteration ? field(seen, 39 + 8 * n, 2) : iteration;
    end
    $display("FIGURE track_cycles %0d", worst_track);
    $display("FIGURE feature_cycles %0d", worst_feature);
    $display("FIGURE iteration_overhead_cycles %0d", iteration - 128);
    report_probe(seen);
    for (int round = 0; round < rounds; round++) begin
      check_budgets(track[round], feature[round], $sformatf("round %0d", round + 1));
    end
    check_iteration_budget(1'b1);
  endtask

  // Rounds of one corner across the wrap of the frame count, which make sim's probe preloads. Both frames
  // run before the wrap frame's round is judged, so that the run shows the frame after it too.
  task automatic run_wrap();
    logic [7:0] seen [Stages];
    int overruns_before;
    int packets_before;
    bit wrap_tracked;
    bit next_tracked;

    if (frame_probes != 1) begin
      fail($sformatf("the wrap run needs the frame probe of make sim, %0d found", frame_probes));
      finish_run();
    end
    load_case("single");
    setup_units(1'b1);
    start_up();
    stream_paced(0, 2, 1'b1);

    // Preload 65535, which keeps frame f in buffer f mod 4 after three frames
    frames_preload = 16'hFFFF;
    while (frames_preload >= 0) begin
      wait_cycles(1);
    end
    results.frame_offset = 16'hFFFF - results.frames_since_reset;
    counters_known = 1'b0;
    #(10.0 * RingPeriod);
    read_ring(seen);
    overruns_before = field(seen, 67, 2);
    $display("[%0t] ring: frames preloaded to %0d after %0d rounds and %0d overruns", $time, field(seen, 65, 2),
             field(seen, 69, 2), overruns_before);
    if (field(seen, 65, 2) != 16'hFFFF) begin
      fail($sformatf("frames reads %0d after the preload", field(seen, 65, 2)));
    end

    // Stream the wrap frame, hold the next
    camera.queue_frames(3, 4);
    camera.allow_ends(1);
    camera.set_gate(1'b1);

    // The count falls at the wrap, so the baseline of counters that never fall restarts there.
    while (results.frames_since_reset < 4) begin
      wait_cycles(100);
    end
    counters_known = 1'b0;
    #(10.0 * RingPeriod);
    read_ring(seen);
    check_wrap_counters(seen, 0, overruns_before, "after the wrap frame's marker");

    // End the wrap frame
    while (camera.frames_ended < 1) begin
      wait_cycles(100);
    end
    wait_packets(3, wrap_tracked);
    $display("[%0t] bench: %0d packets since reset once the frame whose marker wrapped frames has ended", $time,
             results.packets);
    #(10.0 * RingPeriod);
    read_ring(seen);
    check_wrap_counters(seen, 1, overruns_before, "once the frame after the wrap has started");

    // End the next frame
    packets_before = results.packets;
    camera.allow_ends(2);
    while (camera.frames_ended < 2) begin
      wait_cycles(100);
    end
    wait_packets(packets_before + 1, next_tracked);
    $display("[%0t] bench: %0d packets since reset once the frame after the wrap has ended", $time, results.packets);
    #(10.0 * RingPeriod);
    read_ring(seen);
    check_wrap_counters(seen, 1, overruns_before, "after the frame after the wrap");
    check_lane_status(seen);
    camera.allow_ends(frame_total + 1024);

    if (!wrap_tracked) begin
      fail($sformatf("no round for the frame whose marker wrapped frames from 65535 to 0 within %0d cycles of its end",
                     round_budget()));
    end
    if (!next_tracked) begin
      fail($sformatf("no round for the frame after the wrap within %0d cycles of its end", round_budget()));
    end
  endtask

  // Check counters after the wrap
  task automatic check_wrap_counters(input logic [7:0] seen [Stages], input int frames, input int overruns_before,
                                     input string label);
    $display("[%0t] ring: frames %0d, rounds %0d, overruns %0d %s", $time, field(seen, 65, 2), field(seen, 69, 2),
             field(seen, 67, 2), label);
    if (field(seen, 65, 2) != frames) begin
      fail($sformatf("frames reads %0d %s, %0d expected", field(seen, 65, 2), label, frames));
    end
    if (field(seen, 69, 2) != results.packets) begin
      fail($sformatf("rounds reads %0d %s, %0d packets were received", field(seen, 69, 2), label, results.packets));
    end
    if (field(seen, 67, 2) != overruns_before) begin
      fail($sformatf("overruns reads %0d %s, %0d before the wrap", field(seen, 67, 2), label, overruns_before));
    end
  endtask

  // Workload frames with one iteration a level, so that the lanes end levels often and their results
  // meet on the result chain. The repeat case runs the relay round again after a round the other way.
  task automatic run_relay(input string name);
    logic [7:0] seen [Stages];

    load_case(name);
    setup_units(1'b1);
    frame_store.set_timing(read_latency, 0);
    start_up();
    stream_paced(0, frame_total - 1, 1'b1);
    settle(100000, seen);
  endtask

  // Broad blobs that rise 28 rows (lift) or narrower ones that rise 22 (rise), so each level-1 patch
  // moves up into the row pairs above the first iteration's nine in its first step. The second step
  // then needs those pairs while the window is still being written. The rise run's memory leaves 60%
  // of the port's cycles idle, so those pairs arrive after the first step ends.
  task automatic run_blobs(input string name, input int gap_percent);
    logic [7:0] seen [Stages];

    load_case(name);
    setup_units(1'b1);
    frame_store.set_timing(read_latency, gap_percent);
    start_up();
    stream_paced(0, frame_total - 1, 1'b1);
    settle(100000, seen);
  endtask

  // Rounds whose template reads meet error responses by chance, each frame paced by its round. A feature
  // that ends with AXI_ERROR before its last level leaves templates that it fetched ahead unused in the lane.
  task automatic run_orphan(input string name);
    logic [7:0] seen [Stages];

    if (template_probes != 4) begin
      fail($sformatf("the %s run needs the template probe of make sim in all four lanes, %0d found", name,
                     template_probes));
      finish_run();
    end
    load_case(name);
    if (info[2] != 2) begin
      fail($sformatf("case %s sets no template error rule", name));
      finish_run();
    end
    setup_units(1'b1);
    frame_store.set_timing(read_latency, 0);
    start_up();
    stream_paced(0, frame_total - 1, 1'b1);
    settle(100000, seen);
    $display("[%0t] bench: %0d template reads met the case's error rule", $time, frame_store.error_reads);
    if (frame_store.error_reads == 0) begin
      fail("no template read met the case's error rule");
    end
  endtask

  // Sweep resets over an update
  task automatic sweep_update(input bit core, input bit ring_domain, input string label);
    logic [7:0] seen [Stages];
    logic [7:0] expected_image [Stages];
    int frames_before;
    int packets_before;
    string position;
    int positions;

    for (int s = 0; s < Stages; s++) begin
      expected_image[s] = ring_domain ? reset_image[s] : run_image[s];
    end

    // Cover the eight ring cycles that an update may take
    positions = int'($ceil(8.0 * RingPeriod / clk_period));
    $display("[%0t] bench: sweeping the %s over %0d cycles of an update", $time, label, positions);
    for (int k = 0; k < positions; k++) begin
      position = $sformatf("%s %0d cycles after an update", label, k);
      if (ring_domain) begin
        ring.exchange(run_image, seen);
      end
      frames_before = results.frames_since_reset;
      packets_before = results.packets;
      fork
        ring.update();
        begin
          @(posedge ring_update);
          @(posedge cfg_clk);
          #(k * clk_period + 0.2);
          pulse_reset(core, ring_domain);
        end
      join

      // Wait out the update gap and the status copy
      #(10.0 * RingPeriod);
      read_ring(seen);
      check_config(seen, expected_image, position);
      if (core) begin
        check_status_cleared(seen, position);
      end else begin
        check_status_live(seen, frames_before, packets_before, position);
      end
    end
    ring.write(run_image);
    #(10.0 * RingPeriod);
  endtask

  // Watchdog
  task automatic start_watchdog(input int limit);
    fork
      begin
        wait_cycles(limit);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
        finish_run();
      end
    join_none
  endtask

  // Main sequence
  initial begin
    errors = 0;
    counters_known = 1'b0;
    reset_edges = 0;
    core_release = 0.0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    test_mode = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("latency=%d", read_latency)) begin
      read_latency = 64;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name;
    end
    if (!$value$plusargs("least_latency=%d", least_latency)) begin
      least_latency = 2;
    end
    random_state = 32'hA5A5_0F0F ^ (seed * 32'h9E37_79B9);
    set_reset_image();
    $timeformat(-9, 1, " ns", 12);
    #0.1;
    $display("[%0t] bench: test %s, case %s, seed %0d, read latency %0d, clock %0.2f ns", $time, test_name, case_name, seed,
             read_latency, clk_period);

    // Set the least random latency
    if (least_latency < 1 || least_latency > 64) begin
      fail($sformatf("least latency %0d lies outside 1 to 64", least_latency));
      finish_run();
    end
    frame_store.set_least_latency(least_latency);
    if (read_latency == 0) begin
      $display("[%0t] bench: each burst's read latency drawn from %0d to 64 cycles", $time, least_latency);
    end

    case (test_name)
      "workload": begin
        start_watchdog(1_000_000);
        run_workload(case_name);
      end
      "frames512": begin
        start_watchdog(1_000_000);
        run_frames512();
      end
      "degenerate": begin
        start_watchdog(900_000);
        run_degenerate();
      end
      "backpressure": begin
        start_watchdog(800_000);
        run_backpressure();
      end
      "ring": begin
        start_watchdog(1_000_000);
        run_ring();
      end
      "extremes": begin
        start_watchdog(800_000);
        run_extremes();
      end
      "relay": begin
        start_watchdog(500_000);
        run_relay("relay");
      end
      "repeat": begin
        start_watchdog(900_000);
        run_relay("repeat");
      end
      "orphan": begin
        start_watchdog(900_000);
        run_orphan(case_name);
      end
      "lift": begin
        start_watchdog(400_000);
        run_blobs("lift", 0);
      end
      "rise": begin
        start_watchdog(400_000);
        run_blobs("rise", 60);
      end
      "aligned": begin
        start_watchdog(400_000);
        run_aligned();
      end
      "instep": begin
        start_watchdog(400_000);
        run_instep(case_name);
      end
      "moveup": begin
        start_watchdog(1_300_000);
        run_moveup(case_name);
      end
      "chain": begin
        start_watchdog(1_600_000);
        run_chain(case_name);
      end
      "wrap": begin
        start_watchdog(700_000);
        run_wrap();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
