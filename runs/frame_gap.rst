Frame gap
=========

After a frame's last pixel beat the top keeps ``s_axis_tready`` low until the
frame's grid packet has gone. The specification gave this gap as about
45 + 8 + 30 + 12,316 (N + 1) + 6,144 cycles, which is 43,175 on the workload
frame. The tile's workload run was built on that figure, so the tile's power
counted 43,130 idle cycles after its bubble steps. The formula left out the
two rows (y = H and H + 1) that the line feeder sends from its memories after
the last input row, which is 2B cycles and 512 on the workload frame.

We now measure the gap in the top testbench. For every frame it counts the
cycles with ``s_axis_tready`` low after the cycle that accepted the frame's
last pixel beat, prints them on a ``FRAME_GAP`` line and asserts them against
the corrected formula. With the sink always ready the figure must match
exactly, after an early ``tlast`` the made-up beats are added, and a frame in
which the sink stalled is held to it as a lower bound.

.. list-table::
   :header-rows: 1

   * - specification
     - frame gap
     - workload frame
   * - before
     - about 45 + 8 + 30 + 12,316 (N + 1) + 6,144 cycles
     - 43,175
   * - after
     - G = 2B + D + 12,316 (N + 1) + 6,213 cycles, D = ceil(-b / P) for a
       base b < 0, else 0
     - 43,675

Measured gaps
-------------

Commit 54c51d4, Verilator 5.046, with the memory models of ``models/`` and
the files of the top's design description:

.. code-block:: text

   verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
     --x-assign unique --top-module dpd_tb models/*.v RTL... tb/dpd_tb_passthrough.sv tb/dpd_tb.sv
   Vdpd_tb +verilator+rand+reset+2 +test=RUN

Every run passed, and every frame that completed is listed (P = 3, so
B = ceil(W / 3)). Frames cut by a reset in the ``reset`` run give no gap.

.. list-table::
   :header-rows: 1

   * - run, frame
     - W x H
     - N
     - base
     - measured
     - G
     - old formula
   * - ``workload``
     - 768 x 48
     - 2
     - -4
     - 43,675
     - 43,675
     - 43,175
   * - ``widths`` 0
     - 1,000 x 24
     - 1
     - -2
     - 31,514
     - 31,514
     - 30,859
   * - ``widths`` 1
     - 1,921 x 24
     - 0
     - 0
     - 19,811
     - 19,811
     - 18,543
   * - ``widths`` 2
     - 2,048 x 24
     - 1
     - -4
     - 32,213
     - 32,213
     - 30,859
   * - ``backpressure`` (sink stalls)
     - 768 x 24
     - 1
     - -4
     - 32,811
     - at least 31,359
     - 30,859
   * - ``reset`` segments 0, 2, 4
     - 768 x 24, 32, 24
     - 1, 2, 0
     - -3, -4, -2
     - 31,358, 43,675, 19,042
     - the same
     - 30,859, 43,175, 18,543
   * - ``malformed`` 0 (early ``tlast``)
     - 768 x 24
     - 1
     - -4
     - 33,407
     - 31,359 + 2,048 made up
     - 30,859
   * - ``malformed`` 1, 2
     - 768 x 24
     - 1, 3
     - -4, -8
     - 31,359, 55,992
     - the same
     - 30,859, 55,491
   * - ``shifts`` 0 to 2
     - 768 x 24
     - 2
     - -4
     - 43,675 each
     - the same
     - 43,175
   * - ``bases`` 0 to 2
     - 768 x 24
     - 2
     - -8, +8, 0
     - 43,676, 43,673, 43,673
     - the same
     - 43,175
   * - ``grid`` 0 to 3
     - 768 x 24
     - 2, 3, 2, 0
     - -4
     - 43,675, 55,991, 43,675, 19,043
     - the same
     - 43,175, 55,491, 43,175, 18,543

The workload run's line:

.. code-block:: text

   FRAME_GAP segment 0 frame 0: 768 x 48, N 2, base -4, last pixel beat at cycle 14361,
     last grid beat 43674 cycles later, s_axis_tready low for 43675 cycles, expected 43675

The eight runs passed again on commit 1ab7e16, whose RTL carries the new range
assertions, with the same gaps, and sign-off's design and bench checks of the
top passed on that commit (``--only design,bench``, 11 of 11 bench items).

Where the cycles go
-------------------

We split the workload frame's gap by watching internal signals in a scratch
copy of the testbench, which is not committed. Counting from the cycle that
accepted the last pixel beat:

.. list-table::
   :header-rows: 1

   * - event
     - cycle
     - step
   * - the feeder takes the last beat from the skid buffer
     - 2
     - 2
   * - the chain advances on the frame's last column
     - 518
     - 2B + 4
   * - the last result enters the splat's queue
     - 561
     - 41 + D
   * - the splat is done
     - 575
     - 14
   * - the solver is done
     - 37,524
     - 12,316 x 3 + 1
   * - the last grid beat reaches the output stage
     - 43,673
     - 6,149
   * - the last grid beat is accepted on ``m_axis``
     - 43,674
     - 1
   * - ``s_axis_tready`` is high again
     - 43,676
     - 2

The 41 cycles from the last column to the splat match the enable tree (3),
the feeder's two stages, two steps in each of the eight tiles, ``BEST_LAG``
(12) and the fit (8). The chain's bubble steps run alongside the splat's last
flushes and add nothing. In the ``widths`` and ``bases`` runs the last
result's cycle moved with the base alone, by the beats of the left stream's
delay, and the height never entered (24, 32 and 48 rows).

Tile workload
-------------

The tile's workload run now spans one frame period of the top,
H B + G = 12,288 + 43,675 = 55,963 cycles from its first step. Its 12,335
steps are unchanged, and the idle cycles after them go from 43,130 to 43,628
(commit 22ee05b, cases regenerated with ``tests/gen_tile_cases.py``). The
tile bench passed with Verilator, and sign-off's function checks passed on the
same commit:

.. code-block:: text

   signoff run signoff/dpd_tile.toml --only lock,design,bench,coverage -j 4
   PASS  bench        6 of 6 items passed, 24 s
   PASS  coverage     3 of 3 items passed, 25 s
   figures: bench_cycles=55983

Coverage stayed at 240 of 240 lines and 87 of 87 branches.

The release layout (run 9) was no longer in the build folder, so its power
with the corrected gap is still to be measured. A newer tile layout stood
there, complete to GDS, from a flow run with spare cells whose spare-cell
script was a draft of the one in commit 0102bb7 (it matches no commit). We ran
sign-off's power check on a copy of that layout with the new cases and, for
comparison, with the cases of commit 9795b71:

.. list-table::
   :header-rows: 1

   * - tile workload, TT, same layout
     - old gap (9795b71)
     - corrected gap (22ee05b)
   * - run length
     - 41,114 ns (55,485 cycles)
     - 41,483 ns (55,983 cycles)
   * - power
     - 14.39 mW
     - 14.31 mW
   * - energy
     - 591.6 nJ
     - 593.6 nJ
   * - clock power
     - 4.35 mW
     - 4.34 mW

The 498 added idle cycles take 2.0 nJ, about 5.4 mW while they last, as the
earlier estimate of the idle power had it. The signed-off 14.22 mW of release
1.0 stays the figure of the old gap on the release layout.

Failing check
-------------

A scratch copy of the testbench of commit 54c51d4 with the old formula in
place of G (no 2B and D terms, 45 + 8 + 30 for the latencies) failed the
workload run with exit status 1:

.. code-block:: text

   [cycle 58037] ERROR segment 0: frame 0 kept s_axis_tready low for 43675 cycles after its
     last pixel beat, expected 43175
   BENCH FAIL at cycle 58037: segment 0: frame 0 kept s_axis_tready low for 43675 cycles
     after its last pixel beat, expected 43175 (1 errors in all)

Bubble steps
------------

The specification (Advance enable) had the pipe control send 45 bubble steps
after a frame's last column. The RTL sends 46: the feeder's two stages, 16
tile steps, ``BEST_LAG`` (12) and a margin of 16. No port shows the advance
enable, and sign-off's bench may not reach inside the design, so we count the
steps in ``tb/dpd_bubble_check.sv``, which is bound into the top and built
with the top's bench in a folder of its own (``make bubble-steps``). For every
frame it counts the advances that take a column, then the advances without
one up to the last beat of the frame's grid packet, a reset or the next
frame's first column. The solver starts only after the frame's last result,
so the bubble steps are over by the grid packet. The check prints both
counts on a ``BUBBLE_STEPS`` line and asserts the bubble count against the
specification's figure, which ``+bubble_steps=N`` can replace.

On commit 4bd58ad all eight runs passed with 46 bubble steps on each of
their 22 frames (random start values, seed 1). Each frame's count closed at
the end of its grid packet, except the third of the ``reset`` run, which a
reset cut in mid-packet:

.. list-table::
   :header-rows: 1

   * - run
     - frames
     - column steps
     - bubble steps
   * - ``workload``
     - 1
     - 12,288
     - 46
   * - ``widths``
     - 3
     - 8,016, 15,384, 16,392
     - 46 each
   * - ``reset``
     - 4 (segment 1 is cut before its last column)
     - 6,144, 8,192, 6,144, 6,144
     - 46 each
   * - ``backpressure``, ``bases``, ``grid``, ``malformed``, ``shifts``
     - 1, 3, 4, 3, 3
     - 6,144 each
     - 46 each

To settle which figure is right we ran scratch copies of the pipe control
with a smaller margin, built the same way with the check of commit b758352,
which was bound into the pipe control and closed a count at the next frame
or at the end of the run. The runs with 32 and 33 steps gave the check the
copy's count with ``+bubble_steps``. The verdicts below are the testbench's
own:

.. list-table::
   :header-rows: 1

   * - bubble steps
     - runs
     - result
   * - 30
     - ``workload``, ``widths``
     - both stop on the watchdog with result beats missing (``workload``:
       12,286 of 13,824 output beats)
   * - 31
     - ``workload``
     - stops on the watchdog, 12,287 of 13,824 output beats
   * - 32
     - all eight
     - six pass. ``bases`` and ``malformed`` lose the last results of their
       frame at base -8 and stop on the watchdog.
   * - 33
     - all eight
     - pass
   * - 46 (the RTL)
     - all eight
     - pass

The counts fit 30 + D bubble steps for the frame's last result, where D is
the left stream's delay (2 at base -4, 3 at base -8): the left columns of
the frame's last D beats enter the chain only during the bubble steps. Both 45
and 46 are enough, so we kept the RTL, whose netlists stay as they are, and
corrected the specification: it now gives 46 with its margin and the 30 + D
that a frame needs. The tile's workload run was not changed (see "Open").

With ``+bubble_steps=45`` the workload run stops at the end of the grid
packet with exit status 1 and without ``BENCH PASS`` (``make
bubble-steps-fails``, which requires this message):

.. code-block:: text

   BUBBLE_STEPS frame 0: 12288 column steps, then 46 bubble steps up to the grid packet's end, expected 45
   [43004000] %Error: dpd_bubble_check.sv:36: Assertion failed in dpd_tb.dut.bubble_check.close_frame:
     bubble steps: frame 0 took 46 after its last column, expected 45

The copy with a margin of 15, which sends 45, stopped the same way against
the check as committed (``took 45 after its last column, expected 46``).

Open
----

* The tile's workload run (``tests/gen_tile_cases.py``) still plays 45 bubble
  steps after the frame's 12,288 column steps and two steps of the left
  stream's delay, 12,335 steps in all, while the top's chain takes the
  12,288 column steps and 46 bubble steps, 12,334 in all. The run spans the
  frame period either way, so the extra step takes the place of one idle
  cycle. It was left as it is, since the tile's cases and power figures come
  from this run.
* Only P = 3 was run, with heights of 24, 32 and 48 rows and N from 0 to 3.
* The lower bound under sink stalls was seen on one frame only.
* The tile's mutants were not drawn again on the new cases.
