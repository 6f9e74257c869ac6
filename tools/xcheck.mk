# Four-state reset check of dpd_top: poppy runs tb/dpd_xcheck_tb.sv from an unknown start
#
#   make -f tools/xcheck.mk xcheck                          the design in rtl/
#   make -f tools/xcheck.mk xcheck XCHECK_RTL=DIR           a copy of it in DIR
#
# The target fails when poppy exits non-zero or the log has no BENCH PASS as its last verdict.

XCHECK_RTL ?= rtl
XCHECK_MODELS ?= models
# The kit cells that the RTL instantiates, modelled from Liberty by the Makefile's rule
XCHECK_CELLS ?= build/cells/dpd_rtl_cells.v
XCHECK_BUILD ?= build/xcheck
XCHECK_SEED ?= 1

XCHECK_SOURCES = $(XCHECK_RTL)/dpd_pkg.sv \
  $(filter-out $(XCHECK_RTL)/dpd_pkg.sv,$(sort $(wildcard $(XCHECK_RTL)/*.sv))) \
  $(XCHECK_MODELS)/fakeram_256x128.v $(XCHECK_MODELS)/fakeram7_2048x39.v $(XCHECK_CELLS) tb/dpd_xcheck_tb.sv

.PHONY: xcheck
xcheck: $(XCHECK_CELLS)
	@mkdir -p $(XCHECK_BUILD)
	@printf '%s\n' $(XCHECK_SOURCES) > $(XCHECK_BUILD)/dpd_xcheck.f
	@echo "four-state reset check: dpd_top from $(XCHECK_RTL)"
	@poppy --version > $(XCHECK_BUILD)/dpd_xcheck.log 2>&1; \
	poppy sim -f $(XCHECK_BUILD)/dpd_xcheck.f --top dpd_xcheck_tb --timescale 1ns/1ps --seed $(XCHECK_SEED) \
	  --threads 1 >> $(XCHECK_BUILD)/dpd_xcheck.log 2>&1; \
	status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(XCHECK_BUILD)/dpd_xcheck.log | tail -n 1); \
	tail -n 12 $(XCHECK_BUILD)/dpd_xcheck.log; \
	if [ $$status -ne 0 ]; then \
	  echo "xcheck failed: poppy exited with $$status (log $(XCHECK_BUILD)/dpd_xcheck.log)"; exit 1; \
	fi; \
	if [ "$$verdict" != "BENCH PASS" ]; then \
	  echo "xcheck failed: no BENCH PASS (log $(XCHECK_BUILD)/dpd_xcheck.log)"; exit 1; \
	fi
