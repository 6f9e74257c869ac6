sardinia-dpd interface
======================

This page gives what can be seen at the ports of ``dpd_top`` and of the
hardened tile ``dpd_tile``, closely enough to build a testbench from it. The
block has no software registers. It is configured in band, by configuration
beats on the input stream. The function behind the ports (columns, scores,
fit, grid and solver) is in the specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - the only clock, 741 ps in function mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - north
     - reset, active low, synchronous to ``clk``
   * - ``s_axis_tdata``
     - in
     - 64
     - west
     - input beat
   * - ``s_axis_tuser``
     - in
     - 1
     - west
     - 1 for a configuration beat
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - last pixel beat of a frame
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - input beat taken at a rising edge when valid and ready are both 1
   * - ``m_axis_tdata``
     - out
     - 64
     - east
     - result or grid beat
   * - ``m_axis_tuser``
     - out
     - 1
     - east
     - 0 for a result beat, 1 for a grid beat
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - last beat of a result packet or a grid packet
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - output beat taken
   * - ``pt_in_data``
     - in
     - 256
     - west
     - pass-through bus from the front end
   * - ``pt_in_valid``
     - in
     - 1
     - west
     - its valid
   * - ``pt_out_data``
     - out
     - 256
     - east
     - pass-through bus to the raw denoiser
   * - ``pt_out_valid``
     - out
     - 1
     - east
     - its valid
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, 0 in function mode
   * - ``scan_in``
     - in
     - 8
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - north
     - scan chain outputs

Both streams follow AXI4-Stream. ``m_axis_tdata``, ``m_axis_tuser`` and
``m_axis_tlast`` stay stable while ``m_axis_tvalid`` is 1 and
``m_axis_tready`` is 0, and ``m_axis_tvalid`` never falls without a transfer.
``m_axis_tuser`` and ``m_axis_tlast`` are undefined while ``m_axis_tvalid`` is
0.

Beat layouts
------------

Pixel beat (``s_axis_tuser`` = 0), lane j from 0 to P - 1:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [20j+9:20j]
     - left half-pixel, unsigned
   * - [20j+19:20j+10]
     - right half-pixel, unsigned
   * - [63:20P]
     - ignored

Configuration beat (``s_axis_tuser`` = 1): the fields, their ranges, clamping
and reset values are in the specification (Streams, Input beats). Its
``tlast`` is ignored.

Result beat (``m_axis_tuser`` = 0), lane j:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [20j+11:20j]
     - disparity, two's complement, 1/64 pixel
   * - [20j+19:20j+12]
     - confidence, unsigned
   * - [63:20P]
     - 0

Grid beat (``m_axis_tuser`` = 1): iterate n = 8 i + bin sits in beat n div 4,
bits [16(n mod 4)+15:16(n mod 4)], as a 16-bit two's complement disparity in
1/64 pixel.

Packets and order
-----------------

The output of a frame is its result packet (H x ceil(W / P) beats) followed by
its grid packet (1,536 beats). Results come out in input order, and a result
beat can leave before the frame's input has ended. The grid packet starts
after the last result beat. The next frame's first result follows the grid
packet's last beat.

Requests that meet on one resource:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - configuration beat during a frame
     - taken, held as pending, applies from the next frame
   * - several configuration beats before a frame
     - the last one applies
   * - pixel beat after the frame's last beat, before its grid packet has
       been sent
     - not taken (``s_axis_tready`` is 0 until the grid packet's last beat
       has been taken)
   * - ``tlast`` before the frame's last beat
     - the frame is completed with zero pixels, ``s_axis_tready`` 0
       meanwhile
   * - no ``tlast`` on the frame's last beat
     - the frame ends by count, and after the grid packet pixel beats are
       taken and dropped up to and including the next one with ``tlast``
   * - input while the sink stalls
     - taken until the internal queues are full, then ``s_axis_tready`` falls.
       No beat is lost or reordered.
   * - ``rst_n`` low with a transfer offered
     - an input beat is not taken, since ``s_axis_tready`` is 0 in every
       cycle with ``rst_n`` low. ``m_axis_tvalid`` is 0 from the second
       cycle of reset, so an output beat taken in the first cycle is a
       normal transfer.
   * - the grid memories: splat, solver, grid reader and clear
     - never at the same time. The splat of a frame ends before its solver
       starts, and the grid reader starts after the solver's last pass.

