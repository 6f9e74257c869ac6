# Survivor 5, a hold value of tile 3's column sums, with its own proof and the premise on the top's bench
#
#   make mutant-m5             the proof, its must-fail cases, the premise on every run of the top's bench and the
#                              premise check on its bad input
#
# The proof (formal/mutants/check_m5.sv) and its fail and observe runs use the rules of formal.mk. Its one premise on
# the design is the tile's entry gate: every edge of the units' clock comes with enable high or in reset. A fourth
# run leaves that premise out on the mutant itself and must fail on the proof's assertions. The premise check
# (formal/dpd_tile_premise_checks.sv) asserts it at every tile's gated clock on every run of the top's bench, and
# formal/premises/p5.patch, which holds the gate open, must stop the workload run on it.

m5_SOURCE := rtl/dpd_tile_column_sums.sv
$(eval $(call mutant_source,m5,proof,formal/mutants/m5.patch))
$(eval $(call mutant_source,m5,fail,formal/mutants/m5_fail.patch))

M5_PREMISES := formal/dpd_tile_premise_checks.sv
M5_THREADS ?= 2

.PHONY: mutant-m5

mutant-m5: $(addprefix $(FORMAL)/m5/,proof.pass fail.pass observe.pass open.pass) $(FORMAL)/premises/m5/passed \
  $(FORMAL)/premises/m5_fail/failed
	@echo "mutant-m5: the proof passed, its must-fail cases and the run without the gate premise failed, the premise \
	held on every run of the top's bench and fired on the open gate"

$(FORMAL)/m5/open.pass: $(FORMAL)/m5/gate_proof.sv $(FORMAL_RTL) FORCE
	@rm -f $@
	@sby -f -d $(FORMAL)/m5/open formal/mutants/m5.sby open > $(FORMAL)/m5/open.log 2>&1; status=$$?; \
	grep 'failed assertion' $(FORMAL)/m5/open.log | head -n 1; \
	if [ $$status -ne 2 ] || [ ! -e $(FORMAL)/m5/open/FAIL ]; then \
	  echo "m5: the mutant without the gate premise was not refuted (sby status $$status, log $(FORMAL)/m5/open.log)"; \
	  exit 1; \
	fi
	@touch $@

$(FORMAL)/premises/m5/passed: $(M5_PREMISES) $(CELL_MODELS) FORCE
	@rm -f $@
	$(PYTHON) formal/premise_bench.py --checks $(M5_PREMISES) --out $(@D) --threads $(M5_THREADS) --model $(CELL_MODELS)
	@touch $@

$(FORMAL)/premises/m5_fail/failed: formal/premises/p5.patch $(M5_PREMISES) $(CELL_MODELS) FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)/rtl
	patch -s -o - rtl/dpd_tile.sv $< > $(@D)/rtl/dpd_tile.sv
	$(PYTHON) formal/premise_bench.py --checks $(M5_PREMISES) --rtl $(@D)/rtl --out $(@D) --threads $(M5_THREADS) \
	  --run "+test=workload" --expect "premise 5:" --model $(CELL_MODELS)
	@touch $@
