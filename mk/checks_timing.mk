# Flat timing, clock tree and layout checks of the final layouts

CHECKS_TIMING_MK := $(lastword $(MAKEFILE_LIST))
.PHONY: flat-timing clock-report clock-arrivals htree-layers clock-report-broken layout-check

CHECKS_DIR = build/checks
CHECK_MODES = func shift
CHECK_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Sessions run six at a time, so each gets two threads and a time-out
CHECK_THREADS = 2
CHECK_TIMEOUT = 3600
CHECK_STA = timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_OPENROAD = timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

# Final layouts of both levels
LANE_FINAL = build/lane/results/ihp-sg13g2/ftrk_lane/eco/6_final
TOP_FINAL = build/top/results/ihp-sg13g2/ftrk/fix/6_final
LANE_SIGNOFF = build/signoff/ftrk_lane
TOP_SIGNOFF = build/signoff/ftrk

# Netlist and parasitics of each level: sign-off's, extracted at each corner, once it has run, else the flow's.
# A % in a SPEF path stands for the corner.
LANE_NETLIST = $(if $(wildcard $(LANE_SIGNOFF)/parasitics/*.spef),$(LANE_SIGNOFF)/layout/final.v,$(LANE_FINAL).v)
LANE_SPEF = $(if $(wildcard $(LANE_SIGNOFF)/parasitics/*.spef),$(LANE_SIGNOFF)/parasitics/%.spef,$(LANE_FINAL).spef)
TOP_NETLIST = $(if $(wildcard $(TOP_SIGNOFF)/parasitics/*.spef),$(TOP_SIGNOFF)/layout/final.v,$(TOP_FINAL).v)
TOP_SPEF = $(if $(wildcard $(TOP_SIGNOFF)/parasitics/*.spef),$(TOP_SIGNOFF)/parasitics/%.spef,$(TOP_FINAL).spef)
TOP_SDC = flow/top/ftrk.sdc

CHECK_TARGETS = flat-timing clock-report clock-arrivals htree-layers clock-report-broken layout-check
$(CHECK_TARGETS): SHELL := /bin/bash
$(CHECK_TARGETS): .SHELLFLAGS := -o pipefail -ec

# One sta session for each mode and corner, since several corners in one session mix their latencies.
# The six sessions run side by side, the summaries are gathered, and the target fails if any session failed.
define flat_sessions
	@mkdir -p $(CHECKS_DIR)/$(1)
	@status=0; pids=; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    rm -f $(CHECKS_DIR)/$(1)/$${mode}_$${corner}.$(2); \
	    echo "$(1): mode $$mode, $$corner corner"; \
	    SIGNOFF_MODE=$$mode CORNER=$$corner CHECKS_DIR=$(CHECKS_DIR) TOP_SDC=$(TOP_SDC) \
	      LANE_NETLIST=$(LANE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
	      LANE_SPEF=$(subst %,$$corner,$(LANE_SPEF)) TOP_SPEF=$(subst %,$$corner,$(TOP_SPEF)) \
	      $(CHECK_STA) scripts/$(1).tcl > $(CHECKS_DIR)/$(1)/$${mode}_$${corner}.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    grep "^$(1):" $(CHECKS_DIR)/$(1)/$${mode}_$${corner}.log || true; \
	  done; \
	done; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    cat $(CHECKS_DIR)/$(1)/$${mode}_$${corner}.$(2) 2>/dev/null || \
	      printf 'Mode %s, corner %s\n\nNo result: the session failed, see %s\n\n' $$mode $$corner $(CHECKS_DIR)/$(1)/$${mode}_$${corner}.log; \
	  done; \
	done > $(CHECKS_DIR)/$(1).rpt; \
	echo "$(1): report in $(CHECKS_DIR)/$(1).rpt"; \
	if [ $$status -ne 0 ]; then echo "$(1): FAILED"; fi; \
	exit $$status
endef

flat-timing:
	$(call flat_sessions,flat_timing,summary)

# The tap arrival report: the six sta sessions, and beside them the H-tree's layers on the top's
# final layout in an openroad session. It fails if either part fails.
HTREE_REPORT = $(CHECKS_DIR)/clock_report/htree_layers.rpt

clock-report:
	@status=0; \
	$(MAKE) --no-print-directory -f $(CHECKS_TIMING_MK) -k -j 2 --output-sync=target clock-arrivals htree-layers || status=1; \
	cat $(HTREE_REPORT) >> $(CHECKS_DIR)/clock_report.rpt 2>/dev/null || \
	  printf 'H-tree layers\n\nNo result: the session failed, see %s\n\n' $(CHECKS_DIR)/clock_report/htree_layers.log >> $(CHECKS_DIR)/clock_report.rpt; \
	if [ $$status -ne 0 ]; then echo "clock-report: FAILED"; fi; \
	exit $$status

clock-arrivals:
	$(call flat_sessions,clock_report,rpt)

htree-layers:
	@mkdir -p $(CHECKS_DIR)/clock_report
	@rm -f $(HTREE_REPORT)
	STAGE_ODB=$(TOP_FINAL).odb HTREE_REPORT=$(HTREE_REPORT) $(CHECK_OPENROAD) scripts/htree_layers.tcl 2>&1 | tee $(CHECKS_DIR)/clock_report/htree_layers.log

# Passes when the H-tree layer check rejects each broken copy of the top's final layout: a trunk
# net moved to Metal3 and Metal2, the root's net without wires, and a lane's clock pin taken off
HTREE_BROKEN = lower:away unrouted:wires unhooked:lead
HTREE_BROKEN_DIR = $(CHECKS_DIR)/htree_broken

clock-report-broken:
	@mkdir -p $(HTREE_BROKEN_DIR)
	@failures=0; \
	for entry in $(HTREE_BROKEN); do \
	  name=$${entry%%:*}; expected=$${entry#*:}; copy=$(HTREE_BROKEN_DIR)/$$name.odb; \
	  HTREE_BROKEN=$$name STAGE_ODB=$(TOP_FINAL).odb BROKEN_ODB=$$copy $(CHECK_OPENROAD) scripts/htree_broken.tcl \
	    > $(HTREE_BROKEN_DIR)/$$name.log 2>&1 || { echo "htree_broken: could not make the $$name copy, see $(HTREE_BROKEN_DIR)/$$name.log"; exit 1; }; \
	  grep "^htree_broken:" $(HTREE_BROKEN_DIR)/$$name.log || true; \
	  code=0; STAGE_ODB=$$copy $(CHECK_OPENROAD) scripts/htree_layers.tcl > $(HTREE_BROKEN_DIR)/$$name.check.log 2>&1 || code=$$?; \
	  grep "^htree_layers: FAIL" $(HTREE_BROKEN_DIR)/$$name.check.log | sed 's/^/    /' || true; \
	  if [ $$code -eq 1 ] && grep -q "^htree_layers: FAIL.*$$expected" $(HTREE_BROKEN_DIR)/$$name.check.log; then \
	    echo "htree_broken: $$name copy rejected as expected"; \
	  else \
	    echo "htree_broken: $$name copy NOT rejected as expected (code $$code)"; failures=$$((failures + 1)); \
	  fi; \
	  rm -f $$copy; \
	done; \
	echo "htree_broken: $$(( $(words $(HTREE_BROKEN)) - failures )) of $(words $(HTREE_BROKEN)) broken copies rejected"; \
	exit $$(( failures > 0 ))

# Floorplan targets and hold delay cells of both final databases
layout-check:
	@mkdir -p $(CHECKS_DIR)
	@( status=0; \
	  for level in lane top; do \
	    odb=$$([ $$level = lane ] && echo $(LANE_FINAL).odb || echo $(TOP_FINAL).odb); \
	    LEVEL=$$level STAGE_ODB=$$odb CHECK_STAGE=final $(CHECK_OPENROAD) scripts/check_floorplan.tcl || status=1; \
	    LEVEL=$$level STAGE_ODB=$$odb $(CHECK_OPENROAD) scripts/check_hold_buffers.tcl || status=1; \
	  done; \
	  exit $$status ) 2>&1 | tee $(CHECKS_DIR)/layout_check.rpt
