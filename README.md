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

Release 1.1 is the base tile and the ECO's top of commit 5e85b63, built from a
clean clone on an empty `build/` with one `make signoff` (run 11 in
`runs/README.rst`, recorded in `runs/release11.rst`). Against release 1.0 it
adds spare cells to both levels, placed after the timing-driven placement
inside 1.0's outlines (`runs/spares.rst`, `runs/spares_cost.rst`), and
changes the reset value of the iteration count N from 2 to 3 as a metal-only
ECO of the top: three spare gates, 15 nets routed again and 4 removed, no cell
added, moved or removed (`runs/eco.rst`). The tile is signed off: SIGNOFF
PASS, and PASS with the release bars. The tops are **not signed off**. The
base top and the ECO's top are both OPEN with one pending item, the mutant
score of the top's testbench (23 of 30 against 26), as in 1.0; every other
check passes, the ECO's frozen and electrical checks among them.
With the release bars, under which an open item fails, the tile passes and
both tops fail on their mutant score alone (`runs/release11.rst`).

Release 1.0 (commit 219add4, N = 2 after reset, no spares) is rebuilt with
`git checkout 219add4` and `make signoff` on an empty `build/`; its records
are `runs/release.rst` and run 9. Run 10 (commit 1800d68) was the first build
of 1.1, with the spares placed before placement and an ECO that missed one
slew; its figures stay in `runs/README.rst`.

## Targets and results

Every figure comes from run 11, the build of commit 5e85b63: the sign-off
runs of the tile, the base top and the ECO's top (`runs/signoff.csv`,
`runs/signoff_tile.txt`, `runs/signoff_top.txt`, `runs/signoff_top_eco.txt`),
the project's own checks in the same `make signoff`, which read the ECO's
layout for the top, and, for placed slack and overflow, the flow's reports of
that build. Slacks are sign-off's, setup at SS and hold at the worst of SS, TT
and FF, with 5% OCV.

| target | limit | `dpd_tile` | `dpd_top` base | `dpd_top` after the ECO |
|---|---|---|---|---|
| setup slack at 741 ps | at least 0 | +5.1 ps | +25.8 ps | +25.3 ps |
| hold slack | at least 0 | +5.9 ps | +1.5 ps | +1.5 ps |
| flat timing of both levels, setup / hold at SS / hold at FF | at least 0 | | | +15.4 / +15.7 / +3.2 ps |
| clock skew, insertion across the hierarchy (SS) | 120 ps, 650 ps | 21.5 ps inside | | 56.2 ps, 506.5 ps |
| port registers from the mean clock arrival | 37.05 ps (5% of the period) | 9.3 ps | 17.2 ps | 17.1 ps |
| die area | goal: tile 8,800 um2, top 175,000 um2 | 8,700 um2 | 174,560 um2 | 174,560 um2 |
| outline | release 1.0's | 54.432 x 159.840 um | 636.336 x 274.320 um | the same |
| spares | 1 to 2% of the cell area | 1.66% (52 groups) | 1.59% (69 groups) | 3 cells used |
| SLVT share | at most 35% of cells | 13.4% | | 7.9% |
| hold-buffer area | under 7% of cell area | 1.41% | | 3.32% |
| utilization | 62% at the start, plus the spares | 70.3% final | | 63.6% final |
| static IR drop | tile 1.0%, top 2.0% | 0.33% | 1.75% | 1.75% |
| router DRC, opens, shorts | none | none | none | none |
| global routing overflow before detailed routing | none | none | 2 tracks on 2 edges, with free tracks (pending) | no global route of its own |
| placed setup slack (ideal clocks) | within 5 ps of 1.0's (+21.1 ps, -18.6 ps) | +21.1 ps | -14.4 ps (final +24.6 ps in the flow) | |
| ECO: cells added, removed, moved; nets changed | none | | | 0, 0, 0; 19 nets (15 routed again, 4 removed) |
| power on the workload, TT | for the record | 14.58 mW | 243.35 mW | 243.35 mW |
| sign-off | SIGNOFF PASS | PASS | OPEN: mutants pending | OPEN: mutants pending |
| release bars | | PASS, 27 passed | FAIL on mutants alone, 28 passed | FAIL on mutants alone, 29 passed |

