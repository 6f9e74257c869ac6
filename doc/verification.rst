Verification
============

The design is checked against a bit-exact Python model of the specification
(``model/dpd_model.py``). The model writes the stimulus and the expected output
of every testbench run into ``tests/cases/`` (``tests/gen_cases.py``), and the
top testbench compares every output beat with it. The testbench was written
from the specification and the interface description, not from the RTL.

Reference model
---------------

The model takes input beats and returns output beats, frame by frame, with the
configuration, malformed-frame and reset rules of the specification. Scores
are computed on the continuous column stream with the parity rule, so the
model does not copy the RTL's structure. Its unit tests
(``model/test_dpd_model.py``, run by pytest) check the score against
floating-point ZNCC (within 2% plus 1.3 LSB on random windows), a fast numpy
path against a slow scalar one, recovered disparities, the fit's sign, the
splat bounds, the solver, clamping, padding and ``tlast`` handling. Each of
three deliberately broken copies of the model failed at least one test.

Top testbench
-------------

``tb/dpd_tb.sv`` drives ``dpd_top`` through its ports only. It reads
``tests/cases/RUN/inK.hex`` and ``outK.hex`` for each segment K, applies reset
between segments, and checks in every run:

* every output beat (``tdata``, ``tuser``, ``tlast``) in order
* ``s_axis_tready`` is 0 in every cycle with ``rst_n`` low and during the
  2,048-cycle memory clear, and rises within 2,100 cycles
* ``m_axis_tvalid`` is 0 from the second cycle with ``rst_n`` low and during
  the clear
* AXI4-Stream stability while the sink stalls
* ``s_axis_tready`` stays 0 from a frame's last beat until its grid packet's
  last beat has been taken
* the frame gap of every frame, the cycles with ``s_axis_tready`` low after
  its last pixel beat: exactly G of the specification (Frame sequence) for the
  frame's width, base and N, plus the made-up beats after an early ``tlast``,
  and at least that when the sink stalled during the frame. Each gap is
  printed on a ``FRAME_GAP`` line.
* no output ahead of its input, and none after the last expected beat
* the pass-through latency of each of the 257 bits, also through reset

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - a textured 48-row frame with a smooth disparity field, source and sink
       always ready; prints the four figures
   * - ``widths``
     - four back-to-back frames of width 1,000, 1,921, 2,048 and 769, each
       with its own W, N, lambda and base; full rate on each. The 769-pixel
       rows end on a line-memory word of one beat, so a line memory is
       accessed in two cycles in a row at each row end, and with base -4 the
       last column reaches a scored output
   * - ``backpressure``
     - source gaps and sink stalls from a seed, and one-cycle stalls at every
       phase of a memory word on both streams
   * - ``reset``
     - a full frame, a reset after 90% of a frame, a frame with the reset
       configuration offered in the first cycle after reset, a reset in the
       middle of a grid packet, and a frame after it
   * - ``malformed``
     - early ``tlast``, missing ``tlast`` with dropped beats, a configuration
       in mid-frame and out-of-range fields
   * - ``shifts``
     - uniform disparity in bands at every integer and half-integer shift from
       -4 to +3, a negative image (scores at the low clamp) and a low-contrast
       frame (small variances)
   * - ``bases``
     - base -8, base +8, and base 0 with disparity near +6 (the parity rule),
       one with an odd width
   * - ``grid``
     - a flat frame, lambda 0, lambda 255, N = 0 with empty grid columns

Figures printed by the testbench:

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
   * - ``sustained_rate_pct``
     - accepted pixel beats over cycles from a frame's first to last pixel
       beat, source and sink always ready
   * - ``solver_iteration_cycles``
     - cycles from the last result beat to the first grid beat, divided by
       N + 1. It counts the splat's last flushes and the grid reader's start
       too, so it is an upper bound on one pass.
   * - ``passthrough_latency_cycles``
     - the largest latency over the 257 pass-through bits
   * - ``passthrough_latency_spread_cycles``
     - largest minus smallest latency over the 257 bits

