Final layouts
=============

Runs R4 and R5 rebuilt both levels from the committed scripts after the
partition's M5 straps were doubled for IR drop and ``scan_en`` was
buffered at placement.

.. list-table:: Partition, R4 (ps)
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold, FF
     - Cells
   * - placement
     - +41.8
     -
     - 10,924
   * - clock tree
     - +43.4
     - +20.0
     - 12,727
   * - global route, before repair
     - -63.3 (TNS -397.9)
     - +11.3
     -
   * - global route
     - +21.6
     - +18.8
     - 12,878
   * - final, extracted
     - +30.1
     - +18.8
     - 12,878

.. list-table:: Top, R5 (ps)
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold, FF
     - Cells
   * - placement
     - +7.1
     -
     - 55,182
   * - clock tree
     - -2.1
     - +10.0
     - 58,031
   * - global route, before repair
     - -34.1 (TNS -3,128.9)
     - -4.1
     -
   * - global route
     - +4.6
     - +10.3
     - 78,511
   * - final, extracted
     - +17.3
     - +8.7
     - 78,511
   * - ECO
     - +17.2
     - +9.9
     - 79,386

Neither level has a router marker, wiring fault or antenna violation.
Global route left edges over the layer reserve at both levels, all with
free tracks. The top's sign-off reads setup at +8.8 ps where the flow
reads +17.2 ps; the difference is in the extraction, and the flat timing
of both levels together reads +11.3 ps. About 19,000 of the top's
79,000 cells are repair buffers from global route (1,445 long wires) and
10,452 are hold buffers, most of them on scan paths. Stitching the chains
by clock leaf is the next lever on the hold buffers.

The partition's whole sign-off run passed every check but one DRC marker
(``runs/signoff_ibw_bank.txt``). The own checks all pass on these layouts
(``runs/checks.txt``).
