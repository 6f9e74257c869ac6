Power by group and by unit
==========================

The power of both levels on the testbench's workload, function mode at
741 ps, corner TT, is split here into the clock network, the registers,
combinational logic, the memories and leakage. The top is also split by unit,
and the clock gates are counted with the registers behind each one. The
figures come from a power-only sign-off run on the build of commit 4577c77,
first of the tile and then of the ECO's top against it, and the release's
sign-off run will replace them:

.. code-block:: text

   signoff run signoff/dpd_tile.toml -D build=build/flow --only power --out build/signoff_power/dpd_tile -j 4
   signoff run signoff/dpd_top_eco.toml -D build=build/flow -D tile_run=build/signoff_power/dpd_tile \
     --only power --out build/signoff_power/dpd_top_eco -j 4
   make power-breakdown SIGNOFF_OUT=build/signoff_power

.. code-block:: text

   dpd_tile     PASS  power        3 of 3 items passed, 230 s
                  note: activity comes from a run without cell delays, so glitch power is left out
                figures: power_mw=14.235
   dpd_top_eco  PASS  power        3 of 3 items passed, 398 s
                  note: the power of fakeram7_2048x39, fakeram_256x128, dpd_tile is only what Liberty and
                  power.macro_mw state, if anything, so power and IR drop are estimates
                figures: power_mw=126.45

Without ``SIGNOFF_OUT``, ``make power-breakdown`` reads the runs of ``make
signoff`` and writes the tables below to ``build/power_breakdown.rst``.

How the groups are made
-----------------------

The power check writes the internal, switching and leakage power of every
instance. ``scripts/power_breakdown.py`` groups them by the instance's master
in the final netlist and DEF. The clock gates (ICG) and the buffers and
inverters that the clock port reaches through them form the clock network,
the flops (all of them scan flops) are the registers, ``fakeram*`` the
memories and ``dpd_tile`` the tiles. Fill, decap and tap cells stand apart, and every other cell is
combinational. Grouped this way, the instances give exactly the run's own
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
each cell loses exactly half its clock pin's power. The clock is left out of that session because the timer gives a pin on
the ungated tree the clock's own activity and ignores the one set on it. Slews
do not depend on it. The session sees the run's cells: each register's and
memory's internal power is within 0.001% of the run's at both levels, and the
script fails when their sum is more than 1% apart.

The memory views put nearly all of a memory's internal power on its clock pin
(50.8 of 50.9 mW at the top), so that row is in effect the memories' access
power. The top's clock network without it is 17.7 mW.

``dpd_tile``
------------

The run gives 14.235 mW: 8.017 mW internal, 6.110 mW switching and 0.108 mW
leakage, over 71,830 instances.

.. list-table::
   :header-rows: 1

   * - group
     - count
     - power (mW)
     - share of the run
   * - clock network
     - 1,719 cells, 5,206 clock pins
     - 6.729
     - 47.3%
   * - of which gates, buffers and clock nets
     - 1,719
     - 4.252
     - 29.9%
   * - of which the clock pins of registers
     - 5,206
     - 2.477
     - 17.4%
   * - registers, without clock pins
     - 5,206
     - 2.236
     - 15.7%
   * - combinational logic
     - 31,794
     - 5.162
     - 36.3%
   * - fill, decap and tap cells
     - 33,111
     - 0.000
     - 0.0%
   * - leakage
     - every cell
     - 0.108
     - 0.8%
   * - total
     - 71,830
     - 14.235
     - 100.0%

.. list-table::
   :header-rows: 1

   * - run's group
     - run (mW)
     - instances (mW)
   * - clock (``clock_power_mw``)
     - 4.255
     - 4.255
   * - registers (``sequential_power_mw``)
     - 4.732
     - 4.732
   * - combinational (``combinational_power_mw``)
     - 5.248
     - 5.248
   * - memories and blocks (``macro_power_mw``)
     - 0.000
     - 0.000

All 700 clock gates come from synthesis (``clockgate$_N``):

.. list-table::
   :header-rows: 1

   * - clock tree
     - count
   * - clock gates (ICG)
     - 700
   * - clock buffers and inverters
     - 1,019
   * - registers behind a gate
     - 4,898
   * - registers on the ungated tree
     - 308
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

``dpd_top`` after the ECO
-------------------------

The run gives 126.452 mW: 65.766 mW internal, 8.743 mW switching and
1.944 mW leakage over 283,708 instances, plus the 50 mW that the limits add
as fixed memory power (4 mW for each ``fakeram_256x128`` and 3 mW for each
``fakeram7_2048x39``).

A power-only run of the tile ends PARTIAL, and the top's run then counts each
tile at zero, as its note says. The tables therefore add the tile's
14.235 mW for each of the eight copies outside the run's total. With them the
whole block draws 240.333 mW, the figure of run 10, whose tile run had passed
whole.

.. list-table::
   :header-rows: 1

   * - group
     - count
     - power (mW)
     - share of the run
   * - clock network
     - 2,977 cells, 12,070 clock pins
     - 68.520
     - 54.2%
   * - of which gates, buffers and clock nets
     - 2,977
     - 9.346
     - 7.4%
   * - of which the clock pins of registers
     - 12,056
     - 8.351
     - 6.6%
   * - of which the clock pins of memories
     - 14
     - 50.823
     - 40.2%
   * - registers, without clock pins
     - 12,056
     - 2.067
     - 1.6%
   * - combinational logic
     - 34,994
     - 3.840
     - 3.0%
   * - memories, without clock pins
     - 14
     - 0.082
     - 0.1%
   * - fill, decap and tap cells
     - 233,659
     - 0.000
     - 0.0%
   * - memories, fixed power of the configuration
     - 14
     - 50.000
     - 39.5%
   * - leakage
     - every cell
     - 1.944
     - 1.5%
   * - total
     - 283,708
     - 126.452
     - 100.0%
   * - tiles at their own run's 14.235 mW, outside the run's total
     - 8
     - 113.881
     - 
   * - total with the tiles
     - 
     - 240.333
     -

