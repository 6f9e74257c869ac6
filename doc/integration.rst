Integration notes
=================

sardinia-dpd is delivered as one hard macro, ``dpd_top``. It holds eight copies
of the hardened tile ``dpd_tile`` in a row along its south edge, ``u_tile_0``
at the west end, and fourteen SRAM macros. This page gives what the chip's
integration needs beyond the port list of the interface description.

Release 1.3 is main's default build, laid out at 714 ps with release 1.2's
function, ports, port budgets, outlines and pin order, and signed off at 741
and 714 ps (run 20 of the run table). The clock tree of its layouts has
figures of its own, given in section Clocks. The other figures below were
measured on release 1.2 and not all measured again; the README gives run
20's slack, power, IR drop and area.

Release 1.2 handed off the top after its ECO (reset value of N from 2 to 3,
runs/eco.rst), built on a base that carries spare cells in both levels
(runs/spares.rst) and gates the clocks of its memories, of each tile's units
and of the top's idle registers (Specification, section Clocking, reset and
test). Every figure below comes from run 12 of the run table (Implementation
runs), the build of commit 5bfe048: the layouts, the project's checks on them
and the sign-off runs of the tile, the base top and the ECO's top, whose
figures are recorded in runs/signoff.csv. The top's figures are those of the
ECO's layout, which the hand-off holds. Figures from one of the project's
checks name that check as their source. On run 12 the tile's sign-off gave
PASS, and both tops OPEN with only the testbench's mutant score open, which is
on the pending list (README). Release 1.1's figures, where a neighbour needs
them, are given beside.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - ``dpd_top``
     - ``dpd_tile``
   * - outline
     - 636.336 x 274.320 um (174,560 um2)
     - 54.432 x 159.840 um (8,700 um2)
   * - signal routing
     - M2 to M7
     - M2 to M6
   * - supply pins
     - VDD and VSS on M9 straps, 1.6 um wide every 21.6 um
     - VDD and VSS on M6 straps
   * - ports
     - 669 signal ports and two supply ports
     - 1,602 signal ports and two supply ports

The outlines are from the floorplan check, the areas from runs/signoff.csv
and the port counts from the sign-off runs' LVS. The top's
pins:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west
     - ``pt_in_data``, ``pt_in_valid`` in the lowest stretch, level with
       ``u_tile_0``'s west pass-through pins. ``s_axis_tdata``,
       ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid`` and
       ``s_axis_tready`` beside the line memories, with the handshake at
       the north end of that stretch.
     - M4
   * - east
     - ``pt_out_data``, ``pt_out_valid`` level with ``u_tile_7``'s east
       pass-through pins. ``m_axis_tvalid``, ``m_axis_tready``,
       ``m_axis_tuser``, ``m_axis_tlast`` and ``m_axis_tdata`` below the grid
       memories.
     - M4
   * - north
     - ``rst_n`` at the west end, a few um from ``s_axis_tready``.
       ``scan_in``, ``clk``, ``scan_en`` and ``scan_out`` at the middle, 1 um
       apart.
     - M5
   * - south
     - none
     -

The LEF and DEF give every pin's exact place.

Pass-through pin order
----------------------

The 257-bit pass-through bus crosses the block straight: each bit leaves the
east edge at the height at which it entered the west edge, so the blocks on
either side can keep one bit order. The rule:

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - order
     - from the south: ``valid``, then ``data[0]``, ``data[1]`` up to
       ``data[255]``, at both edges
   * - ends
     - ``pt_in_X`` on the west edge and ``pt_out_X`` on the east edge, on
       M4 at one height
   * - tiles
     - bit X passes ``west_pt_X`` and ``east_pt_X`` of ``u_tile_0`` to
       ``u_tile_7`` in that order, at the same height and on M4
   * - registers
     - one flop at the top's west edge, one in each tile and one at the
       top's east edge, 10 cycles in all, with no inversion, no enable and
       no reset
   * - pin places
     - ``dpd_top.passthrough.csv`` in the hand-off folder, one row a bit
       from the south: both ports with edge, layer and x and y (um), the
       tile's pin names and the x and y of both pins on every tile

``scripts/passthrough_pins.py`` checks the rule on the top's final DEF, the
tile's LEF and the tile's final DEF, following each bit through the netlist
from port to port, and writes the table only when every bit holds to it.
Sign-off's bench measured the latency as 10 cycles on every bit (spread 0,
runs/signoff.csv).

Clock
-----

