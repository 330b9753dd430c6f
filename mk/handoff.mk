# Hand-off views of both levels

.PHONY: handoff handoff-views handoff-check

HANDOFF = build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_RUN ?= handoff at commit $(shell git rev-parse --short HEAD 2>/dev/null)
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift

# Sessions run four at a time on one thread each
HANDOFF_JOBS = 4
HANDOFF_TIMEOUT = 3600
HANDOFF_OPENROAD = timeout $(HANDOFF_TIMEOUT) openroad -no_init -no_splash -threads 1 -exit

# Levels
HANDOFF_DESIGNS = ftrk_lane ftrk
HANDOFF_ODB_ftrk_lane = $(LANE_ECO)/6_final.odb
HANDOFF_ODB_ftrk = $(TOP_LAST)/6_final.odb
HANDOFF_SDC_ftrk_lane = flow/lane/ftrk_lane.sdc
HANDOFF_SDC_ftrk = flow/top/ftrk.sdc
HANDOFF_SRAMS_ftrk_lane = RM_IHPSG13_2P_512x16_c2_bm_bist
HANDOFF_SRAMS_ftrk = RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
HANDOFF_SUPPLY_ftrk_lane = TopMetal1
HANDOFF_SUPPLY_ftrk = TopMetal2
HANDOFF_MACROS_ftrk_lane = $(HANDOFF_SRAMS_ftrk_lane)
HANDOFF_MACROS_ftrk = ftrk_lane $(HANDOFF_SRAMS_ftrk)

LANE_HANDOFF = $(HANDOFF)/ftrk_lane
TOP_HANDOFF = $(HANDOFF)/ftrk
HANDOFF_VIEWS = $(foreach design,$(HANDOFF_DESIGNS),$(foreach view,.gds .lef .v _power.v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc),$(HANDOFF)/$(design)/$(design)$(view)))

# With HANDOFF_ONLY=1 the final layouts are taken as they stand, and make does not look behind them
HANDOFF_INPUTS = $(LANE_ECO)/6_final.odb $(LANE_ECO)/6_final.gds $(TOP_LAST)/6_final.odb $(TOP_LAST)/6_final.gds
HANDOFF_GIVEN = $(if $(filter 1,$(HANDOFF_ONLY)),$(addprefix -o ,$(HANDOFF_INPUTS)))

# Every view is built afresh. With HANDOFF_ONLY=1, views left from earlier layouts would count
# as newer than the inputs that -o marks as old, and were kept: handoff-4 first read an ECO
# round's SPEF beside the last fixes' netlist.
handoff:
	rm -rf $(HANDOFF)
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(HANDOFF_GIVEN) handoff-views
	@$(MAKE) --no-print-directory $(HANDOFF_GIVEN) handoff-check

handoff-views: $(HANDOFF_VIEWS)
	@echo "handoff: views in $(LANE_HANDOFF) and $(TOP_HANDOFF)"

# Run an openroad session with a log of its own, and print its progress lines
# $(1): log name, $(2): environment, $(3): script
define handoff_session
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: $(1)"
	@$(2) $(HANDOFF_OPENROAD) $(3) > $(HANDOFF_WORK)/$(1).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/$(1).log; echo "handoff: $(1) FAILED, see $(HANDOFF_WORK)/$(1).log"; exit 1; }
	@grep -h '^handoff' $(HANDOFF_WORK)/$(1).log
endef

# GDS: the flow's own, with the lanes' and the SRAMs' layouts merged in
$(LANE_HANDOFF)/ftrk_lane.gds: $(LANE_ECO)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/ftrk.gds: $(TOP_LAST)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Abstract, netlists and parasitics at each corner, from one session for each level
$(LANE_HANDOFF)/ftrk_lane.lef $(LANE_HANDOFF)/ftrk_lane.v $(LANE_HANDOFF)/ftrk_lane_power.v $(foreach corner,$(HANDOFF_CORNERS),$(LANE_HANDOFF)/ftrk_lane_$(corner).spef) &: \
  $(LANE_ECO)/6_final.odb scripts/handoff_layout.tcl
	$(call handoff_session,ftrk_lane_layout,DESIGN=ftrk_lane SUPPLY_LAYER=$(HANDOFF_SUPPLY_ftrk_lane) STAGE_ODB=$< HANDOFF_DIR=$(LANE_HANDOFF),scripts/handoff_layout.tcl)

