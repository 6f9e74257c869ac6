Power by group and by unit
==========================

The power of both levels on the testbench's workload, function mode at
741 ps, corner TT, is split here into the clock network, the registers,
combinational logic, the memories and leakage. The top is also split by unit,
and the clock gates are counted with the registers behind each one. The
figures come from run 11 (commit 5e85b63, ``make signoff
SIGNOFF_ARGS=--record`` from a clean clone), from the sign-off runs of the
tile and of the ECO's top. ``make power-breakdown`` came after that commit.
It has no prerequisites and only reads a build and its sign-off runs, so it
was run from this tree on run 11's build folder (``RUN11`` below) without
rebuilding anything:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record                    (in the clone of 5e85b63)
   make power-breakdown BUILD=RUN11/flow SIGNOFF_OUT=RUN11/signoff

.. code-block:: text

   dpd_tile     PASS  power        3 of 3 items passed, 421 s
                  note: activity comes from a run without cell delays, so glitch power is left out
                figures: ... power_mw=14.584 ...
   dpd_top_eco  PASS  power        3 of 3 items passed, 821 s
                  note: activity comes from a run without cell delays, so glitch power is left out
                  note: each dpd_tile counts with the 14.58 mW of its own run
                  note: the power of fakeram7_2048x39, fakeram_256x128 is only what Liberty and
                  power.macro_mw state, if anything, so power and IR drop are estimates
                figures: ... power_mw=243.35 ...

The first version of the script stopped on the ECO's top, because the top's
run counts the tiles outside its instance figures (see ``dpd_top`` after the
ECO). It now counts them as the run does, and both levels' tables below come
from run 11.

Without ``SIGNOFF_OUT``, ``make power-breakdown`` reads the runs of ``make
signoff`` and writes the tables below to ``build/power_breakdown.rst``.

How the groups are made
-----------------------

The power check writes the internal, switching and leakage power of every
instance. ``scripts/power_breakdown.py`` groups them by the instance's master
in the final netlist and DEF. The clock gates (ICG) and the buffers and
inverters that the clock port reaches through them form the clock network,
the flops (all of them scan flops) are the registers, ``fakeram*`` the
memories and ``dpd_tile`` the tiles. Fill, decap and tap cells stand apart,
and every other cell is combinational. Grouped this way, the instances give exactly the run's own
clock, sequential, combinational and macro figures (the second table of each
level), and the script fails when any group or the total is more than 1% off
the run's ``report.json``.

The switching power of a net belongs to the cell that drives it, so the
gates and clock buffers already carry the charge of every register and memory
clock pin. The internal power that a register or memory draws at its own
clock pin stays inside that cell's figure, however. To move it to the clock
network, ``scripts/clock_pin_power.tcl`` has the timer read the final
netlist with the run's parasitics, constraints, memory and tile views and
activity, and then halves the activity of those clock pins. An input pin's
internal power scales with its own activity, every internal power arc of a
flop's output starts at the clock pin, and a memory's outputs have none, so
each cell loses exactly half its clock pin's power. The clock is left out of
that session because the timer gives a pin on the ungated tree the clock's
own activity and ignores the one set on it. Slews do not depend on it. The session sees the run's cells: in run 11 each
register's and memory's internal power is within 0.001% of the run's at both
levels, and the script fails when their sum is more than 1% apart.

The memory views put nearly all of a memory's internal power on its clock pin
(50.8 of 50.9 mW at the top in run 11, as in the power-only run), so that row
is in effect the memories' access power. Without it the top's clock network
draws 17.7 mW in run 11, as in the power-only run.

``dpd_tile``
------------

The run gives 14.584 mW: 8.293 mW internal, 6.181 mW switching and 0.110 mW
leakage, over 70,990 instances.

.. list-table::
   :header-rows: 1

   * - group
     - count
     - power (mW)
     - share of the run
   * - clock network
     - 1,750 cells, 5,209 clock pins
     - 6.818
     - 46.8%
   * - of which gates, buffers and clock nets
     - 1,750
     - 4.205
     - 28.8%
   * - of which the clock pins of registers
     - 5,209
     - 2.613
     - 17.9%
   * - registers, without clock pins
     - 5,209
     - 2.428
     - 16.6%
   * - combinational logic
     - 31,469
     - 5.228
     - 35.8%
   * - fill, decap and tap cells
     - 32,562
     - 0.000
     - 0.0%
   * - leakage
     - every cell
     - 0.110
     - 0.8%
   * - total
     - 70,990
     - 14.584
     - 100.0%

