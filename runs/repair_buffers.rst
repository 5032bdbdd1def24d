Repair buffers at the top
=========================

The top's layout of runs R4 and R5 held about 79,400 standard cells, of
which about 19,000 were repair buffers from global route. The 20 longest
repaired wires were read on the global-route database of trial layout T1
(f00d3ae with the flow's parasitics of 9b657f3, 4 threads) with
``scripts/repaired_wires.tcl``. It
measures each repaired net from driver to farthest sink, splits its
buffers into slew and noise repair and timing repair, and counts the
BUFx4 stages that the wire needs at the slow corner from its length, its
layers and the 320 ps slew limit less the flow's 10% margin.

Findings
--------

Every bus bit carried far more buffers than its length and layer need.
A write-data bit to ``u_bank7`` (about 360 um) had 17 to 23 buffers where
one or two serve, for example BUFx2 cells 11 um apart on single-load nets
of 10 to 17 um. By bus, from the T1 report:

.. list-table::
   :header-rows: 1

   * - Bus
     - Repaired trees
     - Buffers
     - Of them timing repair
     - Stages needed
   * - write data to the partitions
     - 288
     - 4,145
     - 1,924
     - 289
   * - commands
     - 271
     - 1,760
     - 772
     - 79
   * - return data
     - 1,340
     - 1,843
     - 155
     - 0
   * - whole top
     - 8,772
     - 21,231
     - 9,436
     - 841

The global-route log names the cause::

    RSZ-9972 Found 15111 net(s) into or over blocks that need sharper edges
    Inserted 15826 buffers in 15035 nets

The router cures crosstalk on every wire into or beside a hardened block.
No sign-off check measures crosstalk, and the slew, capacitance and
fanout limits are met without these buffers. The router's noise cures
are turned off in ``tools/router_settings.tcl``, which every layout stage
applies.

The write bus's registers were also found out of bit order: all 288 sit
at the spine's west end (x 77 to 114 um), pulled there by their fan-in,
with no correlation between register order and partition pin order. A
placement that lined them up in bit order cut the farthest sink from 258
to 172 um but left the timing buffers at about six a bit and added hold
buffers at the partition pins (4,925 at global route when the return
pairs were lined up too), so it was not kept.

Result
------

Trial layout T2 (T1 with the noise cures off) against T1, both at global
route of the top:

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
     - T2
   * - repaired trees
     - 8,772
     - 2,509
   * - buffers on repaired trees
     - 21,231
     - 6,880
   * - write-bus buffers
     - 4,145
     - 1,714
   * - placed standard cells after the ECO
     - 75,537
     - 60,934
   * - flow setup at the slow corner after the ECO (ps)
     - +7.8
     - +41.4

The remaining write-bus buffers are timing repair (about six a bit on
wires of up to 560 um routed length). The final layouts' figures are in
the runs table.
