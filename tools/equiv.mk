# Equivalence of each level's final netlist with its RTL: eqcheck against gatesyn's reference, included by the Makefile
#
#   make equiv                 both levels
#   make equiv-fails           a netlist of each level with one output inverted, each of which must fail
#
# The scan outputs leave the reference (--remove-port) and a copy of the netlist, and scan_en is held at 0, so the
# function is compared as the RTL has it. At the top the chains run through the top's own flops into u_tile_0, whose
# scan inputs the copy takes from the scan_in ports again, as in the RTL, because the tiles' pins are compared too.
# eqcheck refuses paths through links and inputs in its working folder: it runs in the real folder of the build, with
# its inputs one folder below. Only exit 0 passes.

EQUIV := $(shell realpath -m $(BUILD))/equiv
EQUIV_WALL ?= 3600
# Folder of the RTL that the reference reads; the ECO's targets read the patched copy
EQUIV_RTL = rtl

.PHONY: equiv equiv-tile equiv-top equiv-fails

equiv: equiv-tile equiv-top

# $(1) level folder, $(2) design, $(3) Liberty files, $(4) sources, $(5) black boxes, $(6) netlist, $(7) work folder,
# $(8) more job lines
define equiv_job
	@rm -rf $(7) && mkdir -p $(7)/in
	@gatesyn ref --top $(2) $(addprefix --lib ,$(3)) $(addprefix --blackbox ,$(5)) --remove-port scan_out \
	  --findings $(7)/in/findings.txt -o $(7)/in/ref.v -I $(EQUIV_RTL) -y $(EQUIV_RTL) +libext+.sv $(4) > $(7)/ref.log 2>&1 || \
	  { tail -20 $(7)/ref.log; exit 1; }
	@perl -0777 -pe 's/\n    scan_out,\n/\n/ or s/,\n    scan_out\);/);/; s/\n output (\[\d+:0\] )?scan_out;/\n wire $$1scan_out;/; \
	  s/(\n dpd_tile u_tile_0 \(.*?\n    \.scan_in\()\{[^}]*\}\)/$$1scan_in)/s' $(6) > $(7)/in/net.v
	@if grep -q 'output .*scan_out' $(7)/in/net.v; then echo "equiv: scan_out is still a port of $(6)"; exit 1; fi
	@cp -r $(1)/synth/stages $(7)/in/st
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(2)'"; \
	   echo "verilog_design2_top: '$(2)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(3),'$(realpath $(lib))')))]"; \
	   echo "mode: replace"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/st']"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; \
	   $(if $(8),printf '%s\n' $(8);) } > $(7)/job.yaml
	@eqcheck --version > $(7)/eqcheck.out 2>&1
	@cd $(7) && eqcheck --config job.yaml >> eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out | tail -1; \
	  if [ $$status -ne 0 ]; then echo "equiv: $(2) failed, eqcheck exit $$status (log $(7)/eqcheck.out)"; exit 1; fi
endef

comma := ,
empty :=
space := $(empty) $(empty)
TILE_EQUIV_SOURCES := rtl/dpd_pkg.sv rtl/dpd_tile.sv
TOP_EQUIV_SOURCES := rtl/dpd_pkg.sv rtl/dpd_top.sv rtl/dpd_tile.sv
TILE_EQUIV_JOB := 'golden_x: free'
# The top's RTL reads past the ends of arrays in the line feeder, splat, solver and grid output (SV-276, x in the
# findings), where simulation gives x and synthesis any value. Under golden_x: free the netlist has to agree with
# every value of these x's, so no relation between the registers was found (u_line_feeder.left_col, which rests on
# one, failed first) and the check ended undecided. dont_care lets such an x take the netlist's value; all other
# bits are compared as before.
# What backs this is simulation alone. The RTL asserts, for each of the nine reads, that its index is in range
# wherever the read is used (the splat's sets and the grid FIFO's read pointer in every cycle with rst_n high).
# Every bench run on the RTL carries these assertions: the eight runs of the top bench, in sign-off's bench and
# coverage too, CI's grid unit bench and xcheck, which fails on them before the first reset at commit f126c44 (run
# record "Range checks"). The mutant runs, on a rewritten copy of the design, and the gate-level runs do not.
# They judge only the states these runs reach, and no proof covers every reachable state.
TOP_EQUIV_JOB := 'golden_x: dont_care'

