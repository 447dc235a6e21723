THREADS ?= 4

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

SYNTH ?= gatesyn
SYNTH_SCRIPT := $(dir $(lastword $(MAKEFILE_LIST)))synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(@D)/record.json $(SYNTH_SCRIPT)
SYNTH_ELAB = $(SYNTH) $(TOOLS_DIR)/elaborate.tcl

# Cells barred from synthesis: pads, the plain latch clock gate, the scan and
# set/reset flops that the scan step or nobody uses, and the layout-only cells.
SYNTH_DONT_USE ?= sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_dfrbp_2 \
	sg13g2_dlygate* sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_ebufn*

PNR ?= laypnr
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

SIM ?= poppy
SIM_RUN = $(SIM) sim --build-threads $(THREADS)
SIM_BATCH = $(TOOLS_DIR)/sim_batch.sh $(SIM)
SIM_LINT = $(SIM) verilate --lint-only -Wall

EQUIV ?= eqcheck
EQUIV_RUN = $(EQUIV) --config

# Simulator flags that project make files pass through variables
SIM_TOP_FLAG ?= --top
SIM_DEFINE_FLAG ?= +define+
SIM_SEED_FLAG ?= --seed

export THREADS SYNTH_DONT_USE SYNTH_ELAB SIM_RUN SIM_BATCH SIM_LINT SIM_TOP_FLAG SIM_DEFINE_FLAG SIM_SEED_FLAG

# The four tools must be on PATH before any step runs.
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
