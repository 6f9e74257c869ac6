# Formal checks of the top's surviving mutants and of the memory wrappers' clock gates, included by the Makefile
#
#   make mutant-proofs         every proof and every must-fail case, then the premises on the top's bench
#   make gate-proofs           both memory wrappers with their clock gate against the gate held open, with must-fail cases
#   make tile-gate-proof       the tile's clock gate changes no register or output of the tile
#   make tile-gate-fails       the same proof on a gate that stays shut in reset, which must fail
#
# Each case has a patch that rebuilds sign-off's mutant in the RTL (formal/mutants/mNN.patch), a second patch at the
# same place that does change an output (mNN_fail.patch) and a check that runs the RTL and the mutant side by side
# under the survivor's premise (check_mNN.sv, mNN.sby). Survivor 12 has three: the solver's side (m12), the word
# that the splat takes (m12s) and the splat's use of that word alone (m12n, below). Three runs each:
#   proof     the mutant equals the RTL at the unit's outputs, by induction; must pass
#   fail      the proof's assertions on the second patch; must fail
#   observe   a bounded search on the second patch with the outputs compared alone; must fail on the outputs
# An undecided proof, a time-out or a crash fails the target, and so does a must-fail case that passes.
#
# The cases are named by release 1.1's draw, whose survivors 7 to 27 are release 1.2's 8 to 28. Survivor 5 is
# release 1.2's own (formal/mutant_m5.mk).
#
# Survivors 7 and 9 change what a grid memory holds, so their checks read a memory that keeps the word at one free
# address (fakeram_word.sv) in place of one that only returns free words (fakeram_oracle.v).

FORMAL := build/formal
MUTANT_CASES := m7 m9 m11 m12 m12s m14 m22 m27

m7_SOURCE := rtl/dpd_grid.sv
m9_SOURCE := rtl/dpd_solver.sv
m11_SOURCE := rtl/dpd_tile_normalize.sv
m12_SOURCE := rtl/dpd_sram_2048x39.sv
m12s_SOURCE := rtl/dpd_sram_2048x39.sv
m14_SOURCE := rtl/dpd_tile_best.sv
m22_SOURCE := rtl/dpd_grid_out.sv
m27_SOURCE := rtl/dpd_tile_variance.sv

.PHONY: mutant-proofs premise-checks premise-fails

# A search of the solver's outputs alone must compare two dividers and does not end, so survivor 12's solver side
# has no observe run; its fail run stops where the mutant's register hands the solver the word of an idle cycle.
OBSERVED_CASES := $(filter-out m12,$(MUTANT_CASES))

mutant-proofs: $(foreach case,$(MUTANT_CASES),$(addprefix $(FORMAL)/$(case)/,proof.pass fail.pass)) \
  $(foreach case,$(OBSERVED_CASES),$(FORMAL)/$(case)/observe.pass) $(FORMAL)/m12n/proof.pass \
  $(FORMAL)/m12n/fail.pass premise-checks premise-fails mutant-m5
	@echo "mutant-proofs: $(words $(MUTANT_CASES) m12n m5) proofs passed, their must-fail cases failed, the premises held \
	on every run of the top's bench and each premise check fired on its bad input"

