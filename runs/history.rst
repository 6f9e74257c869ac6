Releases
========

Each release of sardinia-dpd went out from one clean build, whose run stands
in the run table (`README.rst <README.rst>`__). A release is rebuilt from its
commit on an empty ``build/``:

.. code-block:: text

   git checkout COMMIT
   make signoff

Release 1.0 (run 9)
-------------------

Release 1.0 is commit 219add4 (N = 2 after reset, no spares), built from a
clean clone on an empty ``build/`` with ``make signoff`` and recorded in
`release.rst <release.rst>`__. It is rebuilt with ``git checkout 219add4``
and ``make signoff``. Its RTL was frozen at commit f82ec4f.

The tile is signed off: SIGNOFF PASS, also with the release bars. The top is
**not signed off**. Its sign-off is OPEN with one item on the pending list,
the mutant score of its testbench (23 of 30 against 26), and every other
check of the top passes. The release went out from this build with that item
open.

Every figure below comes from run 9: the sign-off runs of both levels, the
project's own checks in the same ``make signoff`` and, for placed slack and
overflow, the flow's reports of that build. The bench figures are those of
the top's sign-off bench in that run. Slacks are sign-off's, setup at SS and
hold at the worse of SS and FF, with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 26 22 14 38

   * - target
     - limit
     - ``dpd_tile``
     - ``dpd_top``
   * - setup slack at 741 ps
     - at least 0
     - +3.9 ps
     - +26.1 ps
   * - hold slack
     - at least 0
     - +3.9 ps
     - +4.4 ps
   * - flat timing of both levels, setup / hold at SS / hold at FF
     - at least 0
     -
     - +17.8 / +21.0 / +4.4 ps
   * - clock skew, insertion across the hierarchy (SS)
     - 120 ps, 650 ps
     - 23.2 ps inside
     - 53.6 ps, 503.5 ps
   * - port registers from the mean clock arrival
     - 37.05 ps (5% of the period)
     - 11.5 ps
     - 26.6 ps
   * - die area
     - goal: tile 8,800 um2, top 175,000 um2
     - 8,700 um2
     - 174,560 um2
   * - synthesized cells
     - tile 76,000, top 64,000 (plan 38,000 and 32,000)
     - 32,126
     - 37,076 of its own
   * - SLVT share
     - at most 35% of cells
     - 13.1%
     - 8.7%
   * - hold-buffer area
     - under 7% of cell area
     - 1.52%
     - 4.14%
   * - utilization
     - 62% at the start
     - 69.0% final
     - 63.5% final
   * - static IR drop
     - tile 1.0%, top 2.0%
     - 0.47%
     - 1.81%
   * - router DRC, opens, shorts
     - none
     - none
     - none
   * - global routing overflow before detailed routing
     - none
     - none
     - 2 tracks on 2 edges, with free tracks (pending)
   * - placed setup slack (ideal clocks)
     - close to the final
     - +21.1 ps
     - -18.6 ps (final +18.9 ps in the flow)
   * - power on the workload, TT
     - for the record
     - 14.22 mW
     - 240.3 mW
   * - sign-off
     - SIGNOFF PASS
     - PASS, release PASS
     - OPEN: mutants pending; release FAIL on mutants alone

Of the exit criteria, every neighbour net stays within 15 um outside the
tiles (5,593 nets, each 2.16 um). The testbench shows the pass-through
latency equal on all 257 bits and within 11 cycles (10 cycles on every bit,
spread 0) and P = 3 pairs per cycle sustained (100% on the workload and every
width). Both levels signed off with nothing pending is not met, because the
top is OPEN with ``dpd_top:mutants:all`` pending.

Closed in this release: equivalence of both final netlists with the RTL (our
own check, which proves each level in under a minute), flat timing across
both levels on the final layouts, the scan shift of every chain with the
``scan_en`` spacing of the flow's two-cycle constraint asserted, placement
that repairs setup so that placed slack judges a layout, and a tile
testbench that carries the tile's sign-off alone.

Open at release 1.0:

