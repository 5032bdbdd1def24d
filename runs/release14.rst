Release 1.4: a metal-only change of release 1.3's top
=====================================================

Release 1.4 refuses a ``FAILED_BANK`` write with bit 3 clear while a bank
is marked and reads ``ID`` as 0x1B57_0104, by a change of the top's metal
alone on release 1.3's layout (specification, Metal-only change of release
1.4). The source change, its tests and the runs on the patched copy are
recorded in ``runs/release14_source.rst``, the base, spare and own checks
in ``runs/release14_checks.rst``, and CI with the proof of the edit file in
``runs/release14_ci.rst``. This record covers the base, the stage, the
sign-off trials and the release runs.

The base
--------

Run D1 rebuilt release 1.3 with ``make layout`` in a checkout of b3cda41
with a build folder of its own (6 min 5 s). Its final DEF, netlist and SPEF
of both levels and the partition's LEF and three Liberty views equal this
build's base and run S8's byte for byte. Run D2 (``make compare-base``)
compared this build with D1 and found the 12 files equal and both GDS
XORs empty. Its output is ``runs/base_checksums.txt``, which the stage
checks before it starts (``make check-base``). ``make check-base-bad``
shows the refusal of a base with one byte of the top's DEF changed::

    check base: FAIL ibw_top/eco.def: sha256 ee204fc01e9ec9cc is not the recorded 878b9a953701f377

The edits
---------

The base netlist's refusal of a second mark is the AOI21 ``_49264_``,
whose inputs are ``failed_marked`` and the mark request ``_19385_``. The
mark request is the AND3 ``_49231_`` of ``frame_value[3]``, the
``FAILED_BANK`` address decode and the write decode. The patched RTL
refuses every ``FAILED_BANK`` write while a bank is marked, so the AND3
takes ``frame_value[3]`` OR ``failed_marked`` in place of
``frame_value[3]``. A write with bit 3 clear while a bank is marked then
meets a second mark's logic, which refuses it before it acts. With no bank
marked, the request is unchanged. Both registers give their inverted
output (``QN``), so one spare NAND2 makes the OR. The three revision bits
move to the other cell of their tie pair. Run A2 (``signoff --only
equiv``) proved the first routed result equal to the patched synthesis.

The stage
---------

The stage was written against this build's base in four runs, each on
the timing ECO's database, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Cause and fix
   * - M1
     - stopped: the cut of ``spare_39_low`` drew a new M3 shape
     - The router joined two segments of the tie net once the junction
       at the spare's inputs was gone. The check now takes a shape as cut
       where the base shapes of its layer cover it.
   * - M2
     - stopped: 10 router markers after the branch route
     - Each marker lay between a branch net and the net that it joins,
       where the branch's copy of that net's wire meets the net's other
       pins. They go once the branch is spliced in. The stage now keeps
       only other markers after the branch route, and runs the router's
       check on the whole top after the splice.
   * - M3
     - passed in 32 s: 11 nets changed, no cell, router check 0 markers,
       0 wiring faults, flow setup +18.1 ps and hold +12.0 ps
     -
   * - M4
     - ``make metal-layout`` at 3a52158: equal to M3 byte for byte
     -

