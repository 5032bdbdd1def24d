Hold buffers on scan paths
==========================

The top of runs R4 and R5 carried 10,452 hold buffers, most of them on
scan paths. ``scripts/hold_kinds.tcl`` sorts the hold buffers of a
database by what they drive: a scan input of a scan flop, a functional
pin, or both. On a rebuild of the same flow with 4 threads:

.. list-table::
   :header-rows: 1

   * - Database
     - Scan hops between flops
     - Hops between clock leaves
     - Hold buffers
     - Scan
     - Functional
   * - top, clock tree
     - 13,051
     - 8,320
     - 4,920
     - 4,522
     - 397
   * - top, global route
     - 13,051
     - 8,320
     - 9,596
     - 8,325
     - 1,262
   * - partition, global route
     - 1,876
     - 852
     - 1,852
     - 405
     - 1,387

Every scan hold buffer at the top sat on a hop between two clock-tree
leaves, and none on a hop within one leaf. The chains were stitched by
location after the first global placement, before any tree existed, and
that order ran through the sixteen clock-gated FIFO entries one after
another, so half the hops already changed clock gate.

Fix
---

The clock tree stage now stitches the chains again once the tree is
built (``flow/scan_stitch.tcl``, called from both levels' ``cts.tcl``
ahead of repair). Each clock's flops are grouped by the cell that drives
their clock pin. The walk finishes one clock gate's leaves before the
next, goes to the nearest leaf each time and to the nearest flop within
a leaf, and is cut into the same number of chains of equal length, none
ending on a synchronizer's first stage. No lock-up latch was needed. The
chains now change leaf 687 times at the top, against a minimum of about
677 for its 689 leaves, and 69 times in the partition.

.. list-table::
   :header-rows: 1

   * - At global route
     - Top before
     - Top after
     - Partition before
     - Partition after
   * - hold buffers
     - 9,596
     - 1,258
     - 1,852
     - 1,516
   * - on scan paths
     - 8,325
     - 67
     - 405
     - 14
   * - functional
     - 1,262
     - 1,189
     - 1,387
     - 1,502
   * - setup, slow corner (ps)
     - +4.6
     - -1.1
     - +21.6
     - +21.2
   * - hold, fast corner (ps)
     - +10.3
     - +11.8
     - +18.8
     - +17.5

These trials ran before the flow's parasitics and router settings
changed, with the router's noise cures still on. The -1.1 ps path at the
top runs from ``u_sched.wr_data[204]`` to ``u_bank7/wr_data[204]`` through
about 17 repair buffers and has no scan flop on it; it went with the
noise cures. ``make scan-shift`` passed on the re-stitched netlists at
global route (44 chains at the top, 4 in the partition, no bit wrong).
The final layouts' counts are in the runs table.
