# Read after flow/flow.mk, or on its own with make -f flow/exceptions.mk.
ifndef CORE_DIR
include flow/flow.mk
endif

EXCEPTION_BUILD ?= build/exceptions
EXCEPTION_TOP ?= $(TOP_DIR)
EXCEPTION_ABSTRACT ?= $(CORE_ABSTRACT)
EXCEPTION_SDC ?= constraints/ldpc_top.sdc

.PHONY: exception-report

# TIMING EXCEPTIONS
# The endpoints under each exception of the top, one mode a run, on the
# routed top and the partition's timing views. Both modes run, and the
# target fails after the last.
exception-report:
	mkdir -p $(EXCEPTION_BUILD)
	status=0; \
	for mode in func shift flow; do \
	    MODE=$$mode TOP_LAYOUT=$(EXCEPTION_TOP) CORE_ABSTRACT=$(EXCEPTION_ABSTRACT) SDC=$(EXCEPTION_SDC) \
	    REPORT=$(EXCEPTION_BUILD)/$$mode.rpt \
	    $(PNR_RUN) -log $(EXCEPTION_BUILD)/$$mode.log scripts/exception_report.tcl \
	        > $(EXCEPTION_BUILD)/$$mode.out 2>&1 || status=1; \
	    grep -h '^exceptions\|^Error' $(EXCEPTION_BUILD)/$$mode.out || { echo "exceptions $$mode: no result"; status=1; }; \
	done; \
	exit $$status
