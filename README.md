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

## Release 1.2

Release 1.2 is the base tile and the ECO's top of commit 5bfe048, built from a
clean clone on an empty `build/` with one `make signoff` (run 12 in
`runs/README.rst`, recorded in `runs/release12.rst`). It keeps release 1.1's
function, ports, cycle timing at every port, outlines, limits and ECO, and
lowers the workload power of both levels:

- each memory wrapper gates its macro's clock with the wrapper's chip enable,
  so a macro is clocked only in its access cycles,
- each tile gates its units' clock at its clock entry with its registered
  `pipe_en` or reset, and synthesis puts up to 1,024 of the tile's registers
  behind one gate, so the tile's tree has 7 gates and 286 buffers and
  inverters where 1.1 had 700 and 1,050 (`runs/tile_clock_gate.rst`),
- the splat's accumulator bins and the subpixel fit's stages at the top load
  only with their work, and every such enable has its own proof that forcing
  it on changes no output (`make enable-proofs`). The solver, the line
  feeder, the input and output streams and the grid reader keep an ungated
  clock, so this measure of the plan is only partly done (Status).

| power at TT, 741 ps | goal | release 1.1 (run 11) | release 1.2 (run 12) |
|---|---|---|---|
| `dpd_tile`, whole workload | at most 12.5 mW | 14.58 mW | 11.44 mW |
| `dpd_top` and the ECO's top, whole workload | at most 190 mW | 243.35 mW | 174.61 mW |
| `dpd_tile`, data phase (12,335 steps) | for the record | 45.18 mW | 41.39 mW |
| `dpd_top` and the ECO's top, data phase (12,288 beats) | for the record | 257.51 mW | 196.02 mW |

The budget and each measure's result are in `runs/power_budget.rst`, the
power by group and unit of both releases in `runs/power.rst`. The tile is
signed off: SIGNOFF PASS, and PASS with the release bars. The tops are **not
signed off**. The base top and the ECO's top are both OPEN with one pending
item, the mutant score of the top's testbench, now 21 of 30 against 26
(1.1: 23); every other check passes, the power goals, the ECO's frozen and
electrical checks among them. With the release bars, under which an open item
fails, the tile passes and both tops fail on their mutant score alone. The
tops' release runs were lost with a replaced machine and were run again in
run 13, on a rebuild of the same inputs whose figures equal run 12's
(`runs/release12.rst`).

Release 1.1 (commit 5e85b63, run 11, `runs/release11.rst`) is rebuilt with
`git checkout 5e85b63` and `make signoff` on an empty `build/`, and release
1.0 (commit 219add4, run 9, `runs/release.rst`) the same way with
`git checkout 219add4`.

## Targets and results

