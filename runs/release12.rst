Release 1.2 (runs 12 and 13)
============================

Release 1.2 lowers the workload power of both levels with 1.1's function,
ports, outlines and limits. Run 12 built it from a clean clone of commit
5bfe048 on an empty ``build/`` with ``make signoff SIGNOFF_ARGS=--record
TOP_SIGNOFF_THREADS=7``, then ran the release bars on the same build:
``make release-tile`` and the two tops' release runs side by side, which
run 13 repeated on a rebuild of the same inputs (Release bars). The ``make signoff`` took 127 minutes: the flow
and the ECO 8, the project's checks before the tile's sign-off 37, the
tile's sign-off 13 and the two tops' side by side 69. The final DEFs of both
levels and of the ECO are byte for byte those of the development build of
the same inputs.
Later commits change records, the pending list and documents, none of the
flow's inputs.

Against run 11 (commit 5e85b63), each memory wrapper gates its macro's clock
with ``ce``, the tile gates its units at its clock entry with the registered
``pipe_en`` or reset, synthesis puts up to 1,024 of the tile's registers
behind one gate of any size, the tile's tree clusters 32 sinks a leaf, and
the splat's accumulator bins and the subpixel fit's stages at the top load
only with their work. The power budget (``power_budget.rst``) gives each
measure's result, and ``power.rst`` both runs' power by group and unit.

Development builds that decided something
-----------------------------------------

Every build below ran the whole flow and the ECO's stage from the same
sources but the one change named. The tile's own builds are in
``tile_clock_gate.rst``.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 36

   * - change
     - placed setup (ps)
     - after the tree (ps)
     - final setup / hold, flow (ps)
     - result
   * - all four measures, synthesis with up to 1,024 registers a gate at
       both levels
     - -58.5
     - -82.3
     - -4.4 / +7.5
     - The solver's divider at placement and the large gates' enables after
       the tree (``clockgate$_48/ENA``, ICGx8DC). The final miss is
       ``m_axis_tready`` into the output stream's count. The ECO's stage
       found no patch for ``cfg_iters[0]`` (best trial -32.2 ps at D).
   * - the top back to an ICGx1 for every six or seven registers (commit
       d0dbe7e)
     - -39.3
     - -85.9
     - +10.3 / +4.3
     - The ECO's stage found its patch (+4.4 ps at ``cfg_iters[0]``'s D).
       Sign-off on this build gave setup +19.3 ps and hold +2.8 ps at the
       base, +4.6 / +2.8 ps after the ECO, 174.61 mW, and the mutant score
       below. This is release 1.2's layout.
   * - enables also for the solver (1,059 registers) and the line feeder
       (310), proved (commit 9489fdd)
     - -65.0
     - -150.4
     - +5.1 / +5.4
     - The ECO's stage found no patch for ``cfg_iters[0]`` (best trial
       -11.3 ps at D, on a base with +49 ps there). Taken out again (commit
       fa49d12).

