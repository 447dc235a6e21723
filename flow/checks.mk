# Paths count from the project root, where the top Makefile includes this file.
PYTHON ?= python3
CHECKS_BUILD ?= build/checks

.PHONY: bank-map-corrupt decap-missing antenna-strict antenna-strict-bad

# BANK MAP ON CORRUPTED TABLES
# Every corruption must make the check fail with its own result line. A run
# that passes, or stops without the check's last line, fails the target.
BANK_MAP_CORRUPTIONS := swap-macros swap-blocks shift-region

bank-map-corrupt: bank-map
	mkdir -p $(CHECKS_BUILD)
	@for kind in $(BANK_MAP_CORRUPTIONS); do \
	    log=$(CHECKS_BUILD)/bank_map_$$kind.log; \
	    if $(PYTHON) scripts/check_bank_map.py --corrupt $$kind > $$log 2>&1; then \
	        echo "FAIL bank-map-corrupt: $$kind passed, see $$log"; exit 1; \
	    fi; \
	    if ! grep -q '^corrupted map: ' $$log || ! grep -q '^bank map FAILED' $$log; then \
	        tail -5 $$log; echo "FAIL bank-map-corrupt: $$kind did not run to its result, see $$log"; exit 1; \
	    fi; \
	    echo "$$kind: $$(grep -m 1 '^FAIL' $$log | cut -c 7-); $$(tail -n 1 $$log)"; \
	done
	@echo "PASS bank-map-corrupt: $(words $(BANK_MAP_CORRUPTIONS)) corrupted maps fail"

# FINISH WITHOUT DECAP
# The core's finishing stage runs on a copy of its ECO database whose fill
# and decap cells were removed, as an ECO round that refills with plain fill
# would leave it. The stage must stop on its decap count.
DECAP_MISSING_DIR := $(CHECKS_BUILD)/decap_missing

decap-missing: $(CORE_DIR)/eco.odb $(DECAP_VALUES)
	rm -rf $(DECAP_MISSING_DIR)
	mkdir -p $(DECAP_MISSING_DIR)
	LAYOUT=$(CORE_DIR)/eco.odb OUTPUT=$(DECAP_MISSING_DIR)/eco.odb \
	    $(PNR_RUN) -log $(DECAP_MISSING_DIR)/remove_fill.log scripts/remove_fill.tcl > /dev/null
	@if $(call pnr_stage_in,ldpc_core,finish,$(DECAP_MISSING_DIR)) > $(DECAP_MISSING_DIR)/finish.out 2>&1; then \
	    echo "FAIL decap-missing: the finishing stage passed without decap cells"; exit 1; \
	fi
	@grep -q 'FLW-0098.*no decap cells' $(DECAP_MISSING_DIR)/finish.log || \
	    { tail -5 $(DECAP_MISSING_DIR)/finish.out; echo "FAIL decap-missing: stopped for another reason"; exit 1; }
	@echo "PASS decap-missing: $$(grep -m 1 'FLW-0097' $(DECAP_MISSING_DIR)/finish.log | sed 's/.*FLW-0097\] //'), and the stage stops"

# STRICTER ANTENNA CHECK
# The kit's antenna deck, which sign-off's checks do not replace here, takes
# a net as protected once any diode joins it, even one that only a higher
# metal reaches. A run-time copy of the deck, written by
# scripts/antenna_strict.py, counts each layer's ratio only where no diode is
# joined yet and holds every net to the limit without a diode. It reads each
# finished GDS, the core's and the top's. Each run is single-threaded for most
# of its time, so the two run side by side. A missing GDS or report, or any
# reported item, fails the target.
ANTENNA_BUILD := $(CHECKS_BUILD)/antenna
ANTENNA_THREADS ?= 4
ANTENNA_LAYOUTS := ldpc_core ldpc_top
antenna_run = rm -f $(ANTENNA_BUILD)/$(2).lyrdb; \
	test -f $(1) || { echo "FAIL antenna-strict: missing $(1)"; exit 1; }; \
	klayout -b -r $(ANTENNA_BUILD)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(3) \
	    -rd report=$(abspath $(ANTENNA_BUILD))/$(2).lyrdb -rd threads=$(ANTENNA_THREADS) \
	    > $(ANTENNA_BUILD)/$(2).log 2>&1 || { tail -5 $(ANTENNA_BUILD)/$(2).log; \
	    echo "FAIL antenna-strict: the deck stopped on $(1)"; exit 1; }; \
	$(PYTHON) scripts/antenna_strict.py report $(ANTENNA_BUILD)/$(2).lyrdb

$(ANTENNA_BUILD)/strict.drc: scripts/antenna_strict.py
	mkdir -p $(@D)
	$(PYTHON) scripts/antenna_strict.py deck $@

antenna-strict-%: $(ANTENNA_BUILD)/strict.drc
	@$(call antenna_run,$(FLOW_BUILD)/$*/final.gds,$*,$*)

antenna-strict: $(addprefix antenna-strict-,$(ANTENNA_LAYOUTS))
	@echo "PASS antenna-strict: $(ANTENNA_LAYOUTS)"

# A small layout whose gate has 400 times its area in Metal1, with a diode
# that only Metal2 joins: the stricter deck must report it.
antenna-strict-bad: $(ANTENNA_BUILD)/strict.drc
	$(KLAYOUT_PYTHON) scripts/antenna_strict.py bad $(ANTENNA_BUILD)/bad.gds
	@if $(call antenna_run,$(ANTENNA_BUILD)/bad.gds,bad,antenna_bad); then \
	    echo "FAIL antenna-strict-bad: the bad layout passed"; exit 1; fi
	@grep -q "<category>'Ant.b_Metal1'</category>" $(ANTENNA_BUILD)/bad.lyrdb || \
	    { echo "FAIL antenna-strict-bad: no Ant.b_Metal1 item for the bad layout"; exit 1; }
	@echo "PASS antenna-strict-bad: the bad layout fails on Ant.b_Metal1"
