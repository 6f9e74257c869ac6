# sardinia-dpd

sardinia-dpd is the dual-pixel depth estimator of the ISP, built for ASAP7 at
1.35 GHz (741 ps). Left and right half-pixels of a dual-pixel sensor enter on a
64-bit AXI4-Stream at the west edge, three pairs per beat. A line feeder builds
5-row columns, and a row of eight identical correlation tiles scores eight
integer shifts by zero-mean normalized cross-correlation over 5 x 5 windows.
The top fits subpixel disparity and confidence, streams them out on a 64-bit
AXI4-Stream at the east edge, and smooths them in a 32 x 24 x 8 bilateral grid
with a Jacobi solver after each frame. A 257-bit pass-through bus for the raw
denoiser crosses the block in exactly 10 cycles.

![dpd_top, routed](runs/dpd_top.png)

The tile (`dpd_tile`) is hardened once and placed eight times in a row along
the south edge of the top (`dpd_top`), beside eight line memories and six grid
memories.

## Release 1.1

Release 1.1 is the base tile and the ECO's top of commit 1800d68, built from a
clean clone on an empty `build/` with one `make signoff` (run 10 in
`runs/README.rst`, recorded in `runs/release11.rst`). Against release 1.0 it
adds spare cells to both levels, inside 1.0's outlines (`runs/spares.rst`),
and changes the reset value of the iteration count N from 2 to 3 as a
metal-only ECO of the top: three spare gates, 19 nets routed again, no cell
added, moved or removed (`runs/eco.rst`). The tile is signed off: SIGNOFF
PASS. The tops are **not signed off**. The base top is OPEN with the mutant
score of the top's testbench (23 of 30 against 26) as its one pending item, as
in 1.0. The ECO's top is FAIL on two items beyond that one: its frozen check,
because the ECO stage of run 10 left the six nets that it removed with the
dead gates off its list of changed nets (mended since in `flow/eco.tcl`, whose
list then passes the frozen check, but the whole sign-off was not run again),
and its slew check, where the patch's AOI22 input on a 180 um wire from
`pending_iters[0]` reaches 324.5 ps against 320 ps. No patch found meets both
setup and slew without a spare buffer on that wire, which the stage does not
yet place (`runs/eco.rst`).

Release 1.0 (commit 219add4, N = 2 after reset, no spares) is rebuilt with
`git checkout 219add4` and `make signoff` on an empty `build/`; its records
are `runs/release.rst` and run 9.

## Targets and results

Every figure comes from run 10, the build of commit 1800d68: the sign-off
runs of the tile, the base top and the ECO's top (`runs/signoff.csv`,
`runs/signoff_tile.txt`, `runs/signoff_top.txt`, `runs/signoff_top_eco.txt`),
the project's own checks in the same `make signoff`, which read the ECO's
layout for the top, and, for placed slack and overflow, the flow's reports of
that build. Slacks are sign-off's, setup at SS and hold at the worse of SS and
FF, with 5% OCV.

| target | limit | `dpd_tile` | `dpd_top` base | `dpd_top` after the ECO |
|---|---|---|---|---|
| setup slack at 741 ps | at least 0 | +1.3 ps | +18.9 ps | +17.6 ps |
| hold slack | at least 0 | +6.9 ps | +4.1 ps | +4.1 ps |
| flat timing of both levels, setup / hold at SS / hold at FF | at least 0 | | | +12.9 / +11.9 / +4.1 ps |
| clock skew, insertion across the hierarchy (SS) | 120 ps, 650 ps | 17.1 ps inside | | 57.9 ps, 469.4 ps |
| port registers from the mean clock arrival | 37.05 ps (5% of the period) | 10.5 ps | 23.1 ps | 23.1 ps |
| die area | goal: tile 8,800 um2, top 175,000 um2 | 8,700 um2 | 174,560 um2 | 174,560 um2 |
| outline | release 1.0's | 54.432 x 159.840 um | 636.336 x 274.320 um | the same |
| spares | 1 to 2% of the cell area | 1.67% (49 groups) | 1.22% (50 groups) | 3 cells used |
| SLVT share | at most 35% of cells | 13.3% | | 11.0% |
| hold-buffer area | under 7% of cell area | 1.68% | | 4.02% |
| utilization | 62% at the start, plus the spares | 70.0% final | | 63.6% final |
| static IR drop | tile 1.0%, top 2.0% | 0.52% | 1.62% | 1.62% |
| router DRC, opens, shorts | none | none | none | none |
| global routing overflow before detailed routing | none | none | 2 tracks on 2 edges, with free tracks (pending) | no global route of its own |
| placed setup slack (ideal clocks) | close to the final | 0.0 ps | -39.5 ps (final +10.9 ps in the flow) | |
| ECO: cells added, removed, moved; nets rerouted | none moved | | | 0, 0, 0; 25 nets (19 routed again, 6 removed) |
| power on the workload, TT | for the record | 14.24 mW | 240.3 mW | 240.3 mW |
| sign-off | SIGNOFF PASS | PASS | OPEN: mutants pending | FAIL: frozen (6 removed nets of the dead gates not listed) and electrical (one pin, 324.5 ps slew against 320 ps); mutants pending |
| release bars | | PASS, 28 passed | not run (see `runs/release11.rst`) | not run |

### Exit criteria

