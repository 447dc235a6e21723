# Paths count from the project root, where the top Makefile includes this file
# after flow/flow.mk.
CI_BUILD ?= build/ci
SIGNOFF_BUILD ?= build/signoff

# Set to 1 once the flow stitches scan chains. Until then the floorplan check
# reports scan as not stitched and does not fail on it.
SCAN_STITCHED ?= 0

.PHONY: ci-core-floorplan ci-top-floorplan final-core-floorplan final-top-floorplan ci-core-equiv early-core early-top

# FLOORPLAN AND SCAN TARGETS
# The core's chain lengths are written for the top, whose chains run through
# the cores.
floorplan_check = cd $(CURDIR) && mkdir -p $(CI_BUILD) && DESIGN=$(1) LAYOUT=$(2) SCAN_STITCHED=$(SCAN_STITCHED) \
	$(3) $(PNR_RUN) -log $(CI_BUILD)/$(1)_floorplan.log scripts/check_floorplan.tcl

ci-core-floorplan: $(CORE_DIR)/global_place.odb scripts/check_floorplan.tcl
	rm -f $(CI_BUILD)/ldpc_core_chains.txt
	$(call floorplan_check,ldpc_core,$<,SYNTH_NETLIST=$(CORE_DIR)/synth/ldpc_core.v CHAIN_REPORT=$(CI_BUILD)/ldpc_core_chains.txt)

ci-top-floorplan: $(TOP_DIR)/global_place.odb scripts/check_floorplan.tcl ci-core-floorplan
	$(call floorplan_check,ldpc_top,$<,PARTITION_CHAINS=$(CI_BUILD)/ldpc_core_chains.txt)

# The same targets on the finished layouts, where the spare groups are in.
final-core-floorplan: $(CORE_DIR)/final.odb scripts/check_floorplan.tcl
	$(call floorplan_check,ldpc_core_final,$<,DESIGN=ldpc_core SYNTH_NETLIST=$(CORE_DIR)/synth/ldpc_core.v \
		CHAIN_REPORT=$(CI_BUILD)/ldpc_core_final_chains.txt)

final-top-floorplan: $(TOP_DIR)/final.odb scripts/check_floorplan.tcl final-core-floorplan
	$(call floorplan_check,ldpc_top_final,$<,DESIGN=ldpc_top PARTITION_CHAINS=$(CI_BUILD)/ldpc_core_final_chains.txt)

# EQUIVALENCE
# The last netlist of the CI flow against the core's RTL, with the SRAMs
# compared at their pins.
ci-core-equiv: $(CORE_DIR)/global_place.odb tools/equiv.sh
	DESIGN=ldpc_core RTL_FILES="$(CORE_RTL)" NETLIST=$(CORE_DIR)/global_place.v STAGES=$(CORE_DIR)/synth/stages \
	SYNTH_RECORD=$(CORE_DIR)/synth/record.json \
	EQUIV_DIR=$(CI_BUILD)/equiv_core EQUIV_LIBS="$(STDCELL_SLOW) $(SRAM_SLOW)" EQUIV_BLACKBOXES=$(SRAM) \
	EQUIV_CLOCKS=clk SYNTH=$(SYNTH) EQUIV=$(EQUIV) bash tools/equiv.sh

# EARLY SIGN-OFF
# The core is judged on its placed DEF. CI places no top, so the top is judged
# on a netlist of its own synthesis with the core as a black box, which needs
# no core views. Where the flow has written them, sign-off reads them too.
TOP_NETLIST := $(CI_BUILD)/ldpc_top_synth/ldpc_top.v

$(TOP_NETLIST): $(TOP_RTL) constraints/ldpc_top.sdc tools/synth.tcl
	mkdir -p $(@D)
	DESIGN=ldpc_top SYNTH_DIR=$(@D) RTL_FILES="$(TOP_RTL)" SDC=constraints/ldpc_top.sdc \
	SYNTH_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF)" SYNTH_LIBS="$(STDCELL_SLOW)" \
	SYNTH_MACRO_LIBS="$(SRAM_SLOW)" SYNTH_BLACKBOXES="ldpc_core" \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

early-core: $(CORE_DIR)/global_place.odb
	signoff run signoff/ldpc_core.toml -D flow=$(FLOW_BUILD) --early $(CORE_DIR)/global_place.def \
	    --out $(SIGNOFF_BUILD)/early_core

early-top: $(TOP_NETLIST)
	signoff run signoff/ldpc_top.toml -D flow=$(FLOW_BUILD) --early $< --out $(SIGNOFF_BUILD)/early_top