equiv-tile: $(T)/final.done
	@echo "equivalence: dpd_tile"
	$(call equiv_job,$(T),dpd_tile,$(SS_CELLS),$(TILE_EQUIV_SOURCES),,$(T)/dpd_tile.final.v,$(EQUIV)/dpd_tile,\
	  $(TILE_EQUIV_JOB))

equiv-top: $(P)/final.done
	@echo "equivalence: dpd_top"
	$(call equiv_job,$(P),dpd_top,$(SS_CELLS) $(SRAM_LIBS) $(T)/dpd_tile.ss.lib,$(TOP_EQUIV_SOURCES),dpd_tile,\
	  $(P)/dpd_top.final.v,$(EQUIV)/dpd_top,$(TOP_EQUIV_JOB))

equiv-fails: equiv-tile-fails equiv-top-fails

# The first output buffer of the tile becomes an inverter; eqcheck must find the difference.
equiv-tile-fails: $(T)/final.done
	@echo "equivalence: dpd_tile with one output inverted, which must fail"
	@mkdir -p $(EQUIV)
	@awk 'NR > 1 && !done && previous ~ /^ BUFx[0-9a-z]+_ASAP7_75t_L output[0-9]+ / { \
	  sub(/BUFx[0-9a-z]+_ASAP7/, "INVx2_ASAP7", previous); done = 1 } \
	  NR > 1 { print previous } { previous = $$0 } END { print previous }' $(T)/dpd_tile.final.v > $(EQUIV)/inverted.v
	@if cmp -s $(T)/dpd_tile.final.v $(EQUIV)/inverted.v; then echo "equiv-fails: no output buffer to invert"; exit 1; fi
	@if $(MAKE) --no-print-directory -s equiv-tile-inverted; then echo "equiv-fails: an inverted output passed"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV)/dpd_tile_inverted/eqcheck.out || \
	  { echo "equiv-fails: the inverted output of dpd_tile was not found as a difference"; exit 1; }
	@echo "equiv-fails: the inverted output of dpd_tile failed, as it must"

# The buffer before s_axis_tready becomes an inverter. That output is 0 in every state while rst_n is 0, so the
# difference needs no trace. An inverted m_axis_tdata[0] ended undecided instead (exit 2): its register has no reset,
# so the RTL may start from the complement, and only a trace that loads it shows the difference.
equiv-top-fails: $(P)/final.done
	@echo "equivalence: dpd_top with s_axis_tready inverted, which must fail"
	@mkdir -p $(EQUIV)
	@awk 'NR > 1 && !done && $$0 ~ /^    \.Y\(s_axis_tready\)\);/ && previous ~ /^ BUFx[0-9a-z]+_ASAP7_75t_[A-Z]+ / { \
	  sub(/BUFx[0-9a-z]+_ASAP7/, "INVx2_ASAP7", previous); done = 1 } \
	  NR > 1 { print previous } { previous = $$0 } END { print previous }' $(P)/dpd_top.final.v > $(EQUIV)/top_inverted.v
	@if cmp -s $(P)/dpd_top.final.v $(EQUIV)/top_inverted.v; then echo "equiv-fails: no buffer drives s_axis_tready"; \
	  exit 1; fi
	@if $(MAKE) --no-print-directory -s equiv-top-inverted; then echo "equiv-fails: an inverted output passed"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV)/dpd_top_inverted/eqcheck.out || \
	  { echo "equiv-fails: the inverted output of dpd_top was not found as a difference"; exit 1; }
	@echo "equiv-fails: the inverted output of dpd_top failed, as it must"

.PHONY: equiv-tile-fails equiv-top-fails equiv-tile-inverted equiv-top-inverted
equiv-tile-inverted:
	$(call equiv_job,$(T),dpd_tile,$(SS_CELLS),$(TILE_EQUIV_SOURCES),,$(EQUIV)/inverted.v,$(EQUIV)/dpd_tile_inverted,\
	  $(TILE_EQUIV_JOB))

equiv-top-inverted:
	$(call equiv_job,$(P),dpd_top,$(SS_CELLS) $(SRAM_LIBS) $(T)/dpd_tile.ss.lib,$(TOP_EQUIV_SOURCES),dpd_tile,\
	  $(EQUIV)/top_inverted.v,$(EQUIV)/dpd_top_inverted,$(TOP_EQUIV_JOB))