| criterion | result | met |
|---|---|---|
| both levels signed off with nothing pending | tile PASS; base top OPEN with the mutant score pending; ECO's top FAIL (frozen, slew) | no |
| every neighbour net at most 15 um outside the tiles | 5,593 nets, each 2.16 um | yes |
| pass-through latency equal on all 257 bits and within 11 cycles | 10 cycles on every bit, spread 0 (testbench) | yes |
| P = 3 pairs per cycle sustained | 100% on the workload and every width (testbench) | yes |

## Status

Closed in this release: spare cells in both levels, on the scan chains, inside
1.0's outlines; the metal-only ECO of the top as a scripted stage, with its
changed registers found by the equivalence check, its patch computed from
spares, its netlist proved against the patched RTL and its layout frozen
against the base's; range assertions on the nine reads that can pass an
array's end, in the RTL, so that every bench run carries them; the corrected
frame gap in the specification and the tile's workload; the clock tree at TT
and the top's own tree at every corner (`doc/integration.rst`).

Open:

- The top's mutant score, 23 of 30 in the 'all' draw against 26, at the base
  and after the ECO (the same draw and survivors). No port sequence shows any
  of the seven survivors. Sign-off's proof step stopped undecided on each,
  with the same CPU limits (20 s for the proof, 50 s for the spread search) at
  patience 3 and 20, so the item stands in `signoff/pending` as a tool row for
  each top. Our own formal proofs (`make mutant-proofs`) show survivors 11,
  12, 14, 22 and 27 equal to the RTL at the outputs of their units, under
  premises that the top's bench asserts. Survivor 22's proof stops at the
  iterate banks, and survivors 7 and 9 fit no rule of sign-off
  (`runs/mutants.rst`).
- Global routing at the top ends its first route without overflow, and the
  repair's incremental update leaves 2 tracks on 2 edges, both with free
  tracks, which detailed routing takes without a violation
  (`runs/global_route.rst`). It stands in `signoff/pending`.
- The top's equivalence takes the RTL's nine reads past the end of an array as
  don't-care, so it does not cover the netlist's value there. The RTL asserts
  each of these reads in range, and every bench run on the RTL carries the
  assertions (`runs/range_checks.rst`); no proof covers every reachable state.
- The ECO's netlist is proved against the patched RTL in two steps, through
  the patched synthesis; the one-step check found no relation between the
  registers. The base's netlist does not pass against the patched copy, but
  that check ends without a trace (`runs/eco.rst`).
- The ECO's top misses the slew limit on one pin: its AOI22 input at 324.5 ps
  against 320 ps (run 10), on a new 180 um wire, which needs a spare buffer
  that the ECO stage does not place yet. It stands in `signoff/pending`.
- The ECO's frozen check failed in run 10 because the stage left the six nets
  it removed off its list. The stage lists them now and the rebuilt ECO
  passes `frozen` alone; the ECO's whole sign-off has not run again.
- The release bars of both tops were not run on this build (memory, see
  `runs/release11.rst`); the row stands in `signoff/pending`.
- The top's placed setup slack is -39.5 ps with ideal clocks against +10.9 ps
  at the end of the flow, a gap of 6.8% of the period (release 1.0: -18.6 ps).
- The memories have typical views only, so the top's power and IR drop are
  estimates (`doc/integration.rst`).
- The tile's setup margin at sign-off is +1.3 ps.

The RTL of the base is that of commit f126c44 and 80b4616 (release 1.0's
function with the range assertions). The ECO's changes stay in `eco/`.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It runs three
steps at a time: the model's and the scripts' tests, the unit benches, the
four-state reset check, sign-off's function checks (testbench, coverage and
mutants) at both levels, the layout flow at both levels to GDS, sign-off's
early checks of the placed layouts, the floorplan, clock-tree, slack and
layout checks with the scan shift, the equivalence of both final netlists
with their failing cases, and the ECO: the patched copy's model tests and
bench runs, the changed registers, the layout ECO and the equivalence of its
netlist. On a clean clone with an empty `HOME` it took 30 minutes (commit
7eb8e4d).

| target | does |
|---|---|
| `make flow` | both levels from synthesis through routing, GDS and views |
| `make eco` | the ECO of the top on the base's final layout, with its GDS and views |
| `make handoff` | GDS, LEF, SS, FF and TT Liberty, netlist, DEF, SPEF and SDC of both levels, and the pass-through pin table |
| `make signoff` | rebuilds every level and the ECO, then the sign-off runs of the tile, the base top and the ECO's top beside the project's own checks |
| `make release` | sign-off's release bars on the same three, on the build that `make signoff` judged |
| `make check-implementation` | neighbour nets, SLVT share, hold buffers, utilization and channels, scan shift, flat timing |
| `make equiv` | equivalence of both final netlists with the RTL |
| `make xcheck` | the four-state reset check |

The project needs the installed sign-off command `signoff` (its configuration
is in `signoff/`), Verilator 5, OpenROAD, KLayout, Python 3.11 with numpy and
pytest, and the ASAP7 platform of the OpenROAD flow scripts in `$FLOW_HOME`.
The programs behind synthesis, layout, four-state simulation and equivalence,
and which step each one runs, are listed in `tools/README.rst`. Build output
goes to `build/`.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | function, widths and rounding, memories, clocking, floorplan and budgets |
| `doc/interface.rst` | ports, beat layouts, ordering and port timing of the top and the tile |
| `doc/integration.rst` | what chip integration needs: views, clocks, pin order, port budgets, reset, scan, power |
| `doc/verification.rst` | the model, the testbench runs and the unit benches |
| `doc/design_review.rst` | findings of the design review, with fixes and the runs that cover them |
| `flow/README.rst` | the layout flow, floorplans and constraints |
| `runs/README.rst` | the table of runs and their records |
