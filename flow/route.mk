# Read after flow/flow.mk, or on its own with make -f flow/route.mk.
ifndef CORE_DIR
include flow/flow.mk
endif

# Detailed routing may take twice the threads of the other stages.
ROUTE_THREADS ?= 8
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
STDCELL_GDS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(KIT_REF)/sg13g2_sram/gds/$(SRAM).gds
SIGNOFF_OUT ?= build/signoff
DECAP_VALUES := $(FLOW_BUILD)/decap/capacitance.txt
export DECAP_VALUES

.PHONY: cts-core route-core eco-core finish-core gds-core cts-top route-top eco-top finish-top gds-top \
	signoff-core signoff-top route-pictures

# DECAP CAPACITANCE
# The simulator reads the kit's own start-up file, which finds the models and
# cell netlists, from a copy beside the run.
$(DECAP_VALUES): scripts/decap_capacitance.sp
	mkdir -p $(@D)
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $(@D)/
	cd $(@D) && PDK=ihp-sg13g2 ngspice -b $(CURDIR)/scripts/decap_capacitance.sp > run.log 2>&1
	grep '^sg13g2_decap_' $(@D)/run.log > $@.new
	test $$(wc -l < $@.new) -eq 2 || { cat $(@D)/run.log; exit 1; }
	mv $@.new $@

# CORE
cts-core: $(CORE_DIR)/clock.odb
route-core: $(CORE_DIR)/route.odb
eco-core: $(CORE_DIR)/eco.odb
finish-core: $(CORE_DIR)/final.odb
gds-core: $(CORE_DIR)/final.gds

$(CORE_DIR)/route.odb: $(CORE_DIR)/clock.odb flow/route.tcl
	$(call pnr_stage,ldpc_core,route)
$(CORE_DIR)/route.odb: THREADS = $(ROUTE_THREADS)

$(CORE_DIR)/eco.odb: $(CORE_DIR)/route.odb flow/eco.tcl flow/ldpc_core/eco.tcl flow/lib/eco_round.tcl
	$(call pnr_stage,ldpc_core,eco)
$(CORE_DIR)/eco.odb: THREADS = $(ROUTE_THREADS)

$(CORE_DIR)/final.odb: $(CORE_DIR)/eco.odb flow/finish.tcl $(DECAP_VALUES)
	$(call pnr_stage,ldpc_core,finish)

$(CORE_DIR)/final.gds: $(CORE_DIR)/final.odb flow/stream.py
	$(KLAYOUT_PYTHON) flow/stream.py $(CORE_DIR)/final.def $@ --map $(LAYER_MAP) \
	    --lef $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) --cells $(STDCELL_GDS) $(SRAM_GDS)

# PARTITION VIEWS
# The top reads the routed core's LEF and one Liberty view a corner. Each
# view is written in a session of its own, since a session with several
# corners gives every view the slow clock-to-output.
$(CORE_ABSTRACT)/ldpc_core.lef: $(CORE_DIR)/final.odb flow/abstract.tcl
	mkdir -p $(@D)
	for corner in slow typ fast; do \
	    CORNER=$$corner TIMING_VIEW=1 DESIGN=ldpc_core RUN_DIR=$(CORE_DIR) \
	    $(PNR_RUN) -log $(CORE_DIR)/abstract_$$corner.log flow/abstract.tcl || exit 1; \
	done

# TOP
cts-top: $(TOP_DIR)/clock.odb
route-top: $(TOP_DIR)/route.odb
eco-top: $(TOP_DIR)/eco.odb
finish-top: $(TOP_DIR)/final.odb
gds-top: $(TOP_DIR)/final.gds

$(TOP_DIR)/clock.odb: $(TOP_DIR)/place.odb flow/clock.tcl flow/ldpc_top/clock.tcl
	$(call pnr_stage,ldpc_top,clock)

$(TOP_DIR)/route.odb: $(TOP_DIR)/clock.odb flow/route.tcl
	$(call pnr_stage,ldpc_top,route)
$(TOP_DIR)/route.odb: THREADS = $(ROUTE_THREADS)

$(TOP_DIR)/eco.odb: $(TOP_DIR)/route.odb flow/eco.tcl flow/ldpc_top/eco.tcl flow/lib/eco_round.tcl
	$(call pnr_stage,ldpc_top,eco)
$(TOP_DIR)/eco.odb: THREADS = $(ROUTE_THREADS)

$(TOP_DIR)/final.odb: $(TOP_DIR)/eco.odb flow/finish.tcl $(DECAP_VALUES)
	$(call pnr_stage,ldpc_top,finish)

# The core's own GDS stands in for its abstract.
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(CORE_DIR)/final.gds flow/stream.py
	$(KLAYOUT_PYTHON) flow/stream.py $(TOP_DIR)/final.def $@ --map $(LAYER_MAP) \
	    --lef $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) $(CORE_ABSTRACT)/ldpc_core.lef \
	    --cells $(STDCELL_GDS) $(SRAM_GDS) $(CORE_DIR)/final.gds

# SIGN-OFF
# Each level is judged on the outputs of this flow's build folder. A whole
# run takes most of the machine, so run one at a time. The survivor proof of
# the mutant check grows until memory runs out, which the check tolerates, but
# it can take the RTL check's reader down with it. Every process is therefore
# held to SIGNOFF_MEMORY_GB, and the proof stops there. SIGNOFF_RECORD=--record
# writes the run's figures to runs/signoff.csv instead of comparing them.
SIGNOFF_MEMORY_GB ?= 32
SIGNOFF_RECORD ?=
signoff_run = ulimit -v $$(($(SIGNOFF_MEMORY_GB) * 1024 * 1024)) && \
	signoff run signoff/$(1).toml -D flow=$(FLOW_BUILD) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$(1)

signoff-core: $(CORE_DIR)/final.gds
	$(call signoff_run,ldpc_core)

signoff-top: $(TOP_DIR)/final.gds
	$(call signoff_run,ldpc_top)

# PICTURES
route-pictures: runs/ldpc_core_route.png runs/ldpc_top_route.png

runs/%_route.png: $(FLOW_BUILD)/%/final.odb flow/picture.tcl
	cd $(CURDIR) && DESIGN=$* RUN_DIR=$(FLOW_BUILD)/$* PICTURE_STAGE=final IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl > $(FLOW_BUILD)/$*/picture_route.log 2>&1
