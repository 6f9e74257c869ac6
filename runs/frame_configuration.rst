Frame configuration without a clock gate
========================================

Once shift paths were timed at the functional period, the netlist changed, and
the top missed by 169 ps after the tree and by 99 ps on the final layout. The
worst path ran from ``s_axis_tvalid`` into the enable of the clock gate of
``u_stream_in.cfg_base`` and ``cfg_iters``:

.. code-block:: text

   clock network delay (propagated)   533.5   (the input's reference register, late)
   input external delay               330.0
   clockgate$_16/ENA                 1161.1   data arrival
   clockgate$_16/CLK                 1046.6   (the gate's clock, early)
   slack                             -168.8

The frame configuration is loaded when the first pixel beat is accepted, so
its enable comes straight from the port, and its loads all over the die draw
the registers and their gate to the middle, 330 um from the pins. A gate is
clocked about 100 ps ahead of the registers behind it, and its setup is 54 ps.
Since repair takes the whole design to be out of reach when one path misses
by 300 ps at the start, the splat's paths were left at -99 ps too.

Fencing the input stream's registers beside the pins moved the problem: the
configuration then crossed the die in one cycle into the splat's logic
(-988 ps at placement, -53 ps final). Instead, synthesis now gives the frame
configuration no clock gate (``-except u_stream_in.cfg_*``): the enable ends
at the registers' multiplexer, on the registers' own clock.

.. list-table::
   :header-rows: 1

   * - top, SS, worst / total setup slack
     - gate on the configuration
     - input stream fenced at the edge
     - no gate on the configuration
   * - placement
     - not kept
     - -988 ps
     - -326 ps
   * - after the tree
     - -169 / -4705 ps
     - -261 / -28188 ps
     - -95 / -8024 ps
   * - final, extracted
     - -99 / -2240 ps
     - -53 / -3909 ps
     - met
