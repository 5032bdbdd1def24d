Release 1.4: base check, spare check and own checks on the metal-only top
=========================================================================

Release 1.4 changes the routed top of release 1.3 by metal alone, in a
stage named ``metal`` after the top's timing ECO. The checks below make
sure that the stage starts from release 1.3's layout, and that the spare
cell check, the own checks and the hand-off judge the changed top.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Change
   * - base checksums
     - ``make compare-base BASE_CHECKOUT=...`` compares this build's base
       with release 1.3 built in its own checkout, and refuses a checkout
       that is not at b3cda41 or has changes. Both levels' ``eco.odb`` are
       compared too. ``make base-checksums`` copies a passing comparison to
       ``runs/base_checksums.txt``, which says in its first line what wrote
       it and from which builds.
   * - base refusal
     - The ``check_base`` macro (``make check-base``) holds the base's
       DEF, netlist, SPEF and database of both levels and the partition's
       views to the recorded sums, and exits 1 on any difference. The
       metal stage calls it before it starts. The GDS files are left to
       ``compare-base``, because each carries its write time.
   * - spare check
     - ``scripts/check_spares.py`` reads the nets. It judges mix, share
       and regions on the groups as laid, lists the used spares apart,
       and holds the 30 um distance for each kind used to the groups with
       a free cell of that kind.
   * - final stage
     - ``TOP_FINAL_STAGE := metal`` (``scripts/checks.mk``) is read by
       flat timing, SLVT share, scan shift, the spare check, the macro
       count and the hand-off. The partition stays on ``eco``. ``make
       checks`` first stops when a level's final files are missing.
   * - corner reports
     - ``make corner-reports`` runs ``ibw_top_eco_ss`` and
       ``ibw_top_eco_ff`` for the top.

Base comparison
---------------

Release 1.3 was rebuilt with ``make layout`` in a clean checkout of
b3cda41 with a build folder of its own. It was compared with a build
whose layout was made at fb6f490. That commit differs from b3cda41 in
the flow only by a rewrite of the wiring fault count in
``flow/common/pin_access.tcl``, which both ECO stages read. Both timing
ECO stages were redone after that change (their input hashes equal those
of this checkout) and gave the same bytes::

    PASS ibw_bank/eco.odb: equal (181c2596898c259c)
    PASS ibw_top/eco.odb: equal (a3afca1e476b0cc1)
    PASS ibw_top/eco.def: equal (878b9a953701f377)
    PASS ibw_bank/final.gds: XOR empty (22 s)
    PASS ibw_top/final.gds: XOR empty (215 s)
    compare builds: PASS (0 differences)

All 12 files were equal and both XORs were empty, in 4 min 1 s. The
record was copied to ``runs/base_checksums.txt``, as ``make
base-checksums`` does. ``make check-base`` on the same build passed in
2 s. ``make check-base-bad`` changes one byte in the middle of a copy of
the top's ``eco.def`` and is refused::

    check base: FAIL ibw_top/eco.def: sha256 ee204fc01e9ec9cc is not the recorded 878b9a953701f377
    check base: FAIL, 1 of 12 files of build/checks/compare_base/changed differ from the base recorded
      in runs/base_checksums.txt, so no metal-only change may start from it

``make compare-base-bad`` still fails on both the changed partition DEF
and the added GDS box (``FAIL ibw_bank/final.gds: XOR 19/0: 1``).

Spare check
-----------

A spare gate is used when its output has a load. A spare flop is used
when its D input has left its tie, since the scan chain already loads
every spare flop's output. The check also fails a spare input on no net,
a used gate whose inputs are all still tied, and a gate with an input
off its tie but no load.

.. list-table::
   :header-rows: 1

   * - DEF
     - Used spares
     - Result
   * - base, ``ibw_top/eco.def``
     - none
     - PASS, farthest cell 20.5 um
   * - ``eco.def`` with ``spare_54_nand_0`` and ``spare_54_xor_0`` put in
       front of two inverters by ``tests/cases/spares_use.py``
     - nand2 1, xor2 1
     - PASS, xor2 distance 28.1 um (84 of 85 groups with a free XOR2)
   * - trial ``metal.def`` of the metal stage
     - ``spare_39_nand_0`` drives ``_49231_/A``, 7.6 um
     - PASS, nand2 distance 20.5 um (85 of 85 groups)
   * - bad case, partition ``place.def`` with the XOR2 of the 8 south
       groups in use
     - xor2 8
     - FAIL as expected, mix PASS

The bad case is the second half of ``make check-spares-bad``::

    check spares ibw_bank: used spare_0_xor_0 (xor2, group 0) drives _16718_/A, farthest load 28.0 um
    check spares ibw_bank: used spares: 8 (xor2 8)
    check spares ibw_bank: FAIL distance xor2: 57.3 um from the farthest cell
      (g_acc_set\[0\].u_acc_check.u_macro_1603 at 47.9 10.9) to a group with a free xor2,
      12 of 20 groups have one, at most 30
    check-spares-bad used: PASS, the bad case failed as expected

A hand-edited copy of the ECO-like DEF, with the NOR2 given the NAND2's
load, failed with ``FAIL connections: spare_54_nand_0 has inputs off its
tie and no load; spare_54_nor_0 drives a load with every input on its
tie``.

Own checks on the changed top
-----------------------------

``make checks`` ran on the trial files of the metal stage (``metal.def``,
``.v``, ``.spef``, ``.odb`` and ``.gds``, written at 02:32 by the stage's
first version), with the partition's ``eco`` files, in 1 min 32 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Base (``eco``)
     - Trial ``metal``
   * - flat timing slow, setup and hold
     - 11.6 ps, 31.8 ps
     - 9.9 ps, 31.8 ps
   * - flat timing fast, setup and hold
     - 146.3 ps, 12.0 ps
     - 144.2 ps, 12.0 ps
   * - SLVT share, worst level
     - 3.5%
     - 3.5%
   * - scan shift, top
     - 44 chains, 2816 bits
     - 44 chains, 2816 bits
   * - hand-off views
     - PASS
     - PASS, top views written from ``metal.odb``

The worst flat path is the same at both (``rd_req_bank[0]`` to
``u_read.rd_banks[5]``), with equal cell and wire delays. It lost 1.7 ps
because the port budget is counted from the mean clock arrival, and the
register that stands for the mean moved from ``u_alloc.seq_slot[6][0]``
(521.5 ps) to ``u_bank3/wr_data_e0[115]`` (523.2 ps). The top's SPEF
differs in 266 nets, the new and rewired nets and their neighbours, among
them ``clknet_leaf_34_clock_tap_1_out`` (+0.18 fF) and by far less
``clock_root_out`` and ``clock_h_west_out``.

``make checks-bad`` passed in 33 s, with both spare bad cases and
``check-base-bad`` among its cases.

Not run
-------

* The checks on the release build's own ``metal`` files: the figures
  above are from the stage's trial files.
* ``make corner-reports`` with the ECO'd top's configurations, which are
  written elsewhere, and flat timing with ``FLAT_SPEF_FROM=signoff``,
  which needs a sign-off run of ``ibw_top-eco``.
* The check of a base whose GDS alone differs: ``check-base`` compares
  the GDS only through ``compare-base``.