.. list-table::
   :header-rows: 1

   * - run's group
     - run (mW)
     - instances (mW)
   * - clock (``clock_power_mw``)
     - 4.208
     - 4.208
   * - registers (``sequential_power_mw``)
     - 5.061
     - 5.061
   * - combinational (``combinational_power_mw``)
     - 5.315
     - 5.315
   * - memories and blocks (``macro_power_mw``)
     - 0.000
     - 0.000

.. list-table::
   :header-rows: 1

   * - clock tree
     - count
   * - clock gates (ICG)
     - 700
   * - clock buffers and inverters
     - 1,050
   * - registers behind a gate
     - 4,898
   * - registers on the ungated tree
     - 311
   * - gates behind another gate
     - 0
   * - registers per gate, min / median / max
     - 6 / 7 / 7

.. list-table::
   :header-rows: 1

   * - registers behind the gate
     - gates
   * - 1
     - 0
   * - 2 to 3
     - 0
   * - 4 to 7
     - 700
   * - 8 to 15
     - 0
   * - 16 to 31
     - 0
   * - 32 to 63
     - 0
   * - 64 to 127
     - 0
   * - 128 or more
     - 0

All 700 clock gates come from synthesis (``clockgate$_N``).

Against the power-only run on commit 4577c77 the tile draws 0.349 mW more.
Its layout differs, since the spares now come after the timing-driven
placement (runs/spares_cost.rst), and it holds 52 spare groups instead of 49.
We have not traced the difference further.

.. list-table::
   :header-rows: 1

   * - group
     - power-only run, 4577c77 (mW)
     - run 11 (mW)
   * - gates, buffers and clock nets
     - 4.252
     - 4.205
   * - clock pins of registers
     - 2.477
     - 2.613
   * - registers, without clock pins
     - 2.236
     - 2.428
   * - combinational logic
     - 5.162
     - 5.228
   * - leakage
     - 0.108
     - 0.110
   * - total
     - 14.235
     - 14.584

``dpd_top`` after the ECO
-------------------------

The run gives 243.351 mW: 65.774 mW internal, 8.983 mW switching and 1.920 mW
leakage, and 50.000 mW of fixed memory power. Its 284,256 instances add up to
126.678 mW, and it counts 8 tiles at their own run's 14.584 mW each.

The tile's run passed whole, so the top's run counts each tile at that run's
14.584 mW, as its note says. The tiles stand at zero in the run's instance
table, and the run adds their power to ``macro_power_mw`` and to its total
outside the instances, as it does the fixed memory power. The script counts
them the same way when the run's total holds them, and fails when it does not.

.. list-table::
   :header-rows: 1

   * - group
     - count
     - power (mW)
     - share of the run
   * - clock network
     - 3,130 cells, 12,089 clock pins
     - 68.572
     - 28.2%
   * - of which gates, buffers and clock nets
     - 3,130
     - 9.406
     - 3.9%
   * - of which the clock pins of registers
     - 12,075
     - 8.343
     - 3.4%
   * - of which the clock pins of memories
     - 14
     - 50.823
     - 20.9%
   * - registers, without clock pins
     - 12,075
     - 2.055
     - 0.8%
   * - combinational logic
     - 34,589
     - 4.014
     - 1.6%
   * - memories, without clock pins
     - 14
     - 0.117
     - 0.0%
   * - fill, decap and tap cells
     - 234,440
     - 0.000
     - 0.0%
   * - memories, fixed power of the configuration
     - 14
     - 50.000
     - 20.5%
   * - tiles at their own run's 14.584 mW
     - 8
     - 116.674
     - 47.9%
   * - leakage, tiles aside
     - every cell
     - 1.920
     - 0.8%
   * - total
     - 284,256
     - 243.351
     - 100.0%

