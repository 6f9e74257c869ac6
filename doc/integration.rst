Integration notes
=================

sardinia-dpd is delivered as one hard macro, ``dpd_top``, which holds eight
copies of the hardened tile ``dpd_tile``. This page gives what the chip's
integration needs beyond the port list of the interface description. The
figures come from the routed layouts of the flow (runs/README.rst) and the
sign-off runs recorded in runs/signoff.csv.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff/LEVEL/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``LEVEL.gds`` (the top's holds the tile's and the memories' layouts)
   * - abstract
     - ``LEVEL.lef``
   * - timing
     - ``LEVEL.ss.lib``, ``LEVEL.ff.lib`` and ``LEVEL.tt.lib``, each written
       in a session with only that corner loaded, from constraints without a
       driving cell on the clock
   * - netlist
     - ``LEVEL.final.v`` (fillers and decaps left out)
   * - parasitics
     - ``LEVEL.final.spef``
   * - constraints
     - ``LEVEL.final.sdc``
   * - placement and routing
     - ``LEVEL.final.def``

The timing views of the top count its own paths only. Paths inside the tiles
are timed in the tile's own sign-off. Flat timing of both levels together is
run by ``make check-flat-timing``.

Clock
-----

``clk`` is the only clock. The top's tree is balanced against the tiles' own
trees, whose insertion delay the tile's timing view gives. On the routed
layouts at SS the insertion delay from the ``clk`` pin to the registers is
483 ps across the hierarchy, with 65 ps of skew (limits 650 ps and 120 ps,
``make check-clock-tree``). A neighbouring block's clock should be balanced to
that insertion delay. Port budgets are counted from the mean clock arrival at
the port registers, which sit within 30 ps of that mean.

Ports
-----

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block at 741 ps
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``
     - 330 ps input delay
   * - ``s_axis_tready``
     - 330 ps output delay
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``,
       ``m_axis_tvalid``
     - 370 ps output delay
   * - ``m_axis_tready``
     - 370 ps input delay
   * - ``pt_in_data``, ``pt_in_valid``
     - 300 ps input delay
   * - ``pt_out_data``, ``pt_out_valid``
     - 300 ps output delay
   * - ``rst_n``
     - 100 ps input delay, because it gates ``s_axis_tready`` within the
       cycle. It must come from a flop of the reset synchronizer close to the
       block's north-west corner.
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - see ``constraints/dpd_top.sdc``

Pins
----

The input stream and ``pt_in`` are on the west edge, the output stream and
``pt_out`` on the east edge. ``clk``, ``rst_n`` and the scan ports are on the
north edge, with ``rst_n`` at its west end. Bit k of ``pt_in_data`` stands
level with bit k of the first tile's west pass-through pins, and bit k of
``pt_out_data`` level with bit k of the last tile's east pins, so the
pass-through pin order is the same at both ends and both follow the tile's.
The LEF and DEF of the top give every pin's place.

Reset
-----

Hold ``rst_n`` low for at least 16 cycles. ``s_axis_tready`` is 0 in every
cycle with ``rst_n`` low. ``m_axis_tvalid`` is 0 from the second such cycle,
so a sink can still take one beat in the first cycle of a reset. After
``rst_n`` rises the block clears its grid memories and raises
``s_axis_tready`` 2,051 cycles later. The pass-through has no reset and
carries data through reset.

Power
-----

On the testbench's workload at the SS corner, sign-off measured 13.2 mW for
one tile (runs/signoff.csv). The top's own run, with the eight tiles counted
at that power, read 232 mW. Static IR drop is shared as 1.0% for the tile
and 2.0% for the top. Both levels' runs passed their share.
