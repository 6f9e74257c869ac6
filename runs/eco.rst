ECO of release 1.1: reset value of N from 2 to 3
================================================

Release 1.1 changes the reset value of the Jacobi iteration count N from 2 to
3 in metal only. The RTL, model and case changes are the patches in ``eco/``.
The release is built in run 11 (commit 5e85b63, ``make signoff`` from a clean
clone on an empty ``build/``), on the base whose spares are placed after the
timing-driven placement (runs/spares_cost.rst). Run 10 (commit 1800d68) was
the first build of this ECO, on the base with spares placed before it, and is
quoted where it differs. Run 11's final DEFs of both levels and of the ECO are
byte for byte those of the development build of the same inputs.

Changed registers
-----------------

The equivalence check of the base's synthesis against the patched copy's,
with registers paired by their names less the type suffix, found exactly two
differing points, each shown by a one-frame trace, and left nothing undecided,
in both runs:

.. code-block:: text

   eco points: 2 registers differ, as expected: u_stream_in.cfg_iters[0] u_stream_in.pending_iters[0] (2 shown by a trace)

With one of the two left out of the expected list, the step fails
(``make eco-points-fails``).

Patch
-----

``scripts/eco_patch.py`` lists the patches of fewest gates for each register,
at the D input or in place of the gate that drives D. ``flow/eco.tcl`` tries
each of them against the base's parasitics, with estimates on the changed
wires, in three ways: with the leaves as named (direct), from the copy of
each leaf's signal nearest the spare group (near), and from the nearest copy
of either polarity with a spare inverter behind a complement (any). While a
trial adds slew or load misses, a spare buffer from the group nearest the
middle of the worst new wire goes on it. A trial passes with setup and hold
met at D and over the design, and no slew or load miss beyond the base's. The
passing trial with the most setup slack at D is built, and the stage stops
when none passes. Trials that end with the same wiring are listed once. Run
11's trials:

.. list-table::
   :header-rows: 1
   :widths: 18 44 10 10 10 8

   * - register
     - patch, leaves
     - setup at D (ps)
     - hold at D (ps)
     - buffers
     - passes
   * - ``cfg_iters[0]``
     - XOR2 after the base's D logic with ``rst_top_n``, direct
     - 6.4
     - 43.5
     - 1
     - yes
   * -
     - the same, near
     - 10.8
     - 43.5
     - 0
     - yes
   * -
     - **AOI22 in place of the AO22 that drives D, over two of its inputs and
       both registers' QN, direct (built)**
     - **51.1**
     - **31.5**
     - **0**
     - **yes**
   * -
     - AOI22 and XOR2 in place of the AO22, direct
     - 23.3
     - 39.5
     - 0
     - yes
   * -
     - XOR2, AOI22 and NAND2 in place of the AO22, direct
     - 26.6
     - 36.4
     - 0
     - yes
   * - ``pending_iters[0]``
     - XOR2 after the base's D logic with ``rst_top_n``, direct, near, any
     - 62.3, 65.8, 68.1
     - 49.7
     - 1, 0, 0
     - yes
   * -
     - **INV and NAND2 in place of the AND2 that drives D, direct (built)**
     - **86.9**
     - **46.1**
     - **0**
     - **yes**
   * -
     - the same with one or two more leaves, direct, near, any
     - 86.9, 80.8, 85.0, 81.6
     - 46.1 to 48.0
     - 0 or 1
     - yes

Every trial meets all four rules on this base. The patch uses three spares of
the focus groups beside the stream input: ``spare_66_aoi_a`` for
``cfg_iters[0]``, and ``spare_65_inv_small`` and ``spare_65_nand_a`` for
``pending_iters[0]``. Both D nets keep their names. Six gates were left
without loads and stay in place, disconnected and tied low: the AO22
``remap6098`` and the AND2 ``_069530_`` that drove the D inputs, and an
inverter and three buffers of their old inputs. The router changed 15 nets
and removed 4, and left every other net as it was. After extraction the flow's
timer read:

