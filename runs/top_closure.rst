Top closure
===========

Run R2 missed setup by 35 ps on the ``rd_req_valid`` input, because the
east-end registers sat on the shallow east tap of the clock tree, about
100 ps before the mean, and hold repair had added about 15,000 buffers
under that skew.

Run R3 balanced the tree after it was built: every driver whose sinks are
all early gets a delay chain, each partition clock pin counts with its
view's insertion (about 156 ps), and the target is the 90th percentile of
the slow arrivals. The port registers then sat within 17 ps of the mean at
the ``rd_`` edge and 9 ps at the ``st_`` edge. The top's hold margin went
from 20 to 10 ps, since the flat-timing margin belongs in the partition.
An ECO stage on the routed database repairs slew, hold and setup and
reroutes only the nets it touches.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R3
   * - setup at clock tree, before repair (ps)
     - -148.2 (TNS -2,372.5)
     - -37.9 (TNS -314.4)
   * - final setup, SS (ps)
     - -35.1
     - +27.3
   * - hold buffers
     - 15,349
     - 10,176
   * - cells
     - 86,410
     - 79,837

The sign-off of R3 (slack, electrical, clocks, placement, routing, grid)
passed slack at +34.9 ps setup and +10.4 ps hold, and failed electrical on
38 SE pins of one ``scan_en`` net::

    fail slew/func/SS: 38 pins over; worst rebuffer873/A 0.3348 ns (at most 0.32)

The functional constraints hold ``scan_en`` at 0, so every repair of the
flow skipped that tree, and global-route repair shrank its driver to a
BUFx2 with 37 loads. R4 and R5 fixed it at the cause: placement and global
route buffer ``scan_en`` with the case analysis lifted and keep the tree
from later repairs.
