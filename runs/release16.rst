Release 1.6: three defects mended, both levels laid out again
==============================================================

Release 1.6 mends three defects of release 1.5 in the source, with ``ID``
0x1B57_0106, and lays both levels out again from it through every stage.
The source changes and their tests are recorded in
``runs/release16_source.rst``. This record covers the layout, the release
run, the flat timing, the static drop, CI and the metal-only stage's
tests.

The layout (run X5)
-------------------

The partition's floorplan placed its pins with ``place_pins`` and held
them to release 1.2's by comparison, which worked only while the netlist
gave ``place_pins`` release 1.2's order. With the bypass decoders the
partition's netlist changed, and the floorplan stopped::

    Error: floorplan.tcl, 154 layout: 668 pins differ from release 1.2's, first clk_core {M3 42120 134963 42138 135000 PLACED} for {M3 41904 134963 41922 135000 PLACED}

The partition now places every pin by name where its start DEF has it, as
the top does (f7a8f6f), and all 699 pins equal release 1.2's.

Run X5 laid both levels out from the merged source in the working build.
Its flow figures were setup +14.3 ps and hold +19.2 ps at the partition's
timing ECO (release 1.5: +26.3 and +18.2) and +20.5 and +8.7 ps at the
top's (release 1.5: +29.6 and +7.0). The top's ECO took out 35 of 72 hold
buffers after the ``rd_req_`` ports. ``make checks`` passed, with flat
timing at +14.2 ps of setup and +9.1 ps of hold. ``make hold-kinds``
counted 733 hold buffers in a partition (579) and 1,854 at the top
(1,473). On this top the output net of ``u_alloc.wb_bank[1]`` runs on M2
alone, so the metal-only stop test moved to ``u_read.rd_data[129]``, whose
net reaches M7, and ``make metal-stop-bad`` then stopped before the edit.

The release run
---------------

Run S11 is one ``make signoff`` from a clean checkout at 15f1d34 with an
empty build folder. It synthesized both levels, laid both out through
every stage, and ended::

    SIGNOFF PASS ibw_bank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ibw_top: 31 passed; not applicable: antenna, rebuilt, record

The own checks passed on the same build: flat timing +14.2 ps and +9.1 ps,
SLVT 1.7% and 5.5%, the reset X check, scan shift through 4 and 44 chains,
the hand-off views of both levels, and the spare check with no spare
used. ``make release-checksums`` on the build wrote
``runs/release16_checksums.txt``, and ``make check-base`` with it passed
on X5's build, so X5's layouts equal S11's byte for byte. The run took 139
minutes beside CI runs CI6 and CI7 and other work, where S10 took 59
minutes alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (S11)
     - Release 1.5 (S10)
   * - partition setup / hold, sign-off (ps)
     - +31.3 / +19.3
     - +32.1 / +18.0
   * - top setup / hold, sign-off (ps)
     - +37.1 / +4.6
     - +26.05 / +8.98
   * - top worst setup path
     - ``u_alloc.lru_pending[1]`` to ``u_alloc.row_members[27][4]``
     - ``rd_req_valid`` to ``u_read.ready_q``
   * - flat setup / hold (ps)
     - +14.2 / +9.1
     - +25.0 / +9.9
   * - hold buffers, a partition / the top
     - 733 / 1,854
     - 579 / 1,473
   * - SLVT, partition / top
     - 1.7% / 5.5%
     - 0.6% / 8.0%
   * - cells placed, a partition / the top (``[frozen]``'s added cells)
     - 14,008 / 56,143
     - 12,006 / 53,924
   * - cell area, a partition / the top (um2)
     - 1,889.95 / 9,140.45
     - 1,686.88 / 8,906.6
   * - power, a partition / in all, typical (mW)
     - 39.22 / 346.84
     - 39.12 / 344.59
   * - static drop, typical, partition VDD / VSS
     - 0.31% / 0.27%
     - 0.27% / 0.24%
   * - static drop, typical, top VDD / VSS
     - 0.66% / 0.50%
     - 0.83% / 0.47%
   * - mutants, partition / top, all and control
     - 27 of 30, 18 of 20 / 28 of 30, 18 of 20
     - 28 of 30, 20 of 20 / 28 of 30, 20 of 20
   * - coverage, top, lines and branches
     - 99.75% and 97.85%
     - 99.75% and 97.80%
   * - rates, worst 1,000 cycles over 20, 16, 4 and 1 subports
     - 999 written, 999 read
     - 1000 and 1000 over 8,000 cycles at 20 subports
   * - spares, partition / top
     - 1.79%, 17.5 um / 1.86%, 20.5 um, none used
     - 2.11%, 17.5 um / 1.94%, 21.2 um, none used
   * - ``ID``
     - 0x1B57_0106
     - 0x1B57_0105

The top's worst setup path moved from the ``rd_req_`` inputs into the
allocator. The top's hold reads +4.6 ps, its worst of both modes. The
partition's cell area grew by 12% with the bypass decoders, and its
placement utilization from 50.4% to 52.1%.

Flat timing
-----------

Flat timing reads +14.2 ps of setup where release 1.5 read +25.0 ps. The
worst path lies in each partition::

    Startpoint: u_bank2/acc_value_e2[216]$_DFF_P_
    Endpoint: u_bank2/poisoned[4]$_SDFF_PP0_
     121.6  648.0 ^ u_bank2/acc_value_e2[216]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    ...
      37.5 1421.1 ^ u_bank2/_20191_/Y (OA331x1_ASAP7_75t_L)
       0.0 1421.1 ^ u_bank2/poisoned[4]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)

