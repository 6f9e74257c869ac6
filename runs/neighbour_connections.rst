Neighbour connections and the CI gates
======================================

The exit criterion holds every connection from an east output of tile k to
the west input of tile k + 1 to 15 um of wire outside the tiles, whatever
cells of the top it passes. The neighbour check used to judge only two-pin
nets between neighbouring tiles. A connection that passed a buffer of the top
became two nets with one tile pin each, which were listed as "top to tile"
and never judged. The detour of the project's failing case, split by a hold
buffer at its top, shows it: the old check passed its two halves (14.79 and
14.74 um) and the 29.54 um connection with them
(``tests/cases/gates/neighbour_buffered.def``).

The check now starts at each of the tile's 799 east outputs (from the tile's
LEF) in each of the seven gaps, follows the net through the top's buffers,
inverters and hold buffers to the west input of the same name on the next
tile, and sums the wire outside the tiles over all nets of the connection. A
connection that is missing or reaches another pin fails, as does one over
the limit.

Release 1.2
-----------

Release 1.2's layouts were rebuilt with ``GRADE=1350`` from commit 1e315ca, and
the new check ran on the ECO's final DEF. It finds all 5,593 connections, and
two of them pass two cells of the top:

.. list-table::
   :header-rows: 1

   * - connection
     - cells of the top
     - wire outside the tiles
   * - ``u_tile_6/scan_out[4]`` to ``u_tile_7/scan_in[4]``
     - ``hold18538`` (HB3xp67) and ``hold18539`` (BUFx2), east of tile 7
       at (466.884, 92.070)
     - 397.40 um
   * - ``u_tile_3/scan_out[4]`` to ``u_tile_4/scan_in[4]``
     - ``hold8999`` (HB3xp67) and ``hold9000`` (BUFx2), above tile 4's
       west edge at (241.542, 163.080)
     - 145.34 um

The other 5,591 are direct two-pin nets of 2.16 um, which is the count that
release 1.2 recorded. Both buffer pairs come from the hold repair on the
global routes in the top's routing stage (the stage's log names
``hold18538/A`` with a 181.5 um edge). The top has no rows in the 2.16 um
gaps or in the halos around the tiles, so the buffers went to the nearest
free rows, above the tile row or beyond its east end. Release 1.2 therefore
misses the criterion on these two scan hops.

Release 1.3
-----------

The default build at 714 ps (runs 18 and 20) has all 5,593 connections direct, each
2.16 um outside the tiles, on the base top and on the ECO's top. Its top's
hold repair put no cell on a connection between tiles. Nothing in the flow
keeps that repair off these nets, so the check, which runs in ``make signoff``
and in CI, is what would stop a layout that does.

CI gates
--------

CI read only the setup line of the flow's final reports. It now reads the
hold line too, and fails on negative hold unless ``signoff/pending`` lists
``KEY_hold``. It also counts the violations in the final router DRC report
and the nets in the final antenna report of the tile, the base top and the
ECO's top (``make check-router-drc``), and fails on any that pending doesn't
list or on a line it can't read. The cases in ``tests/cases/gates`` give each
gate one miss, and ``scripts/test_gate_checks.py`` sees each fail.

.. list-table::
   :header-rows: 1

   * - build
     - level
     - final setup / hold (flow, ps)
     - router DRC
     - antenna nets
   * - release 1.2 (``GRADE=1350``)
     - tile, base top, ECO's top
     - 0.0 / 0.0 at each
     - 0, 0, 0
     - 0, 0, 0
   * - runs 18 and 20 (714 ps)
     - tile, base top, ECO's top
     - 0.0 / 0.0, -5.2 / 0.0, 0.0 / 0.0
     - 0, 0, 0
     - 0, 0, 0

The flow's reports print 0.0 for a met slack. The base top's -5.2 ps is
against the 41 ps margin that its flow mode holds on the configuration
registers for the ECO's patch, on ``u_stream_in.cfg_width[7]``, so it stands
in pending as ``flow_slack_dpd_top``. Sign-off, which has no such margin,
judges the same layout.

ASAP7's technology and cell LEFs carry no antenna rules and no gate areas, so
the antenna check finds nothing on this kit by construction, and its report
is empty at every level. The gate was run once on a report of 36,015
violating nets, written by the antenna check of the router on the tile's
final DEF with run-time copies of the LEFs that were given rules and gate
areas (not kept), and on a router DRC report of 40 violations from the
tile's final layout with three cells moved by two sites. It read both in
full and failed on both.
