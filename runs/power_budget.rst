Power budget of release 1.2
===========================

Release 1.2 must bring the workload power (TT, the whole workload run of
each level's bench) of the tile from 14.58 to at most 12.5 mW and of the top
from 243.35 to at most 190 mW, with four measures:

1. a clock gate in each memory wrapper, enabled by the wrapper's ``ce``, so
   that a memory's clock pin toggles only in its access cycles,
2. a clock gate at the tile's clock entry for every register that holds
   while the tile's registered ``pipe_en`` is low, enabled by that register
   or by reset. The pass-through registers and the ``rst_n`` and ``pipe_en``
   retiming registers stay on the ungated clock,
3. a smaller clock tree in the tile: larger clock gates, one for each enable
   group instead of synthesis's ICGx1 for every 6 or 7 registers, and
   clustering from the measured tree, aiming at no more than half of 1.1's
   1,050 clock buffers and inverters,
4. enables or unit gates for the top's own 4,541 registers on the ungated
   tree, where they hold while their unit has no work.

The budget below comes from run 11 (commit 5e85b63), the sign-off runs of the
tile and of the ECO's top, read again by ``make clock-split`` from this tree
on run 11's build (``RUN11``) without rebuilding anything:

.. code-block:: text

   make clock-split BUILD=RUN11/flow SIGNOFF_OUT=RUN11/signoff CHECK_THREADS=3
   make data-phase-power BUILD=RUN11/flow SIGNOFF_OUT=RUN11/signoff SIGNOFF_THREADS=3 TOP_SIGNOFF_THREADS=3

Clock power at the gates
------------------------

``scripts/clock_split.py`` follows the clock from the port through buffers,
inverters and gates. The repeaters that no gate drives form the tree ahead of
the gates (part a). The gates, the repeaters behind them and the gated
registers' clock pins form part b, and the pass-through branch is part c. The
clock pins' internal power comes from the timer as in the power record, Power
by group and by unit (``scripts/clock_pin_power.tcl``, halving each clock
pin's activity), now with the gates' clock pins as well (``CLOCK_GATES=1``).
Every cell's power must be linear in its clock pin's activity for the halving
to hold, and the script checks it at a quarter of the activity as well: the
worst cell was 0.000% off in the tile and 0.005% in the top. The session
leaves the clock undefined, because the timer would give every pin on the
ungated tree the clock's activity and ignore the one that sign-off set. The
split adds up to the power record's clock network at both levels (6.818 and
68.572 mW).

A repeater ahead of the gates often clocks gates, pass-through registers and
spare flops together. Its power (internal and the switching of the net that
it drives) is shared out among them by the number of clock pins that it
reaches. In the tile only 16 repeaters (0.145 mW) clock the pass-through
branch alone, and 0.343 mW is its share of the repeaters that it shares.

.. list-table:: ``dpd_tile``, run 11, 55,982 cycles
   :header-rows: 1

   * - group
     - part
     - count
     - power (mW)
   * - tree ahead of the gates, toward the gates
     - a
     - 161 repeaters in all
     - 2.050
   * - tree ahead of the gates, toward the pass-through branch
     - a
     -
     - 0.343
   * - tree ahead of the gates, toward spare flops
     - a
     -
     - 0.206
   * - clock gates, their clock pins
     - b
     - 700
     - 0.428
   * - clock gates, the rest and their output nets
     - b
     - 700
     - 0.294
   * - repeaters behind the gates
     - b
     - 889
     - 0.884
   * - clock pins of the gated registers
     - b
     - 4,898
     - 1.924
   * - clock pins of the pass-through branch (``u_passthrough``, ``reset_n``, ``enable``)
     - c
     - 259
     - 0.601
   * - clock pins of spare flops
     -
     - 52
     - 0.088
   * - clock network
     -
     -
     - 6.818

Parts a, b and c of the tile come to 2.598, 3.531 and 0.944 mW (c with its
share of the tree). The 700 gates' clock pins are a large load on the tree
ahead: 2.27 fF each in the TT view, so about 1.05 mW at 0.7 V and 1.35 GHz,
of the 1.307 mW switching power of its share toward the gates.

.. list-table:: ``dpd_top`` after the ECO, run 11, 62,131 cycles
   :header-rows: 1

   * - group
     - part
     - count
     - power (mW)
   * - tree ahead of the gates, toward the gates
     - a
     - 703 repeaters in all
     - 2.324
   * - tree ahead of the gates, toward the pass-through branch
     - a
     -
     - 0.532
   * - tree ahead of the gates, toward spare flops
     - a
     -
     - 0.232
   * - tree ahead of the gates, toward other ungated registers
     - a
     -
     - 4.533
   * - tree ahead of the gates, toward the memories
     - a
     -
     - 0.365
   * - tree ahead of the gates, toward the tiles
     - a
     -
     - 0.096
   * - clock gates, their clock pins
     - b
     - 1,145
     - 0.703
   * - clock gates, the rest and their output nets
     - b
     - 1,145
     - 0.189
   * - repeaters behind the gates
     - b
     - 1,282
     - 0.432
   * - clock pins of the gated registers
     - b
     - 7,534
     - 0.846
   * - clock pins of the pass-through branch (``pt_*``)
     - c
     - 514
     - 0.817
   * - clock pins of spare flops
     -
     - 69
     - 0.117
   * - clock pins of other ungated registers
     -
     - 3,958
     - 6.564
   * - clock pins of the memories
     -
     - 14
     - 50.823
   * - clock network
     -
     -
     - 68.572

The memories' accesses are the cycles with ``ce_in`` high, taken from the
sign-off activity as the duty of ``ce_in`` times the run's 62,131 cycles. The
activity comes from the final netlist without delays, so ``ce_in`` changes
only at clock edges and the duty counts whole cycles. Each memory's clock pin
draws 3.630 mW.

.. list-table:: Memories of the top, run 11
   :header-rows: 1

   * - memory
     - accesses
     - of the cycles
     - clock pin in access cycles only (mW)
   * - ``u_grid.u_iter_0``, ``u_iter_2``
     - 22,192 each
     - 35.7%
     - 1.297 each
   * - ``u_grid.u_iter_1``
     - 22,176
     - 35.7%
     - 1.296
   * - ``u_grid.u_sum_0`` to ``u_sum_2``
     - 18,432 each
     - 29.7%
     - 1.077 each
   * - ``u_line_feeder``, rows 0 and 1 of both images
     - 3,136 each
     - 5.0%
     - 0.183 each
   * - ``u_line_feeder``, rows 2 and 3 of both images
     - 3,072 each
     - 4.9%
     - 0.179 each
   * - all 14
     - 146,687
     -
     - 8.571

The top's other ungated registers sit mostly in four units. The share of
cycles in which a unit has no work is the low duty of one of its own
registers in the same activity (``running`` of the solver and of the grid
read-out, ``open_valid`` of the splat, ``fit_valid`` of the fit,
``cur_vvalid_q`` of the line feeder, ``stage_valid`` of the input,
``m_axis_tvalid`` of the output).

.. list-table:: Other ungated registers of the top, run 11
   :header-rows: 1

   * - unit
     - registers
     - clock pins (mW)
     - share of the tree ahead (mW)
     - cycles without work
   * - ``u_grid.u_splat``
     - 1,285
     - 2.177
     - 1.336
     - 80.2%
   * - ``u_grid.u_solver``
     - 1,059
     - 1.722
     - 1.171
     - 40.6%
   * - ``u_subpixel``
     - 1,010
     - 1.659
     - 0.975
     - 80.2%
   * - ``u_line_feeder``
     - 310
     - 0.515
     - 0.505
     - 81.9%
   * - ``u_stream_in``
     - 141
     - 0.235
     - 0.290
     - 80.2%
   * - ``u_grid.u_grid_out``
     - 95
     - 0.159
     - 0.131
     - 90.1%
   * - ``u_stream_out``
     - 15
     - 0.026
     - 0.040
     - 77.8%
   * - ``u_pipe_ctrl``, ``u_grid``'s own, ``output_rst_n`` and the grid memories' read flags
     - 43
     - 0.074
     - 0.085
     - not gated
   * - total
     - 3,958
     - 6.564
     - 4.533
     -

Expected savings
----------------

.. list-table::
   :header-rows: 1

   * - measure
     - group
     - before, run 11 (mW)
     - expected (mW)
   * - 1
     - top, memory clock pins and their gates
     - 50.823
     - 8.61
   * - 2 and 3
     - tile, tree ahead of the gates toward them, and the gates' clock pins
     - 2.478
     - 0.16
   * - 3
     - tile, the gates' output side and the repeaters behind them
     - 1.178
     - 0.83
   * - 2 and 3
     - tile, clock network
     - 6.818
     - 4.15
   * - 2 and 3
     - tile
     - 14.584
     - 11.92
   * - 2 and 3
     - top, eight tiles
     - 116.674
     - 95.35
   * - 4
     - top, other ungated registers' clock pins and their tree
     - 11.097
     - 3.42
   * - all
     - top
     - 243.351
     - 172.1

Measure 1 takes each memory's clock pin to its access cycles (8.571 mW in
all). The fourteen gates (ICGx2) add about 0.04 mW, their clock pins at twice
an ICGx1's 0.61 uW and 2.27 fF each on the tree.

