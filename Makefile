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

# Both levels to GDS, the sign-off command at the lane and then the top, and the checks that
# it does not make. Every step runs, and the target fails if any step failed.
SIGNOFF_STEPS = signoff-lane signoff-top scan-check xcheck flat-timing clock-report layout-check

.PHONY: signoff $(SIGNOFF_STEPS)
signoff: final-lane final-top
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || { status=1; echo "signoff: $$step FAILED"; }; \
	done; \
	exit $$status

# Each whole run writes its figures to runs/signoff.csv, which is then committed with the layout's record
signoff-lane:
	signoff run signoff/ftrk_lane.toml --record -j $(SIGNOFF_CORES)

signoff-top:
	signoff run signoff/ftrk.toml --record -j $(SIGNOFF_CORES)
