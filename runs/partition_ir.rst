Partition IR drop
=================

The first whole run of the partition (S0) read 0.64% of static drop on VSS
against the partition's 0.5% share, and 0.48% on VDD::

    fail drop/VSS: 0.63514 % (at most 0.5), 4.45 mV at clkbuf_0__02517_ (53.838, 122.04)

The average drop was about 0.1 mV. The worst points were clusters of clock
leaf buffers, four BUFx12f in each channel between the register files and
the clock root buffer beside the map's halo, each fed through a single
M1/M2 rail and one via stack of about 20 ohm to its 0.12 um M5 strap. The
strap nearest the north cluster fell inside the map's halo, so about
26 uA ran 2.5 um along the rail. No strap or via was missing.

Run I1 and two variants were routed in a scratch folder and judged by
sign-off's power, IR, routing and slack checks:

.. list-table::
   :header-rows: 1

   * - M5 straps
     - VDD drop
     - VSS drop
     - Setup / hold (ps)
   * - 0.12 um at 4.32 um (S0)
     - 0.48%
     - 0.64%
     - +47.7 / +12.7
   * - 0.216 um at 2.16 um (chosen)
     - 0.22%
     - 0.20%
     - +41.9 / +16.4
   * - 0.12 um at 2.16 um
     - 0.25%
     - 0.29%
     - +31.5 / +16.8
   * - 0.216 um at 4.32 um
     - 0.48%
     - 0.60%
     - +47.2 / +16.8

The denser narrow straps passed only because the placement moved; on the
original placement they still read 0.48% on VDD, since no new strap landed
in the channel between the register files. The chosen grid read 0.31% on
that placement. Routing stayed clean with the straps taking 23% of M5. The
whole run of the rebuilt partition (S1) reads 0.22%.
