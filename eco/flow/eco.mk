# Read by the top Makefile after flow/route.mk.

# RELEASE 1.2 SOURCE
# Release 1.1's RTL, testbench and model stay in rtl/, tb/ and model/. The
# change is a set of patches applied to a copy, which the ECO's sign-off reads.
ECO_BUILD ?= $(BUILD)/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/*.patch)

.PHONY: eco-source

eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE)/design.json: $(ECO_PATCHES) design.json scripts/eco_design.py $(wildcard rtl/*.sv tb/*.sv model/*.py)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py design.json $(ECO_SOURCE) > $@.tmp
	mv $@.tmp $@

# RELEASE 1.2 SYNTHESIS
# The patched RTL is synthesized only as the reference of the ECO's
# equivalence check. The layout keeps 1.1's cells.
ECO_RTL = $(call design_files,$(ECO_SOURCE)/design.json)
ECO_SYNTH := $(ECO_BUILD)/synth/ldpc_top.v

.PHONY: eco-synth metal-eco gds-eco signoff-eco

eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_SOURCE)/design.json constraints/ldpc_top.sdc tools/synth.tcl $(CORE_ABSTRACT)/ldpc_core.lef
	mkdir -p $(@D)
	DESIGN=ldpc_top SYNTH_DIR=$(@D) RTL_FILES="$(ECO_RTL)" SDC=constraints/ldpc_top.sdc \
	SYNTH_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) $(CORE_ABSTRACT)/ldpc_core.lef" \
	SYNTH_LIBS="$(STDCELL_SLOW)" SYNTH_MACRO_LIBS="$(SRAM_SLOW) $(CORE_ABSTRACT)/ldpc_core_slow.lib" \
	SYNTH_BLACKBOXES="ldpc_core" \
	$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# METAL-ONLY ECO
# The stage starts from a copy of the finished 1.1 top of this build and
# writes to a folder of its own. Its start DEF is the frozen check's reference.
ECO_DIR ?= $(FLOW_BUILD)/ldpc_top_eco

CORE_VIEWS = $(CORE_DIR)/final.gds $(CORE_ABSTRACT)/ldpc_core.lef \
	$(foreach corner,slow typ fast,$(CORE_ABSTRACT)/ldpc_core_$(corner).lib)

metal-eco: $(ECO_DIR)/final.odb
gds-eco: $(ECO_DIR)/final.gds

$(ECO_DIR)/start.odb: $(TOP_DIR)/final.odb $(CORE_VIEWS)
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	cp $(TOP_DIR)/final.odb $@
	cp $(TOP_DIR)/final.def $(ECO_DIR)/start.def
	sha256sum $(CORE_VIEWS) > $(ECO_DIR)/core_views.sha256

$(ECO_DIR)/final.odb: $(ECO_DIR)/start.odb flow/metal_eco.tcl flow/ldpc_top/metal_eco.tcl
	$(call pnr_stage_in,ldpc_top,metal_eco,$(ECO_DIR))

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(CORE_DIR)/final.gds flow/stream.py
	$(KLAYOUT_PYTHON) flow/stream.py $(ECO_DIR)/final.def $@ --map $(LAYER_MAP) \
	    --lef $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) $(CORE_ABSTRACT)/ldpc_core.lef \
	    --cells $(STDCELL_GDS) $(SRAM_GDS) $(CORE_DIR)/final.gds

# SIGN-OFF
signoff-eco: $(ECO_DIR)/final.gds $(ECO_SYNTH)
	$(call signoff_run,ldpc_top_eco) -D eco=$(ECO_BUILD)

# PARTITION UNCHANGED
# The core in the ECO's GDS equals the one in 1.1's, and its GDS, LEF and
# Liberty still have the checksums taken when the ECO began. The second
# target gives the same check a list with one checksum altered, and passes
# only if the check fails.
.PHONY: eco-core-unchanged eco-core-unchanged-broken

eco-core-unchanged: $(ECO_DIR)/final.gds
	$(KLAYOUT_PYTHON) scripts/compare_core.py $(TOP_DIR)/final.gds $(ECO_DIR)/final.gds --views $(ECO_DIR)/core_views.sha256

eco-core-unchanged-broken: $(ECO_DIR)/final.gds
	sed '1s/^./x/' $(ECO_DIR)/core_views.sha256 > $(ECO_DIR)/core_views_broken.sha256
	if $(KLAYOUT_PYTHON) scripts/compare_core.py $(TOP_DIR)/final.gds $(ECO_DIR)/final.gds \
	    --views $(ECO_DIR)/core_views_broken.sha256; then \
	    echo "eco-core-unchanged-broken: the check passed an altered checksum"; exit 1; \
	else echo "eco-core-unchanged-broken: the check failed as it must"; fi

# LAYOUT CELLS UNCHANGED
# The project's own count of added, removed, moved and resized cells, from
# the components of the start and final DEF. The second target moves one
# cell in a copy and passes only if the count fails.
.PHONY: eco-cells-unchanged eco-cells-unchanged-broken

eco-cells-unchanged: $(ECO_DIR)/final.odb
	$(PYTHON) scripts/compare_cells.py $(ECO_DIR)/start.def $(ECO_DIR)/final.def

eco-cells-unchanged-broken: $(ECO_DIR)/final.odb
	cp $(ECO_DIR)/final.def $(ECO_DIR)/moved_cell.def
	$(PYTHON) tests/faults/move_cell.py $(ECO_DIR)/moved_cell.def
	if $(PYTHON) scripts/compare_cells.py $(ECO_DIR)/start.def $(ECO_DIR)/moved_cell.def; then \
	    echo "eco-cells-unchanged-broken: the count passed a moved cell"; exit 1; \
	else echo "eco-cells-unchanged-broken: the count failed as it must"; fi

# SCAN SHIFT OF RELEASE 1.2
# The shift simulation runs through every chain of the ECO's final netlist,
# with the core's final netlist.
.PHONY: scan-sim-eco

scan-sim-eco: $(ECO_DIR)/final.odb tests/scan/ldpc_top_scan_tb.sv $(SCAN_CHECKS)
	mkdir -p $(SCAN_BUILD)/sim
	$(call chain_lengths,$(TOP_DIR)/scan_chains.rpt,$(SCAN_BUILD)/sim/eco_lengths.txt)
	$(call run_sim,ldpc_top_scan_tb,tests/scan/ldpc_top_scan_tb.sv $(SCAN_CHECKS) $(KIT_CELLS) \
		$(ECO_DIR)/final.v $(CORE_DIR)/final.v +chains=$(SCAN_BUILD)/sim/eco_lengths.txt,$(SCAN_BUILD)/sim/eco.log)
	grep '^chain' $(SCAN_BUILD)/sim/eco.log

# PICTURES
.PHONY: eco-pictures

eco-pictures: runs/ldpc_top_eco_region.png runs/ldpc_top_eco_route.png

runs/ldpc_top_eco_region.png: $(ECO_DIR)/final.odb flow/eco_picture.tcl
	cd $(CURDIR) && RUN_DIR=$(ECO_DIR) CORE_ABSTRACT=$(CORE_ABSTRACT) IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -no_splash -threads $(THREADS) flow/eco_picture.tcl > $(ECO_DIR)/picture_region.log 2>&1

runs/ldpc_top_eco_route.png: $(ECO_DIR)/final.odb flow/picture.tcl
	cd $(CURDIR) && DESIGN=ldpc_top RUN_DIR=$(ECO_DIR) PICTURE_STAGE=final IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl > $(ECO_DIR)/picture_route.log 2>&1

# BENCH OF RELEASE 1.2
.PHONY: eco-bench

eco-bench: $(ECO_SOURCE)/design.json
	signoff run signoff/ldpc_top_eco.toml --only lock,design,bench --out $(BUILD)/signoff/eco_bench
