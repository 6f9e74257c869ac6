Power by group and by unit
==========================

The power of both levels on the testbench's workload, function mode at
741 ps, corner TT, is split here into the clock network, the registers,
combinational logic, the memories and leakage, and the top also by unit.
The figures of release 1.2 come from run 12 (commit 5bfe048, ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone), from the sign-off runs of the
tile and of the ECO's top, read by ``make power-breakdown`` on that build.
Release 1.1's figures beside them come from run 11 (commit 5e85b63), read
the same way; its full tables are in this record as of commit 8badfd6.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record                    (in the clone of 5bfe048)
   make power-breakdown

Without ``SIGNOFF_OUT``, ``make power-breakdown`` reads the runs of ``make
signoff`` and writes every table of both levels to
``build/power_breakdown.rst``. The split of the clock network at the clock
gates, by measure, is in the power budget (``power_budget.rst``).

How the groups are made
-----------------------

The power check writes the internal, switching and leakage power of every
instance. ``scripts/power_breakdown.py`` groups them by the instance's master
in the final netlist and DEF. The clock gates (ICG) and the buffers and
inverters that the clock port reaches through them form the clock network,
the flops (all of them scan flops) are the registers, ``fakeram*`` the
memories and ``dpd_tile`` the tiles. Fill, decap and tap cells stand apart,
and every other cell is combinational. Grouped this way, the instances give
exactly the run's own clock, sequential, combinational and macro figures, and
the script fails when any group or the total is more than 1% off the run's
``report.json``.

The switching power of a net belongs to the cell that drives it, so the
gates and clock buffers already carry the charge of every register and memory
clock pin. The internal power that a register or memory draws at its own
clock pin stays inside that cell's figure. To move it to the clock network,
``scripts/clock_pin_power.tcl`` has the timer read the final netlist with the
run's parasitics, constraints, memory and tile views and activity, and then
halves the activity of those clock pins, so that each cell loses exactly half
its clock pin's power. The memory views put nearly all of a memory's
internal power on its clock pin, so that row is in effect the memories'
access power.

``dpd_tile``
------------

Run 12 gives 11.440 mW: 6.722 mW internal, 4.598 mW switching and 0.119 mW
leakage, over 72,865 instances. The clock network is 3.921 mW against
6.818 mW in run 11. Its gates, buffers and clock nets fell from 4.205 to
1.431 mW: the entry gate stops the whole tree behind it while the tile is
idle (78% of the run), and the 700 small gates of run 11 became six
synthesized gates behind it, which the tree builder serves with 286 buffers
and inverters instead of 1,050. The registers' clock pins draw about as
before, since the gated registers were already stopped while idle.

.. list-table::
   :header-rows: 1

   * - group
     - run 11 (mW)
     - run 12 (mW)
   * - clock network
     - 6.818
     - 3.921
   * - of which gates, buffers and clock nets
     - 4.205
     - 1.431
   * - of which the clock pins of registers
     - 2.613
     - 2.490
   * - registers, without clock pins
     - 2.428
     - 2.255
   * - combinational logic
     - 5.228
     - 5.145
   * - leakage
     - 0.110
     - 0.119
   * - total
     - 14.584
     - 11.440

.. list-table::
   :header-rows: 1

   * - clock tree
     - run 11
     - run 12
   * - clock gates (ICG)
     - 700, all from synthesis
     - 7: the entry gate and 6 from synthesis
   * - registers per synthesized gate, min / median / max
     - 6 / 7 / 7
     - 98 / 960 / 960
   * - clock buffers and inverters
     - 1,050
     - 286
   * - registers behind a gate
     - 4,898
     - 4,898
   * - registers on the ungated tree
     - 311
     - 311
   * - gates behind another gate
     - 0
     - 6
   * - instances
     - 70,990
     - 72,865

``dpd_top`` after the ECO
-------------------------

