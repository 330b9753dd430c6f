# Lane sources
LANE_RTL = rtl/ftrk_pkg.sv $(sort $(wildcard rtl/ftrk_lane*.sv)) rtl/ftrk_ring.sv rtl/ftrk_sram_2p512x16.sv rtl/ftrk_clkgate.sv rtl/ftrk_sync.sv rtl/ftrk_rst_sync.sv
