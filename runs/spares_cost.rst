Spare cells: cost in placed slack
=================================

Release 1.1 first placed its spare groups before the timing-driven placement.
A first placement without timing gave the focus registers' centroids, the
groups were fixed there and on the grid, and ``flow/place.tcl`` then placed
the design for timing around them. Against release 1.0 (commit 219add4) the
top's placed slack fell from -18.6 to -39.5 ps on commit 4577c77. We read
the worst paths of both levels in both builds, drew each level's placement
with the spare cells and the worst path marked (the pictures stay in the
build), and moved the spares behind the placement.

Cause
-----

The tile lost nothing. The 0.0 ps recorded for its placed slack in 1.1 is the
report's WNS line, which reads 0.0 whenever no path fails. The worst endpoint
in the same report is an output of the pass-through bus, as in 1.0, and the
worst register-to-register path (``u_window.window_square_left``) has about
the same slack in both builds (+25.9 ps in 1.0, +25.3 ps in 1.1):

.. code-block:: text

   1.0  east_pt_data[117] (output)            150.00  128.86   21.14 (MET)
   1.1  wns max 0.0
        east_pt_data[90] (output)             150.00  128.40   21.60 (MET)

The top did lose. Its worst path in 1.1 runs from ``s_axis_tvalid`` to
``u_stream_in.cfg_base[0]``, a focus register, and the dividers of
``u_subpixel`` follow close behind:

