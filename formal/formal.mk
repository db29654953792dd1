# Sequential equivalence of the go_next reset mutant; the Makefile includes this file.
# Both targets run outside CI. The short-reset target must fail.

FORMAL := $(BUILD)/formal
FORMAL_PATCH := formal/go_next_reset.patch
# With SURVIVORS=8 the go_next proofs run on the derivative's RTL and on its
# threshold ECO's.
ifeq ($(SURVIVORS),8)
FORMAL_RTL := build/m8/src/rtl
else
FORMAL_RTL := rtl
endif
FORMAL_MUTATED := $(FORMAL)/mutated/rtl/adaptation.sv
FORMAL_INPUTS := formal/environment.sv formal/copies.tcl $(wildcard models/*.sv) $(SOURCES) $(FORMAL_MUTATED)
FORMAL_ECO := $(FORMAL)/eco
FORMAL_ECO_MUTATED := $(FORMAL_ECO)/mutated/rtl/adaptation.sv
FORMAL_DEPTH := 4
FORMAL_SHORT_FRAMES := 8

.PHONY: mutant_proof mutant_proof_short_reset mutant_proof_eco

# Mutated copy of the RTL
$(FORMAL_MUTATED): $(SOURCES) $(FORMAL_PATCH)
	rm -rf $(FORMAL)/mutated
	mkdir -p $(FORMAL)/mutated
	cp -r $(FORMAL_RTL) $(FORMAL)/mutated/
	patch -p1 -d $(FORMAL)/mutated --no-backup-if-mismatch -s < $(FORMAL_PATCH)

# The ECO's adaptation has the same go_next register, a few lines further down.
$(FORMAL_ECO_MUTATED): $(ECO_SOURCES) $(FORMAL_PATCH)
	rm -rf $(FORMAL_ECO)/mutated
	mkdir -p $(FORMAL_ECO)/mutated
	cp -r $(ECO_SRC)/rtl $(FORMAL_ECO)/mutated/
	patch -p1 -d $(FORMAL_ECO)/mutated --no-backup-if-mismatch -s < $(FORMAL_PATCH)

# Miter of both copies, written as AIGER
# $(call formal_miter,DIR,RESET_CYCLES,EXPOSE[,ORIGINAL_RTL,MUTATED_RTL])
define formal_miter
$(1)/miter.aig: $(FORMAL_INPUTS) formal/miter.tcl $(if $(5),$(5)/adaptation.sv)
	mkdir -p $(1)
	env TMPDIR=/tmp RESET_CYCLES=$(2) EXPOSE='$(3)' SOURCES='$(SOURCES)' ORIGINAL_RTL=$(or $(4),$(FORMAL_RTL)) \
	    MUTATED_RTL=$(or $(5),$(FORMAL)/mutated/rtl) OUTPUT_DIR=$(1) yosys -c formal/miter.tcl > $(1)/miter.log 2>&1 \
	    || { tail -20 $(1)/miter.log; exit 1; }
endef
$(eval $(call formal_miter,$(FORMAL)/proof,4,u_dut.u_back.u_adaptation.go_next))
$(eval $(call formal_miter,$(FORMAL)/short_reset,1,))
$(eval $(call formal_miter,$(FORMAL_ECO)/proof,4,u_dut.u_back.u_adaptation.go_next,$(ECO_SRC)/rtl,$(FORMAL_ECO)/mutated/rtl))

# Bounded check from power-up, then the inductive step
# A counterexample is replayed on both copies and its first difference printed.
# $(call formal_check,DIR,RESET_CYCLES,FRAMES[,ORIGINAL_RTL,MUTATED_RTL])
define formal_check
env TMPDIR=/tmp yosys-abc -c "read_aiger $(1)/miter.aig; strash; bmc3 -F $(3); write_cex -a $(1)/cex.aiw" \
    > $(1)/bmc.log 2>&1
if ! grep -q "No output asserted in $(3) frames" $(1)/bmc.log; then \
    grep "asserted" $(1)/bmc.log; \
    env TMPDIR=/tmp yosys -p "read_rtlil $(1)/miter.il; sim -r $(1)/cex.aiw -map $(1)/miter.map -clock in_clk -zinit \
        -vcd $(1)/cex.vcd -hdlname miter" > $(1)/replay.log 2>&1 || { tail -20 $(1)/replay.log; exit 1; }; \
    tclsh formal/first_difference.tcl $(1)/cex.vcd; \
    exit 1; \
fi
grep "No output asserted" $(1)/bmc.log
env TMPDIR=/tmp RESET_CYCLES=$(2) INDUCTION_DEPTH=$(FORMAL_DEPTH) SOURCES='$(SOURCES)' ORIGINAL_RTL=$(or $(4),$(FORMAL_RTL)) \
    MUTATED_RTL=$(or $(5),$(FORMAL)/mutated/rtl) OUTPUT_DIR=$(1) yosys -c formal/induct.tcl > $(1)/induct.log 2>&1 \
    || { grep -A4 "ERROR" $(1)/induct.log | head -20; exit 1; }
cat $(1)/equiv_status.txt
endef

mutant_proof: $(FORMAL)/proof/miter.aig
	$(call formal_check,$(FORMAL)/proof,4,$(FORMAL_DEPTH))

mutant_proof_short_reset: $(FORMAL)/short_reset/miter.aig
	$(call formal_check,$(FORMAL)/short_reset,1,$(FORMAL_SHORT_FRAMES))

# The same proof on the ECO's RTL, whose adaptation the ECO changed
mutant_proof_eco: $(FORMAL_ECO)/proof/miter.aig
	$(call formal_check,$(FORMAL_ECO)/proof,4,$(FORMAL_DEPTH),$(ECO_SRC)/rtl,$(FORMAL_ECO)/mutated/rtl)

# The same proof on the RTL of a metal-only change (METAL_CHANGE and
# SURVIVORS as for eco/metal.mk), whose adaptation the skip-count mend changed
FORMAL_METAL := $(FORMAL)/$(METAL_NAME)
FORMAL_METAL_MUTATED := $(FORMAL_METAL)/mutated/rtl/adaptation.sv
$(FORMAL_METAL_MUTATED): $(METAL_SOURCES) $(FORMAL_PATCH)
	rm -rf $(FORMAL_METAL)/mutated
	mkdir -p $(FORMAL_METAL)/mutated
	cp -r $(METAL_SRC)/rtl $(FORMAL_METAL)/mutated/
	patch -p1 -d $(FORMAL_METAL)/mutated --no-backup-if-mismatch -s < $(FORMAL_PATCH)
$(eval $(call formal_miter,$(FORMAL_METAL)/proof,4,u_dut.u_back.u_adaptation.go_next,$(METAL_SRC)/rtl,$(FORMAL_METAL)/mutated/rtl))

.PHONY: mutant_proof_metal
mutant_proof_metal: $(FORMAL_METAL)/proof/miter.aig
	$(call formal_check,$(FORMAL_METAL)/proof,4,$(FORMAL_DEPTH),$(METAL_SRC)/rtl,$(FORMAL_METAL)/mutated/rtl)

# The short-reset check must find a difference, and only as a counterexample
# of the bounded check, not through a crash.
.PHONY: mutant_proof_bad
mutant_proof_bad:
	@if $(MAKE) --no-print-directory mutant_proof_short_reset; then \
	    echo "mutant_proof passed with a one-cycle reset"; exit 1; fi
	@grep -q "was asserted in frame" $(FORMAL)/short_reset/bmc.log && test -s $(FORMAL)/short_reset/cex.vcd \
	    || { tail -20 $(FORMAL)/short_reset/bmc.log; echo "mutant_proof failed with a one-cycle reset for another reason"; exit 1; }
	@echo "mutant_proof fails with a one-cycle reset, as it must"

# Equal-state validity mutant of the eight-survivor derivative
# mutant_proof_m8 runs on the derivative's RTL and mutant_proof_m8_eco on its threshold ECO's.
# mutant_proof_m8_merge, whose flag merges candidates of different states, must fail.
EQUAL_TARGETS := mutant_proof_m8 mutant_proof_m8_eco mutant_proof_m8_merge mutant_proof_m8_bad
.PHONY: $(EQUAL_TARGETS)

ifneq ($(SURVIVORS),8)
$(EQUAL_TARGETS):
	$(MAKE) --no-print-directory SURVIVORS=8 $@
else

EQUAL := $(FORMAL)/equal_valid
EQUAL_ECO := $(FORMAL)/equal_valid_eco
EQUAL_MERGE := $(FORMAL)/equal_merge
EQUAL_INPUTS := formal/environment.sv formal/copies.tcl $(wildcard models/*.sv)
EQUAL_FRAMES := 4
EQUAL_MERGE_FRAMES := 12

# Mutated copy
# $(call equal_copy,DIR,RTL,SOURCES,PATCH)
define equal_copy
$(1)/rtl/candidate_network.sv: $(3) $(4)
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(2) $(1)/
	patch -p1 -d $(1) --no-backup-if-mismatch -s < $(4)
endef
$(eval $(call equal_copy,$(EQUAL)/mutated,$(BUILD)/src/rtl,$(SOURCES),formal/equal_valid.patch))
$(eval $(call equal_copy,$(EQUAL_ECO)/mutated,$(ECO_SRC)/rtl,$(ECO_SOURCES),formal/equal_valid.patch))
$(eval $(call equal_copy,$(EQUAL_MERGE)/mutated,$(BUILD)/src/rtl,$(SOURCES),formal/equal_merge.patch))

# Miter with the flag register compared as well
# $(call equal_miter,DIR,ORIGINAL_RTL,SOURCES)
define equal_miter
$(1)/miter.aig: $(3) $(1)/mutated/rtl/candidate_network.sv $(EQUAL_INPUTS) formal/miter.tcl
	env TMPDIR=/tmp RESET_CYCLES=4 EXPOSE=u_dut.u_front.u_candidate_network.cand_equal SOURCES='$(SOURCES)' \
	    ORIGINAL_RTL=$(2) MUTATED_RTL=$(1)/mutated/rtl OUTPUT_DIR=$(1) yosys -c formal/miter.tcl > $(1)/miter.log 2>&1 \
	    || { tail -20 $(1)/miter.log; exit 1; }
endef
$(eval $(call equal_miter,$(EQUAL),$(BUILD)/src/rtl,$(SOURCES)))
$(eval $(call equal_miter,$(EQUAL_ECO),$(ECO_SRC)/rtl,$(ECO_SOURCES)))
$(eval $(call equal_miter,$(EQUAL_MERGE),$(BUILD)/src/rtl,$(SOURCES)))

# Bounded check from power-up, then the inductive step with the flags unpaired
# $(call equal_check,DIR,ORIGINAL_RTL,FRAMES)
define equal_check
env TMPDIR=/tmp yosys-abc -c "read_aiger $(1)/miter.aig; strash; bmc3 -F $(3); write_cex -a $(1)/cex.aiw" \
    > $(1)/bmc.log 2>&1
if ! grep -q "No output asserted in $(3) frames" $(1)/bmc.log; then \
    grep "asserted" $(1)/bmc.log; \
    env TMPDIR=/tmp yosys -p "read_rtlil $(1)/miter.il; sim -r $(1)/cex.aiw -map $(1)/miter.map -clock in_clk -zinit \
        -vcd $(1)/cex.vcd -hdlname miter" > $(1)/replay.log 2>&1 || { tail -20 $(1)/replay.log; exit 1; }; \
    tclsh formal/first_difference.tcl $(1)/cex.vcd; \
    exit 1; \
fi
grep "No output asserted" $(1)/bmc.log
env TMPDIR=/tmp INDUCTION_DEPTH=$(FORMAL_DEPTH) SOURCES='$(SOURCES)' ORIGINAL_RTL=$(2) MUTATED_RTL=$(1)/mutated/rtl \
    OUTPUT_DIR=$(1) yosys -c formal/induct_equal.tcl > $(1)/induct.log 2>&1 \
    || { grep -A4 "ERROR" $(1)/induct.log | head -20; exit 1; }
cat $(1)/equiv_status.txt
endef

mutant_proof_m8: $(EQUAL)/miter.aig
	$(call equal_check,$(EQUAL),$(BUILD)/src/rtl,$(EQUAL_FRAMES))

mutant_proof_m8_eco: $(EQUAL_ECO)/miter.aig
	$(call equal_check,$(EQUAL_ECO),$(ECO_SRC)/rtl,$(EQUAL_FRAMES))

mutant_proof_m8_merge: $(EQUAL_MERGE)/miter.aig
	$(call equal_check,$(EQUAL_MERGE),$(BUILD)/src/rtl,$(EQUAL_MERGE_FRAMES))

# The merging mutant must fail, and only as a counterexample of the bounded check.
mutant_proof_m8_bad:
	@rm -f $(EQUAL_MERGE)/bmc.log $(EQUAL_MERGE)/cex.vcd
	@if $(MAKE) --no-print-directory mutant_proof_m8_merge; then \
	    echo "mutant_proof_m8 passed a mutant that merges candidates of different states"; exit 1; fi
	@grep -q "was asserted in frame" $(EQUAL_MERGE)/bmc.log && test -s $(EQUAL_MERGE)/cex.vcd \
	    || { tail -20 $(EQUAL_MERGE)/bmc.log; echo "mutant_proof_m8 failed on the merging mutant for another reason"; exit 1; }
	@echo "mutant_proof_m8 fails on the merging mutant, as it must"

endif
