Release 1.5: release 1.4's function in the source, the top laid out again
=========================================================================

Release 1.5 folds release 1.4's change into ``rtl/`` and ``tb/`` with
``ID`` 0x1B57_0105, lays the top out again from the source through every
stage with new spare groups, and ends the top at its timing ECO again. The
source checks are recorded in ``runs/release15_source.rst`` and the flat
timing attempt in ``runs/release15_flat.rst``. This record covers the
release run, CI, the static drop against release 1.4, and the metal-only
stage's tests.

The release run
---------------

Run S10 is one ``make signoff`` from a clean checkout at 02425a0 with an
empty build folder (59 min). It synthesized both levels, laid the
partition out (its DEF, netlist, SPEF, LEF and three Liberty views equal
release 1.4's run S9 byte for byte) and the top through every stage (its
timing ECO's DEF, netlist and SPEF equal run X3's byte for byte), and
ended::

    SIGNOFF PASS ibw_bank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ibw_top: 31 passed; not applicable: antenna, rebuilt, record

The own checks passed on the same build: flat timing +25.0 ps of setup at
the slow corner and +9.9 ps of hold at the fast one, SLVT 0.6% and 8.0%,
the reset X check with the refusal, scan shift through 4 and 44 chains,
the hand-off views of both levels, and the spare check with no spare
used.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (S10)
     - Release 1.4 (S9)
     - Bound
   * - top setup, SS (ps)
     - +26.05, ``rd_req_valid`` to ``u_read.ready_q``
     - +23.39, ``rd_req_bank[2]`` to ``u_read.in_bank[2]``
     - at least +23.39
   * - top hold, both modes, SS / TT / FF (ps)
     - +18.7 / +11.3 / +8.98
     - +11.68 at FF
     - at least 0
   * - flat setup / hold (ps)
     - +25.0 / +9.9
     - +9.9 / +12.0
     - at least +20 / 0
   * - top hold buffers
     - 1,473
     - 1,907
     - at most 1,907 (aim 1,883)
   * - top SLVT share
     - 8.0%
     - 3.5%
     - at most 32%
   * - top static drop, typical, VDD / VSS
     - 0.83% / 0.47%
     - 0.76% / 0.47%
     - within 0.05 points
   * - top power, typical (mW)
     - 344.59
     - 344.33
     - within 1%
   * - die area, pins, outline
     - unchanged (``[frozen]`` 4 of 4)
     - 
     - unchanged

The ``[frozen]`` check at the top held ports, pins, pin order and outline
to ``flow/start/ibw_top.def`` and counted every cell as added (53,924)
and every net rerouted (55,808), as a new layout of every mask.

Static drop against release 1.4
-------------------------------

The top's static drop at the typical corner is 0.83% on VDD and 0.47% on
VSS in S10, against 0.76% and 0.47% in release 1.4. The VDD figure is 0.07
points above release 1.4's, where this release allows 0.05, and the row
``top_ir_vdd_release14`` in ``signoff/pending`` holds it. The worst point
of both releases is the east end of the row at y = 144.45 um. The M5
straps stand in pairs that start with VSS, and the last pair's VDD strap
falls beyond the core's east edge (VSS straps at 432.300 and 436.620 um,
VDD at 432.492 um alone), so each row's VDD rail ends in a 4.3 um stub.
That row holds the leaf clock buffers of an ``rd_`` output clock gate,
0.107 mW east of x = 410 um in S10 against 0.101 mW in S9.

Trial X4 added one VDD strap 0.3 um west of the last VSS strap (the grid
generator dropped it any closer) and laid the top out again from the power
grid (2 min 54 s). Its sign-off timing read +40.5 ps of setup and +9.1 ps
of hold, flat timing +25.8 and +8.8 ps, and the VDD drop fell to 0.41%,
its worst point now in the west half. Its new placement took 2,452 hold
buffers (``make hold-kinds``), against the bound of 1,907, so it was not
kept. Its VSS run was stopped, since that rail's straps did not change.

CI
--

Run CI5 is ``.ci/run`` in a fresh clone at d6f96e7 with an empty build
folder and no ``HOME``, on a machine with nothing else running. It ended
``25 passed, 0 failed`` in 1,249 s, 1,245 s for ``make ci``. Its placed
DEFs of both levels and its routed top (``route-top``) equal S10's byte
for byte, so the commits after 02425a0 change nothing that ``make
signoff`` builds.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - ``lint``, ``test-kit``, ``unit``, ``unit-bad``, ``xcheck``
     - 9, 10, 22, 23, 1
   * - ``signoff-ci-bank``, ``signoff-ci-top`` (8 jobs)
     - 43, 579
   * - ``place-bank``, ``equiv-bank``, ``place-top``
     - 10, 5, 77
   * - ``metal-test-synth``, ``metal-proof``, ``metal-proof-bad``
     - 11, 7, 141
   * - ``early-bank``, ``early-top``
     - 29, 55
   * - floorplan, spare, SLVT, X check and scan bad cases
     - 25 in all
   * - ``route-top``, ``metal-stop-bad``
     - 188, 10

The metal-only stage's tests in CI5::

    metal-proof-bad: left out: move loads of u_ctrl.u_revision.tie_low_1 L to u_ctrl.u_revision.tie_high_1 H
    metal-proof-bad: PASS, the bad case failed as expected
    differing points: PASS, all 1 are u_ctrl.ack_value[1]
    layout: metal stops before the edits: _00609_, which lose a pin, have wire above M4

The proof of the test change passed (the edits resolve to the loads of
``tie_high_0`` and ``tie_low_1`` in the read value's multiplexer). Its bad
case leaves bit 1's line out and ends in the equivalence checker's verdict
of no proof (exit 2) with one differing point, ``u_ctrl.ack_value[1]``,
the register that captures that bit. The stop moves the loads of
``u_alloc.wb_bank[1]``, whose output net reaches M7 on the routed top.

The metal-only stage was also run once with the test change's edits, on a
build of fe4232f equal to X0 (run W4, ``make metal-layout``, 81 s): 14 of 14 recorded files
matched the base, 4 nets changed, no cell, 26 shapes drawn on M1 to M4,
no router marker, antenna violation or wiring fault, and the flow's
timing equal to the base's (+22.2 and +11.6 ps; the tie nets carry no
timed path). That record was a scratch one; release 1.5's own checksums
are in ``runs/release15_checksums.txt``.

Release checksums
-----------------

Run Y3 checked 4ec39dc out on S10's checkout and build folder. ``make
layout`` redid no stage, so the commits after 02425a0 change nothing that
``make signoff`` builds. ``make release-checksums`` then wrote
``runs/release15_checksums.txt`` (14 files: both levels' final database,
DEF, netlist, SPEF and GDS, the partition's LEF and three Liberty views),
its title naming S10's build. ``make check-base
METAL_BASE=runs/release15_checksums.txt`` passed on that build and failed
on a build that holds trial X4's top::

    check base: FAIL ibw_top/eco.def: sha256 30084aeb52b6793e is not the recorded b8ff38351ad6a988

Run Y4 rebuilt the layout in this checkout's own build folder with
8502d90's flow, which passes the trimmed hold buffers' nets to the
rewiring by name (661a9e3). Every top stage ran again, since trial X4's
grid change had been dropped, and ``make check-base
METAL_BASE=runs/release15_checksums.txt`` then passed on all 14 files, so
that commit too builds S10's layout.
