// Configuration ring segment
module ftrk_ring #(
  parameter int                     CFG_BYTES    = 4,
  parameter int                     STATUS_BYTES = 4,
  parameter logic [CFG_BYTES*8-1:0] CFG_RESET    = '0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cfg_clk,
  input  logic                      cfg_rst_n,
  input  logic                      scan_en,
  input  logic [7:0]                ring_din,
  input  logic                      ring_shift,
  input  logic                      ring_update,
  input  logic                      ring_capture,
  output logic [7:0]                ring_mid_out,
  input  logic [7:0]                ring_mid_in,
  output logic [7:0]                ring_dout,
  output logic [CFG_BYTES*8-1:0]    cfg,
  input  logic [STATUS_BYTES*8-1:0] status
);

  logic [CFG_BYTES-1:0][7:0]    config_stage;
  logic [STATUS_BYTES-1:0][7:0] status_stage;
  logic [CFG_BYTES*8-1:0]       shadow;
  logic [STATUS_BYTES*8-1:0]    status_copy;
  logic [STATUS_BYTES*8-1:0]    status_hold;

  logic core_ready;
  logic link_ready;
  logic shadow_reset_n;
  logic update_start;
  logic update_request;
  logic update_request_sync;
  logic update_seen;
  logic update_apply;
  logic update_ack;
  logic update_ack_sync;
  logic status_sample;
  logic status_request;
  logic status_request_sync;
  logic status_seen;
  logic status_ack_sync;
  logic status_load;
  logic stage_enable;
  logic shadow_load;
  logic stage_clk;
  logic shadow_clk;
  logic copy_clk;
  logic config_clk;
  logic hold_clk;

  // Reset state of the other domain
  ftrk_sync u_core_ready_sync (
    .clk   (cfg_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_ready)
  );

  // The clk side stops taking transfers as soon as either reset is asserted.
  ftrk_sync u_link_ready_sync (
    .clk   (clk),
    .rst_n (rst_n & cfg_rst_n),
    .d     (1'b1),
    .q     (link_ready)
  );

  // Clear the shadows from the third cfg_clk edge of a ring reset, never at its assertion, so
  // that a transfer that clk has already decided to take still samples a stable word.
  ftrk_sync u_shadow_reset_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (cfg_rst_n),
    .q     (shadow_reset_n)
  );

  // Ring stages
  assign stage_enable = ring_shift | ring_capture;

  ftrk_clkgate u_stage_gate (
    .clk     (cfg_clk),
    .enable  (stage_enable),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      config_stage <= CFG_RESET;
      status_stage <= '0;
    end else if (ring_shift) begin
      config_stage <= {config_stage[CFG_BYTES-2:0], ring_din};
      status_stage <= {status_stage[STATUS_BYTES-2:0], ring_mid_in};
    end else begin
      config_stage <= shadow;
      status_stage <= status_copy;
    end
  end

  assign ring_mid_out = config_stage[CFG_BYTES-1];
  assign ring_dout    = status_stage[STATUS_BYTES-1];

  // Start a transfer
  // An update that arrives while the previous transfer is still open is ignored, so that the
  // shadows never change under a copy.
  assign update_start = ring_update & ~ring_shift & ~ring_capture & core_ready & (update_request == update_ack_sync);

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      update_request <= 1'b0;
    end else if (!core_ready) begin
      update_request <= 1'b0;
    end else if (update_start) begin
      update_request <= ~update_request;
    end
  end

  // Load the shadows
  assign shadow_load = update_start | ~(shadow_reset_n | cfg_rst_n);

  ftrk_clkgate u_shadow_gate (
    .clk     (cfg_clk),
    .enable  (shadow_load),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  // Shadows copy the reset stages while the ring is held in reset.
  always_ff @(posedge shadow_clk) begin
    shadow <= config_stage;
  end

  // Take the transfer in clk
  ftrk_sync u_update_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (update_request),
    .q     (update_request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_seen  <= 1'b0;
      update_apply <= 1'b0;
      update_ack   <= 1'b0;
    end else begin
      update_seen  <= update_request_sync;
      update_apply <= link_ready & (update_request_sync != update_seen);
      update_ack   <= update_seen;
    end
  end

  ftrk_clkgate u_config_gate (
    .clk     (clk),
    .enable  (update_apply),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg <= CFG_RESET;
    end else begin
      cfg <= shadow;
    end
  end

  // Return the acknowledge
  ftrk_sync u_update_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (update_ack),
    .q     (update_ack_sync)
  );

  // Hold status in clk
  ftrk_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_seen),
    .q     (status_ack_sync)
  );

  assign status_sample = link_ready & (status_ack_sync == status_request);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (status_sample) begin
      status_request <= ~status_request;
    end
  end

  ftrk_clkgate u_hold_gate (
    .clk     (clk),
    .enable  (status_sample),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  // Leave the hold word without reset, so that a core reset never changes it under a copy.
  always_ff @(posedge hold_clk) begin
    status_hold <= status;
  end

  // Copy status into cfg_clk
  ftrk_sync u_status_request_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (status_request),
    .q     (status_request_sync)
  );

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      status_seen <= 1'b0;
    end else begin
      status_seen <= status_request_sync;
    end
  end

  assign status_load = core_ready & (status_request_sync != status_seen);

  ftrk_clkgate u_copy_gate (
    .clk     (cfg_clk),
    .enable  (status_load),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  // Keep the copy through a ring reset, so that a capture straight after it returns live status.
  always_ff @(posedge copy_clk) begin
    status_copy <= status_hold;
  end

endmodule