Every figure comes from run 12, the build of commit 5bfe048: the sign-off
runs of the tile, the base top and the ECO's top (`runs/signoff.csv`,
`runs/signoff_tile.txt`, `runs/signoff_top.txt`, `runs/signoff_top_eco.txt`),
the project's own checks in the same `make signoff`, which read the ECO's
layout for the top, and, for placed slack and overflow, the flow's reports of
that build. Two kinds of figure come from later runs, as the rows say: the
release bars from run 13 (a rebuild of commit 571d52b, whose flow inputs are
5bfe048's, with the same figures), and the mutant score of main's bench from
sign-off's mutant check on commit e029769 and from `make ci` on commit
72846be. The clock counts and the power groups come from `runs/power.rst` and
`runs/power_budget.rst` on run 12's sign-off runs. Slacks are sign-off's,
setup at SS and hold at the worst of SS, TT and FF, with 5% OCV. Release
1.1's figure (run 11, commit 5e85b63) follows in parentheses where it
changed. The last column says whether the target is met; each one that is
not stands in `signoff/pending` under the key given.

| target | limit | `dpd_tile` | `dpd_top` base | `dpd_top` after the ECO | met |
|---|---|---|---|---|---|
| workload power, TT | goal: tile 12.5 mW, top 190 mW | 11.44 mW (14.58) | 174.61 mW (243.35) | 174.61 mW (243.35) | yes |
| setup slack at 741 ps | at least 0 | +3.4 ps (+5.1) | +19.3 ps (+25.8) | +4.6 ps (+25.3) | yes |
| hold slack | at least 0 | +4.4 ps (+5.9) | +2.8 ps (+1.5) | +2.8 ps (+1.5) | yes |
| flat timing of both levels, setup / hold at SS / hold at FF | at least 0 | | | +6.3 / +19.2 / +4.2 ps (+15.4 / +15.7 / +3.2) | yes |
| clock skew, insertion across the hierarchy (SS) | 120 ps, 650 ps | 11.4 ps inside (21.5) | | 58.1 ps, 449.5 ps (56.2, 506.5) | yes |
| port registers from the mean clock arrival | 37.05 ps (5% of the period) | 7.1 ps (9.3) | 18.8 ps (17.2) | 18.8 ps (17.1) | yes |
| die area | goal: tile 8,800 um2, top 175,000 um2 | 8,700 um2 | 174,560 um2 | 174,560 um2 | yes |
| outline | release 1.0's | 54.432 x 159.840 um | 636.336 x 274.320 um | the same | yes |
| spares | 1 to 2% of the cell area | 1.72% (52 groups) | 1.74% (76 groups) | 4 cells used | yes |
| SLVT share | at most 35% of cells | 16.3% (13.4%) | | 7.6% (7.9%) | yes |
| hold-buffer area | under 7% of cell area | 1.82% (1.41%) | | 4.85% (3.32%) | yes |
| utilization | 62% at the start, plus the spares | 67.7% final (70.3%) | | 63.8% final (63.6%) | yes |
| static IR drop | tile 1.0%, top 2.0% | 0.31% (0.33%) | 1.04% (1.75%) | 1.04% (1.75%) | yes |
| router DRC, opens, shorts | none | none | none | none | yes |
| global routing overflow before detailed routing | none | none | 4 tracks on 4 edges, 11 after the repair, with free tracks (pending) | no global route of its own | no at the top (`route_overflow_dpd_top`) |
| placed setup slack (ideal clocks) | release 1.1: within 5 ps of 1.0's (+21.1 ps, -18.6 ps) | +17.0 ps | -39.3 ps (final +10.3 ps in the flow) | | no at the top (`placed_slack_dpd_top`) |
| ECO: cells added, removed, moved; nets changed | none | | | 0, 0, 0; 8 nets routed again | yes |
| tile clock buffers and inverters (measure 3) | at most half of 1.1's 1,050 | 286 (1,050) | | | yes |
| clock gates in the tile (measure 3) | one per enable group | the entry gate and 6 synthesized gates of up to 960 registers (700 of 6 or 7) | | | no (`clock_gates_dpd_tile`) |
| top registers that hold without work, gated (measure 4) | all of them | | 2,041 of 4,541 still ungated; their clock 6.567 mW (11.097) | the same | no (`ungated_registers_dpd_top`) |
| mutants caught by the bench, 'all' draw | 85% (26 of 30) | 28 of 30 (28) | 21 of 30 (23); 22 of 30 on main's bench (commits e029769, 72846be) | the same | no at the tops (`dpd_top:mutants:all`, `dpd_top_eco:mutants:all`, tool rows) |
| sign-off | SIGNOFF PASS | PASS | OPEN: mutants pending | OPEN: mutants pending | tile yes, tops no |
| release bars | | PASS, 27 passed | FAIL on mutants alone, 28 passed (run 13) | FAIL on mutants alone, 29 passed (run 13) | tile yes, tops no |

The placed-slack target of release 1.1 measured what the spares cost, and
the spares still come after the timing-driven placement. The top now places
at -39.3 ps because its netlist changed: the new enables and 303 more clock
gates. The tree and the repairs close it, and every later stage meets
timing.

### Exit criteria

| criterion | result | met |
|---|---|---|
| both levels signed off with nothing pending | tile PASS; base top and ECO's top OPEN with the mutant score pending | no |
| every neighbour net at most 15 um outside the tiles | 5,591 nets, each 2.16 um | yes |
| pass-through latency equal on all 257 bits and within 11 cycles | 10 cycles on every bit, spread 0 (testbench) | yes |
| P = 3 pairs per cycle sustained | 100% on the workload and every width (testbench) | yes |

## Status

Closed in this release: the power goals of both levels (tile 11.44 mW, top
174.61 mW) with 1.1's function, ports, outlines and limits; the memory
wrappers' clock gates with their proofs against a gate held open; the tile's
entry gate with its proof over every register and output; the tile's tree at
7 gates and 286 buffers and inverters; the top's enables for the splat's bins
and the subpixel fit's stages with their proofs; every gate behind the
clock-gate wrapper with its test enable on `scan_en`; the own proofs of the
top's surviving mutants reading the gated wrappers, survivor 14's restated for
the gated fit; own checks of survivors 7 and 9 of release 1.1's draw; the
ECO found again by its stage on the new base.

Open:

- The top's mutant score, 21 of 30 in the 'all' draw against 26 (1.1: 23), at
  the base and after the ECO. Seven survivors are release 1.1's, one number
  higher, and keep their own proofs (`make mutant-proofs`, in `make
  signoff`), under premises that the top's bench asserts; survivor 23's
  (1.1's 22) stops at the iterate banks. Of the two new ones, survivor 1 (the
  clock-gate wrapper's clock inverted at one line memory's gate cell) turned
  out to be a gap of the bench: a row that ends on a one-beat word accesses
  its line memory in two cycles in a row. The widths run got a frame of that
  kind after the release (commit e029769), and sign-off's mutant check on
  that commit catches 22 of 30. Survivor 5 (a hold value in tile 3's column
  sums that the register takes only in reset behind the tile's entry gate)
  has its own proof since commit 72846be (`runs/mutants.rst`). Sign-off's
  proof step keeps the same CPU limit at any patience, tried again at
  patience 10, so the item stands in `signoff/pending` as a tool row for each
  top.
- Measure 4 of the power plan is partial. The solver, the line feeder, the
  input stream, the grid reader and the output stream keep an ungated clock
  (2,041 registers). The solver's and the line feeder's enables were written
  and proved (commit 9489fdd), but on their layout the ECO's stage found no
  patch, so they were taken out again (`runs/release12.rst`). It stands in
  `signoff/pending`.
- The ECO's top has +4.6 ps of setup, at the ECO's XOR2 in front of
  `cfg_iters[0]`, and the patch fitted on one of three development layouts.
- Global routing at the top ends its first route with 4 tracks over on 4
  edges and the repair's incremental update with 11 on 11 edges (1.1: 1 and
  2), all with free tracks, which detailed routing takes without a violation.
  It stands in `signoff/pending`.
- The top places at -39.3 ps with ideal clocks (1.1: -14.4 ps), which misses
  release 1.1's placed-slack target and stands in `signoff/pending`, and the tile's
  sign-off slack is +3.4 / +4.4 ps (1.1: +5.1 / +5.9 ps).
- The tile's gates are six synthesized gates of up to 960 registers behind
  the entry gate, not one for each enable group (`runs/tile_clock_gate.rst`,
  in `signoff/pending`),
  and the tile's coverage leaves out the hold branch of its 13 registers with
  reset, which the entry gate never lets them take.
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

The RTL of the base is that of commit 5bfe048 (release 1.0's function with the
range assertions and release 1.2's clock gates and enables). The ECO's changes
stay in `eco/`.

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
netlist, with the base's failing case, and the formal proofs with their
must-fail cases: the top's surviving mutants, the memory wrappers' and the
tile's clock gates and the top's clock enables. On a clean clone of commit
72846be with an empty `HOME` and an empty `build/` it passed in 37 minutes,
the top's mutant check catching 22 of 30.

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
| `doc/specification.rst` | function, widths and rounding, memories, clocking, floorplan and budgets |
| `doc/interface.rst` | ports, beat layouts, ordering and port timing of the top and the tile |
| `doc/integration.rst` | what chip integration needs: views, clocks, pin order, port budgets, reset, scan, power |
| `doc/verification.rst` | the model, the testbench runs and the unit benches |
| `doc/design_review.rst` | findings of the design review, with fixes and the runs that cover them |
| `flow/README.rst` | the layout flow, floorplans and constraints |
| `runs/README.rst` | the table of runs and their records |
