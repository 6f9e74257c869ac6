Release 1.1 (run 10)
====================

Run 10 built release 1.1 from a clean clone of commit 1800d68 on an empty
``build/`` with ``make signoff SIGNOFF_ARGS=--record``: both levels, the ECO,
the sign-off runs of the tile, the base top and the ECO's top, and the
project's own checks beside them. Later commits change records, the pending
list and the formal proofs, none of the flow's inputs. The flow and the ECO
took 10 minutes; the tile's sign-off took 23 minutes and the two tops' ran
side by side for 153 minutes, while the release run of the tile and a CI
run shared the machine. The final DEFs are byte for byte those of the
development build of the same inputs.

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
     - SIGNOFF PASS, 27 passed
     - SIGNOFF OPEN, 28 passed, open: mutants (pending)
     - SIGNOFF FAIL, 27 passed, failed: frozen, electrical; open: mutants
   * - ``--release``
     - SIGNOFF PASS, 28 passed
     - stopped, see below
     - stopped, see below

Excerpts are in ``signoff_tile.txt``, ``signoff_top.txt`` and
``signoff_top_eco.txt``, figures in ``signoff.csv``.

The ECO's top failed two items. Its frozen check kept placement, base
layers, pins, pin order, outline and clock tree (no cell added, removed,
resized or moved; 25 nets changed), but found wires gone on M1 to M6 from six
nets that the ECO had removed with the dead gates and left off its list of
changed nets:

.. code-block:: text

   fail layer/M1: 6 changes: net1329 (VIA12 gone from 177.525 174.843), net1391 (VIA12 gone from 411.345 177.543), ...
   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=25

Its slew check found one pin over the limit, the AOI22 that the ECO put in
place of ``cfg_iters[0]``'s AO22, on the input that comes from
``pending_iters[0]`` 180 um away:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst spare_21_aoi_a/A2 0.3245 ns (at most 0.32)

The ECO stage now lists removed nets too and reports each trial's new slew
misses (runs/eco.rst). Every other check of the ECO's top passed, setup
+17.6 ps and hold +4.1 ps among them.
The release runs of both tops were started beside their ``make signoff``
runs. With four top runs at once the machine had 2 GB of memory left, so the
two release runs were stopped at their routing and DRC steps to keep the main
runs alive. The tops' release bars were therefore not run on this build. The
tile's first release run failed only ``record``, because it started before the
tile's ``--record`` run had written its figures; run again afterwards, it
passed.

Project checks
--------------

All of ``signoff-checks`` passed in the same ``make signoff``: floorplan (both
outlines equal to 1.0's, a wider one fails), layout figures, clock tree, the
implementation checks (neighbour nets 2.16 um, SLVT 13.3% and 11.0%, hold
buffers 1.68% and 4.02%, utilization, scan shift, flat timing), equivalence
of both levels and of the ECO with their failing cases, the ECO's changed
registers, the moved-cell frozen check and the ECO's benches. The formal
proofs of the top's surviving mutants were added to ``make signoff`` after the
run started, so ``make mutant-proofs`` ran on the same clone afterwards
(commit bad5b63) and passed in 11 minutes:

.. code-block:: text

   mutant-proofs: 7 proofs passed, their must-fail cases failed, the premises held on every run of the top's bench and each premise check fired on its bad input

Flat timing over the ECO's top and the tiles: setup +12.9 ps at SS, hold
+11.9 and +4.1 ps at SS and FF, over 114,828 endpoints.

Not run on this build: the tops' release bars (above).