.. code-block:: text

   1.0  u_subpixel.g_lane[2].div_rem[3][3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  692.80  711.36  -18.56 (VIOLATED)
   1.1  u_stream_in.cfg_base[0]$_SDFFE_PP0P_/D (SDFHx3_ASAP7_75t_L)  678.11  717.64  -39.53 (VIOLATED)
        u_subpixel.g_lane[1].div_rem[2][1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  687.38  721.59  -34.21 (VIOLATED)

The stream input sits in the narrow strip between the memories and the tile
row. In 1.1 a row of grid groups and all four focus groups stood in that
strip, each group laid out as one unbroken run of 15 cells about 6.4 um long
along a single row. Placement spread the stream-input logic east around them.
``cfg_base[0]`` ended 378 um east of its input port on the west edge (231 um
in 1.0, where its path had +8.4 ps), and its path now takes 383 ps from the
port. The dividers moved too and lost 16 ps. So the spare groups did not take
the sites of one particular critical cell. They stood where the critical
logic had to go, and the timing-driven placement put that logic elsewhere. The
tile's groups lie the same way, and 198 of its 735 spare cells sit within
0.5 um along the row, or one row across, of a cell on a path with less than
40 ps of slack. There the logic is dense everywhere, and the placed slack did
not move.

Fix
---

The spares now come after placement, in a stage of their own between
placement and the clock tree (``flow/spares.tcl``). Placement is again that
of 1.0: fences, a first placement that orders the scan chains, timing-driven
placement, repair and legalization. The spare stage then puts each cell of a
group into the nearest free sites around the group's point, and nothing that
placement put down moves. Sites within 0.5 um along the row, or one row
across, of a cell on a path with less than 40 ps of placed slack are used
only when no other gap lies near. This happened to 39 of the tile's 780 spare
cells and to none in the top. The search widens from 4 um to 8 and 16 um,
because the spare flop needs a gap of 1.35 um. Each spare flop joins the scan
chain just ahead of its nearest function flop, on that flop's leaf of the
``scan_en`` tree. The grid's share now counts the cell area after the
placement's repair, which gives a slightly finer pitch.

.. code-block:: text

   dpd_tile  spares: 52 groups, 30 on a grid of 16.2 um and 22 beside 855 focus registers
             spares: 89.5 um2 of spares against 5395.8 um2 of function cells (1.66%), 1.09% of the rows
             spares: 4152 cells on paths under 40 ps of slack kept clear, 39 spare cells placed beside them
   dpd_top   spares: 69 groups, 64 on a grid of 38.6 um and 5 beside 173 focus registers
             spares: 118.7 um2 of spares against 7458.9 um2 of function cells (1.59%), 0.18% of the rows
             spares: 1595 cells on paths under 40 ps of slack kept clear, 0 spare cells placed beside them

The top now gets 69 groups instead of 50. With the wider search, grid points
that fall on or beside the memories and tiles find free sites within 16 um,
where 1.1 gave them up.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 1.0 (219add4)
     - 1.1 (4577c77)
     - spares after placement (run 11, 5e85b63)
   * - tile placed setup slack, ideal clocks (ps)
     - +21.1
     - +21.6
     - +21.1
   * - tile, worst register-to-register path placed (ps)
     - +25.9
     - +25.3
     - +25.9
   * - top placed setup slack, ideal clocks (ps)
     - -18.6
     - -39.5
     - -14.4
   * - top placed setup TNS (ps)
     - -898
     - -4,100
     - -70
   * - tile final setup at SS, flow's report (ps)
     - +1.9
     - +1.4
     - +3.5
   * - tile setup / hold at sign-off (ps)
     - +3.9 / +3.9
     - +1.3 / +6.9
     - +5.1 / +5.9
   * - top final setup at SS, flow's report (ps)
     - +18.9 (run 9)
     - +10.9
     - +24.6
   * - top global routing overflow after the repair
     - not rebuilt
     - 2 tracks on 2 edges
     - 2 tracks on 2 edges
   * - spare groups, share of cell area: tile
     - none
     - 49, 1.67%
     - 52, 1.66%
   * - spare groups, share of cell area: top
     - none
     - 50, 1.22%
     - 69, 1.59%
   * - scan chain lengths: tile, top's own segment, top through the tiles
     - 644 to 645, 1,500 to 1,501, 6,652 to 6,661
     - 650 to 651, 1,507, 6,707 to 6,715
     - 646 to 654, 1,502 to 1,519, 6,680 to 6,738

The fixed build's placement report gives the same worst endpoint as 1.0 in
the tile, since its placement is 1.0's. In the top the worst endpoint is now
in the solver:

.. code-block:: text

   tile  east_pt_data[117] (output)            150.00  128.86   21.14 (MET)
   top   u_grid.u_solver.total_sum[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  684.62  699.02  -14.40 (VIOLATED)

The tile's sign-off in run 11 (commit 5e85b63, ``make signoff`` from a clean
clone) passes with +5.1 ps of setup slack, above 1.0's +3.9 ps:

.. code-block:: text

   figures: ... power_mw=14.584 period_ns=0.741 setup_slack_ns=0.005063 hold_slack_ns=0.005884 timed_endpoints=23658 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS dpd_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The top's figure is not 1.0's, although the top runs 1.0's placement steps,
because the top's synthesis and timing read the tile's views, and the tile's
final layout differs from 1.0's. Both outlines are 1.0's. ``make
check-floorplan`` and ``make check-floorplan-fails`` pass on the layouts of
the spares stage. The scan shift simulation passes on the tile's final
netlist and on the top's netlist of the spares stage:

.. code-block:: text

   PASS scan shift: dpd_tile, 8 chains of 646 to 654 flops shift exactly
   PASS scan shift: dpd_top, 8 chains of 6680 to 6738 flops shift exactly

ECO on the new base
-------------------

The ECO stage first stopped on this base with a Tcl error in ``leaf_net`` of
``flow/eco.tcl``, where a leaf on a port whose net feeds a single buffer takes
the buffer's output. That line lacked one opening bracket. Run 10 built its
patches without reaching that branch, and the patches computed on this base
reach it. With the bracket mended (commit cda71e6) the stage found its patch
on the new base by itself, from the focus groups beside the stream input, and
every trial met setup, hold, slew and load (runs/eco.rst):

.. code-block:: text

   built u_stream_in.cfg_iters[0]: passes at driver, leaves direct (...): D setup 51.1 ps, hold 31.5 ps; design 24.6 / 3.3 ps; 0 more slew or load misses; 0 buffers
   built u_stream_in.pending_iters[0]: passes at driver, leaves direct (...): D setup 86.9 ps, hold 46.1 ps; design 24.6 / 3.3 ps; 0 more slew or load misses; 0 buffers

Pictures
--------

``spares_top_strip_before.png`` and ``spares_top_strip_after.png`` show the
top's stream-input strip between the line memories and the tile row, with the
spare cells in green, before (commit 4577c77, the placed layout) and after
(the spares stage's layout of this base). Both are drawn by
``flow/picture_spares.tcl`` (``make spares-picture``, which also marks the
cells of the worst placed path). Before, the groups stand in a row across the
strip with the stream-input logic spread east of them; after, the logic packs
against the memories and the groups fill gaps beside it.

Sign-off
--------

Run 11 built release 1.1 on this base from a clean clone (commit 5e85b63) and
signed off all three layouts (runs/release11.rst). Both aims are met: the
tile's setup slack at sign-off is +5.1 ps against 1.0's +3.9 ps, and both
placed slacks lie within 5 ps of 1.0's (tile +21.1 ps against +21.1 ps, top
-14.4 ps against -18.6 ps).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - sign-off, setup / hold (ps)
     - 1.0 (run 9)
     - 1.1 (run 10)
     - 1.1 (run 11)
   * - tile
     - +3.9 / +3.9
     - +1.3 / +6.9
     - +5.1 / +5.9
   * - top, base
     - +26.1 / +4.4
     - +18.9 / +4.1
     - +25.8 / +1.5
   * - top after the ECO
     -
     - +17.6 / +4.1
     - +25.3 / +1.5

The top's hold margin is thinner than before: its worst hold path at FF ends
at the write data of a grid memory (``u_grid.u_iter_1``), which has only a
typical view, at +1.5 ps. It meets the limit, and no record here explains the
change from run 10's +4.1 ps beyond the different placement.
