// Configuration ring driver
module ftrk_tb_ring (
  input  logic       cfg_clk,
  output logic [7:0] ring_din,
  input  logic [7:0] ring_dout,
  output logic       ring_shift,
  output logic       ring_update,
  output logic       ring_capture
);

  localparam int Stages = 78;
  localparam int UpdateGap = 8;

  int cycles;
  int last_update;

  initial begin
    ring_din = '0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    cycles = 0;
    last_update = -UpdateGap;
  end

  always @(posedge cfg_clk) begin
    cycles <= cycles + 1;
  end

  // Wait out the gap after an update
  task automatic wait_gap();
    while (cycles < last_update + UpdateGap) begin
      @(negedge cfg_clk);
    end
  endtask

  // Exchange the whole ring, last stage first
  task automatic exchange(input logic [7:0] image [Stages], output logic [7:0] seen [Stages]);
    @(negedge cfg_clk);
    wait_gap();
    for (int k = 0; k < Stages; k++) begin
      seen[Stages - 1 - k] = ring_dout;
      ring_din = image[Stages - 1 - k];
      ring_shift = 1'b1;
      @(negedge cfg_clk);
    end
    ring_shift = 1'b0;
    ring_din = '0;
  endtask

  // Shift in a partial image
  task automatic shift_in(input logic [7:0] image [Stages], input int count);
    @(negedge cfg_clk);
    wait_gap();
    for (int k = count - 1; k >= 0; k--) begin
      ring_din = image[k];
      ring_shift = 1'b1;
      @(negedge cfg_clk);
    end
    ring_shift = 1'b0;
    ring_din = '0;
  endtask

  task automatic update();
    @(negedge cfg_clk);
    wait_gap();
    ring_update = 1'b1;
    @(posedge cfg_clk);
    last_update = cycles;
    @(negedge cfg_clk);
    ring_update = 1'b0;
  endtask

  task automatic capture();
    @(negedge cfg_clk);
    ring_capture = 1'b1;
    @(negedge cfg_clk);
    ring_capture = 1'b0;
  endtask

  task automatic write(input logic [7:0] image [Stages]);
    logic [7:0] seen [Stages];

    exchange(image, seen);
    update();
  endtask

  // Capture and read back
  task automatic read(input logic [7:0] image [Stages], output logic [7:0] seen [Stages]);
    capture();
    exchange(image, seen);
  endtask

endmodule
