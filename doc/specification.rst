sardinia-dpd specification
==========================

sardinia-dpd estimates depth from the two half-images of a dual-pixel sensor.
Left and right half-pixels arrive together on a 64-bit AXI4-Stream at the west
edge, P pairs per beat. A line feeder keeps four prior rows of each half-image
and hands 5-row columns to a chain of eight identical correlation tiles. Each
tile scores one integer shift by zero-mean normalized cross-correlation (ZNCC)
over a 5 x 5 window and passes the window data and the running best east. At
the east end the top fits a parabola through the best score and its two
neighbours, streams disparity and confidence out on a 64-bit AXI4-Stream, and
splats them into a 32 x 24 x 8 bilateral grid. After each frame a Jacobi solver
smooths the grid, and the grid streams out behind the frame.

The design is built in ASAP7 for one clock of 1.35 GHz (741 ps). This document
fixes every width and rounding, so the RTL and the reference model
(``model/dpd_model.py``) agree bit for bit on every output beat. Port-level
detail that a testbench needs is in the interface description (``interface.rst``).

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES`` (P)
     - 3
     - pixel pairs per beat and columns per tile per cycle, allowed 1 to 3
   * - ``TILES``
     - 8
     - correlation tiles, ``u_tile_0`` (west) to ``u_tile_7`` (east)
   * - ``PIX_W``
     - 10
     - bits per half-pixel, unsigned
   * - ``SCORE_W`` (S)
     - 16
     - bits per score, two's complement
   * - ``REC_W`` (R)
     - 68
     - bits per running-best record and lane
   * - ``W``
     - max(640, 256 P) to 2,048
     - frame width in pixels
   * - ``H``
     - 24 to 1,536
     - frame height in rows

``LANES`` is a constant of the package ``dpd_pkg`` and is the same at both
levels. B = ceil(W / P) is the number of beats in one row. P is chosen after
the first synthesis to bring the tile nearest 38,000 cells and the top nearest
32,000. At P = 2 the first synthesis gave 19,844 cells for the tile and 30,068
for the top (commit 333b77b), so P is 3. The RTL and the model work at every P
from 1 to 3.

Streams
-------

Input beats
~~~~~~~~~~~

A beat with ``s_axis_tuser`` = 0 is a pixel beat of P left and right
half-pixel pairs, lane 0 holding the lowest x. The bit layout of every beat is
in the interface description.

A frame is H rows of B beats, sent in raster order. Every row starts on a new
beat, so when W is not a multiple of P the last beat of each row carries
P - (W mod P) padding lanes, whose values are ignored. ``s_axis_tlast`` marks
the last beat of the frame.

A beat with ``s_axis_tuser`` = 1 is a configuration beat. It holds all fields
at once, and its ``tlast`` is ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - range after clamping
     - reset value
   * - [11:0]
     - width W
     - max(640, 256 P) to 2,048
     - max(640, 256 P)
   * - [22:12]
     - height H
     - 24 to 1,536
     - 32
   * - [31:24]
     - smoothness weight lambda, unsigned
     - 0 to 255
     - 16
   * - [35:32]
     - Jacobi iterations N
     - 0 to 15
     - 3 (2 in release 1.0)
   * - [44:40]
     - shift base, two's complement
     - -8 to +8
     - -4

A field outside its range is clamped to the nearest end (a width of 100 gives
max(640, 256 P), a base of -12 gives -8). Other bits are ignored. The newest
configuration beat is held as the pending configuration. It is copied into the
frame configuration when the first pixel beat of a frame is accepted, so a
configuration beat in the middle of a frame applies to the next frame. Every
later step of that frame (scoring, fit, splat, solver and grid packet) uses the
frame configuration.

Release 1.1 raises the reset value of N from 2 to 3 by an ECO. Release 1.0
and the frozen RTL that the ECO is applied to reset N to 2, while release 1.1's
top and the ECO's patched copy of the sources reset it to 3. The other reset
values are unchanged.

Malformed frames
~~~~~~~~~~~~~~~~

Frames are counted, and ``tlast`` only checks the count.

* Early ``tlast``: a pixel beat with ``tlast`` = 1 before the frame's last beat
  ends the input of that frame. The remaining beats of the frame are made up
  inside the block with every half-pixel 0, and the frame is processed in full.
  ``s_axis_tready`` stays low while they are made up.
