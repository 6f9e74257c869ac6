# sardinia-dpd implementation: synthesis, floorplan, power grid, scan and placement of dpd_tile and dpd_top
#
#   make flow                  both levels through placement
#   make tile-place            one level and stage (synth, floorplan, pdn, place; tile-views for the top)
#   make check-floorplan       placed layouts against the floorplan and scan rules
#
# A stage runs again only when the content of one of its inputs or settings changes (signature files hold their
# hashes), so touching a file does nothing. Results go to build/flow/LEVEL/.

THREADS ?= 4
BUILD ?= build/flow
KIT ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

include tools/tools.mk

LIBS := $(KIT)/lib/NLDM
CELL_GROUPS := SEQ INVBUF SIMPLE AO OA
cell_libs = $(foreach group,$(CELL_GROUPS),$(wildcard $(LIBS)/asap7sc7p5t_$(group)_$(1)_$(2)_nldm_*.lib*))

# Flops, clock gates and clock buffers come from LVT; SLVT serves the logic where it pays.
SS_CELLS := $(call cell_libs,LVT,SS) $(filter-out %SEQ_SLVT_SS_nldm_220123.lib,$(call cell_libs,SLVT,SS))
FF_CELLS := $(call cell_libs,LVT,FF) $(filter-out %SEQ_SLVT_FF_nldm_220123.lib,$(call cell_libs,SLVT,FF))
TT_CELLS := $(call cell_libs,LVT,TT) $(filter-out %SEQ_SLVT_TT_nldm_220123.lib,$(call cell_libs,SLVT,TT))
SRAM_LIBS := $(LIBS)/fakeram_256x128.lib $(LIBS)/fakeram7_2048x39.lib
SRAM_LEFS := $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_2048x39.lef

