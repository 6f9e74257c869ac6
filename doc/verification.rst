Verification
============

The design is checked against a bit-exact Python model of the specification
(``model/dpd_model.py``). The model writes the stimulus and the expected output
of every testbench run into ``tests/cases/`` (``tests/gen_cases.py``), and the
top testbench compares every output beat with it. The testbench was written
from the specification and the interface description, not from the RTL.

Reference model
---------------

The model takes input beats and returns output beats, frame by frame, with the
configuration, malformed-frame and reset rules of the specification. Scores
are computed on the continuous column stream with the parity rule, so the
model does not copy the RTL's structure. Its unit tests
(``model/test_dpd_model.py``, run by pytest) check the score against
floating-point ZNCC (within 2% plus 1.3 LSB on random windows), a fast numpy
path against a slow scalar one, recovered disparities, the fit's sign, the
splat bounds, the solver, clamping, padding and ``tlast`` handling. Each of
three deliberately broken copies of the model failed at least one test.

Top testbench
-------------

``tb/dpd_tb.sv`` drives ``dpd_top`` through its ports only. It reads
``tests/cases/RUN/inK.hex`` and ``outK.hex`` for each segment K, applies reset
between segments, and checks in every run:

* every output beat (``tdata``, ``tuser``, ``tlast``) in order
* ``s_axis_tready`` is 0 in every cycle with ``rst_n`` low and during the
  2,048-cycle memory clear, and rises within 2,100 cycles
* ``m_axis_tvalid`` is 0 from the second cycle with ``rst_n`` low and during
  the clear
* AXI4-Stream stability while the sink stalls
* ``s_axis_tready`` stays 0 from a frame's last beat until its grid packet's
  last beat has been taken
* no output ahead of its input, and none after the last expected beat
* the pass-through latency of each of the 257 bits, also through reset

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - a textured 48-row frame with a smooth disparity field, source and sink
       always ready; prints the four figures
   * - ``widths``
     - three back-to-back frames of width 1,000, 1,921 and 2,048, each with
       its own W, N, lambda and base; full rate on each
   * - ``backpressure``
     - source gaps and sink stalls from a seed, and one-cycle stalls at every
       phase of a memory word on both streams
   * - ``reset``
     - a full frame, a reset after 90% of a frame, a frame with the reset
       configuration offered in the first cycle after reset, a reset in the
       middle of a grid packet, and a frame after it
   * - ``malformed``
     - early ``tlast``, missing ``tlast`` with dropped beats, a configuration
       in mid-frame and out-of-range fields
   * - ``shifts``
     - uniform disparity in bands at every integer and half-integer shift from
       -4 to +3, a negative image (scores at the low clamp) and a low-contrast
       frame (small variances)
   * - ``bases``
     - base -8, base +8, and base 0 with disparity near +6 (the parity rule),
       one with an odd width
   * - ``grid``
     - a flat frame, lambda 0, lambda 255, N = 0 with empty grid columns

Figures printed by the testbench:

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
   * - ``sustained_rate_pct``
     - accepted pixel beats over cycles from a frame's first to last pixel
       beat, source and sink always ready
   * - ``solver_iteration_cycles``
     - cycles from the last result beat to the first grid beat, divided by
       N + 1. It counts the splat's last flushes and the grid reader's start
       too, so it is an upper bound on one pass.
   * - ``passthrough_latency_cycles``
     - the largest latency over the 257 pass-through bits
   * - ``passthrough_latency_spread_cycles``
     - largest minus smallest latency over the 257 bits

Unit benches
------------

.. list-table::
   :header-rows: 1

   * - bench
     - checks
   * - ``tb/dpd_tile_tb.sv``
     - the tile against the specification's arithmetic, computed in
       ``tests/gen_tile_cases.py``: random and structured columns with every
       flag combination and random stalls, every mantissa of the root table
       and every reachable shift
   * - ``tb/dpd_sram_tb.sv``
     - one word written twice and read back through each memory wrapper
   * - ``tb/dpd_grid_tb.sv``
     - splat, solver and grid reader against the model's grid packet, with
       dense cells near the sum limits and random result gaps
   * - ``tb/dpd_xcheck_tb.sv``
     - four-state simulation from power-up: no control output is unknown after
       reset has acted

Each bench ends with ``BENCH PASS`` on success, and each was seen to fail on a
deliberately broken copy of the design.