The tile steps in 12,335 of the 55,982 cycles of its workload run, and the
entry gate opens in those and in the 16 reset cycles, about 22% of the run.
The 700 gates already stop their registers while the tile is idle, so
measure 2 saves only what still toggles ahead of them: 0.78 x (2.050 +
0.428) = 1.93 mW, which leaves 0.55 mW of that group. Measure 3 is reckoned
on what remains, with one gate for each of the 37 enable nets of run 11's
gates at twice an ICGx1's power, and the repeaters' internal power halved
with their count. The gates' load on the tree ahead drops from 700 to 37
clock pins (0.22 mW), their own clock pins and output side draw 0.27 mW
less, and the repeaters 0.24 mW less, 0.73 mW in all. The wires and the
registers' clock pins stay as they are. This leaves the tile 0.58 mW under
its goal, and the count of enable groups and the tree's wiring are the least
certain parts.

Measure 4 assumes one gate for each unit at the unit's clock entry, closed in
the cycles without work listed above, so that both the registers' clock pins
(4.55 mW) and their share of the tree ahead (3.12 mW) stop in those cycles.
Enables made into synthesis's small gates would save only the clock pins,
and each ICGx1 loads the tree with 2.27 fF, as much as four or five register
clock pins. The pass-through branch, ``u_pipe_ctrl`` and the spare flops are
left as they are.