RTL := $(sort $(wildcard rtl/*.sv))
TILE_SOURCES ?= rtl/dpd_pkg.sv rtl/dpd_tile.sv
TOP_SOURCES ?= rtl/dpd_pkg.sv rtl/dpd_top.sv rtl/dpd_tile.sv
LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

T := $(BUILD)/dpd_tile
P := $(BUILD)/dpd_top

# Settings by stage
# Floorplan: starting utilisation in percent, tile height over width, the height below which the top reads the
# last tile's outputs, tap pitch in um
TILE_UTILISATION ?= 62
TILE_ASPECT ?= 3
TOP_READ_HEIGHT ?= 85
TOP_UTILISATION ?= 62
TAP_DISTANCE ?= 25
# Routing layers
TILE_LAYERS := SIGNAL_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6
TOP_LAYERS := SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7
# Placement: target density and seed. The top's die follows its hard blocks, so its logic is held to the planned
# utilisation by the density alone.
TILE_DENSITY ?= 0.70
TOP_DENSITY ?= 0.62
PLACE_SEED ?= 1

TILE_ENV := KIT=$(KIT) THREADS=$(THREADS) FLOW_DIR=flow DESIGN=dpd_tile RESULTS=$(T) SDC=constraints/dpd_tile.sdc \
  SS_LIBS="$(SS_CELLS)" FF_LIBS="$(FF_CELLS)" TT_LIBS="$(TT_CELLS)" MACRO_LEFS="" $(TILE_LAYERS) \
  UTILISATION=$(TILE_UTILISATION) ASPECT=$(TILE_ASPECT) TOP_READ_HEIGHT=$(TOP_READ_HEIGHT) \
  TAP_DISTANCE=$(TAP_DISTANCE) PLACE_DENSITY=$(TILE_DENSITY) PLACE_SEED=$(PLACE_SEED)

TOP_ENV := KIT=$(KIT) THREADS=$(THREADS) FLOW_DIR=flow DESIGN=dpd_top RESULTS=$(P) SDC=constraints/dpd_top.sdc \
  SS_LIBS="$(SS_CELLS) $(SRAM_LIBS) $(T)/dpd_tile.ss.lib" FF_LIBS="$(FF_CELLS) $(SRAM_LIBS) $(T)/dpd_tile.ff.lib" \
  MACRO_LEFS="$(SRAM_LEFS) $(T)/dpd_tile.lef" $(TOP_LAYERS) \
  UTILISATION=$(TOP_UTILISATION) TAP_DISTANCE=$(TAP_DISTANCE) PLACE_DENSITY=$(TOP_DENSITY) PLACE_SEED=$(PLACE_SEED)

# Signature of a stage: hashes of its input files, then its settings and the tools' versions. The file is
# rewritten only when that text changes, so its date moves only then.
VERSIONS := $(shell { $(TOOL_VERSIONS); } 2>&1 | tr '\n' ' ')
sign = mkdir -p $(@D) && { sha256sum $(1); echo '$(2)'; echo '$(VERSIONS)'; } > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Runs one step with its log; the log keeps the versions and the time and peak memory of the run.
run = mkdir -p $(@D) && { $(TOOL_VERSIONS); } > $(1) 2>&1 && \
  /usr/bin/time -f 'elapsed %e s, peak memory %M kB' -a -o $(1) $(2) >> $(1) 2>&1 || \
  { tail -20 $(1); echo "failed: see $(1)"; exit 1; }

.PHONY: flow tile top tile-synth tile-floorplan tile-pdn tile-place tile-views top-synth top-floorplan top-pdn \
  top-place check-floorplan check-tile-floorplan check-top-floorplan check-floorplan-fails clean-flow FORCE
FORCE:

flow: tile top
tile: tile-place tile-views
top: top-place

# Tile
tile-synth: $(T)/synth.done
tile-floorplan: $(T)/floorplan.done
tile-pdn: $(T)/pdn.done
tile-place: $(T)/place.done
tile-views: $(T)/views.done

$(T)/synth.sig: FORCE
	@$(call sign,$(RTL) $(TILE_SOURCES) constraints/dpd_tile.sdc tools/synth.tcl tools/tools.mk,$(SS_CELLS))

$(T)/synth.done: $(T)/synth.sig
	@echo "synthesis: dpd_tile"
	@$(call run,$(T)/synth.log,env SYNTH_LIBS="$(SS_CELLS)" SYNTH_MACRO_LIBS="" SYNTH_INCLUDE=rtl SYNTH_LIBRARY=rtl \
	  SYNTH_SOURCES="$(TILE_SOURCES)" SYNTH_SDC=constraints/dpd_tile.sdc SYNTH_BLACKBOXES="" \
	  $(SYNTHESIZE) dpd_tile $(T)/synth $(THREADS))
	@touch $@

$(T)/floorplan.sig: $(T)/synth.done FORCE
	@$(call sign,$(T)/synth/dpd_tile.v constraints/dpd_tile.sdc flow/common.tcl flow/scan.tcl \
	  flow/floorplan_tile.tcl,$(TILE_ENV))

$(T)/floorplan.done: $(T)/floorplan.sig
	@echo "floorplan: dpd_tile"
	@$(call run,$(T)/floorplan.log,env $(TILE_ENV) NETLIST=$(T)/synth/dpd_tile.v $(LAYOUT) flow/floorplan_tile.tcl)
	@touch $@

$(T)/pdn.sig: $(T)/floorplan.done FORCE
	@$(call sign,$(T)/dpd_tile.floorplan.odb constraints/dpd_tile.sdc flow/common.tcl flow/pdn_tile.tcl,$(TILE_ENV))

$(T)/pdn.done: $(T)/pdn.sig
	@echo "power grid: dpd_tile"
	@$(call run,$(T)/pdn.log,env $(TILE_ENV) STAGE_IN=$(T)/dpd_tile.floorplan.odb $(LAYOUT) flow/pdn_tile.tcl)
	@touch $@

$(T)/place.sig: $(T)/pdn.done FORCE
	@$(call sign,$(T)/dpd_tile.pdn.odb constraints/dpd_tile.sdc flow/common.tcl flow/scan.tcl \
	  flow/place.tcl,$(TILE_ENV))

$(T)/place.done: $(T)/place.sig
	@echo "placement: dpd_tile"
	@$(call run,$(T)/place.log,env $(TILE_ENV) STAGE_IN=$(T)/dpd_tile.pdn.odb $(LAYOUT) flow/place.tcl)
	@touch $@

# Abstract and timing views of the placed tile for the top and for sign-off: each corner in a session of its own
$(T)/views.sig: $(T)/place.done FORCE
	@$(call sign,$(T)/dpd_tile.place.odb constraints/dpd_tile.sdc flow/common.tcl flow/views.tcl,$(TILE_ENV))

$(T)/views.done: $(T)/views.sig
	@echo "views: dpd_tile"
	@$(call run,$(T)/views.lef.log,env $(TILE_ENV) STAGE_IN=$(T)/dpd_tile.place.odb VIEW=lef $(LAYOUT) flow/views.tcl)
	@$(call run,$(T)/views.ss.log,env $(TILE_ENV) STAGE_IN=$(T)/dpd_tile.place.odb VIEW=ss $(LAYOUT) flow/views.tcl)
	@$(call run,$(T)/views.ff.log,env $(TILE_ENV) STAGE_IN=$(T)/dpd_tile.place.odb VIEW=ff $(LAYOUT) flow/views.tcl)
	@$(call run,$(T)/views.tt.log,env $(TILE_ENV) STAGE_IN=$(T)/dpd_tile.place.odb VIEW=tt $(LAYOUT) flow/views.tcl)
	@touch $@

# Top, with the tile as a hardened block
top-synth: $(P)/synth.done
top-floorplan: $(P)/floorplan.done
top-pdn: $(P)/pdn.done
top-place: $(P)/place.done

$(P)/synth.sig: $(T)/views.done FORCE
	@$(call sign,$(RTL) $(TOP_SOURCES) constraints/dpd_top.sdc tools/synth.tcl tools/tools.mk \
	  $(T)/dpd_tile.ss.lib,$(SS_CELLS) $(SRAM_LIBS))

$(P)/synth.done: $(P)/synth.sig
	@echo "synthesis: dpd_top"
	@$(call run,$(P)/synth.log,env SYNTH_LIBS="$(SS_CELLS)" SYNTH_MACRO_LIBS="$(SRAM_LIBS) $(T)/dpd_tile.ss.lib" \
	  SYNTH_INCLUDE=rtl SYNTH_LIBRARY=rtl SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_SDC=constraints/dpd_top.sdc \
	  SYNTH_BLACKBOXES=dpd_tile $(SYNTHESIZE) dpd_top $(P)/synth $(THREADS))
	@touch $@

$(P)/floorplan.sig: $(P)/synth.done FORCE
	@$(call sign,$(P)/synth/dpd_top.v $(T)/dpd_tile.lef $(T)/dpd_tile.ss.lib $(T)/dpd_tile.ff.lib \
	  constraints/dpd_top.sdc flow/common.tcl flow/scan.tcl flow/floorplan_top.tcl,$(TOP_ENV))

$(P)/floorplan.done: $(P)/floorplan.sig
	@echo "floorplan: dpd_top"
	@$(call run,$(P)/floorplan.log,env $(TOP_ENV) NETLIST=$(P)/synth/dpd_top.v $(LAYOUT) flow/floorplan_top.tcl)
	@touch $@

$(P)/pdn.sig: $(P)/floorplan.done FORCE
	@$(call sign,$(P)/dpd_top.floorplan.odb constraints/dpd_top.sdc flow/common.tcl flow/pdn_top.tcl,$(TOP_ENV))

$(P)/pdn.done: $(P)/pdn.sig
	@echo "power grid: dpd_top"
	@$(call run,$(P)/pdn.log,env $(TOP_ENV) STAGE_IN=$(P)/dpd_top.floorplan.odb $(LAYOUT) flow/pdn_top.tcl)
	@touch $@

$(P)/place.sig: $(P)/pdn.done FORCE
	@$(call sign,$(P)/dpd_top.pdn.odb constraints/dpd_top.sdc flow/common.tcl flow/scan.tcl \
	  flow/place.tcl,$(TOP_ENV))

$(P)/place.done: $(P)/place.sig
	@echo "placement: dpd_top"
	@$(call run,$(P)/place.log,env $(TOP_ENV) STAGE_IN=$(P)/dpd_top.pdn.odb $(LAYOUT) flow/place.tcl)
	@touch $@

# Floorplan and scan rules on the placed layouts
check-floorplan: check-tile-floorplan check-top-floorplan

CHECK_TILE = $(PYTHON) scripts/check_floorplan.py --level tile --limits signoff/dpd_tile.limits.toml \
  $(addprefix --lef ,$(LEFS)) --utilisation $(TILE_UTILISATION) --aspect $(TILE_ASPECT) \
  --top-read-height $(TOP_READ_HEIGHT) --signal-layers M2-M6

check-tile-floorplan: $(T)/place.done
	$(CHECK_TILE) --def $(T)/dpd_tile.place.def

check-top-floorplan: $(P)/place.done
	$(PYTHON) scripts/check_floorplan.py --level top --limits signoff/dpd_top.limits.toml \
	  $(addprefix --lef ,$(LEFS) $(SRAM_LEFS) $(T)/dpd_tile.lef) --utilisation $(TOP_UTILISATION) \
	  --signal-layers M2-M7 --def $(P)/dpd_top.place.def

# The check must fail on a tile whose first east best-record pin has moved 5 um up, off its west partner.
check-floorplan-fails: $(T)/place.done
	awk '/^    - east_best\[0\] /{moved=1} moved && /FIXED/{$$5 = $$5 + 5000; moved=0} {print}' \
	  $(T)/dpd_tile.place.def > $(T)/dpd_tile.moved_pin.def
	if $(CHECK_TILE) --def $(T)/dpd_tile.moved_pin.def; then echo "the check passed a moved pin"; exit 1; fi

clean-flow:
	rm -rf $(BUILD)

# Continuous integration steps, which use the targets above
-include ci.mk