.. list-table::
   :header-rows: 1

   * - run's group
     - run (mW)
     - instances (mW)
   * - clock (``clock_power_mw``)
     - 9.412
     - 9.412
   * - registers (``sequential_power_mw``)
     - 10.432
     - 10.432
   * - combinational (``combinational_power_mw``)
     - 4.089
     - 4.089
   * - memories and blocks (``macro_power_mw``)
     - 219.418
     - 219.418

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - clock cells (mW)
     - registers (mW)
     - combinational (mW)
     - memories or tile (mW)
     - total (mW)
     - share
   * - ``u_grid``
     - 22,225
     - 2.434
     - 4.644
     - 0.932
     - 40.634
     - 48.644
     - 20.0%
   * - ``u_line_feeder``
     - 13,967
     - 1.576
     - 1.656
     - 1.003
     - 62.110
     - 66.345
     - 27.3%
   * - ``u_pipe_ctrl``
     - 130
     - 0.004
     - 0.038
     - 0.000
     - 0.000
     - 0.043
     - 0.0%
   * - ``u_stream_in``
     - 1,766
     - 0.115
     - 0.327
     - 0.096
     - 0.000
     - 0.537
     - 0.2%
   * - ``u_stream_out``
     - 2,701
     - 0.173
     - 0.137
     - 0.088
     - 0.000
     - 0.398
     - 0.2%
   * - ``u_subpixel``
     - 4,429
     - 0.619
     - 1.988
     - 0.191
     - 0.000
     - 2.798
     - 1.1%
   * - clock tree, shared
     - 274
     - 4.141
     - 0.000
     - 0.000
     - 0.000
     - 4.141
     - 1.7%
   * - ``dpd_top``, its own registers and their logic
     - 2,862
     - 0.276
     - 1.524
     - 1.775
     - 0.000
     - 3.576
     - 1.5%
   * - fill, decap and tap cells
     - 234,440
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - glue logic, unattributed
     - 228
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - spare cells
     - 1,226
     - 0.076
     - 0.117
     - 0.004
     - 0.000
     - 0.197
     - 0.1%
   * - ``u_tile_0``, own run
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 14.584
     - 14.584
     - 6.0%
   * - ``u_tile_1``, own run
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 14.584
     - 14.584
     - 6.0%
   * - ``u_tile_2``, own run
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 14.584
     - 14.584
     - 6.0%
   * - ``u_tile_3``, own run
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 14.584
     - 14.584
     - 6.0%
   * - ``u_tile_4``, own run
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 14.584
     - 14.584
     - 6.0%
   * - ``u_tile_5``, own run
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 14.584
     - 14.584
     - 6.0%
   * - ``u_tile_6``, own run
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 14.584
     - 14.584
     - 6.0%
   * - ``u_tile_7``, own run
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 14.584
     - 14.584
     - 6.0%
   * - total
     - 284,256
     - 9.412
     - 10.432
     - 4.089
     - 219.418
     - 243.351
     - 100.0%

.. list-table::
   :header-rows: 1

   * - clock tree
     - count
   * - clock gates (ICG)
     - 1,145
   * - clock buffers and inverters
     - 1,985
   * - registers behind a gate
     - 7,534
   * - registers on the ungated tree
     - 4,541
   * - memories behind a gate
     - 0 of 14
   * - tiles behind a gate
     - 0 of 8
   * - gates behind another gate
     - 0
   * - registers per gate, min / median / max
     - 3 / 7 / 7

.. list-table::
   :header-rows: 1

   * - registers behind the gate
     - gates
   * - 1
     - 0
   * - 2 to 3
     - 5
   * - 4 to 7
     - 1,140
   * - 8 to 15
     - 0
   * - 16 to 31
     - 0
   * - 32 to 63
     - 0
   * - 64 to 127
     - 0
   * - 128 or more
     - 0

Against earlier runs
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (sign-off, 1800d68)
     - power-only runs, 4577c77
     - run 11 (sign-off, 5e85b63)
   * - ``dpd_tile``
     - 14.2351 mW
     - 14.2351 mW
     - 14.5842 mW
   * - ``dpd_top`` after the ECO, the run's figure
     - 240.333 mW
     - 126.452 mW, the tiles at zero
     - 243.351 mW
   * - ``dpd_top`` after the ECO, without the tiles
     - 126.452 mW
     - 126.452 mW
     - 126.678 mW
   * - ``dpd_top`` after the ECO, with the tiles at their own run's power
     - 240.333 mW
     - 240.333 mW
     - 243.351 mW

Of run 11's 3.02 mW more at the top, 2.79 mW are the eight tiles' and
0.23 mW the top's own.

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
- Registers behind a gate are counted through buffers and inverters. No gate
  feeds another gate at either level. The gates' own clock pins are part of
  the gates' power in the clock network.

The script fails on a missing file, on a line that it cannot read and on
groups that do not add up to the run's figures. On a copy of the tile's
power-only run (commit 4577c77) with ``instances.tsv`` cut at 3,000,000 bytes it stopped at once:

.. code-block:: text

   FAIL power breakdown: .../power/instances.tsv:44544: 2 fields, expected 6: '_47567_    FAx1'

and on a copy cut after 30,000 lines it failed on the 40,478 instances of
the netlist that had no power in the run. The whole copy passes. Its tests
(``scripts/test_power_breakdown.py``) build a small top with a gated clock,
a memory and a tile, and see it fail on a cut table, an unreadable figure, a
total 1% off, a missing report, an instance outside the layout, clock pins
that miss a register and a timer session that does not match the run.
