# Paths count from the project root, where the top Makefile includes this file.
include tools/tools.mk

FLOW_BUILD ?= build/flow
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_SLOW := $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
STDCELL_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF := $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef

# RTL FILES
# The design files come from designs/NAME.json and design.json once they
# exist, else from every source in rtl/.
design_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)),$(wildcard rtl/*.sv))
CORE_RTL ?= $(call design_files,designs/ldpc_core.json)
TOP_RTL ?= $(call design_files,design.json)

CORE_DIR := $(FLOW_BUILD)/ldpc_core
TOP_DIR := $(FLOW_BUILD)/ldpc_top
CORE_ABSTRACT := $(CORE_DIR)/abstract

# Every stage runs from the project's root and logs into its level's folder.
pnr_stage_in = cd $(CURDIR) && DESIGN=$(1) RUN_DIR=$(3) STAGE=$(2) CORE_ABSTRACT=$(CORE_ABSTRACT) \
	$(PNR_RUN) -log $(3)/$(2).log flow/$(2).tcl
pnr_stage = $(call pnr_stage_in,$(1),$(2),$(FLOW_BUILD)/$(1))

.PHONY: synth-core floorplan-core place-core clock-core abstract-core synth-top floorplan-top place-top \
	pictures ci-core-place flow-clean

# CORE
synth-core: $(CORE_DIR)/synth/ldpc_core.v
floorplan-core: $(CORE_DIR)/floorplan.odb
place-core: $(CORE_DIR)/place.odb
clock-core: $(CORE_DIR)/clock.odb
abstract-core: $(CORE_ABSTRACT)/ldpc_core.lef

$(CORE_DIR)/synth/ldpc_core.v: $(CORE_RTL) constraints/ldpc_core.sdc tools/synth.tcl
	mkdir -p $(@D)
	DESIGN=ldpc_core SYNTH_DIR=$(@D) RTL_FILES="$(CORE_RTL)" SDC=constraints/ldpc_core.sdc \
	SYNTH_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF)" SYNTH_LIBS="$(STDCELL_SLOW)" \
	SYNTH_MACRO_LIBS="$(SRAM_SLOW)" SYNTH_BLACKBOXES="" \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

$(CORE_DIR)/floorplan.odb: $(CORE_DIR)/synth/ldpc_core.v flow/floorplan.tcl flow/ldpc_core/*.tcl flow/lib/*.tcl
	$(call pnr_stage,ldpc_core,floorplan)

$(CORE_DIR)/global_place.odb: $(CORE_DIR)/floorplan.odb flow/global_place.tcl
	$(call pnr_stage,ldpc_core,global_place)

$(CORE_DIR)/place.odb: $(CORE_DIR)/global_place.odb flow/place.tcl flow/spares.tcl
	$(call pnr_stage,ldpc_core,place)

# CLOCK TREE
$(CORE_DIR)/clock.odb: $(CORE_DIR)/place.odb flow/clock.tcl flow/ldpc_core/clock.tcl
	$(call pnr_stage,ldpc_core,clock)

# Synthesis, floorplan, grid and global placement of the core, failing on
# any of the checks in flow/lib/checks.tcl.
ci-core-place: $(CORE_DIR)/global_place.odb

# TOP
synth-top: $(TOP_DIR)/synth/ldpc_top.v
floorplan-top: $(TOP_DIR)/floorplan.odb
place-top: $(TOP_DIR)/place.odb

$(TOP_DIR)/synth/ldpc_top.v: $(TOP_RTL) constraints/ldpc_top.sdc tools/synth.tcl $(CORE_ABSTRACT)/ldpc_core.lef
	mkdir -p $(@D)
	DESIGN=ldpc_top SYNTH_DIR=$(@D) RTL_FILES="$(TOP_RTL)" SDC=constraints/ldpc_top.sdc \
	SYNTH_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) $(CORE_ABSTRACT)/ldpc_core.lef" \
	SYNTH_LIBS="$(STDCELL_SLOW)" SYNTH_MACRO_LIBS="$(SRAM_SLOW) $(CORE_ABSTRACT)/ldpc_core_slow.lib" \
	SYNTH_BLACKBOXES="ldpc_core" \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth/ldpc_top.v flow/floorplan.tcl flow/ldpc_top/*.tcl flow/lib/*.tcl
	$(call pnr_stage,ldpc_top,floorplan)

$(TOP_DIR)/global_place.odb: $(TOP_DIR)/floorplan.odb flow/global_place.tcl
	$(call pnr_stage,ldpc_top,global_place)

$(TOP_DIR)/place.odb: $(TOP_DIR)/global_place.odb flow/place.tcl flow/spares.tcl
	$(call pnr_stage,ldpc_top,place)

# PICTURES
# The router draws nothing, so the open layout viewer renders the placed DEFs.
pictures: runs/ldpc_core_place.png runs/ldpc_top_place.png

runs/%_place.png: $(FLOW_BUILD)/%/place.odb flow/picture.tcl
	cd $(CURDIR) && DESIGN=$* RUN_DIR=$(FLOW_BUILD)/$* IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl > $(FLOW_BUILD)/$*/picture.log 2>&1

flow-clean:
	rm -rf $(FLOW_BUILD)
