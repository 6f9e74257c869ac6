Setup margin in the repairs before detailed routing
===================================================

The first run of three lanes repaired setup after the tree and on the global
routes to 0 ps, and the extracted final layouts missed:

.. code-block:: text

   east_best[161] (output)               352.03  353.47   -1.45 (VIOLATED)
   u_stream_out.count[4]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1080.69 1092.68  -11.99 (VIOLATED)

The top's path runs from ``m_axis_tready`` (370 ps outside) through the
output counter's adder. About 45 ps of it go to the 5% derates of the clock
paths to the input's reference register (late) and to the counter (early),
which no repair can win back. The repair on the extracted wires
(``repair_routed_timing``) gained nothing more.

Both repairs before detailed routing now keep 15 ps in hand
(``SETUP_MARGIN``), which detailed routing and extraction take back:

.. list-table::
   :header-rows: 1

   * - SS, extracted
     - margin 0
     - margin 15 ps
   * - tile, worst / total setup slack
     - -1.4 / -3.7 ps
     - met
   * - top, worst / total setup slack
     - -12.0 / -16.3 ps
     - met
