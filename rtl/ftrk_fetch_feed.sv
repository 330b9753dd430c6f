// Feature feed and table port
module ftrk_fetch_feed
  import ftrk_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             round_start,
  input  logic             round_running,
  input  logic             round_slot,
  output logic             round_done,
  output logic             tab_req,
  output logic             tab_we,
  output logic [7:0]       tab_addr,
  output logic [63:0]      tab_wdata,
  input  logic             tab_gnt,
  input  logic             tab_rvalid,
  input  logic [63:0]      tab_rdata,
  input  logic [3:0]       lane_want,
  output logic [3:0]       lane_give,
  output logic [6:0]       offer_id,
  output logic [8:0]       offer_x,
  output logic [8:0]       offer_y,
  input  logic [3:0]       lane_idle,
  input  logic [3:0]       write_valid,
  input  logic [3:0][6:0]  write_id,
  input  logic [3:0][63:0] write_data,
  output logic [3:0]       write_accept
);

  localparam int QUEUE_DEPTH = 4;

  logic [7:0]  read_index;
  logic [7:0]  return_index;
  logic [1:0]  reads_in_flight;
  logic        read_granted;
  logic        queue_push;
  logic        queue_pop;
  logic [24:0] queue_head;
  logic        queue_empty;
  logic [2:0]  queue_count;
  logic        request_free;
  logic        read_room;
  logic [1:0]  write_lane;
  logic        write_pending;
  logic [1:0]  give_pointer;
  logic [1:0]  give_lane;
  logic        give_found;
  logic        finishing;

  // Queue detected features
  assign queue_push = tab_rvalid && tab_rdata[3:0] == ST_DETECTED;

  ftrk_fetch_fifo #(
    .WIDTH (25),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (queue_push),
    .push_data ({tab_rdata[21:13], tab_rdata[12:4], return_index[6:0]}),
    .pop       (queue_pop),
    .head      (queue_head),
    .empty     (queue_empty),
    .count     (queue_count)
  );

  assign offer_id = queue_head[6:0];
  assign offer_x  = queue_head[15:7];
  assign offer_y  = queue_head[24:16];

  // Give features in turn
  always_comb begin
    give_found = 1'b0;
    give_lane  = give_pointer;
    for (int k = 0; k < 4; k++) begin
      if (!give_found && lane_want[2'(give_pointer + k)]) begin
        give_found = 1'b1;
        give_lane  = 2'(give_pointer + k);
      end
    end
  end

  assign queue_pop = give_found && !queue_empty;

  always_comb begin
    lane_give = '0;
    if (queue_pop) begin
      lane_give[give_lane] = 1'b1;
    end
  end

  // Pick a table write
  always_comb begin
    write_pending = 1'b0;
    write_lane    = '0;
    for (int k = 3; k >= 0; k--) begin
      if (write_valid[k]) begin
        write_pending = 1'b1;
        write_lane    = 2'(k);
      end
    end
  end

  // Reserve queue room
  assign request_free = !tab_req || tab_gnt;
  assign read_room    = ({1'b0, queue_count} + reads_in_flight + (tab_req && !tab_we ? 3'd1 : 3'd0)) < 3'(QUEUE_DEPTH);
  assign read_granted = tab_req && !tab_we && tab_gnt;

  always_comb begin
    write_accept = '0;
    if (request_free && write_pending) begin
      write_accept[write_lane] = 1'b1;
    end
  end

  // Detect round end
  assign finishing = round_running && !round_start && read_index[7] && return_index[7] && queue_empty &&
                     (&lane_idle) && write_valid == '0 && (!tab_req || (tab_we && tab_gnt));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tab_req         <= 1'b0;
      tab_we          <= 1'b0;
      tab_addr        <= '0;
      tab_wdata       <= '0;
      read_index      <= 8'd128;
      return_index    <= 8'd128;
      reads_in_flight <= '0;
      give_pointer    <= '0;
      round_done      <= 1'b0;
    end else begin
      round_done <= finishing && !round_done;

      if (queue_pop) begin
        give_pointer <= give_lane + 1'b1;
      end

      if (round_start) begin
        read_index   <= '0;
        return_index <= '0;
      end

      // Issue next table access
      if (request_free) begin
        if (write_pending) begin
          tab_req   <= 1'b1;
          tab_we    <= 1'b1;
          tab_addr  <= {round_slot, write_id[write_lane]};
          tab_wdata <= write_data[write_lane];
        end else if (round_running && !read_index[7] && read_room) begin
          tab_req    <= 1'b1;
          tab_we     <= 1'b0;
          tab_addr   <= {round_slot, read_index[6:0]};
          read_index <= read_index + 1'b1;
        end else begin
          tab_req <= 1'b0;
          tab_we  <= 1'b0;
        end
      end

      // Count reads in flight
      reads_in_flight <= reads_in_flight + (read_granted ? 1'b1 : 1'b0) - (tab_rvalid ? 1'b1 : 1'b0);
      if (tab_rvalid) begin
        return_index <= return_index + 1'b1;
      end
    end
  end

endmodule
