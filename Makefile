# stanchion-ftrk build

.PHONY: all help
all: help

help:
	@echo "make sim          RTL testbench, every run (Verilator)"
	@echo "make trace        level trace of the workload and ring runs"
	@echo "make synth-lane   synthesis of ftrk_lane"
	@echo "make place-lane   ftrk_lane through placement"
	@echo "make synth-top    synthesis of ftrk"
	@echo "make place-top    ftrk through placement, lanes as macros"
	@echo "make final-lane   ftrk_lane to GDS and its views for the top"
	@echo "make final-top    ftrk to GDS with the H-tree"
	@echo "make signoff      both levels to GDS, the sign-off command at both levels and the own checks"
	@echo "make handoff      hand-off views of both levels from their final layouts, each read back"
	@echo "make ci           what CI runs"

include mk/sim.mk
include mk/flow.mk
include mk/checks_scan.mk
include mk/checks_timing.mk
include mk/handoff.mk
include mk/checks_kit_rules.mk

# What CI runs on every landing: the model's self-test, then three streams side by side. The
# function checks of the top and of the lane share the sign-off command's twelve cores, and the
# lane's flow through global placement, with the early checks of both levels after it, runs
# beside them on the flow's threads. Every stream runs to its end, and ci fails if any failed.
SIGNOFF_CORES = 12
CI_TOP_CORES = 7
CI_LANE_CORES = 5
CI_STREAMS = ci-function-top ci-function-lane ci-physical
CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants

.PHONY: ci model-check $(CI_STREAMS)
$(CI_STREAMS): SHELL := /bin/bash
$(CI_STREAMS): .SHELLFLAGS := -o pipefail -ec

model-check:
	python3 model/ftrk_model.py --selftest
	$(MAKE) --no-print-directory antenna-check-selftest tm2-space-check-selftest

ci: model-check
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j $(words $(CI_STREAMS)) $(CI_STREAMS) || status=1; \
	echo "ci: streams ended after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then echo "ci: FAILED"; fi; \
	exit $$status

# Each stream's lines carry its name
ci-function-top:
	signoff run signoff/ftrk.toml --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci-ftrk -j $(CI_TOP_CORES) 2>&1 | sed -u 's/^/$@: /'

ci-function-lane:
	signoff run signoff/ftrk_lane.toml --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci-ftrk_lane -j $(CI_LANE_CORES) 2>&1 | sed -u 's/^/$@: /'

# The early check of the lane and the top's synthesis both wait for the placed lane, and then run side by side
ci-physical:
	$(MAKE) --no-print-directory ci-flow 2>&1 | sed -u 's/^/$@: /'
	$(MAKE) --no-print-directory -k -j 2 early-lane early-top 2>&1 | sed -u 's/^/$@: /'

# Both levels to GDS, the sign-off command at both levels, and the checks that it does not
# make. The top's synthesis and placement run beside the lane's flow, the lane's sign-off and
# its parasitics for the own checks beside the top's tree, routing and ECO, and the top's
# parasitics for the own checks and then the own checks beside the top's sign-off, which needs
# neither, so that a clean run fits in 6 hours on 15 cores. The own checks
# read parasitics that the sign-off command extracts into folders of their own, since the whole
# runs empty theirs. Every step runs, each step's start, end and status go to
# build/signoff_steps.log, and the target fails if any step failed.
SIGNOFF_LOG = build/signoff_steps.log
SIGNOFF_LANE_CORES = 6
OWN_CHECKS = scan-check xcheck flat-timing clock-report layout-check antenna-check tm2-space-check
CHECK_PARASITICS = build/signoff/checks

define signoff_step
	start=$$(date +%s); \
	$(MAKE) --no-print-directory $(2) > build/signoff_$(1).log 2>&1; status=$$?; \
	echo "$(1) $$start $$(date +%s) $$status" >> $(SIGNOFF_LOG); \
	echo "signoff: $(1) ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

.PHONY: signoff signoff-lane signoff-top own-checks check-parasitics check-parasitics-lane check-parasitics-top
signoff: SHELL := /bin/bash
signoff:
	@mkdir -p build; rm -f $(SIGNOFF_LOG)
	@status=0; \
	( $(call signoff_step,lane-flow,-j2 final-lane place-top) ) || status=1; \
	( lane=0; \
	  ( $(call signoff_step,signoff-lane,signoff-lane SIGNOFF_CORES=$(SIGNOFF_LANE_CORES)) ) || lane=1; \
	  ( $(call signoff_step,check-parasitics-lane,check-parasitics-lane) ) || lane=1; \
	  exit $$lane ) & lane=$$!; \
	( $(call signoff_step,top-flow,final-top) ) || status=1; \
	wait $$lane || status=1; \
	( checks=0; \
	  ( $(call signoff_step,check-parasitics-top,check-parasitics-top) ) || checks=1; \
	  ( $(call signoff_step,own-checks,own-checks LANE_SIGNOFF=$(CHECK_PARASITICS)-ftrk_lane TOP_SIGNOFF=$(CHECK_PARASITICS)-ftrk) ) || checks=1; \
	  exit $$checks ) & checks=$$!; \
	( $(call signoff_step,signoff-top,signoff-top) ) || status=1; \
	wait $$checks || status=1; \
	cat $(SIGNOFF_LOG); \
	exit $$status

# Parasitics and netlists of both final layouts for the own checks, extracted by the sign-off command
check-parasitics: check-parasitics-lane check-parasitics-top

check-parasitics-lane:
	signoff run signoff/ftrk_lane.toml --only parasitics --out $(CHECK_PARASITICS)-ftrk_lane -j 4

check-parasitics-top:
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