The top's seven surviving mutants of release 1.1 (7, 9, 11, 12, 14, 22 and
27) change no port that a test could reach. Release 1.2's draw holds the same
seven, numbered 8, 10, 12, 13, 15, 23 and 28, and two new survivors in the
clock-gate wrapper and behind the tile's entry gate (1 and 5). Survivor 1,
a line memory clocked on the falling edge, fails when a memory is accessed
in two cycles in a row, which happens where a row ends on a word of one
beat. The widths run's fourth frame (769 pixels, base -4) is of that kind and
catches it. Survivor 5 has a proof of its own, with the entry gate as its
premise (run record "Mutants at the top"). Sign-off's own proof does not finish on them,
and 7 and 9 fit none of its rules. We prove each with sby against the RTL in
the smallest unit where its argument holds, under a stated premise, and make
each proof fail on a mutant at the same place that does change an output
(``make mutant-proofs``). Survivors 7 (the order of the clear's writes) and 9
(write data while an iterate bank reads) are proved with a memory that keeps
the word at one free address, so the proofs cover what the memories hold.
Every premise is asserted in ``tb/dpd_premise_checks.sv`` or, for 7 and 9,
``formal/dpd_clear_premise_checks.sv``, and for 5
``formal/dpd_tile_premise_checks.sv``, all bound into the design. Because
sign-off's bench may not bind into the design, these files run in a build of
the top's bench of their own, over all eight runs. The run record "Mutants at
the top" lists the units, the premises and what the proofs leave out.

Clock enables that only save power are proved the same way (``make
enable-proofs``). A patch forces the unit's enables on, which gives back the
unit as it was without them, and the RTL must equal that copy at every
output from reset. A second patch at the same place drops one cause of a
load and must change an output:

.. list-table::
   :header-rows: 1

   * - unit
     - enable
     - proof
     - must-fail case
   * - ``dpd_splat``
     - ``acc_load`` of each accumulator bin, a lane adding to the bin
     - abc's dprove, which pairs the two copies' registers
     - lane 2 ignored, an output differs at step 13
   * - ``dpd_subpixel``
     - ``stage_en``, a stage loads after the stage ahead of it, the fit
       stage after a chain step or a change of ``cfg_base``, every stage
       in reset
     - induction at depth 3 over every register of the two copies (the
       outputs alone are not inductive at that depth)
     - ``cfg_base`` change ignored, an output differs at step 22

The bubble steps after a frame's last column (Advance enable) show at no
port either. ``tb/dpd_bubble_check.sv``, bound into the top and built the
same way (``make bubble-steps``), counts for every frame the advances that
take a column and the bubble steps after the last one, prints them on a
``BUBBLE_STEPS`` line and asserts the specification's count. Every frame of
the eight runs meets it, and ``make bubble-steps-fails`` requires the
workload run to stop when the check expects one step fewer (run record
"Frame gap").

Tile testbench
--------------

``tb/dpd_tile_tb.sv`` drives one ``dpd_tile`` through its ports and is the
design bench of the tile's sign-off. ``tests/gen_tile_cases.py`` writes its
cases to ``tests/cases/tile/RUN/``: ``rst_n`` and ``pipe_en`` for every cycle,
the west inputs for every step, and the east outputs expected after every
event. The expected outputs follow the scoring and running-best rules of the
specification and the tile's port timing in the interface description. The
generator computes them on the column stream and knows nothing of the RTL's
stages. In the workload run it also compares every score of the tile with the
reference model's.

The bench follows the tile's registered ``rst_n`` and ``pipe_en`` to count
steps and events. An event is an edge at which the tile steps or at which a
reset first acts, and every output must hold between events. In every cycle
the bench checks:

* the east flags, which a reset clears until new columns arrive
* the east columns from the second step on, also through resets, because the
  column registers have no reset
* the east records from the second step on. The record of the first step
  after a reset is skipped, since its score may have been complete before the
  reset. A column that was inside the tile when the reset came meets its
  record with MIN.
* the pass-through, one cycle behind on every bit, also during reset

``scan_out`` is not compared, because scan insertion connects it to the
chains in the final netlist. The west inputs carry random values in cycles
without a step, except in the workload run, where they hold as a neighbour's
outputs do.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - tile 3 (shift -1) through the top's workload frame: 36,864 columns and
       45 bubble steps at one step per cycle, with the records of tiles 0 to 2
       from the model's scores, then 43,628 idle cycles for the rest of the
       top's frame period. Power takes its activity from this run.
   * - ``mixed``
     - 3,000 steps of random and structured columns with every pair of flag
       values, flat, faint, sparse and full-scale windows, random stalls, and
       random ``pipe_en`` during the first reset
   * - ``reset``
     - nine resets in mid-stream with ``pipe_en`` low, high or random while
       ``rst_n`` is low, so that some resets take one more step as they start.
       Mostly empty records meet the first scores after each reset.

Over the three runs the valid windows reach every leading bit of a variance
from 4 to 27 and all 192 mantissas of the root table, in every lane and on
both sides, and the generator stops if one is missing. No other leading bit
occurs, because a nonzero variance is at least 24 and stays below 2^28.
Without ``+test`` the bench runs all three in turn, as CI's unit bench does.

The workload run follows the tile's duty cycle in the top's workload, since
power takes its activity from it. In the top a frame occupies the input for
H B + G cycles, where G is the frame gap of the specification (Frame
sequence), the cycles with ``s_axis_tready`` low after the frame's last pixel
beat. The workload frame has B = 256, and its configuration beat sets base -4
and N = 2, so G is 43,675 cycles, as the top testbench measured on this frame
(commit 54c51d4), and the frame period is 55,963 cycles. The run spans that
period from its first step. Its 12,335 steps carry the frame's 12,288 column
beats, two beats of the left stream's delay and 45 bubble steps. The top's
chain takes the same frame in 12,334 steps, 12,288 column steps and 46
bubble steps with the delay among them, so the tile's run holds one step
more and one idle cycle less (run record "Frame gap"). After the bubble
steps the pipe control has no column to send (Advance enable), so the tile
stays idle until the grid packet has gone. The generator computes G from the
configuration beat and writes the remaining 43,628 cycles into the case, and
the bench plays them after the control lines with ``rst_n`` high and
``pipe_en`` low. The west inputs hold, as a neighbour's
outputs do, and the pass-through carries a new random word every cycle, as it
does in the top testbench. Every east output is compared with the last step's
in each idle cycle, and the bench refuses a case whose last step leaves an
output uncompared.

Up to commit 9795b71 the run took the gap as 43,175 cycles, from a formula
that left out the line feeder's two rows after the last input row, and played
43,130 idle cycles (41.1 us in all). On that run sign-off's power check gave
14.18 mW on run 7's tile layout (commit eb457ca, corner TT), where the frame
alone had given 44.78 mW, and 14.22 mW on the release layout (run 9). The idle
cycles draw about 5.4 mW, more than half of it in the clock tree and its gates
and about 0.9 mW in the pass-through flops. The run with the corrected gap
lasts 41.5 us (55,983 cycles). On a later tile layout with spare cells, from a
flow run that matches no commit (run record "Frame gap"), sign-off's power
check gave 14.31 mW on it (commit 22ee05b) against 14.39 mW on the earlier
run, so the 498 extra idle cycles cost 2.0 nJ, 5.4 mW while they last. The
tile of release 1.1 (run 11, commit 5e85b63) draws 14.58 mW on it in the tile's
sign-off, and that of release 1.2 (run 12, commit 5bfe048) 11.44 mW. The
top's workload run, in which the tile drew 13.21 mW, lasts 46.0 us (62,131
cycles). It now holds 6,148 cycles more than the tile's run, all but one of
them in the memory clear after reset (2,051) and the top testbench's drain
window after the grid packet (4,096). Before the correction the difference was
about 6,600 cycles.

