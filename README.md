# sardinia-dpd

sardinia-dpd is the dual-pixel depth estimator of the ISP, built for ASAP7 at
1.35 GHz (741 ps) and laid out for a 1.40 GHz grade (714 ps). Left and right half-pixels of a dual-pixel sensor enter on a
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

## Targets and results

Release 1.3 is the release: the tile, the base top and the ECO's top of
main's default build, which targets 714 ps (the 1.40 GHz grade) and is
signed off at both 741 ps (`func`) and 714 ps (`func_1400`), with release
1.2's function, ports, port timing, outlines and limits. The tile is signed
off. The base top and the ECO's top are **not signed off**: both are OPEN on
one pending item, the mutant score of the top's testbench, and fail on it
alone under the release bars. Releases 1.0 to 1.2, with the commit that
rebuilds each, are in `runs/history.rst`; `GRADE=1350` rebuilds release
1.2's layouts.

Run 20 built commit e653710, whose flow inputs are those of commit 78f6296,
from a clean clone on an empty `build/` with one `make signoff
SIGNOFF_ARGS=--record`, then ran `make release` on the same build. Run 18,
the same command on a clean clone of 78f6296, gave the same figures
wherever both were read; its build was lost when the machine was replaced,
so the records here are run 20's. The figures come from the sign-off runs of
the tile, the base top and the ECO's top (`runs/signoff.csv` and the
excerpts beside it), from the project's own checks in the same `make
signoff`, which read the ECO's layout for the top, and, for overflow, from
the flow's logs of that build. Slacks are sign-off's, setup at SS and hold
at the worst of SS, TT and FF, with 5% OCV. Every target that is not met
stands in `signoff/pending` under the key in the last column.

| target | limit | `dpd_tile` | `dpd_top` base | `dpd_top` after the ECO | run (commit) | met |
|---|---|---|---|---|---|---|
| setup at SS, `func_1400` (714 ps) / `func` (741 ps) | at least 0 | +10.4 / +10.4 ps | +2.8 / +29.8 ps | +0.05 / +27.1 ps | 20 (e653710, sign-off) | yes |
| hold, worst corner, both modes | at least 0 | +4.4 ps | +7.0 ps | +7.0 ps | 20 (e653710, sign-off) | yes |
| flat timing of both levels, setup `func_1400` / `func`, hold SS / FF | at least 0 |  |  | +1.9 / +28.9 ps, +22.0 / +6.8 ps | 20 (e653710, project's checks) | yes |
| clock skew, insertion across the hierarchy (SS) | 120 ps, 650 ps | 15.1 ps inside |  | 54.2 ps, 450.2 ps | 20 (e653710, project's checks) | yes |
| port registers from the mean clock arrival | 35.7 ps at 714 ps | 11.5 ps | 17.7 ps | 17.7 ps | 20 (e653710, sign-off) | yes |
| a buffer at every port that switches | sign-off's electrical check | yes | yes | yes | 20 (e653710, sign-off) | yes |
| workload power, TT, 741 ps | goal: tile 12.5 mW, top 190 mW | 12.09 mW | 183.43 mW | 183.43 mW | 20 (e653710, sign-off) | yes |
| static IR drop | tile 1.0%, top 2.0% | 0.33% | 1.12% | 1.12% | 20 (e653710, sign-off) | yes |
| die area | goal: tile 8,800 um2, top 175,000 um2 | 8,700 um2 | 174,560 um2 | 174,560 um2 | 20 (e653710, sign-off) | yes |
| outline | release 1.0's | 54.432 x 159.840 um | 636.336 x 274.320 um | the same | 20 (e653710, sign-off) | yes |
| SLVT share | at most 35% of cells | 16.0% |  | 7.3% | 20 (e653710, project's checks) | yes |
| hold-buffer area | under 7% of cell area | 1.52% |  | 4.72% | 20 (e653710, project's checks) | yes |
| utilization | 62% at the start, plus the spares | 69.3% final |  | 64.1% final | 20 (e653710, project's checks) | yes |
| router DRC and antenna violations (flow), sign-off's opens and shorts | none | none | none | none | 20 (e653710, flow and checks) | yes |
| flow's final setup slack | at least 0 | met | -5.2 ps against the 41 ps margin held for the ECO | met | 20 (e653710, flow and checks) | no at the base (`flow_slack_dpd_top`) |
| global routing overflow, first route / after the repair | no worse than 1.2's 4 / 11 tracks | none | 10 / 71 tracks, with free tracks | no route of its own | 20 (e653710, flow and checks) | no at the top (`route_overflow_dpd_top`) |
| ECO: cells added, removed, moved; frozen layers | none |  |  | 0, 0, 0; no change | 20 (e653710, sign-off) | yes |
| top registers that hold without work, gated (measure 4) | all of them |  | 2,041 of 4,541 still ungated | the same | 12 (5bfe048, `runs/power_budget.rst`); not counted again on run 20 | no (`ungated_registers_dpd_top`) |
| mutants caught by the bench, 'all' draw | 85% (26 of 30) | 28 of 30 | 22 of 30 | 22 of 30 | 20 (e653710, sign-off) | no at the tops (`dpd_top:mutants:all`, `dpd_top_eco:mutants:all`, tool rows) |
| sign-off | SIGNOFF PASS | PASS, 26 passed | OPEN: mutants pending, 27 passed | OPEN: mutants pending, 28 passed | 20 (e653710, sign-off) | tile yes, tops no |
| release bars | SIGNOFF PASS with `--release` | PASS, 27 passed | FAIL on mutants alone, 28 passed | FAIL on mutants alone, 29 passed | 20 (e653710, sign-off) | tile yes, tops no |

The ECO's top has +0.05 ps of setup at 714 ps, on `m_axis_tready` into the
grid reader's `reserved[1]`. The tile's 28 of 30 come from its own
sign-off's mutant check. The power at 714 ps, estimated from the sign-off
runs by `make power-1400`, was 12.54 mW and 188.37 mW in run 16, whose
power at 741 ps equals run 20's; it was not rerun on run 20
(`runs/power.rst`).

### Exit criteria

| criterion | result | met |
|---|---|---|
| both levels signed off with nothing pending | tile PASS; base top and ECO's top OPEN with the mutant score pending | no |
| every neighbour net at most 15 um outside the tiles | 5,593 connections (7 gaps x 799 east outputs), none through a cell of the top, each 2.16 um (run 20) | yes |
| pass-through latency equal on all 257 bits and within 11 cycles | 10 cycles on every bit, spread 0 (testbench) | yes |
| P = 3 pairs per cycle sustained | 100% on the workload and every width (testbench) | yes |

The neighbour check follows each connection through the top's buffers and
inverters. Traced that way, release 1.2's layout has two scan hops through
hold buffers of the top, with 397.40 and 145.34 um outside the tiles, and
misses the criterion (`runs/neighbour_connections.rst`).

## Open

- The tops' mutant score is 22 of 30 in the 'all' draw (runs 18 and 20)
  against 26. Sign-off's proof step keeps the same CPU limit at any
  patience, tried again in run 20, so own formal proofs stand in for the
  eight survivors (`make mutant-proofs`, `runs/mutants.rst`).
- The base top's flow holds 41 ps of setup margin on the input stream's
  configuration registers for the ECO's patch and ends 5.2 ps short of it;
  sign-off, without the margin, reads the base top at +2.8 ps at 714 ps.
  The ECO's top has only +0.05 ps at 714 ps.
- Global routing at the top leaves 10 tracks over after its first route and
  71 after the repair (1.2: 4 and 11), all with free tracks, which detailed
  routing takes without a violation. Most lie in the strip between the grid
  memories `u_iter_0` and `u_sum_0` and the die's north edge
  (`runs/budget_1400.rst`). No layout change was tried for it.
- The solver, the line feeder, the input and output streams and the grid
  reader keep an ungated clock (2,041 registers), so measure 4 of the power
  plan is partial. The solver's and the line feeder's enables (commit 9489fdd)
  left the ECO's stage without a patch and were taken out again.
- Nothing in the flow keeps the top's hold repair off the connections
  between tiles; the neighbour check in `make signoff` and in CI is what
  stops a layout where it puts a cell on one.
- ASAP7's LEFs carry no antenna rules, so the antenna reports that CI reads
  are empty at every level by construction (`runs/neighbour_connections.rst`).
- The tile's coverage leaves out the hold branch of its 13 registers with
  reset, which the entry gate never lets them take.
- The top's equivalence takes the RTL's nine reads past the end of an array
  as don't-care. The RTL asserts each of these reads in range in every bench
  run (`runs/range_checks.rst`), but no proof covers every reachable state.
- The ECO's netlist is proved against the patched RTL in two steps, through
  the patched synthesis, because the one-step check found no relation
  between the registers.
- The tile's workload case steps the tile 12,335 times a frame, one more than
  the top's chain (12,334), so its frame has one idle cycle fewer than in
  the top (`runs/frame_gap.rst`).
- The memories have typical views only, so the top's power and IR drop are
  estimates (Integration notes, Hand-off views).

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It runs two
lanes side by side. One builds both levels to GDS, then runs sign-off's early
checks of the placed layouts, the floorplan, clock-tree and layout checks,
the flow's final setup and hold slack and its router DRC and antenna reports
at every level (each against `signoff/pending`), the neighbour connections
and the scan shift, the equivalence of both final netlists with their
failing cases and the layout ECO with the equivalence of its netlist. The
other runs the model's and the scripts' tests, the checks' own failing
cases, the unit benches, the four-state reset check, the bubble-step count
of every frame and its failing case, sign-off's function checks (testbench,
coverage and mutants) at both levels, the ECO's model tests and bench runs,
and the formal proofs with their must-fail cases: the top's surviving
mutants, the memory wrappers' and the tile's clock gates and the top's clock
enables. CI builds main's default, 714 ps. On a clean clone of commit
e653710 with an empty `HOME` and an empty `build/` it passed in 19 minutes
on an otherwise idle machine (41 minutes on an earlier machine with run 18's
sign-off running beside it), the top's mutant check catching 22 of 30.

| target | does |
|---|---|
| `make flow` | both levels from synthesis through routing, GDS and views |
| `make eco` | the ECO of the top on the base's final layout, with its GDS and views |
| `make handoff` | GDS, LEF, SS, FF and TT Liberty, netlist, DEF, SPEF and SDC of both levels, and the pass-through pin table |
| `make signoff` | rebuilds every level and the ECO, then the sign-off runs of the tile, the base top and the ECO's top beside the project's own checks |
| `make release` | sign-off's release bars on the same three, on the build that `make signoff` judged |
| `make signoff GRADE=1350` | the same for release 1.2's layouts at 741 ps, into `build/flow_1350` and `build/signoff_1350` |
| `make period-budget` | a build's setup endpoints by class in one mode (`BUDGET_MODE`), final and placed |
| `make power-1400` | both levels' workload power and static IR at 714 ps, estimated from the sign-off runs |
| `make check-implementation` | neighbour connections traced through the top's cells, SLVT share, hold buffers, utilization and channels, scan shift, flat timing |
| `make check-router-drc` | the flow's final router DRC and antenna reports of every level against `signoff/pending` |
| `make equiv` | equivalence of both final netlists with the RTL |
| `make xcheck` | the four-state reset check |
| `make mutant-proofs` | formal proofs that stand in for sign-off's on the top's surviving mutants |
| `make gate-proofs`, `make tile-gate-proof`, `make enable-proofs` | proofs that each RTL clock gate and each power-only enable changes no output, with their must-fail cases (`make tile-gate-fails` for the tile) |
| `make power-breakdown` | power by group and unit from the sign-off runs' power checks |
| `make clock-split`, `make data-phase-power` | the clock power split at the clock gates, and both levels' power in the data phase alone |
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
| [Specification](doc/specification.rst) | function, widths and rounding, memories, clocking, floorplan and budgets |
| [Interface](doc/interface.rst) | ports, beat layouts, ordering and port timing of the top and the tile |
| [Integration notes](doc/integration.rst) | what chip integration needs: views, clocks, pin order, port budgets, reset, scan, power |
| [Verification](doc/verification.rst) | the model, the testbench runs and the unit benches |
| [Design review](doc/design_review.rst) | findings of the design review, with fixes and the runs that cover them |
| [Implementation flow](flow/README.rst) | the layout flow, floorplans and constraints |
| [Implementation runs](runs/README.rst) | the table of runs and their records |
| [Releases](runs/history.rst) | releases 1.0, 1.1 and 1.2, each with its targets, results and the commit that rebuilds it |
