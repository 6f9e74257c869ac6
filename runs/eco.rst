ECO of release 1.1: reset value of N from 2 to 3
================================================

Release 1.1 changes the reset value of the Jacobi iteration count N from 2 to
3 in metal only, on the base top of run 10 (commit 1800d68, ``make signoff``
from a clean clone on an empty ``build/``). The RTL, model and case changes
are the patches in ``eco/``. Everything below comes from that build, whose
final DEFs are byte for byte those of the development build of the same
inputs.

Changed registers
-----------------

The equivalence check of the base's synthesis against the patched copy's,
with registers paired by their names less the type suffix, found exactly two
differing points, each shown by a one-frame trace, and left nothing undecided:

.. code-block:: text

   eco points: 2 registers differ, as expected: u_stream_in.cfg_iters[0] u_stream_in.pending_iters[0] (2 shown by a trace)

With one of the two left out of the expected list, the step fails
(``make eco-points-fails``).

Patch
-----

``scripts/eco_patch.py`` found these patches, fewest gates first, and
``flow/eco.tcl`` tried each against the base's parasitics (estimates on the
changed wires) and built the one with the most setup slack at D:

.. list-table::
   :header-rows: 1
   :widths: 22 44 17 17

   * - register
     - patch
     - setup at D (ps)
     - hold at D (ps)
   * - ``cfg_iters[0]``
     - XOR2 after the base's D logic, with ``rst_top_n``
     - -23.6
     - 26.6
   * -
     - **AOI22 in place of the AO22 that drives D, over two of its inputs
       and both registers' QN (built)**
     - **18.4**
     - **50.4**
   * -
     - AOI22 and XOR2 in place of the AO22
     - -13.7
     - 56.9
   * -
     - XOR2, AOI22 and NAND2 in place of the AO22, over its inputs alone
     - -23.8
     - 93.9
   * - ``pending_iters[0]``
     - XOR2 after the base's D logic, with ``rst_top_n``
     - 38.7
     - 57.5
   * -
     - **INV and NAND2 in place of the AND2 that drives D (built)**
     - **57.1**
     - **53.8**
   * -
     - the same with one or two more leaves
     - 57.1, 46.1
     - 53.8, 54.1

The frame configuration's load enable reaches ``cfg_iters[0]`` late (it needed
the clock gate exception), and every patch that puts a gate behind the AO22 or
on the enable's side of it misses setup by 14 to 24 ps. The AOI22 that was
built takes the AO22's place, so the enable passes one gate as before.

The patch uses three spares: ``spare_21_aoi_a`` (11 um from ``cfg_iters[0]``)
and ``spare_48_inv_small`` and ``spare_48_nand_a`` (8 um from
``pending_iters[0]``). It reuses both D nets under their names. Eight gates
were left without loads and stay in place, disconnected and tied low: the
AO22 and the AND2 that drove the two D inputs and six buffers and inverters
of their old inputs. The router changed 19 nets (the patched ones, the dead
gates' old nets and the tie nets of the groups that tie them) and left every
other net as it was. After extraction the flow's timer read, at the two D
inputs, +22.1 and +77.3 ps of setup and +53.7 and +47.0 ps of hold at FF, and
+10.9 ps setup and +4.0 ps hold over the whole top.

Proof
-----

The ECO's netlist is proved against the patched RTL in two steps, since the
check straight from the RTL found no relation between the registers (still
searching after 30 minutes, with and without a named reset), while each step
alone ends in about a minute:

.. code-block:: text

   equivalence: the patched copy's synthesis against the patched RTL
   Verdict: EQUIVALENT (exit 0)
   equivalence: dpd_top after the ECO against the patched copy's synthesis
   Verdict: EQUIVALENT (exit 0)
   equivalence: the base's dpd_top against the patched copy's synthesis, which must not pass
   Verdict: INCONCLUSIVE (exit 2): no relation between the registers was found
   equiv-eco-fails: the base's netlist did not pass against the patched copy, as it must not

In run 10 the base's netlist did not pass, but the check ended undecided and
gave no trace, so it showed nothing. The check now pairs the registers by
their names less the type suffix, as the changed-register step does, and
must end not equivalent with a trace at each of the two changed registers and
at no other. The same copy of the base's netlist must also pass against the
base's own synthesis, which shows that the copy keeps the base's function. In
the copy the spare flops are taken out of the scan chains, which stay idle
with ``scan_en`` held at 0, because a paired check cannot match flops that the
synthesis lacks. Both checks leave out the search for pulses on clocks and
clears, since the copy's scan inputs read registers that nothing reads in the
synthesis. The traces do not depend on that search. We reran the checks after
run 10 on a build from the same sources for the base and both syntheses, and
each took about 5 s at 8 threads:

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
In run 10 its frozen check kept placement, base layers, pins, pin order,
outline and clock tree (no cell added, removed, resized or moved, 25 nets
changed) but failed the wiring: six nets that the ECO had removed with the
dead gates (net1329, net1391, net4402, net5993, net6558, net9934) lost their
wires, and the stage had listed only the 19 nets it routed again. The stage now
lists removed nets too: rebuilt with that change on the same base, the ECO
built the same patch, and ``signoff run signoff/dpd_top_eco.toml --only
lock,frozen`` passed (the whole sign-off was not run again). A copy of the ECO's DEF with one logic cell of the base
moved by one site fails the check (``make frozen-fails``):

.. code-block:: text

   frozen-fails: the moved cell failed the frozen check, as it must

The ECO's sign-off also failed one slew: the AOI22 built for ``cfg_iters[0]``
takes ``pending_iters[0]``'s output over a new wire of about 180 um, and its
input reached 324.5 ps against the 320 ps limit. The trials judged setup and
hold only. They now also count new slew misses: the built patch adds four on
the estimated wires, and the two patches without new slew misses miss setup
at ``cfg_iters[0]`` (-13.7 and -23.8 ps in trial, -6.5 ps once routed for the
first). So no patch of this search meets both, and a spare buffer on the long
wire, which the stage does not place yet, is what it takes. Until then the
stage builds the patch with the most setup slack and reports its slew misses.

Every other check of the ECO's top passed, including setup +17.6 ps and hold
+4.1 ps, IR drop 1.62% and equivalence, and its mutant score stands in
``signoff/pending`` as the base top's does (runs/release11.rst).