- The top's mutant score, 23 of 30 in the 'all' draw against 26. No port
  sequence shows any of the seven survivors. Sign-off's proof step stopped
  undecided on each, with the same CPU limits (20 s for the proof, 50 s for
  the spread search) at patience 3 and 20, so the item stands in
  ``signoff/pending`` as a tool row. Our own formal proofs (``make
  mutant-proofs``) show survivors 11, 12, 14, 22 and 27 equal to the RTL at
  the outputs of their units, under premises that the top's bench asserts.
  Survivor 22's proof stops at the iterate banks, and survivors 7 and 9 fit
  no rule of sign-off (`mutants.rst <mutants.rst>`__).
- Global routing at the top ends its first route without overflow, and the
  repair's incremental update leaves 2 tracks on 2 edges, both with free
  tracks, which detailed routing takes without a violation
  (`global_route.rst <global_route.rst>`__). It stands in
  ``signoff/pending``.
- The top's equivalence takes the RTL's nine reads past the end of an array
  as don't-care, so it does not cover the netlist's value there. The RTL
  asserts each of these reads in range, and every bench run on the RTL
  carries the assertions.
- The memories have typical views only, so the top's power and IR drop are
  estimates (Integration notes, Hand-off views).

Release 1.1 (run 11)
--------------------

Release 1.1 is the base tile and the ECO's top of commit 5e85b63, built from
a clean clone on an empty ``build/`` with one ``make signoff`` and recorded in
`release11.rst <release11.rst>`__. It is rebuilt with ``git checkout
5e85b63`` and ``make signoff``. Run 10 (commit 1800d68) was the first build
of 1.1, with the spares placed before placement and an ECO that missed one
slew. Its figures stay in the run table.

Against release 1.0 it adds spare cells to both levels, placed after the
timing-driven placement inside 1.0's outlines (`spares.rst <spares.rst>`__,
`spares_cost.rst <spares_cost.rst>`__), and changes the reset value of the
iteration count N from 2 to 3 as a metal-only ECO of the top. The ECO takes
three spare gates, routes 15 nets again and removes 4, and adds, moves or
removes no cell (`eco.rst <eco.rst>`__). The tile is signed off: SIGNOFF
PASS, and PASS with the release bars. The tops are **not signed off**. The
base top and the ECO's top are both OPEN with one pending item, the mutant
score of the top's testbench (23 of 30 against 26), as in 1.0. Every other
check passes, the ECO's frozen and electrical checks among them. With the
release bars, under which an open item fails, the tile passes and both tops
fail on their mutant score alone.

Every figure below comes from run 11: the sign-off runs of the tile, the base
top and the ECO's top, the project's own checks in the same ``make
signoff``, which read the ECO's layout for the top, and, for placed slack and
overflow, the flow's reports of that build. Slacks are sign-off's, setup at
SS and hold at the worst of SS, TT and FF, with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 24 20 14 16 26

   * - target
     - limit
     - ``dpd_tile``
     - ``dpd_top`` base
     - ``dpd_top`` after the ECO
   * - setup slack at 741 ps
     - at least 0
     - +5.1 ps
     - +25.8 ps
     - +25.3 ps
   * - hold slack
     - at least 0
     - +5.9 ps
     - +1.5 ps
     - +1.5 ps
   * - flat timing of both levels, setup / hold at SS / hold at FF
     - at least 0
     -
     -
     - +15.4 / +15.7 / +3.2 ps
   * - clock skew, insertion across the hierarchy (SS)
     - 120 ps, 650 ps
     - 21.5 ps inside
     -
     - 56.2 ps, 506.5 ps
   * - port registers from the mean clock arrival
     - 37.05 ps (5% of the period)
     - 9.3 ps
     - 17.2 ps
     - 17.1 ps
   * - die area
     - goal: tile 8,800 um2, top 175,000 um2
     - 8,700 um2
     - 174,560 um2
     - 174,560 um2
   * - outline
     - release 1.0's
     - 54.432 x 159.840 um
     - 636.336 x 274.320 um
     - the same
   * - spares
     - 1 to 2% of the cell area
     - 1.66% (52 groups)
     - 1.59% (69 groups)
     - 3 cells used
   * - SLVT share
     - at most 35% of cells
     - 13.4%
     -
     - 7.9%
   * - hold-buffer area
     - under 7% of cell area
     - 1.41%
     -
     - 3.32%
   * - utilization
     - 62% at the start, plus the spares
     - 70.3% final
     -
     - 63.6% final
   * - static IR drop
     - tile 1.0%, top 2.0%
     - 0.33%
     - 1.75%
     - 1.75%
   * - router DRC, opens, shorts
     - none
     - none
     - none
     - none
   * - global routing overflow before detailed routing
     - none
     - none
     - 2 tracks on 2 edges, with free tracks (pending)
     - no global route of its own
   * - placed setup slack (ideal clocks)
     - within 5 ps of 1.0's (+21.1 ps, -18.6 ps)
     - +21.1 ps
     - -14.4 ps (final +24.6 ps in the flow)
     -
   * - ECO: cells added, removed, moved; nets changed
     - none
     -
     -
     - 0, 0, 0; 19 nets (15 routed again, 4 removed)
   * - power on the workload, TT
     - for the record
     - 14.58 mW
     - 243.35 mW
     - 243.35 mW
   * - sign-off
     - SIGNOFF PASS
     - PASS
     - OPEN: mutants pending
     - OPEN: mutants pending
   * - release bars
     -
     - PASS, 27 passed
     - FAIL on mutants alone, 28 passed
     - FAIL on mutants alone, 29 passed

