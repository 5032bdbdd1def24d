First route
===========

Runs R1 and R2 took both levels through the clock tree, routing and GDS.

Partition
---------

The partition was held to 1:1.5 at the width of the lane row
(88.99 x 133.92 um core), 52.7% utilized by sign-off's count. The
accumulator files had to sit on the 0.048 um grid: at the core margin their
826 pins had no M4 track and detailed routing stopped (DRT-0073). The
SRAM clock pins stay on the register tree. Hold repair uses a 20 ps margin,
because at 10 ps the sign-off read +1.2 ps on a scan path under a clock
gate, and the flat top reads a partition's hold 4 to 6 ps worse.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold (ps)
   * - placement
     - +42.4
     -
   * - clock tree
     - +35.4
     - +20.0
   * - global route
     - +26.3
     - +20.0
   * - final, extracted
     - +37.2
     - +16.8
   * - sign-off (slack, electrical, placement, routing)
     - +47.7
     - +12.7

The first sign-off run failed ``electrical/port_buffers`` on ten ports that
met logic with no buffer, so placement now buffers the ports.

Top
---

``clk_core`` climbs the centre channel to a root at mid-spine and splits
into one tap per partition column. Clock gates' downstream delay was not
counted by the net-by-net tree builder, so gated registers came up to
130 ps late, and the clock gate pins are now moved up their tree by that
delay (setup before repair from -109 to +2.9 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold (ps)
   * - placement
     - -30.5
     - -37.7
     -
   * - clock tree
     - -146.6
     - -657
     - +20.0 (10,842 hold buffers)
   * - global route
     - -82.2
     - -82.2
     - +20.0
   * - final, extracted
     - -35.1
     - -35.1
     - +13.7

After the tree every stage's worst path is the ``rd_req_valid`` input
(650 ps budget) into ``u_read.ready_q``, ``in_rebuild`` and ``in_onehot``.
These east-end registers sit on the shallow east tap and are clocked about
100 ps before the mean. The next run balances the taps against each other
and lowers the top's hold margin to 10 ps, since about 15,000 hold buffers
were added, mostly on scan paths under that skew.
