Release 1.1 (run 11)
====================

Run 11 built release 1.1 from a clean clone of commit 5e85b63 on an empty
``build/`` with ``make signoff SIGNOFF_ARGS=--record TOP_SIGNOFF_THREADS=7``:
both levels, the ECO, the sign-off runs of the tile, the base top and the
ECO's top, and the project's own checks beside them. It took 95 minutes: the
flow and the ECO 6 minutes, the project's checks before the tile's sign-off
17, the tile's sign-off 9 and the two tops' side by side 62. Later
commits change records, the pending list and the power breakdown, none of the
flow's inputs. The final DEFs of both levels and of the ECO are byte for byte
those of the development build of the same inputs.

Against run 10 (commit 1800d68), the spare cells are placed after the
timing-driven placement (runs/spares_cost.rst), the ECO stage judges every
trial on setup, hold, slew and load and can take a leaf from a nearby copy of
its signal or buffer a long new wire (runs/eco.rst), the base's must-fail
equivalence ends with a trace, and the range assertions wait for a first
reset.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - run
     - ``dpd_tile``
     - ``dpd_top`` (base)
     - ``dpd_top`` after the ECO
   * - ``make signoff``
     - SIGNOFF PASS, 26 passed
     - SIGNOFF OPEN, 27 passed, open: mutants (pending)
     - SIGNOFF OPEN, 28 passed, open: mutants (pending)
   * - ``--release``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF FAIL, 28 passed, failed: mutants
     - SIGNOFF FAIL, 29 passed, failed: mutants
   * - setup / hold slack
     - +5.1 / +5.9 ps
     - +25.8 / +1.5 ps
     - +25.3 / +1.5 ps
   * - IR drop, workload power at TT
     - 0.33%, 14.58 mW
     - 1.75%, 243.35 mW
     - 1.75%, 243.35 mW

The lock check has nothing to compare in a clone outside the project's
folder; ``signoff lock`` passes in the project. Excerpts are in
``signoff_tile.txt``, ``signoff_top.txt`` and ``signoff_top_eco.txt``,
figures in ``signoff.csv``. Each top's one open item is the mutant score of
its testbench, 23 of 30 against the bar of 26, which stands in
``signoff/pending`` as a tool row (the proof step stops on each survivor at
the same CPU limit whatever the patience; runs/mutants.rst):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2994 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN dpd_top (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  frozen       20 of 20 items passed, 288 s
   SIGNOFF OPEN dpd_top_eco (not signed off): 28 passed; open: mutants; not applicable: lock, antenna, rebuilt, faults, record

The ECO's frozen check found no cell added, removed, resized or moved and 19
nets changed, all on the ECO's list. Its electrical check, which failed one
slew in run 10, passes.

The tops' worst hold path is new: +1.5 ps at FF into the write data of the
grid memory ``u_grid.u_iter_1``, which has only a typical view (run 10:
+4.1 ps). It meets the limit.

Release bars
------------

The release runs followed on the same build in the same clone: the tile's
(``make release-tile``) beside the two tops' ``make signoff`` runs, and the
two tops' side by side afterwards with the commands of ``make release-top``
and ``make release-top-eco`` at 7 threads each (66 minutes). With the release
bars an open item fails, so each top fails on its mutant score and on
nothing else. The ``record`` check, which the release bars add, passes at
every level against the figures that ``--record`` wrote:

.. code-block:: text

   SIGNOFF PASS dpd_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 2924 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL dpd_top (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
   FAIL  mutants      1 of 2 items passed, 3020 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL dpd_top_eco (not signed off): 29 passed; failed: mutants; not applicable: lock, antenna, rebuilt, faults

Memory stayed within reach with two tops at a time: the machine's use peaked
at 43 GB of 47 GB (5 GB still available) while both tops' ``make signoff`` runs, the tile's
release run and the flat timing check ran together.

Project checks
--------------

All of ``signoff-checks`` passed in the same ``make signoff``: floorplan (both
outlines equal to 1.0's, a wider one and a moved pin fail), layout figures,
clock tree, the implementation checks (neighbour nets 2.16 um, SLVT 13.4% and
7.9%, hold buffers 1.41% and 3.32%, utilization 70.3% and 63.6%, scan shift
with chains of 646 to 654 and 6,680 to 6,738 flops, flat timing),
equivalence of both levels and of the ECO with their failing cases, the ECO's
changed registers and their failing case, the moved-cell frozen check, the
ECO's benches and the formal proofs of the top's surviving mutants:

.. code-block:: text

   mutant-proofs: 7 proofs passed, their must-fail cases failed, the premises held on every run of the top's bench and each premise check fired on its bad input
   eco-bench: 9 passed, 0 failed
   eco-bench-base-fails: test=reset_iters fails on the frozen RTL at a grid beat, as it must
   eco-points-fails: a list without u_stream_in.cfg_iters[0] failed, as it must
   equiv-eco-fails: the base's netlist differs from the patched copy at exactly the changed registers
   frozen-fails: the moved cell failed the frozen check, as it must
   PASS flat timing: every group meets setup at SS and hold at SS and FF

Flat timing over the ECO's top and the tiles: setup +15.4 ps at SS, hold
+15.7 and +3.2 ps at SS and FF, over 114,871 endpoints. Clock skew across the
hierarchy is 56.2, 40.6 and 35.4 ps at SS, TT and FF, with 506.5, 372.2 and
299.9 ps of insertion.

The formal proofs ran inside ``make signoff`` for the first time. With two
jobs for the whole make, the hand-off and the tile's sign-off waited behind
them and the other checks, and started 17 minutes after the ECO.
