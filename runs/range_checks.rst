Range checks
============

Synthesis of ``dpd_top`` reports nine reads that can pass the end of an
array, in the line feeder, the splat, the solver and the grid reader. Where
the index is past the end, simulation gives x and a netlist any value, so the
top's equivalence check takes such a read as don't-care. That is safe only if
the design never uses a read whose index is out of range.
``tb/dpd_range_checks.sv`` states this for each read as an immediate assertion
in a checker module, which ``bind`` places inside the module that holds the
read, so the RTL is unchanged. A failure is an ``$error`` naming the array
and the index value.

The nine reads
--------------

Line numbers are those of commit 5840850, where the RTL is that of release
1.0. ``j`` is the lane (0 to 2).

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 38

   * - file and line
     - read
     - array
     - asserted premise
   * - ``dpd_line_feeder.sv:490``
     - ``main_tap_col[9 + j - main_distance]``
     - [0:11]
     - index from 0 to 11 in every lane whenever ``chain_en`` is high
   * - ``dpd_line_feeder.sv:491``
     - ``main_tap_flags[9 + j - main_distance]``
     - [0:11]
     - the same
   * - ``dpd_line_feeder.sv:492``
     - ``other_tap_col[3 + j - other_distance]``
     - [0:5]
     - index from 0 to 5 in every lane whenever ``chain_en`` is high
   * - ``dpd_line_feeder.sv:493``
     - ``other_tap_flags[3 + j - other_distance]``
     - [0:5]
     - the same
   * - ``dpd_splat.sv:219``
     - ``set_ready[cell_set]`` and ``set_ready[next_set]``
     - [2:0]
     - both sets at most 2 in every cycle
   * - ``dpd_solver.sv:278``
     - ``iter_rdata[fetch_set]``
     - [2:0]
     - ``fetch_set`` at most 2 whenever ``track_fetch[2]`` is high
   * - ``dpd_solver.sv:328``
     - ``sum_rdata[here_set]``
     - [2:0]
     - ``here_set`` at most 2 whenever ``track_compute[3]`` is high
   * - ``dpd_grid_out.sv:116``
     - ``iter_rdata[read_set[2]]``
     - [2:0]
     - ``read_set[2]`` at most 2 whenever ``read_valid[2]`` is high
   * - ``dpd_grid_out.sv:177``
     - ``fifo[read_ptr]``
     - [0:2]
     - ``read_ptr`` at most 2 in every cycle

The splat's line holds two reads of ``set_ready`` under one finding, so it
has two assertions, ten in all. Every check starts one cycle after the first
clock edge with the module's own reset low.

The premise is "whenever the read is used" where the index comes from a
register without reset. The line feeder registers its distances from the
frame's base every cycle, and its taps reach the tiles only when ``chain_en``
loads them. The solver and the grid reader carry a cell's set down a pipeline
without reset beside a valid bit with reset, and that valid bit marks the
read that is kept (the fetch into ``next_z``, the entry into the compute
pipeline, the iterate that becomes a grid value). The pipeline copies hold
any value after power-up. In the grid unit bench ``here_set`` was 3 in the
second to fourth cycle of the first reset, with ``track_compute[3]`` low, so
an unqualified check would have failed there. The splat's sets and the
FIFO's read pointer have a reset and wrap after 2, so their premise is every
cycle.

The reads stay in range by construction. The configuration clamps the base to
the range -8 to +8, and base -8 rounds up to ``main_distance`` 9, which puts lane 0 at
exactly tap 0. ``other_distance`` is the rounding remainder, 0 to 2. All sets
in the grid count 0, 1, 2 and wrap.

Passing runs
------------

All ten assertions were built with the design and the bench of commit
5840850 (an export of that commit, with Verilator 5.046):

.. code-block:: text

   verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --x-initial unique --x-assign unique --top-module dpd_tb -Itb -Irtl \
     models/fakeram_256x128.v models/fakeram7_2048x39.v (design and bench files) tb/dpd_range_checks.sv
   Vdpd_tb +verilator+seed+1 +verilator+rand+reset+2 (plusargs of the run) +period_ns=0.741

