Design review
=============

The plan was reviewed before design work by reviewers who had no part in it.
They worked concrete cases through the plan and reported only faults they could
show. A second round of cases came later from a reading of the plan and the
requirements. Every fix below is in the specification, and each row names the
test or run that covers it. The bench runs are described in the testbench
section of the verification plan (``verification.rst``).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The feeder delayed the right stream by the base while each tile delayed
       the left stream, so base -4 searched -4, -5 ... -11, and base +3
       flipped the sign of the fitted offset.
     - serious
     - Shift s compares left x with right x - s. Every tile delays the right
       stream by one position (a lane rotation), so tile k searches base + k.
     - bench run ``shifts`` (uniform disparity in bands at every integer and
       half-integer shift from -4 to +3)
   * - R2
     - The platform's memory models OR each write into the old word, so a line
       row overwritten by the next row holds both, and the cleared grid stays
       X.
     - serious
     - Own models of both macros (replace on write, old data on read, X after
       an idle cycle), used in every simulation.
     - ``tb/dpd_sram_tb.sv`` (one word written twice and read back through
       each wrapper), and every full-frame compare
   * - R3
     - Gating every register with ``pipe_en`` loses the synchronous reset and
       the memory clear, and a read captured during a stall returns X.
     - serious
     - Only holding datapath registers use ``pipe_en``. Reset registers take
       reset regardless, wrappers capture on their own read strobe, and the
       clear, solver and grid reader have their own enables.
     - bench runs ``reset`` (reset with no traffic, tready after the clear)
       and ``backpressure`` (one-cycle stalls at every phase of a memory
       word), and the four-state reset simulation
   * - R4
     - At 1920 x 1080, P = 2 and N = 8 the next frame entered while the
       solver ran, so its splat wrote banks the solver read and a new N and
       lambda changed mid-solve.
     - serious
     - Input held from frame end until the grid packet is sent. The
       configuration is latched per frame.
     - bench run ``widths`` (four back-to-back frames with different W, N,
       lambda and base)
   * - R5
     - A flush is 16 accesses in one single-port bank. With two accumulator
       sets and no stall path, a narrow frame overran the flushes.
     - serious
     - Result queue that feeds the advance enable, prefetch of old sums, sets
       for three flushes in flight, cell edges at floor(32x/W) and a minimum
       width of max(640, 256 P).
     - ``FIGURE sustained_rate_pct`` in runs ``workload`` (W = 640) and
       ``widths`` (1,000, 1,921, 2,048 and 769), each required to be 100
   * - R6
     - z0 = wd/w is 0/0 in empty cells, lambda = 0 divides 0 by 0 in every
       pass, and the linear cell index wrapped at grid edges.
     - serious
     - z0 = 0 for w = 0, in-grid neighbours only, a zero denominator keeps
       the old value.
     - bench run ``grid`` (flat frame, lambda 0, lambda 255, N = 0, empty
       grid columns)
   * - R7
     - With base 0, tile 7 compared left x = 2 with a right window in the
       previous row, and a padding lane passed as a real column.
     - serious
     - Per-column interior and real flags in both streams. A score is valid
       only when both centre columns are interior and vertically valid.
     - bench run ``bases`` (base -8, base +8, base 0 and an odd width)
   * - R8
     - At 4 um tile spacing the east block had no room for the grid memory
       pairs, and tile-7 pins above the memory column would run over 15 um
       outside the tiles.
     - serious
     - Tiles 2 um apart, the die derived from the measured tile and the
       memory column, and the ports the top reads from ``u_tile_7`` in the
       lower 85 um of the tile's east edge.
     - floorplan check at both levels, and the neighbour-net check on the
       routed top: every one of the 5,593 nets between neighbouring tiles
       is at most 2.16 um long (run 9)
   * - R9
     - Against the clock port, the 370 ps output budget leaves only about
       235 ps for clock insertion.
     - minor
     - Port budgets count from the mean clock arrival, port registers sit
       within 37 ps of it, and the integration notes give the insertion
       delay.
     - sign-off clocks check, passed at both levels (port registers within
       26.6 ps of the mean at the top at SS, run 9); insertion of 503.5 ps
       in the integration notes
   * - R10
     - Reading every neighbour per cell fills all three bank ports, and the
       divider write-back collides.
     - minor
     - The current and next cell's eight iterates are held in registers.
     - ``FIGURE solver_iteration_cycles``: 12,324, at most 12,500
   * - R11
     - Memory inputs need 50 ps hold at FF, about 1,000 hold buffers.
     - minor
     - Budgeted in the hold-buffer area, or the memories are clocked early.
     - hold-buffer area check: 4.14% of cell area at the top, 1.52% in the
       tile (run 9)
   * - R12
     - The tiles' M6 straps and the top's M8 both run horizontally, so the
       mesh meets the tiles only where they happen to overlap.
     - minor
     - M7 straps over the tile row.
     - sign-off grid and IR at the top, passed (1.81% against 2.0%, run 9)
   * - R13
     - Applying the reset rule to the pass-through would drop 2,064 beats of
       the denoiser, and without reset its valid is X after power-up.
     - minor
     - The pass-through has no reset and is exempt. Reset lasts at least 16
       cycles.
     - pass-through checks in every bench run, through reset

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With base 0, tile 5 compares left x = 2 of row y with right column
       W - 3 of row y - 1. Both columns are interior and vertically valid, and
       no window crosses a row edge, so unrelated pixels were scored as valid.
     - serious
     - Each column carries the parity of its centre row, and a score needs
       equal parities. The specification defines validity as
       2 <= x - s <= W - 3 in the same row.
     - bench run ``bases`` (base 0 with disparity near +6), model unit test
       at left x = 2 and shift 5
   * - S2
     - The top's IR analysis counts only the memories (50 mW). The tiles hold
       90% of the cells, so their current through the top's mesh would go
       uncounted.
     - serious
     - Each tile is loaded in the top's IR analysis with its own measured
       workload power, which sign-off takes from the tile's run.
     - sign-off IR at the top: 1.81% against 2.0% (run 9), with each tile at
       its own run's power (14.2 mW)

