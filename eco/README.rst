Release 1.1 ECO
===============

Release 1.1 changes one function of the frozen design: the reset value of the
Jacobi iteration count N goes from 2 to 3 (``RESET_ITERS`` in the input stream,
which loads ``pending_iters`` and ``cfg_iters``). The sources in ``rtl/``,
``model/``, ``tests/`` and ``tb/`` stay as they are, and the change lives here
as patches for ``patch -p1`` from the repository's root:

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``rtl.patch``
     - ``RESET_ITERS`` from 2 to 3
   * - ``model.patch``
     - the model's reset configuration, and the two model tests that assert it
   * - ``tests.patch``
     - the case generator's new run ``reset_iters``
   * - ``tb.patch``
     - the bench's own reset value of N, the new run's name, and the folder of
       the cases, which the ECO's design file sets with ``DPD_CASES``

``make eco-source`` copies ``rtl/``, ``model/``, ``tests/``, ``tb/`` and
``models/`` to ``build/eco/src``, applies every patch here with ``--fuzz=0``
and stops on the first hunk that does not apply. It then writes the copy's cases
with the patched model, so the reset run's third segment and the new run expect
N = 3. The copy is made again only when a source, a patch or ``eco.mk``
changes. ``make eco-bench`` runs the model's tests on the copy and every run of
``designs/dpd_top_eco.json`` on it in Verilator, and ``make
eco-bench-base-fails`` shows that ``reset_iters`` fails on the frozen RTL.

The ``reset_iters`` run is one textured 768 x 32 frame sent after reset without
a configuration beat. Its generator checks that the same frame at N = 2 gives
the same result packet and a different grid packet, so the run tells the two
reset values apart by the grid packet alone. A hunk that no longer applies, after a change to
a frozen file, is fixed by writing the patch again against the new file.
