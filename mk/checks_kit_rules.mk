# Checks of the kit's rules that the sign-off command's decks do not make, on the final GDS
#
# Strict antenna check, with the metal and gates inside the lanes and SRAMs
#
# The kit's antenna deck counts a gate as protected when any driver or diode is on its net,
# even one that only a higher metal joins, and the flow's check_antennas sees neither the
# wire nor the gates inside a macro. The strict deck is the kit's, changed at run time in
# three places (sed below) so that a driver or diode counts only from the metal layer that
# joins it to the gate, on the whole GDS. It is written into the build folder, not kept here.
# scripts/antenna_report.py lists the marked gates and gives the verdict.

ANTENNA_DIR ?= build/antenna
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 5400
ANTENNA_TOP_GDS ?= build/top/results/ihp-sg13g2/ftrk/fix/6_final.gds
ANTENNA_LANE_GDS ?= build/lane/results/ihp-sg13g2/ftrk_lane/eco/6_final.gds
KIT_ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

.PHONY: antenna-check antenna-check-lane antenna-check-selftest tm2-space-check tm2-space-check-selftest FORCE

# The strict copy: every change must have taken, or the kit's deck is not the one this was written for
$(ANTENNA_DIR)/strict.drc: FORCE
	@mkdir -p $(@D)
	test -f $(KIT_ANTENNA_DECKS)/antenna.drc
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_ANTENNA_DECKS)'|" $(KIT_ANTENNA_DECKS)/antenna.drc > $@.new
	test "$$(grep -c "put('has_diode', 0)" $@.new)" = 1
	test "$$(grep -c '{ "d" => diode, var => eval' $@.new)" = 1
	test "$$(grep -c 'area(d) > 0.16 ? 0 : area(#{var}) / area' $@.new)" = 1
	test "$$(grep -c "^script_dir = '$(KIT_ANTENNA_DECKS)'" $@.new)" = 1
	mv $@.new $@

# One run: GDS, top cell, output folder. A crash, a time-out or a missing report fails.
define antenna_run
	@mkdir -p $(3)
	rm -f $(3)/antenna.lyrdb
	test -f $(1)
	timeout $(ANTENNA_TIMEOUT) klayout -b -r $(abspath $(ANTENNA_DIR))/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
	  -rd report=$(abspath $(3))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(3)/antenna.log 2>&1
	python3 scripts/antenna_report.py $(3)/antenna.lyrdb | tee $(3)/antenna.rpt
endef

antenna-check antenna-check-lane antenna-check-selftest tm2-space-check tm2-space-check-selftest: SHELL := /bin/bash
antenna-check antenna-check-lane antenna-check-selftest tm2-space-check tm2-space-check-selftest: .SHELLFLAGS := -o pipefail -ec

# The whole top, lanes and SRAMs included
antenna-check: $(ANTENNA_DIR)/strict.drc
	$(call antenna_run,$(ANTENNA_TOP_GDS),ftrk,$(ANTENNA_DIR)/ftrk)

# The lane alone, its SRAMs included
antenna-check-lane: $(ANTENNA_DIR)/strict.drc
	$(call antenna_run,$(ANTENNA_LANE_GDS),ftrk_lane,$(ANTENNA_DIR)/ftrk_lane)

# Passes when the check fails on a gate whose Metal1 plate joins no diffusion, and on one whose
# diode only Metal2 joins, and passes once a diode joins the plate on Metal1
# (scripts/antenna_fixture.py)
antenna-check-selftest: $(ANTENNA_DIR)/strict.drc
	$(PYTHON_EXE) scripts/antenna_fixture.py $(ANTENNA_DIR)/selftest
	for case in bad late good; do \
	  rm -f $(ANTENNA_DIR)/selftest/$$case.lyrdb; \
	  timeout 300 klayout -b -r $(abspath $(ANTENNA_DIR))/strict.drc -rd input=$(abspath $(ANTENNA_DIR))/selftest/$$case.gds \
	    -rd topcell=fixture -rd report=$(abspath $(ANTENNA_DIR))/selftest/$$case.lyrdb -rd threads=1 \
	    > $(ANTENNA_DIR)/selftest/$$case.log 2>&1; \
	done
	! python3 scripts/antenna_report.py $(ANTENNA_DIR)/selftest/bad.lyrdb > $(ANTENNA_DIR)/selftest/bad.rpt
	cat $(ANTENNA_DIR)/selftest/bad.rpt
	grep -q "500 from Metal1 on, over the allowance" $(ANTENNA_DIR)/selftest/bad.rpt
	! python3 scripts/antenna_report.py $(ANTENNA_DIR)/selftest/late.lyrdb > $(ANTENNA_DIR)/selftest/late.rpt
	cat $(ANTENNA_DIR)/selftest/late.rpt
	grep -q "500 from Metal1 on, over the allowance" $(ANTENNA_DIR)/selftest/late.rpt
	python3 scripts/antenna_report.py $(ANTENNA_DIR)/selftest/good.lyrdb
	@echo "antenna-check-selftest: PASS (the unprotected gate and the one that Metal2 protects failed the check, the one that Metal1 protects passed)"

# Space beside wide TopMetal2 lines (the kit's recommended rule TM2.bR), which the kit's deck
# does not find between separate lines (scripts/tm2_space.py)
TM2_DIR ?= build/tm2_space

tm2-space-check:
	@mkdir -p $(TM2_DIR)
	timeout 1800 $(PYTHON_EXE) scripts/tm2_space.py $(ANTENNA_TOP_GDS) ftrk | tee $(TM2_DIR)/ftrk.rpt

# Passes when two 8 um straps 4 um apart fail the check and 6 um apart pass it (scripts/metal_fixture.py)
tm2-space-check-selftest:
	$(PYTHON_EXE) scripts/metal_fixture.py $(TM2_DIR)/selftest
	! $(PYTHON_EXE) scripts/tm2_space.py $(TM2_DIR)/selftest/bad.gds fixture > $(TM2_DIR)/selftest/bad.rpt
	cat $(TM2_DIR)/selftest/bad.rpt
	grep -q "space 4.00 um" $(TM2_DIR)/selftest/bad.rpt
	$(PYTHON_EXE) scripts/tm2_space.py $(TM2_DIR)/selftest/good.gds fixture
	@echo "tm2-space-check-selftest: PASS (the straps 4 um apart failed the check, those 6 um apart passed)"
