# stanchion-ftrk build

.PHONY: all help
all: help

help:
	@echo "make sim          RTL testbench, every run (Verilator)"
	@echo "make synth-lane   synthesis of ftrk_lane"
	@echo "make place-lane   ftrk_lane through placement"
	@echo "make synth-top    synthesis of ftrk"
	@echo "make place-top    ftrk through placement, lanes as macros"
	@echo "make final-lane   ftrk_lane to GDS and its views for the top"
	@echo "make final-top    ftrk to GDS with the H-tree"
	@echo "make signoff      both levels to GDS, the sign-off command at both levels and the own checks"
	@echo "make ci           what CI runs"

include mk/sim.mk
include mk/flow.mk
include mk/checks_scan.mk
include mk/checks_timing.mk

# What CI runs on every landing
SIGNOFF_CORES = 12

.PHONY: ci model-check
model-check:
	python3 model/ftrk_model.py --selftest

ci: model-check
	signoff run signoff/ftrk.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-ftrk -j $(SIGNOFF_CORES)
	signoff run signoff/ftrk_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-ftrk_lane -j $(SIGNOFF_CORES)
	$(MAKE) ci-flow
	$(MAKE) early-lane
	$(MAKE) early-top

# Both levels to GDS, the sign-off command at both levels, and the checks that it does not
# make. The top's synthesis and placement run beside the lane's flow, the lane's sign-off
# beside the top's tree, routing and ECO, and the own checks beside the top's sign-off, so
# that a clean run fits in 6 hours on 15 cores. The own checks read parasitics that the
# sign-off command extracts into folders of their own, since the whole runs empty theirs.
# Every step runs, each step's start, end and status go to build/signoff_steps.log, and the
# target fails if any step failed.
SIGNOFF_LOG = build/signoff_steps.log
SIGNOFF_LANE_CORES = 6
OWN_CHECKS = scan-check xcheck flat-timing clock-report layout-check
CHECK_PARASITICS = build/signoff/checks

define signoff_step
	start=$$(date +%s); \
	$(MAKE) --no-print-directory $(2) > build/signoff_$(1).log 2>&1; status=$$?; \
	echo "$(1) $$start $$(date +%s) $$status" >> $(SIGNOFF_LOG); \
	echo "signoff: $(1) ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

.PHONY: signoff signoff-lane signoff-top own-checks check-parasitics
signoff: SHELL := /bin/bash
signoff:
	@mkdir -p build; rm -f $(SIGNOFF_LOG)
	@status=0; \
	( $(call signoff_step,lane-flow,-j2 final-lane place-top) ) || status=1; \
	( $(call signoff_step,signoff-lane,signoff-lane SIGNOFF_CORES=$(SIGNOFF_LANE_CORES)) ) & lane=$$!; \
	( $(call signoff_step,top-flow,final-top) ) || status=1; \
	( $(call signoff_step,check-parasitics,check-parasitics) ) || status=1; \
	( $(call signoff_step,own-checks,own-checks LANE_SIGNOFF=$(CHECK_PARASITICS)-ftrk_lane TOP_SIGNOFF=$(CHECK_PARASITICS)-ftrk) ) & checks=$$!; \
	( $(call signoff_step,signoff-top,signoff-top) ) || status=1; \
	wait $$lane || status=1; wait $$checks || status=1; \
	cat $(SIGNOFF_LOG); \
	exit $$status

# Parasitics and netlists of both final layouts for the own checks, extracted by the sign-off command
check-parasitics:
	signoff run signoff/ftrk_lane.toml --only parasitics --out $(CHECK_PARASITICS)-ftrk_lane -j 4
	signoff run signoff/ftrk.toml --only parasitics --out $(CHECK_PARASITICS)-ftrk -j 4

# Every own check runs, and the target fails if any failed
own-checks:
	@status=0; \
	for step in $(OWN_CHECKS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || { status=1; echo "signoff: $$step FAILED"; }; \
	done; \
	exit $$status

# Each whole run writes its figures to runs/signoff.csv, which is then committed with the layout's record
signoff-lane:
	signoff run signoff/ftrk_lane.toml --record -j $(SIGNOFF_CORES)

signoff-top:
	signoff run signoff/ftrk.toml --record -j $(SIGNOFF_CORES)
