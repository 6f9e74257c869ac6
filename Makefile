# sardinia-dpd implementation: dpd_tile and dpd_top from RTL to routed layouts, GDS and hand-off views
#
#   make flow                  both levels to the final layout and GDS
#   make tile-place            one level and stage (synth floorplan pdn place spares cts route final gds views)
#   make handoff               GDS, abstract, timing models, netlist, SPEF and SDC of both levels
#   make signoff               all of it, then the sign-off runs beside the project's own checks
#   make release               the release bars of sign-off at both levels, on the build that make signoff judged
#   make check-floorplan       placed layouts against the floorplan and scan rules
#
# A stage runs again only when the content of one of its inputs or settings changes (signature files hold their
# hashes), so touching a file does nothing. Results go to build/flow/LEVEL/.

# Speed grade. 1400, the default, builds for the 1.40 GHz grade at 714 ps, which sign-off judges in both functional
# modes (func at 741 ps and func_1400 at 714 ps), with the base top's setup margin for the ECO's patch on the input
# stream's paths into the configuration registers (constraints/dpd_top.sdc) and the port buffers put back on the
# routed top (flow/final.tcl). 1350 builds release 1.2's layouts at 741 ps into a folder of its own, for comparison;
# such a layout doesn't meet the func_1400 mode of the sign-off configurations.
GRADE ?= 1400
ifeq ($(GRADE),1400)
FLOW_PERIOD ?= 714
CONFIG_MARGIN ?= 41
PORT_BUFFERS ?= 1
else ifeq ($(GRADE),1350)
FLOW_PERIOD ?= 741
CONFIG_MARGIN ?= 0
PORT_BUFFERS ?= 0
BUILD ?= build/flow_1350
SIGNOFF_OUT ?= build/signoff_1350
else
$(error GRADE is 1400 or 1350)
endif

# Settings tried for the 1.40 GHz grade and left off (runs/budget_1400.rst, runs D to F): the nets between the
# ports and their buffers held against repair (flow/place.tcl), SLVT buffers for the top's setup repair behind the
# tree (flow/common.tcl), and skew (ps) that the top's tree builder may spend where a data path gains (flow/cts.tcl)
HOLD_PORT_NETS ?= 0
TOP_SLVT_REPAIR_BUFFERS ?= 0
TOP_USEFUL_SKEW ?= 0

# Fixed, because a run repeats exactly only at the same thread count
THREADS := 8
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
# Models of the kit cells that the RTL instantiates, for our own simulations and proofs. Sign-off brings its own.
RTL_CELLS = $(sort $(shell grep -ohE '^\s*\w+_ASAP7_75t_\w+\s' $(RTL)))
CELL_MODELS := build/cells/dpd_rtl_cells.v

$(CELL_MODELS): $(RTL) scripts/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py $(addprefix --liberty ,$(TT_CELLS)) $(addprefix --cell ,$(RTL_CELLS)) --out $@

SRAM_LIBS := $(LIBS)/fakeram_256x128.lib $(LIBS)/fakeram7_2048x39.lib
SRAM_LEFS := $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_2048x39.lef

