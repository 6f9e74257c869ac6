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

Every figure comes from run 7 (runs/README.rst): the layouts built by the
flow scripts of commit d50fb85 from the RTL frozen at f82ec4f, with the
sign-off runs of both levels recorded at commit d536368 (runs/signoff.csv,
runs/signoff_tile.txt, runs/signoff_top.txt). The SLVT, hold-buffer,
utilization, neighbour-net and clock-tree figures are from the project's own
checks on the same flow, run by CI's steps on a clean clone of commit d5175c7.

| target | limit | `dpd_tile` | `dpd_top` |
|---|---|---|---|
| clock | 741 ps, setup slack at SS with 5% OCV | +2.6 ps | +27.0 ps |
| hold slack | at FF and SS, 8 ps uncertainty | +6.3 ps | +6.5 ps |
| clock skew across the hierarchy | 120 ps | 65 ps | 65 ps |
| insertion delay across the hierarchy | 650 ps | 483 ps | 483 ps |
| port registers from the mean clock arrival | 30 ps (sign-off's ASAP7 rule) | 11.6 ps | 19.4 ps |
| synthesized cells | tile 76,000, top 64,000 (plan 38,000 and 32,000) | 32,126 | 37,043 of its own |
| SLVT share | at most 35% of cells | 15.1% | 8.0% |
| hold-buffer area | under 7% of cell area | 1.71% | 4.30% |
| utilization | 62% at the start | 69.3% final | 65.1% final |
| static IR drop | tile 1.0%, top 2.0% | 0.45% | 1.69% |
| router DRC, opens, shorts | none | none | none |
| neighbour nets outside the tiles | 15 um | 2.16 um | |
| sustained rate | 100% (P = 3 pairs a cycle) | 100% | 100% |
| solver pass | 12,500 cycles | 12,324 | 12,324 |
| pass-through latency, spread over 257 bits | 11 cycles, 0 | 10, 0 | 10, 0 |
| power on the workload, SS | for the record | 13.2 mW | 232.6 mW |
| sign-off | SIGNOFF PASS | PASS (closed) | OPEN: mutants pending (see Status) |

## Status

The tile is signed off: its sign-off run gave SIGNOFF PASS. The top is not
signed off: its second whole run (run 7 in runs/README.rst) gave SIGNOFF OPEN,
with 28 checks passed and one failure on the pending list. That is `mutants`,
23 of 30 caught in the 'all' draw against a bar of 26. The seven survivors
change no port (runs/mutants.rst), so no test can catch them. The first run's
failures in `structure`, `equiv` and `rtl` were answered in the top's
configuration (`[[allow]]` and `[[inserted]]`) and pass in run 7. The
equivalence check of the top's final netlist in `make ci` stays undecided in
every setup tried and stands in `signoff/pending`.

The RTL is frozen at commit f82ec4f, the RTL of the layouts and runs above.
A later RTL change needs a reason from a report, a review or
a failing test. The scan chains are checked by our own shift
simulation and the flat timing across both levels by our own script, outside
the sign-off command. Flat timing on a routed trial build read 0.9 ps of hold
short at FF on an input port path, which the top's own run did not show.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
model's and the scripts' tests, the unit benches, the four-state reset check,
sign-off's function checks (testbench, coverage and mutants) at both levels,
the layout flow at both levels from synthesis to GDS, sign-off's early checks
of the placed layouts, the floorplan, clock-tree, slack and layout checks, and
the equivalence of the final netlists with the RTL. On a clean clone it
reached the top's equivalence step after 32 minutes.

| target | does |
|---|---|
| `make flow` | both levels from synthesis through routing, GDS and the tile's views |
| `make handoff` | the hand-off views of both levels: GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC |
| `make signoff` | rebuilds every level, runs the project's checks and then `signoff` on the tile and on the top |
| `make check-implementation` | neighbour nets, SLVT share, hold buffers, utilization and channels, scan shift, flat timing |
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
| `doc/integration.rst` | what chip integration needs: views, clocks, pin order, port budgets |
| `doc/verification.rst` | the model, the testbench runs and the unit benches |
| `doc/design_review.rst` | findings of the design review, with fixes and the runs that cover them |
| `flow/README.rst` | the layout flow, floorplans and constraints |
| `runs/README.rst` | the table of runs and their records |
