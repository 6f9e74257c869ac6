# Layout checks beyond the sign-off runs: neighbour nets, SLVT share, hold buffers, utilization and channels, scan
# shift and flat timing. Included by the Makefile after the flow's variables.
#
#   make check-implementation                  all of them on the final layouts
#   make check-implementation CHECK_STAGE=place  the same on another stage's files (flat timing aside)
#   make check-flat-timing-1400                flat timing of the final layouts in the 1.40 GHz mode
#   make check-flat-timing-placed              flat timing of the placed netlists, without parasitics
#   make test-checks                           the checks' own tests, bad inputs included
#   make power-breakdown                       power by group and unit from the sign-off runs' power checks
#   make power-1400                            power and static IR of both levels at 714 ps, estimated from them
#   make clock-split                           clock power of both levels split at the clock gates, memory accesses
#   make data-phase-power                      power check of both levels over the workload frame's data phase

CHECK_STAGE ?= final
# The top's final layout of the release is the ECO's; other stages are the base's
TOP_STAGE_DIR = $(if $(filter final,$(CHECK_STAGE)),$(E),$(P))
CHECK_THREADS ?= 4
CHECKS_BUILD := build/checks
TILE_CHECK_LEFS = $(addprefix --lef ,$(LEFS))
TOP_CHECK_LEFS = $(addprefix --lef ,$(LEFS) $(SRAM_LEFS) $(T)/dpd_tile.lef)
SRAM_MODELS := models/fakeram_256x128.v models/fakeram7_2048x39.v

.PHONY: check-implementation check-neighbour-nets check-slvt-share check-tile-slvt-share check-top-slvt-share \
  check-hold-buffers check-tile-hold-buffers check-top-hold-buffers check-utilization check-tile-utilization \
  check-top-utilization check-scan-shift check-tile-scan-shift check-top-scan-shift check-flat-timing \
  check-flat-timing-1400 check-flat-timing-placed flat-timing-by-views check-router-drc test-checks power-breakdown power-1400 \
  clock-split data-phase-power

check-implementation: check-neighbour-nets check-slvt-share check-hold-buffers check-utilization check-scan-shift \
  check-flat-timing check-flat-timing-1400

# Connections between neighbouring tiles, through the top's buffers and inverters: routed wire outside the tile
# outlines, or the pin distance before routing
check-neighbour-nets: $(TOP_STAGE_DIR)/$(CHECK_STAGE).done
	$(PYTHON) scripts/check_neighbour_nets.py --def $(TOP_STAGE_DIR)/dpd_top.$(CHECK_STAGE).def $(TOP_CHECK_LEFS) --limit 15

# SLVT share of the cells, each level
check-slvt-share: check-tile-slvt-share check-top-slvt-share

check-tile-slvt-share: $(T)/$(CHECK_STAGE).done
	$(PYTHON) scripts/check_slvt_share.py --def $(T)/dpd_tile.$(CHECK_STAGE).def $(TILE_CHECK_LEFS) --limit 35

check-top-slvt-share: $(TOP_STAGE_DIR)/$(CHECK_STAGE).done
	$(PYTHON) scripts/check_slvt_share.py --def $(TOP_STAGE_DIR)/dpd_top.$(CHECK_STAGE).def $(TOP_CHECK_LEFS) --limit 35

# Hold buffers against cell area, each level; hold repair runs with the clock tree, so earlier stages have none.
check-hold-buffers: check-tile-hold-buffers check-top-hold-buffers

check-tile-hold-buffers: $(T)/$(CHECK_STAGE).done
	$(PYTHON) scripts/check_hold_buffers.py --def $(T)/dpd_tile.$(CHECK_STAGE).def $(TILE_CHECK_LEFS) --limit 7

check-top-hold-buffers: $(TOP_STAGE_DIR)/$(CHECK_STAGE).done
	$(PYTHON) scripts/check_hold_buffers.py --def $(TOP_STAGE_DIR)/dpd_top.$(CHECK_STAGE).def $(TOP_CHECK_LEFS) --limit 7

# The router's DRC and antenna reports of the final layouts, each level
check-router-drc: $(T)/final.done $(P)/final.done $(E)/final.done
	$(PYTHON) scripts/check_router_drc.py --drc $(T)/dpd_tile.final_drc.rpt --antenna $(T)/dpd_tile.final_antenna.rpt \
	  --level dpd_tile
	$(PYTHON) scripts/check_router_drc.py --drc $(P)/dpd_top.final_drc.rpt --antenna $(P)/dpd_top.final_antenna.rpt \
	  --level dpd_top
	$(PYTHON) scripts/check_router_drc.py --drc $(E)/dpd_top.final_drc.rpt --antenna $(E)/dpd_top.final_antenna.rpt \
	  --level dpd_top_eco