Every run ended with BENCH PASS and no assertion failed. A second build with
a probe (not kept) counted the cycles in which each premise held and the
range of the index there, to show that no check is vacuous. The columns
count the cycles with ``chain_en``, ``track_fetch[2]``, ``track_compute[3]``
and ``read_valid[2]`` high, and give lane 0's tap indexes in the line feeder:

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 14 14 14 14

   * - run
     - ``chain_en`` cycles
     - lane 0 main tap
     - lane 0 other tap
     - solver fetches
     - solver entries
     - grid reads
   * - workload
     - 12,334
     - 3
     - 1
     - 18,456
     - 18,432
     - 6,144
   * - widths
     - 39,930
     - 3 to 9
     - 1 to 3
     - 30,760
     - 30,720
     - 18,432
   * - backpressure
     - 6,190
     - 3
     - 1
     - 12,304
     - 12,288
     - 6,144
   * - reset
     - 31,821
     - 3 to 6
     - 1 to 3
     - 49,216
     - 49,152
     - 21,520
   * - malformed
     - 18,570
     - 0 to 3
     - 1 to 2
     - 49,216
     - 49,152
     - 18,432
   * - shifts
     - 18,570
     - 3
     - 1
     - 55,368
     - 55,296
     - 18,432
   * - bases
     - 18,570
     - 0 to 9
     - 2 to 3
     - 55,368
     - 55,296
     - 18,432
   * - grid
     - 24,760
     - 3
     - 1
     - 67,672
     - 67,584
     - 24,576

The sets of the splat and the read pointer took 0 to 2 in every run. The
lowest tap index, 0, is reached in ``bases`` (base -8) and in ``malformed``
(base -12, clamped to -8).

CI's rule for the grid unit bench (``make ci-units``) at commit 5840850, with
``+verilator+rand+reset+2`` as CI gives it, passed with the checks of the
splat, solver and grid reader. The line feeder is not in that bench, and its
checks are inert there.

A sign-off run of lock, design and bench with ``tb/dpd_range_checks.sv``
added to the design's bench files passed all eight bench runs with the
checks, but failed the design check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/inside: 4 places where the bench reaches inside the design: tb/dpd_range_checks.sv:129 bind dpd_line_feeder, ...
   PASS  bench        11 of 11 items passed, 27 s
   SIGNOFF FAIL dpd_top (not signed off): 2 passed; failed: design; ...

The file therefore stays out of the design's bench list, and the same run
without it gave SIGNOFF PARTIAL with lock, design and bench passed. Both
runs read the working tree, with the checks as committed in 5840850 and with
uncommitted changes to ``tb/dpd_tb.sv``.

Failing runs
------------

Each check was seen to fail once on a scratch copy of the RTL, built as above,
in which a plusarg turns on one change. Without any of these plusargs the
copy passed the workload run. Lost clamp and wrap changes are the kind of
error the checks are meant for. ``other_distance`` cannot leave its range
through any base, so it was forced. The line feeder's runs used
``+verilator+error+limit+2`` to show both reads of one index.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - change in the scratch copy
     - run
     - first message
   * - stream input: no lower clamp of the base
     - malformed
     - ``line feeder main_tap_col index -3 outside [0:11] (lane 0, main_distance 12)``
       and the same for ``main_tap_flags``, at 57.507 us
   * - line feeder: ``other_distance`` forced to 4
     - workload
     - ``line feeder other_tap_col index -1 outside [0:5] (lane 0, other_distance 4)``
       and the same for ``other_tap_flags``, at 1.923 us
   * - splat: ``down_set`` wraps from 0 to 3
     - workload
     - ``splat set_ready index cell_set 3 outside [2:0]``
   * - splat: ``next_set`` wraps after 3
     - workload
     - ``splat set_ready index next_set 3 outside [2:0]``
   * - solver: the walk's ``cell_set`` wraps after 3
     - workload
     - ``solver sum_rdata index here_set 3 outside [2:0]``
   * - solver: ``fetch_set`` wraps after 3
     - workload
     - ``solver iter_rdata index fetch_set 3 outside [2:0]``
   * - grid reader: ``cell_set`` wraps after 3
     - workload
     - ``grid reader iter_rdata index read_set 3 outside [2:0]``
   * - grid reader: ``read_ptr`` wraps after 3
     - workload
     - ``grid reader fifo index read_ptr 3 outside [0:2]``

Every failing run exited with status 1 and without BENCH PASS. The six
changes in the splat, solver and grid reader also failed the grid unit bench
with the same messages.

Not covered
-----------

No check fired in a normal run, so none of the nine reads was seen out of
range. The checks judge only the states that the benches reach, and no proof
covers every reachable state. Sign-off's bench does not carry them (see
above), nor do the gate-level runs, whose netlists are flat, so that no
module matches a ``bind``. The four-state reset check and the tile bench do
not include the file.
