// Lane write buffer
module ftrk_lane_fifo #(
  parameter int WIDTH   = 8,
  parameter int POINTER = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int DEPTH = 2 ** POINTER;

  logic [POINTER-1:0]          write_pointer;
  logic [POINTER-1:0]          read_pointer;
  logic [DEPTH-1:0]            occupied;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // Track occupancy per entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupied      <= '0;
    end else begin
      if (push) begin
        write_pointer           <= write_pointer + 1'b1;
        occupied[write_pointer] <= 1'b1;
      end
      if (pop) begin
        read_pointer           <= read_pointer + 1'b1;
        occupied[read_pointer] <= 1'b0;
      end
    end
  end

  // Store each entry behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    ftrk_clkgate u_gate (
      .clk     (clk),
      .enable  (push && write_pointer == i),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  assign not_empty = occupied[read_pointer];
  assign head      = entry[read_pointer];

endmodule
