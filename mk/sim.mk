# RTL simulation of the top-level testbench

BUILD ?= build
SIM_DIR := $(BUILD)/sim
SIM_THREADS ?= 4

# Testbench runs, one plusargs entry each, with commas between the plusargs of an entry
SIM_RUNS := \
  +test=workload \
  +test=frames512 \
  +test=degenerate \
  +test=backpressure,+seed=5 \
  +test=ring \
  +test=extremes

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_SOURCES := \
  rtl/ftrk_pkg.sv \
  $(filter-out rtl/ftrk_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(foreach macro,2P_512x16 2P_512x32 1P_256x64 1P_64x64,$(SRAM_MODELS)/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tb/models/sg13g2_slgcp_1.v \
  $(sort $(wildcard tb/*.sv))

SIM_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL --top-module ftrk_tb -j $(SIM_THREADS) -CFLAGS -O1

comma := ,

.PHONY: sim sim-build

sim-build: $(SIM_DIR)/obj/ftrk_tb

$(SIM_DIR)/obj/ftrk_tb: $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)
	verilator $(SIM_FLAGS) --Mdir $(SIM_DIR)/obj -o ftrk_tb $(SIM_SOURCES) > $(SIM_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(SIM_DIR)/build.log; exit 1; }

# Run every entry, print its verdict and count the results
sim: $(SIM_DIR)/obj/ftrk_tb
	@passed=0; failed=0; \
	for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr '$(comma)' ' '); \
	  name=$$(echo $$run | tr -d '+' | tr '=' '-' | tr '$(comma)' '_'); \
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/obj/ftrk_tb $$args +period_ns=8.5 > $(SIM_DIR)/$$name.log 2>&1; \
	  code=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $(SIM_DIR)/$$name.log | grep . | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	    && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(SIM_DIR)/$$name.log; then \
	    passed=$$((passed + 1)); printf 'PASS  %-32s %6.1f s\n' "$$args" $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL  %-32s %6.1f s  %s\n' "$$args" $$seconds \
	      "$$(grep -m 1 'BENCH FAIL' $(SIM_DIR)/$$name.log || echo "$$last")"; \
	  fi; \
	  grep '^FIGURE ' $(SIM_DIR)/$$name.log | sed 's/^/      /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Level trace: the workload and ring runs with a monitor bound into the lanes and the fetch engine
TRACE_DIR := $(BUILD)/trace

.PHONY: trace

$(TRACE_DIR)/obj/ftrk_tb: $(SIM_SOURCES) scripts/level_trace.sv
	@mkdir -p $(TRACE_DIR)
	verilator $(SIM_FLAGS) --Mdir $(TRACE_DIR)/obj -o ftrk_tb $(SIM_SOURCES) scripts/level_trace.sv > $(TRACE_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(TRACE_DIR)/build.log; exit 1; }

trace: $(TRACE_DIR)/obj/ftrk_tb
	@for test in workload ring; do \
	  echo "trace: +test=$$test"; \
	  $(TRACE_DIR)/obj/ftrk_tb +test=$$test +period_ns=8.5 > $(TRACE_DIR)/$$test.log 2>&1; \
	  grep -q '^BENCH PASS' $(TRACE_DIR)/$$test.log || echo "trace: +test=$$test did not pass"; \
	  python3 scripts/level_trace.py $(TRACE_DIR)/$$test.log; \
	done