Outside reset, the memory clear and the frame gap (Specification, Frame
sequence), ``s_axis_tready`` is 0 only while a sink stall has filled the
internal queues. A beat offered between frames, after a source gap, after a
configuration beat or while pixel beats are dropped after a missing ``tlast``
is therefore taken at once.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - event
     - cycles
   * - ``rst_n`` low to ``s_axis_tready`` 0
     - 0 (same cycle)
   * - ``rst_n`` low to ``m_axis_tvalid`` 0
     - 1 (0 from the second cycle of reset)
   * - first cycle with ``rst_n`` high to ``s_axis_tready`` 1
     - 2,051
   * - ``pt_in`` to ``pt_out``, every bit
     - exactly 10, also during reset
   * - pixel beats taken within a frame, source valid and sink ready
     - one per cycle
   * - solver pass
     - 12,316 (769 x 16 + 12)
   * - grid beats, sink always ready
     - one per four cycles
   * - grid beats that waited during a sink stall
     - can follow in consecutive cycles

Reset must be held for at least 16 cycles. Reset drops a frame in progress
with its results and grid, and returns the pending configuration to its reset
values. Note that the reset value of the iteration count N is 3 in release
1.1 and 2 in release 1.0. A frame sent after reset without a configuration
beat therefore gets one more solver pass and another grid packet from release
1.1, while its result packet is the same.

Tile ports
----------

``dpd_tile`` is hardened once and placed eight times in a row, ``u_tile_0`` at
the west end. Each west input has its east output at the same height, so the
nets between neighbours are short straight wires.

.. list-table::
   :header-rows: 1

   * - group
     - west (in)
     - east (out)
     - width per lane
   * - left columns
     - ``west_left_col``, ``west_left_flags``
     - ``east_left_col``, ``east_left_flags``
     - 50 + 5
   * - right columns
     - ``west_right_col``, ``west_right_flags``
     - ``east_right_col``, ``east_right_flags``
     - 50 + 5
   * - running best
     - ``west_best``
     - ``east_best``
     - 68
   * - pass-through
     - ``west_pt_data``, ``west_pt_valid``
     - ``east_pt_data``, ``east_pt_valid``
     - 257 in all
   * - scan
     - ``scan_in``
     - ``scan_out``
     - 8 in all

The north edge carries ``clk``, ``rst_n``, ``pipe_en`` and ``scan_en``. The
column, flag and record layouts are in the specification (Columns and flags,
Running best).

A step is a cycle in which the tile's internal enable is 1. The tile registers
``pipe_en`` and ``rst_n`` at its north edge, so a 1 on ``pipe_en`` in cycle t
advances the tile at the edge that ends cycle t + 1.

.. list-table::
   :header-rows: 1

   * - output
     - relation to the inputs
   * - ``east_left_col``, ``east_left_flags``
     - west inputs delayed by 2 steps
   * - ``east_right_col``, ``east_right_flags``
     - delayed by 2 steps and one more pixel position: lane j >= 1 takes lane
       j - 1, lane 0 takes lane P - 1 of the step before
   * - ``east_best``
     - the record of the left column that entered ``BEST_LAG`` steps earlier
       (``BEST_LAG`` is a constant of ``dpd_pkg``), 2 steps after
       ``west_best``
   * - ``east_pt_data``, ``east_pt_valid``
     - west inputs delayed by exactly one clock, with no enable and no reset
   * - ``scan_out``
     - 0 in the RTL. The chains are stitched in the layout.

Only the flag registers and the two north-edge registers have a reset. After
reset the chain holds bubbles (all flags 0).