* Missing ``tlast``: the frame still ends with its H x B-th pixel beat. Once
  input reopens after the grid packet, pixel beats are accepted and dropped up
  to and including the next pixel beat with ``tlast`` = 1. Configuration beats
  are decoded as usual meanwhile.

Output beats
~~~~~~~~~~~~

Each frame gives a result packet and then a grid packet on ``m_axis``.

A result beat (``m_axis_tuser`` = 0) carries the disparity (12-bit two's
complement, in 1/64 pixel) and the confidence (8 bits) of the P pixels of one
input beat. A padding lane carries disparity 0 and confidence 0. The packet has
H x B beats in raster order and ``tlast`` on the last.

A grid beat (``m_axis_tuser`` = 1) carries four 16-bit iterates, in the order
n = 8 i + b (cell index i, bin b, see the grid below). The packet has 1,536
beats and ``tlast`` on the last. The grid reader makes one beat every four
cycles, and beats that waited during a sink stall can follow in consecutive
cycles.

Frame sequence
~~~~~~~~~~~~~~

Frames do not overlap the grid work. From the acceptance of a frame's last
pixel beat (or its early ``tlast``), ``s_axis_tready`` stays low until the last
beat of that frame's grid packet has been accepted on ``m_axis``, and it rises
two cycles after that beat. Within this frame gap the line feeder sends its two
rows after the last input row, the chain is flushed, the splat finishes, the
solver runs its N + 1 passes and the grid packet is sent. With the sink always
ready, ``s_axis_tready`` is low for

.. code-block:: text

   G = 2B + D + 12,316 (N + 1) + 6,213 cycles

after the cycle that accepts the last pixel beat, and 5 cycles more at P = 1.
D = ceil(-b / P) for a base b < 0 and 0 otherwise, and B, b and N are those of
the frame configuration. The height does not enter. The parts are:

.. list-table::
   :header-rows: 1

   * - part
     - cycles
     - workload frame
   * - rows y = H and H + 1, which the line feeder builds from its memories
     - 2B
     - 512
   * - the feeder's delay of the left stream for a negative base
     - D
     - 2
   * - solver passes
     - 12,316 (N + 1)
     - 36,948
   * - grid packet, one beat every four cycles
     - 6,144
     - 6,144
   * - latencies: input register and feeder 6 (10 at P = 1), chain and fit
       41 (42 at P = 1), the splat's last flushes 14, solver start 1, grid
       read-out 5, ready handshake 2
     - 69 (74 at P = 1)
     - 69
   * - total
     - G
     - 43,675

The workload frame is 768 x 48 after clamping (B = 256) with b = -4 and N = 2.
The top testbench measured its gap as 43,675 cycles (commit 54c51d4, run
``workload``) and asserts G on every frame. The chain's bubble steps overlap
the splat's last flushes and do not add to G. After an early ``tlast`` each
made-up beat adds one cycle, and sink stalls lengthen the gap. With a source
that is always valid, the next beat is accepted G + 1 cycles after the last
pixel beat, so a frame occupies the input for H B + G cycles.

Within a frame, with the source always valid and the sink always ready,
one pixel beat is accepted in every cycle (P pairs per cycle) at every width
in range.

Columns and flags
-----------------

The line feeder turns the pixel stream into a stream of 5-row columns for each
half-image, one column per lane and beat. While the frame's input row y arrives,
the feeder emits columns centred on row c = y - 2, built from rows c - 2 to
c + 2. Rows y = 0 and 1 give no columns. After the last input row the feeder
emits two more rows (y = H and H + 1) from memory, so that the chain receives
exactly H rows of B beats, centred on c = 0 to H - 1. Rows outside the frame
(c - 2 < 0 or c + 2 >= H) are taken from whatever the memories hold. They reach
no output, because such columns are never scored.

Each half-image has four line memories (``fakeram_256x128`` behind
``dpd_sram_256x128``), each holding one prior row. Input row y goes to memory
y mod 4 of its half, so the memory it overwrites holds row y - 4, the oldest
row of the column. A word holds 8 pixels at P = 1 or 2 and 12 pixels at P = 3
(80 or 120 of its 128 bits), so that at P = 2 and 3 a word spans exactly four
beats, and pixel x lives at address x div (pixels per word). Each complete
word makes one access to the four memories of a half: all four are read at
that address and the oldest is written in the same access, which relies on
the macro returning the old word on a write.

A column is five 10-bit values, row c - 2 in bits [9:0] up to row c + 2 in bits
[49:40]. Each lane of each stream has five flags:

