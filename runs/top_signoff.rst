First sign-off run of the top
=============================

The first whole sign-off run of the top (run 6) passed timing, clocks,
electrical, power and drop, routing, DRC, LVS, the macros and the levels, and
failed four checks:

.. code-block:: text

   FAIL  structure    fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
                      s_axis_tdata[60], s_axis_tdata[61], s_axis_tdata[62], s_axis_tdata[63]
   FAIL  equiv        fail macros: 8 of 7854 macro inputs differ from the synthesised netlist:
                      u_tile_0/scan_in[0], u_tile_0/scan_in[1], ...
   FAIL  rtl          fail macros: 8 of 7854 macro inputs differ from the RTL: u_tile_0/scan_in[0], ...
   FAIL  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught

With three lanes a pixel beat fills bits 59:0 and a configuration beat ends at
bit 44, so nothing reads bits 63:60 of ``s_axis_tdata``, as the interface
says. They are now listed under ``[[allow]]``.

The top's chains run from ``scan_in`` through the top's own flops into
``u_tile_0``, whose scan inputs therefore have other drivers than in the RTL
and in the synthesized netlist. With ``scan_en`` at 0 the tiles' scan flops
ignore them, so ``[[inserted]]`` now holds them at 0 too, beside ``scan_en``.
A run of ``equiv`` alone then passed (6 of 6 items). The ``rtl`` check listed
592 registers as undecided only because of that difference; without it they
rest on random runs, which the check allows.

The mutants are the testbench's: 7 of the 30 drawn survive the bench's runs.
That is not a matter of the layout and stands in ``signoff/pending``.

The run after these changes is run 7 in ``README.rst``.