Release 1.1: spares and the ECO
-------------------------------

The plan for spare cells and a metal-only ECO of the top went through the same
review before its scripts were written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The new reset value of N committed to the RTL makes the flow build
       N = 3 directly, so no N = 2 base is left to patch. The base top's bench
       (a frame after reset with no configuration beat) and the RTL
       comparison then fail on the base layout.
     - serious
     - The RTL, model and test changes are patches in ``eco/`` applied to a
       copy under ``build/``. The base keeps its configuration, and the ECO
       has its own with the same limits, a frozen table and its own goals.
     - base sign-off unchanged (``signoff/dpd_top.toml``), ECO sign-off on
       the patched copy (``signoff/dpd_top_eco.toml``), runs/eco.rst
   * - E2
     - Synthesis appends a type suffix that holds the reset value, so the two
       changed bits change their names, and a comparison by name sees one
       flop removed and one added. Gate names differ between syntheses too.
     - serious
     - The changed registers are found by function: the equivalence check of
       the base's synthesis against the patched one, names without the
       suffix, and the stage stops unless exactly the expected two differ.
       The patch is computed at the D inputs from truth tables of both cones.
     - ``make eco-points`` (and ``eco-points-fails`` with a wrong list),
       runs/eco.rst
   * - E3
     - Sign-off cannot read the layout tool's database, so a frozen check
       from it fails. An ECO that overwrites the base's files compares a file
       with itself, and one that writes elsewhere leaves the hand-off and the
       checks on the base.
     - serious
     - The frozen start is the base's final DEF, the ECO writes to its own
       folder, and the top's hand-off and checks read that folder.
     - ``make frozen-fails`` (a copy of the ECO's DEF with one cell moved
       fails ``frozen``), runs/eco.rst
   * - E4
     - The floorplan check wants every scan flop on a chain with its enable
       from ``scan_en``, and the scan shift check fails on a scan flop on no
       chain, so tied spare flops fail both. Waiving them would leave a used
       spare outside the chains.
     - serious
     - Spare flops are stitched into the chains with ``scan_en`` as their
       test enable, D tied low and the ungated clock.
     - floorplan and scan shift checks unchanged, chain lengths in
       runs/spares.rst
   * - E5
     - The die-area goals leave about 1% (tile) and 0.25% (top) of room. One
       placement-grid step of the tile widens the top by 3.5 um (about
       950 um2), so spares counted in the 62% start push both past their
       goals.
     - serious
     - The floorplan still sizes from the function's netlist, the spares go
       inside release 1.0's outlines, and the floorplan check fails on any
       other outline. Utilization is reported as the start plus the spares.
     - ``make check-floorplan`` (and ``check-floorplan-fails`` with an
       outline one site wider), runs/spares.rst