.. code-block:: text

   u_stream_in.cfg_iters[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1116.02 1062.44   53.58 (MET)
   u_stream_in.pending_iters[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1132.52 1046.34   86.18 (MET)
   Nets rerouted: 15, nets removed: 4. Worst slack: setup 24.6 ps, hold 3.3 ps. Slew or load misses beyond the base's: 0

Hold at the two D inputs is +26.8 and +46.4 ps at FF.

Run 10's slew miss
------------------

On run 10's base the built patch of ``cfg_iters[0]`` was the same AOI22 in
place of the AO22, but it took ``pending_iters[0]``'s output straight over a
new wire of about 180 um, and sign-off read 324.5 ps of slew against 320 ps at
its input. The stage then judged setup and hold only. The patches without that
wire missed setup by 13.7 and 23.8 ps, behind the late frame-load enable.

Run again on run 10's base (the same layout and patch list, commit bbf8175),
the stage finds that ``pending_iters[0]``'s output already runs through an
inverter and three buffers of the base towards the old AO22. It takes the
inverter's output, the complement, beside the group, and puts the group's own
spare inverter behind it. The direct wire of run 10 passes too once a spare
buffer sits in its middle, the stage's other way out. The first line below is
from a copy of the stage without the buffers, the others from the stage:

.. code-block:: text

   trial u_stream_in.cfg_iters[0]: fails at driver, leaves direct (...): D setup 18.4 ps, hold 50.4 ps; design 10.9 / 4.0 ps; 4 more slew or load misses; 0 buffers
   trial u_stream_in.cfg_iters[0]: passes at driver, leaves direct (...): D setup 24.3 ps, hold 50.4 ps; design 10.9 / 4.0 ps; 0 more slew or load misses; 1 buffers (spare_19_buf_large)
   built u_stream_in.cfg_iters[0]: passes at driver, leaves any (...): D setup 24.4 ps, hold 50.0 ps; design 10.9 / 4.0 ps; 0 more slew or load misses; 0 buffers

Routed and extracted, that patch has +25.7 ps of setup at D, no slew or load
miss beyond the base's, and two fewer dead gates, since the inverter and its
buffer stay in use. Sign-off's electrical check passed on that build (``signoff
run signoff/dpd_top_eco.toml --only electrical,frozen``), and its frozen check
too. A copy of the stage with only the direct leaves and no buffers stops on
the same base, as it must:

.. code-block:: text

   eco: u_stream_in.cfg_iters[0]: no trial meets setup, hold, slew and load

Equivalence
-----------

The ECO's netlist is proved against the patched RTL in two steps, since the
check straight from the RTL found no relation between the registers (still
searching after 30 minutes, with and without a named reset), while each step
alone ends in about a minute: the patched copy's synthesis against the
patched RTL, then the ECO's final netlist against that synthesis. Both pass
in run 11 (``make equiv-eco``).

The base's netlist must not implement the patched function. In run 10 that
check ended undecided and gave no trace, so it showed nothing. The check now
pairs the registers by their names less the type suffix, as the
changed-register step does, and must end not equivalent with a trace at each
of the two changed registers and at no other. The same copy of the base's
netlist must also pass against the base's own synthesis, which shows that the
copy keeps the base's function. In the copy the spare flops are taken out of
the scan chains, which stay idle with ``scan_en`` held at 0, because a paired
check cannot match flops that the synthesis lacks. Both checks leave out the
search for pulses on clocks and clears, since the copy's scan inputs read
registers that nothing reads in the synthesis. The traces do not depend on
that search. Each check takes about 5 s at 8 threads:

.. code-block:: text

   equivalence: the base's dpd_top against the patched copy's synthesis, which must differ at the changed registers
   eco points: 2 registers differ, each shown by a trace: u_stream_in.cfg_iters[0] u_stream_in.pending_iters[0]
   equivalence: the same copy of the base's dpd_top against the base's synthesis, which must pass
   equiv-eco-fails: the base's netlist differs from the patched copy at exactly the changed registers

With the ECO's final netlist in place of the base's, the first check ends
equivalent, register by register, and the target fails, as it must.

The patched copy's bench runs all nine runs, the new ``reset_iters`` among
them, and that run fails on the frozen RTL (runs/eco_test.rst):

.. code-block:: text

   BENCH FAIL at cycle 47798: segment 0: beat 8192 expected user 1 last 0 data ff24ff20ff14ff04, got user 1 last 0 data ff19ff19ff08fefa (1536 errors in all)

Frozen layout and sign-off
--------------------------

``signoff/dpd_top_eco.toml`` compares the ECO's DEF with the base's final DEF.
It keeps placement, base layers, pins, pin order, outline and clock tree, and
the wiring on every layer of every net but those the ECO lists. In run 10 the
check failed on six nets that the ECO had removed with the dead gates and
left off its list. The stage lists removed nets too since commit 5ba0aa0. A
copy of the ECO's DEF with one logic cell of the base moved by one site fails
the check (``make frozen-fails``).

In run 11 the ECO's sign-off passes its frozen check, every item of it, with
no cell added, removed, resized or moved and 19 nets changed (the 15 that the
ECO routed again and the 4 it removed). Its electrical check passes, and the
whole run ends OPEN with only the mutant score open, as the base top's does:

.. code-block:: text

   PASS  frozen       20 of 20 items passed, 288 s
   PASS  electrical   13 of 13 items passed, 193 s
   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=19
   SIGNOFF OPEN dpd_top_eco (not signed off): 28 passed; open: mutants; not applicable: lock, antenna, rebuilt, faults, record

Setup is +25.3 ps and hold +1.5 ps at sign-off (the base top's +25.8 and
+1.5 ps), the IR drop 1.75% and the workload power 243.35 mW, the base's to
within 0.1 uW. The thin hold is the base's own, at a grid memory's write data (``u_grid.u_iter_1``)
at FF, and the ECO does not touch it.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 10 (commit 1800d68)
     - run 11 (commit 5e85b63)
   * - spares used
     - ``spare_21_aoi_a``, ``spare_48_inv_small``, ``spare_48_nand_a``
     - ``spare_66_aoi_a``, ``spare_65_inv_small``, ``spare_65_nand_a``
   * - dead gates, nets rerouted, nets removed
     - 8, 19, 6
     - 6, 15, 4
   * - setup at the two D inputs, flow's timer after extraction
     - +22.1, +77.3 ps
     - +53.6, +86.2 ps
   * - worst slew on the patch at sign-off
     - 324.5 ps against 320 ps (fail)
     - no pin over the limit (electrical passes)
   * - frozen
     - fail (six removed nets unlisted)
     - pass (0 cells changed, 19 nets)
   * - the base's must-fail equivalence
     - undecided, no trace
     - not equivalent, a trace at each changed register
   * - sign-off of the ECO's top
     - SIGNOFF FAIL (frozen, electrical; mutants pending)
     - SIGNOFF OPEN (mutants pending)
