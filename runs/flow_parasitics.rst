Flow parasitics against sign-off
================================

The flow read +17.2 ps of setup at the top's slow corner where sign-off
read +8.8 ps on the same layout (R5 and S2). Both extractions were fitted
per net against the routed length on each layer and the via cuts of the
DEF (13,861 nets of the partition, 82,125 of the top).

Findings
--------

The extracted resistance already agreed: both tools read the same rules
file, and the fitted ohms a micron differ by under 0.3% on every layer
(M1 31.3, M2 29.7, M3 31.3, M4 18.0, M5 19.0, M6 11.9, M7 12.5). The
platform's wire table that the flow used before routing did not: it read
70.4, 46.2 and 36.3 on M1 to M3 and gave M8 and M9 no resistance.

The gap had two causes:

* The port budgets count from the register nearest the mean clock
  arrival, which is chosen when the constraints are read. The final and
  ECO stages read them before the SPEF, so the register was chosen on
  unextracted wires. Timing sign-off's own SPEF in the flow's session gave
  +13.2 ps with the constraints first and +8.8 ps, equal to sign-off,
  with them read again after the SPEF. This was about 4.5 ps.
* The router's extraction gives 7 to 8% more coupling capacitance than
  sign-off's on the same rules (top: 146.7 pF against 135.3 pF in total).
  No extraction option closed it. This leaves about 3.7 ps at the top's
  slow corner, optimistic in the flow, and 3.8 ps pessimistic at the
  partition.

Fix
---

``flow/common/rc.tcl`` replaces the platform's table: the rules'
resistance at each layer's default width for M1 to M9, the kit's via
resistance per cut, and the capacitance per length that sign-off extracts
on the routed partition and top. The final and ECO stages read the
constraints again after the SPEF. ECO decisions keep a setup margin of
5 ps, which covers the remaining extraction difference.

Figures, in ps, worst setup and worst hold on the R4 and R5 databases,
each corner timed alone ("after" is the new order and table on the same
extraction):

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Flow before
     - Flow after
     - Sign-off
   * - ``ibw_bank`` func SS
     - 30.1 / 52.4
     - 30.1 / 55.4
     - 34.5 / 54.1
   * - ``ibw_bank`` func FF
     - 247.6 / 18.8
     - 247.3 / 17.9
     - 248.7 / 17.4
   * - ``ibw_top`` func SS
     - 17.2 / 31.5
     - 12.5 / 31.5
     - 8.8 / 31.2
   * - ``ibw_top`` func FF
     - 139.5 / 9.9
     - 136.9 / 9.9
     - 134.3 / 9.8

Hold agrees within 1.3 ps at both levels. In shift mode the flow reads
setup 20 to 30 ps below sign-off even on sign-off's own SPEF, out of 7.2
to 7.9 ns of slack; sign-off picks another reference register there, and
this was not traced further. The global-route estimate on the partition
came within 7% of sign-off's capacitance (16% before) and 2% of its
resistance (7% high before). The flow's figures against sign-off on the
final layouts are in the runs table.
