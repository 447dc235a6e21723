# Read after flow/scan.mk, whose variables and rules it uses.
SHIFT_RESET_BUILD ?= $(SCAN_BUILD)/shift_reset

.PHONY: scan-reset-in-shift

# RESETS PULSED DURING SHIFT
# Each run pulses one reset port in mid-shift and must stop on the testbench's
# reset assertion with that port low. A run that passes, or that stops for any
# other reason, fails the target.
shift_reset_run = log=$(SHIFT_RESET_BUILD)/$(1)_$(3).log; \
	if timeout $(SIM_LIMIT) $(SIM_RUN) $(SIM_TOP_FLAG) $(1) $(2) +shift_reset=$(3) > $$log 2>&1; then \
	    echo "FAIL scan-reset-in-shift: $(1) passed with $(3) pulsed, see $$log"; exit 1; \
	fi; \
	if ! grep -q "reset asserted in shift:.* $(3)=0" $$log; then \
	    tail -5 $$log; echo "FAIL scan-reset-in-shift: $(1) did not stop on the reset assertion, see $$log"; exit 1; \
	fi; \
	echo "$(1), $(3) pulsed: $$(grep -m 1 -o 'reset asserted in shift:.*' $$log)"

scan-reset-in-shift: $(CORE_DIR)/place.odb $(TOP_DIR)/place.odb tests/scan/ldpc_core_scan_tb.sv \
		tests/scan/ldpc_top_scan_tb.sv $(SCAN_CHECKS)
	mkdir -p $(SHIFT_RESET_BUILD)
	$(call chain_lengths,$(CORE_DIR)/scan_chains.rpt,$(SHIFT_RESET_BUILD)/core_lengths.txt)
	$(call chain_lengths,$(TOP_DIR)/scan_chains.rpt,$(SHIFT_RESET_BUILD)/top_lengths.txt)
	@$(call shift_reset_run,ldpc_core_scan_tb,tests/scan/ldpc_core_scan_tb.sv $(SCAN_CHECKS) $(KIT_CELLS) \
		$(CORE_DIR)/place.v +chains=$(SHIFT_RESET_BUILD)/core_lengths.txt,rst_n)
	@for port in rst_n axil_rst_n dmd_rst_n; do \
	    $(call shift_reset_run,ldpc_top_scan_tb,tests/scan/ldpc_top_scan_tb.sv $(SCAN_CHECKS) $(KIT_CELLS) \
		$(TOP_DIR)/place.v $(CORE_DIR)/place.v +chains=$(SHIFT_RESET_BUILD)/top_lengths.txt,$$port); \
	done
	@echo "PASS scan-reset-in-shift: every reset pulsed in shift stops its testbench"
