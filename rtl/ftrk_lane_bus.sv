// Lane write bus
module ftrk_lane_bus (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             win_we,
  input  logic [10:0]      win_addr,
  input  logic [31:0]      win_data,
  input  logic             window_b_read,
  input  logic [8:0]       even_b_read_addr,
  input  logic [8:0]       odd_b_read_addr,
  input  logic             template_b_read,
  input  logic [8:0]       template_b_read_addr,
  input  logic             clear_window,
  input  logic             clear_window_buffer,
  input  logic             clear_template,
  input  logic [1:0]       clear_template_buffer,
  output logic             even_b_en,
  output logic             even_b_we,
  output logic [8:0]       even_b_addr,
  output logic [15:0]      even_b_wdata,
  output logic             odd_b_en,
  output logic             odd_b_we,
  output logic [8:0]       odd_b_addr,
  output logic [15:0]      odd_b_wdata,
  output logic             template_b_en,
  output logic             template_b_we,
  output logic [8:0]       template_b_addr,
  output logic [15:0]      template_b_wdata,
  output logic [1:0][15:0] row_ready,
  output logic [2:0]       template_complete
);

  logic        bus_we;
  logic [10:0] bus_addr;
  logic [31:0] bus_data;

  // Register the bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_we <= 1'b0;
    end else begin
      bus_we <= win_we;
    end
  end

  always_ff @(posedge clk) begin
    bus_addr <= win_addr;
    bus_data <= win_data;
  end

  // Window writes wait here while a read owns port B
  logic        window_pending;
  logic        window_write;
  logic [41:0] window_head;
  logic        window_first;
  logic        window_buffer;
  logic [3:0]  window_pair;
  logic [3:0]  window_word;
  logic [31:0] window_data;

  assign window_write = window_pending & ~window_b_read;

  ftrk_lane_fifo #(
    .WIDTH   (42),
    .POINTER (2)
  ) u_window_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (bus_we & ~bus_addr[10]),
    .push_data ({bus_addr[9:0], bus_data}),
    .pop       (window_write),
    .not_empty (window_pending),
    .head      (window_head)
  );

  assign {window_first, window_buffer, window_pair, window_word, window_data} = window_head;

  // Window port B, read first
  assign even_b_en    = window_b_read | window_write;
  assign even_b_we    = ~window_b_read;
  assign even_b_addr  = window_b_read ? even_b_read_addr : {window_buffer, window_pair, window_word};
  assign even_b_wdata = window_data[15:0];
  assign odd_b_en     = window_b_read | window_write;
  assign odd_b_we     = ~window_b_read;
  assign odd_b_addr   = window_b_read ? odd_b_read_addr : {window_buffer, window_pair, window_word};
  assign odd_b_wdata  = window_data[31:16];

  // Row scoreboard. The flags of a buffer are also cleared when its level ends, because the
  // next command for that buffer can arrive before the first write of its window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_ready <= '0;
    end else begin
      if (clear_window) begin
        row_ready[clear_window_buffer] <= '0;
      end
      if (window_write && window_first) begin
        row_ready[window_buffer] <= '0;
      end
      if (window_write && window_word == 4'd15) begin
        row_ready[window_buffer][window_pair] <= 1'b1;
      end
    end
  end

  // Template writes, two SRAM words each
  logic        template_pending;
  logic        template_write;
  logic        template_half;
  logic        template_pop;
  logic [41:0] template_head;
  logic        template_first;
  logic [1:0]  template_buffer;
  logic [6:0]  template_index;
  logic [8:0]  template_base;
  logic [31:0] template_data;
  logic [8:0]  template_write_addr;

  assign template_write = template_pending & ~template_b_read;
  assign template_pop   = template_write & template_half;

  ftrk_lane_fifo #(
    .WIDTH   (42),
    .POINTER (1)
  ) u_template_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (bus_we & bus_addr[10]),
    .push_data ({bus_addr[9:0], bus_data}),
    .pop       (template_pop),
    .not_empty (template_pending),
    .head      (template_head)
  );

  // Write k of buffer t carries words 2k and 2k+1, stored from word 162 t
  assign {template_first, template_buffer, template_index, template_data} = template_head;
  assign template_base       = {template_buffer, 7'd0} + {2'd0, template_buffer, 5'd0} + {6'd0, template_buffer, 1'b0};
  assign template_write_addr = template_base + {1'b0, template_index, template_half};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_half <= 1'b0;
    end else if (template_write) begin
      template_half <= ~template_half;
    end
  end

  // Template port B, read first
  assign template_b_en    = template_b_read | template_write;
  assign template_b_we    = ~template_b_read;
  assign template_b_addr  = template_b_read ? template_b_read_addr : template_write_addr;
  assign template_b_wdata = template_half ? template_data[31:16] : template_data[15:0];

  // Count template writes since the first one, and restart the count when the level ends
  logic [2:0][6:0] template_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_count <= '0;
    end else begin
      if (clear_template) begin
        template_count[clear_template_buffer] <= '0;
      end
      if (template_pop) begin
        template_count[template_buffer] <= template_first ? 7'd1 : template_count[template_buffer] + 7'd1;
      end
    end
  end

  for (genvar t = 0; t < 3; t++) begin : g_complete
    assign template_complete[t] = template_count[t] == 7'd81;
  end

endmodule