It starts at the accumulator's value register, whose clock comes through
its own gate and arrives at 526 ps, and runs through the bypass decoders
that this release adds into a slot's poison flag. The partition's own
timing ECO read +14.3 ps on the same path. The partition's sign-off reads
+31.3 ps, since its own clock reference differs. The aim of +20 ps, which
release 1.5 met, is missed and stands in ``signoff/pending``
(``flat_setup_20ps``). No attempt was made at it in this release.

Static drop
-----------

The top's drop at the typical corner is 0.66% on VDD and 0.50% on VSS, at
the same east end of the row at y = 144.45 um as in release 1.5 for VDD.
It is 0.10 points below release 1.4's 0.76% on VDD and 0.03 points above
its 0.47% on VSS. At SS (run K10) it reads 0.65% and 0.58% against release
1.4's 0.75% and 0.58%, and at FF 0.70% and 0.53% against 0.82% and 0.49%.
Each rail stays within 0.05 points of release 1.4's at every corner, so
the row ``top_ir_vdd_release14`` that release 1.5 left in
``signoff/pending`` is closed. The layout changed no grid setting, so the
VDD rail stubs at the core's east edge remain. The cause of the lower
figure was not traced.

CI
--

Run CI6, ``.ci/run`` in a fresh clone at 15f1d34 with no HOME, beside S11,
passed 24 steps and failed ``metal-proof-bad`` in 2,501 s. The bad case
ended as before without an answer (exit 2), but the equivalence tool's
diagnosis named nine pairs of different registers as the differing points
and not ``u_ctrl.ack_value[3]``::

    differing points: u_alloc.slot_cand_ok[0]$_DFF_P_:data / u_alloc.row_cand_ok$_DFF_P_:data
    differing points: u_alloc.slot_cand_ok[1]$_DFF_P_:data / u_alloc.slot_cand_ok[0]$_DFF_P_:data
    differing points: FAIL, 18 points are not u_ctrl.ack_value[3]

The diagnosis pairs registers that act alike in its runs by their order in
the files. ``slot_cand_ok[0..7]`` and ``row_cand_ok`` stay 1 unless a bank's
slots or every row is in use, and synthesis lists them in one order and the
router in another. The proof now reads both netlists with their cells in
name order (4468069, in ``tools/``), and the bad case named exactly
``u_ctrl.ack_value[3]``. ``make metal-proof`` still ends EQUIVALENT.

Run CI7, ``.ci/run`` in a fresh clone at 6018f5a with no HOME, beside S11,
K10 and the release runs, passed all 25 steps in 2,267 s, against the aim
of 20 minutes, which it meets only on an idle machine (CI5: 1,249 s).

Not run or not checked
----------------------

* The surviving mutants got no better test (README, Open items).
* The flat timing aim was not attempted.
* The equivalence diagnosis's pairing by file order is what two runs
  showed, not a documented behaviour.
