# Read after flow/flow.mk. Paths count from the project root.
PROOF_BUILD ?= build/proofs
PROOF_WALL ?= 600

.PHONY: survivor-proofs survivor-proofs-broken proof-fine-bit1-position20 proof-tag-every-idle

# CHANGES
# Each change is a sed expression on one RTL file, named after what it does.
# Position 20 of the write funnel reads lane 16 or 17 in place of 18 or 19,
# all of them empty. Position 8 reads lane 4 or 5 in place of 6 or 7, which
# carry data, so that change must fail its proof.
FINE_BIT1_POSITION20 := /fine_lanes\[position\] =/s/% 24\]/% 24 \& ~(position == 20 ? 2 : 0)]/
FINE_BIT1_POSITION8 := /fine_lanes\[position\] =/s/% 24\]/% 24 \& ~(position == 8 ? 2 : 0)]/
TAG_EVERY_IDLE := /^ *IDLE: begin$$/a\                    tag_q <= frame_tag;

# CHANGED COPY
# $(1) name, $(2) the unit's RTL files, $(3) the changed file, $(4) the
# variable that holds the change. The copy must differ from the original in
# exactly one line, so a change that no longer applies stops the target.
change_copy = rm -rf $(PROOF_BUILD)/$(1) && mkdir -p $(PROOF_BUILD)/$(1)/rtl && cp $(2) $(PROOF_BUILD)/$(1)/rtl/ && \
	sed -e '$($(4))' rtl/$(3) > $(PROOF_BUILD)/$(1)/rtl/$(3) && \
	if [ "$$(diff rtl/$(3) $(PROOF_BUILD)/$(1)/rtl/$(3) | grep -c '^>')" != 1 ]; then \
	    echo "FAIL $(1): $(4) does not change exactly one line of rtl/$(3)"; exit 1; \
	fi

# PROOF
# $(1) name, $(2) top module, $(3) the unit's RTL files, $(4) reset or empty.
# The changed copy is proved against the original RTL.
prove_change = DESIGN=$(2) RTL_FILES="$(3)" CHANGED_FILES="$(addprefix $(PROOF_BUILD)/$(1)/rtl/,$(notdir $(3)))" \
	EQUIV_DIR=$(PROOF_BUILD)/$(1)/equiv EQUIV_LIBS="$(STDCELL_SLOW) $(SRAM_SLOW)" EQUIV_BLACKBOXES=$(SRAM) \
	EQUIV_CLOCKS=clk EQUIV_RESET=$(4) EQUIV_WALL=$(PROOF_WALL) SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) \
	bash tools/equiv_change.sh > $(PROOF_BUILD)/$(1)/proof.log 2>&1

# $(1) name, $(2) top module, $(3) the unit's RTL files, $(4) the changed
# file, $(5) the variable that holds the change, $(6) reset or empty.
survivor_proof = $(call change_copy,$(1),$(3),$(4),$(5)) && \
	if $(call prove_change,$(1),$(2),$(3),$(6)); then \
	    echo "proved $(1) ($(2)): $$(head -n 1 $(PROOF_BUILD)/$(1)/proof.log)"; \
	else \
	    cat $(PROOF_BUILD)/$(1)/proof.log; echo "FAIL $(1): not proved"; exit 1; \
	fi

# The idle-tag change has no proof: the equivalence checker ends without an
# answer, so it is left out of the set and runs only on its own target.
survivor-proofs: proof-fine-bit1-position20
	@echo "PASS survivor-proofs"

# The funnel alone carries the claim, since lanes 12 to 23 are constant inside
# it.
proof-fine-bit1-position20: tools/equiv_change.sh tools/synth_proof.tcl rtl/ldpc_write_funnel.sv
	@$(call survivor_proof,fine_bit1_position20,ldpc_write_funnel,rtl/ldpc_write_funnel.sv,ldpc_write_funnel.sv,FINE_BIT1_POSITION20,)

# The tag register differs from the original in every idle cycle, so only the
# core's outputs can be equal.
proof-tag-every-idle: tools/equiv_change.sh tools/synth_proof.tcl $(CORE_RTL)
	@$(call survivor_proof,tag_every_idle,ldpc_core,$(CORE_RTL),ldpc_sequencer.sv,TAG_EVERY_IDLE,rst_n=0)

# PROOF OF A CHANGE THAT MATTERS
# The same proof on a change that is not equivalent must end with a
# difference (exit 1). A proof, no answer or a setup fault fails the target.
survivor-proofs-broken: tools/equiv_change.sh tools/synth_proof.tcl rtl/ldpc_write_funnel.sv
	@$(call change_copy,fine_bit1_position8,rtl/ldpc_write_funnel.sv,ldpc_write_funnel.sv,FINE_BIT1_POSITION8)
	@status=0; $(call prove_change,fine_bit1_position8,ldpc_write_funnel,rtl/ldpc_write_funnel.sv,) || status=$$?; \
	cat $(PROOF_BUILD)/fine_bit1_position8/proof.log; \
	if [ $$status != 1 ]; then \
	    echo "FAIL survivor-proofs-broken: fine_bit1_position8 ended with $$status, not with a difference"; exit 1; \
	fi
	@echo "PASS survivor-proofs-broken: fine_bit1_position8 differs from the original"
