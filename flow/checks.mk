# Paths count from the project root, where the top Makefile includes this file.
PYTHON ?= python3
CHECKS_BUILD ?= build/checks

.PHONY: bank-map-corrupt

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