The tile's sign-off function checks on commit eb457ca gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - all three runs pass, in 0.64 s (workload, 55,485 cycles), 0.13 s
       (mixed) and 0.03 s (reset) of simulation
   * - coverage
     - 100% of 240 lines and of 87 branches
   * - mutants
     - 28 of 30 over all modules and 20 of 20 in control logic

Both survivors hold the ``flat`` flag at 0, once in lane 2's normalization and
once in lane 0's score. They change no output. A variance of 0 gives the
mantissa 0, whose root in the table is 0, so the two products give the score
0 just as the flag does. The proof step did not settle them within its time.
Two other draws (``--seed`` 2 and 3) caught 29 of 30 and 20 of 20, and each
left one survivor of the same kind. The reset run also failed on hand-made
copies of the tile without the reset of the enable, of the window's valid bits
or of the score's last valid bit. The workload run failed on a copy whose
record register clears after 20,000 cycles without a step, which the run
without the gap had passed.

With the corrected gap (commit 22ee05b) the bench check passes again, its
workload run now 55,983 cycles long, and coverage stays at 100% of 240 lines
and of 87 branches. The mutants were not drawn again.

ECO of release 1.1
------------------

The ECO's checks run on the patched copy of the sources in ``build/eco/src``
(``eco.mk``). The model's tests and every run of the top testbench pass there,
with one more run, ``reset_iters``: a frame after reset with no configuration
beat, whose grid packet the model gives at N = 3. On the frozen RTL that run
fails at its first grid beat (runs/eco_test.rst). The equivalence check names
the changed registers, proves the ECO's netlist against the patched RTL
through the patched synthesis, and shows that the base's netlist differs from
the patched synthesis (runs/eco.rst). The ECO's sign-off runs the same bench,
coverage and mutant checks on the patched copy as the base top's.

