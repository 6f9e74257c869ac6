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
     - spares after placement (0e70449)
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
   * - tile final setup / hold, flow's report (ps)
     - +1.9 / +3.2
     - +1.4 / +14.1
     - +3.5 / +6.4
   * - tile setup / hold at sign-off (ps)
     - +3.9 / +3.9
     - +1.3 / +6.9
     - +5.1 / +5.9
   * - top final setup / hold, flow's report (ps)
     - +18.9 (run 9) / not read
     - +10.9 / +11.8
     - +24.6 / +15.7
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

Sign-off's timing steps on the tile's final layout (``--only timing``) pass:

.. code-block:: text

   figures: period_ns=0.741 setup_slack_ns=0.005063 hold_slack_ns=0.005884 timed_endpoints=23658 exceptions=2 excepted_endpoints=0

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

The top was then built to its final layout, and the router ended with no
violation. The ECO stage (``make eco-layout``) stopped with a Tcl error in
``leaf_net`` of ``flow/eco.tcl``, where a leaf on a port whose net feeds a
single buffer takes the buffer's output. That line lacks one opening bracket.
Run 10 built its patches without reaching that branch, and the patches
computed on this base reach it. In a copy of the script with the bracket closed, outside the
repository, the stage built both patches from the focus groups beside the
stream input and ended with setup and hold met and no router violation:

.. code-block:: text

   u_stream_in.cfg_iters[0]: built at driver, group 66, spares spare_66_aoi_a (...)
   u_stream_in.pending_iters[0]: built at driver, group 65, spares spare_65_inv_small, spare_65_nand_a (...)
   u_grid.u_grid_out.count[1]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_L) 1126.41 1101.77   24.64 (MET)
   u_line_feeder.req_wdata[1][21]$_DFFE_PP_/SI (SDFHx3_ASAP7_75t_L)  482.47  498.14   15.68 (MET)

Not done
--------

The ECO stops on this base until the bracket in ``leaf_net`` is mended in
``flow/eco.tcl``, which this change does not touch. Neither level has had a
full sign-off run on the new base. The tile ran sign-off's timing steps only,
and the top and the ECO's top none. The early sign-off runs (``make
ci-early``) and the placed flat-timing check still read the placement stage's
layout, which no longer holds the spares.
