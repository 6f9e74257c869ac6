Release 1.0
===========

Release 1.0 is commit 219add4. We cloned it into a new folder with an empty
``build/`` and ran ``make signoff SIGNOFF_ARGS=--record`` there. The flow
rebuilt both levels from the RTL, and two jobs followed side by side: the
hand-off views with the sign-off runs of the tile and then the top, and the
project's own checks. The whole target took 118.5 minutes, with a run of CI
on another clone during 21 of them. The final DEFs came out byte for byte
equal to those of the development build of the same flow inputs.

``signoff run --release`` then ran at each level on the same build
(``make release`` runs both).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - ``dpd_tile``
     - ``dpd_top``
   * - ``signoff run`` (``--record``)
     - SIGNOFF PASS, 26 passed
     - SIGNOFF OPEN, 27 passed, open: mutants (pending)
   * - ``signoff run --release``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF FAIL, 29 passed, failed: mutants

The top's only open item is the mutant score of its testbench, 23 of 30 in the
'all' draw against 26 (`mutants.rst`_). No port sequence shows any of the seven
survivors, and sign-off's analysis stopped undecided on each. A release allows
nothing open, so the top is not signed off and release 1.0 goes out from this
build saying so.

The clone stood outside the project's usual place, so the first runs found no
locked limits to compare (``lock`` N/A). ``signoff lock`` in the clone then
gave LOCK PASS, and the top's release run compared them itself (2 of 2
passed). That run also passed ``record`` (18 of 18 figures within 2% of
``signoff.csv``), ``levels`` and ``goals``, and failed on the mutants alone:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3019 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL dpd_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, both levels, and its failing case
     - PASS; a tile pin moved by 5 um fails
   * - layout figures, utilization and channels
     - tile 69.0%, top 63.5%; 31 channels between hard blocks, each at most
       10 um
   * - SLVT share (at most 35%)
     - tile 13.1%, top 8.7%
   * - hold buffers (under 7% of cell area)
     - tile 1.52%, top 4.14%
   * - clock tree across the hierarchy (120 ps, 650 ps)
     - skew 53.6 ps, insertion 503.5 ps at SS; 48.7 ps and 310.2 ps at FF
   * - neighbour nets (15 um outside the tiles)
     - 5,593 nets, each 2.16 um
   * - scan shift, with the scan_en spacing asserted
     - tile 8 chains of 644 to 645 flops, top 8 chains of 6,652 to 6,661
   * - flat timing, SS setup, SS and FF hold
     - +17.8, +21.0 and +4.4 ps over 114,386 endpoints, no group missing
   * - equivalence with the RTL, and the inverted outputs
     - both levels EQUIVALENT; both inverted copies NOT-EQUIVALENT
   * - pass-through pin order
     - PASS, 257 bits at one height each, two register stages in the top and
       one in each tile

Sign-off excerpts
-----------------

From the top's run:

.. code-block:: text

   PASS   slack
            pass  setup/func/SS: 0.026095 ns (at least 0), pt_in_data[89] to pt_west_data[89]$_DFF_P_/D
            pass  hold/func/FF: 0.004418 ns (at least 0), u_grid.u_solver.iter_wdata[58]$_SDFF_PP0_/QN to u_grid.u_iter_1.u_macro/wd_in[19]
   PASS   clocks
            pass  port_skew/func/SS/clk: 0.026642 ns (at most 0.03705), u_pipe_ctrl.tile_rst_n[2]$_DFF_P_/CLK at 0.4533, mean 0.4799; 0 of 763 port registers over
   PASS   power
            pass  total: 240.3 mW on the run test=workload, mode func, corner TT
   PASS   ir
            pass  drop/VDD: 1.806 % (at most 2), 12.6 mV at clkbuf_leaf_330_clk (43.47, 271.89)
   OPEN   mutants
            fail  all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
            pass  control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   PASS   levels
            pass  dpd_tile: build/signoff/dpd_tile/report.json says PASS

From the tile's:

.. code-block:: text

   PASS   slack
            pass  setup/func/SS: 0.003877 ns (at least 0), west_right_col[80] to u_columns.right_col[80]$_DFFE_PP_/D
            pass  hold/func/FF: 0.003861 ns (at least 0), u_window.column_history[121]$_DFFE_PP_/QN to u_window.column_history[26]$_DFFE_PP_/SI
   PASS   mutants
   PASS   ir
            pass  drop/VDD: 0.47343 % (at most 1), 3.31 mV at clkbuf_leaf_7_clk (44.496, 116.37)

``signoff_tile.txt`` and ``signoff_top.txt`` hold the whole excerpts, and
``dpd_tile.png`` and ``dpd_top.png`` are this build's layouts.

Hand-off
--------

``make handoff`` wrote, from this build, the GDS, abstract, SS, FF and TT
timing views, final netlist, DEF, SPEF and SDC of each level, and the top's
pass-through pin table (``dpd_top.passthrough.csv``), to
``build/flow/handoff/LEVEL/``. The integration notes describe them.

.. _mutants.rst: mutants.rst
