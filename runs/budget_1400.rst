Timing budget at 1.40 GHz
=========================

Release 1.3 asks the same layouts to close at 714 ps as well as at 741 ps.
Before any change we read release 1.2's layouts at 714 ps. They are run 13's
build of commit 571d52b, whose flow inputs are those of commit 5bfe048, and
main's own build at 741 ps gives the same final DEFs and netlists byte for
byte. ``make period-budget BUILD=... BUDGET_MODE=func_1400`` reads each final
layout at SS with its SPEF and propagated clocks, and each placed layout with
placement estimates and ideal clocks, in the SDC's ``func_1400`` mode
(``scripts/period_budget.tcl``), and sorts the endpoints by class
(``scripts/period_budget.py``). The figures are the flow's timer, not
sign-off's.

Release 1.2 at 714 ps
---------------------

Final layouts, SS, propagated clocks. A class with no failing endpoint shows
its worst slack; no memory read or write path and no neighbour path came
within 60 ps of failing.

.. list-table::
   :header-rows: 1

   * - level
     - class
     - failing
     - WNS (ps)
     - TNS (ps)
     - planned fix
   * - tile
     - register to register, ``u_window``
     - 21
     - -8.5
     - -87.6
     - the flow's targets at 714 ps, SLVT within the cap
   * - tile
     - register to register, ``g_score``
     - 43
     - -7.1
     - -117.4
     - the same
   * - tile
     - register to register, ``g_column``
     - 20
     - -6.9
     - -60.7
     - the same
   * - tile
     - ports (539 / 389 ps outside)
     - 0
     - +0.2
     - 0
     - none: the inside budgets are those of 741 ps
   * - top
     - register to register, ``u_grid`` (splat)
     - 12
     - -16.7
     - -59.1
     - the flow's targets at 714 ps
   * - top
     - register to register, ``u_subpixel``
     - 1
     - -0.2
     - -0.2
     - the same
   * - top
     - input stream into the configuration registers
     - 0
     - +18.9
     - 0
     - margin for the ECO's patch, below
   * - top
     - clock-gate enables
     - 0
     - +15.4
     - 0
     - none
   * - top
     - ``m_axis_tready`` into the output stream and grid reader
     - 0
     - +28.0
     - 0
     - none
   * - top
     - pass-through in / out
     - 0
     - +37.0 / +56.6
     - 0
     - none
   * - ECO's top
     - input stream into ``cfg_iters[0]``, through the patch
     - 1
     - -13.8
     - -13.8
     - ECO stage on the first 714 ps layout

Placed layouts, ideal clocks: the tile has 162 failing endpoints (WNS
-10.0 ps, all register to register in ``u_window``, ``g_score`` and
``g_column``), the top 374 (WNS -66.3 ps). The top's worst classes there are
the input stream into the configuration registers (40, -66.3 ps), the grid's
solver (108, -62.0 ps), the subpixel fit (210, -43.8 ps), ``m_axis_tready``
(7, -24.8 ps) and two clock-gate enables (-10.3 ps). At 741 ps the same
placed top reads -39.3 ps, and its final layout +10.3 ps.

The ECO's patch lengthens the input stream's path into ``cfg_iters[0]`` and,
being metal-only, can size nothing of the base. On run 13's layouts at 741 ps
the flow's timer reads that path at +54.4 ps at the base and +13.2 ps after
the ECO, so the patch cost 41.2 ps (sign-off read the ECO's top at +4.6 ps
there). The base therefore keeps 41 ps of extra setup uncertainty on the
configuration registers' clock pins in the flow (``CONFIG_MARGIN``,
``constraints/dpd_top.sdc``); the ECO stage and sign-off time them without it.

Layouts built at 714 ps
-----------------------

