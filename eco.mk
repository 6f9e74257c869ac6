# Release 1.1's ECO on the frozen sources, in a patched copy under build/eco/src. Included by the Makefile ahead of
# the layout ECO; the benches share the Verilator command of ci.mk.
#
#   make eco-source              the copy with every patch in eco/ and its cases written by the patched model
#   make eco-model               the model's tests on the copy
#   make eco-bench               every run of the top's bench on the copy, the ECO's own run too
#   make eco-bench-base-fails    the ECO's run on the frozen RTL, which must fail

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := designs/dpd_top_eco.json
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_INPUTS = $(shell find rtl model tests tb models -type f -not -path '*/__pycache__/*' | sort)
ECO_MODELS = $(addprefix $(ECO_SRC)/,$(SRAM_MODELS))
ECO_RUN = test=reset_iters

.PHONY: eco-source eco-model eco-bench eco-bench-base-fails

eco-source: $(ECO_BUILD)/src.done

# A new copy only when a source, a patch or this file changes
$(ECO_BUILD)/src.sig: FORCE
	@$(call sign,$(ECO_INPUTS) $(ECO_PATCHES) eco.mk,$(PYTHON))

$(ECO_BUILD)/src.done: $(ECO_BUILD)/src.sig
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	tar -c --exclude=__pycache__ rtl model tests tb models | tar -x -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- -i $(CURDIR)/$$patch || exit 1; \
	done
	$(PYTHON) $(ECO_SRC)/tests/gen_cases.py > $(ECO_BUILD)/cases.log 2>&1 || { tail -20 $(ECO_BUILD)/cases.log; exit 1; }
	sha256sum $(ECO_PATCHES) > $@

eco-model: $(ECO_BUILD)/src.done
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SRC)/model

# Bench arguments and runs from the ECO's design file, which must be the base design moved to the copy
$(ECO_BUILD)/bench.args $(ECO_BUILD)/base_bench.args $(ECO_BUILD)/runs.txt &: $(ECO_BUILD)/src.done $(ECO_DESIGN) designs/dpd_top.json \
  eco/design.py
	$(PYTHON) eco/design.py --eco $(ECO_DESIGN) --base designs/dpd_top.json --copy $(ECO_SRC) \
	  --bench $(ECO_BUILD)/bench.args --base-bench $(ECO_BUILD)/base_bench.args --runs $(ECO_BUILD)/runs.txt

# $(1) folder, $(2) arguments
define eco_verilate
	rm -rf $(1)
	$(VERILATE) --Mdir $(1) -f $(2) $(ECO_MODELS) $(CELL_MODELS) > $(1).build.log 2>&1 || { tail -20 $(1).build.log; exit 1; }
endef

$(ECO_BUILD)/bench/Vdpd_tb: $(ECO_BUILD)/bench.args $(CELL_MODELS)
	$(call eco_verilate,$(ECO_BUILD)/bench,$<)

$(ECO_BUILD)/base/Vdpd_tb: $(ECO_BUILD)/base_bench.args $(RTL) $(CELL_MODELS)
	$(call eco_verilate,$(ECO_BUILD)/base,$<)

# A run passes on exit 0 with BENCH PASS and no BENCH FAIL, as in the unit benches.
eco-bench: eco-model $(ECO_BUILD)/bench/Vdpd_tb $(ECO_BUILD)/runs.txt
	@mkdir -p $(ECO_BUILD)/runs
	@passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	  log=$(ECO_BUILD)/runs/$$name.log; \
	  if $(ECO_BUILD)/bench/Vdpd_tb +verilator+rand+reset+2 $$args +period_ns=0.741 > $$log 2>&1 && \
	    grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$name"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$name"; tail -5 $$log; failed=$$((failed + 1)); \
	  fi; \
	done < $(ECO_BUILD)/runs.txt; \
	echo "eco-bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# The patched bench and cases on the frozen RTL. The run must end in BENCH FAIL, and its first mismatch must be a
# grid beat, so that nothing but N tells the two apart.
eco-bench-base-fails: $(ECO_BUILD)/base/Vdpd_tb
	@if $(ECO_BUILD)/base/Vdpd_tb +verilator+rand+reset+2 +$(ECO_RUN) +period_ns=0.741 > $(ECO_BUILD)/base.log 2>&1; then \
	  cat $(ECO_BUILD)/base.log; echo "eco-bench-base-fails: $(ECO_RUN) passed on the frozen RTL"; exit 1; fi
	@grep -v '^- ' $(ECO_BUILD)/base.log
	@grep -q 'BENCH FAIL' $(ECO_BUILD)/base.log || { echo "eco-bench-base-fails: no BENCH FAIL line"; exit 1; }
	@grep -m 1 'ERROR' $(ECO_BUILD)/base.log | grep -q 'expected user 1 ' || \
	  { echo "eco-bench-base-fails: the first mismatch is not a grid beat"; exit 1; }
	@echo "eco-bench-base-fails: $(ECO_RUN) fails on the frozen RTL at a grid beat, as it must"
