# Physical flow: synthesis, floorplan and placement of ftrk_lane and ftrk

.PHONY: synth-lane place-lane abstract-lane final-lane early-lane synth-top place-top final-top early-top ci-flow floorplan-check pictures pictures-final FORCE

# Runs repeat exactly with a fixed number of threads and corners
# The flow's own make runs its steps in order (-j1), also under make -j
FLOW_THREADS = 8
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_THREADS)
ORFS_RESULTS = results/ihp-sg13g2

LANE_WORK = build/lane
LANE = $(LANE_WORK)/$(ORFS_RESULTS)/ftrk_lane/base
LANE_FLOW = $(ORFS) DESIGN_CONFIG=flow/lane/config.mk WORK_HOME=$(LANE_WORK)
LANE_ECO = $(LANE_WORK)/$(ORFS_RESULTS)/ftrk_lane/eco

TOP_WORK = build/top
TOP = $(TOP_WORK)/$(ORFS_RESULTS)/ftrk/base
TOP_FLOW = $(ORFS) DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP_WORK)
TOP_EARLY_FLOW = $(TOP_FLOW) LANE_VIEWS=$(LANE_WORK)/early

OPENROAD = openroad -no_init -threads $(FLOW_THREADS) -exit

# Fail a logged step when the tool fails, not only when tee does
FLOW_TARGETS = synth-lane place-lane abstract-lane final-lane early-lane synth-top place-top final-top early-top ci-flow floorplan-check pictures pictures-final
$(FLOW_TARGETS): SHELL := /bin/bash
$(FLOW_TARGETS): .SHELLFLAGS := -o pipefail -ec

# Stage inputs by content: a stamp is rewritten only when a checksum changes, so a touched but unchanged file redoes nothing
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@F) changed"; fi
endef

# A stage's final database, DEF and netlist without the flow's final report
# (flow/common/final_db.tcl), which writes the same 6_final.odb, DEF and netlist: on the lane's
# ECO output of make-signoff-4 all three had the same MD5 sums as the report's, in 4 seconds
# against 2.5 minutes. After fill, the flow's finish steps are these and the report.
FINAL_DB = run RUN_SCRIPT=flow/common/final_db.tcl RUN_LOG_NAME_STEM=6_report
FINISH = do-6_1_fill do-6_1_fill.sdc do-6_final.sdc $(FINAL_DB)