# Utilization for the record against the starting figure, and plain channels between hard blocks
check-utilization: check-tile-utilization check-top-utilization

check-tile-utilization: $(T)/$(CHECK_STAGE).done
	$(PYTHON) scripts/check_utilization.py --def $(T)/dpd_tile.$(CHECK_STAGE).def $(TILE_CHECK_LEFS) \
	  --start $(TILE_UTILISATION) --channel 10

check-top-utilization: $(TOP_STAGE_DIR)/$(CHECK_STAGE).done
	$(PYTHON) scripts/check_utilization.py --def $(TOP_STAGE_DIR)/dpd_top.$(CHECK_STAGE).def $(TOP_CHECK_LEFS) \
	  --start $(TOP_UTILISATION) --channel 10

# Scan shift in Verilator; the top runs with the tile's netlist of the same stage
SCAN_ARGS = $(addprefix --lef ,$(LEFS) $(SRAM_LEFS)) $(addprefix --liberty ,$(TT_CELLS)) \
  $(addprefix --model ,$(SRAM_MODELS)) --threads $(CHECK_THREADS)

check-scan-shift: check-tile-scan-shift check-top-scan-shift

check-tile-scan-shift: $(T)/$(CHECK_STAGE).done
	$(PYTHON) scripts/check_scan_shift.py --top dpd_tile --netlist $(T)/dpd_tile.$(CHECK_STAGE).v $(SCAN_ARGS) \
	  --work $(CHECKS_BUILD)/scan/dpd_tile.$(CHECK_STAGE)

check-top-scan-shift: $(T)/$(CHECK_STAGE).done $(TOP_STAGE_DIR)/$(CHECK_STAGE).done
	$(PYTHON) scripts/check_scan_shift.py --top dpd_top --netlist $(TOP_STAGE_DIR)/dpd_top.$(CHECK_STAGE).v \
	  --netlist $(T)/dpd_tile.$(CHECK_STAGE).v $(SCAN_ARGS) --work $(CHECKS_BUILD)/scan/dpd_top.$(CHECK_STAGE)

# Flat timing of the final netlists with their parasitics (extracted here when the flow wrote no SPEF)
TIMING_LIBS = $(addprefix --ss-lib ,$(SS_CELLS) $(SRAM_LIBS)) $(addprefix --ff-lib ,$(FF_CELLS) $(SRAM_LIBS)) \
  --sdc constraints/dpd_top.sdc --copies 8 --threads $(CHECK_THREADS)

check-flat-timing: $(T)/final.done $(E)/final.done
	$(PYTHON) scripts/check_flat_timing.py --top-netlist $(E)/dpd_top.final.v --tile-netlist $(T)/dpd_tile.final.v \
	  --top-spef $(E)/dpd_top.final.spef --tile-spef $(T)/dpd_tile.final.spef --top-def $(E)/dpd_top.final.def \
	  --tile-def $(T)/dpd_tile.final.def $(addprefix --lef ,$(LEFS) $(SRAM_LEFS)) --rules $(KIT)/rcx_patterns.rules \
	  $(TIMING_LIBS) --work $(CHECKS_BUILD)/flat_timing/final

check-flat-timing-1400: $(T)/final.done $(E)/final.done
	$(PYTHON) scripts/check_flat_timing.py --top-netlist $(E)/dpd_top.final.v --tile-netlist $(T)/dpd_tile.final.v \
	  --top-spef $(E)/dpd_top.final.spef --tile-spef $(T)/dpd_tile.final.spef $(TIMING_LIBS) --mode func_1400 \
	  --work $(CHECKS_BUILD)/flat_timing/final_1400

check-flat-timing-placed: $(T)/spares.done $(P)/spares.done
	$(PYTHON) scripts/check_flat_timing.py --top-netlist $(P)/dpd_top.spares.v --tile-netlist $(T)/dpd_tile.spares.v \
	  --no-parasitics $(TIMING_LIBS) --work $(CHECKS_BUILD)/flat_timing/place

# For comparison, no check: the top's boundary and port groups with the tiles and memories by their timing views
VIEWS_ENV = KIT=$(KIT) TOP_NETLIST=$(E)/dpd_top.final.v TOP_SPEF=$(E)/dpd_top.final.spef SDC=constraints/dpd_top.sdc \
  MACRO_LEFS="$(SRAM_LEFS) $(T)/dpd_tile.lef" OUT=$(CHECKS_BUILD)/flat_timing/views

