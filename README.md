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

## Targets and results

Release 1.2 stays the release: the base tile and the ECO's top of commit
5bfe048. The tile is signed off. The base top and the ECO's top are **not
signed off**. Both are OPEN on one pending item, the mutant score of the
top's testbench, and fail on it alone under the release bars. Main's default
build (`GRADE=1350`, 741 ps) gives run 13's final DEFs and netlists byte for
byte, so its figures are those below. Release 1.3's 1.40 GHz grade meets
setup, hold and the electrical checks at both levels, but its last build has
not had a full sign-off, so main's default stays at 741 ps (Release 1.3
below). Releases 1.0 to 1.2,
with the commit that rebuilds each, are recorded in `runs/history.rst`.

Run 12 built commit 5bfe048 from a clean clone on an empty `build/` with one
`make signoff` (`runs/release12.rst`). Its figures come from the sign-off runs
of the tile, the base top and the ECO's top (`runs/signoff.csv` and the
excerpts beside it), from the project's own checks in the same `make
signoff`, which read the ECO's layout for the top, and, for placed slack and
overflow, from the flow's reports of that build. Run 13 rebuilt commit
571d52b, whose flow inputs are 5bfe048's, for the release bars and gave the
same figures. The mutant score of main's bench comes from sign-off's mutant
check on commit e029769 and from `make ci`. The clock counts and the power
groups come from `runs/power.rst` and `runs/power_budget.rst` on run 12's
sign-off runs. Slacks are sign-off's, setup at SS and hold at the worst of
SS, TT and FF, with 5% OCV. Release 1.1's figure (run 11, commit 5e85b63)
follows in parentheses where it changed. Every target that is not met stands
in `signoff/pending` under the key in the last column.

| target | limit | `dpd_tile` | `dpd_top` base | `dpd_top` after the ECO | run (commit) | met |
|---|---|---|---|---|---|---|
| workload power, TT | goal: tile 12.5 mW, top 190 mW | 11.44 mW (14.58) | 174.61 mW (243.35) | 174.61 mW (243.35) | 12 (5bfe048) | yes |
| setup slack at 741 ps | at least 0 | +3.4 ps (+5.1) | +19.3 ps (+25.8) | +4.6 ps (+25.3) | 12 (5bfe048) | yes |
| hold slack | at least 0 | +4.4 ps (+5.9) | +2.8 ps (+1.5) | +2.8 ps (+1.5) | 12 (5bfe048) | yes |
| flat timing of both levels, setup / hold at SS / hold at FF | at least 0 |  |  | +6.3 / +19.2 / +4.2 ps (+15.4 / +15.7 / +3.2) | 12 (5bfe048) | yes |
| clock skew, insertion across the hierarchy (SS) | 120 ps, 650 ps | 11.4 ps inside (21.5) |  | 58.1 ps, 449.5 ps (56.2, 506.5) | 12 (5bfe048) | yes |
| port registers from the mean clock arrival | 37.05 ps (5% of the period) | 7.1 ps (9.3) | 18.8 ps (17.2) | 18.8 ps (17.1) | 12 (5bfe048) | yes |
| die area | goal: tile 8,800 um2, top 175,000 um2 | 8,700 um2 | 174,560 um2 | 174,560 um2 | 12 (5bfe048) | yes |
| outline | release 1.0's | 54.432 x 159.840 um | 636.336 x 274.320 um | the same | 12 (5bfe048) | yes |
| spares | 1 to 2% of the cell area | 1.72% (52 groups) | 1.74% (76 groups) | 4 cells used | 12 (5bfe048) | yes |
| SLVT share | at most 35% of cells | 16.3% (13.4%) |  | 7.6% (7.9%) | 12 (5bfe048) | yes |
| hold-buffer area | under 7% of cell area | 1.82% (1.41%) |  | 4.85% (3.32%) | 12 (5bfe048) | yes |
| utilization | 62% at the start, plus the spares | 67.7% final (70.3%) |  | 63.8% final (63.6%) | 12 (5bfe048) | yes |
| static IR drop | tile 1.0%, top 2.0% | 0.31% (0.33%) | 1.04% (1.75%) | 1.04% (1.75%) | 12 (5bfe048) | yes |
| router DRC, opens, shorts | none | none | none | none | 12 (5bfe048) | yes |
| global routing overflow before detailed routing | none | none | 4 tracks on 4 edges, 11 after the repair, with free tracks (pending) | no global route of its own | 12 (5bfe048, flow) | no at the top (`route_overflow_dpd_top`) |
| placed setup slack (ideal clocks) | recorded, not a target (retired in release 1.3) | +17.0 ps | -39.3 ps (final +10.3 ps in the flow) |  | 12 (5bfe048, flow) | recorded |
| ECO: cells added, removed, moved; nets changed | none |  |  | 0, 0, 0; 8 nets routed again | 12 (5bfe048) | yes |
| tile clock buffers and inverters (measure 3) | at most half of 1.1's 1,050 | 286 (1,050) |  |  | 12 (5bfe048) | yes |
| clock gates in the tile (measure 3) | one per enable group was the expected way to the buffer count, not a target of its own | the entry gate and 6 synthesized gates of up to 960 registers (700 of 6 or 7) |  |  | 12 (5bfe048) | recorded |
| top registers that hold without work, gated (measure 4) | all of them |  | 2,041 of 4,541 still ungated; their clock 6.567 mW (11.097) | the same | 12 (5bfe048) | no (`ungated_registers_dpd_top`) |
| mutants caught by the bench, 'all' draw | 85% (26 of 30) | 28 of 30 (28) | 21 of 30 (23); 22 of 30 on main's bench (commits e029769, 72846be) | the same | 12 (5bfe048), 13 (571d52b) | no at the tops (`dpd_top:mutants:all`, `dpd_top_eco:mutants:all`, tool rows) |
| sign-off | SIGNOFF PASS | PASS | OPEN: mutants pending | OPEN: mutants pending | 12 (5bfe048) | tile yes, tops no |
| release bars |  | PASS, 27 passed | FAIL on mutants alone, 28 passed (run 13) | FAIL on mutants alone, 29 passed (run 13) | 12 (5bfe048, tile), 13 (571d52b, tops) | tile yes, tops no |

### Exit criteria

| criterion | result | met |
|---|---|---|
| both levels signed off with nothing pending | tile PASS; base top and ECO's top OPEN with the mutant score pending | no |
| every neighbour net at most 15 um outside the tiles | 5,591 nets, each 2.16 um | yes |
| pass-through latency equal on all 257 bits and within 11 cycles | 10 cycles on every bit, spread 0 (testbench) | yes |
| P = 3 pairs per cycle sustained | 100% on the workload and every width (testbench) | yes |

## Release 1.3: the 1.40 GHz grade

Release 1.3 builds the design for 714 ps as well, with release 1.2's
function, ports, port timing, outlines and limits. `make signoff GRADE=1400`
builds it into `build/flow_1400` and signs it off with `signoff/*_1400.toml`,
which add the mode `func_1400` to each level's checks, so that one run gives
both grades. Run 16 ran it on a clean clone of commit 328d56d. The tile is
signed off at both grades. Both tops met setup and hold in both modes, but
failed sign-off's port-buffer check, because setup repair had folded the
buffer of `m_axis_tready` into the logic behind it. Four layouts that held
the port's buffer from placement on did not close the top (runs D to G in
`runs/budget_1400.rst`). Since commit 62f31b7 the grade's final stage puts
the buffer back on the routed database. On that build (run 17) both tops are
SIGNOFF OPEN on the mutant tool row alone (29 and 30 passed), with setup at
714 ps of +2.8 ps at the base and only +0.05 ps after the ECO. Run 17 was
built and signed off in the development build, not from a clean clone with
one `make signoff`, and main's default has not been switched to 714 ps, so
main's default build stays at 741 ps and **release 1.2 stays the release**.
The table gives run 16's full sign-off, with run 17's figures in the rows
they change.

| target | limit | `dpd_tile` | `dpd_top` base | `dpd_top` after the ECO | run (commit) | met |
|---|---|---|---|---|---|---|
| setup at SS, `func_1400` / `func` | at least 0 | +10.4 / +10.4 ps | +5.9 / +32.9 ps; run 17: +2.8 / +29.8 ps | +5.9 / +32.9 ps; run 17: +0.05 / +27.1 ps | 16 (328d56d); 17 (62f31b7) | yes |
| hold, worst corner, both modes | at least 0 | +4.4 ps | +7.0 ps | +7.0 ps | 16 (328d56d); 17 (62f31b7), the same | yes |
| flat timing, setup `func_1400` / `func`, hold SS / FF | at least 0 |  |  | +1.1 / +28.1 ps, +22.0 / +6.8 ps | 16 (328d56d) | yes |
| port registers from the mean arrival | 35.7 ps at 714 ps | 11.5 ps | 17.7 ps | 17.7 ps | 16 (328d56d); 17 (62f31b7), the same | yes |
| a buffer at every port that switches | sign-off's electrical check | yes | `m_axis_tready` has none; run 17: yes | the same; run 17: yes | 16 (328d56d); 17 (62f31b7) | run 17 yes |
| workload power, TT, 741 ps | goal: tile 12.5 mW, top 190 mW | 12.09 mW | 183.43 mW | 183.43 mW | 16 (328d56d); 17 (62f31b7), the same | yes |
| workload power at 714 ps, estimate | recorded | 12.54 mW | 188.37 mW | 188.37 mW | 16 (328d56d), `make power-1400` | recorded |
| static IR drop, 741 ps / estimate at 714 ps | tile 1.0%, top 2.0% | 0.33% / 0.34% | 1.12% / 1.15% | the same | 16 (328d56d); 17 (62f31b7), the same | yes |
| SLVT share | at most 35% of cells | 16.0% |  | 7.3% | 16 (328d56d) | yes |
| hold-buffer area | under 7% of cell area | 1.52% |  | 4.70% | 16 (328d56d) | yes |
| skew, insertion across the hierarchy (SS) | 120 ps, 650 ps | 15.1 ps inside |  | 54.2 ps, 450.2 ps | 16 (328d56d) | yes |
| global routing overflow, first route / after the repair | no worse than 1.2's 4 / 11 tracks | none | 10 / 71 tracks | no route of its own | 16 (328d56d, flow); 17, the same | no (`route_overflow_dpd_top_1400`) |
| placed setup slack, ideal clocks, 714 / 741 ps (flow) | recorded | +5.2 / +16.3 ps | -55.8 / -28.8 ps |  | 16 (328d56d, flow) | recorded |
| ECO found, frozen, electrical | as in 1.2 |  |  | found; frozen passes; electrical fails as the base; run 17: found, electrical passes | 16 (328d56d); 17 (62f31b7) | run 17 yes |
| mutants caught, 'all' draw | 26 of 30 | 28 of 30 | 22 of 30 | 22 of 30 | 16 (328d56d); 17 (62f31b7), the same | no at the tops (`dpd_top_1400:mutants:all`, `dpd_top_eco_1400:mutants:all`, tool rows) |
| sign-off | SIGNOFF PASS, or OPEN on rows named | PASS | FAIL: port buffer, mutants; run 17: OPEN on mutants alone, 29 passed | FAIL: port buffer, mutants; run 17: OPEN on mutants alone, 30 passed | 16 (328d56d); 17 (62f31b7, tops, development build) | yes in run 17 |
| release of the grade | one clean `make signoff` with main's default at 714 ps, then the release bars | not run |  |  | none | no: open, main's default stays 741 ps |

The figures are run 16's: sign-off's at SS, TT and FF with 5% OCV, the
project's checks for flat timing, SLVT, hold buffers and the clock tree,
the flow's reports for placed slack and overflow, and `make power-1400` for
the estimates at 714 ps. The top's ECO keeps 41 ps of setup margin on the
configuration registers in the base's flow, which is what the patch cost on
release 1.2's layouts, and its path into `cfg_iters[0]` reads +54.3 ps at
714 ps in the flow. The budget by class, the builds that decided the
settings and the located overflow are in `runs/budget_1400.rst`, the power at
both grades in `runs/power.rst`, and the sign-off excerpts in
`runs/signoff_*_1400.txt` (tile run 16, tops run 17).

## Open

- The tops' mutant score is 21 of 30 in the 'all' draw in runs 12 and 13,
  and 22 of 30 on main since commit e029769, against 26. Sign-off's proof
  step keeps the same CPU limit at any patience, so own formal proofs stand
  in for the eight survivors on main (`make mutant-proofs`,
  `runs/mutants.rst`).
- The solver, the line feeder, the input and output streams and the grid
  reader keep an ungated clock (2,041 registers), so measure 4 of the power
  plan is partial. The solver's and the line feeder's enables (commit 9489fdd)
  left the ECO's stage without a patch and were taken out again.
- The ECO's top has +4.6 ps of setup, at the ECO's XOR2 in front of
  `cfg_iters[0]`, and the patch fitted on one of three development layouts.
  The grade's build keeps 41 ps of margin for it, and there the path reads
  +54.3 ps at 714 ps.
- Global routing at the top leaves 4 tracks over on 4 edges after its first
  route and 11 on 11 edges after the repair (1.1: 1 and 2), all with free
  tracks, which detailed routing takes without a violation. The edges lie
  above tile 0 and in the strip between the grid memories `u_iter_0` and
  `u_sum_0` and the die's north edge (`runs/budget_1400.rst`).
- The 1.40 GHz grade needs one clean `make signoff` with main's default at
  714 ps, and the release bars, before it becomes the release. The ECO's top
  has only +0.05 ps of setup at 714 ps in run 17. The top's global-route overflow (10 and 71 tracks) stays above
  release 1.2's. The top's gated subpixel branches carried up to 64 ps of
  skew against their carry chains in the layouts that held the port's buffer
  from placement on.
- The top places at -39.3 ps with ideal clocks at 741 ps. Placed slack is
  recorded and no longer a target, and the repair on the global routes
  closes it (`runs/budget_1400.rst`). The tile's sign-off slack is +3.4 /
  +4.4 ps (1.1: +5.1 / +5.9 ps).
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
checks of the placed layouts, the floorplan, clock-tree, slack and layout
checks with the scan shift, the equivalence of both final netlists with their
failing cases and the layout ECO with the equivalence of its netlist. The
other runs the model's and the scripts' tests, the unit benches, the
four-state reset check, the bubble-step count of every frame and its failing
case, sign-off's function checks (testbench, coverage and mutants) at both
levels, the ECO's model tests and bench runs, and the formal proofs with
their must-fail cases: the top's surviving mutants, the memory wrappers' and
the tile's clock gates and the top's clock enables. On a clean clone of
commit e943e21 with an empty `HOME` and an empty `build/` it passed in 19
minutes on an otherwise idle machine (31 minutes on commit 778637d with the
grade's sign-off running beside it), the top's mutant check catching 22 of
30. CI builds the default grade, 741 ps.

| target | does |
|---|---|
| `make flow` | both levels from synthesis through routing, GDS and views |
| `make eco` | the ECO of the top on the base's final layout, with its GDS and views |
| `make handoff` | GDS, LEF, SS, FF and TT Liberty, netlist, DEF, SPEF and SDC of both levels, and the pass-through pin table |
| `make signoff` | rebuilds every level and the ECO, then the sign-off runs of the tile, the base top and the ECO's top beside the project's own checks |
| `make release` | sign-off's release bars on the same three, on the build that `make signoff` judged |
| `make signoff GRADE=1400` | the same for the 1.40 GHz grade, into `build/flow_1400` and `build/signoff_1400`, in both functional modes |
| `make period-budget` | a build's setup endpoints by class in one mode (`BUDGET_MODE`), final and placed |
| `make power-1400` | both levels' workload power and static IR at 714 ps, estimated from the sign-off runs |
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
| [Specification](doc/specification.rst) | function, widths and rounding, memories, clocking, floorplan and budgets |
| [Interface](doc/interface.rst) | ports, beat layouts, ordering and port timing of the top and the tile |
| [Integration notes](doc/integration.rst) | what chip integration needs: views, clocks, pin order, port budgets, reset, scan, power |
| [Verification](doc/verification.rst) | the model, the testbench runs and the unit benches |
| [Design review](doc/design_review.rst) | findings of the design review, with fixes and the runs that cover them |
| [Implementation flow](flow/README.rst) | the layout flow, floorplans and constraints |
| [Implementation runs](runs/README.rst) | the table of runs and their records |
| [Releases](runs/history.rst) | releases 1.0, 1.1 and 1.2, each with its targets, results and the commit that rebuilds it |
