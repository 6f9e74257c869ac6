Global routing of the top
=========================

Run 7 entered detailed routing with overflowing gcell edges, all of them
within the free tracks, which detailed routing then used. The rebuild of its
flow here (run 8) read 10 tracks over the adjusted capacity after the first
global route and 39 after the repair's incremental update.

Where and why
-------------

The congestion report put every edge in the 20 um strip between the tile row
and the line memories, at x = 62.7, 106.0 um and so on: each lies on an M5
strap pair of the top's grid. The strap reaches the rails of every row
through a stack of vias, whose M4 pads take about a third of M4 there, and the
strip is the only way west for the feeder's 330 column bits into the first
tile's west pins (the tiles block M2 to M6, the memories M1 to M4). The long
nets there run from the feeder's column registers along the strip's lowest
rows, then down the west strip to the pins:

.. code-block:: text

   net1618: rebuffer1618/Y @ (133.3, 163.1) -> rebuffer1619/A @ (23.8, 163.1)
   _004727_: u_line_feeder.left_col[7] @ (62.5, 163.4) -> rebuffer3645/A @ (13.6, 102.9)

Once the strip was wider, the overflow moved to the corners of the tile row,
where those wires turn: above the first tile's north-west corner, and beside
the last tile's north-east corner, where its east pins turn towards the
subpixel logic. Both corners held dense logic (the feeder's column muxes, the
subpixel adders) whose pins took the M2 the turning wires need.

Attempts
--------

Each row below is one layout from the same synthesized netlist, with setup
repair at placement (runs/placed_timing.rst) but for the first, judged by the
overflow after the first global route.

.. list-table::
   :header-rows: 1

   * - change
     - overflow (tracks on edges)
     - where
   * - strip 20 um, as run 7 (run 8)
     - 10 on 10
     - strap columns of the strip
   * - feeder column registers fenced beside the first tile's west pins
     - 1,925 on 1,160
     - the first tile's north-west corner, where every wire now turned
   * - strip 24 um
     - 2 on 2
     - strap columns
   * - strip 26 um
     - 4 on 4
     - north-west corner
   * - strip 20 um, routability-driven placement
     - 4 on 4
     - strap columns
   * - strip 24 um, west strip 20 um
     - 18 on 18
     - corners and strap columns
   * - strip 26 um, line memories 10 um east (kept)
     - 10 on 9 in the full flow, 24 on 22 after the repair
     - both corners
   * - the same with soft blockages of 8 um at both corners
     - 0; 5 on 5 after the repair
     - north-west corner and next to the blockage
   * - the same with 16 um blockages (kept)
     - 0; 2 on 2 after the repair
     - north-west corner, and one edge at x = 46.2 um in the strip
   * - 16 um blockages and a full global route after the repair
     - 0; 0 after the repair
     -
   * - the same, with the tile routed the same way
     - 1 on 1; 94 on 94 after the repair, 58 of them short of tracks
     - between tiles 3 and 4 below the strip, and the corners

Routability-driven placement and a wider west strip made it worse, and the
fence moved every turn into one corner. A full global route after the repair
cleared the last edges on one layout, but once the tile was routed the same
way, the top's next layout read -84.7 ps at global route (against -28.0 ps)
and the full route after its repair ended far worse, so it was not kept.

The kept layout has a strip of 26 um with the line memories 10 um east of the
first tile, and soft placement blockages of 16 um at the tile row's two upper
corners (``flow/place.tcl``), which keep logic out and let buffers in. Its
first global route ends with no overflow. The repair's incremental update then
leaves 2 tracks over the adjusted capacity on 2 edges, both with free tracks,
which detailed routing takes without a violation (runs/README.rst, run 9). The
die grows from 636.3 x 267.8 um to 636.3 x 274.3 um (174,560 um2, within the
175,000 um2 goal).

Not tried: a wider M5 strap pitch in the strip, which would cost the top's IR
margin, and gcells aligned to the tile row's top edge, which the router's
commands do not offer.
