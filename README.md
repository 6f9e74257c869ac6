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

## Release 1.0

Release 1.0 is commit 219add4, built from a clean clone on an empty `build/`
with `make signoff` (run 9 in `runs/README.rst`, recorded in
`runs/release.rst`). The tile is signed off: SIGNOFF PASS, also with the
release bars. The top is **not signed off**: its sign-off is OPEN, with one
item on the pending list, the mutant score of its testbench (23 of 30 against
26). Every other check of the top passes, and the release goes out from this
build with that item open.

## Targets and results

Every figure comes from run 9, the release build of commit 219add4: the
sign-off runs of both levels (`runs/signoff.csv`, `runs/signoff_tile.txt`,
`runs/signoff_top.txt`), the project's own checks in the same `make signoff`
(`runs/release.rst`) and, for placed slack and overflow, the flow's reports of
that build. The bench figures below are those of the top's sign-off bench in
that run. Slacks are sign-off's, setup
at SS and hold at the worse of SS and FF, with 5% OCV.

| target | limit | `dpd_tile` | `dpd_top` |
|---|---|---|---|
| setup slack at 741 ps | at least 0 | +3.9 ps | +26.1 ps |
| hold slack | at least 0 | +3.9 ps | +4.4 ps |
| flat timing of both levels, setup / hold at SS / hold at FF | at least 0 | | +17.8 / +21.0 / +4.4 ps |
| clock skew, insertion across the hierarchy (SS) | 120 ps, 650 ps | 23.2 ps inside | 53.6 ps, 503.5 ps |
| port registers from the mean clock arrival | 37.05 ps (5% of the period) | 11.5 ps | 26.6 ps |
| die area | goal: tile 8,800 um2, top 175,000 um2 | 8,700 um2 | 174,560 um2 |
| synthesized cells | tile 76,000, top 64,000 (plan 38,000 and 32,000) | 32,126 | 37,076 of its own |
| SLVT share | at most 35% of cells | 13.1% | 8.7% |
| hold-buffer area | under 7% of cell area | 1.52% | 4.14% |
| utilization | 62% at the start | 69.0% final | 63.5% final |
| static IR drop | tile 1.0%, top 2.0% | 0.47% | 1.81% |
| router DRC, opens, shorts | none | none | none |
| global routing overflow before detailed routing | none | none | 2 tracks on 2 edges, with free tracks (pending) |
| placed setup slack (ideal clocks) | close to the final | +21.1 ps | -18.6 ps (final +18.9 ps in the flow) |
| power on the workload, TT | for the record | 14.22 mW | 240.3 mW |
| sign-off | SIGNOFF PASS | PASS, release PASS | OPEN: mutants pending; release FAIL on mutants alone |

### Exit criteria

| criterion | result | met |
|---|---|---|
| both levels signed off with nothing pending | tile PASS; top OPEN with `dpd_top:mutants:all` pending | no |
| every neighbour net at most 15 um outside the tiles | 5,593 nets, each 2.16 um | yes |
| pass-through latency equal on all 257 bits and within 11 cycles | 10 cycles on every bit, spread 0 (testbench) | yes |
| P = 3 pairs per cycle sustained | 100% on the workload and every width (testbench) | yes |

## Status

Closed in this release: equivalence of both final netlists with the RTL (our
own check, which proves each level in under a minute), flat timing across both
levels on the final layouts, the scan shift of every chain with the `scan_en`
spacing of the flow's two-cycle constraint asserted, placement that repairs
setup so that placed slack judges a layout, and a tile testbench that carries
the tile's sign-off alone.

Open:

- The top's mutant score, 23 of 30 in the 'all' draw against 26. No port
  sequence shows any of the seven survivors. Sign-off's proof step stopped
  undecided on each, with the same CPU limits (20 s for the proof, 50 s for
  the spread search) at patience 3 and 20, so the item stands in
  `signoff/pending` as a tool row.
  Our own formal proofs (`make mutant-proofs`) show survivors 11, 12, 14, 22
  and 27 equal to the RTL at the outputs of their units, under premises that
  the top's bench asserts. Survivor 22's proof stops at the iterate banks, and
  survivors 7 and 9 fit no rule of sign-off (`runs/mutants.rst`).
- Global routing at the top ends its first route without overflow, and the
  repair's incremental update leaves 2 tracks on 2 edges, both with free
  tracks, which detailed routing takes without a violation
  (`runs/global_route.rst`). It stands in `signoff/pending`.
- The top's equivalence takes the RTL's nine reads past the end of an array as
  don't-care, so it does not cover the netlist's value there (`tools/README.rst`).
  The RTL asserts each of these reads in range, and every bench run on the RTL
  carries the assertions.
- The memories have typical views only, so the top's power and IR drop are
  estimates (`doc/integration.rst`).

The RTL is frozen at commit f82ec4f. A later RTL change needs a reason from a
report, a review or a failing test.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It runs three
steps at a time: the model's and the scripts' tests, the unit benches, the
four-state reset check, sign-off's function checks (testbench, coverage and
mutants) at both levels, the layout flow at both levels to GDS, sign-off's
early checks of the placed layouts, the floorplan, clock-tree, slack and
layout checks with the scan shift, and the equivalence of both final netlists
with their failing cases. On a clean clone with an empty `HOME` it took 21
minutes.

| target | does |
|---|---|
| `make flow` | both levels from synthesis through routing, GDS and views |
| `make handoff` | GDS, LEF, SS, FF and TT Liberty, netlist, DEF, SPEF and SDC of both levels, and the pass-through pin table |
| `make signoff` | rebuilds every level, then the sign-off runs beside the project's own checks (about two hours) |
| `make release` | sign-off's release bars at both levels, on the build that `make signoff` judged |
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
