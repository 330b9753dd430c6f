# ftrk_lane implementation settings

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = ftrk_lane
export DESIGN_NICKNAME = ftrk_lane

# Kit SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_SRAMS = RM_IHPSG13_2P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Timing views: synthesis maps at the slow corner, repair sees slow and fast
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Keep the scan clock gate usable, which the platform's list would bar
# The slowest delay cell is barred too, because its output slew broke the SRAM address pins'
# 0.6 ns limit at the slow corner where hold repair put it in front of them
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd3_1

# Synthesis
include flow/lane/rtl.mk
export VERILOG_FILES = $(LANE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = flow/lane/ftrk_lane.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8500
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# Skip the stock metrics reports, which cost half a minute a stage
export SKIP_REPORT_METRICS = 1

# Floorplan
# Outline for 52% utilization of the rows outside the SRAMs and their halos on
# the final layout. The first routed lane (lane-signoff-7) placed 543,800 um2 of
# cells in 984,800 um2 of rows, 55.2%, so 52% needs 1,045,800 um2 of rows. The
# three SRAMs, their halos and the rows cut short beside them take 285,900 um2
# of the core in either outline, so the core must be about 1,331,700 um2. At the
# die's aspect of 1.0 and the old margins (4.80 um a side in x, one row a side in
# y) that is 1154.40 um (2,405 sites) by 1152.90 um (305 rows), which leaves
# 1,045,000 um2 of rows (52.0% for the same cells), in a die of
# 1164.00 by 1160.46 um (1,350,775 um2), the outline stated at RTL freeze.
export DIE_AREA = 0 0 1164.00 1160.46
export CORE_AREA = 4.80 3.78 1159.20 1156.68
export LANE_SRAM_HALO = 10.0
export LANE_PIN_CORNER_OFFSET = 20.0
export MAKE_TRACKS = flow/common/make_tracks.tcl
export FASTROUTE_TCL = flow/common/fastroute.tcl
# Metal3 keeps 70% of its tracks for global routing, not 50%: at 50% the pin edge overflowed
# by up to 3 tracks a cell over 40 cells, where the port buffers fan out to 300 pins on Metal3
export METAL3_ADJUSTMENT = 0.3
export PRE_GLOBAL_ROUTE_TCL = flow/lane/pre_global_route.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_replace.tcl
export IO_CONSTRAINTS = flow/lane/pins.tcl
export MACRO_PLACEMENT_TCL = flow/lane/macros.tcl
export TAPCELL_TCL = flow/lane/rows.tcl
export PDN_TCL = flow/lane/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export SCAN_CHAINS = clk {0 1 2 3} cfg_clk {4}
export PLACE_DENSITY = 0.60
# Hold margin over the 0.03 ns that sign-off's extracted fast corner took from the flow's last
# figure, and a capacitance margin, since the SRAMs' 64 fF output limit was passed once routed
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.0
export CAP_MARGIN = 30

# Keep the port buffers, which setup repair would otherwise remove from the scan outputs
export SKIP_BUFFER_REMOVAL = 1

# Clock tree. IHP's fanout limit of 8 binds the tree too, so leaves hold at most
# 8 sinks and the tree is buffered every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/common/pre_cts.tcl
export POST_CTS_TCL = flow/lane/post_cts.tcl
export FLOW_SDC = flow/lane/ftrk_lane.sdc

# Routing and fill, without decap cells in the fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
