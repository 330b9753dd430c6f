# Scan shift and reset X checks

SCAN_MK := $(lastword $(MAKEFILE_LIST))
BUILD ?= build
SCAN_DIR ?= $(BUILD)/scan
SCAN_THREADS ?= 3
SCAN_TIMEOUT ?= 900
LANE_NETLIST ?= build/lane/results/ihp-sg13g2/ftrk_lane/eco/6_final.v
TOP_NETLIST ?= build/top/results/ihp-sg13g2/ftrk/fix/6_final.v
SCAN_SHIFT = python3 scripts/scan_shift.py

.PHONY: scan-check scan-check-lane scan-check-top scan-check-flat scan-check-broken xcheck xcheck-broken

# Verilator converts on one thread, so run the three netlists side by side, one thread each
scan-check:
	@$(MAKE) --no-print-directory -f $(SCAN_MK) -j $(SCAN_THREADS) --output-sync=target SCAN_JOB_THREADS=1 \
	  scan-check-lane scan-check-top scan-check-flat

SCAN_JOB_THREADS ?= $(SCAN_THREADS)
SCAN_OPTIONS = --threads $(SCAN_JOB_THREADS) --timeout $(SCAN_TIMEOUT)

scan-check-lane:
	$(SCAN_SHIFT) run --design ftrk_lane --netlist $(LANE_NETLIST) --work $(SCAN_DIR)/lane $(SCAN_OPTIONS)

# Lanes cut: each lane chain is a wire, so only the top's own segments shift
scan-check-top:
	$(SCAN_SHIFT) run --design ftrk --netlist $(TOP_NETLIST) tb/scan/ftrk_lane_cut.v --work $(SCAN_DIR)/top $(SCAN_OPTIONS)

scan-check-flat:
	$(SCAN_SHIFT) run --design ftrk --netlist $(TOP_NETLIST) $(LANE_NETLIST) --work $(SCAN_DIR)/flat $(SCAN_OPTIONS)

# Passes when every broken copy of the lane netlist is rejected
scan-check-broken:
	$(SCAN_SHIFT) broken --design ftrk_lane --netlist $(LANE_NETLIST) --work $(SCAN_DIR)/broken $(SCAN_OPTIONS)

# Reset X check on the synthesised netlists, four-state in Icarus
XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_TOP_NETLIST ?= build/top/results/ihp-sg13g2/ftrk/base/1_2_yosys.v
XCHECK_LANE_NETLIST ?= build/lane/results/ihp-sg13g2/ftrk_lane/base/1_2_yosys.v
XCHECK_TIMEOUT ?= 120
XCHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_SOURCES = \
  $(XCHECK_DIR)/ftrk.v \
  $(XCHECK_DIR)/ftrk_lane.v \
  tb/xcheck/xcheck_dfrbpq_1.v \
  $(foreach macro,2P_512x16 2P_512x32 1P_256x64 1P_64x64,$(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_$(macro)_c2_bm_bist.v) \
  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  tb/xcheck/xcheck_tb.sv

# Swap the kit's flop for its delayed wrapper, and stop on any other flop or latch type
define xcheck_netlist
	@mkdir -p $(@D)
	@test -f $< || { echo "xcheck: missing $<"; exit 1; }
	@sed 's/^\(\s*\)sg13g2_dfrbpq_1 /\1xcheck_dfrbpq_1 /' $< > $@.new
	@if grep -E -q '^\s*sg13g2_(s?df|dl[lh])' $@.new; then \
	  echo "xcheck: $< holds a flop or latch type that has no delayed model"; rm $@.new; exit 1; fi
	@echo "xcheck: $$(grep -c '^\s*xcheck_dfrbpq_1 ' $@.new) flops of $< get a clock-to-Q delay"
	@mv $@.new $@
endef

$(XCHECK_DIR)/ftrk.v: $(XCHECK_TOP_NETLIST)
	$(xcheck_netlist)

$(XCHECK_DIR)/ftrk_lane.v: $(XCHECK_LANE_NETLIST)
	$(xcheck_netlist)

$(XCHECK_DIR)/xcheck.vvp: $(XCHECK_SOURCES)
	@echo "xcheck: compiling in Icarus"
	@iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o $@.new $(XCHECK_SOURCES) > $(XCHECK_DIR)/build.log 2>&1 \
	  || { grep -m 5 -i error $(XCHECK_DIR)/build.log; exit 1; }
	@mv $@.new $@

# Run the bench with plusargs $(1) into log $(2), then expect verdict $(3) as its last XCHECK line
define xcheck_run
	@echo "xcheck: running $(2)"
	@timeout $(XCHECK_TIMEOUT) vvp -n $(XCHECK_DIR)/xcheck.vvp $(1) > $(XCHECK_DIR)/$(2).log 2>&1; \
	code=$$?; \
	grep '^XCHECK' $(XCHECK_DIR)/$(2).log; \
	verdict=$$(grep '^XCHECK \(PASS\|FAIL\)$$' $(XCHECK_DIR)/$(2).log | tail -n 1); \
	if [ $$code -ne 0 ]; then echo "xcheck: vvp ended with code $$code (124 is the time-out)"; exit 1; fi; \
	if [ "$$verdict" != "XCHECK $(3)" ]; then echo "xcheck: expected XCHECK $(3), got '$$verdict'"; exit 1; fi
endef

xcheck: $(XCHECK_DIR)/xcheck.vvp
	$(call xcheck_run,,reset,PASS)

# Passes when a run that never asserts reset is caught with unknown outputs
xcheck-broken: $(XCHECK_DIR)/xcheck.vvp
	$(call xcheck_run,+no_reset,no_reset,FAIL)