# ECO of release 1.1
#
#   make eco-points            the registers that the patched copy changes, found by eqcheck
#   make eco-points-fails      the same reports against a wrong list of registers, which must fail
#   make equiv-eco             the ECO's final netlist against the patched RTL, through the patched synthesis
#   make equiv-eco-fails       the base's final netlist against the patched synthesis, which must differ at the
#                              changed registers
#
# The base's synthesis and the patched copy's are compared register by register, after the type suffix that
# gatesyn appends (it carries the reset value) is taken off every register's name. A sweep lists every compare point
# that differs or stays open, and a proof must show the differences by a trace; tools/eco_points.py writes the list
# only if nothing is open and it is exactly ECO_EXPECTED.
ECO_POINTS_WORK := $(EQUIV)/eco_points
STRIP_SUFFIX := s/^\( *[A-Za-z0-9_]* \\\?[A-Za-z_][^ ]*\)\$$_[A-Z0-9_]*_ /\1 /
SUFFIX_LEFT := '^ *[A-Za-z0-9_]*DF[^ ]* \\\?[^ ]*\$$_'
ECO_LIBS = $(SS_CELLS) $(SRAM_LIBS) $(T)/dpd_tile.ss.lib

# $(1) report file, $(2) more job lines
define eco_points_job
	{ echo "input_paths: ['in/patched.v', 'in/base.v']"; \
	  echo "verilog_design1_top: 'dpd_top'"; \
	  echo "verilog_design2_top: 'dpd_top'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(ECO_LIBS),'$(realpath $(lib))')))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk']"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: '$(1)'"; \
	  echo "log_file: '$(1:.json=.log)'"; \
	  $(if $(2),printf '%s\n' $(2);) }
endef

$(E)/points.txt: $(P)/synth.done $(E)/synth.done tools/eco_points.py
	@echo "eco points: dpd_top"
	@rm -rf $(ECO_POINTS_WORK) && mkdir -p $(ECO_POINTS_WORK)/in
	@sed '$(STRIP_SUFFIX)' $(P)/synth/dpd_top.v > $(ECO_POINTS_WORK)/in/base.v
	@sed '$(STRIP_SUFFIX)' $(E)/synth/dpd_top.v > $(ECO_POINTS_WORK)/in/patched.v
	@if grep -q $(SUFFIX_LEFT) $(ECO_POINTS_WORK)/in/base.v; then \
	  echo "eco points: a register name still has its suffix"; exit 1; fi
	@$(call eco_points_job,sweep.json,'search: points' 'max_reported_differences: 64') > $(ECO_POINTS_WORK)/sweep.yaml
	@$(call eco_points_job,proof.json) > $(ECO_POINTS_WORK)/proof.yaml
	@cd $(ECO_POINTS_WORK) && { eqcheck --version; eqcheck --config sweep.yaml; } > sweep.out 2>&1; status=$$?; \
	  if [ $$status -ne 2 ]; then echo "eco points: the sweep ended with exit $$status, not 2 (points left)"; \
	  tail -5 sweep.out; exit 1; fi
	@cd $(ECO_POINTS_WORK) && { eqcheck --version; eqcheck --config proof.yaml; } > proof.out 2>&1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "eco points: the proof ended with exit $$status, not 1 (not equivalent)"; \
	  tail -5 proof.out; exit 1; fi
	@$(PYTHON) tools/eco_points.py --sweep $(ECO_POINTS_WORK)/sweep.json --proof $(ECO_POINTS_WORK)/proof.json \
	  --expected $(ECO_EXPECTED) --out $@

eco-points-fails: $(E)/points.txt
	@if $(PYTHON) tools/eco_points.py --sweep $(ECO_POINTS_WORK)/sweep.json --proof $(ECO_POINTS_WORK)/proof.json \
	  --expected $(firstword $(ECO_EXPECTED)) --out $(ECO_POINTS_WORK)/wrong.txt; then \
	  echo "eco-points-fails: a list without $(lastword $(ECO_EXPECTED)) passed"; exit 1; fi
	@echo "eco-points-fails: a list without $(lastword $(ECO_EXPECTED)) failed, as it must"

# The ECO netlist against the patched RTL in two steps, since one check straight from the RTL found no relation
# between the registers (undecided after 30 minutes), where each step alone proves in under a minute: the patched
# copy's synthesis against the patched RTL, and the ECO's final netlist against that synthesis (mode replace, each
# power-up of the candidate acting as one of the golden, so the two steps chain). Both must pass.
# $(1) golden netlist, $(2) candidate netlist, $(3) work folder
define netlist_job
	@rm -rf $(3) && mkdir -p $(3)/in
	@sed -e 's/    scan_en, scan_in, scan_out);/    scan_en, scan_in);/' -e 's/^  output \[7:0\] scan_out;/  wire [7:0] scan_out;/' \
	  $(1) > $(3)/in/golden.v
	@if grep -q 'output .*scan_out' $(3)/in/golden.v; then echo "equiv: scan_out is still a port of $(1)"; exit 1; fi
	@perl -0777 -pe 's/\n    scan_out,\n/\n/ or s/,\n    scan_out\);/);/; s/\n output (\[\d+:0\] )?scan_out;/\n wire $$1scan_out;/; \
	  s/(\n dpd_tile u_tile_0 \(.*?\n    \.scan_in\()\{[^}]*\}\)/$$1scan_in)/s' $(2) > $(3)/in/net.v
	@if grep -q 'output .*scan_out' $(3)/in/net.v; then echo "equiv: scan_out is still a port of $(2)"; exit 1; fi
	@cp -r $(E)/synth/stages $(3)/in/st
	@{ echo "input_paths:"; \
	   echo "  - ['in/golden.v']"; \
	   echo "  - ['in/net.v']"; \
	   echo "verilog_design1_top: 'dpd_top'"; \
	   echo "verilog_design2_top: 'dpd_top'"; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(ECO_LIBS),'$(realpath $(lib))')))]"; \
	   echo "mode: replace"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['in/st']"; \
	   echo "budget_wall_s: $(EQUIV_WALL)"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(3)/job.yaml
	@eqcheck --version > $(3)/eqcheck.out 2>&1
	@cd $(3) && eqcheck --config job.yaml >> eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out | tail -1; \
	  if [ $$status -ne 0 ]; then echo "equiv: $(2) against $(1) failed, eqcheck exit $$status (log $(3)/eqcheck.out)"; \
	  exit 1; fi