The exit criteria stand as in 1.0: neighbour nets 5,593, each 2.16 um,
pass-through latency 10 cycles on every bit with spread 0, and 100% of
P = 3 pairs per cycle. Both levels signed off with nothing pending is not
met, because the base top and the ECO's top are OPEN with the mutant score
pending.

Closed in this release: spare cells in both levels, on the scan chains,
inside 1.0's outlines, placed after the timing-driven placement so that they
cost no placed slack. The metal-only ECO of the top became a scripted stage.
Its changed registers are found by the equivalence check, its patch is
computed from spares and judged on setup, hold, slew and load (a leaf may
come from a nearby copy of its signal, a long new wire gets a spare buffer),
its netlist is proved against the patched RTL, a trace at each changed
register shows that the base does not implement the patch, and its layout
is frozen against the base's. The release also added range assertions on the
nine reads that can pass an array's end, held until a first reset, the frame
gap and the pipe control's 46 bubble steps in the specification, each
checked on every frame, and the power of both levels by group and unit
(`power.rst <power.rst>`__).

Open at release 1.1:

- The top's mutant score, 23 of 30 in the 'all' draw against 26, at the base
  and after the ECO (the same draw and survivors). No port sequence shows any
  of the seven survivors. Sign-off's proof step stopped undecided on each,
  with the same CPU limit (20 s) at patience 3 and 20, again with sign-off
  1.6d on this release's RTL, so the item stands in ``signoff/pending`` as a
  tool row for each top. Our own formal proofs (``make mutant-proofs``, in
  ``make signoff``) show survivors 11, 12, 14, 22 and 27 equal to the RTL at
  the outputs of their units, under premises that the top's bench asserts.
  Survivor 22's proof stops at the iterate banks. Survivors 7 and 9 fit no
  rule of sign-off, and their own proofs came after the release
  (`mutants.rst <mutants.rst>`__).
- Global routing at the top ends its first route with 1 track over on 1 edge
  and the repair's incremental update with 2 tracks on 2 edges, all with
  free tracks, which detailed routing takes without a violation
  (`global_route.rst <global_route.rst>`__). It stands in
  ``signoff/pending``.
- The tops' hold slack at sign-off is +1.5 ps, at FF into the write data of a
  grid memory that has only a typical view (run 10: +4.1 ps).
- The don't-care reads of the top's equivalence, the ECO's proof in two
  steps, the tile's workload frame of 12,335 steps and the memories' typical
  views were open as well. They stay open in release 1.2, which describes
  them.

The RTL of the base is that of commit f4c3dad (release 1.0's function with
the range assertions, held until a first reset). The ECO's changes stay in
``eco/``.

Release 1.2 (runs 12 and 13)
----------------------------

