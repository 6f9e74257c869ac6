Tile clock gating
=================

The tile idles for most of the workload (43,628 of the 55,983 cycles of the
tile bench's workload run), yet in release 1.1 its clock tree ran in every
cycle up to 700 small gates of six or seven registers each. Release 1.2 gates
the clock of all its units at the tile's clock entry and lets synthesis put
up to 1,024 registers behind one gate. The figures below come from a
development build folder, rebuilt with ``make tile`` and judged with
``signoff run signoff/dpd_tile.toml --only power`` and ``--only
slack,electrical,clocks``, at five threads of sign-off. The 1.1 column is run
11 (power record and README) unless it says otherwise. Run 12 built the same
tile byte for byte and gave the same sign-off figures (runs/release12.rst).

Design
------

``rtl/dpd_tile.sv`` has one gate behind ``rtl/dpd_clock_gate.sv``
(``u_clock_gate``), enabled by ``enable | ~reset_n``, both from the tile's
registers at the north edge. Its clock goes to every unit. We read every
register of the units: each loads only under ``enable``, or clears under
``!reset_n``, so each holds whenever enable is low outside reset, and none
had to stay on ``clk``. The pass-through bank and the ``reset_n`` and
``enable`` registers stay on ``clk``. The gate is open in reset, so the flag
and valid registers still clear while the pipe stands.

``make tile-gate-proof`` compares the tile with a copy whose gate passes the
clock. Yosys reads both, puts both on the global clock with the gate's latch
as its own state, and proves all 12,721 pairs of registers and outputs by
induction. ``make tile-gate-fails`` does the same with the gate enabled by
``enable`` alone, and 238 pairs stay unproved, the flags and their outputs
among them, as they must. Both are CI steps.

Synthesis and the tree
----------------------

Synthesis split each enable into gates of six or seven registers because it
sized the groups by what an ICGx1 drives with no tree behind it, and ICGx2 to
ICGx8 were barred. With the larger gates free it took ICGx4 and about 16
registers per gate. The synthesis script now sets a largest group, and synthesis then takes the
gate's registers as driven without a tree, which holds well up to 1,024
registers.
One gate per enable (4,800 and 98 registers) gave an estimate 105 ps short
and a layout 53 ps short at placement, so the limit stays at 1,024. The
estimates below are for the gated RTL of this branch.

.. list-table::
   :header-rows: 1

   * - registers behind one gate
     - gates
     - synthesis estimate (ps)
   * - drive of an ICGx1, as in 1.1
     - 700
     - -63.4
   * - drive of an ICGx4
     - 307
     - -66.5
   * - 64
     - 77
     - -64.3
   * - 1,024
     - 6
     - -79.1
   * - 2,048
     - 4
     - -174.1
   * - 8,192 (one per enable)
     - 2
     - -105.5

The six gates hold 960 registers each on ``enable`` and 98 on ``enable |
~reset_n``. The layout sizes them to ICGx4, ICGx5 and ICGx8DC, and the entry
gate to ICGx8DC. Behind so few gates the leaves are bound by their count of
sinks, so the tile now takes 32 sinks a leaf (``TILE_CLUSTER_SIZE``). On the
smaller die that the netlist alone would have given, 32 sinks gave 331 tree
cells and 20 gave 383, and on the final die 40 gave 300 against 284 at 32.

The netlist is 3% smaller, so the die derived from it shrank to 53.568 x
157.680 um. The floorplan now takes release 1.0's outline as given and stops
if the cells fill more than 62% of the core (59.6% here).

Timing
------

The tree is 28 ps deeper at SS than 1.1's (mean register arrival 256 ps
against 228 ps on the flow's extracted layouts), because the clock passes two
gates. The port paths lose
about a tenth of that to the derates, and the input paths, padded for hold
beyond what sign-off needs (10 ps at FF against the 5 ps asked), ended at
-0.2 ps:

.. code-block:: text

   fail setup/func/SS: -0.000183 ns (at least 0), west_right_col[125] to u_columns.right_col[125]$_DFFE_PP_/D

Hold repair now leaves 5 ps of setup slack on the paths it pads
(``TILE_HOLD_SETUP_FLOOR``). A floor of 10 ps gave +1.8 ps setup and +7.1 ps
hold. Letting the last repair on the extracted wires aim at 8 ps of setup
made it upsize 513 cells for the output paths and left them 9 ps short by the
flow's own timing, and moving the synthesized gates next to the entry gate
shortened the tree by 3 ps only.

The entry gate's enable leaves the ``reset_n`` register at 254 ps and meets
the gate, which the clock reaches 50 ps after the port, with 181 ps of setup
and 396 ps of hold slack at SS on the flow's extracted layout. The six gates
behind it have 281 ps of setup slack or more.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2 tile
   * - workload power, TT (mW)
     - 14.584
     - 11.440
   * - clock network, with register clock pins (mW)
     - 6.818
     - 3.921
   * - gates, buffers and clock nets (mW)
     - 4.205
     - 1.431
   * - clock gates
     - 700 ICGx1
     - 7 (ICGx8DC x3, ICGx5 x2, ICGx4 x2)
   * - registers per gate, median
     - 7
     - 960
   * - clock buffers and inverters
     - 1,050
     - 286
   * - setup / hold slack, sign-off (ps)
     - +5.1 / +5.9
     - +3.4 / +4.4
   * - mean clock arrival at the registers, SS, sign-off (ps)
     - 207.5
     - 234.6
   * - port registers from the mean arrival, SS (ps)
     - 9.3
     - 7.1 (limit 37)
   * - SLVT share of cells
     - 13.4%
     - 16.3%
   * - hold buffers, share of cell area
     - 1.41%
     - 1.82%
   * - die (um)
     - 54.432 x 159.840
     - 54.432 x 159.840

The SLVT and hold-buffer shares of 1.1 come from 1.1's flow rebuilt in the
same build folder (commit 01ec5e7). The worst setup path is still an input
path (``west_right_col[104]`` to ``u_columns.right_col[104]``), and the worst
hold path at FF a shift path of the pass-through bank. Sign-off's logic checks
(size, structure, crossings, equiv, rtl, gatesim) pass on this build, and so
does ``make equiv-tile``. The floorplan and scan checks pass
(``make check-tile-floorplan check-floorplan-fails``), and so does the scan
shift check, now with models for every size of gate: eight chains of 647 to
655 flops shift exactly.

Function
--------

The tile bench passes all three runs on the gated RTL, under sign-off's bench
check and in CI's unit bench. Sign-off's coverage check would fail: the 13
registers with reset never take the hold branch of their enable now, which
left branch coverage at 74 of 87. The tile's sign-off configuration leaves
those 13 lines out with that reason. The check matches whole lines, so the
taken branch of each goes too (26 points). The mutant check passes at 93.3%
and 95.0% for control logic. Among its survivors, 114 holds ``enable`` at 1
for the ``score`` register, which behind the gate differs only in reset.

Not run here
------------

The top was not rebuilt. ``tools/synth.tcl`` serves the top too, so its gates
will change with the same limit, and ``TOP_HOLD_SETUP_FLOOR`` and
``TOP_CLUSTER_SIZE`` keep the top's flow as it was. The ECO, the equivalence
targets of ``tools/equiv.mk`` and a whole sign-off run of the tile were not
run.