Release 1.2: power recovery
---------------------------

The plan for the clock gates of release 1.2 went through the same review
before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A unit gated for the whole frame gap still has work in it. The input
       stream drains its skid buffer and raises ``s_axis_tready`` at
       ``grid_sent``, the line feeder sends rows H and H + 1 from memory, the
       fit and the output stream carry their 512 results and the output
       stream sends the 1,536 grid beats. Gated for the gap, the bench gets
       at most 11,776 of 13,824 beats and no grid packet, and a reset in the
       gap reaches no gated register.
     - serious
     - No unit is gated by a phase window. Each gate or enable is driven by
       its own unit's work in flight and by reset, from registers outside the
       gated group.
     - every run of the top's bench on the gated RTL and on both netlists
       (sign-off's bench and gatesim), the workload and reset runs among
       them; the enable proofs of ``make enable-proofs``
   * - P2
     - The tile's 700 synthesized gates already stop their registers while
       the tile is idle, so a gate at the tile's clock entry saves only the
       tree ahead of them, at most about 2.4 mW. A tile goal of 12.0 mW was
       out of reach, and a missed goal opens the tile.
     - serious
     - The timer splits the clock power of release 1.1 first, measures 2 and
       3 are budgeted together from that split, and the tile's goal is
       12.5 mW. The top's goal of 190 mW then holds with the tile at up to
       13.2 mW.
     - ``make clock-split``, runs/power_budget.rst, the tile's
       ``power_mw`` against its goal in sign-off
   * - P3
     - The proofs that stand in for the tops' mutant score read the grid
       memory wrapper from fixed file lists and name its macro instance and
       read net. A clock gate inside the wrapper stops their elaboration.
     - breaks a check
     - The proofs read the gate module and the kit cell's model, their
       memory models step on the proof's clock with the gated clock pin
       unread, and the gate proofs show that the wrapper's read data are the
       same with the gate held open. Sign-off's draw is checked again.
     - ``make mutant-proofs`` and ``make gate-proofs`` on the gated RTL, the
       tops' mutant check in run 12

Release 1.3: a 1.40 GHz speed grade
-----------------------------------

The plan for a second functional mode at 714 ps went through the same review
before its constraints were written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The tile's neighbour and pass-through port entries give 566 and
       416 ps with no modes, so they bind in every mode. In ``func_1400``
       the SDC sets 539 and 389 ps, below the entries, and the SDC check
       fails on every west input and east output.
     - breaks a check
     - Every port entry of the levels' configurations names its modes, and
       ``func_1400`` has entries of its own. The tile's outside delays
       follow the period, since two tiles' inside budgets (150 + 150 ps)
       and the gap fit within 689 ps.
     - sign-off's ``sdc`` check on the tile in both functional modes, in the
       grade's sign-off run (``runs/budget_1400.rst``)
   * - G2
     - A metal-only patch lengthens a path that the base's repair stops at
       0 ps, so the ECO's top is about 22 ps short at 714 ps.
     - serious
     - The patch's cost is measured on release 1.2's layouts (41.2 ps by the
       flow's timer) and kept as setup margin behind the tree on the
       configuration registers of the base (``CONFIG_MARGIN``). The ECO
       stage runs on the first 714 ps layout.
     - ``make period-budget`` on release 1.2's layouts, the ECO stage of
       runs A and C, and the ECO's top signed off in ``func_1400`` in the
       grade's sign-off run
   * - G3
     - With the flow at 714 ps, CI's slack check fails until the grade
       closes, and a missed grade leaves main with a layout that is neither
       1.2's nor clean.
     - serious
     - The flow's period is a build variable. The default build is the
       grade's, and the base top's final report, which holds the ECO's 41 ps
       margin, stands in ``signoff/pending`` at -5.2 ps against it.
       ``GRADE=1350`` rebuilds release 1.2's layouts in a folder of their
       own.
     - CI on every landing; runs 18 and 20, each one ``make signoff`` of the
       default build from a clean clone
   * - G4
     - A placed-slack target of 5% at 714 ps is about 30 ps beyond what the
       top's routed timing needs, and would force RTL changes with new
       mutants and a new ECO.
     - serious
     - Placed slack is recorded at both grades with the cause of its gap to
       the final figure, and is not a target. Release 1.1's placed-slack
       target, which measured the spares against release 1.0, is retired.
     - placed and final slack of both levels at both grades in
       ``runs/budget_1400.rst``
