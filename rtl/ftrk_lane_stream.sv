// Lane read stream
module ftrk_lane_stream (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start_prologue,
  input  logic             start_pass,
  input  logic             warp_enable,
  input  logic             wbuf,
  input  logic [1:0]       tbuf,
  input  logic [3:0]       base_x,
  input  logic [3:0]       base_y,
  input  logic [1:0][15:0] row_ready,
  output logic             busy,
  output logic             row_wait,
  output logic             first_read,
  output logic             even_a_en,
  output logic [8:0]       even_a_addr,
  output logic             odd_a_en,
  output logic [8:0]       odd_a_addr,
  output logic             template_a_en,
  output logic [8:0]       template_a_addr,
  output logic             window_b_read,
  output logic [8:0]       even_b_addr,
  output logic [8:0]       odd_b_addr,
  output logic             template_b_read,
  output logic [8:0]       template_b_addr,
  output logic             template_valid,
  output logic             patch_valid,
  output logic             beat_first,
  output logic             top_odd,
  output logic             pass_last
);

  logic       running;
  logic       prologue;
  logic       pass_warp;
  logic [3:0] row;
  logic [2:0] beat;
  logic [8:0] template_row_base;
  logic [8:0] template_base;
  logic [4:0] top_row;
  logic [4:0] bottom_row;
  logic [3:0] odd_pair;
  logic [3:0] even_pair;
  logic [3:0] word;
  logic       rows_written;
  logic       issue;
  logic       row_end;
  logic       stream_end;

  // Template buffer t holds its 162 words from word 162 t
  assign template_base = {tbuf, 7'd0} + {2'd0, tbuf, 5'd0} + {6'd0, tbuf, 1'b0};

  // Rows of the current patch row
  assign top_row    = {1'b0, base_y} + {1'b0, row};
  assign bottom_row = top_row + 5'd1;
  assign odd_pair   = top_row[4:1];
  assign even_pair  = bottom_row[4:1];
  assign word       = {1'b0, base_x[3:1]} + {1'b0, beat} + 4'd1;

  // Hold each patch row until both of its window rows are written
  assign rows_written = ~pass_warp | (row_ready[wbuf][odd_pair] & row_ready[wbuf][even_pair]);
  assign issue        = running & ((beat != 3'd0) | rows_written);
  assign row_end      = beat == 3'd7;
  assign stream_end   = row_end & (prologue ? (row == 4'd1) : (row == 4'd15));

  // Sequence the pass and the template prologue that follows it. The prologue loads template
  // rows 0 and 1 for the next iteration while the solve runs, since they do not depend on it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running       <= 1'b0;
      prologue      <= 1'b0;
      pass_warp     <= 1'b0;
      row           <= '0;
      beat          <= '0;
      template_row_base <= '0;
    end else if (start_pass) begin
      running       <= 1'b1;
      prologue      <= 1'b0;
      pass_warp     <= warp_enable;
      row           <= '0;
      beat          <= '0;
      template_row_base <= template_base + 9'd18;
    end else if (start_prologue) begin
      running       <= 1'b1;
      prologue      <= 1'b1;
      pass_warp     <= 1'b0;
      row           <= '0;
      beat          <= '0;
      template_row_base <= template_base;
    end else if (issue) begin
      beat <= beat + 3'd1;
      if (row_end) begin
        row           <= row + 4'd1;
        template_row_base <= template_row_base + 9'd9;
      end
      if (stream_end && prologue) begin
        running <= 1'b0;
      end
      if (stream_end && !prologue) begin
        prologue      <= 1'b1;
        pass_warp     <= 1'b0;
        row           <= '0;
        template_row_base <= template_base;
      end
    end
  end

  assign busy = running;

  // Flag cycles spent waiting for a window row pair
  assign row_wait = running & ~prologue & (beat == 3'd0) & ~rows_written;

  // Register the read requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_a_en     <= 1'b0;
      odd_a_en      <= 1'b0;
      template_a_en     <= 1'b0;
      window_b_read <= 1'b0;
      template_b_read   <= 1'b0;
      first_read    <= 1'b0;
    end else begin
      even_a_en     <= issue & pass_warp;
      odd_a_en      <= issue & pass_warp;
      template_a_en     <= issue;
      window_b_read <= issue & pass_warp & (beat == 3'd0);
      template_b_read   <= issue & (beat == 3'd0);
      first_read    <= issue & pass_warp & (beat == 3'd0) & (row == 4'd0);
    end
  end

  logic address_clk;

  ftrk_clkgate u_address_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    even_a_addr <= {wbuf, even_pair, word};
    odd_a_addr  <= {wbuf, odd_pair, word};
    even_b_addr <= {wbuf, even_pair, 1'b0, base_x[3:1]};
    odd_b_addr  <= {wbuf, odd_pair, 1'b0, base_x[3:1]};
    template_a_addr <= template_row_base + {6'd0, beat} + 9'd1;
    template_b_addr <= template_row_base;
  end

  // Align the beat tags with the read data
  logic [1:0] template_valid_pipe;
  logic [1:0] patch_valid_pipe;
  logic [1:0] beat_first_pipe;
  logic [1:0] top_odd_pipe;
  logic [1:0] pass_last_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_valid_pipe  <= '0;
      patch_valid_pipe <= '0;
      beat_first_pipe  <= '0;
      top_odd_pipe     <= '0;
      pass_last_pipe   <= '0;
    end else begin
      template_valid_pipe  <= {template_valid_pipe[0], issue};
      patch_valid_pipe <= {patch_valid_pipe[0], issue & ~prologue};
      beat_first_pipe  <= {beat_first_pipe[0], beat == 3'd0};
      top_odd_pipe     <= {top_odd_pipe[0], top_row[0]};
      pass_last_pipe   <= {pass_last_pipe[0], issue & ~prologue & stream_end};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_valid  <= 1'b0;
      patch_valid <= 1'b0;
      beat_first  <= 1'b0;
      top_odd     <= 1'b0;
      pass_last   <= 1'b0;
    end else begin
      template_valid  <= template_valid_pipe[1];
      patch_valid <= patch_valid_pipe[1];
      beat_first  <= beat_first_pipe[1];
      top_odd     <= top_odd_pipe[1];
      pass_last   <= pass_last_pipe[1];
    end
  end

endmodule
