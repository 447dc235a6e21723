# Paths count from the project root, where the top Makefile includes this file.
PYTHON ?= python3
CHECKS_BUILD ?= build/checks

.PHONY: bank-map-corrupt decap-missing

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
