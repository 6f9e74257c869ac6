Implementation runs
===================

Each row is one build of both levels with ``make flow`` and, where it says
so, a sign-off run of the result. Slacks are at SS on the extracted final
layout as the flow reads it, hold at FF, with sign-off's own figures in
parentheses where it judged the same layout. Overflow is that of global routing after its last round, in
tracks over the derated capacity; DRC is the router's count of violations at
the end of detailed routing. Cell area leaves out fillers and decaps and, at
the top, the macros.

.. list-table::
   :header-rows: 1
   :widths: 4 18 7 9 9 7 8 5 8 25

   * - run
     - change
     - level
     - setup WNS (ps)
     - setup TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - stage reached, sign-off
   * - 1
     - first routed build, two lanes
     - tile
     - met
     - 0
     - met
     - 0
     - 0
     - not kept
     - final; a sign-off run was stopped when ``LANES`` changed under it
   * - 1
     - (memories on the register tree, ``rst_n`` at 100 ps)
     - top
     - met
     - 0
     - met
     - not kept
     - 0
     - not kept
     - final
   * - 2
     - three lanes, no setup margin
     - tile
     - -1.4
     - -3.7
     - met
     - 0
     - 0
     - not kept
     - final (`setup_margin.rst`_)
   * - 2
     -
     - top
     - -12.0
     - -16.3
     - met
     - not kept
     - 0
     - not kept
     - final
   * - 3
     - 15 ps of setup margin
     - tile
     - met
     - 0
     - met
     - 0
     - 0
     - 5,668
     - sign-off PASS but for the missing record
   * - 3
     -
     - top
     - met
     - 0
     - met
     - not kept
     - 0
     - 8,040
     - sign-off of slack: setup -192 ps on a scan hop (`shift_paths.rst`_)
   * - 4
     - shift paths at 741 ps in the flow
     - top
     - -98.9
     - -2,240
     - met
     - not kept
     - 0
     - not kept
     - final (`frame_configuration.rst`_)
   * - 5
     - input stream fenced at its pins
     - top
     - -53.1
     - -3,909
     - met
     - not kept
     - 0
     - not kept
     - final; dropped
   * - 6
     - frame configuration without a clock gate
     - tile
     - +1.4
     - 0
     - +6.5
     - 0
     - 0
     - 5,667
     - sign-off PASS, figures recorded
   * - 6
     -
     - top
     - +15.7
     - 0
     - +2.9
     - 9
     - 0
     - 8,040
     - sign-off FAIL: structure, equiv, rtl, mutants (`top_signoff.rst`_)
   * - 7
     - tile's own bench in its sign-off; top's unread bits and rewired scan
       inputs in its configuration
     - tile
     - +1.4
     - 0
     - +6.6
     - 0
     - 0
     - 5,667
     - sign-off PASS (``signoff_tile.txt``)
   * - 7
     -
     - top
     - +15.7
     - 0
     - +2.9
     - 9
     - 0
     - 8,040
     - sign-off: structure, equiv and rtl now pass; drc, mutants, levels and
       goals were still running when this table was last written

   * - 7
     - tile pins that the top reads kept under 85 um for three lanes
     - tile
     - +0.4 (sign-off +2.6)
     - 0
     - +5.9 (sign-off +6.3)
     - 0
     - 0
     - 5,662
     - sign-off PASS (``signoff_tile.txt``)
   * - 7
     - (scan inputs of ``u_tile_0`` held, unread bits allowed)
     - top
     - +24.5 (sign-off +27.0)
     - 0
     - +7.0 (sign-off +6.5)
     - 10
     - 0
     - 8,175
     - sign-off OPEN: mutants, on the pending list (``signoff_top.txt``)
   * - 8
     - run 7's flow rebuilt on a new machine (commit 8022587)
     - tile
     - +0.4
     - 0
     - +5.9
     - 0
     - 0
     - 5,662
     - final; flat timing, scan shift and equivalence trials
       (`flat_timing.rst`_, `scan_enable.rst`_)
   * - 8
     -
     - top
     - +24.5
     - 0
     - +7.0
     - 10, then 39 after the repair
     - 0
     - 8,175
     - final; placed WNS -270.5 ps (`placed_timing.rst`_,
       `global_route.rst`_)
   * - 9
     - release 1.0 (commit 219add4): setup repair at placement, feeder strip
       26 um, blockages at the tile row's corners, tile bench with its frame
       gap
     - tile
     - +1.9 (sign-off +3.9)
     - 0
     - +4.5 (sign-off +3.9)
     - 0
     - 0
     - 5,637
     - sign-off PASS, also with ``--release`` (`release.rst`_)
   * - 9
     -
     - top
     - +18.9 (sign-off +26.1)
     - 0
     - +5.6 (sign-off +4.4)
     - 0, then 2 after the repair
     - 0
     - 8,080
     - sign-off OPEN: mutants, on the pending list (`release.rst`_)
   * - 10
     - release 1.1 (commit 1800d68): spare cells in both levels, range
       assertions in the RTL, tile bench with the corrected frame gap
     - tile
     - +1.4 (sign-off +1.3)
     - 0
     - met (sign-off +6.9)
     - 0
     - 0
     - 5,722
     - sign-off PASS, also with ``--release`` (`spares.rst`_,
       `release11.rst`_)
   * - 10
     -
     - top
     - +10.9 (sign-off +18.9)
     - 0
     - +4.0 (sign-off +4.1)
     - 0, then 2 after the repair
     - 0
     - 8,184
     - sign-off OPEN: mutants, on the pending list (`release11.rst`_)
   * - 10
     - ECO of release 1.1: reset value of N from 2 to 3 on the top of run 10
     - top, ECO
     - +10.9 (sign-off +17.6)
     - 0
     - +4.0 (sign-off +4.1)
     - not run (19 nets routed again)
     - 0
     - 8,184
     - sign-off FAIL: frozen (removed nets unlisted) and one slew; mutants pending (`eco.rst`_, `release11.rst`_)
   * - 11
     - release 1.1 (commit 5e85b63): spares after the timing-driven
       placement, range assertions held until a first reset
     - tile
     - +3.5 (sign-off +5.1)
     - 0
     - +5.8 (sign-off +5.9)
     - 0
     - 0
     - 5,747
     - sign-off PASS, also with ``--release`` (`spares_cost.rst`_,
       `release11.rst`_)
   * - 11
     -
     - top
     - +24.6 (sign-off +25.8)
     - 0
     - +3.3 (sign-off +1.5)
     - 1, then 2 after the repair
     - 0
     - 8,165
     - sign-off OPEN: mutants, on the pending list; ``--release`` FAIL on
       mutants alone (`release11.rst`_)
   * - 11
     - ECO of release 1.1 on the top of run 11, trials judged on slew and
       load too
     - top, ECO
     - +24.6 (sign-off +25.3)
     - 0
     - +3.3 (sign-off +1.5)
     - not run (15 nets routed again, 4 removed)
     - 0
     - 8,165
     - sign-off OPEN: mutants, on the pending list; frozen and electrical
       pass; ``--release`` FAIL on mutants alone (`eco.rst`_,
       `release11.rst`_)
   * - 12
     - release 1.2 (commit 5bfe048): memory wrappers' clock gates, the tile's
       entry gate with large synthesized gates behind it, enables for the
       splat's bins and the subpixel fit's stages
     - tile
     - +0.4 (sign-off +3.4)
     - 0
     - +4.8 (sign-off +4.4)
     - 0
     - 0
     - 5,526
     - sign-off PASS, also with ``--release`` (`release12.rst`_,
       `tile_clock_gate.rst`_)
   * - 12
     -
     - top
     - +10.3 (sign-off +19.3)
     - 0
     - +4.3 (sign-off +2.8)
     - 4, then 11 after the repair
     - 0
     - 8,478
     - sign-off OPEN: mutants, on the pending list; ``--release`` FAIL on
       mutants alone (`release12.rst`_)
   * - 12
     - ECO of release 1.1 on the top of run 12
     - top, ECO
     - +9.5 (sign-off +4.6)
     - 0
     - +4.3 (sign-off +2.8)
     - not run (8 nets routed again)
     - 0
     - 8,478
     - sign-off OPEN: mutants, on the pending list; frozen and electrical
       pass; ``--release`` FAIL on mutants alone (`release12.rst`_)
   * - 13
     - release 1.2 rebuilt on a new machine from commit 571d52b (5bfe048
       with run 12's record), for the release bars
     - tile
     - +0.4 (sign-off +3.4)
     - 0
     - +4.8 (sign-off +4.4)
     - 0
     - 0
     - 5,526
     - ``--release`` PASS (`release12.rst`_)
   * - 13
     -
     - top
     - +10.3 (sign-off +19.3)
     - 0
     - +4.3 (sign-off +2.8)
     - 4, then 11 after the repair
     - 0
     - 8,478
     - ``--release`` FAIL on mutants alone, 28 passed (`release12.rst`_)
   * - 13
     - ECO of release 1.1 on the top of run 13
     - top, ECO
     - +9.5 (sign-off +4.6)
     - 0
     - +4.3 (sign-off +2.8)
     - not run (8 nets routed again)
     - 0
     - 8,478
     - ``--release`` FAIL on mutants alone, 29 passed (`release12.rst`_)
   * - 14
     - release 1.2's layouts (run 13) read at 714 ps, ``make period-budget``
     - tile
     - -8.5 at 714 ps
     - -265.7
     - not read
     - as run 13
     - 0
     - 5,526
     - budget by class (`budget_1400.rst`_)
   * - 14
     -
     - top
     - -16.7 at 714 ps (ECO -16.7, into ``cfg_iters[0]`` -13.8)
     - -59.3
     - not read
     - as run 13
     - 0
     - 8,478
     - budget by class (`budget_1400.rst`_)
   * - 15
     - builds A to G at 714 ps, each fixing what the one before showed
     - tile, top
     - best at the top +1.0 at 714 ps (C), tile +0.4 to +5.1
     - see record
     - met
     - 3 to 24,898
     - 0 where routed
     - see record
     - C closes the flow and the ECO; D to G stop on ``m_axis_tready``, the
       subpixel dividers' skew or congestion (`budget_1400.rst`_)
   * - 16
     - ``make signoff GRADE=1400 SIGNOFF_ARGS=--record``, clean clone of
       commit 328d56d
     - tile
     - +0.4 (sign-off +10.4 in both modes)
     - 0
     - sign-off +4.4
     - none
     - 0
     - 5,657
     - SIGNOFF PASS, 26 passed (`budget_1400.rst`_)
   * - 16
     -
     - top, base and ECO
     - +1.0 at 714 ps, +28.0 at 741 ps (sign-off +5.9 and +32.9)
     - 0
     - sign-off +7.0
     - 10, then 71 after the repair
     - 0
     - 8,974
     - SIGNOFF FAIL on the port buffer of ``m_axis_tready`` and the mutant
       score (26 and 27 passed)
   * - 17
     - run 16's build with the port buffer put back in the final stage
       (flow of commit 62f31b7), development build
     - top, base and ECO
     - +1.9 at 714 ps (sign-off +2.8, ECO +0.05)
     - 0
     - sign-off +7.0
     - as run 16
     - 0
     - 8,976
     - SIGNOFF OPEN on the mutant tool row alone, 29 and 30 passed
       (`budget_1400.rst`_)
   * - 18
     - ``make signoff SIGNOFF_ARGS=--record`` with main's default at 714 ps,
       clean clone of commit 78f6296
     - tile
     - met (sign-off +10.4 in both modes)
     - 0
     - met (sign-off +4.4)
     - none
     - 0
     - 5,657
     - SIGNOFF PASS, 26 passed
   * - 18
     -
     - top, base and ECO
     - base -5.2 against its 41 ps margin, ECO met (sign-off base +2.8 at
       714 ps and +29.8 at 741 ps, ECO +0.05 and +27.1)
     - see pending
     - met (sign-off +7.0)
     - 10, then 71 after the repair
     - 0
     - 8,976
     - SIGNOFF OPEN on the mutant tool row alone, 27 and 28 passed; the
       build and its recorded figures were lost when the machine was
       replaced (`neighbour_connections.rst`_)
   * - 19
     - ``make release`` on run 18's build
     - tile
     - as run 18
     -
     -
     -
     -
     -
     - release bars PASS, 27 passed; the tops' bars did not finish before
       the machine was replaced
   * - 20
     - ``make signoff SIGNOFF_ARGS=--record``, then ``make release``, clean
       clone of commit e653710 (flow inputs of 78f6296)
     - tile
     - met (sign-off +10.4 in both modes)
     - 0
     - met (sign-off +4.4)
     - none
     - 0
     - 5,657
     - SIGNOFF PASS, 26 passed; release bars PASS, 27 passed
   * - 20
     -
     - top, base and ECO
     - as run 18 (sign-off base +2.8 / +29.8, ECO +0.05 / +27.1)
     - see pending
     - met (sign-off +7.0)
     - 10, then 71 after the repair
     - 0
     - 8,976
     - SIGNOFF OPEN on the mutant tool row alone, 27 and 28 passed;
       release bars FAIL on the mutants alone, 28 and 29 passed

.. _spares.rst: spares.rst
.. _spares_cost.rst: spares_cost.rst
.. _eco.rst: eco.rst
.. _release11.rst: release11.rst
.. _setup_margin.rst: setup_margin.rst
.. _shift_paths.rst: shift_paths.rst
.. _frame_configuration.rst: frame_configuration.rst
.. _top_signoff.rst: top_signoff.rst
.. _flat_timing.rst: flat_timing.rst
.. _scan_enable.rst: scan_enable.rst
.. _placed_timing.rst: placed_timing.rst
.. _global_route.rst: global_route.rst
.. _release.rst: release.rst
.. _release12.rst: release12.rst
.. _tile_clock_gate.rst: tile_clock_gate.rst
.. _budget_1400.rst: budget_1400.rst
.. _neighbour_connections.rst: neighbour_connections.rst

The records of the runs that decided something are `reset_port.rst`_,
`memory_clocks.rst`_ and those linked above, and for release 1.1 also
``eco_test.rst`` (the ECO's bench run), ``frame_gap.rst``,
``range_checks.rst``, ``mutants.rst`` and ``power.rst`` (power by group
and unit, runs 11 and 12). For release 1.2, ``tile_clock_gate.rst``
records the tile's clock gating and its tree. ``signoff.csv`` holds the figures
of the last recorded sign-off runs; ``signoff run --record`` writes it. The
pictures ``dpd_tile.png`` and ``dpd_top.png`` show the final layouts of the
tile and of the top after the ECO, cells and signal wires (``make
pictures``), and ``signoff_tile.txt``, ``signoff_top.txt`` and
``signoff_top_eco.txt`` are excerpts of the sign-off reports
(``scripts/signoff_excerpt.py``).

For release 1.3, ``budget_1400.rst`` holds the budget at 714 ps, the builds
at that period and run 16's sign-off, ``power.rst`` the power at both grades,
and ``neighbour_connections.rst`` the neighbour connections traced through
the top's cells and the CI gates on hold and router DRC. The pictures,
``signoff.csv`` and the sign-off excerpts are run 20's. Runs 16 and 17's
excerpts stand at commit 3e94a46.

For release 1.2, ``power_budget.rst`` splits run 11's clock power at the
clock gates, counts the memories' accesses, gives the expected saving of each
power measure, each measure's result in run 12 and the data-phase power of
both levels in both runs. ``release12.rst`` records run 12, the
development builds that decided its layout and run 13, which repeated the
release bars after the machine that ran run 12 was replaced, and ``power.rst`` now gives run
12's power by group and unit with run 11's beside it.

.. _reset_port.rst: reset_port.rst
.. _memory_clocks.rst: memory_clocks.rst
