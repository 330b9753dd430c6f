# ftrk implementation settings

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = ftrk
export DESIGN_NICKNAME = ftrk

# Kit SRAMs and the placed lane
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAMS = RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
LANE_VIEWS ?= build/lane
export ADDITIONAL_LEFS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(m).lef) $(LANE_VIEWS)/ftrk_lane.lef
LANE_GDS ?= build/lane/results/ihp-sg13g2/ftrk_lane/base/6_final.gds
export ADDITIONAL_GDS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(m).gds) $(LANE_GDS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(LANE_VIEWS)/ftrk_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) $(LANE_VIEWS)/ftrk_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) $(LANE_VIEWS)/ftrk_lane_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Timing views: synthesis maps at the slow corner, repair sees slow and fast
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Keep the scan clock gate usable, which the platform's list would bar
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Synthesis, the lane as a black box
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = ftrk_lane
export SDC_FILE = flow/top/ftrk.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8500
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# Skip the stock metrics reports, which cost half a minute a stage
export SKIP_REPORT_METRICS = 1

# Outline: lanes in the quadrants around a cross
# The top's own cells must fill 52% of the cross's rows on the final layout.
# Synthesis gives 1,080,000 um2 of logic and flops without buffers and ties
# (build/top/synth_cells.rpt). Scan flops, a tie cell for most flops and
# placement repair add 34% (measured on the placement of an earlier netlist),
# 1,447,000 um2, and the clock tree, hold delay cells and timing repair about 8%
# more, so 1,563,000 um2 needs 3,006,000 um2 of rows. The SRAMs, their halos and
# the rows cut short beside them take 833,000 um2 of the cross (measured on the
# floorplan of the earlier netlist), so the cross must be 3,839,000 um2. With
# lanes of 1164.00 by 1160.46 um and a 30.24 um south corridor, a vertical arm V
# wide and a horizontal arm H tall give a die of (2328.00 + V) by
# (2351.16 + H) um and a cross of 2328.00 (30.24 + H) + V (2351.16 + H) um2.
# The arms of the first layout (V = 534.24 um, H = 903.42 um) give 3,913,000
# um2 around the larger lanes, 2% over what the cells need, and keep the
# die's aspect at the plan's 1.14. V is rounded to 534.72 um (1,114 sites) and
# H stays 903.42 um (239 rows), a die of 2862.72 by 3254.58 um (9,317,000 um2),
# the outline stated at RTL freeze. For a new netlist, scale the cell area,
# solve the same two equations, set the two arms here and redo the power
# sources in signoff/ftrk.toml with scripts/power_sources.py.
export TOP_ARM_WIDTH = 534.72
export TOP_ARM_HEIGHT = 903.42
export TOP_CORRIDOR = 30.24
LANE_WIDTH = 1164.00
LANE_HEIGHT = 1160.46
DIE_WIDTH := $(shell awk 'BEGIN { printf "%.2f", 2 * $(LANE_WIDTH) + $(TOP_ARM_WIDTH) }')
DIE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", $(TOP_CORRIDOR) + 2 * $(LANE_HEIGHT) + $(TOP_ARM_HEIGHT) }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(DIE_AREA)
export TOP_SRAM_HALO = 10.0
export MAKE_TRACKS = flow/common/make_tracks.tcl
export FASTROUTE_TCL = flow/common/fastroute.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_replace.tcl
export IO_CONSTRAINTS = flow/top/pins.tcl
export MACRO_PLACEMENT_TCL = flow/top/macros.tcl
export TAPCELL_TCL = flow/top/rows.tcl
export PDN_TCL = flow/top/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement. The top's own chain 20 runs on into lane 0, whose chain 4 carries it through the ring order.
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export POST_RESIZE_TCL = flow/common/repair_place.tcl
export SCAN_CHAINS = clk {16 17 18 19} cfg_clk {20}
export SCAN_CHAIN_ENDS = 20 u_lane0/scan_in[4]
# Keep the placement density within a point of the 46.9% utilization that the placer
# counts. It fills the difference with filler cells, which gather where no net pulls,
# at the die edge and behind SRAMs, so a higher target leaves empty squares there:
# 165 um at 0.55, 50 um at 0.49 and 45 um at 0.475, against the 40 um allowed between
# lanes, and 30 um at 0.47. Below the utilization the placer stops with an error.
export PLACE_DENSITY = 0.47
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# Clock tree. The tree builder serves the top's registers and SRAMs from the clk
# port with the lane pins taken off (flow/top/pre_cts.tcl); flow/top/htree.tcl then
# builds the trunk and the H-tree to the lane taps and balances the two sides.
# IHP's fanout limit of 8 binds the tree too, so leaves hold at most 8 sinks.
# The top's registers spread over the whole cross, and a buffer every 100 um gave
# 23 levels and 4.35 ns of mean insertion, against 3.80 ns with one every 250 um.
export PRE_CTS_TCL = flow/top/pre_cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 250
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/top/post_cts.tcl
export FLOW_SDC = flow/top/ftrk.sdc
export LANE_SLOW_LIB = $(LANE_VIEWS)/ftrk_lane_slow.lib

# H-tree buffers: a buffer every 600 um at most keeps the clock slew low on Metal5
# and TopMetal1. Each region's mean arrival is brought within 80 ps of the lanes' at the
# slow corner, which leaves 20 ps of the 0.10 ns that the specification allows for the
# routed wires, since a delay buffer moves a region by about 0.1 ns.
export HTREE_BUFFER = sg13g2_buf_16
export HTREE_SPACING = 600
export HTREE_TOLERANCE = 0.08

# Routing, and fill without decap cells. The router takes its clock nets from the timer, so a
# clock layer range of Metal5 to TopMetal1 held all 3,900 nets of the tree there, not only the
# H-tree's, and global routing overflowed. The clock range stays wide, and
# flow/top/pre_global_route.tcl routes the H-tree's own nets again on Metal5 and TopMetal1 alone.
# The ECO stages route those of them again whose wires their detailed route changed
# (ECO_HTREE_TCL in flow/top/eco.mk and flow/top/fix.mk).
export MIN_CLOCK_ROUTING_LAYER = Metal2
export PRE_GLOBAL_ROUTE_TCL = flow/top/pre_global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
