// Lane buffer and write pacing
module ftrk_fetch_write #(
  parameter int ENTRIES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         entry_push,
  input  logic [140:0] entry_word,
  output logic         entry_pop,
  output logic         win_we,
  output logic [10:0]  win_addr,
  output logic [31:0]  win_data,
  output logic         first_write,
  output logic         first_template,
  output logic [1:0]   first_buffer,
  output logic         last_template,
  output logic         pair_end
);

  localparam int POINTER_BITS = $clog2(ENTRIES);

  // Entry storage
  logic [ENTRIES-1:0][140:0]   entries;
  logic [ENTRIES-1:0]          entry_gclk;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS:0]       count;

  // Head entry
  logic [140:0] head;
  logic [10:0]  head_address;
  logic [1:0]   head_last;
  logic         is_window;
  logic [1:0]   word;

  // Pacing
  logic         run;
  logic [3:0]   run_count;
  logic [3:0]   run_next;
  logic [2:0]   gap;
  logic         last_window;
  logic         pair_buffered;
  logic         write_now;

  // Store pushed entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    ftrk_clkgate u_gate (
      .clk     (clk),
      .enable  (entry_push && write_pointer == POINTER_BITS'(e)),
      .scan_en (scan_en),
      .gclk    (entry_gclk[e])
    );

    always_ff @(posedge entry_gclk[e]) begin
      entries[e] <= entry_word;
    end
  end

  assign head         = entries[read_pointer];
  assign head_address = head[138:128];
  assign head_last    = head[140:139];
  assign is_window    = !head_address[10];

  // Start a window run only when the rest of its row pair is buffered, so the
  // run of 16 writes never waits for data.
  assign pair_buffered = count >= (POINTER_BITS + 1)'(3'd4 - {1'b0, head_address[3:2]});
  assign write_now     = count != '0 &&
                         (is_window ? (run || (gap >= 3'd4 && pair_buffered)) : (gap >= (last_window ? 3'd4 : 3'd2)));
  assign entry_pop = write_now && word == head_last;
  assign run_next  = run ? run_count + 1'b1 : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      count          <= '0;
      word           <= '0;
      run            <= 1'b0;
      run_count      <= '0;
      gap            <= 3'd7;
      last_window    <= 1'b0;
      win_we         <= 1'b0;
      win_addr       <= '0;
      win_data       <= '0;
      first_write    <= 1'b0;
      first_template <= 1'b0;
      first_buffer   <= '0;
      last_template  <= 1'b0;
      pair_end       <= 1'b0;
    end else begin
      if (entry_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (entry_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (entry_push ? 1'b1 : 1'b0) - (entry_pop ? 1'b1 : 1'b0);

      // Write the current word
      win_we         <= write_now;
      first_write    <= write_now && head_address[9] && word == '0;
      first_template <= head_address[10];
      first_buffer   <= is_window ? {1'b0, head_address[8]} : head_address[8:7];
      last_template  <= write_now && !is_window && head_address[6:0] + {5'd0, word} == 7'd80;
      pair_end       <= write_now && is_window && run_next == 4'd15;
      run            <= write_now && is_window && run_next != 4'd15;
      if (write_now) begin
        win_addr    <= {head_address[10], head_address[9] && word == '0,
                        is_window ? {head_address[8], head_address[7:0] + {6'd0, word}} :
                                    {head_address[8:7], head_address[6:0] + {5'd0, word}}};
        win_data    <= head[{word, 5'd0} +: 32];
        word        <= entry_pop ? 2'd0 : word + 1'b1;
        gap         <= '0;
        last_window <= is_window;
        if (is_window) begin
          run_count <= run_next;
        end
      end else if (gap != 3'd7) begin
        gap <= gap + 1'b1;
      end
    end
  end

endmodule