# RTL as the proofs read it. yosys-slang has no $isunknown, so the RTL's range assertions are read as always true,
# which leaves the logic as synthesis reads it.
FORMAL_RTL := $(patsubst rtl/%,$(FORMAL)/rtl/%,$(wildcard rtl/*.sv))
UNKNOWN_AS_TRUE := sed -E 's/\$$isunknown\(([^()]|\([^()]*\))*\)/1'\''b1/g'

$(FORMAL)/rtl/%.sv: rtl/%.sv
	@mkdir -p $(@D)
	$(UNKNOWN_AS_TRUE) $< > $@

# Mutant sources: the patch applied to a copy of the RTL file, whose module is renamed to sit beside the original
mutant_module = $(basename $(notdir $($(1)_SOURCE)))

define mutant_source
$(FORMAL)/$(1)/gate_$(2).sv: $($(1)_SOURCE) $(3) formal.mk
	@mkdir -p $(FORMAL)/$(1)
	patch -s -o - $($(1)_SOURCE) $(3) > $$@.patched
	$$(UNKNOWN_AS_TRUE) $$@.patched \
	  | sed 's/^module $(call mutant_module,$(1))\b/module mutant_$(call mutant_module,$(1))/' > $$@.tmp
	@grep -q '^module mutant_$(call mutant_module,$(1))\b' $$@.tmp \
	  || { echo "$(1): the $(2) mutant has no module to rename"; exit 1; }
	@mv $$@.tmp $$@
endef
$(foreach case,$(MUTANT_CASES),$(eval $(call mutant_source,$(case),proof,formal/mutants/$(subst m12s,m12,$(case)).patch)))
$(foreach case,$(MUTANT_CASES),$(eval $(call mutant_source,$(case),fail,formal/mutants/$(case)_fail.patch)))

# Survivor 5 of release 1.2's draw, with its premise on the top's bench
include formal/mutant_m5.mk


# sby exits with 0 on PASS and 2 on FAIL; anything else (undecided, time-out, error) fails both kinds of run.
$(FORMAL)/%/proof.pass: $(FORMAL)/%/gate_proof.sv $(FORMAL_RTL) $(CELL_MODELS) FORCE
	@rm -f $@
	@sby -f -d $(FORMAL)/$*/proof formal/mutants/$*.sby proof > $(FORMAL)/$*/proof.log 2>&1; status=$$?; \
	tail -n 3 $(FORMAL)/$*/proof.log; \
	if [ $$status -ne 0 ] || [ ! -e $(FORMAL)/$*/proof/PASS ]; then \
	  echo "$*: proof not passed (sby status $$status, log $(FORMAL)/$*/proof.log)"; exit 1; \
	fi
	@touch $@

$(FORMAL)/%/fail.pass: $(FORMAL)/%/gate_fail.sv $(FORMAL_RTL) $(CELL_MODELS) FORCE
	@rm -f $@
	@sby -f -d $(FORMAL)/$*/fail formal/mutants/$*.sby fail > $(FORMAL)/$*/fail.log 2>&1; status=$$?; \
	grep 'failed assertion' $(FORMAL)/$*/fail.log | head -n 1; \
	if [ $$status -ne 2 ] || [ ! -e $(FORMAL)/$*/fail/FAIL ]; then \
	  echo "$*: the must-fail mutant was not refuted (sby status $$status, log $(FORMAL)/$*/fail.log)"; exit 1; \
	fi
	@touch $@

$(FORMAL)/%/observe.pass: $(FORMAL)/%/gate_fail.sv $(FORMAL_RTL) $(CELL_MODELS) FORCE
	@rm -f $@
	@sby -f -d $(FORMAL)/$*/observe formal/mutants/$*.sby observe > $(FORMAL)/$*/observe.log 2>&1; status=$$?; \
	grep 'failed assertion' $(FORMAL)/$*/observe.log | head -n 1; \
	if [ $$status -ne 2 ] || ! grep -q "failed assertion check_$*\.outputs " $(FORMAL)/$*/observe.log; then \
	  echo "$*: the must-fail mutant showed no output change (sby status $$status, log $(FORMAL)/$*/observe.log)"; \
	  exit 1; \
	fi
	@touch $@

# Survivor 12's splat takes sum bank 2's word only when read_pipe[2][2] is high (check_m12n.sv). sby builds the
# model with a one-step search, and abc's dprove, which pairs the two splats' registers, proves it; the must-fail
# case lets the free word in a cycle early.
DPROVE = timeout 600 yosys-abc -c 'read_aiger $(FORMAL)/m12n/$(1)/model/design_aiger.aig; fold; strash; dprove'

$(FORMAL)/m12n/proof.pass: $(FORMAL_RTL) FORCE
	@rm -f $@
	@mkdir -p $(FORMAL)/m12n
	@sby -f -d $(FORMAL)/m12n/proof formal/mutants/m12n.sby proof > $(FORMAL)/m12n/proof.log 2>&1 \
	  || { echo "m12n: the model was not built (log $(FORMAL)/m12n/proof.log)"; exit 1; }
	@$(call DPROVE,proof) > $(FORMAL)/m12n/proof.dprove.log 2>&1; \
	grep -E '^Networks are' $(FORMAL)/m12n/proof.dprove.log; \
	grep -q '^Networks are equivalent' $(FORMAL)/m12n/proof.dprove.log \
	  || { echo "m12n: not proved (log $(FORMAL)/m12n/proof.dprove.log)"; exit 1; }
	@touch $@

$(FORMAL)/m12n/fail.pass: $(FORMAL_RTL) FORCE
	@rm -f $@
	@mkdir -p $(FORMAL)/m12n
	@sby -f -d $(FORMAL)/m12n/fail formal/mutants/m12n.sby fail > $(FORMAL)/m12n/fail.log 2>&1 \
	  || { echo "m12n: the must-fail model was not built (log $(FORMAL)/m12n/fail.log)"; exit 1; }
	@$(call DPROVE,fail) > $(FORMAL)/m12n/fail.dprove.log 2>&1; \
	grep -E '^Networks are|was asserted' $(FORMAL)/m12n/fail.dprove.log; \
	grep -q '^Networks are NOT EQUIVALENT' $(FORMAL)/m12n/fail.dprove.log \
	  || { echo "m12n: the must-fail case was not refuted (log $(FORMAL)/m12n/fail.dprove.log)"; exit 1; }
	@touch $@

# Premises on the top's bench. Sign-off's design check refuses a bench that binds into the design, so the premise
# checks run in a build of their own: the design's bench files and runs with tb/dpd_premise_checks.sv and
# formal/dpd_clear_premise_checks.sv added.
PYTHON ?= python3
PREMISE_CASES := p7 p9 p11 p12 p14 p14i p22 p27
PREMISE_RUN := +test=workload
p11_RUN := +test=shifts
p7_EXPECT := premise 7:
p9_EXPECT := premise 9:
p11_EXPECT := premise 11:
p12_EXPECT := premise 12:
p14_EXPECT := premise 14: tile 0's west record
p14i_EXPECT := premise 14: tile 0's incoming record
p22_EXPECT := premise 22:
p27_EXPECT := premise 27:

premise-checks: $(CELL_MODELS)
	$(PYTHON) formal/premise_bench.py --out $(FORMAL)/premises/design --model $(CELL_MODELS)

# Each bad input is a patch to one RTL file that breaks one premise, and the run must stop on that premise's check.
premise-fails: $(addprefix $(FORMAL)/premises/,$(addsuffix .failed,$(PREMISE_CASES)))

$(FORMAL)/premises/%.failed: formal/premises/%.patch $(CELL_MODELS) FORCE
	@rm -rf $(FORMAL)/premises/$* $@
	@mkdir -p $(FORMAL)/premises/$*/rtl
	@source=$$(sed -n 's#^--- a/##p' $<); \
	patch -s -o - $$source $< > $(FORMAL)/premises/$*/rtl/$$(basename $$source)
	$(PYTHON) formal/premise_bench.py --rtl $(FORMAL)/premises/$*/rtl --out $(FORMAL)/premises/$* --threads 2 \
	  --run "$(or $($*_RUN),$(PREMISE_RUN))" --expect "$($*_EXPECT)" --model $(CELL_MODELS)
	@touch $@

# Clock gate of the tile's units. The tile as written is compared with a copy whose gate passes the clock
# (formal/clock_gate/tile_gate.tcl): every register and output is paired by name and proved equal by induction, so
# the gate may be held open without any change. The must-fail copy enables the gate by enable alone, so that reset
# no longer clears the flags while the pipe stands, and its flag registers and outputs must stay unproved. Yosys
# exits 1 on unproved pairs and on its own errors alike, so the log must name the unproved pairs too.
TILE_GATE := $(FORMAL)/tile_gate
TILE_GATE_UNITS := rtl/dpd_pkg.sv $(filter rtl/dpd_tile_%,$(wildcard rtl/*.sv))
TILE_GATE_FILES := formal/clock_gate/tile_gate.tcl $(CELL_MODELS) formal/clock_gate/gate_open.sv \
  rtl/dpd_clock_gate.sv $(TILE_GATE_UNITS)
TILE_GATE_WALL ?= 1800
tile_gate_run = env TILE_SOURCES="$(TILE_GATE_UNITS) $(1)" CELL_MODELS=$(CELL_MODELS) timeout $(TILE_GATE_WALL) yosys -q -l $(2) \
  -c formal/clock_gate/tile_gate.tcl > $(2).out 2>&1

.PHONY: tile-gate-proof tile-gate-fails

tile-gate-proof: $(TILE_GATE_FILES) rtl/dpd_tile.sv
	@mkdir -p $(TILE_GATE)
	@$(call tile_gate_run,rtl/dpd_tile.sv,$(TILE_GATE)/proof.log); status=$$?; \
	grep -h 'Of those cells' $(TILE_GATE)/proof.log; \
	if [ $$status -ne 0 ] || ! grep -q 'Equivalence successfully proven' $(TILE_GATE)/proof.log; then \
	  echo "tile-gate-proof: not proved (status $$status, log $(TILE_GATE)/proof.log)"; exit 1; \
	fi

tile-gate-fails: $(TILE_GATE_FILES) rtl/dpd_tile.sv
	@mkdir -p $(TILE_GATE)/fail
	sed 's/\.enable    (enable | ~reset_n)/.enable    (enable)/' rtl/dpd_tile.sv > $(TILE_GATE)/fail/dpd_tile.sv
	@if cmp -s rtl/dpd_tile.sv $(TILE_GATE)/fail/dpd_tile.sv; then echo "tile-gate-fails: the gate's enable was not found"; \
	  exit 1; fi
	@$(call tile_gate_run,$(TILE_GATE)/fail/dpd_tile.sv,$(TILE_GATE)/fail.log); status=$$?; \
	grep -h 'Of those cells' $(TILE_GATE)/fail.log; \
	if [ $$status -ne 1 ] || ! grep -q "Found [1-9][0-9]* unproven \$$equiv cells in 'equiv_status -assert'" \
	  $(TILE_GATE)/fail.log || ! grep -q 'Unproven .*east_left_flags' $(TILE_GATE)/fail.log; then \
	  echo "tile-gate-fails: the gate that stays shut in reset was not refuted (status $$status, log $(TILE_GATE)/fail.log)"; \
	  exit 1; \
	fi
	@echo "tile-gate-fails: the gate enabled by enable alone leaves the flags unproved, as it must"

FORCE:

# Clock gates of the memory wrappers. Each wrapper is proved equal at its read data to a copy whose gate is held
# open, by PDR over a free clock (formal/gates/). The must-fail case gates the macro with we in place of ce, so
# that a read gets no clock edge, and the search must find the difference at the read data. The mutant proofs read
# the grid wrapper with its gate held open, so survivor 12's copy of the wrapper has a gate proof of its own.
GATE_CASES := sram_256x128 sram_2048x39
GATED_ENABLE := .enable    (ce),

.PHONY: gate-proofs

gate-proofs: $(foreach case,$(GATE_CASES),$(FORMAL)/gates/$(case)/proof.pass $(FORMAL)/gates/$(case)/fail.pass) \
  $(FORMAL)/gates/sram_2048x39/mutant.pass
	@echo "gate-proofs: both memory wrappers and survivor 12's grid wrapper proved equal with their gate held open, \
	and each gate on we failed"

# A copy of the wrapper with its module renamed and the gate's enable replaced: $(1) file prefix, $(2) enable,
# $(3) source, $(4) module prefix if not the file's
define gate_copy
$(FORMAL)/gates/$(1)_dpd_%.sv: $(3) formal.mk
	@mkdir -p $$(@D)
	@test "$$$$(grep -cF '$(GATED_ENABLE)' $$<)" = 1 || { echo "$$<: no single gate enabled by ce"; exit 1; }
	sed -e "s/^module dpd_/module $(or $(4),$(1))_dpd_/" -e "s/$(GATED_ENABLE)/.enable    ($(2)),/" $$< > $$@
endef
$(eval $(call gate_copy,ungated,1'b1,$(FORMAL)/rtl/dpd_%.sv))
$(eval $(call gate_copy,wrong,we,$(FORMAL)/rtl/dpd_%.sv))
$(eval $(call gate_copy,ungated_m12,1'b1,$(FORMAL)/gates/m12_dpd_%.sv,ungated))

# Survivor 12's grid wrapper, which the mutant proofs read with its gate held open as well, under the wrapper's name
$(FORMAL)/gates/m12_dpd_sram_2048x39.sv: $(FORMAL)/m12/gate_proof.sv
	@mkdir -p $(@D)
	sed 's/^module mutant_dpd_/module dpd_/' $< > $@

.SECONDARY: $(foreach prefix,ungated wrong ungated_m12 m12,$(FORMAL)/gates/$(prefix)_dpd_sram_256x128.sv \
  $(FORMAL)/gates/$(prefix)_dpd_sram_2048x39.sv)

$(FORMAL)/gates/%/proof.pass: formal/gates/%.sby $(FORMAL)/gates/ungated_dpd_%.sv $(FORMAL)/gates/wrong_dpd_%.sv \
  $(FORMAL_RTL) $(CELL_MODELS) FORCE
	@rm -f $@
	@mkdir -p $(@D)
	@sby -f -d $(@D)/proof $< proof > $(@D)/proof.log 2>&1; status=$$?; \
	tail -n 2 $(@D)/proof.log; \
	if [ $$status -ne 0 ] || [ ! -e $(@D)/proof/PASS ]; then \
	  echo "$*: gate proof not passed (sby status $$status, log $(@D)/proof.log)"; exit 1; \
	fi
	@touch $@

$(FORMAL)/gates/%/fail.pass: formal/gates/%.sby $(FORMAL)/gates/ungated_dpd_%.sv $(FORMAL)/gates/wrong_dpd_%.sv \
  $(FORMAL_RTL) $(CELL_MODELS) FORCE
	@rm -f $@
	@mkdir -p $(@D)
	@sby -f -d $(@D)/fail $< fail > $(@D)/fail.log 2>&1; status=$$?; \
	grep 'failed assertion' $(@D)/fail.log | head -n 1; \
	if [ $$status -ne 2 ] || ! grep -q 'failed assertion check_gate_.*\.outputs' $(@D)/fail.log; then \
	  echo "$*: the gate on we was not refuted at the read data (sby status $$status, log $(@D)/fail.log)"; exit 1; \
	fi
	@touch $@

$(FORMAL)/gates/sram_2048x39/mutant.pass: formal/gates/sram_2048x39.sby $(FORMAL)/gates/m12_dpd_sram_2048x39.sv \
  $(FORMAL)/gates/ungated_m12_dpd_sram_2048x39.sv $(FORMAL_RTL) $(CELL_MODELS) FORCE
	@rm -f $@
	@mkdir -p $(@D)
	@sby -f -d $(@D)/mutant $< mutant > $(@D)/mutant.log 2>&1; status=$$?; \
	tail -n 2 $(@D)/mutant.log; \
	if [ $$status -ne 0 ] || [ ! -e $(@D)/mutant/PASS ]; then \
	  echo "survivor 12's wrapper: gate proof not passed (sby status $$status, log $(@D)/mutant.log)"; exit 1; \
	fi
	@touch $@
