Range checks
============

Synthesis of ``dpd_top`` reports nine reads that can pass the end of an
array, in the line feeder, the splat, the solver and the grid reader. Where
the index is past the end, simulation gives x and a netlist any value, so the
top's equivalence check takes such a read as don't-care. That is safe only if
the design never uses a read whose index is out of range.

Since commit f126c44 the RTL states this itself. Each of the four modules
ends with an ``always`` block of immediate assertions, and a failure is an
``$error`` that names the array, the index value and the range. The first
version of these checks (commit 5840850) was a checker file that ``bind``
placed inside the modules. Sign-off's design check refuses a bench that
reaches inside the design (``fail bench/inside``), so that file could never
run in sign-off's bench. It was removed in commit ef93b67, together with its
entry in the grid unit bench's file list.

The nine reads
--------------

Line numbers are those of commit f126c44. ``j`` is the lane (0 to 2). The
simulator's messages give the line of the ``$error`` that follows each
assertion.

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 52

   * - read
     - array
     - assertion
     - asserted premise
   * - ``main_tap_col[9 + j - main_distance]``, ``dpd_line_feeder.sv:490``
     - [0:11]
     - 522
     - index from 0 to 11 in every lane whenever ``rst_n`` and ``chain_en``
       are high
   * - ``main_tap_flags[9 + j - main_distance]``, ``dpd_line_feeder.sv:491``
     - [0:11]
     - 524
     - the same
   * - ``other_tap_col[3 + j - other_distance]``, ``dpd_line_feeder.sv:492``
     - [0:5]
     - 526
     - index from 0 to 5 in every lane whenever ``rst_n`` and ``chain_en``
       are high
   * - ``other_tap_flags[3 + j - other_distance]``, ``dpd_line_feeder.sv:493``
     - [0:5]
     - 528
     - the same
   * - ``set_ready[cell_set]``, ``dpd_splat.sv:219``
     - [2:0]
     - 484
     - ``cell_set`` at most 2 whenever ``rst_n`` is high
   * - ``set_ready[next_set]``, ``dpd_splat.sv:219``
     - [2:0]
     - 486
     - ``next_set`` at most 2 whenever ``rst_n`` is high
   * - ``iter_rdata[fetch_set]``, ``dpd_solver.sv:278``
     - [2:0]
     - 485
     - ``fetch_set`` at most 2 whenever ``rst_n`` and ``track_fetch[2]`` are
       high
   * - ``sum_rdata[here_set]``, ``dpd_solver.sv:328``
     - [2:0]
     - 489
     - ``here_set`` at most 2 whenever ``rst_n`` and ``track_compute[3]`` are
       high
   * - ``iter_rdata[read_set[2]]``, ``dpd_grid_out.sv:116``
     - [2:0]
     - 183
     - ``read_set[2]`` at most 2 whenever ``rst_n`` and ``read_valid[2]`` are
       high
   * - ``fifo[read_ptr]``, ``dpd_grid_out.sv:177``
     - [0:2]
     - 187
     - ``read_ptr`` at most 2 whenever ``rst_n`` is high

The splat's line holds two reads of ``set_ready`` under one finding, so it
has two assertions, ten in all.

The premise is "whenever the read is used" where the index comes from a
register without reset. The line feeder registers its distances from the
frame's base every cycle, and its taps reach the tiles only when ``chain_en``
loads them. The solver and the grid reader carry a cell's set down a pipeline
without reset beside a valid bit with reset, and that valid bit marks the
read that is kept (the fetch into ``next_z``, the entry into the compute
pipeline, the iterate that becomes a grid value). The splat's sets and the
FIFO's read pointer have a reset and wrap after 2, so their premise is every
cycle with ``rst_n`` high.

The reads stay in range by construction. The configuration clamps the base to
the range -8 to +8, and base -8 rounds up to ``main_distance`` 9, which puts
lane 0 at exactly tap 0. ``other_distance`` is the rounding remainder, 0 to 2.
All sets in the grid count 0, 1, 2 and wrap.

