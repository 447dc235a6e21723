# Hemstitch-LDPC build and checks. Tool commands come from tools/tools.mk.

PYTHON ?= python3
.DEFAULT_GOAL := all
BUILD  ?= build

-include flow/flow.mk
-include flow/scan.mk
-include flow/ci.mk
-include flow/route.mk
-include flow/signoff.mk
-include flow/exceptions.mk
-include flow/checks.mk
-include flow/proofs.mk
-include flow/shift_reset.mk

.PHONY: all model-test vectors vectors-check bank-map cycles model-report units core-regress bench early ci signoff clean

all: ci

# REFERENCE MODEL
model-test:
	$(PYTHON) -m model.selftest

vectors:
	$(PYTHON) -m model.vectors generate

vectors-check:
	$(PYTHON) -m model.vectors check

bank-map:
	$(PYTHON) scripts/check_bank_map.py

cycles:
	$(PYTHON) -m model.cycles

model-report:
	$(PYTHON) -m model.report

# RTL UNIT TESTS
units:
	bash tests/unit/run.sh

core-regress:
	bash tests/unit/core_regress.sh

# SIGN-OFF GROUPS USED WHILE WORKING
bench:
	signoff run signoff/ldpc_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