Run 12 gives 174.612 mW: 22.036 mW internal, 9.130 mW switching and 1.928 mW
leakage, and 50.000 mW of fixed memory power. Its 285,218 instances add up to
83.093 mW, and it counts the 8 tiles at their own run's 11.440 mW each, since
the tile's run passed whole. The memories' clock pins fell from 50.823 to
8.571 mW, because each macro is now clocked only in its access cycles. The
registers' clock pins fell from 8.343 to 5.789 mW, since the splat's
accumulator bins and the subpixel fit's stages load only with their work.
Gates, buffers and clock nets rose slightly (9.406 to 9.837 mW), with 303
more gates, 14 of them ahead of the memories, and 1,208 fewer buffers and
inverters.

.. list-table::
   :header-rows: 1

   * - group
     - run 11 (mW)
     - run 12 (mW)
   * - clock network
     - 68.572
     - 24.197
   * - of which gates, buffers and clock nets
     - 9.406
     - 9.837
   * - of which the clock pins of registers
     - 8.343
     - 5.789
   * - of which the clock pins of memories
     - 50.823
     - 8.571
   * - registers, without clock pins
     - 2.055
     - 2.388
   * - combinational logic
     - 4.014
     - 4.498
   * - memories, without clock pins
     - 0.117
     - 0.083
   * - memories, fixed power of the configuration
     - 50.000
     - 50.000
   * - tiles at their own run's power
     - 116.674 (8 x 14.584)
     - 91.519 (8 x 11.440)
   * - leakage, tiles aside
     - 1.920
     - 1.928
   * - total
     - 243.351
     - 174.612
   * - without the tiles
     - 126.678
     - 83.093

By unit, with the memories in their units and each tile at its own run's
power:

.. list-table::
   :header-rows: 1

   * - unit
     - instances, run 11
     - run 11 (mW)
     - instances, run 12
     - run 12 (mW)
   * - ``u_grid``
     - 22,225
     - 48.644
     - 22,608
     - 32.906
   * - ``u_line_feeder``
     - 13,967
     - 66.345
     - 13,765
     - 38.711
   * - ``u_pipe_ctrl``
     - 130
     - 0.043
     - 126
     - 0.038
   * - ``u_stream_in``
     - 1,766
     - 0.537
     - 1,856
     - 0.594
   * - ``u_stream_out``
     - 2,701
     - 0.398
     - 2,726
     - 0.555
   * - ``u_subpixel``
     - 4,429
     - 2.798
     - 5,511
     - 1.636
   * - clock tree, shared
     - 274
     - 4.141
     - 243
     - 3.919
   * - ``dpd_top``, its own registers and their logic
     - 2,862
     - 3.576
     - 3,342
     - 4.506
   * - spare cells
     - 1,226
     - 0.197
     - 1,328
     - 0.229
   * - each tile, own run
     - 1
     - 14.584
     - 1
     - 11.440
   * - total
     - 284,256
     - 243.351
     - 285,218
     - 174.612

The same units by group, run 11 / run 12 in mW:

.. list-table::
   :header-rows: 1

   * - unit
     - clock cells
     - registers
     - combinational
     - memories
     - total
   * - ``u_grid``
     - 2.434 / 2.818
     - 4.644 / 3.157
     - 0.932 / 0.987
     - 40.634 / 25.943
     - 48.644 / 32.906
   * - ``u_line_feeder``
     - 1.576 / 1.518
     - 1.656 / 1.649
     - 1.003 / 1.029
     - 62.110 / 34.515
     - 66.345 / 38.711
   * - ``u_subpixel``
     - 0.619 / 0.676
     - 1.988 / 0.714
     - 0.191 / 0.246
     - 
     - 2.798 / 1.636
   * - ``u_stream_in``
     - 0.115 / 0.173
     - 0.327 / 0.326
     - 0.096 / 0.095
     - 
     - 0.537 / 0.594
   * - ``u_stream_out``
     - 0.173 / 0.324
     - 0.137 / 0.136
     - 0.088 / 0.094
     - 
     - 0.398 / 0.555
   * - ``dpd_top``, own registers and logic
     - 0.276 / 0.323
     - 1.524 / 2.063
     - 1.775 / 2.121
     - 
     - 3.576 / 4.506

The grid's and the line feeder's drop is their memories' clock pins. The
subpixel fit's registers draw 0.714 mW against 1.988 mW, and the rest of the
grid's registers (the splat's bins) 3.157 against 4.644 mW. The input and
output streams' clock cells rose by 0.06 and 0.15 mW, which we have not
traced.

