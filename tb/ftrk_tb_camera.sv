// Camera stream driver
module ftrk_tb_camera (
  input  logic        clk,
  input  logic        rst_n,
  output logic [7:0]  pix_tdata,
  output logic        pix_tvalid,
  input  logic        pix_tready,
  output logic        pix_tlast,
  output logic        pix_tuser,
  output int          file_frame
);

  localparam int MaxWords = 131072;

  logic [63:0] pixels [MaxWords];
  int          rows;
  int          errors;
  int          released_cycles;
  int          ready_latency;
  logic [31:0] random_state;

  // Stream control, set by the test
  int next_frame;
  int last_frame;
  bit gate_open;
  int gap_percent;
  int ends_allowed;
  int frames_ended;

  // Stream position
  bit streaming;
  int current_frame;
  int x;
  int y;

  initial begin
    pix_tdata = '0;
    pix_tvalid = 1'b0;
    pix_tlast = 1'b0;
    pix_tuser = 1'b0;
    file_frame = -1;
    errors = 0;
    released_cycles = 0;
    ready_latency = 2;
    random_state = 32'h1234_5678;
    next_frame = 0;
    last_frame = -1;
    gate_open = 1'b0;
    gap_percent = 0;
    ends_allowed = MaxWords;
    frames_ended = 0;
    streaming = 1'b0;
    current_frame = 0;
    x = 0;
    y = 0;
  end

  task automatic load(input string path, input int frame_rows, input int seed);
    $readmemh(path, pixels);
    rows = frame_rows;
    random_state = 32'h9E37_79B9 ^ seed;
  endtask

  // Queue file frames
  task automatic queue_frames(input int first, input int last);
    next_frame = first;
    last_frame = last;
    frames_ended = 0;
  endtask

  // Hold the last pixel of each queued frame until the test allows it to end
  task automatic allow_ends(input int count);
    ends_allowed = count;
  endtask

  task automatic set_gate(input bit open);
    gate_open = open;
  endtask

  task automatic set_gaps(input int percent);
    gap_percent = percent;
  endtask

  function automatic bit idle();
    return !streaming && next_frame > last_frame;
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL %0t camera: %s", $time, message);
    end
  endtask

  // Count clock edges in reset. A netlist that starts from random values clears its outputs only
  // once the reset synchronizer has been clocked twice, so the checks in reset start after that.
  int reset_edges = 0;
  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 0;
    end else if (reset_edges < 3) begin
      reset_edges <= reset_edges + 1;
    end
  end

  // Note the time of each release
  real release_time = -1.0;
  int  release_slack = 0;

  always @(posedge rst_n) begin
    release_time = $realtime;
  end

  // Check the ready rule of the interface. pix_tready opens exactly on edge 2 of the release, the first
  // edge with rst_n high being edge 1, so it is first taken on edge 3, or on edge 1 in test mode.
  // A release on the very edge may count that edge or not, so one edge of slack is allowed then.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_edges >= 2 && pix_tready !== 1'b0) begin
        fail("pix_tready is not low in reset");
      end
      released_cycles <= 0;
    end else begin
      if (released_cycles == 0) begin
        release_slack = $realtime - release_time < 0.001 ? 1 : 0;
      end
      if (released_cycles >= ready_latency + release_slack && pix_tready !== 1'b1) begin
        fail($sformatf("pix_tready low on edge %0d of the reset release", released_cycles + 1));
      end
      if (released_cycles < ready_latency - release_slack && pix_tready !== 1'b0) begin
        fail($sformatf("pix_tready high on edge %0d of the reset release, before edge %0d", released_cycles + 1,
                       ready_latency + 1));
      end
      if (released_cycles < 1000) begin
        released_cycles <= released_cycles + 1;
      end
    end
  end

  // Drive pixels
  always @(posedge clk) begin
    bit   handshake;
    bit   present;
    int   word;
    logic [63:0] pixel_word;

    handshake = pix_tvalid && pix_tready;

    // Advance the position
    if (handshake) begin
      x++;
      if (x == 512) begin
        x = 0;
        y++;
        if (y == rows) begin
          streaming = 1'b0;
          frames_ended++;
          $display("[%0t] camera: file frame %0d streamed", $time, current_frame);
        end
      end
    end

    // Start the next frame
    if (!streaming && gate_open && next_frame <= last_frame) begin
      streaming = 1'b1;
      current_frame = next_frame;
      next_frame++;
      x = 0;
      y = 0;
      file_frame <= current_frame;
    end

    // Insert a gap only while no pixel is held
    present = streaming;
    if (present && gap_percent > 0 && (handshake || !pix_tvalid)) begin
      present = (next_random() % 100) >= gap_percent;
    end

    // Hold the frame's last pixel back
    if (present && (handshake || !pix_tvalid) && x == 511 && y == rows - 1 && frames_ended >= ends_allowed) begin
      present = 1'b0;
    end

    // Drive the pixel at the position
    word = (current_frame * rows + y) * 64 + x / 8;
    pixel_word = pixels[word];
    pix_tvalid <= present;
    pix_tdata <= present ? pixel_word[8 * (x % 8) +: 8] : 8'h00;
    pix_tuser <= present && x == 0 && y == 0;
    pix_tlast <= present && x == 511;
  end

endmodule