The top would draw about 172 mW with all four measures, 18 mW under its
goal. Of those, 50 mW are the limits' fixed memory power and 95 mW the
tiles.

Data phase
----------

The workload frame is 768 x 48 with N = 2. At the top its 12,288 pixel beats
come in one burst, and the frame gap of 43,675 cycles follows. The bench's
frame gap line puts the last pixel beat in cycle 14,361, so at full rate the
beats are counted in cycles 2,074 to 14,361, after reset, the memory clear and
the configuration beat in cycle 2,073. The bench offers each beat after one
rising edge and the top takes it at the next, so the beats pass at edges 2,075
to 14,362. In the window, ``s_axis_tvalid`` and ``s_axis_tready`` are high up
to the last beat and ``s_axis_tuser`` is never high, so the window holds
exactly the frame's pixel beats. The tile's bench raises ``pipe_en`` at
control line 20 and holds it for 12,335 lines, so the tile steps at edges 22
to 12,356. Each window runs from the middle of a low clock phase to another.

.. list-table::
   :header-rows: 1

   * - level
     - whole workload, run 11 (mW)
     - data phase (mW)
     - window (ns)
     - configuration
   * - ``dpd_tile``
     - 14.584
     - 45.176
     - 15.746 to 9,155.981, 12,335 cycles
     - ``signoff/dpd_tile_data_phase.toml``
   * - ``dpd_top`` after the ECO, the run's figure
     - 243.351
     - 257.508
     - 1,537.019 to 10,642.427, 12,288 cycles
     - ``signoff/dpd_top_eco_data_phase.toml``
   * - ``dpd_top`` after the ECO, without the tiles
     - 126.677
     - 140.834
     -
     -
   * - ``dpd_top`` before the ECO, the run's figure
     - 243.351
     - 257.508
     - as above
     - ``signoff/dpd_top_data_phase.toml``