.. list-table::
   :header-rows: 1

   * - clock tree
     - run 11
     - run 12
   * - clock gates (ICG)
     - 1,145, all from synthesis
     - 1,448: 14 in the memory wrappers and 1,434 from synthesis
   * - registers per synthesized gate, min / median / max
     - 3 / 7 / 7
     - 2 / 7 / 7
   * - clock buffers and inverters
     - 1,985
     - 777
   * - registers behind a gate
     - 7,534
     - 9,463
   * - registers on the ungated tree
     - 4,541
     - 2,631
   * - memories behind a gate
     - 0 of 14
     - 14 of 14
   * - tiles behind a gate
     - 0 of 8
     - 0 of 8
   * - gates behind another gate
     - 0
     - 0
   * - instances
     - 284,256
     - 285,218

Limits of the figures
---------------------

- The activity comes from a run without cell delays, so glitch power is left
  out at both levels.
- The memories have typical views only, and the limits add fixed power to
  them, so the top's memory figures are estimates (Integration notes,
  section Power and IR drop).
- A tool-named cell that feeds several units goes to the first one that the
  search reaches, so the split of the combinational power among the units is
  approximate. The totals of the groups do not depend on it.
- Registers behind a gate are counted through buffers and inverters, and in
  the tile through the entry gate as well, which feeds the six synthesized
  gates. The gates' own clock pins are part of the gates' power in the clock
  network.
- The unit figures of run 11 are those of its own record; the two runs'
  netlists differ, so a cell can move between units.

The script fails on a missing file, on a line that it cannot read and on
groups that do not add up to the run's figures. On a copy of the tile's
power-only run (commit 4577c77) with ``instances.tsv`` cut at 3,000,000 bytes it stopped at once:

.. code-block:: text

   FAIL power breakdown: .../power/instances.tsv:44544: 2 fields, expected 6: '_47567_    FAx1'

and on a copy cut after 30,000 lines it failed on the 40,478 instances of
the netlist that had no power in the run. Its tests
(``scripts/test_power_breakdown.py``) build a small top with a gated clock,
a memory and a tile, and see it fail on a cut table, an unreadable figure, a
total 1% off, a missing report, an instance outside the layout, clock pins
that miss a register and a timer session that does not match the run.

At 1.40 GHz
-----------

The testbench runs its clock at 741 ps, so sign-off's power check stays in the
main mode. At 714 ps the same activity per cycle comes 741 / 714 times as
often. ``make power-1400`` (``scripts/power_1400.py``) scales the timer's
internal and switching power of each level by that ratio, keeps its leakage
and the limits' fixed power of the 14 memories (50 mW), counts the eight
tiles at the tile's estimate, and scales the static IR drop by the level's
total power. These are estimates, not sign-off figures.

.. list-table::
   :header-rows: 1

   * - build
     - level
     - power at 741 ps (sign-off)
     - estimate at 714 ps
     - static IR at 741 ps (sign-off)
     - estimate at 714 ps
   * - release 1.2 (run 13's release runs)
     - ``dpd_tile``
     - 11.44 mW
     - 11.87 mW
     - 0.314%
     - 0.326%
   * - release 1.2 (run 13's release runs)
     - ``dpd_top`` after the ECO
     - 174.61 mW
     - 179.22 mW
     - 1.038%
     - 1.066%
   * - ``GRADE=1400`` (run 16)
     - ``dpd_tile``
     - 12.09 mW
     - 12.54 mW
     - 0.332%
     - 0.344%
   * - ``GRADE=1400`` (run 16)
     - ``dpd_top`` after the ECO
     - 183.43 mW
     - 188.37 mW
     - 1.122%
     - 1.152%

The grade's build meets the 741 ps goals (tile 12.5 mW, top 190 mW) and the
IR shares (1.0% and 2.0%). Against release 1.2 its tile draws 0.65 mW more
at 741 ps, of which 0.52 mW is internal power, 0.13 mW switching and
0.003 mW leakage, with 2.4% more cell area (5,657 um2 against 5,526 um2).