The ECO changes the reset value of ``cfg_iters[0]``, whose D input comes
from the input port ``s_axis_tuser`` or ``s_axis_tvalid`` through seven or
eight gates. A patch puts an XOR2 of the kit's LVT spares at D, or in place
of the gate that drives D. Those cost 40 to 60 ps on these bases, which is
more setup than the base left there twice out of three. The release keeps
the build on which the patch fits; the margin at that register stays small
(+4.4 ps in the stage's judgement, +4.6 ps over the whole ECO top at sign-off).

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - run
     - ``dpd_tile``
     - ``dpd_top`` (base)
     - ``dpd_top`` after the ECO
   * - ``make signoff``
     - SIGNOFF PASS, 26 passed
     - SIGNOFF OPEN, 27 passed, open: mutants (pending)
     - SIGNOFF OPEN, 28 passed, open: mutants (pending)
   * - ``--release``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF FAIL, 28 passed, failed: mutants (run 13)
     - SIGNOFF FAIL, 29 passed, failed: mutants (run 13)
   * - setup / hold slack
     - +3.4 / +4.4 ps (1.1: +5.1 / +5.9)
     - +19.3 / +2.8 ps (1.1: +25.8 / +1.5)
     - +4.6 / +2.8 ps (1.1: +25.3 / +1.5)
   * - workload power at TT, goal
     - 11.44 mW, at most 12.5 (1.1: 14.58)
     - 174.61 mW, at most 190 (1.1: 243.35)
     - 174.61 mW, at most 190 (1.1: 243.35)
   * - IR drop, VDD / VSS
     - 0.26% / 0.31%
     - 1.02% / 1.04%
     - 1.02% / 1.04%

The power goals are sign-off goals of the project's configurations, and each
run's ``goals`` check passes. The lock check has nothing to compare in a
clone outside the project's folder; ``signoff lock`` passes in the project.
Excerpts are in ``signoff_tile.txt``, ``signoff_top.txt`` and
``signoff_top_eco.txt``, figures in ``signoff.csv``. Each top's one open
item is the mutant score of its testbench, now 21 of 30 against the bar of
26 (run record "Mutants at the top"):

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 3309 s
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
           pass control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   SIGNOFF OPEN dpd_top (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS  frozen       20 of 20 items passed, 382 s
   SIGNOFF OPEN dpd_top_eco (not signed off): 28 passed; open: mutants; not applicable: lock, antenna, rebuilt, faults, record

The tile's draw passes: 28 of 30 and 19 of 20 (1.1: 28 of 30 and 20 of 20).

The setup slack of the ECO's top fell from +25.3 to +4.6 ps. Its worst path
is the ECO's own, into ``cfg_iters[0]``, whose XOR2 spare sits at the D
input (+4.4 ps in the ECO stage's judgement). The tops' worst hold path is
+2.8 ps at FF into the write data of line memory ``g_image[0].g_row[0]``
(1.1: +1.5 ps into a grid memory). The gates in front of the fourteen
memories have their enables in time: +201 ps of setup at SS and +70 ps of
hold at FF at the worst gate (the timer's end points in the sign-off run of
the ECO's top). The tile lost 1.7 ps of setup and 1.5 ps of hold against
1.1; the repair of its input paths behind the deeper tree is described in
``tile_clock_gate.rst``.

Project checks
--------------

All of ``signoff-checks`` passed in the same ``make signoff``: floorplan (both
outlines equal to 1.0's, a wider one and a moved pin fail), layout figures,
clock tree, the implementation checks (neighbour nets 2.16 um, SLVT 16.3% and
7.6%, hold buffers 1.82% and 4.85%, utilization 67.7% and 63.8%, scan shift
with chains of 647 to 655 and 6,686 to 6,756 flops, flat timing),
equivalence of both levels and of the ECO with their failing cases, the ECO's
changed registers and their failing case, the moved-cell frozen check, the
ECO's benches, the formal proofs of the top's surviving mutants, the memory
wrappers' gate proofs, the top's enable proofs and the tile's gate proof:

.. code-block:: text

   mutant-proofs: 9 proofs passed, their must-fail cases failed, the premises held on every run of the top's bench and each premise check fired on its bad input
   gate-proofs: both memory wrappers and survivor 12's grid wrapper proved equal with their gate held open, and each gate on we failed
   enable-proofs: 2 units equal their copies with the enables forced on, and each copy that misses a load changed an output
     Of those cells 12721 are proven and 0 are unproven.                 (tile gate proof)
     Of those cells 12483 are proven and 238 are unproven.               (its must-fail case)
   tile-gate-fails: the gate enabled by enable alone leaves the flags unproved, as it must
   eco-bench: 9 passed, 0 failed
   eco-points-fails: a list without u_stream_in.cfg_iters[0] failed, as it must
   equiv-eco-fails: the base's netlist differs from the patched copy at exactly the changed registers
   frozen-fails: the moved cell failed the frozen check, as it must
   PASS flat timing: every group meets setup at SS and hold at SS and FF

Flat timing over the ECO's top and the tiles: setup +6.3 ps at SS, hold
+19.2 and +4.2 ps at SS and FF (1.1: +15.4, +15.7 and +3.2 ps), the setup at
``s_axis_tvalid`` into the top and the FF hold in the top. Clock skew across
the hierarchy is 58.1, 49.3 and 47.4 ps at SS, TT and FF, with 449.5, 340.3
and 278.8 ps of insertion (1.1: 56.2 ps and 506.5 ps at SS).

The ECO
-------

The ECO's stage found its patch on the new base: an XOR2 and an inverter of
spare group 73 for ``cfg_iters[0]`` at its D input, and an inverter and a
NAND2 of the same group in place of the AND2 that drives
``pending_iters[0]``'s D input. Eight nets were routed again and none
removed. Its netlist is proved against the patched RTL, the base fails that
proof at exactly the two registers, and the frozen and electrical checks
pass.

Release bars
------------

``make release-tile`` ran beside the tops' sign-off runs of run 12 and gave
SIGNOFF PASS with 27 passed. The two tops' release runs had started after
them when the machine was replaced, and their results were lost with it.

Run 13 repeated the release bars on a new machine. It cloned the project at
commit 571d52b, which is commit 5bfe048 with run 12's record (the recorded
figures that the release bars compare with), built both levels and the ECO
on an empty ``build/`` with ``make flow eco handoff`` (7 minutes), and ran
``make release``: the tile, then the base top and the ECO's top side by side
at 4 jobs each. A first try from a clone of 5bfe048 itself failed the tile's
``record`` check, since that commit still holds run 11's figures:

.. code-block:: text

   fail wire_length_um: 1.8185e+05, recorded as 1.9293e+05 (within 3.86e+03)
   SIGNOFF FAIL dpd_tile (not signed off): 26 passed; failed: record

Run 13's flow reports equal run 12's (placed -39.3 ps at the top and +17.0
ps in the tile, final +10.3 / +4.3 ps and +0.4 / +4.8 ps), and with run 12's
record the release bars find every recorded figure again. The tile passes. Both
tops fail on the mutant score alone, which is open under ``make signoff``
and fails under the release bars, as in 1.1: 21 of 30 at each, with the same
nine survivors as run 12. Their figures equal run 12's (setup +19.3 and +4.6
ps, hold +2.8 ps, 174.61 mW), and their ``record`` checks pass. The release
step took 115 minutes, 14 for the tile and 101 for the two tops side by
side, whose mutant checks alone took 4,868 and 5,001 seconds.

.. code-block:: text

   SIGNOFF PASS dpd_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 4868 s
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL dpd_top (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults
   FAIL  mutants      1 of 2 items passed, 5001 s
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL dpd_top_eco (not signed off): 29 passed; failed: mutants; not applicable: lock, antenna, rebuilt, faults

What was not checked
--------------------

- Memory use was not logged in runs 12 and 13.
- Run 13 ran the flow, the ECO, the hand-off and the release bars, not the
  project's own checks or the sign-off runs without the bars. Its DEFs were
  not compared with run 12's, which were lost with the machine; its flow
  reports and sign-off figures equal run 12's recorded ones.
- The data-phase power of run 12 comes from ``make data-phase-power`` on the
  development build of the same commit's inputs (its final DEFs are those of
  run 12), not on run 12's own folder.
- The solver's, the line feeder's, the input stream's, the grid reader's and
  the output stream's registers keep an ungated clock (power budget, Results
  by measure).