RTL := $(sort $(wildcard rtl/*.sv))
TILE_SOURCES ?= rtl/dpd_pkg.sv rtl/dpd_clock_gate.sv rtl/dpd_tile.sv
TOP_SOURCES ?= rtl/dpd_pkg.sv rtl/dpd_top.sv rtl/dpd_tile.sv
LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

T := $(BUILD)/dpd_tile
P := $(BUILD)/dpd_top

# Settings by stage
# Floorplan: starting utilisation in percent, tile height over width, the height below which the top reads the
# last tile's outputs, tap pitch in um, and the outlines of release 1.0, which later releases keep (um)
TILE_UTILISATION ?= 62
TILE_ASPECT ?= 3
TILE_OUTLINE := 54.432 159.840
TOP_OUTLINE := 636.336 274.320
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
# Spares: the share of the function's cell area on the regular grid (percent), the focus registers that earn one
# more group beside them, and the placed setup slack (ps) under which a path's cells keep their free sites
SPARE_GRID_SHARE ?= 1.0
SPARE_FOCUS_REGISTERS ?= 40
SPARE_CRITICAL_SLACK ?= 40
# Clock tree: the layer whose values estimate clock wires, the skew limit (ps), leaf clusters (sinks, um)
CLOCK_RC_LAYER ?= M5
TILE_SKEW ?= 20
TOP_SKEW ?= 30
# Behind the tile's few large clock gates the leaves are bound by their count, not by the diameter: 32 sinks a leaf
# gave 331 tree cells against 383 at 20, with the same slew at the registers (33 ps).
TILE_CLUSTER_SIZE ?= 32
TOP_CLUSTER_SIZE ?= 20
CLUSTER_DIAMETER ?= 30
# Timing repair after the tree and on global routes: slack kept in hand (ps) against what the detailed routes and
# extraction take back. Without the setup margin the top ended 12 ps short; the memories' 50 ps hold is in their
# Liberty.
SETUP_MARGIN ?= 15
HOLD_MARGIN ?= 5
# Setup slack that hold repair leaves on the paths it pads. The tile's input paths are padded for hold beyond what
# sign-off needs (11 ps at FF against the 5 asked), and with the tree behind the clock gates 29 ps deeper than in
# release 1.1 that padding took their setup slack at SS to -0.2 ps.
TILE_HOLD_SETUP_FLOOR ?= 5
TOP_HOLD_SETUP_FLOOR ?= 0
# Routing: capacity cut by layer for global routing, the most iterations of detailed routing, fillers by size
ROUTE_ADJUSTMENTS ?= M2 0.5 M3 0.3 M4-M7 0.2
ROUTE_ITERATIONS ?= 64
FILL_CELLS := $(foreach vt,L SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,\
  $(cell)_ASAP7_75t_$(vt)))
# GDS: the platform's layer map and the cells' layouts; the memories ship without one.
LAYER_TECH := $(KIT)/KLayout/asap7.lyt
CELL_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
EMPTY_CELLS := ^fakeram

STAGE_ENV := FLOW_PERIOD=$(FLOW_PERIOD) HOLD_PORT_NETS=$(HOLD_PORT_NETS) CLOCK_RC_LAYER=$(CLOCK_RC_LAYER) CTS_CLUSTER_DIAMETER=$(CLUSTER_DIAMETER) SPARE_GRID_SHARE=$(SPARE_GRID_SHARE) \
  SPARE_FOCUS_REGISTERS=$(SPARE_FOCUS_REGISTERS) SPARE_CRITICAL_SLACK=$(SPARE_CRITICAL_SLACK) \
  SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
  ROUTE_ADJUSTMENTS="$(ROUTE_ADJUSTMENTS)" ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) FILL_CELLS="$(FILL_CELLS)"

TILE_ENV := KIT=$(KIT) THREADS=$(THREADS) FLOW_DIR=flow DESIGN=dpd_tile RESULTS=$(T) SDC=constraints/dpd_tile.sdc \
  SS_LIBS="$(SS_CELLS)" FF_LIBS="$(FF_CELLS)" TT_LIBS="$(TT_CELLS)" MACRO_LEFS="" $(TILE_LAYERS) \
  UTILISATION=$(TILE_UTILISATION) DIE="$(TILE_OUTLINE)" TOP_READ_HEIGHT=$(TOP_READ_HEIGHT) \
  TAP_DISTANCE=$(TAP_DISTANCE) PLACE_DENSITY=$(TILE_DENSITY) PLACE_SEED=$(PLACE_SEED) $(STAGE_ENV) \
  CTS_SKEW=$(TILE_SKEW) CTS_CLUSTER_SIZE=$(TILE_CLUSTER_SIZE) HOLD_SETUP_FLOOR=$(TILE_HOLD_SETUP_FLOOR)

TOP_ENV := KIT=$(KIT) THREADS=$(THREADS) FLOW_DIR=flow DESIGN=dpd_top RESULTS=$(P) SDC=constraints/dpd_top.sdc \
  SS_LIBS="$(SS_CELLS) $(SRAM_LIBS) $(T)/dpd_tile.ss.lib" FF_LIBS="$(FF_CELLS) $(SRAM_LIBS) $(T)/dpd_tile.ff.lib" \
  TT_LIBS="$(TT_CELLS) $(SRAM_LIBS) $(T)/dpd_tile.tt.lib" MACRO_LEFS="$(SRAM_LEFS) $(T)/dpd_tile.lef" $(TOP_LAYERS) \
  UTILISATION=$(TOP_UTILISATION) TAP_DISTANCE=$(TAP_DISTANCE) PLACE_DENSITY=$(TOP_DENSITY) PLACE_SEED=$(PLACE_SEED) \
  $(STAGE_ENV) CONFIG_MARGIN=$(CONFIG_MARGIN) PORT_BUFFERS=$(PORT_BUFFERS) SLVT_REPAIR_BUFFERS=$(TOP_SLVT_REPAIR_BUFFERS) CTS_USEFUL_SKEW=$(TOP_USEFUL_SKEW) \
  CTS_SKEW=$(TOP_SKEW) CTS_CLUSTER_SIZE=$(TOP_CLUSTER_SIZE) HOLD_SETUP_FLOOR=$(TOP_HOLD_SETUP_FLOOR)

# Signature of a stage: hashes of its input files, then its settings and the tools' versions. The file is
# rewritten only when that text changes, so its date moves only then. The new text goes to a file named by the
# shell's process, because make signoff runs two makes that sign the same stages.
VERSIONS := $(shell { $(TOOL_VERSIONS); } 2>&1 | tr '\n' ' ')
sign = mkdir -p $(@D) && { sha256sum $(1); echo '$(2)'; echo '$(VERSIONS)'; } > $@.$$$$ && \
  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# Runs one step with its log; the log keeps the versions and the time and peak memory of the run.
run = mkdir -p $(@D) && { $(TOOL_VERSIONS); } > $(1) 2>&1 && \
  /usr/bin/time -f 'elapsed %e s, peak memory %M kB' -a -o $(1) $(2) >> $(1) 2>&1 || \
  { tail -20 $(1); echo "failed: see $(1)"; exit 1; }

.PHONY: flow tile top handoff signoff tile-synth tile-floorplan tile-pdn tile-spares tile-place tile-cts tile-route \
  tile-final tile-gds tile-views top-synth top-floorplan top-pdn top-spares top-place top-cts top-route top-final top-gds \
  top-views check-floorplan check-tile-floorplan check-top-floorplan check-floorplan-fails check-layout \
  check-clock-tree pictures clean-flow FORCE
FORCE:

flow: tile top
tile: tile-gds tile-views
top: top-gds top-views

# Stages after placement: the database of the stage before, the constraints, the scripts and the views of the
# hard blocks. $(1) results, $(2) design, $(3) settings, $(4) stage, $(5) stage before, $(6) script, $(7) views
define after_place
$(1)/$(4).sig: $(1)/$(5).done FORCE
	@$$(call sign,$(1)/$(2).$(5).odb constraints/$(2).sdc flow/common.tcl flow/$(6).tcl $(7),$$($(3)))

$(1)/$(4).done: $(1)/$(4).sig
	@echo "$(4): $(2)"
	@$$(call run,$(1)/$(4).log,env $$($(3)) STAGE_IN=$(1)/$(2).$(5).odb $$(LAYOUT) flow/$(6).tcl)
	@touch $$@
endef

# GDS by KLayout from the final DEF: $(1) results, $(2) design, $(3) LEFs, $(4) layouts of cells and blocks
define stream
$(1)/gds.sig: $(1)/final.done FORCE
	@$$(call sign,$(1)/$(2).final.def flow/stream.py $(3) $(4),$(LAYER_TECH) $(EMPTY_CELLS))

$(1)/gds.done: $(1)/gds.sig
	@echo "gds: $(2)"
	@$$(call run,$(1)/gds.log,$$(STREAM) flow/stream.py -rd def=$(1)/$(2).final.def -rd out=$(1)/$(2).gds \
	  -rd tech=$(LAYER_TECH) -rd lefs="$(3)" -rd gds="$(4)" -rd empty="$(EMPTY_CELLS)" -rd pins_as_metal=1)
	@touch $$@
endef

# Abstract and timing views of a final layout: each corner in a session of its own, from the SDC without a driver
# on the clock port, and the constraints of both functional modes for the hand-off. $(1) results, $(2) design,
# $(3) settings, $(4) views of the hard blocks
define views
$(1)/views.sig: $(1)/final.done FORCE
	@$$(call sign,$(1)/$(2).final.odb $(1)/$(2).final.spef constraints/$(2).sdc flow/common.tcl \
	  flow/views.tcl $(4),$$($(3)))

$(1)/views.done: $(1)/views.sig
	@echo "views: $(2)"
	@$$(call run,$(1)/views.lef.log,env $$($(3)) STAGE_IN=$(1)/$(2).final.odb VIEW=lef $$(LAYOUT) flow/views.tcl)
	@$$(call run,$(1)/views.ss.log,env $$($(3)) STAGE_IN=$(1)/$(2).final.odb SPEF=$(1)/$(2).final.spef VIEW=ss \
	  $$(LAYOUT) flow/views.tcl)
	@$$(call run,$(1)/views.ff.log,env $$($(3)) STAGE_IN=$(1)/$(2).final.odb SPEF=$(1)/$(2).final.spef VIEW=ff \
	  $$(LAYOUT) flow/views.tcl)
	@$$(call run,$(1)/views.tt.log,env $$($(3)) STAGE_IN=$(1)/$(2).final.odb SPEF=$(1)/$(2).final.spef VIEW=tt \
	  $$(LAYOUT) flow/views.tcl)
	@$$(call run,$(1)/views.sdc_func.log,env $$($(3)) STAGE_IN=$(1)/$(2).final.odb SPEF=$(1)/$(2).final.spef \
	  VIEW=sdc_func $$(LAYOUT) flow/views.tcl)
	@$$(call run,$(1)/views.sdc_func_1400.log,env $$($(3)) STAGE_IN=$(1)/$(2).final.odb SPEF=$(1)/$(2).final.spef \
	  VIEW=sdc_func_1400 $$(LAYOUT) flow/views.tcl)
	@touch $$@
endef

# Tile
tile-synth: $(T)/synth.done
tile-floorplan: $(T)/floorplan.done
tile-pdn: $(T)/pdn.done
tile-spares: $(T)/spares.done
tile-place: $(T)/place.done
tile-cts: $(T)/cts.done
tile-route: $(T)/route.done
tile-final: $(T)/final.done
tile-gds: $(T)/gds.done
tile-views: $(T)/views.done

$(T)/synth.sig: FORCE
	@$(call sign,$(RTL) $(TILE_SOURCES) constraints/dpd_tile.sdc tools/synth.tcl tools/tools.mk,$(SS_CELLS) FLOW_PERIOD=$(FLOW_PERIOD))

$(T)/synth.done: $(T)/synth.sig
	@echo "synthesis: dpd_tile"
	@$(call run,$(T)/synth.log,env FLOW_PERIOD=$(FLOW_PERIOD) SYNTH_LIBS="$(SS_CELLS)" SYNTH_MACRO_LIBS="" SYNTH_INCLUDE=rtl SYNTH_LIBRARY=rtl \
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
	@$(call sign,$(T)/dpd_tile.pdn.odb constraints/dpd_tile.sdc flow/common.tcl flow/scan.tcl flow/fences.tcl \
	  flow/place.tcl,$(TILE_ENV))

$(T)/place.done: $(T)/place.sig
	@echo "placement: dpd_tile"
	@$(call run,$(T)/place.log,env $(TILE_ENV) STAGE_IN=$(T)/dpd_tile.pdn.odb $(LAYOUT) flow/place.tcl)
	@touch $@

$(T)/spares.sig: $(T)/place.done FORCE
	@$(call sign,$(T)/dpd_tile.place.odb constraints/dpd_tile.sdc flow/common.tcl flow/scan.tcl \
	  flow/spares.tcl,$(TILE_ENV))

$(T)/spares.done: $(T)/spares.sig
	@echo "spares: dpd_tile"
	@$(call run,$(T)/spares.log,env $(TILE_ENV) STAGE_IN=$(T)/dpd_tile.place.odb $(LAYOUT) flow/spares.tcl)
	@touch $@

$(eval $(call after_place,$(T),dpd_tile,TILE_ENV,cts,spares,cts))
$(eval $(call after_place,$(T),dpd_tile,TILE_ENV,route,cts,route))
$(eval $(call after_place,$(T),dpd_tile,TILE_ENV,final,route,final))
$(eval $(call stream,$(T),dpd_tile,$(LEFS),$(CELL_GDS)))
$(eval $(call views,$(T),dpd_tile,TILE_ENV))

# Top, with the tile as a hardened block
top-synth: $(P)/synth.done
top-floorplan: $(P)/floorplan.done
top-pdn: $(P)/pdn.done
top-spares: $(P)/spares.done
top-place: $(P)/place.done
top-cts: $(P)/cts.done
top-route: $(P)/route.done
top-final: $(P)/final.done
top-gds: $(P)/gds.done
top-views: $(P)/views.done

$(P)/synth.sig: $(T)/views.done FORCE
	@$(call sign,$(RTL) $(TOP_SOURCES) constraints/dpd_top.sdc tools/synth.tcl tools/tools.mk \
	  $(T)/dpd_tile.ss.lib,$(SS_CELLS) $(SRAM_LIBS) FLOW_PERIOD=$(FLOW_PERIOD))

$(P)/synth.done: $(P)/synth.sig
	@echo "synthesis: dpd_top"
	@$(call run,$(P)/synth.log,env FLOW_PERIOD=$(FLOW_PERIOD) SYNTH_LIBS="$(SS_CELLS)" SYNTH_MACRO_LIBS="$(SRAM_LIBS) $(T)/dpd_tile.ss.lib" \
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
	@$(call sign,$(P)/dpd_top.pdn.odb constraints/dpd_top.sdc flow/common.tcl flow/scan.tcl flow/fences.tcl \
	  flow/place.tcl,$(TOP_ENV))

$(P)/place.done: $(P)/place.sig
	@echo "placement: dpd_top"
	@$(call run,$(P)/place.log,env $(TOP_ENV) STAGE_IN=$(P)/dpd_top.pdn.odb $(LAYOUT) flow/place.tcl)
	@touch $@

$(P)/spares.sig: $(P)/place.done FORCE
	@$(call sign,$(P)/dpd_top.place.odb constraints/dpd_top.sdc flow/common.tcl flow/scan.tcl \
	  flow/spares.tcl,$(TOP_ENV))

$(P)/spares.done: $(P)/spares.sig
	@echo "spares: dpd_top"
	@$(call run,$(P)/spares.log,env $(TOP_ENV) STAGE_IN=$(P)/dpd_top.place.odb $(LAYOUT) flow/spares.tcl)
	@touch $@

TILE_VIEWS := $(T)/dpd_tile.lef $(T)/dpd_tile.ss.lib $(T)/dpd_tile.ff.lib $(T)/dpd_tile.tt.lib
$(eval $(call after_place,$(P),dpd_top,TOP_ENV,cts,spares,cts,$(TILE_VIEWS)))
$(eval $(call after_place,$(P),dpd_top,TOP_ENV,route,cts,route,$(TILE_VIEWS)))
$(eval $(call after_place,$(P),dpd_top,TOP_ENV,final,route,final,$(TILE_VIEWS)))
$(eval $(call stream,$(P),dpd_top,$(LEFS) $(SRAM_LEFS) $(T)/dpd_tile.lef,$(CELL_GDS) $(T)/dpd_tile.gds))
$(eval $(call views,$(P),dpd_top,TOP_ENV,$(TILE_VIEWS)))

include eco.mk

# ECO of release 1.1 on the top's final layout. The patched copy of the sources (eco.mk) is synthesized as the base
# was; the equivalence of the two syntheses names the changed registers, and the stage goes on only if they are
# exactly the expected ones. flow/eco.tcl then builds the computed patch from spares and routes the touched nets.
E := $(BUILD)/dpd_top_eco
ECO_ENV = $(TOP_ENV) RESULTS=$(E) CONFIG_MARGIN=0
ECO_EXPECTED := u_stream_in.pending_iters[0] u_stream_in.cfg_iters[0]
ECO_TOP_SOURCES = $(addprefix $(ECO_SRC)/,$(TOP_SOURCES))

.PHONY: eco eco-synth eco-points eco-layout
eco: $(E)/gds.done $(E)/views.done
eco-synth: $(E)/synth.done
eco-points: $(E)/points.txt
eco-layout: $(E)/final.done

$(E)/synth.sig: $(ECO_BUILD)/src.done $(T)/views.done FORCE
	@$(call sign,$(ECO_TOP_SOURCES) $(wildcard $(ECO_SRC)/rtl/*.sv) constraints/dpd_top.sdc tools/synth.tcl \
	  tools/tools.mk $(T)/dpd_tile.ss.lib,$(SS_CELLS) $(SRAM_LIBS) FLOW_PERIOD=$(FLOW_PERIOD))

$(E)/synth.done: $(E)/synth.sig
	@echo "synthesis: dpd_top, patched"
	@$(call run,$(E)/synth.log,env FLOW_PERIOD=$(FLOW_PERIOD) SYNTH_LIBS="$(SS_CELLS)" SYNTH_MACRO_LIBS="$(SRAM_LIBS) $(T)/dpd_tile.ss.lib" \
	  SYNTH_INCLUDE=$(ECO_SRC)/rtl SYNTH_LIBRARY=$(ECO_SRC)/rtl SYNTH_SOURCES="$(ECO_TOP_SOURCES)" \
	  SYNTH_SDC=constraints/dpd_top.sdc SYNTH_BLACKBOXES=dpd_tile $(SYNTHESIZE) dpd_top $(E)/synth $(THREADS))
	@touch $@

$(E)/final.sig: $(P)/final.done $(E)/synth.done $(E)/points.txt FORCE
	@$(call sign,$(P)/dpd_top.final.odb $(P)/dpd_top.final.v $(P)/dpd_top.final.spef $(E)/synth/dpd_top.v $(E)/points.txt \
	  scripts/eco_patch.py constraints/dpd_top.sdc flow/common.tcl flow/eco.tcl $(TILE_VIEWS),$(ECO_ENV))

$(E)/final.done: $(E)/final.sig
	@echo "eco: dpd_top"
	@$(call run,$(E)/patch.log,$(PYTHON) scripts/eco_patch.py --netlist $(E)/synth/dpd_top.v \
	  --base $(P)/dpd_top.final.v --top dpd_top \
	  $(addprefix --liberty ,$(SS_CELLS) $(SRAM_LIBS) $(T)/dpd_tile.ss.lib) --points $(E)/points.txt \
	  --out $(E)/patch.tcl)
	@$(call run,$(E)/eco.log,env $(ECO_ENV) STAGE_IN=$(P)/dpd_top.final.odb BASE_SPEF=$(P)/dpd_top.final.spef \
	  PATCH=$(E)/patch.tcl $(LAYOUT) flow/eco.tcl)
	@touch $@

$(eval $(call stream,$(E),dpd_top,$(LEFS) $(SRAM_LEFS) $(T)/dpd_tile.lef,$(CELL_GDS) $(T)/dpd_tile.gds))
$(eval $(call views,$(E),dpd_top,ECO_ENV,$(TILE_VIEWS)))

# Hand-off: the files that the chip's integration takes, by level
HANDOFF := $(BUILD)/handoff
HANDOFF_FILES := gds lef ss.lib ff.lib tt.lib final.v final.spef final.sdc func.sdc func_1400.sdc final.def
handoff: $(foreach design,dpd_tile dpd_top,$(addprefix $(HANDOFF)/$(design)/$(design).,$(HANDOFF_FILES))) \
  $(HANDOFF)/dpd_top/dpd_top.passthrough.csv

$(HANDOFF)/dpd_tile/dpd_tile.%: $(T)/gds.done $(T)/views.done
	@mkdir -p $(@D)
	cp $(T)/dpd_tile.$* $@

$(HANDOFF)/dpd_top/dpd_top.%: $(E)/gds.done $(E)/views.done
	@mkdir -p $(@D)
	cp $(E)/dpd_top.$* $@

# Pass-through pin order of the top, checked on the final layouts, as a table for the chip's integration
$(HANDOFF)/dpd_top/dpd_top.passthrough.csv: $(E)/final.done $(T)/final.done $(T)/views.done scripts/passthrough_pins.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/passthrough_pins.py --def $(E)/dpd_top.final.def --tile-def $(T)/dpd_tile.final.def \
	  --lef $(T)/dpd_tile.lef $(addprefix --liberty ,$(SS_CELLS)) --out $@

# Floorplan and scan rules on the placed layouts
check-floorplan: check-tile-floorplan check-top-floorplan

CHECK_TILE_ARGS = --level tile --limits signoff/dpd_tile.limits.toml $(addprefix --lef ,$(LEFS)) \
  --utilisation $(TILE_UTILISATION) --aspect $(TILE_ASPECT) --top-read-height $(TOP_READ_HEIGHT) --signal-layers M2-M6
CHECK_TILE = $(PYTHON) scripts/check_floorplan.py $(CHECK_TILE_ARGS) --outline $(TILE_OUTLINE)

check-tile-floorplan: $(T)/spares.done
	$(CHECK_TILE) --def $(T)/dpd_tile.spares.def

check-top-floorplan: $(P)/spares.done
	$(PYTHON) scripts/check_floorplan.py --level top --limits signoff/dpd_top.limits.toml \
	  $(addprefix --lef ,$(LEFS) $(SRAM_LEFS) $(T)/dpd_tile.lef) --utilisation $(TOP_UTILISATION) \
	  --signal-layers M2-M7 --outline $(TOP_OUTLINE) --def $(P)/dpd_top.spares.def

# The check must fail on a tile whose first east best-record pin has moved 5 um up, off its west partner, and on an
# outline one site wider than the tile's die.
check-floorplan-fails: $(T)/spares.done
	awk '/^    - east_best\[0\] /{moved=1} moved && /FIXED/{$$5 = $$5 + 5000; moved=0} {print}' \
	  $(T)/dpd_tile.spares.def > $(T)/dpd_tile.moved_pin.def
	if $(CHECK_TILE) --def $(T)/dpd_tile.moved_pin.def; then echo "the check passed a moved pin"; exit 1; fi
	if $(PYTHON) scripts/check_floorplan.py $(CHECK_TILE_ARGS) --outline 54.486 159.840 --def $(T)/dpd_tile.spares.def; \
	  then echo "the check passed an outline one site wider than the die"; exit 1; fi

clean-flow:
	rm -rf $(BUILD)

# Area, SLVT and hold-buffer shares of the final layouts
KIT_LEFS := $(addprefix --lef ,$(LEFS))

check-layout: $(T)/final.done $(E)/final.done
	$(PYTHON) scripts/layout_figures.py --def $(T)/dpd_tile.final.def $(KIT_LEFS)
	$(PYTHON) scripts/layout_figures.py --def $(E)/dpd_top.final.def $(KIT_LEFS) \
	  $(addprefix --lef ,$(SRAM_LEFS) $(T)/dpd_tile.lef)

# Clock skew and insertion delay across the hierarchy, from the arrivals on the extracted final layouts
check-clock-tree: $(T)/final.done $(E)/final.done
	@$(call run,$(T)/clock.log,env $(TILE_ENV) STAGE_IN=$(T)/dpd_tile.final.odb SPEF=$(T)/dpd_tile.final.spef \
	  $(LAYOUT) scripts/clock_arrivals.tcl)
	@$(call run,$(E)/clock.log,env $(ECO_ENV) STAGE_IN=$(E)/dpd_top.final.odb SPEF=$(E)/dpd_top.final.spef \
	  $(LAYOUT) scripts/clock_arrivals.tcl)
	$(PYTHON) scripts/check_clock_tree.py --tile $(T)/dpd_tile.clock.tsv --top $(E)/dpd_top.clock.tsv

# Setup endpoints by class in one mode, on the final layouts at SS with their SPEF and propagated clocks and
# on the placed layouts with ideal clocks, after the flow: one table of endpoints and one of classes a layout, in
# BUILD/budget/MODE
BUDGET_MODE ?= func_1400
# Endpoints up to this slack (ps) are listed, so that a class that passes shows its worst slack too
BUDGET_SLACK ?= 60
BUDGET := $(BUILD)/budget/$(BUDGET_MODE)
BUDGET_WATCH := $(ECO_EXPECTED)
BUDGET_LAYOUTS := dpd_tile.final dpd_tile.place dpd_top.final dpd_top.place dpd_top_eco.final
.PHONY: period-budget
period-budget: $(addprefix $(BUDGET)/,$(addsuffix .classes.txt,$(BUDGET_LAYOUTS)))

define budget
$(BUDGET)/$(1).$(2).classes.txt: $(3)/$(5).$(2).odb scripts/period_budget.tcl scripts/period_budget.py
	@$$(call run,$(BUDGET)/$(1).$(2).log,env $$($(4)) MODE=$(BUDGET_MODE) STAGE_IN=$(3)/$(5).$(2).odb \
	  $(if $(filter final,$(2)),SPEF=$(3)/$(5).final.spef) SLACK_MAX=$(BUDGET_SLACK) OUT=$(BUDGET)/$(1).$(2).tsv \
	  $(if $(filter top,$(6)),WATCH="$(BUDGET_WATCH)") \
	  $$(LAYOUT) scripts/period_budget.tcl)
	$$(PYTHON) scripts/period_budget.py --level $(6) --endpoints $(BUDGET)/$(1).$(2).tsv > $$@
endef
$(eval $(call budget,dpd_tile,final,$(T),TILE_ENV,dpd_tile,tile))
$(eval $(call budget,dpd_tile,place,$(T),TILE_ENV,dpd_tile,tile))
$(eval $(call budget,dpd_top,final,$(P),TOP_ENV,dpd_top,top))
$(eval $(call budget,dpd_top,place,$(P),TOP_ENV,dpd_top,top))
$(eval $(call budget,dpd_top_eco,final,$(E),ECO_ENV,dpd_top,top))

# Pictures of the final layouts
TILE_PICTURE_RESOLUTION ?= 0.25
TOP_PICTURE_RESOLUTION ?= 1.0
pictures: $(T)/dpd_tile.png $(E)/dpd_top.png

$(T)/dpd_tile.png: $(T)/final.done flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen KIT=$(KIT) MACRO_LEFS="" DEF=$(T)/dpd_tile.final.def \
	  RESOLUTION=$(TILE_PICTURE_RESOLUTION) PICTURE=$@ \
	  openroad -gui -exit flow/picture.tcl > $(T)/picture.log 2>&1 || { tail $(T)/picture.log; exit 1; }

$(E)/dpd_top.png: $(E)/final.done flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen KIT=$(KIT) MACRO_LEFS="$(SRAM_LEFS) $(T)/dpd_tile.lef" DEF=$(E)/dpd_top.final.def \
	  RESOLUTION=$(TOP_PICTURE_RESOLUTION) PICTURE=$@ openroad -gui -exit flow/picture.tcl > $(E)/picture.log 2>&1 || \
	  { tail $(E)/picture.log; exit 1; }

# The top's stream-input strip after the spares stage, with the spares and the worst placed path marked
SPARES_PICTURE_AREA ?= 0 150 350 262
spares-picture: $(P)/dpd_top.spares_strip.png

$(P)/dpd_top.spares_strip.png: $(P)/spares.done flow/picture_spares.tcl scripts/worst_path_cells.tcl
	@$(call run,$(P)/worst_path.log,env $(TOP_ENV) STAGE_IN=$(P)/dpd_top.spares.odb PATH_CELLS=$(P)/worst_path_cells.txt \
	  $(LAYOUT) scripts/worst_path_cells.tcl)
	env QT_QPA_PLATFORM=offscreen KIT=$(KIT) MACRO_LEFS="$(SRAM_LEFS) $(T)/dpd_tile.lef" DEF=$(P)/dpd_top.spares.def \
	  PATH_CELLS=$(P)/worst_path_cells.txt AREA="$(SPARES_PICTURE_AREA)" RESOLUTION=0.125 PICTURE=$@ \
	  openroad -gui -exit flow/picture_spares.tcl > $(P)/spares_picture.log 2>&1 || { tail $(P)/spares_picture.log; exit 1; }

# Equivalence of the final netlists with the RTL
include tools/equiv.mk

# Formal proofs that stand in for sign-off's on the top's surviving mutants
include formal.mk

# Proofs of the top's clock enables that only save power
include enables.mk

# Sign-off: every level rebuilt and the ECO applied, then two jobs side by side. One writes the hand-off views and
# runs sign-off: the tile's first, since the tops' runs read the tile's verdict, then the base top and the ECO's top
# beside each other. The other runs the project's own checks: floorplan, layout figures, clock tree, router DRC, neighbour nets,
# SLVT, hold buffers, utilization, scan shift, flat timing, the equivalence of both levels and of the ECO, the ECO's
# checks that must fail, the formal proofs of the top's surviving mutants, of the memory wrappers' clock gates and of
# the top's clock enables. SIGNOFF_ARGS goes to every sign-off run (--record, say), and the runs' output goes to
# SIGNOFF_OUT.runs.log. make release then runs the release bars on the same build. Each run writes to
# SIGNOFF_OUT/NAME.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_THREADS ?= 8
TOP_SIGNOFF_THREADS ?= 4
SIGNOFF_ARGS ?=

.PHONY: signoff-runs signoff-checks signoff-tile signoff-tops signoff-top signoff-top-eco release release-tile \
  release-tops release-top release-top-eco frozen-fails

# The two halves run as makes of their own: under one job server the formal proofs of the checks took both job
# slots and held back the sign-off runs for 14 minutes.
signoff: flow eco
	$(MAKE) --no-print-directory signoff-runs > $(SIGNOFF_OUT).runs.log 2>&1 & runs=$$!; \
	  $(MAKE) --no-print-directory -j 2 signoff-checks; checks=$$?; \
	  wait $$runs; result=$$?; cat $(SIGNOFF_OUT).runs.log; test $$checks -eq 0 && test $$result -eq 0

signoff-runs: handoff
	$(MAKE) --no-print-directory signoff-tile
	$(MAKE) --no-print-directory -j 2 --output-sync=line signoff-tops

signoff-tile:
	signoff run signoff/dpd_tile.toml -D build=$(BUILD) --out $(SIGNOFF_OUT)/dpd_tile -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-tops: signoff-top signoff-top-eco

signoff-top:
	signoff run signoff/dpd_top.toml -D build=$(BUILD) -D tile_run=$(SIGNOFF_OUT)/dpd_tile --out $(SIGNOFF_OUT)/dpd_top \
	  -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-top-eco:
	signoff run signoff/dpd_top_eco.toml -D build=$(BUILD) -D tile_run=$(SIGNOFF_OUT)/dpd_tile \
	  --out $(SIGNOFF_OUT)/dpd_top_eco -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_ARGS)

signoff-checks: pictures check-floorplan check-floorplan-fails check-layout check-clock-tree check-implementation check-router-drc \
  equiv equiv-fails equiv-eco equiv-eco-fails eco-points-fails frozen-fails eco-bench eco-bench-base-fails \
  mutant-proofs gate-proofs enable-proofs tile-gate-proof tile-gate-fails

release:
	$(MAKE) --no-print-directory release-tile
	$(MAKE) --no-print-directory -j 2 --output-sync=line release-tops

release-tile:
	signoff run signoff/dpd_tile.toml --release -D build=$(BUILD) --out $(SIGNOFF_OUT)/dpd_tile.release \
	  -j $(SIGNOFF_THREADS)

release-tops: release-top release-top-eco

release-top:
	signoff run signoff/dpd_top.toml --release -D build=$(BUILD) -D tile_run=$(SIGNOFF_OUT)/dpd_tile.release \
	  --out $(SIGNOFF_OUT)/dpd_top.release -j $(TOP_SIGNOFF_THREADS)

release-top-eco:
	signoff run signoff/dpd_top_eco.toml --release -D build=$(BUILD) -D tile_run=$(SIGNOFF_OUT)/dpd_tile.release \
	  --out $(SIGNOFF_OUT)/dpd_top_eco.release -j $(TOP_SIGNOFF_THREADS)

# The ECO's frozen check must fail on a copy of its DEF with one cell of the base moved by one site: the first
# logic cell of the COMPONENTS section that is no spare, filler or tap.
MOVED := $(BUILD)/dpd_top_eco_moved
frozen-fails: $(E)/final.done
	@rm -rf $(MOVED) && mkdir -p $(MOVED)
	cp $(E)/frozen.toml $(MOVED)/
	awk '/^COMPONENTS/{inside=1} /^END COMPONENTS/{inside=0} \
	  inside && !moved && /^ *- / && $$2 !~ /^spare_/ && $$3 !~ /^(FILLER|DECAP|TAPCELL)/ && / \+ (PLACED|FIXED) \( /{ \
	  for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i+1) += 54; moved = $$2; break } } \
	  {print} END {if (!moved) exit 1; print "moved " moved > "/dev/stderr"}' $(E)/dpd_top.final.def > $(MOVED)/dpd_top.final.def
	@if signoff run signoff/dpd_top_eco.toml --only frozen -D build=$(BUILD) -D eco=$(notdir $(MOVED)) \
	  --out $(SIGNOFF_OUT)/dpd_top_eco.moved -j $(TOP_SIGNOFF_THREADS) > $(MOVED)/signoff.log 2>&1; then \
	  echo "frozen-fails: a moved cell passed the frozen check"; exit 1; fi
	@grep -q 'fail placement' $(MOVED)/signoff.log || { tail -20 $(MOVED)/signoff.log; \
	  echo "frozen-fails: the frozen check did not fail on placement"; exit 1; }
	@grep 'fail placement' $(MOVED)/signoff.log
	@echo "frozen-fails: the moved cell failed the frozen check, as it must"

# Continuous integration steps, which use the targets above
-include ci.mk
