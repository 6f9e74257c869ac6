Reset value of N in release 1.1
===============================

Release 1.1 resets the Jacobi iteration count N to 3 in place of 2, as an ECO
on the frozen sources. The ECO's bench run ``reset_iters`` sends one textured
768 x 32 frame after reset with no configuration beat, so the frame runs at the
reset value of N. Its case generator checks that the same frame at N = 2 gives
the same result packet and a different grid packet. The run must pass on the
patched copy and fail on the frozen RTL.

Both were run on commit 76a32a1, in a fresh clone with an empty ``build/``,
with ``make eco-source eco-bench`` and then ``make eco-bench-base-fails``.
The model's tests on the patched copy gave ``52 passed``, and every bench run
of the ECO's design file passed:

.. code-block:: text

   PASS test=workload
   PASS test=widths
   PASS test=backpressure,seed=1
   PASS test=reset
   PASS test=malformed
   PASS test=shifts
   PASS test=bases
   PASS test=grid
   PASS test=reset_iters
   eco-bench: 9 passed, 0 failed

The new run on the patched copy (0.7 s of simulation):

.. code-block:: text

   test reset_iters, seed 1, 1 segments, LANES 3
   [cycle 1] segment 0: 8192 input beats, 9728 output beats
   FRAME_GAP segment 0 frame 0: 768 x 32, N 3, base -4, last pixel beat at cycle 10264, last grid beat 55990 cycles later, s_axis_tready low for 55991 cycles, expected 55991
   [cycle 70350] segment 0 done: 0 source gaps, 0 sink stalls, 2050 cycles of a source beat waiting
   BENCH PASS

The same bench and cases on the frozen RTL. All 8,192 result beats match, and
the first mismatch is the first grid beat:

.. code-block:: text

   test reset_iters, seed 1, 1 segments, LANES 3
   [cycle 1] segment 0: 8192 input beats, 9728 output beats
   [cycle 47798] ERROR segment 0: beat 8192 expected user 1 last 0 data ff24ff20ff14ff04, got user 1 last 0 data ff19ff19ff08fefa
   [cycle 47802] ERROR segment 0: beat 8193 expected user 1 last 0 data fee8feedff0bff19, got user 1 last 0 data fee0fef1fefeff16
   ...
   [cycle 47834] further errors are counted only
   FRAME_GAP segment 0 frame 0: 768 x 32, N 3, base -4, last pixel beat at cycle 10264, last grid beat 43674 cycles later, s_axis_tready low for 43675 cycles, expected 55991
   [cycle 58034] segment 0 done: 0 source gaps, 0 sink stalls, 2050 cycles of a source beat waiting
   BENCH FAIL at cycle 47798: segment 0: beat 8192 expected user 1 last 0 data ff24ff20ff14ff04, got user 1 last 0 data ff19ff19ff08fefa (1536 errors in all)
   eco-bench-base-fails: test=reset_iters fails on the frozen RTL at a grid beat, as it must

.. list-table::
   :header-rows: 1

   * - ``reset_iters``
     - frozen RTL (N = 2 at reset)
     - patched copy (N = 3 at reset)
   * - result beats that match
     - 8,192 of 8,192
     - 8,192 of 8,192
   * - grid beats that match
     - 1 of 1,536
     - 1,536 of 1,536
   * - ``s_axis_tready`` low after the last pixel beat
     - 43,675 cycles
     - 55,991 cycles
   * - verdict
     - BENCH FAIL (1,536 errors)
     - BENCH PASS

The gaps differ by 12,316 cycles, exactly one solver pass. The 1,536 errors
are 1,535 grid beats and the frame gap. With the patched cases the existing
``reset`` run also fails on the frozen RTL, in its third segment, which is the
same kind of frame without a configuration beat (``BENCH FAIL at cycle 99071:
segment 2: beat 8192``, 1,536 errors).

Each check of the ECO's make targets was seen to fail once on a bad input, in
the same clone: the frozen RTL's binary replaced by the patched one made
``eco-bench-base-fails`` stop with "test=reset_iters passed on the frozen RTL"
and, one grid beat of the new run's expected output changed, ``eco-bench``
ended with ``FAIL test=reset_iters`` and ``8 passed, 1 failed``. A changed line
next to ``RESET_ITERS`` in the clone's input stream made ``eco-source`` stop at
``Hunk #1 FAILED at 41``, and a bench run added to the base design alone made
the design check stop with "it leaves out the base runs +test=grid +seed=2".

Sign-off's function checks were run on the same commit with a scratch
configuration that includes the top's limits and names the ECO's design
file, with ``--only lock,design,bench``: lock, design (14 items) and bench (12
items, all nine runs, 23 s) passed, SIGNOFF PARTIAL. Coverage, mutants, gate
simulation and the layout side were not run on the ECO's design here.