flat-timing-by-views: $(T)/views.done $(E)/final.done
	mkdir -p $(CHECKS_BUILD)/flat_timing/views
	env $(VIEWS_ENV) CORNER=ss CHECKS="max min" LIBS="$(SS_CELLS) $(SRAM_LIBS) $(T)/dpd_tile.ss.lib" \
	  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/top_timing_by_views.tcl \
	  > $(CHECKS_BUILD)/flat_timing/views/ss.log 2>&1
	env $(VIEWS_ENV) CORNER=ff CHECKS=min LIBS="$(FF_CELLS) $(SRAM_LIBS) $(T)/dpd_tile.ff.lib" \
	  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/top_timing_by_views.tcl \
	  > $(CHECKS_BUILD)/flat_timing/views/ff.log 2>&1

# Power of both levels by group and by unit, from the power checks of the sign-off runs in SIGNOFF_OUT. The timer
# reads each run's activity again, with the run's own views of the memories and tiles, for the internal power of
# the register and memory clock pins, which the run's instance figures leave inside those cells. The top's run
# adds the limits' fixed memory power, and counts the tiles at zero unless the tile's run passed whole, so the
# tile's run gives them. Nothing here rebuilds a layout or runs sign-off.
POWER_BUILD := build/power_breakdown
POWER_TILE_RUN = $(SIGNOFF_OUT)/dpd_tile
POWER_TOP_RUN = $(SIGNOFF_OUT)/dpd_top_eco
POWER_ARGS = $(addprefix --lef ,$(LEFS) $(SRAM_LEFS) $(T)/dpd_tile.lef)

power-breakdown:
	mkdir -p $(POWER_BUILD)
	env LEFS="$(LEFS)" LIBS="$(TT_CELLS)" NETLIST=$(T)/dpd_tile.final.v DESIGN=dpd_tile \
	  SDC="$(POWER_TILE_RUN)/power/mode.sdc $(POWER_TILE_RUN)/power/ports.sdc" SPEF=$(POWER_TILE_RUN)/parasitics/TT.spef \
	  ACTIVITY=$(POWER_TILE_RUN)/activity/activity.tcl OUT=$(POWER_BUILD)/dpd_tile.clock_pins.tsv \
	  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_pin_power.tcl \
	  > $(POWER_BUILD)/dpd_tile.clock_pins.log 2>&1
	env LEFS="$(LEFS) $(SRAM_LEFS) $(T)/dpd_tile.lef" LIBS="$(TT_CELLS) $(wildcard $(POWER_TOP_RUN)/power/macro*.lib)" \
	  NETLIST=$(E)/dpd_top.final.v DESIGN=dpd_top \
	  SDC="$(POWER_TOP_RUN)/power/mode.sdc $(POWER_TOP_RUN)/power/ports.sdc" \
	  SPEF=$(POWER_TOP_RUN)/parasitics/TT.spef ACTIVITY=$(POWER_TOP_RUN)/activity/activity.tcl \
	  OUT=$(POWER_BUILD)/dpd_top.clock_pins.tsv \
	  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_pin_power.tcl \
	  > $(POWER_BUILD)/dpd_top.clock_pins.log 2>&1
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_TILE_RUN) --netlist $(T)/dpd_tile.final.v \
	  --def $(T)/dpd_tile.final.def $(POWER_ARGS) --level dpd_tile --clock-pins $(POWER_BUILD)/dpd_tile.clock_pins.tsv \
	  > $(POWER_BUILD)/dpd_tile.rst
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_TOP_RUN) --netlist $(E)/dpd_top.final.v \
	  --def $(E)/dpd_top.final.def $(POWER_ARGS) --level dpd_top --title '``dpd_top`` after the ECO' \
	  --limits signoff/dpd_top.limits.toml --tile-run $(POWER_TILE_RUN) \
	  --clock-pins $(POWER_BUILD)/dpd_top.clock_pins.tsv > $(POWER_BUILD)/dpd_top.rst
	cat $(POWER_BUILD)/dpd_tile.rst $(POWER_BUILD)/dpd_top.rst > build/power_breakdown.rst
	@echo "power-breakdown: wrote build/power_breakdown.rst"

# Workload power and static IR drop at 714 ps, estimated from the sign-off runs in SIGNOFF_OUT
power-1400:
	$(PYTHON) scripts/power_1400.py --tile-run $(SIGNOFF_OUT)/dpd_tile --top-run $(SIGNOFF_OUT)/dpd_top_eco \
	  --limits signoff/dpd_top.limits.toml --memories fakeram_256x128=8,fakeram7_2048x39=6

