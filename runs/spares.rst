Spare cells: the base of release 1.1
====================================

This record is run 10's, where the spares were placed before the
timing-driven placement. From run 11 they are placed after it, in free sites
beside their points, and the groups, shares and chain lengths below changed
with that (runs/spares_cost.rst).

Release 1.1's base is release 1.0's design with spare cells in both levels
and the RTL assertions on the nine reads that can pass an array's end (which
synthesis ignores, so the netlists are those of 1.0). It was built in run 10:
``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 1800d68 on
an empty ``build/``. The flow notes give the plan (cells, counts, placement,
ties and chains). The spare stage reported:

.. code-block:: text

   dpd_tile  spares: 49 groups, 27 on a grid of 16.8 um and 22 beside 855 focus registers
             spares: 84.3 um2 of spares against 5048.8 um2 of function cells (1.67%), 1.02% of the rows
   dpd_top   spares: 50 groups, 46 on a grid of 39.7 um and 4 beside 173 focus registers
             spares: 86.0 um2 of spares against 7032.5 um2 of function cells (1.22%), 0.13% of the rows

A first try put one group in each grid cell that held at least 24 focus
registers. That gave the top only 3 groups beside its stream-input and pipe
registers, so the rule became one group for every 40 focus registers, along a
snake over 8 um columns, which follows where those registers crowd.

Against release 1.0
-------------------

Both outlines are those of 1.0, and the floorplan check now fails on any other
outline (it fails on an outline one site wider, ``make
check-floorplan-fails``). Figures of 1.0 are run 9's.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - tile 1.0
     - tile 1.1
     - top 1.0
     - top 1.1
   * - die (um)
     - 54.432 x 159.840
     - 54.432 x 159.840
     - 636.336 x 274.320
     - 636.336 x 274.320
   * - placed utilization, of it spares
     - not recorded
     - 67.2%, 1.02%
     - not recorded
     - 12.3% of the rows, 0.13%
   * - final utilization (sign-off)
     - 69.0%
     - 70.0%
     - 63.5%
     - 63.6%
   * - scan chains (flops each, port to port)
     - 644 to 645
     - 650 to 651
     - 6,652 to 6,661
     - 6,707 to 6,715
   * - placed setup slack, ideal clocks
     - +21.1 ps
     - 0.0 ps
     - -18.6 ps
     - -39.5 ps
   * - global routing overflow after the repair
     - none
     - none
     - 2 tracks on 2 edges
     - 2 tracks on 2 edges
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - sign-off setup / hold slack
     - +3.9 / +3.9 ps
     - +1.3 / +6.9 ps
     - +26.1 / +4.4 ps
     - see runs/release11.rst
   * - workload power at TT
     - 14.22 mW
     - 14.24 mW
     - 240.3 mW
     - see runs/release11.rst

The tile's power now counts the corrected frame gap (43,628 idle cycles after
the frame, against 43,130 in 1.0; runs/frame_gap.rst). The tile's setup margin
at sign-off is thinner than in 1.0, +1.3 ps. The top's placed slack is worse
than in 1.0 (-39.5 against -18.6 ps with ideal clocks); the tree and routing
repairs close it as before.

Every spare flop is on a chain, so the floorplan check (every scan flop on a
chain, its enable from ``scan_en``) and the scan shift simulation pass without
an exception:

.. code-block:: text

   PASS scan shift: dpd_tile, 8 chains of 650 to 651 flops shift exactly
   PASS scan shift: dpd_top, 8 chains of 6707 to 6715 flops shift exactly

The top's chains run through the ECO's layout, whose patch uses no spare flop.
Each chain grew by six or seven spare flops in each level: 49 in the tile and
50 in the top, spread over eight chains.
