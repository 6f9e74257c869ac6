Flat timing of the top with its eight tiles
===========================================

The top's own runs see each tile through its timing view, and the tile's
runs see its ports through budgets. The flat check times both levels as one
design: the top's final netlist with eight copies of the tile's final
netlist, the top's SPEF, and the tile's SPEF read once for each copy under
its instance path. It reads the top's constraints in the functional mode with
propagated clocks, in one session per corner, so that no delay of one corner
leaks into the other: SS for setup and hold, FF for hold. Every group below
must come back with at least one path (the clock port and ``scan_en``, held at
0 by case analysis, are named as such), and every loaded net must carry
parasitics.

Run
---

``make check-flat-timing`` with 4 threads, on the final layouts of both
levels built from the flow inputs of commit 8022587 (no flow input has changed
since), with the check of commit 95270c7. We ran the target's command
directly, so that no stage signature of the flow was touched. Results are in
``build/checks/flat_timing/final/``: a table per corner (``ss.tsv``,
``ff.tsv``), the worst path of each group (``ss.paths``, ``ff.paths``) and the
constraints as read.

The check took 20 minutes and 5.0 GB at most (SS 677 s, FF 524 s). In the SS
session, reading the parasitics took about 70 s, reading the constraints
280 s (the mean clock arrival over every register of the flat design), the
first full timing update 200 s and the groups 170 s.

Figures
-------

Worst slack in ps over the members of each group. No endpoint fails.

.. list-table::
   :header-rows: 1

   * - group
     - endpoints
     - setup SS
     - hold SS
     - hold FF
   * - neighbours, 7 pairs
     - 799 each
     - +409.7
     - +56.0
     - +21.9
   * - top to ``u_tile_0`` west side
     - 595
     - +121.7
     - +74.0
     - +22.3
   * - top to each tile's controls
     - 2 each
     - +410.5
     - +78.5
     - +23.9
   * - ``u_tile_7`` east side to top
     - 430
     - +108.2
     - +50.9
     - +25.5
   * - input ports, 9 buses
     - 527
     - +38.7
     - +18.4
     - +9.0
   * - output ports, 8 buses
     - 333
     - +106.9
     - +92.7
     - +46.3
   * - ending in the top
     - 26,433
     - +24.8
     - +18.4
     - +7.0
   * - ending in each tile
     - 10,978 (``u_tile_0`` 10,774)
     - +14.6
     - +19.8
     - +5.9
   * - whole design
     - 114,386
     - +14.6
     - +18.4
     - +5.9

The worst setup path lies inside every tile copy alike (within 0.01 ps), from
``g_column[0].u_column_sums.sum_left[1]`` to ``u_window.window_sum_left[44]``.
The worst hold path at FF is a scan hop inside the tiles, from
``u_columns.east_right_col[70]`` to the SI pin of
``u_columns.east_right_col[42]``, two registers behind different clock gates.
At SS the worst hold path runs from ``s_axis_tdata[12]`` to
``u_stream_in.stage_data[12]``. ``u_tile_0`` has 204 endpoints fewer than the
other copies because its ``west_best`` inputs carry the constant empty record
(3 lanes of 68 bits).

The worst hold path inside the tiles is the one of the tile's own final
report, at the same +5.9 ps. In the top, the flow's final report has the same
worst paths at +24.4 ps setup and +7.0 ps hold at FF. With each corner in a
session of its own, the 4 to 6 ps of extra hold that a mixed-corner session
reads in a block did not appear.

View against flat
-----------------

``make flat-timing-by-views`` times the same boundary and port groups on the
top alone, with the tiles and memories by their Liberty views, as the top's
own runs do. Results are in ``build/checks/flat_timing/views/``. The
neighbour paths agree within 0.6 ps, and the other paths between the top and
the tiles within 2.5 ps (flat 1.7 to 2.5 ps better at SS hold on the
controls). The one exception is the worst setup path out of ``u_tile_7``
(3.1 ps), which ends at ``scan_out`` and so carries the port offset below.
The tile's view is close enough for the top's runs to stand for these
paths.

Port budgets across the hierarchy
---------------------------------