.. list-table::
   :header-rows: 1

   * - bit
     - flag
     - set when
   * - 0
     - ``real``
     - x < W (not a padding lane)
   * - 1
     - ``interior``
     - 2 <= x <= W - 3
   * - 2
     - ``vvalid``
     - 2 <= c <= H - 3
   * - 3
     - ``parity``
     - c is odd
   * - 4
     - ``row_start``
     - x = 0

Shift search
~~~~~~~~~~~~

Number the columns of one stream by their position q in the continuous column
stream (padding lanes included). Shift s compares the left column at q with the
right column at q - s. The feeder delays the right stream by the base b when
b >= 0, or the left stream by -b when b < 0, and every tile delays the right
stream by one more position before it leaves east. So tile k searches
s = b + k, and the chain covers b to b + 7 (-8 to +15 over the base range).
The left stream and the running best keep their positions through the chain.

For b < 0 the left stream is delayed by whole beats, so that result lanes stay
in step with input lanes. The feeder delays the left stream by ceil(-b / P)
beats and the right stream by P ceil(-b / P) + b positions, which gives the
same relative shift b. For example, b = -3 at P = 2 delays the left stream by
two beats (four positions) and the right stream by one position.

Scoring
-------

For one lane of tile k, let the left centre column be at image position (x, c)
and the right centre column be the one the tile sees in the same slot.

Validity
~~~~~~~~

The score is valid when both centre columns have ``interior`` and ``vvalid``
set and their ``parity`` flags are equal. Otherwise the tile gives the
minimum score MIN = -32768. The parity test rejects a right column from the
row above or below, which ``interior`` alone would pass once the shift crosses
a row end. With |s| <= 15 and W >= 640 the two centre columns are never more
than one row apart. A valid score therefore always compares the right
window centred on (x - s, c) with 2 <= x - s <= W - 3.

Sums
~~~~

For the left window (the columns x - 2 to x + 2, rows c - 2 to c + 2, 25 pixels
L) and the right window (25 pixels R at the same offsets around x - s):

.. code-block:: text

   SL  = sum L        SR  = sum R          (15 bits)
   SLL = sum L*L      SRR = sum R*R        (25 bits)
   SLR = sum L*R                           (25 bits)
   varL = 25*SLL - SL*SL                   (unsigned, < 2^30)
   varR = 25*SRR - SR*SR
   cov  = 25*SLR - SL*SR                   (signed, |cov| < 2^30)

The tile forms them as per-column sums over five rows and then as sums of
five columns.

Normalization
~~~~~~~~~~~~~

If varL = 0 or varR = 0 the score is 0. Otherwise, for each variance v:

.. code-block:: text

   n = floor(log2 v)                       (0 to 29)
   h = n >> 1
   m = v >> (2h - 6)     if 2h >= 6
     = v << (6 - 2h)     otherwise          (64 <= m <= 255)
   T = (isqrt(2^32 div m) + 1) >> 1         (2,052 to 4,096)

T is round(2^15 / sqrt(m)) as an exact integer rule. With hL, TL from varL and
hR, TR from varR:

.. code-block:: text

   c1 = cov << (15 - hL - hR)     if hL + hR <= 15
      = cov >>> (hL + hR - 15)    otherwise           (18 bits signed)
   p1 = (c1 * TL) >>> 12                              (18 bits signed)
   s  = (p1 * TR) >>> 13
   score = min(16384, max(-16384, s))

``>>>`` is an arithmetic shift (floor). The score is ZNCC x 2^14 to within
about 2%, in [-16384, 16384].

Running best
~~~~~~~~~~~~

Each lane carries a record of 68 bits from tile to tile:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [2:0]
     - ``dist``
     - tiles passed since the best one
   * - [18:3]
     - ``m1``
     - score at best - 1
   * - [34:19]
     - ``c0``
     - best score
   * - [50:35]
     - ``p1``
     - score at best + 1
   * - [51]
     - ``pending``
     - ``p1`` is still to come from the next tile
   * - [67:52]
     - ``own``
     - the sending tile's own score

The top sends tile 0 the record ``dist`` = 0, ``m1`` = ``c0`` = ``p1`` =
``own`` = MIN, ``pending`` = 0. Tile k with its own score sk does:

.. code-block:: text

   if sk > c0:            dist = 0, m1 = own, c0 = sk, p1 = MIN, pending = 1
   else if pending:       dist = dist + 1, p1 = sk, pending = 0
   else:                  dist = dist + 1
   own = sk

