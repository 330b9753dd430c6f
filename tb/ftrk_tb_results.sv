// Result packet receiver and checker
module ftrk_tb_results (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] res_tdata,
  input  logic        res_tvalid,
  output logic        res_tready,
  input  logic        res_tlast,
  input  logic        pix_tvalid,
  input  logic        pix_tready,
  input  logic        pix_tuser,
  input  int          file_frame
);

  localparam int PacketWords = 135;
  localparam int MaxFrames = 16;
  localparam int MaxStreamFrames = 1024;

  logic [63:0] expected [MaxFrames * PacketWords];
  logic [31:0] levels [MaxFrames];

  // Settings, set by the test
  int frame_total;
  int rows;
  int hypotheses;
  int ready_percent;
  bit compare_ransac;

  int          errors;
  logic [31:0] random_state;

  // Frames and packets since reset
  int          stream_file [MaxStreamFrames];
  int          frames_since_reset;
  int          packets;
  int          packets_total;
  int          last_frame_number;
  int          last_round_status;
  int          last_valid;
  int          last_detected;
  int          detected_total;
  int          valid_total;
  int          error_total;
  int          checked_packets;
  int          matched_packets;
  int          max_detected;
  int          rounds_after_overrun;
  int          level_results;

  // The design's frame count less the bench's, where a test has preloaded the design's count
  int          frame_offset;

  // Packet being received
  logic [63:0] packet [PacketWords];
  int          word;
  bit          word_pending;
  logic [63:0] pending_data;
  logic        pending_last;

  initial begin
    res_tready = 1'b0;
    frame_total = 0;
    rows = 128;
    hypotheses = 64;
    ready_percent = 100;
    compare_ransac = 1'b1;
    max_detected = 0;
    rounds_after_overrun = 0;
    errors = 0;
    random_state = 32'h7F4A_7C15;
    packets_total = 0;
    checked_packets = 0;
    matched_packets = 0;
    restart();
  end

  task automatic load(input string folder, input int frames, input int frame_rows, input int hypothesis_count,
                      input int seed);
    $readmemh({folder, "expected.hex"}, expected, 0, (frames - 1) * PacketWords - 1);
    $readmemh({folder, "levels.hex"}, levels, 0, frames - 2);
    frame_total = frames;
    rows = frame_rows;
    hypotheses = hypothesis_count;
    random_state = 32'h3C6E_F372 ^ seed;
  endtask

  // Accept on the given share of cycles
  task automatic set_ready(input int percent);
    ready_percent = percent;
  endtask

  task automatic restart();
    for (int f = 0; f < MaxStreamFrames; f++) begin
      stream_file[f] = -1;
    end
    frames_since_reset = 0;
    packets = 0;
    last_frame_number = 0;
    last_round_status = 0;
    last_valid = 0;
    last_detected = 0;
    detected_total = 0;
    valid_total = 0;
    error_total = 0;
    level_results = 0;
    frame_offset = 0;
    word = 0;
    word_pending = 1'b0;
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL %0t results: %s", $time, message);
    end
  endtask

  function automatic string entry_text(input logic [63:0] entry);
    return $sformatf("status %0d x %0d y %0d u %0d v %0d", entry[3:0], entry[12:4], entry[21:13], entry[37:22],
                     entry[53:38]);
  endfunction

  // Check a packet against the specification's rules
  task automatic check_rules(input int frame_number);
    logic [63:0] header;
    logic [63:0] entry;
    logic [127:0] mask;
    int valid_count;
    int detected_count;
    int inliers;
    int round_status;
    int cell_height;
    int column;
    int row;
    int status;

    header = packet[0];
    mask = {packet[130], packet[129]};
    round_status = int'(header[43:40]);
    cell_height = (rows - 80) / 8;
    valid_count = 0;
    detected_count = 0;

    if (header[63:48] != 16'(rows)) begin
      fail($sformatf("frame %0d header rows %0d, expected %0d", frame_number, header[63:48], rows));
    end
    if (header[47:44] != 4'd0) begin
      fail($sformatf("frame %0d header bits 47:44 are %0h", frame_number, header[47:44]));
    end

    for (int i = 0; i < 128; i++) begin
      entry = packet[1 + i];
      status = int'(entry[3:0]);
      if (status > 5) begin
        fail($sformatf("frame %0d feature %0d has status %0d", frame_number, i, status));
      end
      if (entry[63:54] != '0) begin
        fail($sformatf("frame %0d feature %0d reserved bits set: %016h", frame_number, i, entry));
      end
      if (status == 4) begin
        error_total++;
      end
      if (status <= 1) begin
        valid_count++;
      end else if (entry[53:22] != '0) begin
        fail($sformatf("frame %0d feature %0d: %s, tracked position must be zero", frame_number, i, entry_text(entry)));
      end
      if (status == 5) begin
        if (entry[21:4] != '0) begin
          fail($sformatf("frame %0d feature %0d: %s, position must be zero", frame_number, i, entry_text(entry)));
        end
      end else begin
        detected_count++;
        column = (int'(entry[12:4]) - 40) / 27;
        row = (int'(entry[21:13]) - 40) / cell_height;
        if (entry[12:4] < 40 || entry[12:4] >= 472 || entry[21:13] < 40 || entry[21:13] >= 40 + 8 * cell_height
            || 16 * row + column != i) begin
          fail($sformatf("frame %0d feature %0d: %s lies outside its grid cell", frame_number, i, entry_text(entry)));
        end
      end
      if (mask[i] && status > 1) begin
        fail($sformatf("frame %0d mask bit %0d set on a feature with status %0d", frame_number, i, status));
      end
    end

    inliers = $countones(mask);
    if (int'(header[23:16]) != valid_count) begin
      fail($sformatf("frame %0d header counts %0d valid, entries hold %0d", frame_number, header[23:16], valid_count));
    end
    if (int'(header[31:24]) != inliers) begin
      fail($sformatf("frame %0d header counts %0d inliers, mask holds %0d", frame_number, header[31:24], inliers));
    end
    if (int'(header[39:32]) > hypotheses) begin
      fail($sformatf("frame %0d solved %0d of %0d hypotheses", frame_number, header[39:32], hypotheses));
    end

    case (round_status)
      0: begin
        if (valid_count < 4 || header[39:32] == 8'd0) begin
          fail($sformatf("frame %0d status 0 with %0d valid and %0d solved", frame_number, valid_count, header[39:32]));
        end
      end
      1, 2: begin
        if (round_status == 1 && (valid_count >= 4 || header[39:32] != 8'd0)) begin
          fail($sformatf("frame %0d status 1 with %0d valid and %0d solved", frame_number, valid_count, header[39:32]));
        end
        if (round_status == 2 && (valid_count < 4 || header[39:32] != 8'd0)) begin
          fail($sformatf("frame %0d status 2 with %0d valid and %0d solved", frame_number, valid_count, header[39:32]));
        end
        if (mask != '0 || packet[131] != 64'h0000_0000_0001_0000 || packet[132] != 64'h0
            || packet[133] != 64'h0000_0000_0001_0000 || packet[134] != 64'h0) begin
          fail($sformatf("frame %0d status %0d without the identity and an empty mask", frame_number, round_status));
        end
      end
      default: begin
        fail($sformatf("frame %0d round status %0d", frame_number, round_status));
      end
    endcase

    last_round_status = round_status;
    last_valid = valid_count;
    last_detected = detected_count;
    detected_total += detected_count;
    if (detected_count > max_detected) begin
      max_detected = detected_count;
    end
    valid_total += valid_count;
  endtask

  // Compare a packet with the model's packet of its file frame
  task automatic check_expected(input int frame_number);
    int file_index;
    int base_word;
    int mismatches;
    logic [63:0] want;

    file_index = frame_number < MaxStreamFrames ? stream_file[frame_number] : -1;
    if (file_index < 1 || file_index >= frame_total || stream_file[frame_number - 1] != file_index - 1) begin
      fail($sformatf("no round is expected for frame %0d (file frame %0d)", frame_number, file_index));
      return;
    end

    base_word = (file_index - 1) * PacketWords;
    level_results += int'(levels[file_index - 1]);
    mismatches = 0;
    for (int w = 0; w < PacketWords; w++) begin
      want = expected[base_word + w];
      if (w == 0) begin
        want[15:0] = 16'(frame_number + frame_offset);
      end

      // Leave RANSAC's words to the rules where the run changed its settings
      if (!compare_ransac && w == 0) begin
        want[43:24] = packet[w][43:24];
      end
      if (!compare_ransac && w >= 129) begin
        want = packet[w];
      end

      if (packet[w] !== want) begin
        mismatches++;
        if (mismatches <= 6) begin
          if (w >= 1 && w <= 128) begin
            fail($sformatf("frame %0d (file %0d) feature %0d: got %s, expected %s", frame_number, file_index, w - 1,
                           entry_text(packet[w]), entry_text(want)));
          end else begin
            fail($sformatf("frame %0d (file %0d) word %0d: got %016h, expected %016h", frame_number, file_index, w,
                           packet[w], want));
          end
        end
      end
    end
    checked_packets++;
    if (mismatches == 0) begin
      matched_packets++;
    end else begin
      fail($sformatf("frame %0d (file %0d): %0d of %0d words differ from the model", frame_number, file_index,
                     mismatches, PacketWords));
    end
  endtask

  task automatic finish_packet();
    logic [15:0] number;
    int frame_number;

    number = packet[0][15:0] - 16'(frame_offset);
    frame_number = int'(number);
    packets++;
    packets_total++;
    $display("[%0t] results: packet for frame %0d, status %0d, %0d valid, %0d inliers, %0d solved", $time,
             packet[0][15:0], packet[0][43:40], packet[0][23:16], packet[0][31:24], packet[0][39:32]);

    // Check the order of rounds
    if (frame_number < 1 || frame_number <= last_frame_number && packets > 1 || frame_number >= frames_since_reset) begin
      fail($sformatf("packet for frame %0d after frame %0d, with %0d frames started", frame_number, last_frame_number,
                     frames_since_reset));
    end
    if (packets > 1 && frame_number > last_frame_number + 1) begin
      rounds_after_overrun++;
    end
    last_frame_number = frame_number;

    check_rules(frame_number);
    check_expected(frame_number);
  endtask

  // Note the file frame of each frame since reset
  always @(posedge clk) begin
    if (!rst_n) begin
      frames_since_reset = 0;
    end else if (pix_tvalid && pix_tready && pix_tuser) begin
      if (frames_since_reset < MaxStreamFrames) begin
        stream_file[frames_since_reset] = file_frame;
      end
      frames_since_reset++;
    end
  end

  // Receive words
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_tready <= 1'b0;
      restart();
    end else begin
      if (word_pending && (res_tvalid !== 1'b1 || res_tdata !== pending_data || res_tlast !== pending_last)) begin
        fail("res_tvalid dropped or data changed before res_tready");
      end
      word_pending = res_tvalid === 1'b1 && !res_tready;
      pending_data = res_tdata;
      pending_last = res_tlast;

      if (res_tvalid && res_tready) begin
        packet[word] = res_tdata;
        if (res_tlast !== (word == PacketWords - 1)) begin
          fail($sformatf("res_tlast is %b on word %0d", res_tlast, word));
        end
        if (res_tlast || word == PacketWords - 1) begin
          finish_packet();
          word = 0;
        end else begin
          word++;
        end
      end

      res_tready <= ready_percent >= 100 || (next_random() % 100) < ready_percent;
    end
  end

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

  // Check the port in reset
  always @(posedge clk) begin
    if (!rst_n && reset_edges >= 2 && res_tvalid !== 1'b0) begin
      fail("res_tvalid is not low in reset");
    end
  end

endmodule
