Timing of scan_en
=================

In the flow's own mode ``scan_en`` is free, so that shift paths get hold
repair, and its setup has two cycles: one for the top's tree across the die
and one for each tile's tree. That multicycle had neither proof nor
testbench assertion.

We first timed it in one cycle, with 300 ps outside the top like ``scan_in``
and the tile's pass-through budget (416 ps outside) at the tile. The top's
tree step then missed by far:

.. code-block:: text

   u_tile_0/scan_en (dpd_tile)           906.91 1153.64 -246.73 (VIOLATED)
   pt_west_data[16]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 1117.19 1340.93 -223.74 (VIOLATED)

From the port at 300 ps after the mean clock arrival, seven buffers across the
die take 338 ps to reach ``u_tile_0``, whose view wants ``scan_en`` 65 ps
before its clock pin's edge. One cycle would leave the test controller about
40 ps, which no controller can meet, so the two cycles stay.

The scan shift simulation (``scripts/check_scan_shift.py``) now drives
``scan_en`` as the test program does and asserts the spacing: every change
must come at least 1.482 ns (two cycles at 741 ps) before the next rising
clock edge. It raises ``scan_en``, shifts until the chains are full, lowers
and raises it again with the clock held low, and shifts the rest out. A lead
of one cycle (0.741 ns) fails the check with the assertion's message
(``test_scan_en_one_cycle_ahead_fails``). The bench runs no capture edge, so
the spacing around a capture rests on the test program, as the integration
notes state.

.. list-table::
   :header-rows: 1

   * - level
     - chains, flops each
     - scan_en changes
     - result
   * - tile
     - 8, 644 to 645
     - 4, at least 5 ns before each of 773 edges
     - PASS
   * - top with eight tiles
     - 8, 6,652 to 6,661
     - 4, at least 5 ns before each of 6,789 edges
     - PASS

These runs used the final netlists of run 8. The one-cycle trial is not kept.
