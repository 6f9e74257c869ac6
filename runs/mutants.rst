Mutants at the top
==================

Sign-off draws 30 mutants over all modules of ``dpd_top`` (26 must be
caught) and 20 in control logic (14 must be caught). The first run, on the
first testbench, caught 22 of the 30 and showed three gaps, each of which got
a test: a reset in the middle of a grid packet (``reset`` segment 3), a frame
against its own negative for the low score clamp and a low-contrast frame for
variances below 2^8 (both in ``shifts``).

The present figures come from the mutants step of sign-off 1.6d on the RTL
and bench of commit 356e338 (run ``top_p20``, ``--only mutants -j 4``):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1099 s
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

The control draw caught all 20 (2 more were proved equivalent). A second step
on the same inputs (run ``top_p100``) gave the same verdict for every mutant.

No port sequence shows any of the seven survivors, so no test was added.
Sign-off settles such a mutant in one of two ways. A proof may show that no
output changes. Otherwise it may be set aside when all it changes is a
memory's pins while idle, reads that no output uses, or one address bit at
every access. Sign-off runs a proof step and a spread step on each survivor,
and neither finished within its CPU limit. The proof step has 20 s and left
all seven of its logs empty. The spread step has 50 s and was cut in these
frames of its search in ``top_p20``:

