# The tile with its clock gate against the same tile with the gate held open

# One copy: the tile's sources, then the files that make its clock gate
proc read_tile {name gate_files} {
  yosys read_slang {*}$::env(TILE_SOURCES) {*}$gate_files --top dpd_tile
  yosys hierarchy -top dpd_tile
  yosys proc
  yosys flatten
  # The gated clock and the units' clock pins differ by design, so they are left out of the pairing.
  yosys rename -hide w:gated_clk w:u_clock_gate.* w:*.clk
  yosys opt_clean
  yosys rename dpd_tile $name
  yosys design -stash $name
}

read_tile gated [list rtl/dpd_clock_gate.sv $::env(CELL_MODELS)]
read_tile open [list formal/clock_gate/gate_open.sv]

# Both copies go on the global clock, the gate's latch included. Registers and outputs are paired by name and
# proved by induction over all pairs at once.
yosys design -copy-from gated -as gated gated
yosys design -copy-from open -as open open
yosys clk2fflogic
yosys opt_clean
yosys equiv_make gated open equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 2
yosys equiv_induct -seq 2
yosys equiv_status -assert
