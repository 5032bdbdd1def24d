Closure sign-off, run C4
========================

Run C4 is the layout that both levels are signed off on. Its build folder
started empty. The partition's stages ran at commit 8ba36bc and the top's
at c6bfdad, which changed only the top's grid; each later commit changed
no input of a layout stage. A second build from an empty folder at commit
6ee9708 gave both levels' ECO DEF, netlist and SPEF to the byte.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole sign-off run
     - Verdict
   * - ``ibw_bank``
     - ``signoff run signoff/ibw_bank.toml -j 8 --record``, checkout at
       38a8cad (a first run at 8ba36bc, with the testbench before the
       closure cases moved into the review run, also passed)
     - SIGNOFF PASS, 28 passed
   * - ``ibw_top``
     - ``signoff run signoff/ibw_top.toml -j 8 --record``, checkout at
       2381df9
     - SIGNOFF PASS, 29 passed

The top's verdict lines are in ``signoff_ibw_top.txt`` and the
partition's in ``signoff_ibw_bank.txt``. The top's levels check read the
partition's PASS on the same GDS.

Each class, before and after
----------------------------

Before is the whole runs S1 and S2 on the layouts of R4 and R5 (commit
7e731a9). Setup is at SS in ``func``, hold at FF, both in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - C4
     - Record
   * - partition DRC markers (V0.M1.AUX.3)
     - 1
     - 0
     - DRC markers
   * - top DRC markers (M4.W.3, V0.M1.AUX.3)
     - 4,459 and 5
     - 0 and 0
     - DRC markers
   * - partition setup, hold
     - +34.5, +17.4
     - +33.7, +19.4
     -
   * - top setup, hold
     - +8.8, +9.8
     - +25.7, +12.1
     -
   * - top setup in the flow against sign-off
     - +17.2 against +8.8
     - +25.6 against +25.7
     - flow parasitics
   * - partition setup in the flow against sign-off
     - +30.1 against +34.5
     - +30.7 against +33.7
     - flow parasitics
   * - top static drop, VDD and VSS (share 1.5%)
     - not measured (1.80% and 1.87% in C1)
     - 1.30% and 1.37%
     - this record
   * - partition static drop, VDD and VSS (share 0.5%)
     - 0.22% and 0.18%
     - 0.29% and 0.22%
     - this record
   * - top plus partition drop (requirement 2%)
     - not measured
     - 1.59% and 1.59%
     -
   * - top placed cells
     - 79,386
     - 52,335
     - repair buffers, hold buffers
   * - top hold buffers (on scan paths)
     - 10,452 (most)
     - 1,912 (96)
     - hold buffers
   * - partition hold buffers (on scan paths)
     - not counted
     - 2,088 (9)
     - hold buffers
   * - top repair buffers on repaired wires
     - 21,231 (T1, global route)
     - 6,582 (global route)
     - repair buffers
   * - top mutants caught, all and control
     - 26 of 30, 18 of 20
     - 28 of 30, 20 of 20
     - bench results
   * - top power, typical corner
     - not measured
     - 343.3 mW
     -
   * - partition power, typical corner
     - 38.97 mW
     - 39.05 mW
     -

The partition's drop rose from 0.22% to 0.29% because each of its V4 vias
on the memories' supply bars now has one cut instead of two, and the bars'
ends get none. It stays under its 0.5% share.

The top's drop first read 1.80% (VDD) and 1.87% (VSS) in C1, worst at the
partitions' supply pins. The current per strap showed the M8 straps,
1.6 um wide every 20 um, carrying up to 3.6 mA sideways to the bump
columns' M9 straps, where the M7 straps carried up to 3.4 mA and the M9
straps 2.7 mA. At a 10 um M8 pitch the drop fell to 1.30% and 1.37%. M8
carries no signals at the top.

Own checks on the same layouts
------------------------------

``make checks`` on C4 (checkout at c6bfdad):

.. code-block:: text

    vt share: PASS (worst SLVT 7.4%, limit 32%)
    flat timing slow: PASS (setup 30.7 ps, tns 0.0 ps, hold 18.2 ps)
    flat timing fast: PASS (setup 152.5 ps, tns 0.0 ps, hold 7.9 ps)
    xcheck: PASS (0 unknown output samples in 900 core cycles after reset)
    scan shift ibw_bank: PASS (4 chains, 256 bits at the expected edge)
    scan shift ibw_top: PASS (44 chains, 2816 bits at the expected edge)
    check-handoff: PASS

``make check-floorplan`` failed at first on the top's placement: two chains
read as broken at a CKINVDCx20 inverter that placement repair had put on a
scan hop, which the check did not take for an inverter. With the check
corrected (commit 38a8cad) both levels pass, the top with 12 chains of
1,085 to 1,095 flops.

The final netlists hold 11 SRAM macros a partition (four
``fakeram_256x64``, one ``fakeram7_256x32``, five ``fakeregfile_64x64``,
one ``fakeram7_64x28``), 88 in all with the top's eight partitions, and no
``fakeram_256x128`` (``make macro-count``).

Not run
-------

The sign-off's DRC runs its deck on a sample of windows (306 of the top's
1,530), so windows outside the sample were not checked. The slow and fast
SPEF of the hand-off are one extraction, because the kit's rules hold one
model.