Release 1.2 is the base tile and the ECO's top of commit 5bfe048, built from
a clean clone on an empty ``build/`` with one ``make signoff`` (run 12) and
recorded in `release12.rst <release12.rst>`__. It is rebuilt with ``git
checkout 5bfe048`` and ``make signoff``. The tops' release runs of run 12
were lost with a replaced machine, and run 13 repeated the release bars. It
cloned commit 571d52b, which is 5bfe048 with run 12's recorded figures,
built it with ``make flow eco handoff`` on an empty ``build/`` and ran
``make release``. Commit 5bfe048 itself still holds run 11's figures, so its
``record`` check fails under the release bars. Run 13's figures equal run
12's.

The release keeps 1.1's function, ports, cycle timing at every port,
outlines, limits and ECO, and lowers the workload power of both levels:

- each memory wrapper gates its macro's clock with the wrapper's chip enable,
  so a macro is clocked only in its access cycles,
- each tile gates its units' clock at its clock entry with its registered
  ``pipe_en`` or reset, and synthesis puts up to 1,024 of the tile's
  registers behind one gate, so the tile's tree has 7 gates and 286 buffers
  and inverters where 1.1 had 700 and 1,050 (`tile_clock_gate.rst
  <tile_clock_gate.rst>`__),
- the splat's accumulator bins and the subpixel fit's stages at the top load
  only with their work, and every such enable has its own proof that forcing
  it on changes no output (``make enable-proofs``). The solver, the line
  feeder, the input and output streams and the grid reader keep an ungated
  clock, so this measure of the plan is only partly done.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16

   * - power at TT, 741 ps
     - goal
     - release 1.1 (run 11)
     - release 1.2 (run 12)
   * - ``dpd_tile``, whole workload
     - at most 12.5 mW
     - 14.58 mW
     - 11.44 mW
   * - ``dpd_top`` and the ECO's top, whole workload
     - at most 190 mW
     - 243.35 mW
     - 174.61 mW
   * - ``dpd_tile``, data phase (12,335 steps)
     - for the record
     - 45.18 mW
     - 41.39 mW
   * - ``dpd_top`` and the ECO's top, data phase (12,288 beats)
     - for the record
     - 257.51 mW
     - 196.02 mW