# Clock power split at the clock gates: the tree ahead of them, the gates with what they clock, the pass-through
# branch, and each memory's clock pin with its accesses (cycles with ce_in high). Like power-breakdown it reads the
# sign-off runs in SIGNOFF_OUT and the layouts in BUILD, and rebuilds nothing. The timer measures the clock gates'
# clock pins too here.
CLOCK_SPLIT_BUILD := build/clock_split
TILE_BRANCH = --branch 'u_passthrough\.' --branch 'reset_n\$$' --branch 'enable\$$'
TOP_BRANCH = --branch 'pt_'

clock-split:
	mkdir -p $(CLOCK_SPLIT_BUILD)
	env LEFS="$(LEFS)" LIBS="$(TT_CELLS)" NETLIST=$(T)/dpd_tile.final.v DESIGN=dpd_tile CLOCK_GATES=1 \
	  SDC="$(POWER_TILE_RUN)/power/mode.sdc $(POWER_TILE_RUN)/power/ports.sdc" SPEF=$(POWER_TILE_RUN)/parasitics/TT.spef \
	  ACTIVITY=$(POWER_TILE_RUN)/activity/activity.tcl OUT=$(CLOCK_SPLIT_BUILD)/dpd_tile.clock_pins.tsv \
	  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_pin_power.tcl \
	  > $(CLOCK_SPLIT_BUILD)/dpd_tile.clock_pins.log 2>&1
	env LEFS="$(LEFS) $(SRAM_LEFS) $(T)/dpd_tile.lef" LIBS="$(TT_CELLS) $(wildcard $(POWER_TOP_RUN)/power/macro*.lib)" \
	  NETLIST=$(E)/dpd_top.final.v DESIGN=dpd_top CLOCK_GATES=1 \
	  SDC="$(POWER_TOP_RUN)/power/mode.sdc $(POWER_TOP_RUN)/power/ports.sdc" \
	  SPEF=$(POWER_TOP_RUN)/parasitics/TT.spef ACTIVITY=$(POWER_TOP_RUN)/activity/activity.tcl \
	  OUT=$(CLOCK_SPLIT_BUILD)/dpd_top.clock_pins.tsv \
	  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_pin_power.tcl \
	  > $(CLOCK_SPLIT_BUILD)/dpd_top.clock_pins.log 2>&1
	$(PYTHON) scripts/clock_split.py --run $(POWER_TILE_RUN) --netlist $(T)/dpd_tile.final.v $(POWER_ARGS) \
	  --level dpd_tile --clock-pins $(CLOCK_SPLIT_BUILD)/dpd_tile.clock_pins.tsv $(TILE_BRANCH) \
	  > $(CLOCK_SPLIT_BUILD)/dpd_tile.rst
	$(PYTHON) scripts/clock_split.py --run $(POWER_TOP_RUN) --netlist $(E)/dpd_top.final.v $(POWER_ARGS) \
	  --level dpd_top --title '``dpd_top`` after the ECO' --clock-pins $(CLOCK_SPLIT_BUILD)/dpd_top.clock_pins.tsv \
	  $(TOP_BRANCH) > $(CLOCK_SPLIT_BUILD)/dpd_top.rst
	cat $(CLOCK_SPLIT_BUILD)/dpd_tile.rst $(CLOCK_SPLIT_BUILD)/dpd_top.rst > build/clock_split.rst
	@echo "clock-split: wrote build/clock_split.rst"

# Power of the workload frame's data phase alone, each level, on the layouts in BUILD: sign-off's power check with
# a window of its own (Power budget of release 1.2, Data phase). The tops count each tile at the whole run of
# SIGNOFF_OUT/dpd_tile, as their own runs do, and the ECO's top reads its patched sources from build/eco/src, which
# must be that build's.
DATA_PHASE_OUT ?= build/data_phase

data-phase-power:
	signoff run signoff/dpd_tile_data_phase.toml --only power -D build=$(BUILD) --out $(DATA_PHASE_OUT)/dpd_tile \
	  -j $(SIGNOFF_THREADS)
	signoff run signoff/dpd_top_eco_data_phase.toml --only power -D build=$(BUILD) -D tile_run=$(SIGNOFF_OUT)/dpd_tile \
	  --out $(DATA_PHASE_OUT)/dpd_top_eco -j $(TOP_SIGNOFF_THREADS)
	signoff run signoff/dpd_top_data_phase.toml --only power -D build=$(BUILD) -D tile_run=$(SIGNOFF_OUT)/dpd_tile \
	  --out $(DATA_PHASE_OUT)/dpd_top -j $(TOP_SIGNOFF_THREADS)

test-checks:
	$(PYTHON) -m pytest -q scripts/test_layout_checks.py scripts/test_check_scan_shift.py \
	  scripts/test_check_flat_timing.py scripts/test_gate_checks.py scripts/test_check_stage_slack.py
