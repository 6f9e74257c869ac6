# Continuous integration: the test command that the README gives ('make ci')

SIGNOFF_JOBS ?= 4
CI := build/ci
CI_THREADS ?= 4
VERILATE = verilator --binary --timing -j $(CI_THREADS) -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  --x-assign unique

.PHONY: ci ci-layout ci-rtl ci-python ci-units ci-function ci-function-tile ci-function-top ci-flow ci-early \
  ci-early-tile ci-early-top ci-slack ci-layout-checks ci-equiv ci-eco bubble-steps bubble-steps-fails

include tools/xcheck.mk
include checks.mk

# Two lanes side by side, each a make with its own job count: the flow with the checks that read it, two steps at a
# time, and sign-off's function checks, the benches and the proofs, three at a time as before. In one make the flow's
# stages waited 26 minutes behind the proofs for a job slot, because make starts the successor of a finished step
# only after every other step that is ready.
CI_LAYOUT_JOBS ?= 2
CI_RTL_JOBS ?= 3

# -j without a count starts both lanes at once and leaves each its own job pool.
ci:
	$(MAKE) --no-print-directory -j -Otarget ci-layout ci-rtl
	@echo "ci: all steps passed"

ci-layout: $(CELL_MODELS)
	$(MAKE) --no-print-directory -j $(CI_LAYOUT_JOBS) ci-flow ci-early check-floorplan check-floorplan-fails \
	  ci-layout-checks check-clock-tree ci-equiv ci-eco ci-slack check-router-drc

# The longest steps first: the top's function checks, the splat's must-fail search and the observe run of survivor 7.
# Their sources are written before the lane starts, because make starts a step whose sources it has just written only
# on its next pass over the goals. The mutant proofs come last, when the load is lowest, since their bounded searches
# have time-outs.
CI_FIRST := $(ENABLES)/splat/fail.pass $(FORMAL)/m7/observe.pass
CI_FIRST_SOURCES := $(FORMAL_RTL) $(ENABLES)/splat/patched_fail.sv $(FORMAL)/m7/gate_fail.sv

ci-rtl: $(CELL_MODELS) $(CI_FIRST_SOURCES)
	$(MAKE) --no-print-directory -j $(CI_RTL_JOBS) ci-function-top $(CI_FIRST) ci-function-tile tile-gate-fails \
	  enable-proofs premise-checks premise-fails mutant-m5 tile-gate-proof gate-proofs ci-python ci-units bubble-steps \
	  bubble-steps-fails xcheck mutant-proofs

ci-python:
	$(PYTHON) -m pytest -q model scripts

# Unit benches: the tile against the specification's arithmetic, the memory wrappers, the grid
UNIT_BENCHES := dpd_tile_tb dpd_sram_tb dpd_grid_tb
dpd_tile_tb_FILES := rtl/dpd_pkg.sv $(CELL_MODELS) rtl/dpd_clock_gate.sv $(filter rtl/dpd_tile%,$(RTL)) tb/dpd_tile_tb.sv
dpd_sram_tb_FILES := rtl/dpd_pkg.sv models/fakeram_256x128.v models/fakeram7_2048x39.v $(CELL_MODELS) \
  rtl/dpd_clock_gate.sv rtl/dpd_sram_256x128.sv rtl/dpd_sram_2048x39.sv tb/dpd_sram_tb.sv
dpd_grid_tb_FILES := rtl/dpd_pkg.sv models/fakeram7_2048x39.v $(CELL_MODELS) rtl/dpd_clock_gate.sv \
  rtl/dpd_sram_2048x39.sv rtl/dpd_splat.sv rtl/dpd_solver.sv rtl/dpd_grid_out.sv rtl/dpd_grid.sv tb/dpd_grid_tb.sv

ci-units: $(addprefix $(CI)/,$(addsuffix .pass,$(UNIT_BENCHES)))