The budget and each measure's result are in `power_budget.rst
<power_budget.rst>`__, the power by group and unit of both releases in
`power.rst <power.rst>`__. The tile is signed off: SIGNOFF PASS, and PASS
with the release bars. The tops are **not signed off**. The base top and the
ECO's top are both OPEN with one pending item, the mutant score of the top's
testbench, 21 of 30 against 26 (1.1: 23). Every other check passes, the power
goals and the ECO's frozen and electrical checks among them. With the release
bars the tile passes and both tops fail on their mutant score alone (run 13).

Every figure below comes from run 12: the sign-off runs of the tile, the base
top and the ECO's top (``signoff.csv``, ``signoff_tile.txt``,
``signoff_top.txt``, ``signoff_top_eco.txt``), the project's own checks in
the same ``make signoff``, which read the ECO's layout for the top, and, for
placed slack and overflow, the flow's reports of that build. Two kinds of
figure come from later runs, as the rows say: the release bars from run 13,
and the mutant score of main's bench from sign-off's mutant check on commit
e029769 and from ``make ci`` on commit 72846be. The clock counts and the
power groups come from the power records on run 12's sign-off runs. Slacks
are sign-off's, setup at SS and hold at the worst of SS, TT and FF, with 5%
OCV. Release 1.1's figure follows in parentheses where it changed. The last
column says whether the target is met, and each miss stands in
``signoff/pending`` under the key given.

.. list-table::
   :header-rows: 1
   :widths: 20 16 14 18 18 14

   * - target
     - limit
     - ``dpd_tile``
     - ``dpd_top`` base
     - ``dpd_top`` after the ECO
     - met
   * - workload power, TT
     - goal: tile 12.5 mW, top 190 mW
     - 11.44 mW (14.58)
     - 174.61 mW (243.35)
     - 174.61 mW (243.35)
     - yes
   * - setup slack at 741 ps
     - at least 0
     - +3.4 ps (+5.1)
     - +19.3 ps (+25.8)
     - +4.6 ps (+25.3)
     - yes
   * - hold slack
     - at least 0
     - +4.4 ps (+5.9)
     - +2.8 ps (+1.5)
     - +2.8 ps (+1.5)
     - yes
   * - flat timing of both levels, setup / hold at SS / hold at FF
     - at least 0
     -
     -
     - +6.3 / +19.2 / +4.2 ps (+15.4 / +15.7 / +3.2)
     - yes
   * - clock skew, insertion across the hierarchy (SS)
     - 120 ps, 650 ps
     - 11.4 ps inside (21.5)
     -
     - 58.1 ps, 449.5 ps (56.2, 506.5)
     - yes
   * - port registers from the mean clock arrival
     - 37.05 ps (5% of the period)
     - 7.1 ps (9.3)
     - 18.8 ps (17.2)
     - 18.8 ps (17.1)
     - yes
   * - die area
     - goal: tile 8,800 um2, top 175,000 um2
     - 8,700 um2
     - 174,560 um2
     - 174,560 um2
     - yes
   * - outline
     - release 1.0's
     - 54.432 x 159.840 um
     - 636.336 x 274.320 um
     - the same
     - yes
   * - spares
     - 1 to 2% of the cell area
     - 1.72% (52 groups)
     - 1.74% (76 groups)
     - 4 cells used
     - yes
   * - SLVT share
     - at most 35% of cells
     - 16.3% (13.4%)
     -
     - 7.6% (7.9%)
     - yes
   * - hold-buffer area
     - under 7% of cell area
     - 1.82% (1.41%)
     -
     - 4.85% (3.32%)
     - yes
   * - utilization
     - 62% at the start, plus the spares
     - 67.7% final (70.3%)
     -
     - 63.8% final (63.6%)
     - yes
   * - static IR drop
     - tile 1.0%, top 2.0%
     - 0.31% (0.33%)
     - 1.04% (1.75%)
     - 1.04% (1.75%)
     - yes
   * - router DRC, opens, shorts
     - none
     - none
     - none
     - none
     - yes
   * - global routing overflow before detailed routing
     - none
     - none
     - 4 tracks on 4 edges, 11 after the repair, with free tracks (pending)
     - no global route of its own
     - no at the top (``route_overflow_dpd_top``)
   * - placed setup slack (ideal clocks)
     - release 1.1: within 5 ps of 1.0's (+21.1 ps, -18.6 ps)
     - +17.0 ps
     - -39.3 ps (final +10.3 ps in the flow)
     -
     - no at the top (``placed_slack_dpd_top``)
   * - ECO: cells added, removed, moved; nets changed
     - none
     -
     -
     - 0, 0, 0; 8 nets routed again
     - yes
   * - tile clock buffers and inverters (measure 3)
     - at most half of 1.1's 1,050
     - 286 (1,050)
     -
     -
     - yes
   * - clock gates in the tile (measure 3)
     - one per enable group
     - the entry gate and 6 synthesized gates of up to 960 registers (700 of 6
       or 7)
     -
     -
     - no (``clock_gates_dpd_tile``)
   * - top registers that hold without work, gated (measure 4)
     - all of them
     -
     - 2,041 of 4,541 still ungated; their clock 6.567 mW (11.097)
     - the same
     - no (``ungated_registers_dpd_top``)
   * - mutants caught by the bench, 'all' draw
     - 85% (26 of 30)
     - 28 of 30 (28)
     - 21 of 30 (23); 22 of 30 on main's bench (commits e029769, 72846be)
     - the same
     - no at the tops (``dpd_top:mutants:all``, ``dpd_top_eco:mutants:all``,
       tool rows)
   * - sign-off
     - SIGNOFF PASS
     - PASS
     - OPEN: mutants pending
     - OPEN: mutants pending
     - tile yes, tops no
   * - release bars
     -
     - PASS, 27 passed
     - FAIL on mutants alone, 28 passed (run 13)
     - FAIL on mutants alone, 29 passed (run 13)
     - tile yes, tops no

The placed-slack target of release 1.1 measured what the spares cost, and
the spares still come after the timing-driven placement. The top now places
at -39.3 ps because its netlist changed: the new enables and 303 more clock
gates. The tree and the repairs close it, and every later stage meets
timing.

The neighbour check of release 1.2 judged only two-pin nets between the
tiles, and recorded 5,591 of them, each 2.16 um. Traced through the top's
cells, the layout has 5,593 connections, and two scan hops pass two hold
buffers of the top each: ``u_tile_6/scan_out[4]`` to ``u_tile_7/scan_in[4]``
with 397.40 um outside the tiles and ``u_tile_3/scan_out[4]`` to
``u_tile_4/scan_in[4]`` with 145.34 um (``neighbour_connections.rst``). So
release 1.2 misses the neighbour criterion on those two. Both levels signed
off with nothing pending is not met either.

Closed in this release: the power goals of both levels (tile 11.44 mW, top
174.61 mW) with 1.1's function, ports, outlines and limits, the memory
wrappers' clock gates with their proofs against a gate held open, the tile's
entry gate with its proof over every register and output, the tile's tree at
7 gates and 286 buffers and inverters, the top's enables for the splat's bins
and the subpixel fit's stages with their proofs, and every gate behind the
clock-gate wrapper with its test enable on ``scan_en``. The own proofs of the
top's surviving mutants read the gated wrappers, with survivor 14's restated
for the gated fit, survivors 7 and 9 of release 1.1's draw have own checks,
and the ECO's stage found the ECO again on the new base.

Open at release 1.2:

- The top's mutant score, 21 of 30 in the 'all' draw against 26 (1.1: 23), at
  the base and after the ECO. Seven survivors are release 1.1's, one number
  higher, and keep their own proofs (``make mutant-proofs``, in ``make
  signoff``), under premises that the top's bench asserts. Survivor 23's
  (1.1's 22) stops at the iterate banks. Of the two new ones, survivor 1 (the
  clock-gate wrapper's clock inverted at one line memory's gate cell) turned
  out to be a gap of the bench: a row that ends on a one-beat word accesses
  its line memory in two cycles in a row. The widths run got a frame of that
  kind after the release (commit e029769), and sign-off's mutant check on
  that commit catches 22 of 30. Survivor 5 (a hold value in tile 3's column
  sums that the register takes only in reset behind the tile's entry gate)
  has its own proof since commit 72846be (`mutants.rst <mutants.rst>`__).
  Sign-off's proof step keeps the same CPU limit at any patience, tried
  again at patience 10, so the item stands in ``signoff/pending`` as a tool
  row for each top.
- Measure 4 of the power plan is partial. The solver, the line feeder, the
  input stream, the grid reader and the output stream keep an ungated clock
  (2,041 registers). The solver's and the line feeder's enables were written
  and proved (commit 9489fdd), but on their layout the ECO's stage found no
  patch, so they were taken out again. It stands in ``signoff/pending``.
- The ECO's top has +4.6 ps of setup, at the ECO's XOR2 in front of
  ``cfg_iters[0]``, and the patch fitted on one of three development layouts.
- Global routing at the top ends its first route with 4 tracks over on 4
  edges and the repair's incremental update with 11 on 11 edges (1.1: 1 and
  2), all with free tracks, which detailed routing takes without a
  violation. It stands in ``signoff/pending``.
- The top places at -39.3 ps with ideal clocks (1.1: -14.4 ps), which misses
  release 1.1's placed-slack target and stands in ``signoff/pending``. The
  tile's sign-off slack is +3.4 / +4.4 ps (1.1: +5.1 / +5.9 ps).
- The tile's gates are six synthesized gates of up to 960 registers behind
  the entry gate, not one for each enable group (in ``signoff/pending``).
  The tile's coverage leaves out the hold branch of its 13 registers with
  reset, which the entry gate never lets them take.
- The top's equivalence takes the RTL's nine reads past the end of an array
  as don't-care, so it does not cover the netlist's value there. The RTL
  asserts each of these reads in range, and every bench run on the RTL
  carries the assertions (`range_checks.rst <range_checks.rst>`__). No proof
  covers every reachable state.
- The ECO's netlist is proved against the patched RTL in two steps, through
  the patched synthesis. The one-step check found no relation between the
  registers.
- The tile's workload case steps the tile 12,335 times a frame, one more than
  the top's chain (12,334), so its frame has one idle cycle fewer than in the
  top (`frame_gap.rst <frame_gap.rst>`__).
- The memories have typical views only, so the top's power and IR drop are
  estimates (Integration notes, Hand-off views).

The RTL of the base is that of commit 5bfe048 (release 1.0's function with
the range assertions and release 1.2's clock gates and enables). The ECO's
changes stay in ``eco/``.
