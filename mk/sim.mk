# RTL simulation of the testbenches

BUILD ?= build
SIM_DIR := $(BUILD)/sim
SIM_THREADS ?= 4

# Testbench runs, one plusargs entry each, with commas between the plusargs of an entry.
# Sign-off runs the entries that the design description lists. Aligned and wrap need the probes that
# only make sim binds in, and only make sim judges the instep, moveup and chain runs' iterations with waits.
# The workload, instep and moveup tests take another case of their kind with +case, and +latency=0 draws each
# burst's read latency from 2 to 64 cycles, or from 1 with +least_latency=1. Every moveup and chain run, and an
# instep run at another latency, fails without the probe. The moveup4, moveup5, chain and chain128 runs fail on the
# fetch engine of commit a51d89c, the first two over the feature budget and the others over the iteration budget
# with their waits. The workload160, instep2 and moveup6 runs fail on the fetch engine of commit 638e61b over the
# feature budget, with features of 2,863, 2,808 and 2,808 cycles. The moveup run and the moveup2 and drift runs at
# a drawn latency fail there too, with features of 2,807, 2,821 and 2,806 cycles, the last two also with a round
# of 90,006 and 90,019 cycles. The switch3 and early2 runs fail on the fetch engine of commit 8301e69 over the
# feature budget, with features of 2,824 and 3,006 cycles. On the fetch engine of commit 9290e82 the chain128 run
# fails the iteration budget with its waits, switch17 the round budget and early53 the feature budget; they are
# listed misses. The orphan run needs the template probe, which fails a run when a lane starts a level before all
# 81 writes of its template have reached the lane. It fails on the fetch engine of commit 9290e82, where lane 0
# starts a level of round 3 when only the first write of its new template has arrived, and passes on commit 1dbbb35.
SIM_RUNS := \
  +test=workload \
  +test=frames512 \
  +test=degenerate \
  +test=backpressure,+seed=5 \
  +test=ring \
  +test=extremes \
  +test=lift \
  +test=rise \
  +test=relay \
  +test=orphan,+latency=0,+least_latency=1,+seed=1 \
  +test=repeat,+latency=0,+seed=61 \
  +test=aligned \
  +test=instep \
  +test=moveup \
  +test=moveup,+case=moveup2 \
  +test=moveup,+case=moveup2,+latency=0,+seed=1 \
  +test=moveup,+case=moveup3 \
  +test=moveup,+case=drift,+latency=0,+seed=1 \
  +test=moveup,+case=moveup4 \
  +test=moveup,+case=moveup5 \
  +test=moveup,+case=moveup6 \
  +test=moveup,+case=switch3 \
  +test=moveup,+case=early2 \
  +test=moveup,+case=switch17 \
  +test=moveup,+case=early53 \
  +test=chain \
  +test=chain,+case=chain128,+latency=0,+seed=3 \
  +test=instep,+latency=0,+seed=2 \
  +test=instep,+case=instep2 \
  +test=workload,+case=workload160,+latency=0,+least_latency=1,+seed=17 \
  +test=wrap

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_SOURCES := \
  rtl/ftrk_pkg.sv \
  $(filter-out rtl/ftrk_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(foreach macro,2P_512x16 2P_512x32 1P_256x64 1P_64x64,$(SRAM_MODELS)/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tb/models/sg13g2_slgcp_1.v \
  $(sort $(wildcard tb/*.sv)) \
  $(sort $(wildcard tb/probe/*.sv))

# Lane testbench runs, on the lane alone
LANE_RUNS := \
  +seed=1

LANE_SOURCES := \
  rtl/ftrk_pkg.sv \
  $(sort $(wildcard rtl/ftrk_lane*.sv)) \
  rtl/ftrk_ring.sv rtl/ftrk_sram_2p512x16.sv rtl/ftrk_clkgate.sv rtl/ftrk_sync.sv rtl/ftrk_rst_sync.sv \
  $(SRAM_MODELS)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tb/models/sg13g2_slgcp_1.v \
  tb/lane/ftrk_lane_tb.sv

SIM_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL --top-module ftrk_tb -j $(SIM_THREADS) -CFLAGS -O1

comma := ,

.PHONY: sim sim-build

sim-build: $(SIM_DIR)/obj/ftrk_tb $(SIM_DIR)/lane/ftrk_lane_tb

$(SIM_DIR)/obj/ftrk_tb: $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)
	verilator $(SIM_FLAGS) --Mdir $(SIM_DIR)/obj -o ftrk_tb $(SIM_SOURCES) > $(SIM_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(SIM_DIR)/build.log; exit 1; }

$(SIM_DIR)/lane/ftrk_lane_tb: $(LANE_SOURCES)
	@mkdir -p $(SIM_DIR)/lane
	verilator $(subst ftrk_tb,ftrk_lane_tb,$(SIM_FLAGS)) --Mdir $(SIM_DIR)/lane -o ftrk_lane_tb $(LANE_SOURCES) \
	  > $(SIM_DIR)/lane/build.log 2>&1 || { grep -m 5 '%Error' $(SIM_DIR)/lane/build.log; exit 1; }

# Run every entry of both benches, print its verdict and count the results
sim: $(SIM_DIR)/obj/ftrk_tb $(SIM_DIR)/lane/ftrk_lane_tb
	@passed=0; failed=0; \
	for run in $(SIM_RUNS) $(addprefix lane:,$(LANE_RUNS)); do \
	  bench=$(SIM_DIR)/obj/ftrk_tb; prefix=; \
	  case $$run in lane:*) bench=$(SIM_DIR)/lane/ftrk_lane_tb; prefix=lane_; run=$${run#lane:};; esac; \
	  args=$$(echo $$run | tr '$(comma)' ' '); \
	  name=$$prefix$$(echo $$run | tr -d '+' | tr '=' '-' | tr '$(comma)' '_'); \
	  start=$$(date +%s.%N); \
	  $$bench $$args +period_ns=8.5 > $(SIM_DIR)/$$name.log 2>&1; \
	  code=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $(SIM_DIR)/$$name.log | grep . | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	    && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(SIM_DIR)/$$name.log; then \
	    passed=$$((passed + 1)); printf 'PASS  %-14s %-32s %6.1f s\n' $$(basename $$bench) "$$args" $$seconds; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL  %-14s %-32s %6.1f s  %s\n' $$(basename $$bench) "$$args" $$seconds \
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