``clk`` is the only clock: 741 ps in function mode (714 ps in ``func_1400``,
the 1.40 GHz grade), 10 ns in scan shift. The
constraints take 25 ps of setup and 8 ps of hold uncertainty. The top's tree
is built against the tiles' own trees, whose insertion delay the tile's timing
view gives, and the top's timing views give the block's insertion in the same
way.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - source
   * - mean arrival from the ``clk`` pin at the top's 764 port registers
     - 415.2 ps (1.1: 475.4)
     - 316.5 ps (1.1: 354.8)
     - 260.2 ps (1.1: 286.2)
     - top sign-off, clocks
   * - furthest port register from that mean (limit 37.05 ps, 5% of the
       period)
     - 18.09 ps
     - 15.84 ps
     - 18.80 ps
     - top sign-off, clocks
   * - mean arrival from a tile's ``clk`` pin at its 1,330 port registers
     - 234.6 ps
     - 173.5 ps
     - 139.6 ps
     - tile sign-off, clocks
   * - skew of the top's own tree, as sign-off gives it
     - 46.7 ps
     - not measured
     - not measured
     - top sign-off, figures (``clock_skew_ns``)
   * - skew of the top's own tree, its registers and memories without the
       tiles
     - 46.0 ps
     - 44.0 ps
     - 44.8 ps
     - clock-tree check
   * - insertion of the top's own tree, its registers and memories
     - 437.4 ps
     - 335.0 ps
     - 276.2 ps
     - clock-tree check
   * - insertion to any register, across the hierarchy (limit 650 ps)
     - 449.5 ps
     - 340.3 ps
     - 278.8 ps
     - clock-tree check
   * - skew across the hierarchy (limit 120 ps)
     - 58.1 ps
     - 49.3 ps
     - 47.4 ps
     - clock-tree check

The clock-tree check's figures were measured by ``make check-clock-tree`` in
run 12 on the final layouts and extracted wires of the tile and the ECO's top:
``scripts/clock_arrivals.tcl`` on each level, then
``scripts/check_clock_tree.py`` on both tables. The tiles enter the top's
timing at TT through their TT timing view, as at SS and FF.

Port budgets count from the mean arrival at the port registers, so the
insertion delay lies outside them. A neighbouring block that talks to these
ports should balance its own port registers to the same arrival: counted from
the point where its tree and ours part, its clock should reach them 415 ps
(SS) or 260 ps (FF) after the clock reaches our ``clk`` pin, 60 and 26 ps
earlier than for release 1.1, whose figures were 475 and 286 ps. Every
picosecond by which its registers are early or late comes off the setup or
hold budget of the ports between us. Each memory is clocked through the gate
in its wrapper, and the memories' clock pins lie within 21.3 ps of the mean
arrival at the top's own registers at SS, within 11.0 ps at TT and within
6.1 ps at FF (``make check-clock-tree``).

Release 1.3's build at 714 ps has a tree of its own. Its figures, from the
sign-off runs and ``make check-clock-tree`` of run 16 (``GRADE=1400``) and of
run 20 (main's default), which gave the same:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - mean arrival at the top's 764 port registers
     - 418.3 ps
     - 316.5 ps
     - 258.6 ps
   * - furthest top port register from that mean (limit 35.7 ps)
     - 15.3 ps
     - 17.5 ps
     - 17.7 ps
   * - mean arrival at a tile's 1,329 port registers
     - 216.0 ps
     - 162.6 ps
     - 132.9 ps
   * - furthest tile port register from that mean
     - 9.1 ps
     - 10.2 ps
     - 11.5 ps
   * - skew and insertion across the hierarchy (limits 120 and 650 ps)
     - 54.2 ps, 450.2 ps
     - 45.1 ps, 340.8 ps
     - 42.0 ps, 280.1 ps
   * - skew and insertion of the top's own tree
     - 37.0 ps, 433.0 ps
     - 32.0 ps, 327.7 ps
     - 31.3 ps, 269.4 ps

A neighbour of release 1.3 balances its port registers to 418 ps (SS) and
259 ps (FF) after the clock reaches our ``clk`` pin. The budgets below hold
in both functional modes; the tile's outside delays follow the period (566
and 416 ps at 741 ps, 539 and 389 ps at 714 ps).

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock
arrival at the port registers, as max / min. Inputs are driven by a
``BUFx4_ASAP7_75t_L``, ``clk`` too, and every output drives 10 fF. The
figures are those of ``constraints/dpd_top.sdc`` and the ``[[timing.port]]``
entries of the top's sign-off configurations, which apply in every mode.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - func (741 ps)
     - shift (10 ns)
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``
     - in
     - 330 / 0 ps
     - 330 / 0 ps
   * - ``s_axis_tready``
     - out
     - 330 / 0 ps
     - 330 / 0 ps
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``,
       ``m_axis_tvalid``
     - out
     - 370 / 0 ps
     - 370 / 0 ps
   * - ``m_axis_tready``
     - in
     - 370 / 0 ps
     - 370 / 0 ps
   * - ``pt_in_data``, ``pt_in_valid``
     - in
     - 300 / 0 ps
     - 300 / 0 ps
   * - ``pt_out_data``, ``pt_out_valid``
     - out
     - 300 / 0 ps
     - 300 / 0 ps
   * - ``rst_n``
     - in
     - 100 / 0 ps
     - 100 / 0 ps
   * - ``scan_in``
     - in
     - 300 / 0 ps
     - 300 / 0 ps
   * - ``scan_out``
     - out
     - 300 / 0 ps
     - 300 / 0 ps
   * - ``scan_en`` (see Scan)
     - in
     - changes 1.482 ns or more before the next rising edge
     - changes 1.482 ns or more before the next rising edge

