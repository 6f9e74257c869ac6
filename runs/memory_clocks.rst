Memory clock pins on the register tree
======================================

The fourteen memories' clock pins were first taken off the clock net before
the tree and hung after it on a buffer of their own, fed from the net above
the nearest register leaf. That leaf was 4 to 12 um from a grid memory, but 65
to 90 um from a line memory, whose pins face a 10 um channel with no
registers, and the memories ended up late against the registers (top, two
lanes, after the tree, placement estimates, SS):

.. list-table::
   :header-rows: 1

   * - clock pins
     - hung by hand after the tree
     - left to the tree builder
   * - top registers, mean
     - 435 ps
     - 461 ps
   * - memories
     - 458 to 505 ps
     - 465 to 472 ps
   * - memories against the registers' mean
     - +23 to +70 ps
     - +4 to +10 ps

A late memory clock costs hold at the memory inputs, which already need
50 ps. The tree builder gives each memory a leaf buffer of the register tree
and balances it with the registers, so the memories now stay on the clock
net. On the final layout of three lanes they lie within 15 ps of the
registers' mean at both corners (``make check-clock-tree``).