Each run below is ``make flow eco FLOW_PERIOD=714`` with the settings named.
Commit 328d56d rebuilds every one of them but B, whose constraints gave the
margin to synthesis and placement as well and were not kept, and run C is
``GRADE=1400``. Slacks are the flow's timer in the ``func_1400`` mode unless
sign-off is named.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - top placed / final (ps)
     - tile final (ps)
     - global route, first / after repair
     - result
   * - A
     - period only
     - -55.8 / +2.9
     - +0.4
     - not kept
     - ECO found no patch: the base had +33.5 ps into ``cfg_iters[0]``, the
       best trial -8.5 ps
   * - B
     - ``CONFIG_MARGIN=41`` in synthesis and placement too
     - -109.5 / not reached
     - +0.4
     - 24,898 tracks (17 H, 16 V at most)
     - stopped at global routing: the grid's cells moved south-east under
       the tiles' height (3,473 of 5,157 below y = 165 um, 727 in run 12),
       and routing overflowed across the last tile around (417, 51) um
   * - C
     - ``CONFIG_MARGIN=41`` behind the tree only
     - -55.8 / +1.0
     - +0.4
     - 10 tracks / 71 tracks on 57 edges
     - ECO found (``cfg_iters[0]`` +63.1 ps at the base, +54.3 ps after it);
       sign-off's ``--only timing`` passed slack at both levels and in both
       functional modes, but failed the top's port buffers: setup repair had
       folded ``m_axis_tready``'s buffer into an inverter already at
       placement
   * - D
     - C and ``HOLD_PORT_NETS=1``
     - -47.1 / -34.1
     - +5.1 (sign-off: slack and electrical pass in ``func_1400``)
     - 3 tracks / 7 tracks
     - ``m_axis_tready`` into ``u_stream_out.count`` missed by 34.1 ps:
       four LVT buffers on the port's trunk, two of them for hold, and the
       capture registers clocked 59 ps before the mean arrival that the
       budget counts from; ECO stopped
   * - E
     - D and ``TOP_SLVT_REPAIR_BUFFERS=1``
     - -47.1 / -16.2
     - +5.1
     - 3 tracks / 3 tracks
     - ``m_axis_tready`` met (+6.2 ps), but 60 endpoints of the subpixel
       dividers missed (-16.2 ps): a chain of full adders with its capture
       register clocked 64 ps before its launch register; at 741 ps the top
       read +10.8 ps; ECO stopped on the base's slack
   * - F
     - E and ``TOP_USEFUL_SKEW=15``
     - -47.1 / -16.2
     - +5.1
     - 3 tracks / 3 tracks
     - the same layout as E: the tree builder kept its 30 ps skew limit for
       itself (CTS-0911, "a limit of about 65 ps leaves room") and spent no
       useful skew
   * - G
     - F and ``TOP_SKEW=65``
     - -47.1 / not reached
     - +5.1
     - 7,133 tracks (13 H, 13 V at most)
     - stopped at global routing: the builder kept 66 ps of the 65 ps limit
       for itself again (CTS-0911), the tree's skew rose to 42 ps with 564
       clock buffers in place of 771, and routing overflowed at the east
       edge of tile 6 around (407, 156) um

Run B's settings were dropped, and the margin counts only behind the tree.
Runs D to F fixed what each run before them showed, and each uncovered the
next class: the port buffer at ``m_axis_tready``, then the LVT buffers on its
trunk, then the clock skew between the subpixel dividers' gated branches.
The last cause is the tree's. The subpixel fit's stages each load behind a
gate of their own, and the tree builder balances gated branches against the
rest only coarsely. In the worst divider stage the carry chain of full adders
takes 504 ps, and the whole path 585 ps of the 600 ps between the launch
register's output and the capture register's setup, which leaves no room for
64 ps of skew against it. Runs E to G did not close it, so the
grade's build keeps run C's settings (``GRADE=1400``), and its final stage
puts the buffer at ``m_axis_tready`` back on the routed layout (below).

The grade's sign-off
--------------------

Run 16 is ``make signoff GRADE=1400 SIGNOFF_ARGS=--record`` on a clean clone
of commit 328d56d with an empty ``build/``. Its flow reports equal run C's
stage for stage. The first attempt's checks held both job slots with their proofs
for 14 minutes, so the sign-off runs and the checks were started again as two
makes (``make signoff`` now does that). The checks' survivor 14 search then
ran out of its 300 s under the load and stopped the checks, so the layout
checks ran again alone (``make -k`` of the floorplan, layout, clock-tree,
implementation and equivalence checks), and all passed; the proofs are the
RTL's and CI runs them. Sign-off's figures, setup at SS and hold at FF, each
mode:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup ``func`` / ``func_1400``
     - hold
     - failed
   * - tile
     - SIGNOFF PASS, 26 passed
     - +10.4 / +10.4 ps
     - +4.4 ps
     - none
   * - base top
     - SIGNOFF FAIL, 26 passed
     - +32.9 / +5.9 ps
     - +7.0 ps
     - mutants (22 of 30, the tool row), electrical (``port_buffers``:
       ``m_axis_tready``)
   * - ECO's top
     - SIGNOFF FAIL, 27 passed
     - +32.9 / +5.9 ps
     - +7.0 ps
     - the same; frozen passes

The tile's worst setup path is a port path (``rst_n`` into ``reset_n``),
whose inside budget is the same in both modes. The tops' worst is the
subpixel fit (``align_m1`` into ``fit_den``). Flat timing of both levels
meets setup by +28.1 ps (``func``) and +1.1 ps (``func_1400``), and hold by
+22.0 ps at SS and +6.8 ps at FF in both. Port registers lie within 11.5 ps
(tile) and 17.7 ps (top) of the mean at every corner, against 35.7 ps. SLVT
is 16.0% (tile) and 7.3% (top) of cells, hold buffers 1.52% and 4.70% of cell
area. The ECO's path into ``cfg_iters[0]`` reads +54.3 ps at 714 ps by the
flow's timer, so the margin did its work.

Port buffers on the routed layout
---------------------------------