endef

equiv-eco: equiv-eco-synthesis equiv-eco-layout

equiv-eco-synthesis: EQUIV_RTL = $(ECO_SRC)/rtl
equiv-eco-synthesis: $(E)/synth.done
	@echo "equivalence: the patched copy's synthesis against the patched RTL"
	@mkdir -p $(EQUIV)
	@sed -e 's/    scan_en, scan_in, scan_out);/    scan_en, scan_in);/' -e 's/^  output \[7:0\] scan_out;/  wire [7:0] scan_out;/' \
	  $(E)/synth/dpd_top.v > $(EQUIV)/dpd_top_eco_synthesis.v
	$(call equiv_job,$(E),dpd_top,$(ECO_LIBS),$(ECO_TOP_SOURCES),dpd_tile,$(EQUIV)/dpd_top_eco_synthesis.v,\
	  $(EQUIV)/dpd_top_eco_synthesis,$(TOP_EQUIV_JOB))

equiv-eco-layout: $(E)/final.done
	@echo "equivalence: dpd_top after the ECO against the patched copy's synthesis"
	$(call netlist_job,$(E)/synth/dpd_top.v,$(E)/dpd_top.final.v,$(EQUIV)/dpd_top_eco_layout)

# The base's final netlist against the patched copy's synthesis, with registers paired by name as in eco points,
# must end NOT-EQUIVALENT with a trace at each register of ECO_EXPECTED and list no other. eqcheck stops once it has
# found differences and leaves the other points undecided; that no other register differs follows from eco points'
# sweep of the two syntheses with nothing undecided and from the base's final netlist proved equal to its own
# synthesis (equiv, and the second job below). Without pairing, in mode
# replace, eqcheck found no relation between the registers and ended undecided (exit 2), which shows nothing.
# The same copy of the base's netlist must pass against the base's own synthesis. That shows that the suffixes taken
# off, the scan ports and the spares handled below leave its function as it was.
# The spare flops sit in the scan chains and have no partner in the golden, so the scan inputs that read them left
# the check undecided (unmatched-registers). scan_en is held at 0, so every reader of a spare's output is moved to
# the spare's own scan input, and the spares, read by nothing, drop out.
# control_rule is off because the scan inputs read registers where the golden has no reader (control-hazard at
# u_stream_out.m_axis_tdata[55]). That rule looks for pulses on clocks and clears, so a trace found without it still
# stands, and with scan_en at 0 those readers are never used.
# Netlist under test. With the ECO's final netlist in its place, the target must fail.
ECO_FAILS_NETLIST ?= $(P)/dpd_top.final.v

