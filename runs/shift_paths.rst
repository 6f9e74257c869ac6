Shift paths at the functional period
====================================

The flow's mode gave paths into the scan inputs 13 cycles for setup, because
shifting runs at 10 ns. A sign-off run of slack on the top found five of them
failing in function mode:

.. code-block:: text

   fail setup/func/SS: -0.19244 ns (at least 0),
     u_subpixel.g_lane[0].align_m1[15]$_DFFE_PP_/QN to pt_west_valid$_DFF_P_/SI;
     5 of 32594 endpoints miss, by 0.2754 ns in all

The scan flops' Liberty checks SI whatever the enable, so sign-off times these
paths at 741 ps even with ``scan_en`` held at 0. At the top a chain crosses the
die where its band holds flops only at the east logic and at the west edge's
pass-through strip, and that hop of some 600 um had no buffer. The flow's mode
now times shift paths at 741 ps like every other path, so the repairs buffer
such hops. The run after the change is in ``README.rst``.