.. list-table::
   :header-rows: 1

   * - run's group
     - run (mW)
     - instances (mW)
   * - clock (``clock_power_mw``)
     - 9.352
     - 9.352
   * - registers (``sequential_power_mw``)
     - 10.452
     - 10.452
   * - combinational (``combinational_power_mw``)
     - 3.938
     - 3.938
   * - memories and blocks (``macro_power_mw``)
     - 102.710
     - 102.710

Synthesis names registers and memories from the RTL, so they give their
unit. The cells that a tool named (logic, buffers, hold and repair cells) go
to the unit of the nearest named register or memory that they feed, and
otherwise to that of the nearest one that feeds them. A clock buffer or gate
goes to the unit whose registers it clocks alone, and a buffer that reaches
more than one unit, or a tile, is the shared clock tree. The top's own
registers (the pass-through stages at its edges and the reset output) stand
under ``dpd_top``, and the spare cells on a row of their own. The 230
unattributed cells are tie cells and a few repair buffers, with no power to
speak of. The clock column holds the whole power of the gates and buffers,
and the registers' and memories' clock pins stay in their columns.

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
     - 22,044
     - 2.597
     - 4.675
     - 0.838
     - 40.602
     - 48.711
     - 20.3%
   * - ``u_line_feeder``
     - 13,947
     - 1.642
     - 1.678
     - 0.936
     - 62.108
     - 66.364
     - 27.6%
   * - ``u_pipe_ctrl``
     - 119
     - 0.004
     - 0.038
     - 0.000
     - 0.000
     - 0.042
     - 0.0%
   * - ``u_stream_in``
     - 1,884
     - 0.131
     - 0.327
     - 0.090
     - 0.000
     - 0.548
     - 0.2%
   * - ``u_stream_out``
     - 2,872
     - 0.266
     - 0.137
     - 0.089
     - 0.000
     - 0.492
     - 0.2%
   * - ``u_subpixel``
     - 4,938
     - 0.703
     - 2.041
     - 0.221
     - 0.000
     - 2.966
     - 1.2%
   * - clock tree, shared
     - 242
     - 3.642
     - 0.000
     - 0.000
     - 0.000
     - 3.642
     - 1.5%
   * - ``dpd_top``, its own registers and their logic
     - 2,863
     - 0.306
     - 1.471
     - 1.760
     - 0.000
     - 3.537
     - 1.5%
   * - fill, decap and tap cells
     - 233,659
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - glue logic, unattributed
     - 230
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - spare cells
     - 902
     - 0.061
     - 0.085
     - 0.004
     - 0.000
     - 0.150
     - 0.1%
   * - ``u_tile_0``, own run
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 14.235
     - 14.235
     - 5.9%
   * - ``u_tile_1``, own run
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 14.235
     - 14.235
     - 5.9%
   * - ``u_tile_2``, own run
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 14.235
     - 14.235
     - 5.9%
   * - ``u_tile_3``, own run
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 14.235
     - 14.235
     - 5.9%
   * - ``u_tile_4``, own run
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 14.235
     - 14.235
     - 5.9%
   * - ``u_tile_5``, own run
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 14.235
     - 14.235
     - 5.9%
   * - ``u_tile_6``, own run
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 14.235
     - 14.235
     - 5.9%
   * - ``u_tile_7``, own run
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 14.235
     - 14.235
     - 5.9%
   * - total
     - 283,708
     - 9.352
     - 10.452
     - 3.938
     - 216.591
     - 240.333
     - 100.0%

.. list-table::
   :header-rows: 1

   * - clock tree
     - count
   * - clock gates (ICG)
     - 1,145
   * - clock buffers and inverters
     - 1,832
   * - registers behind a gate
     - 7,534
   * - registers on the ungated tree
     - 4,522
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

Against run 10
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (sign-off)
     - power-only run, commit 4577c77
   * - ``dpd_tile``
     - 14.2351 mW
     - 14.2351 mW
   * - ``dpd_top`` after the ECO, the run's figure
     - 240.333 mW
     - 126.452 mW, the tiles at zero
   * - ``dpd_top`` after the ECO, with the tiles at their own run's power
     - 240.333 mW
     - 240.333 mW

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
groups that do not add up to the run's figures. On a copy of the tile's run
with ``instances.tsv`` cut at 3,000,000 bytes it stopped at once:

.. code-block:: text

   FAIL power breakdown: .../power/instances.tsv:44544: 2 fields, expected 6: '_47567_    FAx1'

and on a copy cut after 30,000 lines it failed on the 40,478 instances of
the netlist that had no power in the run. The whole copy passes. Its tests
(``scripts/test_power_breakdown.py``) build a small top with a gated clock,
a memory and a tile, and see it fail on a cut table, an unreadable figure, a
total 1% off, a missing report, an instance outside the layout, clock pins
that miss a register and a timer session that does not match the run.