The comparison is signed and strict, so a tie keeps the lower shift. ``dist``
wraps modulo 8 and means nothing while ``c0`` = MIN. Since scores are scored
in rising shift from west to east, the west neighbour's own score is the score
at best - 1.

Disparity and confidence
~~~~~~~~~~~~~~~~~~~~~~~~

The top fits each lane from the record that leaves ``u_tile_7``:

.. code-block:: text

   if c0 = MIN:                 disparity = 0, confidence = 0
   else:
     k = 7 - dist,  s = b + k
     if m1 = MIN or p1 = MIN:   offset = 0
     else:
       num = m1 - p1,  den = m1 - 2*c0 + p1           (den < 0)
       q = min(32, floor(32*|num| / |den|))
       offset = -q if num > 0, else q
     disparity  = 64*s + offset
     confidence = 0 if c0 <= 0, else min(255, c0 >> 6)

This is the parabola vertex (c- - c+) / (2(c- - 2c0 + c+)) in 1/64 pixel,
rounded toward zero. The strict comparison makes c0 > m1 and c0 >= p1, so den
is negative and q never exceeds 32. The disparity lies in [-544, 992].

Bilateral grid
--------------

Splat
~~~~~

Every real result (x, c) adds to one grid cell:

.. code-block:: text

   gx = floor(32 x / W),  gy = floor(24 c / H)
   bin = Lc >> 7             (Lc: left half-pixel at (x, c))
   i   = 32 gy + gx          (0 to 767)
   wt  = confidence >> 5     (0 to 7)
   u   = disparity - 64 b + 32   (0 to 512)
   w  += wt
   wd += wt * u

A cell holds at most 64 x 64 pixels, so w < 2^15 and wd < 2^24, and nothing
saturates. The sum word is {wd[23:0], w[14:0]}.

Memory map
~~~~~~~~~~

Cell i, bin b lives in bank i mod 3 at address 8 (i div 3) + b, in the three
sum memories and in the three iterate memories alike. The iterate word holds
field 0 in bits [15:0] and field 1 in bits [31:16]. Bits [38:32] are written
as 0.

Solver
~~~~~~

Once the frame's last result has been splatted, the solver runs one initial
pass and N Jacobi passes over all 6,144 grid entries, each entry in two
cycles.

.. code-block:: text

   pass 0:        z0 = 0 if w = 0, else floor(wd / w)
   pass p >= 1:   d  = w + lambda * n
                  zp = z(p-1)                                      if d = 0
                     = floor((wd + lambda * sum z(p-1)) / d)      otherwise

The sum runs over the in-grid neighbours (gx +- 1, gy, bin), (gx, gy +- 1,
bin) and (gx, gy, bin +- 1), and n is their count (3 to 6). Neighbours outside
the grid are left out and never wrapped. The solver holds the eight iterates of
the previous, current and next cell in registers, and reads the iterates of the
cells 32 before and 32 after (gy - 1 and gy + 1) from the two other banks. So
each iterate word is read three times a pass, once as the next cell and once
as each vertical neighbour, and a pass takes 769 x 16 + 12 = 12,316 cycles. Pass p writes field p mod 2. Values
stay in 0 to 512. The numerator is below 2^24 and the denominator below 2^15.
The last pass (pass N, or pass 0 when N = 0) writes 0 to each sum word after
reading it, so the sum memories are clear for the next frame.

Grid packet
~~~~~~~~~~~

The grid packet sends z_N of each entry as zN - 32 + 64 b, in the order
n = 8 i + bin.

Reset and memory clear
----------------------

``rst_n`` is active low and synchronous to ``clk``. It is held for at least 16
cycles. ``s_axis_tready`` is 0 in every cycle in which ``rst_n`` is 0, so no
input transfer is accepted during reset. It is gated directly by the ``rst_n``
port for this reason, which makes a path from ``rst_n`` to ``s_axis_tready``
within the cycle, kept short by placing the two pins side by side.
``m_axis_tvalid`` falls one cycle into reset, from a register of ``rst_n`` next
to the output port, because the output lies across the die. Both stay 0 while
the six grid memories are cleared after reset (2,048 cycles).
``s_axis_tready`` rises 2,051 cycles after the first cycle with ``rst_n``
high. Reset returns the pending configuration to its reset values and
drops any frame in progress, with its results and grid. It also ends the
dropping of pixel beats after a missing ``tlast``, so the first pixel beat
after the clear starts a frame. The line memories are not cleared.

The pass-through ignores the reset (see below).

Pass-through
------------

