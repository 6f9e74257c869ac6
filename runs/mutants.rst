Mutants at the top
==================

Sign-off draws 30 mutants over all modules of ``dpd_top`` (26 must be
caught) and 20 in control logic (14 must be caught). The first run, on the
RTL of commit 333b77b with the first testbench, caught 22 of the 30:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 628 s
         fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

Three survivors showed real gaps in the tests, and each got a better test:

.. list-table::
   :header-rows: 1

   * - survivor
     - gap
     - new test
   * - ``dpd_grid_out.sv``: reset of ``reserved`` stuck off
     - no run reset the design during a grid packet
     - ``reset`` segment 3, cut after 768 of 1,536 grid beats with the sink
       stalled, and segment 4 after it
   * - ``dpd_tile_score.sv``: bit 12 of the low clamp
     - no window was anti-correlated
     - a frame against its own negative in ``shifts`` (457 wrong beats under
       the mutant, as the model predicted)
   * - ``dpd_tile_normalize.sv``: bit 3 of the shift amount
     - no valid window had a variance below 2^8
     - a low-contrast frame in ``shifts`` (4,376 wrong beats under the mutant)

The ``reset`` run also moved its mid-frame cut from 50% to 90% of the input,
so that sums lie in every grid row when the reset comes. A hand-made mutant
that clears only the lower half of the sum memories passes the old cut and
fails the new one.

After the tile's products were split across stages (commit cb95131) the draw
changed. The run on commit bff558e caught 24 of 30 in the 'all' draw and 18 of
20 in control logic (2 proved equivalent). The six survivors change nothing
that a port can show, and the proof step did not settle them within its time:

.. list-table::
   :header-rows: 1

   * - survivor
     - why no port shows it
   * - ``dpd_grid.sv``: bit 10 of the clear address inverted
     - the clear still writes all 2,048 addresses, upper half first, and
       nothing reads the memories during the clear
   * - ``dpd_solver.sv``: a write-data bit during a down-neighbour fetch
     - write enable is 0 in that cycle
   * - ``dpd_sram_2048x39.sv``: sum bank 2's read register also loads after
       writes
     - the splat uses read data in the first cycle it is valid, and the
       solver's only access in between is its own write to the same address,
       which returns the same word
   * - ``dpd_tile_best.sv``: bit 11 of p1 in tile 0's incoming record
     - it survives only while every score is MIN, and then the fit gives
       disparity 0 and confidence 0 whatever p1 holds
   * - ``dpd_grid_out.sv``: iterate reads enabled on all three banks
     - the extra reads only change held read data that is read again before
       use
   * - ``dpd_tile_variance.sv``: bit 30 of a partial covariance difference
     - variances stay below 2^28, so the normalization shift is at most 26
       and bit 30 never reaches the 18-bit scaled covariance

At three lanes (commit bb6e33c, in a run of CI's steps on a clean clone) the
draw caught 23 of 30. The seventh survivor is in the tile's normalization:
bit 1 of the scale constant for the lowest bit pair, which only a right-window
variance below 16 would select. Every non-zero variance is at least 24 (it is
the sum of (xi - xj)^2 over all pixel pairs, and a(25 - a) >= 24 for the count
a of the most common value), and a variance of 0 forces the score to 0
whatever the scale. A patched copy of the model showed no change over 40
sparse low-contrast frames.

The 'all' draw therefore stays at 23 of 30 and stands in ``signoff/pending``.
The design was not changed for any mutant.

At the tile level the same RTL passes both draws. A mutant of the tile sits in
all eight copies at the top, so an inverted pass-through valid cancels out
there. The tile's own bench (``tb/dpd_tile_tb.sv``) therefore runs as an extra
bench of the tile's sign-off.