### Exit criteria

| criterion | result | met |
|---|---|---|
| both levels signed off with nothing pending | tile PASS; base top and ECO's top OPEN with the mutant score pending | no |
| every neighbour net at most 15 um outside the tiles | 5,593 nets, each 2.16 um | yes |
| pass-through latency equal on all 257 bits and within 11 cycles | 10 cycles on every bit, spread 0 (testbench) | yes |
| P = 3 pairs per cycle sustained | 100% on the workload and every width (testbench) | yes |

## Status

Closed in this release: spare cells in both levels, on the scan chains, inside
1.0's outlines, placed after the timing-driven placement so that they cost no
placed slack; the metal-only ECO of the top as a scripted stage, with its
changed registers found by the equivalence check, its patch computed from
spares and judged on setup, hold, slew and load (a leaf may come from a nearby
copy of its signal, a long new wire gets a spare buffer), its netlist proved
against the patched RTL, the base shown not to implement the patch by a trace
at each changed register, and its layout frozen against the base's; range
assertions on the nine reads that can pass an array's end, held until a first
reset; the frame gap and the pipe control's 46 bubble steps in the
specification, each checked on every frame; the power of both levels by group
and unit (`runs/power.rst`).

Open:

- The top's mutant score, 23 of 30 in the 'all' draw against 26, at the base
  and after the ECO (the same draw and survivors). No port sequence shows any
  of the seven survivors. Sign-off's proof step stopped undecided on each,
  with the same CPU limit (20 s) at patience 3 and 20, again with sign-off
  1.6d on this release's RTL, so the item stands in `signoff/pending` as a
  tool row for each top. Our own formal proofs (`make mutant-proofs`, in `make
  signoff`) show all seven survivors equal to the RTL at the outputs of
  their units, under premises that the top's bench asserts. Survivor 22's
  proof stops at the iterate banks, and survivors 7 and 9 fit no rule of
  sign-off (`runs/mutants.rst`).
- Global routing at the top ends its first route with 1 track over on 1 edge
  and the repair's incremental update with 2 tracks on 2 edges, all with free
  tracks, which detailed routing takes without a violation
  (`runs/global_route.rst`). It stands in `signoff/pending`.
- The tops' hold slack at sign-off is +1.5 ps, at FF into the write data of a
  grid memory that has only a typical view (run 10: +4.1 ps).
- The top's equivalence takes the RTL's nine reads past the end of an array as
  don't-care, so it does not cover the netlist's value there. The RTL asserts
  each of these reads in range, and every bench run on the RTL carries the
  assertions (`runs/range_checks.rst`); no proof covers every reachable state.
- The ECO's netlist is proved against the patched RTL in two steps, through
  the patched synthesis; the one-step check found no relation between the
  registers.
- The tile's workload case steps the tile 12,335 times a frame, one more than
  the top's chain (12,334), so its frame has one idle cycle fewer than in the
  top (`runs/frame_gap.rst`).
- The memories have typical views only, so the top's power and IR drop are
  estimates (`doc/integration.rst`).

The RTL of the base is that of commit f4c3dad (release 1.0's function with the
range assertions, held until a first reset). The ECO's changes stay in `eco/`.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It runs three
steps at a time: the model's and the scripts' tests, the unit benches, the
four-state reset check, the bubble-step count of every frame and its failing
case, sign-off's function checks (testbench, coverage and mutants) at both
levels, the layout flow at both levels to GDS, sign-off's
early checks of the placed layouts, the floorplan, clock-tree, slack and
layout checks with the scan shift, the equivalence of both final netlists
with their failing cases, and the ECO: the patched copy's model tests and
bench runs, the changed registers, the layout ECO and the equivalence of its
netlist, with the base's failing case. On a clean clone with an empty `HOME`
it took 17 minutes (commit b18141e).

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
| `make mutant-proofs` | formal proofs that stand in for sign-off's on the top's surviving mutants |
| `make power-breakdown` | power by group and unit from the sign-off runs' power checks |
| `make spares-picture` | the top's stream-input strip after the spares stage, spares and the worst placed path marked |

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
