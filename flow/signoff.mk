# Read after flow/route.mk, or on its own with make -f flow/signoff.mk.
ifndef ROUTE_THREADS
include flow/route.mk
endif

FLAT_BUILD ?= build/flat
VIEWS ?= build/views
SIGNOFF_STEPS ?= $(SIGNOFF_OUT)/steps
CORE_OUT ?= $(SIGNOFF_OUT)/ldpc_core
TOP_OUT ?= $(SIGNOFF_OUT)/ldpc_top
FLAT_LIMIT ?= 1800
FLAT_SDC ?= constraints/ldpc_top.sdc

.PHONY: flat-timing views signoff

# FLAT TIMING
# Both levels' routed netlists and parasitics as sign-off wrote them, one
# mode and corner a run. Every run goes ahead, and the target fails after the
# last.
FLAT_MODES ?= func shift

flat-timing:
	mkdir -p $(FLAT_BUILD)
	status=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in slow fast; do \
	        MODE=$$mode CORNER=$$corner CORE_OUT=$(CORE_OUT) TOP_OUT=$(TOP_OUT) SDC=$(FLAT_SDC) \
	        REPORT_DIR=$(FLAT_BUILD)/$$mode/$$corner \
	        timeout $(FLAT_LIMIT) $(PNR_RUN) -log $(FLAT_BUILD)/$$mode-$$corner.log scripts/flat_timing.tcl \
	            > $(FLAT_BUILD)/$$mode-$$corner.out 2>&1 || status=1; \
	        grep -h '^flat timing\|^Error' $(FLAT_BUILD)/$$mode-$$corner.out || { echo "flat timing $$mode $$corner: no result"; status=1; }; \
	    done; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# Layout and abstract come from the flow, netlists, parasitics and the
# constraints as read from sign-off. Each mode's SDC is the one written at the
# slow corner, whose port delays name that layout's reference registers.
CORNER_NAMES := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
VIEW_TOP_DIR ?= $(TOP_DIR)
VIEW_TOP_OUT ?= $(TOP_OUT)

VIEW_FILES := $(CORE_DIR)/final.gds:ldpc_core.gds \
	$(VIEW_TOP_DIR)/final.gds:ldpc_top.gds \
	$(CORE_ABSTRACT)/ldpc_core.lef:ldpc_core.lef \
	$(foreach corner,slow typ fast,$(CORE_ABSTRACT)/ldpc_core_$(corner).lib:ldpc_core_$(corner).lib) \
	$(CORE_OUT)/layout/final.v:ldpc_core.v \
	$(VIEW_TOP_OUT)/layout/final.v:ldpc_top.v \
	$(foreach pair,$(CORNER_NAMES),$(CORE_OUT)/parasitics/$(word 2,$(subst :, ,$(pair))).spef:ldpc_core_$(word 1,$(subst :, ,$(pair))).spef) \
	$(foreach pair,$(CORNER_NAMES),$(VIEW_TOP_OUT)/parasitics/$(word 2,$(subst :, ,$(pair))).spef:ldpc_top_$(word 1,$(subst :, ,$(pair))).spef) \
	$(foreach mode,func shift,$(CORE_OUT)/timing/$(mode)/slow_1p08V_125C/effective.sdc:ldpc_core_$(mode).sdc) \
	$(foreach mode,func shift,$(VIEW_TOP_OUT)/timing/$(mode)/slow_1p08V_125C/effective.sdc:ldpc_top_$(mode).sdc)

views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	missing=0; \
	for pair in $(VIEW_FILES); do \
	    source=$${pair%%:*}; \
	    if [ -f $$source ]; then cp $$source $(VIEWS)/$${pair##*:}; else echo "missing $$source"; missing=1; fi; \
	done; \
	exit $$missing
	ls -l $(VIEWS)

# SIGN-OFF
# Every level is rebuilt from empty level folders, then judged by sign-off
# and the project's own checks. A failed step does not stop the later ones,
# except the layout, without which none of its checks can run. A level whose
# every miss is listed in signoff/pending is OPEN, which does not fail the
# target. The stricter antenna check of both finished GDS files runs beside
# the other steps from the end of the layout, since the top's run takes about
# 50 minutes on one core; its step waits for it, so its time is what is left.
signoff_step = start=$$(date +%s); \
	if $(2) > $(SIGNOFF_STEPS)/$(1).log 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	if [ $$result = PASS ] && grep -q '^SIGNOFF OPEN' $(SIGNOFF_STEPS)/$(1).log; then result=OPEN; open=1; fi; \
	printf '%-16s %s %6d s  %s\n' $(1) $$result $$(($$(date +%s) - start)) $(SIGNOFF_STEPS)/$(1).log \
	    | tee -a $(SIGNOFF_STEPS)/summary.txt

signoff:
	rm -rf $(CORE_DIR) $(TOP_DIR) $(SIGNOFF_STEPS)
	mkdir -p $(SIGNOFF_STEPS)
	status=0; open=0; \
	$(call signoff_step,layout,$(MAKE) -f flow/route.mk gds-core abstract-core gds-top); \
	if [ $$status -ne 0 ]; then tail -20 $(SIGNOFF_STEPS)/layout.log; exit 1; fi; \
	$(MAKE) -j 4 -f Makefile antenna-strict antenna-strict-bad > $(SIGNOFF_STEPS)/antenna-run.log 2>&1 & antenna_pid=$$!; \
	$(call signoff_step,signoff-core,$(MAKE) -f flow/route.mk signoff-core); \
	$(call signoff_step,signoff-top,$(MAKE) -f flow/route.mk signoff-top); \
	$(call signoff_step,scan-sim,$(MAKE) -f Makefile scan-sim-core scan-sim-top scan-reset-in-shift); \
	$(call signoff_step,xreset,$(MAKE) -f Makefile xreset-core xreset-top); \
	$(call signoff_step,flat-timing,$(MAKE) -f flow/signoff.mk flat-timing); \
	$(call signoff_step,bank-map,$(MAKE) -f Makefile bank-map); \
	$(call signoff_step,decap,$(MAKE) -f Makefile decap-missing); \
	$(call signoff_step,proofs,$(MAKE) -f Makefile survivor-proofs survivor-proofs-broken); \
	$(call signoff_step,floorplan,$(MAKE) -f Makefile ci-core-floorplan ci-top-floorplan final-top-floorplan SCAN_STITCHED=1); \
	$(call signoff_step,exceptions,$(MAKE) -f flow/exceptions.mk exception-report); \
	$(call signoff_step,views,$(MAKE) -f flow/signoff.mk views); \
	$(call signoff_step,pictures,$(MAKE) -f flow/route.mk route-pictures); \
	antenna_status=0; wait $$antenna_pid || antenna_status=$$?; \
	$(call signoff_step,antenna-strict,{ cat $(SIGNOFF_STEPS)/antenna-run.log; test $$antenna_status -eq 0; }); \
	echo; \
	grep -h '^SIGNOFF ' $(SIGNOFF_STEPS)/signoff-core.log $(SIGNOFF_STEPS)/signoff-top.log; \
	grep -h '^flat timing' $(SIGNOFF_STEPS)/flat-timing.log; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; elif [ $$open -ne 0 ]; then echo "make signoff: OPEN"; \
	else echo "make signoff: PASS"; fi; \
	exit $$status