``pt_out_data`` and ``pt_out_valid`` equal ``pt_in_data`` and ``pt_in_valid``
of exactly 10 cycles earlier, on every bit. The path has one flip-flop at the
west edge of the top, one in each tile and one at the east edge of the top.
These flip-flops have no reset and no enable, so the outputs are defined once
10 cycles of defined input have passed, also during reset.

Advance enable
--------------

The chain moves in lockstep under one advance enable. The top computes it from
the input FIFO, the output skid buffer, the splat's result queue and the frame
state, registers it, and sends it through a retiming tree of equal depth to
every tile's ``pipe_en``, so that all stages see it in the same cycle, Ls = 3
cycles after it was computed (``ADV_LAT`` in ``dpd_pkg``): one register in the
pipe control, one near each tile's north edge and one inside the tile. The
running-best records trail their left columns by ``BEST_LAG`` steps, the same
in every tile, which is 12 at P = 2 and 3 and 13 at P = 1. After a frame's
last column the pipe control sends 46 bubble steps (47 at P = 1, all flags
0), so that every result leaves ``u_tile_7``. They are the feeder's two
stages, 16 tile steps, ``BEST_LAG`` and a margin of 16 steps. The frame's
last result needs 30 + D of them (31 + D at P = 1), where D is the left
stream's delay of the frame gap (Frame sequence). A frame at base -8 needs 33
at P = 3, which leaves 13 in hand, and 39 at P = 1, which leaves 8.

The east units count what is still in flight. A decision to advance in cycle
t loads a result into the output buffer or the splat's queue at the end of
cycle t + 11 (3 cycles of enable, the chain step and 8 stages of fit), and
the rooms that the pipe control reads are registered from the previous
cycle, so 13 decisions are unaccounted at any time. Both queues hold 16 beats
and report room while they hold at most 3. Datapath registers that only hold when stalled
are enabled by ``pipe_en``. Registers with a reset take the reset whatever
``pipe_en`` is. Memory read data is captured by each wrapper one cycle after
its own read strobe, never under ``pipe_en``. The memory clear, the solver and
the grid reader run on enables of their own.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - count
     - contents
   * - ``u_line_feeder`` line rows
     - ``fakeram_256x128`` (16.72 x 84 um)
     - 8
     - one prior row of one half-image, 8 or 12 pixels a word
   * - ``u_grid.u_sum_0`` to ``u_sum_2``
     - ``fakeram7_2048x39`` (20.33 x 166.6 um)
     - 3
     - weight and weighted-disparity sums, one bank each
   * - ``u_grid.u_iter_0`` to ``u_iter_2``
     - ``fakeram7_2048x39``
     - 3
     - the two iterate fields, one bank each

Every macro sits behind a wrapper (``dpd_sram_256x128``, ``dpd_sram_2048x39``)
that registers the read data one cycle after each read and holds it, because
the macro's output is undefined after a cycle without chip enable. Read data
is therefore available two cycles after the request. The kit's simulation
models OR each write into the old word, so the project has its own models in
``models/`` with the same pins: a write replaces the word, a read returns the
old word (also on a write), and the output is X after a cycle without chip
enable. They serve every RTL and netlist simulation and sign-off.

The macros have a typical-corner view only, so they are timed with a 10%
derate. Their inputs need 50 ps of hold at every corner, which hold repair
meets with delay cells.

Clocking, reset and test
------------------------

There is one clock, ``clk``, and no crossing. Function mode runs it at 741 ps
with ``scan_en`` at 0, and scan shift at 10 ns with ``scan_en`` at 1. The
setup uncertainty is 25 ps and the hold uncertainty 8 ps, with 5% OCV at SS
(0.63 V, 100 C) and FF. Port delays count from the mean clock arrival at the
registers, so the clock tree's insertion delay is outside the port budgets.
Across the hierarchy the clock skew must stay within 120 ps and the insertion
delay within 650 ps.

``rst_n`` is registered once for each tile at the top, and once more for the
top's own units, so every level leaves reset in the same cycle. Each tile
registers its ``rst_n`` and ``pipe_en`` again at its north edge.

