Placed timing of the top
========================

The flow of run 7, rebuilt at the start of run 8, placed the top with a worst
setup slack of -270.5 ps (TNS -17,595 ps) at SS with ideal clocks, and the
clock tree and routing repairs then closed it. Placement could not judge a
floorplan idea that way.

The tiles' clock insertion was not the cause. Each tile's timing view carries
it as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and the timer
already applies them to the ideal clock at the tile pins. A neighbour path of
the placed top reads:

.. code-block:: text

   -218.68 -218.68   clock network delay (ideal)      (launch, u_tile_2/clk)
   -183.07  557.93   clock network delay (ideal)      (capture, u_tile_3/clk)

A trial with a further -220 ps of latency on the tile pins counted it twice:
the path into ``u_tile_0/west_left_col[29]`` went from -58.6 to -278.6 ps.

The worst paths lay in the top's own logic, which placement had only repaired
for slew and load. The first one, ``u_grid.u_splat.row_start`` to
``last_row``, spent 139 ps in an OR5x2 and 125 ps in an INVx1 behind it.
Placement now repairs setup against the ideal clocks after the design repair,
with the same 15 ps in hand as the later repairs (``flow/place.tcl``).

.. list-table::
   :header-rows: 1

   * - setup WNS at SS (ps)
     - placed, ideal clocks
     - after the tree
     - final (flow's report)
   * - tile, run 8 (no repair at placement)
     - -29.0
     - met
     - +0.4
   * - tile, run 9
     - +21.1
     - +1.7
     - +1.9 (sign-off +3.9)
   * - top, run 8 (no repair at placement)
     - -270.5
     - -95.2
     - +24.5
   * - top, run 9
     - -18.6
     - -54.1
     - +18.9 (sign-off +26.1)

The placed slack of the top now lies 37.5 ps (5.1% of the period) below the
flow's final figure and 44.7 ps (6.0%) below sign-off's, against 295 ps (40%)
in run 8. The tree step reads worse than placement, since the built tree's
skew replaces the ideal clock, and its repair and the later ones close the
difference.