.. list-table::
   :header-rows: 1
   :widths: 4 22 16 12 46

   * - no.
     - change
     - rule that would settle it
     - spread step
     - why no port shows it
   * - 7
     - ``dpd_grid.sv``: bit 10 of the clear address inverted
     - proof only, since no set-aside case fits (the addresses of the
       clear's writes change)
     - frame 24, 29.5 s
     - The clear still writes 0 to each of the 2,048 addresses once, upper
       half first. ``s_axis_tready`` is low for the whole clear and every
       unit is reset with it, so nothing else uses the memories. A reset
       during the clear starts it again from address 0.
   * - 9
     - ``dpd_solver.sv``: bit 2 of the write data set in a down-neighbour
       fetch
     - set aside, pins while idle (write data with write enable 0, while
       the memory reads)
     - frame 24, 29.9 s
     - The memory takes write data only with write enable high, and the bit
       is 0 again in the next cycle.
   * - 11
     - ``dpd_tile_normalize.sv``: bit 1 of the scale for the lowest bit
       pair (tile 5)
     - proof
     - frame 20, 29.9 s
     - It changes the right scale only for a variance below 16 (0 to 2, or 1
       to 3). The variance 25 Sum(x^2) - (Sum x)^2 equals the sum of
       (xi - xj)^2 over all pixel pairs, so a non-zero one is at least 24,
       with one pixel a step off the other 24. A variance of 0 makes the
       window flat, with score 0 and covariance 0. An invalid window scores
       MIN.
   * - 12
     - ``dpd_sram_2048x39.sv``: sum bank 2's read register also loads after a
       write
     - proof, since no memory pin changes (the extra loads are reads that
       no output uses)
     - frame 11, 37.1 s
     - The splat's old-sum capture and the solver's weight capture both
       sample the register in the cycle after their own read loaded it. A
       memory makes one access a cycle, so a load after a write never falls
       in such a cycle. The solver's last pass writes 0 right after reading
       the same address, and that write returns the word just read.
   * - 14
     - ``dpd_tile_best.sv``: bit 11 of p1 stuck at 1 in tile 0's incoming
       record
     - proof
     - frame 13, 37.6 s
     - Tile 0 starts from the empty record, and p1 is replaced as soon as a
       score beats the best. The bit therefore survives only when all eight
       scores of a column are MIN. Then c0 is MIN, and the fit gives
       disparity 0 and confidence 0 whatever p1 holds.
   * - 22
     - ``dpd_grid_out.sv``: bank 0's comparison ``cell_set == 2'(k)``
       stuck at 1, so bank 0 reads at every issue of the grid reader
     - set aside, reads that no output uses
     - frame 32, 30.5 s
     - Bank 0 reads address 0 while the walk is in bank 1 or 2. The grid
       reader only uses the word of its own read. The next solver's first
       pass cancels held iterates (lambda 0, neighbour sum 0), and later
       passes fetch every iterate they use.
   * - 27
     - ``dpd_tile_variance.sv``: bit 30 of the partial covariance
       difference stuck at 0 (tile 5)
     - proof
     - frame 24, 34.4 s
     - It can only flip covariance bit 30. The largest variance is
       12 x 13 x 1023^2 = 163,258,524, below 2^28, so each scale is at most
       13 and the shift at most 26. The 18 bits kept then reach covariance
       bit 28 at most.

We also went through a reset during the clear, a frame offered during the
clear or the solver passes (``s_axis_tready`` stays low in both), a read
right after a write to the same address (survivor 12), constant and
one-pixel-off windows (survivor 11), windows of full contrast (survivor 27)
and tile 0's record (survivor 14). None of them shows a survivor.

The ``top_p100`` step was started with a larger patience setting. Its proof
and spread steps had the same CPU limits, 20 s and 50 s, and the spread
steps stopped at the same frames (26.9 to 39.8 s). The sign-off run of the
release build (run 9, at the configuration's patience of 3) drew the same 30,
caught the same 23 and gave its proof and spread steps the same 20 s and 50 s.
The design was not changed for any mutant.

Patience and sign-off's limits
------------------------------

Two more mutants steps of the top, one after the other with ``-j 4``, checked
the limits at both patience settings. Run ``p3`` used the configuration as
committed (patience 3) on commit a04d755. Run ``p20`` used a copy of it with
``patience = 20`` and nothing else changed, on commit ef93b67, whose RTL
differs from a04d755's only by the range assertions, which the mutant step
reads without.

.. list-table::
   :header-rows: 1

   * - run
     - patience
     - verdict
     - time
   * - ``p3``
     - 3
     - OPEN, 23 of 30 caught, the same seven survivors
     - 926 s
   * - ``p20``
     - 20
     - OPEN, 23 of 30 caught, the same seven survivors
     - 911 s

Every mutant got the same verdict in both runs. The command lines that
sign-off wrote beside the logs are the same in both runs but for the folder.
For survivor 11 they read:

.. code-block:: text

   p3   proofs/proof11.log.cmd   prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof11.blif; strash; miter proof.aig; scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
   p20  proofs/proof11.log.cmd   prlimit --cpu=20 --core=0 yosys-abc -c 'read_blif proof11.blif; strash; miter proof.aig; scleanup; &get; &lcorr; &scl; &scorr; &put; dprove -r -m -j -F 2 -V 0 -A 8 -E 500'
   p3   proofs/spread11.log.cmd  prlimit --cpu=50 --core=0 yosys-abc -c 'read_blif spread11.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr'
   p20  proofs/spread11.log.cmd  prlimit --cpu=50 --core=0 yosys-abc -c 'read_blif spread11.blif; strash; scleanup; &get; &lcorr; &scl; &put; pdr'

All seven survivors have ``--cpu=20`` for the proof and ``--cpu=50`` for the
spread search at both settings, and all fourteen proof logs are empty.
Sign-off's help says that patience multiplies every tool's time-out, so on
this design these two limits do not follow it. The spread searches were cut
here:

.. list-table::
   :header-rows: 1

   * - survivor
     - ``p3``
     - ``p20``
   * - 7
     - frame 24, 29.9 s
     - frame 25, 28.9 s
   * - 9
     - frame 24, 30.4 s
     - frame 20, 30.1 s
   * - 11
     - frame 20, 26.8 s
     - frame 18, 30.4 s
   * - 12
     - frame 11, 39.7 s
     - ended after 0.79 s with the miter's output asserted in frame 12
   * - 14
     - frame 13, 27.6 s
     - frame 31, 27.5 s
   * - 22
     - frame 32, 28.3 s
     - frame 11, 31.1 s
   * - 27
     - frame 24, 26.9 s
     - frame 18, 30.3 s

In ``p20`` the search on survivor 12 found a trace in which the change leaves
what a set-aside allows, as expected for a read register that loads after a
write. It stayed a survivor.

Own checks
----------

Sign-off's proof would settle survivors 11, 12, 14 and 27, and its set-aside
rule survivor 22. Survivors 7 and 9 fit no rule of sign-off. For each of the
seven a formal proof of our own stands in (``formal/mutants/``, ``make
mutant-proofs``). It runs the RTL and the mutant
side by side in the smallest unit where the argument holds, with the premise
that the argument rests on as an assumption, and proves with sby (smtbmc and
Yosys) by induction that the unit's outputs are equal in every cycle. A patch
rebuilds each mutant in the RTL as sign-off drew it. We took each change from
``mutants/mutants.csv`` and from its place in the mutated netlist of ``p3``
(survivor 22, for example, is bank 0's comparison alone), and compared them by
reading, not by a proof. Both copies start from zeros, as in sign-off's proof,
and reset, enables and data are free inputs. The grid memories return a free
word on every access, shared by both copies, and for survivor 12 an access
right after a read of the same address returns the word just read.
Survivors 7 and 9 change what a memory holds, so their proofs use a memory
that keeps the word at one free address exactly as the macro model does
(every access returns it, a write with ``we`` high replaces it) and returns a
free word, shared by both copies, for any other address. Because the kept
address is free, the proof holds for every address. Where two score copies multiply the same
operands, the mutant's product registers take the original's values, which
changes nothing but spares the solver a comparison of two multipliers.

Each proof is also run on a second patch at the same place that does change an
output, and must fail there, once with the proof's own assertions and once with
the outputs compared alone in a bounded search.

.. list-table::
   :header-rows: 1
   :widths: 6 20 28 10 20 16

   * - no.
     - unit
     - premise
     - proof
     - must-fail patch
     - must-fail result
   * - 7
     - the clear with the six grid memories, the splat, the solver and the
       grid reader cut out and their requests shared by both copies
     - no unit drives a memory while the clear runs (``clear_busy`` or
       the clear's write enable)
     - passes in 5 s
     - bit 10 of the clear address stuck at 0, so the upper half is never
       cleared
     - fails at step 2; sum bank 0's read word differs at step 2,053
   * - 9
     - the solver with the three iterate banks, the clear's and the grid
       reader's requests free
     - the clear does not write in a cycle in which the solver reads an
       iterate bank
     - passes in 13 s
     - bank 2's write enable set in a down-neighbour fetch, which writes 0
       over the neighbour's iterate
     - fails at step 1; the kept word differs at step 2
   * - 11
     - normalization and score of one window pair
     - a valid window's right variance is 0 or at least 24
     - passes in 4 s
     - the scale constant of the pair 2 to 3 (right variances 16 to 63)
     - fails at step 1; outputs differ at step 6
   * - 12
     - sum bank 2 with the solver
     - the clear and the splat never request the bank together, neither does
       while the solver runs or drains, an idle unit drives 0
     - passes in 22 s
     - ``ce`` stuck at 1 in ``ce & ~we``
     - fails at step 36, where the register takes the word of an idle cycle
       just before the solver uses it
   * - 12
     - sum bank 2 as the splat reads it
     - one unit at a time on the bank, an idle unit drives 0
     - passes in 3 s
     - ``ce & we`` (``we`` not inverted)
     - fails at step 5; the word the splat takes differs at step 6
   * - 12
     - the splat alone, twice, the second copy seeing a free word in every
       cycle but those in which it takes the bank's word
     - none
     - proved by abc's ``dprove`` in 17 s
     - the free word let in one cycle early
     - not equivalent, the outputs differ in frame 20
   * - 14
     - lane 1's running best through the eight tiles, and the fit
     - tile 0's west record and its incoming register hold the empty record
     - passes in 47 s
     - bit 11 of c0 stuck at 1 in tile 0's incoming record
     - fails at step 1; outputs differ at step 23
   * - 22
     - the grid reader with the three iterate banks
     - no other unit drives the iterate banks while the grid reader reads
     - passes in 5 s
     - bank 0's comparison inverted
     - fails at step 2; the grid packet differs at step 9
   * - 27
     - variance, normalization and score of one window pair
     - a valid variance is below 2^28
     - passes in 5 s
     - bit 28 of the same difference stuck at 0
     - fails at step 2; outputs differ at step 8

These figures come from ``make -f formal.mk mutant-proofs -j 3`` on commit
8190c1b, which passed in 8 min 19 s with every proof, must-fail case and
premise check below. The proof times are sby's and abc's wall-clock times in
that run; the must-fail case of the splat's use took 107 s. The rows of
survivors 7 and 9 come from ``make -f formal.mk mutant-proofs -j 2`` on commit
4b0e020, which passed in 13 min 19 s with every case and premise check,
survivor 7's must-fail search alone taking 9 min.
The RTL is read with its range assertions taken as true, because yosys-slang
has no ``$isunknown``; the logic is read as synthesis reads it.

Survivor 12 is proved in three parts. The solver's side holds the whole
argument for the solver. On the splat's side one proof shows the mutant's
register equal to the original's in every cycle in which the splat takes the
word (``read_pipe[2][2]``), and a second shows that the splat's outputs depend
on the word in no other cycle. The second runs abc's ``dprove`` on the model
that sby builds, because an induction by smtbmc over two whole splats did not
end within 10 minutes. For the solver's side the bounded search on the
outputs alone must compare two copies of the divider and did not end within
10 minutes, so that case has no such search.

Survivor 7's proof follows both clears. While a clear runs, each copy's kept
word is 0 once that copy has written its address, and while the clear is idle
the two kept words are equal. The original writes address n in its n-th write
and the mutant n with bit 10 inverted, so after a complete clear both words are
0 and every later read returns the same word. A reset in the middle of a
clear leaves the words unrelated until the next clear ends, and the proof
allows that. The splat, the solver and the grid reader are the same logic in
both copies and see the same read words, which is what the proof shows, so
they are cut out and their requests shared (as the solver's requests are in
survivor 22's proof). The must-fail search is pinned to one sequence, because
the clear alone takes 2,048 cycles: word 1 is written to address 1,500 of sum
bank 0, a reset follows, the clear runs to its end and the address is read.

Survivor 9's proof holds every register of the two solvers equal but bank 2's
write data, which may differ in bit 2 only in a cycle with a read request. The
bank reads in that cycle, and the macro takes write data only with ``we``
high. A down-neighbour fetch comes in the second pass at the earliest, about
12,300 cycles after a start, so both must-fail runs start the two copies from
the same free state rather than from reset.

Premises on the bench
---------------------

``tb/dpd_premise_checks.sv`` asserts each premise, bound into
``dpd_tile_normalize``, ``dpd_top`` and ``dpd_grid``. The checks start after
the first reset, and tile 0's incoming register is checked from its second
advance on, because the first advance loads it from its power-up value. The
testbench folder is locked, so the premises of survivors 7 and 9 are asserted
by ``formal/dpd_clear_premise_checks.sv``, bound into ``dpd_grid`` in the same
way.

Sign-off's design check refuses a bench that binds into the design. On a copy
of the design description with the file in its bench list, ``--only
design,bench`` gave ``fail bench/inside`` for the three binds, while all eight
bench runs passed with the checks. The file is therefore not in
``designs/dpd_top.json``, and sign-off's bench runs without it. ``make premise-checks`` builds the top's bench with
both files from the design description's files and runs all eight runs with random start
values; all eight pass. ``make premise-fails`` builds copies of the RTL that
break one premise each, and each stops on its own assertion:

.. list-table::
   :header-rows: 1

   * - bad input
     - run
     - message
   * - right variance plus 1 (``dpd_tile_variance``)
     - ``shifts``
     - premise 11: variance 602196 or 1 is neither 0 nor at least 24
   * - left variance with bit 28 set
     - ``workload``
     - premise 27: variance 274923440 or 12047796 is not below 2^28
   * - tile 0's empty record with bit 11 of p1 set (``dpd_top``)
     - ``workload``
     - premise 14: tile 0's west record ... is not the empty one
   * - every incoming record with bit 46 set (``dpd_tile_best``)
     - ``workload``
     - premise 14: tile 0's incoming record ... is not the empty one
   * - the solver started by the first result (``dpd_grid``)
     - ``workload``
     - premise 12: the sum banks' requests break the one-unit rule
   * - the grid reader started with the solver (``dpd_grid``)
     - ``workload``
     - premise 22: the grid reader reads while the solver or the clear
       drives the banks
   * - the solver's iterate read enables held at 1 in reset
       (``dpd_solver``)
     - ``workload``
     - premise 7: a unit drives the grid memories while the clear runs
   * - the solver's iterate read enables held at 1 while it is idle
       (``dpd_solver``)
     - ``workload``
     - premise 9: the clear writes while the solver reads iterate banks 111

Not covered
-----------

- Survivor 22's proof ends at the iterate banks. After the grid packet, bank
  0's read register holds a word that the original would not hold. That the
  next solver never uses it, because its first pass cancels held iterates and
  later passes fetch every iterate they use, is not proved. We tried two
  solvers with their banks, the second copy's read registers free while the
  solver is idle. abc's ``dprove`` reduced the 2,659 registers to 870 and
  stayed undecided after 15 minutes, and ``pdr`` on the rest after 10. An
  induction would need the walk's position to say which held iterates are
  still in use.
- Survivor 14's proof starts tile 0's incoming register at the empty record.
  The first advance after power-up uses the register's power-up value, and the
  bench does not check that advance.
- Survivor 7's proof cuts out the three units and relies on the argument
  above that they act alike in both copies. It starts from the state after a
  complete clear, and the bench checks its premise from the first reset on.
  Before the first reset the clear's registers hold their power-up values,
  and the two copies could clear different halves.
- Survivor 9's must-fail runs start from a free state, which need not be one
  that the solver reaches from reset.
- The memories of survivors 7 and 9 are a model of the macro's behaviour. The
  proofs do not read the macro's own model (``models/fakeram7_2048x39.v``).

In release 1.1 (run 11, commit 5e85b63) the 'all' draw stayed at 23 of 30.

Release 1.2's draw
------------------

The gates and enables of release 1.2 add expressions to the RTL, so the
draw moves. On run 12's RTL (commit 5bfe048) sign-off 1.6d draws 30 mutants of
which the benches catch 21 (bar 26), at the base and after the ECO alike:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 3309 s
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
           pass control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

The ECO's top draws the same 30 mutants on the patched copy and keeps the same
survivors at the same places, because the patch changes only a reset value of
the input stream. That held in runs 11, 12 and 13.

Seven of the nine survivors are release 1.1's, one number higher, since a
mutant of the new clock-gate wrapper takes number 1: 8 is 1.1's 7 (the clear's
address bit 10), 10 is 9 (the solver's write data), 12 is 11 (the
normalization scale), 13 is 12 (sum bank 2's read register), 15 is 14 (tile
0's incoming record), 23 is 22 (the grid reader's bank 0 comparison) and 28
is 27 (covariance bit 30). Each is the same change at the same place, and
the own proofs of this record cover them; ``make mutant-proofs`` passed on
this RTL in run 12, with survivor 14's proof stating the subpixel fit's new
load registers equal in both copies.

Two survivors are new, and neither has an own check:

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - no.
     - change
     - why no port shows it, as far as we can tell
   * - 1
     - ``dpd_clock_gate.sv``: the clock inverted at the gate cell's CLK pin
       in the wrapper of line memory ``g_image[1].g_row[2]``
     - The gate then passes the falling edge, so the macro takes each access
       half a cycle early, from inputs that registers hold over the whole
       cycle. The read capture still samples it at the next rising edge. That
       only fails when the same memory is accessed in two cycles in a row,
       which the line feeder never does, since a word spans four beats. It is
       not a case that sign-off's set-aside rules name.
   * - 5
     - ``dpd_tile_column_sums.sv``: bit 9 of ``sum_left_product``'s hold
       value stuck at 0 (tile 3)
     - Behind the tile's entry gate the register holds only in reset, when
       the gate opens while ``pipe_en`` is low. The value it then takes
       reaches the column sums in the first step after reset, with
       ``valid_product`` low, so that step's score is not valid.
   * - 99, 109 (control draw)
     - ``enable`` stuck at 1 in tiles 7 and 6's variance and column sums
     - The same hold branch, taken only in reset. The control draw passes
       (18 of 20, bar 14).

The mutant that sign-off proved equivalent in the 'all' draw is 20, the
tile entry gate's reset term stuck so that the gate stays open, which only
costs power. The 'all' draw stands at 21 of 30 in ``signoff/pending``. The
tile's own draw, over the tile's RTL with its entry gate, passes with 28 of
30 and 19 of 20.

At the tile level the same RTL passes both draws. A mutant of the tile sits in
all eight copies at the top, so an inverted pass-through valid cancels out
there. The tile's own bench (``tb/dpd_tile_tb.sv``) is therefore the design
bench of the tile's sign-off.

Survivor 1 and the widths run
-----------------------------

Survivor 1 was first taken to be harmless, because a word of the line memory
spans four beats. A premise check bound into the top's bench, asserting that
no line memory is accessed in two cycles in a row, showed otherwise: it held
on seven runs and failed on ``widths``. A row whose beat count leaves 1 when
divided by 4 ends on a word of one beat, and the next row's first word is
accessed in the very next cycle. The 1,921-pixel frame of that run is such a
width, and a line memory clocked on the falling edge then returns address 0's
word in place of the row's last word. The run still passed, because that
frame has base 0, and the last right-image column then reaches no scored
output. The premise check was not kept, since its premise is false.

The widths run got a fourth frame (commit e029769): 769 pixels, the narrowest
such width above the minimum of 768, with base -4, lambda 16 and N = 1. Its
rows end on a one-beat word, and with base -4 the last column reaches a
scored output. The RTL passes the run. A hand-built copy of the mutant (the
line feeder's wrapper of ``g_image[1].g_row[2]`` with the gate's clock
inverted) fails it with 8 wrong beats. Sign-off's mutant check on that
commit's RTL and bench (``--only mutants``, patience 3, 17 minutes at 4 jobs)
catches it:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1028 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

The remaining survivors are 5, 8, 10, 12, 13, 15, 23 and 28, as before.
Survivor 5's sign-off text names lane 1 of tile 3:
``u_tile_3.g_column[1].u_column_sums.sum_left_product[9] stuck at 0 in 'if
(enable) begin'`` (pin A of the enable's multiplexer, the hold value).
Release 1.2's own sign-off runs (runs 12 and 13) read the bench without the
fourth frame and score 21 of 30.

Survivor 5's proof
------------------

Survivor 5 has its own proof since commit 72846be (``make mutant-m5``, part
of ``make mutant-proofs``). ``check_m5.sv`` runs the RTL and the mutant side by
side from the tile's column registers, which both copies share, through the
column sums of all three lanes, the window, variance, normalization, score
and running best. A free constant picks the lanes that carry the mutant, so
every subset of tile 3's lanes is covered. The one premise is the entry
gate's: every step of the model is an edge of the units' clock, which comes
only with ``enable`` high or in reset. Induction proves ``east_best`` equal.
Its invariants say that a sum that differs never sits beside a high valid
flag, and that every register from the window on is equal wherever its
valid flag is high. The mutant copy's products in the variance and score
stages are tied to the original's when their factors are equal, as in
survivor 28's proof.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - must
     - result
   * - proof, induction at depth 1
     - pass
     - PASS, 114 s
   * - bit 9 cleared in the loaded value, the proof's assertions
     - fail
     - FAIL at step 2
   * - the same, outputs alone, bounded search of 15 steps
     - fail
     - FAIL at ``outputs``, step 14
   * - the mutant with the gate premise left out
     - fail
     - FAIL at step 3
   * - premise check on every run of the top's bench
       (``formal/dpd_tile_premise_checks.sv``)
     - pass
     - BENCH PASS on all eight runs
   * - the same with the tile's gate held open (``formal/premises/p5.patch``)
     - stop on the premise
     - stopped with "premise 5:" in the workload run

The whole target took 3 minutes 15 seconds. Its limits: the bounded output
search holds the left columns at one grey level, repeats a right column and
keeps enable and reset high, because on a free stream it had no answer
within 7 minutes; the window's invariants assume its history depth of two
steps at three lanes; and the step from tile 3's outputs to the top's is
argued, not proved, since the tile's other outputs (the column streams, the
pass-through bank and the scan chain) do not depend on the sums.

Own checks by survivor
----------------------

Since commit 72846be every survivor of main's draw has an own check that
passes and a must-fail case that fails, and survivor 1 is caught by the
bench. The proofs are in ``formal/mutants/`` and run in ``make
mutant-proofs``, which ``make signoff`` and ``make ci`` include. Each premise
is asserted on every run of the top's bench by the file named.

.. list-table::
   :header-rows: 1
   :widths: 8 8 22 36 26

   * - survivor
     - 1.1's number
     - proof
     - premise
     - premise check
   * - 5
     - (new)
     - ``check_m5.sv``
     - the units' clock has an edge only with ``enable`` high or in reset
     - ``formal/dpd_tile_premise_checks.sv``
   * - 8
     - 7
     - ``check_m7.sv``
     - no unit drives a memory while the clear runs
     - ``formal/dpd_clear_premise_checks.sv``
   * - 10
     - 9
     - ``check_m9.sv``
     - the clear does not write while the solver reads
     - ``formal/dpd_clear_premise_checks.sv``
   * - 12
     - 11
     - ``check_m11.sv``
     - a valid variance is 0 or at least 24
     - ``tb/dpd_premise_checks.sv``
   * - 13
     - 12
     - ``check_m12.sv``, ``check_m12s.sv``, ``check_m12n.sv``
     - one unit at a time on sum bank 2 (``check_m12n.sv`` needs none)
     - ``tb/dpd_premise_checks.sv``
   * - 15
     - 14
     - ``check_m14.sv``
     - tile 0 starts from the empty record
     - ``tb/dpd_premise_checks.sv``
   * - 23
     - 22
     - ``check_m22.sv``
     - no other unit drives the iterate banks while the grid reader reads
     - ``tb/dpd_premise_checks.sv``
   * - 28
     - 27
     - ``check_m27.sv``
     - a valid variance is below 2^28
     - ``tb/dpd_premise_checks.sv``

Survivors 8 and 10 fit no rule of sign-off. Survivor 23's proof leaves the
next solver's use of bank 0's read register unproved (Not covered).

Sign-off's limits at release 1.2
--------------------------------

We checked the limits again on 2026-12-21 with sign-off 1.6d. A mutants
step of the tile at patience 10, from a configuration of its own kept outside
the project, ran every proof under ``prlimit --cpu=20`` and every spread step
under ``--cpu=11``. The top's step at the committed patience of 3 ran the
proofs under ``--cpu=20`` and the spread steps under ``--cpu=50``. The proof's
limit still does not follow the patience, so both tops' mutant rows in
``signoff/pending`` stay tool rows.