For the base's netlist, the equivalence checker pairs its registers with those
of the patched synthesis by name, as it does for the changed registers. The
check must end not equivalent with a trace at ``cfg_iters[0]`` and one at
``pending_iters[0]`` and no other difference, and an undecided or equivalent
verdict fails it. The same copy of the base's netlist must also pass against
the base's own synthesis, so that the preparation of the copy (scan ports
removed, spare flops taken out of the idle scan chains) is shown to keep its
function.

Unit benches
------------

.. list-table::
   :header-rows: 1

   * - bench
     - checks
   * - ``tb/dpd_tile_tb.sv``
     - the tile's design bench (see above), all three runs in turn
   * - ``tb/dpd_sram_tb.sv``
     - one word written twice and read back through each memory wrapper
   * - ``tb/dpd_grid_tb.sv``
     - splat, solver and grid reader against the model's grid packet, with
       dense cells near the sum limits and random result gaps
   * - ``tb/dpd_xcheck_tb.sv``
     - four-state simulation from power-up: no control output is unknown after
       reset has acted

Each bench ends with ``BENCH PASS`` on success, and each was seen to fail on a
deliberately broken copy of the design.

The top's equivalence check takes the value of an array read past its end as
don't-care. The RTL asserts for each of the nine such reads that its index
stays in range wherever the read is used, so every bench run on the RTL
carries the checks: the eight runs of the top testbench, in sign-off's bench
and coverage too, the grid unit bench and the four-state reset check. The
mutant runs, which simulate a rewritten copy of the design, and the
gate-level runs do not. Each module's checks wait for a clock edge with its
``rst_n`` low, because a run from unknown or random start values holds any
index before the first reset. With that, the four-state reset check and the
top testbench from random start values pass, and a broken copy still stops
on each check (run record "Range checks").