Up to commit 837dd5c the checks in the RTL had one premise fewer than the
bound checks had. Those started one cycle after the first clock edge with
the module's reset low, while these held in every cycle with ``rst_n`` high,
before the first reset too, so a run from random start values could fail at
time 0. Since that commit each of the four modules holds its checks until a
clock edge has seen its ``rst_n`` low, as the bound checks did (see "Before
the first reset").

Where they run
--------------

Immediate assertions are on by default in Verilator 5.046. A scratch module
with a failing ``assert`` stopped with its ``$error`` and exit status 1 when
built with ``verilator --binary --timing`` alone, and ran to ``$finish`` when
built with ``--no-assert`` as well. All runs below are on the RTL of commit
f126c44, in the tree of commit ef93b67, whose RTL, benches and cases had no
uncommitted change.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - run
     - checks carried
     - result
   * - top testbench, all eight runs, built as sign-off builds it
     - all ten
     - every run ends with ``BENCH PASS``, no assertion fails
   * - sign-off's design and bench checks
     - all ten, in its build
     - design 14 of 14, bench 11 of 11
   * - sign-off's coverage
     - all ten, in its build
     - pass, with 1,277 of 1,283 lines and 496 of 499 branches, and no
       uncovered one in the four modules
   * - sign-off's mutants
     - none
     - 23 of 30 and 20 of 20, as before
   * - grid unit bench (``make ci-units``)
     - the splat's, solver's and grid reader's six
     - ``BENCH PASS``
   * - four-state reset check (``make xcheck``)
     - all ten
     - failed before the first reset at commit f126c44, passes since commit
       80b4616, which lets an unknown index pass
   * - tile testbench
     - none
     - the tile holds none of the reads
   * - gate-level runs
     - none
     - the netlists contain cells only

The mutant step simulates its own flattened copy of ``dpd_top``, and neither
that copy nor the build of its bench holds any message of the checks, so no
mutant run carries them. Sign-off's bench, coverage and mutant results come
from one run in its own folder:

.. code-block:: text

   signoff run signoff/dpd_top.toml --only lock,design,bench,coverage,mutants --out (scratch folder) -j 4
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        11 of 11 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 88 s
   OPEN  mutants      1 of 2 items passed, 928 s

The top testbench was also built outside sign-off, from an export of commit
ef93b67, with the design and bench files of the design's description in its
order, and run from the export's root:

.. code-block:: text

   verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
     --x-assign unique --top-module dpd_tb -Itb -Irtl models/fakeram7_2048x39.v models/fakeram_256x128.v \
     (design and bench files)
   Vdpd_tb +verilator+seed+1 (plusargs of the run) +period_ns=0.741

All eight runs passed, and again with ``+verilator+rand+reset+2``, which
gives the registers without reset random start values. A second build with a
probe (not kept) counted the cycles in which each premise held and the range
of the index there, to show that no check is vacuous. The columns count the
cycles with ``rst_n`` high and ``chain_en``, ``track_fetch[2]``,
``track_compute[3]`` or ``read_valid[2]`` high, and give lane 0's tap indexes
in the line feeder:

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
     - 31,820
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

The splat's sets and the read pointer took 0 to 2 in every cycle with
``rst_n`` high (62,108 such cycles in the workload run). The lowest tap
index, 0, is reached in ``bases`` (base -8) and in ``malformed`` (base -12,
clamped to -8). The reset run counts one ``chain_en`` cycle fewer than the
bound checks did at commit 5840850, whose premise also took cycles with
``rst_n`` low after the first reset.

The grid unit bench was run with CI's rule and ``+verilator+rand+reset+2``.
The line feeder is not in that bench.

Failing runs
------------

Each check was seen to fail on a scratch copy of the RTL of commit f126c44 in
which a plusarg turns on one change, built exactly as above. Without any of
these plusargs the copy passed all eight runs, with and without random start
values. Lost clamp and wrap changes are the kind of error the checks are meant
for. ``other_distance`` cannot leave its range through any base, so it was
forced. The simulator stops at its first error by default, so the line
feeder's runs were repeated with ``+verilator+error+limit+2`` to show the
second read of the same index.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - change in the scratch copy
     - runs failed
     - first message
   * - stream input: no lower clamp of the base
     - malformed only
     - ``main_tap_col index -3 outside [0:11]`` at 57.507 us, then
       ``main_tap_flags index -3 outside [0:11]``
   * - line feeder: ``other_distance`` forced to 4
     - all eight
     - ``other_tap_col index -1 outside [0:5]`` at 1.923 us in workload, then
       ``other_tap_flags index -1 outside [0:5]``
   * - splat: ``down_set`` wraps from 0 to 3
     - all eight
     - ``set_ready index cell_set 3 outside [2:0]`` at 2.333 us in workload
   * - splat: ``next_set`` wraps after 3
     - all eight
     - ``set_ready index next_set 3 outside [2:0]`` at 1.966 us in workload
   * - solver: the walk's ``cell_set`` wraps after 3
     - all eight
     - ``sum_rdata index here_set 3 outside [2:0]`` at 11.084 us in workload
   * - solver: ``fetch_set`` wraps after 3
     - all eight
     - ``iter_rdata index fetch_set 3 outside [2:0]`` at 11.071 us in workload
   * - grid reader: ``cell_set`` wraps after 3
     - all eight
     - ``iter_rdata index read_set 3 outside [2:0]`` at 38.468 us in workload
   * - grid reader: ``read_ptr`` wraps after 3
     - all eight
     - ``fifo index read_ptr 3 outside [0:2]`` at 38.460 us in workload

The workload run with the ``next_set`` change ends:

.. code-block:: text

   [1966000] %Error: dpd_splat.sv:487: Assertion failed in dpd_tb.dut.u_grid.u_splat: set_ready index next_set 3 outside [2:0]
   %Error: .../dpd_splat.sv:487: Verilog $stop
   Aborting...

Every failing run exited with status 1 and without ``BENCH PASS``. The six
changes in the splat, solver and grid reader also failed the grid unit bench
with the same messages, and that bench passed on the copy without a plusarg.

Before the first reset
----------------------

The checks in the RTL fired before the first reset wherever a run started
with random values, because their only premise was the modules' ``rst_n``.
In ``dpd_top`` that is ``rst_top_n``, two registers after the port, without
reset, so it can be high at the first clock edges while the sets are still
random. The four-state reset check failed on them at commit f126c44, on
unknown sets, until commit 80b4616 let an unknown index pass. The top
testbench built as above, with ``+verilator+rand+reset+2``, still failed the
workload run at time 0 with 6 of the seeds 1 to 24, on random sets.

Commit 837dd5c adds a flag ``reset_seen`` to each of the four modules. It
starts at 0 from its declaration, is set by the first clock edge with
``rst_n`` low, and gates every check of the module beside the premise of the
table above. Nothing but the checks reads it, so synthesis removes it. The
four-state check starts it at 0 as well, and an unknown index still passes
the check, as before.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run, built as above
     - commit 4577c77
     - commit 837dd5c
   * - ``workload``, ``+verilator+rand+reset+2``, seeds 1 to 24
     - 18 pass. Seeds 2, 13, 19, 20, 21 and 22 stop at time 0 on
       ``fifo index read_ptr 3``, ``iter_rdata index read_set 3`` or
       ``sum_rdata index here_set 3``.
     - 24 pass
   * - all eight runs, seed 1, with and without random start values
     - pass
     - pass, no assertion message
   * - the eight broken copies of "Failing runs", random start values,
       seed 1
     - not run
     - each stops on its own check, at the time and with the first message
       of that table, exit status 1 and no ``BENCH PASS``
   * - the broken copy without a plusarg, ``workload``, random start values
     - not run
     - ``BENCH PASS``
   * - four-state reset check (``make xcheck``)
     - pass
     - pass, 4 of 4 cycles before reset with unknown outputs, no assertion
       message
   * - grid unit bench and the other unit benches (``make ci-units``)
     - not run
     - pass

Sign-off's function checks on the RTL of commit 837dd5c gave the same
verdicts as before, and the flags' lines and branches are all covered:

.. code-block:: text

   signoff run signoff/dpd_top.toml --only lock,design,bench,coverage,mutants --out (scratch folder) -j 4
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        11 of 11 items passed, 40 s
   PASS  coverage     3 of 3 items passed, 42 s
   OPEN  mutants      1 of 2 items passed, 843 s

Coverage counts 1,289 of 1,295 lines and 504 of 507 branches (1,277 of 1,283
and 496 of 499 before), with the same three clamps of the input stream
uncovered. The mutant draw caught 23 of 30 with the same seven survivors
(7, 9, 11, 12, 14, 22 and 27), and every control mutant was caught. The
lock check had nothing to compare in this tree and is left out above.

The broken copy is the one of "Failing runs", made again on the RTL of
commit 837dd5c (eight plusargs, one change each). Its first messages now
name the lines of that commit, for example ``dpd_splat.sv:492`` for
``next_set``.

Synthesis must not see the flags. We synthesized the top with the flow's
script, libraries and constraints against the tile's SS view of run 10, at
four threads, once from the RTL of commit 4577c77 and once from that of
commit 837dd5c. The first gave the cell report of run 10. The netlists, cell
reports and timing reports of the two are the same byte for byte, and so is
the equivalence check's reference of the top. Synthesis warns once for each
flag that cells do not hold its start value, and its register record and the
stages that guide the equivalence check list the four flags as removed
because nothing reads them. Apart from run times and those lines, nothing
differs.

The formal proofs read the RTL with yosys-slang after the range assertions'
``$isunknown`` terms are replaced by 1'b1. Read that way, each of the four
modules alone has one more flip-flop, the flag, which only feeds the
assertion cells. With the formal cells removed, the four modules have the
same cells and wires at both commits. ``make mutant-proofs`` passed on the
RTL of commit 837dd5c (6 min 14 s at ``-j 2``): the seven proofs pass, their
must-fail cases fail, the premises hold on all eight runs and each premise
check fires on its bad input.

Open
----

* No check fired in a normal run, so none of the nine reads was seen out of
  range. The checks judge only the states that the runs reach, and no proof
  covers every reachable state. The mutant runs and the gate-level runs do
  not carry them.
* The checks are quiet until their module's first reset. A design whose
  reset never reaches a module leaves that module unchecked.