$(TOP_HANDOFF)/ftrk.lef $(TOP_HANDOFF)/ftrk.v $(TOP_HANDOFF)/ftrk_power.v $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/ftrk_$(corner).spef) &: \
  $(TOP_LAST)/6_final.odb scripts/handoff_layout.tcl
	$(call handoff_session,ftrk_layout,DESIGN=ftrk SUPPLY_LAYER=$(HANDOFF_SUPPLY_ftrk) STAGE_ODB=$< HANDOFF_DIR=$(TOP_HANDOFF),scripts/handoff_layout.tcl)

# Timing views and mean clock arrivals, one session for each corner and task. The views are
# written without case analysis in the lane and with test_mode at 0 at the top (the SDC's view
# and flow branches), and the arrivals are measured in func, where the clock ports are driven.
HANDOFF_CORNER_ENV = SRAMS="$(HANDOFF_SRAMS_$(1))" STAGE_ODB=$(HANDOFF_ODB_$(1)) SDC_FILE=$(HANDOFF_SDC_$(1)) \
  SPEF_FILE=$(HANDOFF)/$(1)/$(1)_$(2).spef HANDOFF_DIR=$(HANDOFF)/$(1) DESIGN=$(1) CORNER=$(2) \
  $(if $(filter ftrk,$(1)),LANE_LIB=$(LANE_HANDOFF)/ftrk_lane_$(2).lib)

$(LANE_HANDOFF)/ftrk_lane_%.lib: $(LANE_ECO)/6_final.odb $(LANE_HANDOFF)/ftrk_lane_%.spef flow/lane/ftrk_lane.sdc scripts/handoff_corner.tcl
	$(call handoff_session,ftrk_lane_$*_view,$(call HANDOFF_CORNER_ENV,ftrk_lane,$*) SIGNOFF_MODE=view,scripts/handoff_corner.tcl)

$(TOP_HANDOFF)/ftrk_%.lib: $(TOP_LAST)/6_final.odb $(TOP_HANDOFF)/ftrk_%.spef $(LANE_HANDOFF)/ftrk_lane_%.lib flow/top/ftrk.sdc scripts/handoff_corner.tcl
	$(call handoff_session,ftrk_$*_view,$(call HANDOFF_CORNER_ENV,ftrk,$*) SIGNOFF_MODE=view,scripts/handoff_corner.tcl)

$(HANDOFF_WORK)/ftrk_lane/arrival_%.txt: $(LANE_ECO)/6_final.odb $(LANE_HANDOFF)/ftrk_lane_%.spef flow/lane/ftrk_lane.sdc scripts/handoff_corner.tcl
	$(call handoff_session,ftrk_lane_$*_arrival,$(call HANDOFF_CORNER_ENV,ftrk_lane,$*) SIGNOFF_MODE=func ARRIVAL_FILE=$@,scripts/handoff_corner.tcl)

$(HANDOFF_WORK)/ftrk/arrival_%.txt: $(TOP_LAST)/6_final.odb $(TOP_HANDOFF)/ftrk_%.spef $(LANE_HANDOFF)/ftrk_lane_%.lib flow/top/ftrk.sdc scripts/handoff_corner.tcl
	$(call handoff_session,ftrk_$*_arrival,$(call HANDOFF_CORNER_ENV,ftrk,$*) SIGNOFF_MODE=func ARRIVAL_FILE=$@,scripts/handoff_corner.tcl)

