# Proofs of the top's clock enables that only save power, included by the Makefile after formal.mk
#
#   make enable-proofs           every proof and every must-fail case
#
# Each unit has a patch that forces its enables on (formal/enables/UNIT_on.patch), which gives back the unit as it
# was without them, and a second patch at the same place that drops one cause of a load (UNIT_fail.patch). A check
# (check_UNIT.sv) runs the RTL beside the patched copy on the same inputs and compares their outputs.
#   proof     the RTL equals the copy with its enables forced on; must pass
#   fail      a bounded search on the copy that misses a load; must fail on the outputs
# The splat's proof is abc's dprove on the model that sby builds, which pairs the two copies' registers. The
# subpixel's registers that hold are not pairs of the free copy's, so check_subpixel.sv states every register
# equal and sby proves that by induction (the outputs alone are not inductive at that depth).
# An undecided proof, a time-out or a crash fails the target, and so does a must-fail case that passes.

ENABLE_UNITS := splat subpixel
ENABLES := $(FORMAL)/enables

.PHONY: enable-proofs

enable-proofs: $(foreach unit,$(ENABLE_UNITS),$(ENABLES)/$(unit)/proof.pass $(ENABLES)/$(unit)/fail.pass)
	@echo "enable-proofs: $(words $(ENABLE_UNITS)) units equal their copies with the enables forced on, and each copy \
	that misses a load changed an output"

# Patched copy of the unit, renamed to sit beside the RTL
define enable_source
$(ENABLES)/$(1)/patched_$(2).sv: rtl/dpd_$(1).sv formal/enables/$(1)_$(2).patch enables.mk
	@mkdir -p $(ENABLES)/$(1)
	patch -s --fuzz=0 -o - rtl/dpd_$(1).sv formal/enables/$(1)_$(2).patch > $$@.patched
	$$(UNKNOWN_AS_TRUE) $$@.patched | sed 's/^module dpd_$(1)\b/module patched_dpd_$(1)/' > $$@.tmp
	@grep -q '^module patched_dpd_$(1)\b' $$@.tmp || { echo "$(1): the $(2) copy has no module to rename"; exit 1; }
	@mv $$@.tmp $$@
endef
$(foreach unit,$(ENABLE_UNITS),$(eval $(call enable_source,$(unit),on)))
$(foreach unit,$(ENABLE_UNITS),$(eval $(call enable_source,$(unit),fail)))

# dprove runs in the unit's folder, where it leaves the reduced miter of an undecided proof.
$(ENABLES)/splat/proof.pass: $(ENABLES)/splat/patched_on.sv $(FORMAL_RTL) FORCE
	@rm -f $@
	@sby -f -d $(ENABLES)/splat/proof formal/enables/splat.sby proof > $(ENABLES)/splat/proof.log 2>&1 \
	  || { echo "splat: the model was not built (log $(ENABLES)/splat/proof.log)"; exit 1; }
	@cd $(ENABLES)/splat && timeout 900 yosys-abc -c 'read_aiger proof/model/design_aiger.aig; fold; strash; dprove' \
	  > proof.dprove.log 2>&1; \
	grep -E '^Networks are' proof.dprove.log; \
	grep -q '^Networks are equivalent' proof.dprove.log \
	  || { echo "splat: not proved (log $(ENABLES)/splat/proof.dprove.log)"; exit 1; }
	@touch $@

# sby exits with 0 on PASS and 2 on FAIL; anything else fails both kinds of run.
$(ENABLES)/subpixel/proof.pass: $(ENABLES)/subpixel/patched_on.sv $(FORMAL_RTL) FORCE
	@rm -f $@
	@sby -f -d $(ENABLES)/subpixel/proof formal/enables/subpixel.sby proof > $(ENABLES)/subpixel/proof.log 2>&1; \
	status=$$?; tail -n 2 $(ENABLES)/subpixel/proof.log; \
	if [ $$status -ne 0 ] || [ ! -e $(ENABLES)/subpixel/proof/PASS ]; then \
	  echo "subpixel: proof not passed (sby status $$status, log $(ENABLES)/subpixel/proof.log)"; exit 1; \
	fi
	@touch $@

$(ENABLES)/%/fail.pass: $(ENABLES)/%/patched_fail.sv $(FORMAL_RTL) FORCE
	@rm -f $@
	@sby -f -d $(ENABLES)/$*/fail formal/enables/$*.sby fail > $(ENABLES)/$*/fail.log 2>&1; status=$$?; \
	grep 'failed assertion' $(ENABLES)/$*/fail.log | head -n 1; \
	if [ $$status -ne 2 ] || ! grep -q "failed assertion check_$*\.outputs " $(ENABLES)/$*/fail.log; then \
	  echo "$*: the copy that misses a load changed no output (sby status $$status, log $(ENABLES)/$*/fail.log)"; \
	  exit 1; \
	fi
	@touch $@
