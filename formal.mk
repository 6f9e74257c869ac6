# Formal checks of the top's surviving mutants, included by the Makefile
#
#   make mutant-proofs         every proof and every must-fail case
#
# Each survivor NN has a patch that rebuilds sign-off's mutant in the RTL (formal/mutants/mNN.patch), a second patch
# at the same place that does change an output (mNN_fail.patch) and a check that runs both copies side by side under
# the survivor's premise (check_mNN.sv, mNN.sby). Three runs each:
#   proof     the mutant equals the RTL at the unit's outputs, by induction; must pass
#   fail      the same proof on the second patch; must fail
#   observe   a bounded search on the second patch with the outputs compared alone; must fail on the outputs
# An undecided proof, a time-out or a crash fails the target, and so does a must-fail case that passes.

FORMAL := build/formal
MUTANT_CASES := m11 m14 m27

m11_SOURCE := rtl/dpd_tile_normalize.sv
m14_SOURCE := rtl/dpd_tile_best.sv
m27_SOURCE := rtl/dpd_tile_variance.sv

.PHONY: mutant-proofs

mutant-proofs: $(foreach case,$(MUTANT_CASES),$(addprefix $(FORMAL)/$(case)/,proof.pass fail.pass observe.pass))
	@echo "mutant-proofs: $(words $(MUTANT_CASES)) proofs passed, and their must-fail cases failed"

# Mutant sources: the patch applied to a copy of the RTL file, whose module is renamed to sit beside the original
mutant_module = $(basename $(notdir $($(1)_SOURCE)))

define mutant_source
$(FORMAL)/$(1)/gate_$(2).sv: $($(1)_SOURCE) formal/mutants/$(1)$(3).patch
	@mkdir -p $(FORMAL)/$(1)
	patch -s -o - $($(1)_SOURCE) formal/mutants/$(1)$(3).patch > $$@.patched
	sed 's/^module $(call mutant_module,$(1))$$$$/module mutant_$(call mutant_module,$(1))/' $$@.patched > $$@.tmp
	@grep -q '^module mutant_$(call mutant_module,$(1))$$$$' $$@.tmp \
	  || { echo "$(1): the $(2) mutant has no module to rename"; exit 1; }
	@mv $$@.tmp $$@
endef
$(foreach case,$(MUTANT_CASES),$(eval $(call mutant_source,$(case),proof,)))
$(foreach case,$(MUTANT_CASES),$(eval $(call mutant_source,$(case),fail,_fail)))


# sby exits with 0 on PASS and 2 on FAIL; anything else (undecided, time-out, error) fails both kinds of run.
$(FORMAL)/%/proof.pass: $(FORMAL)/%/gate_proof.sv FORCE
	@rm -f $@
	@sby -f -d $(FORMAL)/$*/proof formal/mutants/$*.sby proof > $(FORMAL)/$*/proof.log 2>&1; status=$$?; \
	tail -n 3 $(FORMAL)/$*/proof.log; \
	if [ $$status -ne 0 ] || [ ! -e $(FORMAL)/$*/proof/PASS ]; then \
	  echo "$*: proof not passed (sby status $$status, log $(FORMAL)/$*/proof.log)"; exit 1; \
	fi
	@touch $@

$(FORMAL)/%/fail.pass: $(FORMAL)/%/gate_fail.sv FORCE
	@rm -f $@
	@sby -f -d $(FORMAL)/$*/fail formal/mutants/$*.sby fail > $(FORMAL)/$*/fail.log 2>&1; status=$$?; \
	grep 'failed assertion' $(FORMAL)/$*/fail.log | head -n 1; \
	if [ $$status -ne 2 ] || [ ! -e $(FORMAL)/$*/fail/FAIL ]; then \
	  echo "$*: the must-fail mutant was not refuted (sby status $$status, log $(FORMAL)/$*/fail.log)"; exit 1; \
	fi
	@touch $@

$(FORMAL)/%/observe.pass: $(FORMAL)/%/gate_fail.sv FORCE
	@rm -f $@
	@sby -f -d $(FORMAL)/$*/observe formal/mutants/$*.sby observe > $(FORMAL)/$*/observe.log 2>&1; status=$$?; \
	grep 'failed assertion' $(FORMAL)/$*/observe.log | head -n 1; \
	if [ $$status -ne 2 ] || ! grep -q "failed assertion check_$*\.outputs " $(FORMAL)/$*/observe.log; then \
	  echo "$*: the must-fail mutant showed no output change (sby status $$status, log $(FORMAL)/$*/observe.log)"; \
	  exit 1; \
	fi
	@touch $@

FORCE:
