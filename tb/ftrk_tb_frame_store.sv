// Frame store and read port monitor
module ftrk_tb_frame_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  pix_tdata,
  input  logic        pix_tvalid,
  input  logic        pix_tready,
  input  logic        pix_tlast,
  input  logic        pix_tuser,
  input  int          file_frame,
  input  logic [31:0] m_axi_araddr,
  input  logic [7:0]  m_axi_arlen,
  input  logic        m_axi_arvalid,
  output logic        m_axi_arready,
  output logic [63:0] m_axi_rdata,
  output logic [1:0]  m_axi_rresp,
  output logic        m_axi_rlast,
  output logic        m_axi_rvalid,
  input  logic        m_axi_rready,
  input  logic        res_tvalid,
  input  logic        res_tready,
  input  logic        res_tlast
);

  localparam int BufferBytes = 'h54000;
  localparam int QueueDepth = 64;

  logic [7:0] store [4 * BufferBytes];

  // Settings, set by the test
  int          rows;
  int          start_delay;
  logic [31:0] base [4];
  int          latency_fixed;
  int          latency_least;
  int          gap_percent;
  int          hold_until;
  int          stall_per_mille;
  int          stall_longest;
  int          stall_until;
  bit          error_rule;
  int          error_file_frame;
  int          error_level;
  int          error_first_row;
  int          error_last_row;
  bit          template_rule;
  int          template_file_frame;
  int          template_chance;
  logic [31:0] template_seed;

  int          errors;
  int          cycle;
  logic [31:0] random_state;

  // Frames in the buffers
  int  frame_count;
  int  buffer_frame [4];
  int  buffer_file [4];
  bit  buffer_complete [4];
  int  latest_complete;
  int  frame_end_cycle [4];
  bit  writing;
  int  write_buffer;
  int  write_x;
  int  write_y;

  // Outstanding bursts
  logic [31:0] queue_address [QueueDepth];
  int          queue_beats [QueueDepth];
  int          queue_ready [QueueDepth];
  logic [1:0]  queue_response [QueueDepth];
  bit          queue_coarse [QueueDepth];
  int          queue_head;
  int          queue_count;
  int          beat;

  // Round seen at the port
  bit round_open;
  int round_frame;
  int round_first_cycle;
  int round_last_cycle;
  int round_start_cycle;
  int round_coarse_last;
  int reads_total;
  int error_reads;
  int window_bursts;
  int stalls;
  int last_span_first;
  int last_span_last;
  int last_span_start;
  int last_span_frame;
  int last_span_coarse_last;

  // Address channel hold check
  bit          address_pending;
  logic [31:0] pending_address;
  logic [7:0]  pending_length;

  initial begin
    m_axi_arready = 1'b0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
    m_axi_rvalid = 1'b0;
    rows = 128;
    start_delay = 1024;
    base = '{32'h0000_0000, 32'h0010_0000, 32'h0020_0000, 32'h0030_0000};
    latency_fixed = 0;
    latency_least = 2;
    gap_percent = 0;
    hold_until = 0;
    stall_per_mille = 0;
    stall_longest = 0;
    stall_until = 0;
    stalls = 0;
    error_rule = 1'b0;
    error_file_frame = 0;
    error_level = 0;
    error_first_row = 0;
    error_last_row = 0;
    template_rule = 1'b0;
    template_file_frame = 0;
    template_chance = 0;
    template_seed = '0;
    errors = 0;
    cycle = 0;
    random_state = 32'h2545_F491;
    reads_total = 0;
    error_reads = 0;
    last_span_first = 0;
    last_span_last = 0;
    last_span_start = 0;
    last_span_frame = -1;
    last_span_coarse_last = 0;
    restart();
  end

  task automatic setup(input int frame_rows, input int delay, input logic [31:0] bases [4], input int seed);
    rows = frame_rows;
    start_delay = delay;
    for (int b = 0; b < 4; b++) begin
      base[b] = bases[b] & 32'hFFFF_0000;
    end
    random_state = 32'h6C07_8965 ^ seed;
  endtask

  // Zero latency picks a random one per burst, from 2 to 64 unless the least is set lower
  task automatic set_timing(input int latency, input int percent);
    latency_fixed = latency;
    gap_percent = percent;
  endtask

  // Set the least random latency
  task automatic set_least_latency(input int least);
    latency_least = least;
  endtask

  task automatic set_error_rule(input int file_index, input int level, input int first_row, input int last_row);
    error_rule = 1'b1;
    error_file_frame = file_index;
    error_level = level;
    error_first_row = first_row;
    error_last_row = last_row;
  endtask

  // Answer template bursts of one file frame with SLVERR by chance. The draw is a hash of the burst's
  // level, row and column, so that the model can tell which templates meet an error whatever the order
  // of the reads.
  task automatic set_template_errors(input int file_index, input int per_mille, input logic [31:0] draw_seed);
    template_rule = 1'b1;
    template_file_frame = file_index;
    template_chance = per_mille;
    template_seed = draw_seed;
  endtask

  // Draw a template burst's error
  function automatic bit template_drawn(input int level, input int row, input int column);
    logic [31:0] hash;

    hash = (template_seed ^ ((32'(level) << 24) | (32'(row) << 12) | 32'(column))) * 32'h9E37_79B1;
    hash ^= hash >> 16;
    hash *= 32'h85EB_CA6B;
    hash ^= hash >> 13;
    return int'(hash % 1000) < template_chance;
  endfunction

  // Hold back read data until the given cycle
  task automatic hold_data_until(input int last_cycle);
    hold_until = last_cycle;
  endtask

  // Stop the data channel now and then, so that lanes wait for window rows
  task automatic set_stalls(input int per_mille, input int longest);
    stall_per_mille = per_mille;
    stall_longest = longest;
  endtask

  task automatic restart();
    frame_count = 0;
    latest_complete = -1;
    writing = 1'b0;
    write_buffer = 0;
    write_x = 0;
    write_y = 0;
    for (int b = 0; b < 4; b++) begin
      buffer_frame[b] = -1;
      buffer_file[b] = -1;
      buffer_complete[b] = 1'b0;
      frame_end_cycle[b] = 0;
    end
    queue_head = 0;
    queue_count = 0;
    beat = 0;
    round_open = 1'b0;
    round_frame = -1;
    address_pending = 1'b0;
    window_bursts = 0;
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
      $display("BENCH FAIL %0t frame store: %s", $time, message);
    end
  endtask

  function automatic int plane_offset(input int level);
    return level == 0 ? 0 : (level == 1 ? 'h40000 : 'h50000);
  endfunction

  function automatic int plane_width(input int level);
    return 512 >> level;
  endfunction

  // Build levels 1 and 2 from level 0
  task automatic build_pyramid(input int buffer);
    int source;
    int target;
    int width;
    int sum;

    for (int level = 1; level < 3; level++) begin
      source = buffer * BufferBytes + plane_offset(level - 1);
      target = buffer * BufferBytes + plane_offset(level);
      width = plane_width(level);
      for (int y = 0; y < (rows >> level); y++) begin
        for (int x = 0; x < width; x++) begin
          sum = store[source + 2 * y * 2 * width + 2 * x] + store[source + 2 * y * 2 * width + 2 * x + 1]
              + store[source + (2 * y + 1) * 2 * width + 2 * x] + store[source + (2 * y + 1) * 2 * width + 2 * x + 1];
          store[target + y * width + x] = 8'((sum + 2) >> 2);
        end
      end
    end
  endtask

  // Write pixels as they arrive
  always @(posedge clk) begin
    if (rst_n && pix_tvalid && pix_tready) begin
      if (pix_tuser) begin
        write_buffer = frame_count % 4;
        buffer_frame[write_buffer] = frame_count;
        buffer_file[write_buffer] = file_frame;
        buffer_complete[write_buffer] = 1'b0;
        frame_count++;
        writing = 1'b1;
        write_x = 0;
        write_y = 0;
      end
      if (writing) begin
        store[write_buffer * BufferBytes + write_y * 512 + write_x] = pix_tdata;
        write_x++;
        if (pix_tlast) begin
          if (write_x != 512) begin
            fail($sformatf("row %0d ended after %0d pixels", write_y, write_x));
          end
          write_x = 0;
          write_y++;
          if (write_y == rows) begin
            build_pyramid(write_buffer);
            buffer_complete[write_buffer] = 1'b1;
            latest_complete = buffer_frame[write_buffer];
            frame_end_cycle[write_buffer] = cycle;
            writing = 1'b0;
          end
        end
      end
    end
  end

  // Decode a burst
  function automatic bit decode(input logic [31:0] address, input int bytes, output int buffer, output int level,
                                output int first_row, output int last_row);
    int offset;
    int plane_rows;

    buffer = -1;
    for (int b = 0; b < 4; b++) begin
      if (address >= base[b] && address < base[b] + BufferBytes) begin
        buffer = b;
      end
    end
    if (buffer < 0) begin
      return 1'b0;
    end
    offset = int'(address - base[buffer]);
    level = offset >= 'h50000 ? 2 : (offset >= 'h40000 ? 1 : 0);
    plane_rows = rows >> level;
    offset -= plane_offset(level);
    first_row = offset / plane_width(level);
    last_row = (offset + bytes - 1) / plane_width(level);
    return last_row < plane_rows;
  endfunction

  // Check a burst and queue it
  task automatic accept_burst(input logic [31:0] address, input logic [7:0] length);
    int buffer;
    int level;
    int first_row;
    int last_row;
    int column;
    int frame;
    int bytes;
    int latency;
    int slot;
    logic [1:0] response;
    bit coarse;

    bytes = (int'(length) + 1) * 8;
    reads_total++;
    response = 2'b00;
    coarse = 1'b0;

    if (address[2:0] != 3'b000) begin
      fail($sformatf("unaligned address 0x%08h", address));
    end
    if (length != 8'd2 && length != 8'd3) begin
      fail($sformatf("arlen %0d at 0x%08h", length, address));
    end
    if (address[31:12] != (address + bytes - 1) >> 12) begin
      fail($sformatf("burst at 0x%08h, arlen %0d crosses a 4 KB boundary", address, length));
    end

    if (!decode(address, bytes, buffer, level, first_row, last_row)) begin
      fail($sformatf("burst at 0x%08h, arlen %0d lies outside every plane's rows", address, length));
    end else begin
      frame = buffer_frame[buffer];

      // Open a round on its first read, or on a read of a newer frame
      if (!round_open || (frame != round_frame && frame != round_frame - 1 && latest_complete > round_frame)) begin
        round_open = 1'b1;
        round_frame = latest_complete;
        round_first_cycle = cycle;
        round_last_cycle = cycle;
        round_coarse_last = 0;
        if (latest_complete < 1) begin
          fail($sformatf("read at 0x%08h before two frames are complete", address));
        end else begin
          round_start_cycle = frame_end_cycle[latest_complete % 4] + start_delay;
          if (cycle < round_start_cycle) begin
            fail($sformatf("round %0d read %0d cycles after its frame ended, before start_delay %0d",
                           round_frame, cycle - frame_end_cycle[latest_complete % 4], start_delay));
          end
        end
      end

      if (!buffer_complete[buffer] || frame < 0) begin
        fail($sformatf("burst at 0x%08h reads buffer %0d, which holds no complete frame", address, buffer));
      end else if (frame != round_frame && frame != round_frame - 1) begin
        fail($sformatf("burst at 0x%08h reads frame %0d during round %0d", address, frame, round_frame));
      end else if (length == 8'd2 && frame != round_frame) begin
        fail($sformatf("three-beat burst at 0x%08h reads frame %0d, not the template frame %0d", address, frame,
                       round_frame));
      end else if (frame == round_frame - 1) begin
        window_bursts++;
        coarse = level == 2;
      end

      if (error_rule && buffer_file[buffer] == error_file_frame && level == error_level
          && last_row >= error_first_row && first_row <= error_last_row) begin
        response = 2'b10;
        error_reads++;
      end

      // Draw a template burst's error
      column = (int'(address - base[buffer]) - plane_offset(level)) % plane_width(level);
      if (template_rule && buffer_file[buffer] == template_file_frame && frame == round_frame
          && template_drawn(level, first_row, column)) begin
        response = 2'b10;
        error_reads++;
      end
    end

    // Draw the latency from the least to 64 cycles.
    // The first beat is presented one cycle early, so that it is taken latency cycles after the address handshake.
    latency = latency_fixed > 0 ? latency_fixed : latency_least + int'(next_random() % (65 - latency_least));
    slot = (queue_head + queue_count) % QueueDepth;
    queue_address[slot] = address;
    queue_beats[slot] = int'(length) + 1;
    queue_ready[slot] = cycle + latency;
    queue_response[slot] = response;
    queue_coarse[slot] = coarse;
    queue_count++;
  endtask

  // Read port
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_arready <= gap_percent == 0;
      m_axi_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
      m_axi_rdata <= '0;
      m_axi_rresp <= '0;
      restart();
    end else begin
      bit   present;
      int   head_address;
      logic [63:0] data;

      cycle++;

      // Check the address channel rule
      if (address_pending
          && (m_axi_arvalid !== 1'b1 || m_axi_araddr !== pending_address || m_axi_arlen !== pending_length)) begin
        fail("m_axi_arvalid dropped or address changed before arready");
      end
      address_pending = m_axi_arvalid === 1'b1 && !m_axi_arready;
      pending_address = m_axi_araddr;
      pending_length = m_axi_arlen;

      if (m_axi_arvalid && m_axi_arready) begin
        accept_burst(m_axi_araddr, m_axi_arlen);
      end

      // Retire a beat
      if (m_axi_rvalid && m_axi_rready) begin
        if (round_open) begin
          round_last_cycle = cycle;
        end
        beat++;
        if (beat == queue_beats[queue_head]) begin
          if (round_open && queue_coarse[queue_head]) begin
            round_coarse_last = cycle;
          end
          beat = 0;
          queue_head = (queue_head + 1) % QueueDepth;
          queue_count--;
        end
      end

      // Start a stall of random length
      if (stall_per_mille > 0 && cycle >= stall_until && (next_random() % 1000) < stall_per_mille) begin
        stall_until = cycle + 1 + int'(next_random() % stall_longest);
        stalls++;
      end

      // Present the next beat
      if (!m_axi_rvalid || m_axi_rready) begin
        present = queue_count > 0 && cycle + 1 >= queue_ready[queue_head] && cycle + 1 >= hold_until
                  && cycle + 1 >= stall_until;
        if (present && gap_percent > 0) begin
          present = (next_random() % 100) >= gap_percent;
        end
        if (present) begin
          head_address = int'(queue_address[queue_head]) + 8 * beat;
          for (int k = 0; k < 8; k++) begin
            data[8 * k +: 8] = fetch(head_address + k);
          end
          m_axi_rdata <= data;
          m_axi_rresp <= queue_response[queue_head];
          m_axi_rlast <= beat == queue_beats[queue_head] - 1;
        end
        m_axi_rvalid <= present;
      end

      m_axi_arready <= queue_count < QueueDepth - 1 && (gap_percent == 0 || (next_random() % 100) >= gap_percent);
    end
  end

  function automatic logic [7:0] fetch(input int address);
    for (int b = 0; b < 4; b++) begin
      if (address >= int'(base[b]) && address < int'(base[b]) + BufferBytes) begin
        return store[b * BufferBytes + address - int'(base[b])];
      end
    end
    return 8'h00;
  endfunction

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
    if (!rst_n && reset_edges >= 2 && (m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0)) begin
      fail("m_axi_arvalid or m_axi_rready is not low in reset");
    end
  end

  // Close the round at the end of its packet
  always @(posedge clk) begin
    if (rst_n && res_tvalid && res_tready && res_tlast && round_open) begin
      last_span_first = round_first_cycle;
      last_span_last = round_last_cycle;
      last_span_start = round_start_cycle;
      last_span_frame = round_frame;
      last_span_coarse_last = round_coarse_last;
      round_open = 1'b0;
    end
  end

endmodule