Scan is full. Every flop becomes a scan flop after the floorplan, and eight
chains are stitched by location: each runs through its segment of the top's
flops and then through the same chain of each tile, west to east (``scan_in``
on the tile's west edge, ``scan_out`` on its east edge).

The RTL writes plain enables for its registers, and synthesis turns them into
clock gates: an ``ICGx1`` for every six or seven registers at the top, and
gates of any size for up to 1,024 registers in the tile. A register that only
holds or reloads its own value while its unit has no work gets such an
enable, driven by the unit's work in flight and by reset from registers
outside the gated group, never by a phase of the frame. At the top these are
the splat's accumulator bins and the stages of the subpixel fit.

The RTL's own gates stand behind the clock-gate wrapper ``dpd_clock_gate``,
which holds one of the kit's integrated clock gates (``ICGx2``) with its test
enable tied low. There are two kinds:

* Each memory wrapper has one in front of its macro, enabled by the wrapper's
  chip enable ``ce``, so the macro is clocked only in cycles with an access.
  The macro's output is defined only in the cycle after an access, and the
  wrapper's read capture stays on the ungated clock, so the read data and
  their timing at the wrapper's ports are those of an ungated macro.
* Each tile has one at its clock entry for every register of its units,
  enabled by the tile's registered ``pipe_en`` or by reset (``enable |
  ~reset_n``). Those registers hold while ``pipe_en`` is 0, so the tile's
  function is unchanged. The pass-through bank and the registers of
  ``rst_n`` and ``pipe_en`` stay on ``clk``.

The test enables of all clock gates, those of synthesis and the RTL's own, are
joined to ``scan_en`` in layout, so every gate is open during scan shift.

Floorplan
---------

The tile and the top are sized from their synthesized netlists by the
floorplan scripts, and ``flow/README.rst`` gives the rules. In short:

* The tile starts at 62% utilization with a height three times its width. Its
  pins sit on M4 on the west and east edges, each west input level with the
  east output that feeds it, the pass-through bus lowest, the ports that the
  top reads from ``u_tile_7`` below 85 um, and the rest of the datapath above.
  ``clk``, ``rst_n``, ``pipe_en`` and ``scan_en`` are on the north edge. It
  routes on M1 to M6 with its supply pins on M6.
* The top places the eight tiles in one row along its south edge, 2.16 um
  apart, all in the same orientation. The eight line memories stand as four
  facing pairs above tiles 0 to 3, and the six grid memories as three facing
  pairs east of tile 7 from about 95 um up, with the east logic below them.
  The input stream and ``pt_in`` enter on the west edge, the output stream and
  ``pt_out`` leave on the east edge, and ``rst_n`` sits at the west end of the
  north edge beside ``s_axis_tready``. The top routes to M7, with its power
  mesh on M8 and M9 and M7 straps over the tiles' M6 straps.

Static IR drop is shared as 1.0% of the supply for the tile and 2.0% for the
top, since the two add. At the top each ``fakeram_256x128`` counts 4 mW and
each ``fakeram7_2048x39`` 3 mW, and each tile counts with the power of its
own sign-off run on the workload.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - cells
     - tile ceiling 76,000, top ceiling 64,000 (twice the plan's 38,000 and
       32,000)
   * - clock
     - 741 ps (1.35 GHz) in the main functional mode ``func``. The 1.40 GHz
       grade (714 ps, mode ``func_1400``) keeps every budget inside the
       tile, and the top's outside budgets are the same in both modes
   * - neighbour paths
     - flop to flop across the 2.16 um gap between tiles. The tile's port
       budgets give 150 ps inside each tile at each end (566 ps outside at
       741 ps less 25 ps of uncertainty, 539 ps at 714 ps)
   * - pass-through
     - 300 ps outside at the top's ports. In the tile the flop catches data
       that has crossed the tile, with 300 ps inside (416 ps outside, 389 ps
       at 714 ps)
   * - input stream
     - 330 ps outside, then a flop near the west edge
   * - output stream
     - 370 ps outside, from a flop near the east edge
   * - ``rst_n`` to ``s_axis_tready``
     - 100 ps outside for ``rst_n`` (it comes from the chip's reset
       synchronizer), 330 ps for ``s_axis_tready``, so about 286 ps for the
       gate and the wire between two pins a few um apart
   * - port registers
     - within 30 ps of the mean clock arrival (sign-off's ASAP7 rule); the
       insertion delay is published in the integration notes
   * - memory read
     - the macro's clock-to-output with 10% derate into the wrapper's register
   * - memory inputs
     - 50 ps of hold at every corner, met by hold repair
   * - throughput
     - P pairs per cycle within a frame at every width in range; a solver
       pass is 12,316 cycles, within 12,500
   * - Vt mix
     - LVT by default, SLVT at most 35% of cells
   * - hold buffers
     - under 7% of cell area
