Mutants at the top
==================

Sign-off draws 30 mutants over all modules of ``dpd_top`` (26 must be
caught) and 20 in control logic (14 must be caught). The first run, on the
first testbench, caught 22 of the 30 and showed three gaps, each of which got
a test: a reset in the middle of a grid packet (``reset`` segment 3), a frame
against its own negative for the low score clamp and a low-contrast frame for
variances below 2^8 (both in ``shifts``).

The present figures come from the mutants step of sign-off 1.6d on the RTL
and bench of commit 356e338 (run ``top_p20``, ``--only mutants -j 4``):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1099 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

The control draw caught all 20 (2 more were proved equivalent). A second step
on the same inputs (run ``top_p100``) gave the same verdict for every mutant.

No port sequence shows any of the seven survivors, so no test was added.
Sign-off settles such a mutant in one of two ways. A proof may show that no
output changes. Otherwise it may be set aside when all it changes is a
memory's pins while idle, reads that no output uses, or one address bit at
every access. Sign-off runs a proof step and a spread step on each survivor,
and neither finished within its CPU limit. The proof step has 20 s and left
all seven of its logs empty. The spread step has 50 s and was cut in these
frames of its search in ``top_p20``:

.. list-table::
   :header-rows: 1
   :widths: 4 22 16 12 46

   * - no.
     - change
     - rule that would settle it
     - spread step
     - why no port shows it
   * - 7
     - ``dpd_grid.sv``: bit 10 of the clear address inverted
     - proof only, since no set-aside case fits (the addresses of the
       clear's writes change)
     - frame 24, 29.5 s
     - The clear still writes 0 to each of the 2,048 addresses once, upper
       half first. ``s_axis_tready`` is low for the whole clear and every
       unit is reset with it, so nothing else uses the memories. A reset
       during the clear starts it again from address 0.
   * - 9
     - ``dpd_solver.sv``: bit 2 of the write data set in a down-neighbour
       fetch
     - set aside, pins while idle (write data with write enable 0, while
       the memory reads)
     - frame 24, 29.9 s
     - The memory takes write data only with write enable high, and the bit
       is 0 again in the next cycle.
   * - 11
     - ``dpd_tile_normalize.sv``: bit 1 of the scale for the lowest bit
       pair (tile 5)
     - proof
     - frame 20, 29.9 s
     - It changes the right scale only for a variance below 16 (0 to 2, or 1
       to 3). The variance 25 Sum(x^2) - (Sum x)^2 equals the sum of
       (xi - xj)^2 over all pixel pairs, so a non-zero one is at least 24,
       with one pixel a step off the other 24. A variance of 0 makes the
       window flat, with score 0 and covariance 0. An invalid window scores
       MIN.
   * - 12
     - ``dpd_sram_2048x39.sv``: sum bank 2's read register also loads after a
       write
     - proof, since no memory pin changes (the extra loads are reads that
       no output uses)
     - frame 11, 37.1 s
     - The splat's old-sum capture and the solver's weight capture both
       sample the register in the cycle after their own read loaded it. A
       memory makes one access a cycle, so a load after a write never falls
       in such a cycle. The solver's last pass writes 0 right after reading
       the same address, and that write returns the word just read.
   * - 14
     - ``dpd_tile_best.sv``: bit 11 of p1 stuck at 1 in tile 0's incoming
       record
     - proof
     - frame 13, 37.6 s
     - Tile 0 starts from the empty record, and p1 is replaced as soon as a
       score beats the best. The bit therefore survives only when all eight
       scores of a column are MIN. Then c0 is MIN, and the fit gives
       disparity 0 and confidence 0 whatever p1 holds.
   * - 22
     - ``dpd_grid_out.sv``: iterate reads on all three banks
     - set aside, reads that no output uses
     - frame 32, 30.5 s
     - The two other banks read address 0. The grid reader only uses the word
       of its own read. The next solver's first pass cancels held iterates
       (lambda 0, neighbour sum 0), and later passes fetch every iterate
       they use.
   * - 27
     - ``dpd_tile_variance.sv``: bit 30 of the partial covariance
       difference stuck at 0 (tile 5)
     - proof
     - frame 24, 34.4 s
     - It can only flip covariance bit 30. The largest variance is
       12 x 13 x 1023^2 = 163,258,524, below 2^28, so each scale is at most
       13 and the shift at most 26. The 18 bits kept then reach covariance
       bit 28 at most.

We also went through a reset during the clear, a frame offered during the
clear or the solver passes (``s_axis_tready`` stays low in both), a read
right after a write to the same address (survivor 12), constant and
one-pixel-off windows (survivor 11), windows of full contrast (survivor 27)
and tile 0's record (survivor 14). None of them shows a survivor.

The ``top_p100`` step was started with a larger patience setting. Its proof
and spread steps had the same CPU limits, 20 s and 50 s, and the spread
steps stopped at the same frames (26.9 to 39.8 s). The sign-off run of the
release build (run 9, at the configuration's patience of 3) drew the same 30,
caught the same 23 and gave its proof and spread steps the same 20 s and 50 s,
so the patience setting does not reach those limits. The 'all' draw therefore
stays at 23 of 30 and stands in ``signoff/pending``. Survivor 7 fits none
of the set-aside cases, and a proof of it would have to show that the order
of the clear's writes never reaches a port. Survivor 9 fits only if a cycle
in which the memory reads counts as idle for its write-data pins. The design
was not changed for any mutant.

At the tile level the same RTL passes both draws. A mutant of the tile sits in
all eight copies at the top, so an inverted pass-through valid cancels out
there. The tile's own bench (``tb/dpd_tile_tb.sv``) is therefore the design
bench of the tile's sign-off.