``rst_n`` gets only 100 ps because it gates ``s_axis_tready`` within the
cycle. It must come from the last flop of the chip's reset synchronizer,
placed at the block's north-west corner, with no more than a buffer and about
20 um of wire between.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, which must run
throughout. Hold it low for at least 16 cycles with ``scan_en`` at 0, since
with ``scan_en`` at 1 the flops take their scan inputs and the reset does not
reach them. Reset drops any frame in progress with its results and grid and
returns the pending configuration to its reset values. The line memories are
not cleared. After ``rst_n`` rises the block clears its six grid memories
(2,048 cycles). Reset also ends the dropping of pixel beats after a missing
``tlast``, so the first pixel beat after the clear starts a frame.

.. list-table::
   :header-rows: 1

   * - port
     - with ``rst_n`` low
     - after ``rst_n`` rises
   * - ``s_axis_tready``
     - 0 in every cycle, gated by ``rst_n`` itself
     - 0 until 2,051 cycles after the first cycle with ``rst_n`` high
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``
     - ignored
     - ignored until ``s_axis_tready`` rises. A frame without a
       configuration beat ahead of it runs with the reset values.
   * - ``m_axis_tvalid``
     - 0 from the second cycle, from a register of ``rst_n`` next to the
       port, so a sink can still take one beat in the first cycle
     - 0 until the first result beat of the next frame
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``
     - undefined, since ``m_axis_tvalid`` is 0
     - undefined while ``m_axis_tvalid`` is 0
   * - ``m_axis_tready``
     - matters only in the first cycle, while ``m_axis_tvalid`` can still
       be 1
     - as usual
   * - ``pt_in_*``, ``pt_out_*``
     - no reset: ``pt_out`` carries ``pt_in`` of 10 cycles earlier
     - the same. After power-up ``pt_out`` is defined once 10 cycles of
       defined input have passed.
   * - ``scan_in``, ``scan_out``
     - no function in reset
     - no function in function mode

Scan
----

Every flop of both levels is a scan flop. Eight chains run from ``scan_in[i]``
through one band of the top's own flops, from east to west, then through chain
i of ``u_tile_0`` to ``u_tile_7`` in turn, and leave on ``scan_out[i]``. The
fourteen memories are not on the chains. Each scan flop stores the inverse of
its scan input, so a chain inverts at every stage, and pattern tools must take
the chains from the final netlist.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - chains
     - 8
   * - registers of the top's own, all on the chains
     - 12,094, of which 76 spare flops, one in each spare group (scan shift
       simulation)
   * - registers of one tile, all on the chains
     - 5,209, of which 52 spare flops, one in each spare group (scan shift
       simulation)
   * - length of each chain, port to port
     - 6,686 to 6,756 flops, of which 647 to 655 in each tile, spare flops
       included (scan shift simulation)
   * - shift clock
     - 10 ns, ``scan_en`` at 1
   * - capture
     - function mode, 741 ps, ``scan_en`` at 0
   * - ``scan_en``
     - changed at least two cycles at 741 ps (1.482 ns) before the next
       rising edge of ``clk``, in shift and before and after a capture
   * - ``scan_in``, ``scan_out``
     - 300 ps outside, in both modes (Port budgets)