Run 16 left the grade open on one check besides the mutant score, the port
buffer of ``m_axis_tready``. Runs D to G showed that holding the buffer
through placement changes the whole layout. The final stage therefore puts
the buffer back on the routed database (``PORT_BUFFERS``, on with
``GRADE=1400``): each input that meets logic with no buffer gets a BUFx4
beside its pin, the fillers come out for the legalizer, only the port's two
nets are routed again, and the fillers go back before extraction and the
final repair, which sized the buffer to BUFx6f. Placement, tree and routing
stay run 16's. Run 17 is that build (``make flow eco GRADE=1400`` with the flow of commit
62f31b7), signed off in full at both tops with the grade's configurations
(``-j 7`` each) in the development build, not from a clean clone. Both are
SIGNOFF OPEN on the mutant tool row alone: the base top with 29 checks
passed, the ECO's top with 30, frozen included. Power is 183.43 mW and static
IR 1.12%, as in run 16.

.. list-table::
   :header-rows: 1

   * - level
     - setup ``func_1400`` / ``func`` at SS
     - hold at FF
     - port buffers
   * - base top
     - +2.8 / +29.8 ps
     - +7.0 ps
     - pass
   * - ECO's top
     - +0.05 / +27.1 ps
     - +7.0 ps
     - pass

The buffer costs the port's paths about 3 ps (``m_axis_tready`` into the grid
reader +6.6 ps at 714 ps by the flow's timer, +9.7 ps before), and the
router reports no violation on the two nets. The ECO was found again on this
base; its path into ``cfg_iters[0]`` reads +54.4 ps at 714 ps by the flow's
timer. The tile does not run the step and is run 16's. Both tops' worst
setup path at 714 ps is now ``m_axis_tready`` into the grid reader's
``reserved[1]``, at +2.8 ps at the base and +0.05 ps after the ECO, so the
ECO's top closes with no margin to spare.

Placed and final slack
----------------------

Placed slack is recorded and is not a target. The figures are the flow's
timer, setup at SS; sign-off's are in parentheses.

.. list-table::
   :header-rows: 1

   * - layout
     - mode
     - tile placed
     - tile final
     - top placed
     - top final
   * - release 1.2 (run 13)
     - ``func``, 741 ps
     - +17.0
     - +0.2 (+3.4)
     - -39.3
     - +10.3 (+19.3, ECO +4.6)
   * - release 1.2 (run 13)
     - ``func_1400``, 714 ps
     - -10.0
     - -8.5
     - -66.3
     - -16.7
   * - ``GRADE=1400`` (run 16)
     - ``func``, 741 ps
     - +16.3
     - +0.4 (+10.4)
     - -28.8
     - +28.0 (+32.9, ECO +32.9)
   * - ``GRADE=1400`` (run 16)
     - ``func_1400``, 714 ps
     - +5.2
     - +0.4 (+10.4)
     - -55.8
     - +1.0 (+5.9, ECO +5.9)

The top's gap from placement to the final layout is closed by repair on the
global routes. In run 13 at 741 ps the top read -39.3 ps placed, -85.9 ps
after the tree and its repair on placement estimates, -108.4 ps on the first
global routes, and 0 after the repair there. Placement repairs once against
ideal clocks and placement estimates. The worst placed classes, the input
stream into the configuration registers and the grid's solver, have their
wires and buffers only after global routing.

Retired targets
---------------

Release 1.1's placed-slack target (within 5 ps of release 1.0's placed
slack) measured what the spares cost against release 1.0. Since release 1.1
the spares are placed after the timing-driven placement, and release 1.2
changed the netlist, so the target no longer measures the spares and is
retired. Its pending row goes with it.

Measure 3 of release 1.2's power plan asked for at most half of release
1.1's 1,050 clock buffers and inverters in the tile, and expected one clock
gate per enable group as the way there. The tile has 286, so the measure is
met. One gate per enable group placed 53 ps short of the clock
(``runs/tile_clock_gate.rst``) and is not a target of its own, so its
pending row goes too.

Global routing overflow
-----------------------

The top's global routing reports its overflow by gcell in
``dpd_top.congestion.rpt`` after the repair's incremental update, with the
edge's direction and no layer. The first route's table gives the layers.

.. list-table::
   :header-rows: 1

   * - layout
     - first route
     - after the repair
     - where
   * - release 1.2 (run 13, the default build)
     - 4 tracks on 4 edges, all on M6
     - 11 tracks on 11 edges
     - all horizontal: above tile 0's north edge (x 14.3 to 74.1 um,
       y 161.9 to 168.7 um), and in the strip between the grid memories
       ``u_iter_0`` and ``u_sum_0`` and the die's north edge (x 473.7 to
       494.8 um, y 258.8 to 272.5 um)
   * - ``GRADE=1400`` (run C)
     - 10 tracks on 10 edges: 6 on M2, 1 on M4, 3 on M6
     - 71 tracks on 57 edges
     - all horizontal: 63 tracks in the same north-east strip, now x 473.7
       to 505.0 um and y 253.7 to 274.3 um, over the pin columns of
       ``u_iter_0`` and ``u_sum_0``, and 8 above tile 0 (x 14.2 to 41.6 um,
       y 161.9 to 168.2 um)

Detailed routing ends without a violation on both. The grade's build misses
the target of no more overflow than release 1.2's, and no layout change was
tried for it.
