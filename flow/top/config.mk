# ftrk implementation settings

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = ftrk
export DESIGN_NICKNAME = ftrk

# Kit SRAMs and the placed lane
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAMS = RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
LANE_VIEWS = build/lane
export ADDITIONAL_LEFS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(m).lef) $(LANE_VIEWS)/ftrk_lane.lef
export ADDITIONAL_GDS = $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(m).gds)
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

# Outline: lanes in the quadrants around a cross. The vertical arm is 260.16 um
# (542 sites) wide, the horizontal arm 540.54 um (143 rows) tall, and the south
# clock corridor 30.24 um (8 rows). With lanes of 1137.60 by 1134.00 um the die
# is 2 x 1137.60 + 260.16 = 2535.36 um wide and 30.24 + 2 x 1134.00 + 540.54 =
# 2838.78 um tall (aspect 1.12).
export DIE_AREA = 0 0 2535.36 2838.78
export CORE_AREA = 0 0 2535.36 2838.78
export TOP_ARM_WIDTH = 260.16
export TOP_ARM_HEIGHT = 540.54
export TOP_CORRIDOR = 30.24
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
export SCAN_CHAINS = clk {16 17 18 19} cfg_clk {20}
export SCAN_CHAIN_ENDS = 20 u_lane0/scan_in[4]
export PLACE_DENSITY = 0.55
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
