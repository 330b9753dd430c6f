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