The port groups differ by a constant for each corner and edge, and the cause
is the register that the port budgets count from. The constraints take it as
the register nearest the mean clock arrival. In the top's own runs the tiles
are macros, so that mean covers the top's registers only. In the flat design
it covers every register, and about three quarters of the endpoints lie
inside the tiles. At SS the register chosen lies in ``u_tile_2``:

.. list-table::
   :header-rows: 1

   * - corner, edge
     - flat reference (arrival)
     - top's own reference (arrival)
     - flat earlier by
   * - SS, early
     - ``u_tile_2/g_score[0].u_normalize.root_right[6]`` (413.5 ps)
     - ``pt_west_data[226]`` (425.1 ps)
     - 11.6 ps
   * - SS, late
     - the same (478.3 ps)
     - the same (484.2 ps)
     - 5.9 ps
   * - FF, early
     - ``u_line_feeder.bottom_d3[0][2][0]`` (255.6 ps)
     - ``u_grid.u_splat.sum_wdata[21]`` (257.9 ps)
     - 2.3 ps

So the flat check reads input hold 11.6 ps worse at SS and 2.3 ps worse at FF
than the top's own runs, input setup 5.9 ps better, and output ports the
other way round. For example, ``s_axis_tdata`` hold at FF is +9.0 ps flat
against +11.3 ps by the views. ``rst_n`` to ``s_axis_tready`` counts from the
same register at both ends and reads +92.7 ps in both.

The port budgets are agreed against the top's own registers. Sign-off times
the top with its macros by their Liberty, one session per corner, as the
views session does, so the flat figures of the port groups are off by the
amounts above, pessimistic for input hold and output setup and optimistic for
the other two.

The 0.9 ps of hold short at FF on an input port path that an earlier trial
showed is not this offset. ``make check-flat-timing-placed`` on the placed
netlists of the same build reads exactly that figure, from ``pt_in_valid``
through its input buffer to ``pt_west_valid``, with ideal clocks, no wires
and no hold buffers, since hold repair runs with the clock tree. On the final
layout the same path has +28.3 ps flat and +30.6 ps by the views. The placed
trial also reads -20.1 ps of hold at FF into the memories' inputs (887
endpoints), for the same reason, so it is a placement-stage figure and no
sign-off check.

To fix it, the flat session should count the port budgets from the top's own
register at each corner. The constraints would take that register from the
environment when a session names one (for example ``PORT_REFERENCE``), and
call ``at_mean_arrival`` otherwise, so the top's own runs and sign-off stay as
they are. The check would then take the register from the views session of
the same corner (``flat-timing-by-views`` writes it in ``ss.sdc`` and
``ff.sdc``) and pass it to the flat session. This needs a change to the
constraints, so it is not done here. Until then, the check prints the
reference register of each session, and a port miss within the offsets above
should be read against the views session first.

Release build
-------------

``make signoff`` of the release build (run 9, commit 219add4) ran the same
check on its final layouts, with 4 threads beside the sign-off runs. It
passed in two sessions of 470 s (SS) and 455 s (FF), 5.0 GB at most:

.. list-table::
   :header-rows: 1

   * - group
     - setup SS
     - hold SS
     - hold FF
   * - neighbours, 7 pairs
     - +415.5
     - +51.7
     - +18.3
   * - top to ``u_tile_0`` west side
     - +149.0
     - +79.2
     - +27.1
   * - ``u_tile_7`` east side to top
     - +125.8
     - +43.5
     - +25.1
   * - input ``s_axis_tdata``
     - +62.9
     - +26.7
     - +10.0
   * - ending in the top
     - +27.9
     - +21.2
     - +5.6
   * - ending in each tile
     - +17.8
     - +21.0
     - +4.4
   * - whole design, 114,386 endpoints
     - +17.8
     - +21.0
     - +4.4

No endpoint fails and no group is missing. The tile's own sign-off read
+3.9 ps of hold at FF inside the tile, and flat timing +4.4 ps.

Not covered
-----------

The check times the functional mode only. Shift paths are timed in it at
741 ps, because the scan flops' Liberty checks SI whatever the enable, but the
shift mode's own constraints are not read flat. The typical corner is not
timed flat.
