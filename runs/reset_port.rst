Reset port next to the input stream
===================================

At placement of commit 333b77b, ``rst_n`` reached ``m_axis_tvalid`` and
``s_axis_tready`` through one gate each, from a pin at the middle of the north
edge to pins on the east and west edges, and both paths missed by 300 to
400 ps. The RTL now gates only ``s_axis_tready`` with the port, and
``m_axis_tvalid`` takes its reset from a register next to the output.

We moved the ``rst_n`` pin to the west end of the north edge and put
``s_axis_tvalid`` and ``s_axis_tready`` at the north end of the input stream's
stretch of the west edge, so the gate sits a few um from both pins. The port
first got 200 ps of input delay. That met at placement, but not behind the
tree, where the 5% derates of the clock paths to the two reference registers
took about 45 ps:

.. code-block:: text

   s_axis_tready (output)                788.02  804.97  -16.95 (VIOLATED)
   output_rst_n$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1088.57 1119.94  -31.37 (VIOLATED)

``rst_n`` comes from the last flop of the chip's reset synchronizer at the
north-west corner, so its clock to output (about 55 ps at SS), a BUFx4 and
20 um of wire are all that lies outside, and 100 ps covers them. With that
budget both paths meet on the extracted final layout (three lanes):

.. list-table::
   :header-rows: 1

   * - path, SS
     - 333b77b placed
     - pin moved, 200 ps, after the tree
     - 100 ps, final
   * - ``rst_n`` to ``s_axis_tready``
     - -308 ps
     - -17 ps
     - +91 ps
   * - ``rst_n`` to ``m_axis_tvalid`` or its reset register
     - -396 ps
     - -31 ps
     - +159 ps
