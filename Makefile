# stanchion-ftrk build

.PHONY: all help
all: help

help:
	@echo "make sim          RTL testbench, every run (Verilator)"
	@echo "make synth-lane   synthesis of ftrk_lane"
	@echo "make place-lane   ftrk_lane through placement"
	@echo "make synth-top    synthesis of ftrk"
	@echo "make place-top    ftrk through placement, lanes as macros"
	@echo "make ci           what CI runs"

include mk/sim.mk
include mk/flow.mk

# What CI runs on every landing
SIGNOFF_CORES = 12

.PHONY: ci model-check
model-check:
	python3 model/ftrk_model.py --selftest

ci: model-check
	signoff run signoff/ftrk.toml --only lock,design,bench,mutants --out build/signoff/ci-ftrk -j $(SIGNOFF_CORES)
	signoff run signoff/ftrk_lane.toml --only lock,design,bench,mutants --out build/signoff/ci-ftrk_lane -j $(SIGNOFF_CORES)
	$(MAKE) ci-flow
	$(MAKE) early-lane
	$(MAKE) early-top