# $(1) golden synthesis, $(2) candidate netlist, $(3) work folder, $(4) exit that eqcheck must give
define paired_job
	@rm -rf $(3) && mkdir -p $(3)/in
	@sed -e 's/    scan_en, scan_in, scan_out);/    scan_en, scan_in);/' -e 's/^  output \[7:0\] scan_out;/  wire [7:0] scan_out;/' \
	  -e '$(STRIP_SUFFIX)' $(1) > $(3)/in/golden.v
	@perl -0777 -pe 's/\n    scan_out,\n/\n/ or s/,\n    scan_out\);/);/; s/\n output (\[\d+:0\] )?scan_out;/\n wire $$1scan_out;/; \
	  s/(\n dpd_tile u_tile_0 \(.*?\n    \.scan_in\()\{[^}]*\}\)/$$1scan_in)/s' $(2) | \
	  perl -0777 -pe 'my %source; $$source{$$1} = $$2 while /\n +\w+ spare_\d+_flop \([^;]*?\.QN\((\w+)\)[^;]*?\.SI\((\w+)\)\);/g; \
	  for my $$net (keys %source) { my $$to = $$source{$$net}; $$to = $$source{$$to} while exists $$source{$$to}; \
	  s/\.(?!QN\()(\w+)\(\Q$$net\E\)/.$$1($$to)/g }' | sed '$(STRIP_SUFFIX)' > $(3)/in/net.v
	@for file in golden net; do \
	  if grep -q 'output .*scan_out' $(3)/in/$$file.v; then echo "equiv: scan_out is still a port of $(3)/in/$$file.v"; exit 1; fi; \
	  if grep -q $(SUFFIX_LEFT) $(3)/in/$$file.v; then echo "equiv: a register name in $(3)/in/$$file.v still has its suffix"; \
	  exit 1; fi; done
	@if grep -v '\.QN(' $(3)/in/net.v | grep -q '(spare_[0-9]*_flop_QN)'; then \
	  echo "equiv: a spare flop of $(2) is still read"; exit 1; fi
	@{ echo "input_paths: ['in/golden.v', 'in/net.v']"; \
	   echo "verilog_design1_top: 'dpd_top'"; \
	   echo "verilog_design2_top: 'dpd_top'"; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(ECO_LIBS),'$(realpath $(lib))')))]"; \
	   echo "registers: paired"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "control_rule: off"; \
	   echo "budget_wall_s: 600"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: 'report.json'"; \
	   echo "trace_vcd: 'trace.vcd'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(3)/job.yaml
	@eqcheck --version > $(3)/eqcheck.out 2>&1
	@cd $(3) && eqcheck --config job.yaml >> eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out | tail -1; \
	  if [ $$status -ne $(4) ]; then echo "equiv-eco-fails: $(2) against $(1) ended with exit $$status, not $(4)" \
	  "(log $(3)/eqcheck.out)"; exit 1; fi
endef

equiv-eco-fails: $(P)/synth.done $(E)/synth.done $(P)/final.done
	@echo "equivalence: the base's dpd_top against the patched copy's synthesis, which must differ at the changed registers"
	$(call paired_job,$(E)/synth/dpd_top.v,$(ECO_FAILS_NETLIST),$(EQUIV)/dpd_top_eco_base,1)
	@$(PYTHON) tools/eco_points.py --traced $(EQUIV)/dpd_top_eco_base/report.json --expected $(ECO_EXPECTED)
	@test -s $(EQUIV)/dpd_top_eco_base/trace.vcd || { echo "equiv-eco-fails: no trace was written"; exit 1; }
	@echo "equivalence: the same copy of the base's dpd_top against the base's synthesis, which must pass"
	$(call paired_job,$(P)/synth/dpd_top.v,$(ECO_FAILS_NETLIST),$(EQUIV)/dpd_top_base_paired,0)
	@echo "equiv-eco-fails: the base's netlist differs from the patched copy at the changed registers, each shown by a trace"

.PHONY: eco-points-fails equiv-eco equiv-eco-synthesis equiv-eco-layout equiv-eco-fails