The stage changes these nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Change
     - Base layers
     - Shapes cut or drawn
   * - ``spare_39_low`` (group 39's tie-low)
     - loses the NAND2's A and B
     - M1 to M3
     - 18 base shapes replaced by the trimmed wire, on M1 to M3
   * - ``_19379_`` (``frame_value[3]`` inverted twice)
     - loses the AND3's A
     - M1 to M4
     - 9 shapes cut, on M1 to M3
   * - ``_32417_``, ``_32434_``, ``_32448_`` (revision ties that drive
       nothing now)
     - lose their loads
     - M2, M3
     - the whole wire, 9, 7 and 7 shapes
   * - ``_01266_`` (``frame_value[3]``, ``QN``)
     - gains the NAND2's A
     - M1 to M4
     - a branch of 7 shapes on M2, M3 from ``_49225_/A``, 6.5 um away
   * - ``_12406_`` (``failed_marked``, ``QN``)
     - gains the NAND2's B
     - M1 to M3
     - a branch of 15 shapes on M2 to M4 from the register's ``QN``, 5.5
       um away
   * - ``_45148_``, ``_45149_``, ``_45153_`` (revision ties taken into use)
     - gain the loads
     - none
     - routed whole
   * - ``metal_spare_39_nand_0_Y``
     - new, the NAND2 to the AND3
     - none
     - routed whole

Every new shape lies on M1 to M4 or is a via VIA12, VIA23 or VIA34 (V1 to
V3). A comparison of the base's and the stage's DEF found the components
and the special nets equal and the nets above the only ones changed.
``failed_marked`` itself (``_12406_``) has no wire above M3, so its
branch joins it beside the register. The net that reaches the read unit
is ``_44280_``, behind the register's inverter and an AND2, and is not
touched. ``make metal-stop-bad`` gives the stage a line that takes a pin
off ``_00612_``, which has wire on M5, and the stage stops before any
change::

    layout: metal stops before the edits: _00612_, which lose a pin, have wire above M4

Paths through the changed nets, on the stage's own extraction, at both
corners (``reports/metal_paths.rpt``):

.. list-table::
   :header-rows: 1

   * - Net
     - Setup, slow / fast (ps)
     - Hold, slow / fast (ps)
   * - ``_01266_``
     - +249.5 / +610.7
     - +88.4 / +34.7
   * - ``_12406_``
     - +251.0 / +608.3
     - +86.1 / +33.0
   * - ``metal_spare_39_nand_0_Y``
     - +249.5 / +608.3
     - +183.9 / +82.1
   * - ``_19379_``
     - +695.1 / +841.1
     - +159.0 / +67.0

The revision and tie nets carry no timed path.

Sign-off trials
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Checks, configuration
     - Result
   * - A1
     - frozen, slack, routing, antenna, with a scratch copy of the top's
       configuration on M3's files and ``[frozen]`` as in the release
     - frozen 16 of 16, slack (setup +23.39 ps, hold +11.68 ps), routing
       pass
   * - A2
     - equiv against the patched synthesis
     - PASS, 6 of 6
   * - A3
     - lock, design, structure, rtl, gatesim, crossings, lvs, electrical,
       clocks with ``signoff/ibw_top_eco.toml`` on M4's files
     - PASS, all nine

A1 and A2 ran on a scratch copy of the top's configuration, which was not
committed (A2's reference was the patched synthesis of a side build). A1
to A3 checked the change ahead of the release build, which ran every
check again.

The release build
-----------------

Run S9 (``runs/release.rst``) is one ``make signoff`` from a clean checkout
at 3fdd323. It gave SIGNOFF PASS for the partition (29 checks) and the
ECO'd top (31 checks), and the own checks passed. Its lines on the change:

.. code-block:: text

    layout: metal spare spare_39_nand_0 (NAND2x1_ASAP7_75t_R) for spare:NAND2:mark_or_failed, group 39, 6.5 um from the centre of the cells it joins; to each: _49231_ 7.6 um, u_ctrl.failed_marked$_DFFE_PP_ 5.4 um, u_ctrl.frame_value[3]$_DFFE_PP_ 6.5 um
    layout: metal draws 69 shapes on M1 M2 M3 M4 VIA12 VIA23 VIA34
    layout: router check finds 0 markers after the metal change
    PASS  frozen       16 of 16 items passed, 377 s
    PASS  equiv        6 of 6 items passed, 207 s
    PASS  faults       6 of 6 items passed, 360 s
    SIGNOFF PASS ibw_top-eco: 31 passed; not applicable: antenna, rebuilt, record
    check spares ibw_top: used spare_39_nand_0 (nand2, group 39) drives _49231_/A, farthest load 7.6 um
    check spares ibw_top: PASS distance nand2: 20.5 um from the farthest cell (output9487 at 32.9 334.1) to a group with a free nand2, 85 of 85 groups have one, at most 30
    flat timing slow: PASS (setup 9.9 ps, tns 0.0 ps, hold 31.8 ps)
    flat timing fast: PASS (setup 144.2 ps, tns 0.0 ps, hold 12.0 ps)

Sign-off's ``[frozen]`` figures are ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0 and ``nets_rerouted`` 11, the nets
listed above under The stage. Three of them (``_32417_``, ``_32434_``,
``_32448_``) are revision tie nets that the change leaves with their
driver alone, and ``spare_39_low`` and ``_19379_`` lose a pin; the change
cuts them but connects nothing to them.

The top's sign-off setup is +23.39 ps on ``rd_req_bank[2]`` to
``u_read.in_bank[2]``, the path of release 1.3's +23.396 ps (S8). Hold is
+11.675 ps as in S8. Flat timing's setup fell from +11.6 to +9.9 ps on the
same path with the same cell and wire delays. The port budgets count from
the register nearest the mean clock arrival, which moved from
``u_alloc.seq_slot[6][0]`` (521.5 ps) to ``u_bank3/wr_data_e0[115]``
(523.2 ps), since the new wires change the extracted coupling of their
neighbours. The stage's SPEF gives 488 nets another total capacitance
than the base's, five clock nets among them (``clock_root_out``,
``clock_h_west_out``, ``clknet_4_6__f_clock_tap_1_out`` and the leaves
``clknet_leaf_32`` and ``clknet_leaf_34`` of ``clock_tap_1``), though no
clock wire moved. The 0.006 ps by which the top's sign-off setup differs
from S8's on the same path is likely the same coupling; it was not
traced.