``scan_en`` reaches every scan flop and the test enable of every clock gate
through a buffer tree at each level. The top's tree spans the die and feeds a
tree in every tile, and together they take more than one cycle at 741 ps. The
layout flow therefore times both trees in two cycles, with the hold check on
the launching edge, which gives the rule for ``scan_en`` in the table above.
Going into a capture, the first 741 ps edge comes at least two cycles after
``scan_en`` falls, and going back to shift, the first shift edge comes at
least two cycles after it rises.
Sign-off's function and shift modes hold ``scan_en`` at 0 and 1 by case
analysis, so they do not time it.

The scan shift simulation (``make check-scan-shift``) drives ``scan_en`` as
the test program does. It raises it, shifts, lowers and raises it again in a
pause with the clock stopped, shifts on and lowers it at the end. An assertion
in its bench fails the run on any rising edge of ``clk`` less than 1.482 ns
after a change of ``scan_en``, and the check's test sees it fail when the
bench changes ``scan_en`` only one cycle ahead. The bench clocks no capture,
so nothing simulates the spacing around one.

The chain hops are timed at 741 ps as well, because the scan flops' Liberty
checks the scan input whatever the enable.

Power and IR drop
-----------------

Power on the testbench's workload run, function mode at 741 ps, corner TT:

.. list-table::
   :header-rows: 1

   * - level
     - power
     - source
   * - ``dpd_tile``, one copy
     - 11.44 mW (1.1: 14.58 mW)
     - tile sign-off, power
   * - ``dpd_top``, the whole block
     - 174.6 mW (1.1: 243.4 mW)
     - top sign-off, power

Static IR drop is shared between the levels, and the two add:

.. list-table::
   :header-rows: 1

   * - level
     - share of the supply
     - VDD drop
     - VSS drop
   * - ``dpd_tile``
     - 1.0%
     - 0.26% (1.84 mV)
     - 0.31% (2.20 mV)
   * - ``dpd_top``
     - 2.0%
     - 1.02% (7.12 mV)
     - 1.04% (7.27 mV)

The top's analysis loads each tile with its own run's 11.44 mW. Each memory
counts with its power on the workload from its Liberty view, now that its
clock is gated 0.2 mW for a line memory and 1.1 to 1.3 mW for a grid memory,
plus a fixed 4 mW for a ``fakeram_256x128`` and 3 mW for a
``fakeram7_2048x39``. For a cell in a tile the worst case is the sum of both
levels, 1.28% of the supply on VDD and 1.35% on VSS below the top's supply
pins. The chip's own grid down to those pins is
outside both shares.

Hand-off views
--------------

``make handoff`` writes the views of both levels to
``build/flow/handoff/LEVEL/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
   * - layout
     - ``LEVEL.gds``
     - the final DEF, drawn with the kit's layer map and cell layouts, the
       top's with the tile's GDS. The kit has no layout of the memories, so
       they are empty cells, and the block's DRC and LVS do not cover them.
   * - abstract
     - ``LEVEL.lef``
     - the final database, with every layer that the level uses (M1 to M9
       at the top) blocked over the whole outline
   * - timing
     - ``LEVEL.ss.lib``, ``LEVEL.ff.lib``, ``LEVEL.tt.lib``
     - the final database and SPEF, each corner in a session of its own, from
       the constraints without a driver on ``clk``
   * - netlist
     - ``LEVEL.final.v``
     - the final database, fillers and decaps left out
   * - parasitics
     - ``LEVEL.final.spef``
     - extraction with the platform's rules
   * - constraints
     - ``LEVEL.final.sdc``
     - ``constraints/LEVEL.sdc`` as the final stage applied it, in the
       flow's own mode
   * - constraints by mode
     - ``LEVEL.func.sdc``, ``LEVEL.func_1400.sdc``
     - ``constraints/LEVEL.sdc`` in the functional modes at 741 and 714 ps,
       with the port budgets counted from the final layout's clock tree
   * - placement and routing
     - ``LEVEL.final.def``
     - the final database
   * - pass-through pins
     - ``dpd_top.passthrough.csv``
     - ``scripts/passthrough_pins.py`` on the final DEFs and the tile's LEF

The top's timing views count its own paths only, with each tile as its own
view. Paths inside the tiles are timed in the tile's sign-off.

The memories have a typical-corner view only and are timed at SS and FF with
a 10% derate. The following therefore rest on that model and are estimates:
every SS and FF figure of a path that starts or ends at a memory, in the top's
sign-off and in ``dpd_top.ss.lib`` and ``dpd_top.ff.lib``, the memories' 50 ps
of input hold, the memories' part of the top's 243.4 mW, and the top's IR
drop, which counts each memory at that power. The tile holds no memory, so
its views and figures do not depend on them.