$(CI)/%.pass: $(CELL_MODELS) FORCE
	@mkdir -p $(CI)
	$(VERILATE) --top-module $* --Mdir $(CI)/$* $($*_FILES) > $(CI)/$*.build.log 2>&1 || { tail -20 $(CI)/$*.build.log; exit 1; }
	$(CI)/$*/V$* +verilator+rand+reset+2 > $(CI)/$*.log 2>&1 || { tail -20 $(CI)/$*.log; exit 1; }
	@grep -q '^BENCH PASS' $(CI)/$*.log && ! grep -q 'BENCH FAIL' $(CI)/$*.log || { tail -20 $(CI)/$*.log; exit 1; }
	@touch $@

# Bubble steps after every frame's last column, counted by tb/dpd_bubble_check.sv bound into the top. Sign-off's
# bench may not reach inside the design, so the check runs in a build of the top's bench of its own, on every run of
# the design description. The second target gives it a wrong count, and the workload run must stop on it.
bubble-steps: $(CELL_MODELS)
	$(PYTHON) formal/premise_bench.py --checks tb/dpd_bubble_check.sv --out $(CI)/bubble_steps --threads $(CI_THREADS) \
	  --model $(CELL_MODELS)

bubble-steps-fails: $(CELL_MODELS)
	$(PYTHON) formal/premise_bench.py --checks tb/dpd_bubble_check.sv --out $(CI)/bubble_steps_fails --model $(CELL_MODELS) \
	  --threads $(CI_THREADS) --run "+test=workload +bubble_steps=45" --expect "bubble steps: frame 0 took 46 "

# Sign-off's function checks: the bench on the RTL at both levels, coverage and mutants
ci-function: ci-function-tile ci-function-top

ci-function-tile:
	signoff lock
	signoff run signoff/dpd_tile.toml --only lock,design,bench,coverage,mutants --out $(CI)/dpd_tile.function -j $(SIGNOFF_JOBS)

ci-function-top:
	signoff run signoff/dpd_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/dpd_top.function -j $(SIGNOFF_JOBS)

ci-flow: flow

# The ECO of release 1.1: the patched copy's model tests and bench runs, the one that must fail on the frozen RTL,
# the changed registers, the layout ECO and the equivalence of its netlist, with the checks that must fail
ci-eco: ci-flow
	$(MAKE) --no-print-directory eco-bench eco-bench-base-fails
	$(MAKE) --no-print-directory eco-layout eco-points-fails equiv-eco equiv-eco-fails
	$(PYTHON) scripts/check_stage_slack.py --report $(E)/dpd_top.final.rpt --key flow_slack_dpd_top_eco

# Constraints and taps on each placed layout, while the flow goes on to the clock tree and routing
ci-early: ci-early-tile ci-early-top

ci-early-tile: $(T)/spares.done
	signoff run signoff/dpd_tile.toml --early $(T)/dpd_tile.spares.def --out $(CI)/dpd_tile.early -j $(SIGNOFF_JOBS)

ci-early-top: $(P)/spares.done
	signoff run signoff/dpd_top.toml --early $(P)/dpd_top.spares.def --out $(CI)/dpd_top.early -j $(SIGNOFF_JOBS)

# Negative setup or hold slack of the last stage must stand in signoff/pending
ci-slack: ci-flow
	$(PYTHON) scripts/check_stage_slack.py --report $(T)/dpd_tile.final.rpt --key flow_slack_dpd_tile
	$(PYTHON) scripts/check_stage_slack.py --report $(P)/dpd_top.final.rpt --key flow_slack_dpd_top

# The project's own layout checks on the final layouts
ci-layout-checks: ci-flow check-neighbour-nets check-slvt-share check-hold-buffers check-utilization check-scan-shift

# Equivalence of both final netlists with the RTL, and the inverted outputs that must fail
ci-equiv: ci-flow
	$(MAKE) --no-print-directory equiv equiv-fails