COMMON_FLOW = flow/common/make_tracks.tcl flow/common/fastroute.tcl flow/common/scan_replace.tcl flow/common/scan_stitch.tcl flow/common/macro_place.tcl
include flow/lane/rtl.mk
TOP_RTL = $(sort $(wildcard rtl/*.sv))

$(LANE_WORK)/synth.inputs: $(LANE_RTL) flow/lane/rtl.mk flow/lane/config.mk flow/lane/ftrk_lane.sdc FORCE
	$(stamp)

$(LANE_WORK)/floorplan.inputs: $(COMMON_FLOW) flow/lane/pins.tcl flow/lane/macros.tcl flow/lane/rows.tcl flow/lane/pdn.tcl FORCE
	$(stamp)

$(LANE_WORK)/place.inputs: flow/lane/config.mk FORCE
	$(stamp)

# Lane synthesis
$(LANE)/1_synth.odb: $(LANE_WORK)/synth.inputs
	@echo "flow: synthesis of ftrk_lane"
	$(LANE_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	LEVEL=lane STAGE_ODB=$(LANE)/1_synth.odb $(OPENROAD) flow/common/report_synth.tcl 2>&1 | tee $(LANE_WORK)/synth_cells.rpt

synth-lane: $(LANE)/1_synth.odb

# Lane floorplan, scan flops, pins, SRAMs and power grid
$(LANE)/2_floorplan.odb: $(LANE)/1_synth.odb $(LANE_WORK)/floorplan.inputs
	@echo "flow: floorplan of ftrk_lane"
	$(LANE_FLOW) do-floorplan

# Lane placement and its timing at the slow corner
$(LANE)/3_place.odb: $(LANE)/2_floorplan.odb $(LANE_WORK)/place.inputs
	@echo "flow: placement of ftrk_lane"
	$(LANE_FLOW) do-place

$(LANE_WORK)/place_timing.rpt: $(LANE)/3_place.odb flow/common/report_place.tcl
	for mode in func shift; do \
	  LEVEL=lane SIGNOFF_MODE=$$mode STAGE_ODB=$(LANE)/3_place.odb $(OPENROAD) flow/common/report_place.tcl 2>&1 | tee $@.$$mode; \
	done
	cat $@.func $@.shift > $@

place-lane: $(LANE_WORK)/place_timing.rpt

# Lane views for the top, one corner to a session. The early views come from the placed
# lane and carry the top through placement; the final views come from the routed lane with
# its extracted parasitics and serve the top's clock tree, routing and sign-off.
LANE_EARLY = $(LANE_WORK)/early
LANE_EARLY_VIEWS = $(LANE_EARLY)/ftrk_lane.lef $(foreach c,slow typ fast,$(LANE_EARLY)/ftrk_lane_$(c).lib)
LANE_VIEWS = $(LANE_WORK)/ftrk_lane.lef $(foreach c,slow typ fast,$(LANE_WORK)/ftrk_lane_$(c).lib)

$(LANE_EARLY_VIEWS) &: $(LANE)/3_place.odb flow/lane/abstract.tcl flow/lane/ftrk_lane.sdc
	for corner in slow typ fast; do \
	  CORNER=$$corner STAGE_ODB=$(LANE)/3_place.odb VIEW_DIR=$(LANE_EARLY) $(OPENROAD) flow/lane/abstract.tcl || exit 1; \
	done

# The final views read the routed lane's parasitics at their own corner, as the sign-off
# command extracts them into a folder of their own, since the flow's final report writes
# the typical corner's alone and a slow view on them read setup constraints up to 0.14 ns short
LANE_VIEW_PARASITICS = build/signoff/views-ftrk_lane/parasitics
LANE_VIEW_SPEF = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

$(LANE_VIEW_PARASITICS)/slow_1p08V_125C.spef: $(LANE_ECO)/6_final.odb $(LANE_ECO)/6_final.gds
	signoff run signoff/ftrk_lane.toml --only parasitics --out $(LANE_VIEW_PARASITICS:/parasitics=) -j 4
	test -f $@

$(LANE_VIEWS) &: $(LANE_ECO)/6_final.odb $(LANE_VIEW_PARASITICS)/slow_1p08V_125C.spef flow/lane/abstract.tcl flow/lane/ftrk_lane.sdc
	for entry in $(LANE_VIEW_SPEF); do \
	  corner=$${entry%%:*}; spef=$(LANE_VIEW_PARASITICS)/$${entry#*:}.spef; \
	  test -f $$spef || { echo "flow: no parasitics $$spef for the lane's $$corner view"; exit 1; }; \
	  CORNER=$$corner STAGE_ODB=$(LANE_ECO)/6_final.odb SPEF_FILE=$$spef VIEW_DIR=$(LANE_WORK) $(OPENROAD) flow/lane/abstract.tcl || exit 1; \
	done

abstract-lane: $(LANE_VIEWS)

# Lane clock tree, routing, fill and GDS
$(LANE_WORK)/route.inputs: flow/lane/config.mk flow/lane/pre_global_route.tcl flow/common/pre_cts.tcl flow/lane/post_cts.tcl flow/common/gate_balance.tcl flow/common/post_cts.tcl flow/common/pin_diodes.tcl flow/common/fastroute.tcl FORCE
	$(stamp)

$(LANE)/4_cts.odb: $(LANE)/3_place.odb $(LANE_WORK)/route.inputs
	@echo "flow: clock tree of ftrk_lane"
	$(LANE_FLOW) do-cts

$(LANE)/5_1_grt.odb: $(LANE)/4_cts.odb
	@echo "flow: global routing of ftrk_lane"
	$(LANE_FLOW) do-5_1_grt

$(LANE)/5_route.odb: $(LANE)/5_1_grt.odb
	@echo "flow: detailed routing of ftrk_lane"
	$(LANE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(LANE)/6_final.odb: $(LANE)/5_route.odb
	@echo "flow: fill and final database of ftrk_lane"
	$(LANE_FLOW) $(FINISH)

# Timing and electrical ECO on the routed lane (flow/common/eco.tcl), as the flow variant eco,
# from which the views for the top, the GDS and sign-off come
include flow/lane/eco.mk
LANE_ECO_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(LANE_ECO_THREADS) DESIGN_CONFIG=flow/lane/config.mk WORK_HOME=$(LANE_WORK) FLOW_VARIANT=eco

$(LANE_WORK)/eco.inputs: flow/common/eco.tcl flow/common/eco_steps.tcl flow/lane/eco.mk flow/lane/config.mk FORCE
	$(stamp)

$(LANE_ECO)/6_1_fill.odb: $(LANE)/6_final.odb $(LANE_WORK)/eco.inputs
	@echo "flow: ECO of ftrk_lane"
	@mkdir -p $(@D)
	rm -f $@
	cp $(LANE)/6_final.odb $(LANE_ECO)/5_eco_in.odb
	cp $(LANE)/6_final.sdc $(LANE_ECO)/5_eco_in.sdc
	$(LANE_ECO_ENV) $(LANE_ECO_FLOW) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $@

$(LANE_ECO)/6_final.odb: $(LANE_ECO)/6_1_fill.odb
	@echo "flow: final database of ftrk_lane after the ECO"
	cp $(LANE_ECO)/6_1_fill.sdc $(LANE_ECO)/6_final.sdc
	$(LANE_ECO_FLOW) $(FINAL_DB)

$(LANE_ECO)/6_final.gds: $(LANE_ECO)/6_final.odb
	$(LANE_ECO_FLOW) do-gds

final-lane: $(LANE_ECO)/6_final.gds $(LANE_VIEWS)

early-lane: $(LANE)/3_place.odb
	signoff run signoff/ftrk_lane.toml --early $(LANE)/3_place.odb

# Lane through global placement, held to its constraints, macros and supplies
ci-flow: $(LANE)/2_floorplan.odb
	@echo "flow: global placement of ftrk_lane"
	$(LANE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	for mode in flow func shift; do \
	  LEVEL=lane SIGNOFF_MODE=$$mode STAGE_ODB=$(LANE)/3_3_place_gp.odb $(OPENROAD) scripts/check_flow.tcl; \
	done
	LEVEL=lane STAGE_ODB=$(LANE)/3_3_place_gp.odb $(OPENROAD) scripts/check_floorplan.tcl

$(TOP_WORK)/synth.inputs: $(TOP_RTL) flow/top/config.mk flow/top/ftrk.sdc FORCE
	$(stamp)

$(TOP_WORK)/floorplan.inputs: $(COMMON_FLOW) flow/top/pins.tcl flow/top/macros.tcl flow/top/rows.tcl flow/top/pdn.tcl FORCE
	$(stamp)

$(TOP_WORK)/place.inputs: flow/top/config.mk flow/common/repair_place.tcl FORCE
	$(stamp)

# Top synthesis, the lanes as black boxes
$(TOP)/1_synth.odb: $(TOP_WORK)/synth.inputs $(LANE_EARLY_VIEWS)
	@echo "flow: synthesis of ftrk"
	$(TOP_EARLY_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	LEVEL=top STAGE_ODB=$(TOP)/1_synth.odb $(OPENROAD) flow/common/report_synth.tcl 2>&1 | tee $(TOP_WORK)/synth_cells.rpt

synth-top: $(TOP)/1_synth.odb

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.odb $(TOP_WORK)/floorplan.inputs $(LANE_EARLY_VIEWS)
	@echo "flow: floorplan of ftrk"
	$(TOP_EARLY_FLOW) do-floorplan

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(TOP_WORK)/place.inputs
	@echo "flow: placement of ftrk"
	$(TOP_EARLY_FLOW) do-place

$(TOP_WORK)/place_timing.rpt: $(TOP)/3_place.odb flow/common/report_place.tcl
	for mode in func shift; do \
	  LEVEL=top LANE_VIEWS=$(LANE_EARLY) SIGNOFF_MODE=$$mode STAGE_ODB=$(TOP)/3_place.odb $(OPENROAD) flow/common/report_place.tcl 2>&1 | tee $@.$$mode; \
	done
	cat $@.func $@.shift > $@

place-top: $(TOP_WORK)/place_timing.rpt

# Top clock tree with the H-tree, routing, fill and GDS, on the routed lane's views
$(TOP_WORK)/route.inputs: flow/top/config.mk flow/common/pre_cts.tcl flow/top/pre_cts.tcl flow/common/gate_balance.tcl flow/top/htree.tcl flow/top/post_cts.tcl flow/common/post_cts.tcl flow/common/pin_diodes.tcl flow/top/pre_global_route.tcl flow/top/htree_route.tcl flow/common/fastroute.tcl FORCE
	$(stamp)

$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(TOP_WORK)/route.inputs $(LANE_VIEWS)
	@echo "flow: clock tree of ftrk"
	$(TOP_FLOW) do-cts

$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb
	@echo "flow: global routing of ftrk"
	$(TOP_FLOW) do-5_1_grt

$(TOP)/5_route.odb: $(TOP)/5_1_grt.odb
	@echo "flow: detailed routing of ftrk"
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP)/6_final.odb: $(TOP)/5_route.odb
	@echo "flow: fill and final database of ftrk"
	$(TOP_FLOW) $(FINISH)

# Timing and electrical ECO on the routed top (flow/common/eco.tcl), one round as the flow
# variant eco, with sign-off's extraction of the routed wires. Its final database and netlist
# (flow/common/final_db.tcl) go to the top's last stage.
include flow/top/eco.mk
include flow/top/fix.mk
TOP_ECO = $(TOP_WORK)/$(ORFS_RESULTS)/ftrk/eco
TOP_ECO_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(TOP_ECO_THREADS) DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=eco LANE_GDS=$(LANE_ECO)/6_final.gds

$(TOP_WORK)/eco.inputs: flow/common/eco.tcl flow/common/eco_steps.tcl flow/common/extract.tcl flow/top/htree_mend.tcl flow/top/htree_route.tcl flow/top/eco_regions.tcl flow/top/eco.mk flow/top/config.mk FORCE
	$(stamp)

$(TOP_ECO)/6_1_fill.odb: $(TOP)/6_final.odb $(TOP_WORK)/eco.inputs $(LANE_VIEWS)
	@echo "flow: ECO of ftrk"
	@mkdir -p $(@D)
	rm -f $@
	cp $(TOP)/6_final.odb $(TOP_ECO)/5_eco_in.odb
	cp $(TOP)/6_final.sdc $(TOP_ECO)/5_eco_in.sdc
	$(TOP_ECO_ENV) $(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $@

$(TOP_ECO)/6_final.odb: $(TOP_ECO)/6_1_fill.odb
	@echo "flow: final database of ftrk after the ECO"
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc
	$(TOP_ECO_FLOW) $(FINAL_DB)

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_final.odb $(LANE_ECO)/6_final.gds
	$(TOP_ECO_FLOW) do-gds

# Last timing and electrical fixes on the round's routed top (flow/top/eco_fix.tcl), as the flow
# variant fix, whose database, netlist and GDS sign-off, the own checks and the hand-off read.
# Only the nets that it changes are routed again.
TOP_FIX = $(TOP_WORK)/$(ORFS_RESULTS)/ftrk/fix
TOP_FIX_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(TOP_FIX_THREADS) DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=fix LANE_GDS=$(LANE_ECO)/6_final.gds

$(TOP_WORK)/fix.inputs: flow/top/eco_fix.tcl flow/common/eco_steps.tcl flow/common/extract.tcl flow/top/htree_mend.tcl flow/top/htree_route.tcl flow/top/fix.mk flow/top/config.mk FORCE
	$(stamp)

$(TOP_FIX)/6_1_fill.odb: $(TOP_ECO)/6_final.odb $(TOP_WORK)/fix.inputs $(LANE_VIEWS)
	@echo "flow: last fixes of ftrk"
	@mkdir -p $(@D)
	rm -f $@
	cp $(TOP_ECO)/6_final.odb $(TOP_FIX)/5_fix_in.odb
	cp $(TOP_ECO)/6_final.sdc $(TOP_FIX)/5_fix_in.sdc
	$(TOP_FIX_ENV) $(TOP_FIX_FLOW) run RUN_SCRIPT=flow/top/eco_fix.tcl RUN_LOG_NAME_STEM=6_0_fix
	test -f $@

$(TOP_FIX)/6_final.odb: $(TOP_FIX)/6_1_fill.odb
	@echo "flow: final database of ftrk after the last fixes"
	cp $(TOP_FIX)/6_1_fill.sdc $(TOP_FIX)/6_final.sdc
	$(TOP_FIX_FLOW) $(FINAL_DB)

$(TOP_FIX)/6_final.gds: $(TOP_FIX)/6_final.odb $(LANE_ECO)/6_final.gds
	$(TOP_FIX_FLOW) do-gds

# The top's final layout, which sign-off (variant in signoff/ftrk.toml), the own checks and the hand-off read
TOP_LAST = $(TOP_FIX)

final-top: $(TOP_LAST)/6_final.gds

early-top: $(TOP)/1_synth.odb
	signoff run signoff/ftrk.toml --early $(TOP)/1_2_yosys.v -D lane_views=$(LANE_EARLY)

# Placed design against the floorplan and scan targets
floorplan-check: $(LANE)/3_place.odb $(TOP)/3_place.odb
	LEVEL=lane STAGE_ODB=$(LANE)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=top STAGE_ODB=$(TOP)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Pictures of the placed levels, cells and macros as drawn from their LEF views
PICTURES = build/pictures
PICTURE_WIDTH = 700
KIT_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
comma = ,
empty =
space = $(empty) $(empty)
LANE_PICTURE_LEFS = $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
TOP_PICTURE_LEFS = $(LANE_PICTURE_LEFS) $(foreach m,2P_512x32 1P_256x64 1P_64x64,$(SRAM_LEF)/RM_IHPSG13_$(m)_c2_bm_bist.lef) $(LANE_EARLY)/ftrk_lane.lef

$(PICTURES)/ftrk_lane_place.png: $(LANE)/3_place.odb scripts/layout_picture.py
	@mkdir -p $(@D)
	STAGE_ODB=$< DEF_FILE=$(LANE_WORK)/ftrk_lane_place.def $(OPENROAD) flow/common/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=$(LANE_WORK)/ftrk_lane_place.def -rd lefs=$(subst $(space),$(comma),$(LANE_PICTURE_LEFS)) -rd png=$@ -rd width=$(PICTURE_WIDTH)

$(PICTURES)/ftrk_place.png: $(TOP)/3_place.odb scripts/layout_picture.py $(LANE_EARLY_VIEWS)
	@mkdir -p $(@D)
	STAGE_ODB=$< DEF_FILE=$(TOP_WORK)/ftrk_place.def $(OPENROAD) flow/common/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=$(TOP_WORK)/ftrk_place.def -rd lefs=$(subst $(space),$(comma),$(TOP_PICTURE_LEFS)) -rd png=$@ -rd width=$(PICTURE_WIDTH)

pictures: $(PICTURES)/ftrk_lane_place.png $(PICTURES)/ftrk_place.png

# Pictures of the routed levels, from the flow's final DEF as it stands, without rebuilding it
$(PICTURES)/ftrk_lane_final.png: $(LANE_ECO)/6_final.def scripts/layout_picture.py
	@mkdir -p $(@D)
	klayout -zz -r scripts/layout_picture.py -rd def=$(LANE_ECO)/6_final.def -rd lefs=$(subst $(space),$(comma),$(LANE_PICTURE_LEFS)) -rd png=$@ -rd width=$(PICTURE_WIDTH)

$(PICTURES)/ftrk_final.png: $(TOP_LAST)/6_final.def scripts/layout_picture.py
	@mkdir -p $(@D)
	klayout -zz -r scripts/layout_picture.py -rd def=$(TOP_LAST)/6_final.def -rd lefs=$(subst $(space),$(comma),$(subst $(LANE_EARLY),$(LANE_WORK),$(TOP_PICTURE_LEFS))) -rd png=$@ -rd width=$(PICTURE_WIDTH)

pictures-final: $(PICTURES)/ftrk_lane_final.png $(PICTURES)/ftrk_final.png