# SDC of each mode, with the mean arrivals written in as numbers
# $(1): design, $(2): mode
define handoff_sdc
	@mkdir -p $(@D)
	python3 scripts/handoff_sdc.py --sdc $(HANDOFF_SDC_$(1)) --mode $(2) \
	  --arrivals $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/arrival_$(corner).txt) \
	  --layout "$(HANDOFF_ODB_$(1)) of $$(date -u -r $(HANDOFF_ODB_$(1)) '+%Y-%m-%d %H:%M UTC')" --run "$(HANDOFF_RUN)" --out $@
endef

$(LANE_HANDOFF)/ftrk_lane_%.sdc: flow/lane/ftrk_lane.sdc scripts/handoff_sdc.py $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/ftrk_lane/arrival_$(corner).txt)
	$(call handoff_sdc,ftrk_lane,$*)

$(TOP_HANDOFF)/ftrk_%.sdc: flow/top/ftrk.sdc scripts/handoff_sdc.py $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/ftrk/arrival_$(corner).txt)
	$(call handoff_sdc,ftrk,$*)

# Read back every view in fresh sessions: the GDS in KLayout, the abstract with the netlist that
# has supply pins, and at each corner the timing view with the netlist, its parasitics and an SDC
# (func at the slow and fast corners, shift at the typical one). Every session runs, and the target
# fails if any view could not be read.
HANDOFF_CHECKS = $(foreach design,$(HANDOFF_DESIGNS),$(foreach check,gds supply $(HANDOFF_CORNERS),check-$(design)-$(check)))
HANDOFF_CHECK_MODE = $(if $(filter typ,$(1)),shift,func)
.PHONY: $(HANDOFF_CHECKS)

handoff-check:
	@rm -f $(HANDOFF_WORK)/check-*.log
	@$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) --output-sync=target $(HANDOFF_GIVEN) $(HANDOFF_CHECKS); status=$$?; \
	failed=$$(for check in $(HANDOFF_CHECKS); do [ -f $(HANDOFF_WORK)/$$check.passed ] || echo $$check; done); \
	if [ $$status -ne 0 ] || [ -n "$$failed" ]; then echo "handoff-check: FAILED:" $$failed; exit 1; fi; \
	echo "handoff-check: every view read back ($(words $(HANDOFF_CHECKS)) sessions)"

$(HANDOFF_CHECKS): $(HANDOFF_VIEWS)
	@rm -f $(HANDOFF_WORK)/$@.passed
	$(call handoff_check,$(word 2,$(subst -, ,$@)),$(word 3,$(subst -, ,$@)))
	@touch $(HANDOFF_WORK)/$@.passed

# $(1): design, $(2): gds, supply or a corner
handoff_check = $(if $(filter gds,$(2)),$(call handoff_check_gds,$(1)),$(call handoff_check_session,$(1),$(2)))

define handoff_check_gds
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff-check: $(1).gds"
	@size=$$(awk '$$1 == "SIZE" { print $$2 "x" $$4 }' $(HANDOFF)/$(1)/$(1).lef); \
	timeout $(HANDOFF_TIMEOUT) klayout -b -r scripts/handoff_gds.py -rd gds=$(HANDOFF)/$(1)/$(1).gds -rd design=$(1) \
	  -rd size=$$size -rd cells=$(subst $(space),$(comma),$(HANDOFF_MACROS_$(1))) > $(HANDOFF_WORK)/$@.log 2>&1; \
	status=$$?; cat $(HANDOFF_WORK)/$@.log; \
	if [ $$status -ne 0 ]; then echo "handoff-check: $(1).gds FAILED"; exit 1; fi
endef

define handoff_check_session
	$(call handoff_session,$@,DESIGN=$(1) CHECK=$(if $(filter supply,$(2)),supply,corner) CORNER=$(2) MODE=$(call HANDOFF_CHECK_MODE,$(2)) \
	  HANDOFF_DIR=$(HANDOFF)/$(1) SRAMS="$(HANDOFF_SRAMS_$(1))" SUPPLY_LAYER=$(HANDOFF_SUPPLY_$(1)) \
	  $(if $(filter ftrk,$(1)),LANE_DIR=$(LANE_HANDOFF)),scripts/handoff_check.tcl)
endef