These are the power checks of ``make data-phase-power`` on run 11's build,
each ``PASS`` with the note ``activity is counted from 15.746 to 9155.98 ns
of the run's 41483.2`` (tile) or ``from 1537.02 to 10642.4 ns of the run's
46039.4`` (tops). A top's run counts each tile at its whole run's 14.584 mW,
because only a whole tile run that passed can give the tiles' power. With
the tile's data-phase figure instead, the top would draw about 140.834 + 8 x
45.176 = 502.2 mW in the data phase, though the tile's bench drives tile 3
alone.

In the data phase the tile's clock network draws 17.008 mW: the gated
registers' clock pins 8.338 mW, the repeaters behind the gates 4.013 mW and
the tree ahead 2.598 mW (the timer script with ``CLOCK_GATES=1`` and
``scripts/clock_split.py``, run by hand on the tile's data-phase run). The
entry gate saves nothing there, and measure 3 gains most on the repeaters
behind the gates.

Results by measure
------------------

All four measures first came together in the layout of commit 5bfe048's
inputs, built in development and repeated byte for byte by run 12 from a
clean clone (``runs/release12.rst``). The figures below are run 12's, from
``make clock-split`` and ``make power-breakdown`` on its sign-off runs,
beside the budget's, group by group.

.. list-table::
   :header-rows: 1

   * - measure
     - group
     - before, run 11 (mW)
     - expected (mW)
     - run 12 (mW)
   * - 1
     - top, memory clock pins and their gates
     - 50.823
     - 8.61
     - 8.586 (pins 8.571, gates 0.015)
   * - 2 and 3
     - tile, tree ahead of the gates toward them, and the gates' clock pins
     - 2.478
     - 0.16
     - 0.002
   * - 3
     - tile, the gates' output side and the repeaters behind them
     - 1.178
     - 0.83
     - 0.958
   * - 2 and 3
     - tile, clock network
     - 6.818
     - 4.15
     - 3.921
   * - 2 and 3
     - tile
     - 14.584
     - 11.92
     - 11.440
   * - 2 and 3
     - top, eight tiles
     - 116.674
     - 95.35
     - 91.519
   * - 4
     - top, other ungated registers' clock pins and their tree
     - 11.097
     - 3.42
     - 6.567
   * - all
     - top
     - 243.351
     - 172.1
     - 174.612

Measure 1 met its budget: the memories' clock pins draw 8.571 mW, exactly
their access cycles' share of run 11's figure, since the accesses did not
change, and the fourteen gates draw 0.015 mW in their own instances (the
sign-off run's instance figures).

Measures 2 and 3 did better than the budget on the tile's clock network
(3.921 against 4.15 mW) and on the tile (11.440 against 11.92 mW). The entry
gate sits at the root of the tile's tree, so almost nothing of the tree is
ahead of a gate toward the gates, and the seven gates
draw 0.002 mW at their clock pins. The output side and the repeaters behind
the gates came out above the budget (0.958 against 0.83 mW): the budget
reckoned on one gate for each of 37 enable nets and on halving the
repeaters' internal power with their count, and synthesis instead made six
gates of 98 to 960 registers, which the tree builder serves with 239
repeaters. One gate for each of the tile's two enables (4,800 and 98
registers) came out 53 ps late at placement (``runs/tile_clock_gate.rst``).
The tile has 7 gates and 286 clock buffers and inverters, against 700 and
1,050 in run 11, so the aim of at most 525 is met; 47 repeaters (0.470 mW)
stand ahead of the gates, on the pass-through branch and the spare flops.

Measure 4 fell short of its budget. The budget assumed a gate at each unit's
clock entry for the units with idle cycles. Release 1.2 gives enables to the
splat's accumulator bins (936 registers) and the subpixel fit's stages
(1,010 registers), which synthesis gates with ICGx1 cells, so 1,917 of the
3,958 registers left the ungated tree (the clock-split counts 2,041 still on
it). The solver (1,059 registers), the line feeder (310), the input stream
(141), the grid reader (95) and the output stream (15) keep an ungated
clock. The solver's and the line feeder's enables were written and proved
(commit 9489fdd), but on their layout the ECO's stage found no patch for
``cfg_iters[0]``, so the release leaves them out (``runs/release12.rst``).
The new enables also added 289 small gates to the top beside the 14
memory gates, and the tree toward all gates draws 3.995 mW against
2.689 mW in run 11 (2.324 toward the gates and 0.365 toward the memories).

The top draws 174.612 mW, 15.4 mW under its goal of 190 mW and 2.5 mW over
the budget's 172.1 mW.

Data phase of release 1.2
-------------------------

The power checks of ``make data-phase-power``, with the windows and
configurations of release 1.1's figures above, ran on the development build
of commit 5bfe048's inputs, whose final DEFs are run 12's byte for byte, with
that build's own tile run for the tiles' power (11.44 mW, as in run 12):

.. list-table::
   :header-rows: 1

   * - level
     - whole workload, run 11 / run 12 (mW)
     - data phase, run 11 / run 12 (mW)
   * - ``dpd_tile``
     - 14.584 / 11.440
     - 45.176 / 41.393
   * - ``dpd_top`` after the ECO, the run's figure
     - 243.351 / 174.612
     - 257.508 / 196.020
   * - ``dpd_top`` after the ECO, without the tiles
     - 126.677 / 83.093
     - 140.834 / 104.501
   * - ``dpd_top`` before the ECO, the run's figure
     - 243.351 / 174.612
     - 257.508 / 196.020

A top's run counts each tile at its whole run's power, as before. In the
data phase the memories are accessed more often (the line memories in 25% of
the cycles), so measure 1 saves less there, and the tile's entry gate saves
nothing while the tile steps in every cycle. The tile's 3.8 mW saving in the
data phase is that of measure 3, a smaller tree behind fewer gates.

Limits and what was not checked
-------------------------------

- The expected figures are estimates from run 11's split. Nothing of 1.2 was
  built or run for them. The results come from run 12.
- The idle shares come from one workload run. Another frame size or N
  changes them.
- The ECO's top reads its patched sources from ``build/eco/src``, so the
  runs of that top on run 11's build used a link to run 11's copy.
- The first runs of the tops used a window one cycle early, which held the
  configuration beat and missed the last pixel beat (257.507 mW for the ECO's
  top). The windows above replace it.
- The script stops on a missing or cut file, an unparsed activity line, a
  report without power figures, gates without clock pin power, a tree that
  misses the run's clock figure by more than 1%, and a timer session that
  differs from the run. On run 11's tile with the gates' rows taken out of the
  clock pin table it stopped with ``FAIL clock split: clockgate$_1: no clock
  pin power for the gate; run the timer with CLOCK_GATES=1``, and with the
  activity cut at 3,000,000 bytes with ``FAIL clock split:
  .../activity/activity.tcl:54016: unparsed activity line``. Its tests
  (``scripts/test_clock_split.py``) use the power record's small top.
