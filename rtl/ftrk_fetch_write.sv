// Lane write pacing
module ftrk_fetch_write #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   phase,
  input  logic         unit_ready,
  output logic         read_request,
  input  logic [127:0] read_data,
  input  logic [10:0]  read_address,
  input  logic [1:0]   read_last,
  output logic         win_we,
  output logic [10:0]  win_addr,
  output logic [31:0]  win_data,
  output logic         first_write,
  output logic         first_template,
  output logic         first_buffer
);

  logic [5:0]   units;
  logic         unit_open;
  logic [1:0]   unit_left;
  logic         reading;
  logic [127:0] current_data;
  logic         current_gclk;
  logic [10:0]  current_address;
  logic [2:0]   current_left;
  logic [1:0]   current_word;
  logic         run;
  logic [3:0]   run_count;
  logic [2:0]   gap;
  logic         last_window;
  logic         own_slot;
  logic         aligned;
  logic         is_window;
  logic         write_now;
  logic         empties_now;
  logic         refill;
  logic         new_unit;

  assign own_slot  = phase == LANE;
  assign aligned   = phase == LANE + 2'd2;
  assign is_window = !current_address[10];

  // Start a window run two cycles after the lane's pool slot. Refills then land
  // exactly as the last word of each entry goes out.
  assign write_now = current_left != '0 &&
                     (is_window ? (run || (gap >= 3'd4 && aligned)) :
                                  (gap >= (last_window ? 3'd4 : 3'd2)));

  assign empties_now = current_left == '0 || (current_left == 3'd1 && write_now);

  // Request pool reads
  assign refill   = unit_left != '0 && !reading && (run ? current_left <= 3'd2 : empties_now);
  assign new_unit = unit_left == '0 && !unit_open && !reading && units != '0 && !run && empties_now;

  assign read_request = own_slot && (refill || new_unit);

  ftrk_clkgate u_current_gate (
    .clk     (clk),
    .enable  (reading),
    .scan_en (scan_en),
    .gclk    (current_gclk)
  );

  always_ff @(posedge current_gclk) begin
    current_data <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      units           <= '0;
      unit_open       <= 1'b0;
      unit_left       <= '0;
      reading         <= 1'b0;
      current_address <= '0;
      current_left    <= '0;
      current_word    <= '0;
      run             <= 1'b0;
      run_count       <= '0;
      gap             <= 3'd7;
      last_window     <= 1'b0;
      win_we          <= 1'b0;
      win_addr        <= '0;
      win_data        <= '0;
      first_write     <= 1'b0;
      first_template  <= 1'b0;
      first_buffer    <= 1'b0;
    end else begin
      units   <= units + (unit_ready ? 1'b1 : 1'b0) - (read_request && new_unit ? 1'b1 : 1'b0);
      reading <= read_request;

      if (read_request) begin
        if (new_unit) begin
          unit_open <= 1'b1;
        end else begin
          unit_left <= unit_left - 1'b1;
        end
      end

      // Write the current word
      win_we      <= write_now;
      first_write    <= write_now && current_address[9];
      first_template <= current_address[10];
      first_buffer   <= current_address[8];
      if (write_now) begin
        win_addr        <= current_address;
        win_data        <= current_data[{current_word, 5'd0} +: 32];
        current_word    <= current_word + 1'b1;
        current_left    <= current_left - 1'b1;
        current_address <= {current_address[10], 1'b0, current_address[8:0] + (is_window ? 9'd1 : 9'd2)};
        gap             <= '0;
        last_window     <= is_window;
        if (is_window) begin
          run       <= run_count != 4'd15;
          run_count <= run_count + 1'b1;
        end
      end else if (gap != 3'd7) begin
        gap <= gap + 1'b1;
      end

      // Load the entry read
      if (reading) begin
        current_address <= read_address;
        current_left    <= {1'b0, read_last} + 3'd1;
        current_word    <= '0;
        if (unit_open) begin
          unit_open <= 1'b0;
          unit_left <= read_address[10] ? 2'd2 : 2'd3;
        end
      end
    end
  end

endmodule
