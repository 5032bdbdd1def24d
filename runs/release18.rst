Release 1.8: the top's hold buffers, and ID
============================================

Release 1.7 left the top with 1,991 hold buffers (``make hold-kinds`` on
run S13's build), above the aim of 1,883 (release 1.1's 1,712 plus 10%)
that release 1.6 met with 1,854 (S11), and ``ID`` at release 1.6's
0x1B57_0106. Release 1.8 keeps release 1.7's function and its partition
layout, sets ``ID`` to 0x1B57_0108, and lays the top out again with a
change to how its clock gates are hung on the tree. This record covers the
cause, the two changes, their layouts, the release run, CI and what was
not checked.

Where the added buffers sat
---------------------------

The top's synthesized netlist of release 1.7 was release 1.6's byte for
byte, and its layout changed through the partition's new timing views,
which the timing-driven placement reads. ``make hold-kinds`` at each stage
of both builds gives the hold buffers as they were inserted:

.. list-table::
   :header-rows: 1

   * - Stage
     - S11 (release 1.6)
     - S13 (release 1.7)
   * - clock tree
     - 648
     - 517
   * - global route
     - 1,759
     - 1,889
   * - timing ECO
     - 1,854
     - 1,991

Most buffers come with the repair on global routes. Each buffer was traced
back through buffers to the gate, flop or port that drives its chain and
forward to the pins that the chain reaches, and grouped by the module of
both ends (a probe script in the build folder, not kept). The groups that
moved most from S11 to S13:

.. list-table::
   :header-rows: 1

   * - Source to sink
     - S11
     - S13
   * - ``AO32`` gates into ``u_alloc`` flops
     - 248
     - 14
   * - inverters into the ``rd_data`` outputs
     - 550
     - 449
   * - ``rx_data`` into ``u_rx.u_fifo``
     - 766
     - 704
   * - full-adder gates (three-input XOR) into ``u_read.wire_data``
     - 0
     - 279
   * - inverters into ``u_rx.u_align``
     - 0
     - 97
   * - ``OAI22`` and ``AO32`` gates into ``u_ctrl``'s entries
     - 0
     - 62
   * - ``u_read`` scan flops into ``u_read`` scan inputs
     - 14
     - 49

A path into ``u_read.wire_data[220]`` at the fast corner on S13's timing
ECO::

    268.7 ^ u_read.pair_data[1][220]$_DFF_P_/CLK   (under u_read.u_gate_xor)
    328.0 v _067091_/SN (FAx1_ASAP7_75t_R)
    369.5 v u_read.wire_data[220]$_DFF_P_/D        (three hold buffers)
    327.0 ^ u_read.wire_data[220]$_DFF_P_/CLK      (under u_read.u_gate_wire)
             50.4 slack (MET)

The launching flop's clock arrives 58 ps before the capturing one's. Each
clock gate's registers were measured on both timing ECOs (mean clock
arrival at the slow corner, by the same probe):

.. list-table::
   :header-rows: 1

   * - Registers under
     - S11 (ps)
     - S13 (ps)
   * - ``u_read.u_gate_wire``
     - 483.7
     - 507.7
   * - ``u_read.u_gate_xor`` (1,162 registers)
     - 481.6 (474.9 to 488.3)
     - 486.6 (466.1 to 499.1)
   * - ``u_read.u_gate_decode``
     - 492.7
     - 499.9
   * - ``u_alloc.u_s3_gate``
     - 487.7
     - 498.0
   * - ``u_ctrl``'s entries 1, 4 and 5
     - 484.8, 483.9, 482.9
     - 493.0, 494.4, 489.2
   * - ``u_rx.u_fifo.u_out_gate``
     - 483.0
     - 476.6
   * - ``u_rx.u_align.u_held_gate``
     - 491.3
     - 492.5
   * - all gates, lowest to highest mean
     - 478.8 to 492.7
     - 476.6 to 507.7

The balance target of S13's tree was 489.4 ps (the 90th percentile of the
registers' arrivals). The groups of added buffers end at registers whose
gate came out later than the target (``u_gate_wire``, ``u_ctrl``'s entries
1, 4 and 5) or start at registers whose gate came out early
(``u_rx.u_fifo.u_out_gate`` into ``u_rx.u_align``).

The cause
---------

The top's tree script hangs each clock gate on the tree net whose arrival
lies nearest its aim, the registers' mean arrival less the insertion delay
behind the gate, whether that net is early or late. The nets up a gate's
path lie 20 to 30 ps apart. The balance that follows adds delay buffers
ahead of every branch whose registers all come early and cannot make a
late branch earlier. In S13's log ``u_read.u_gate_wire`` was hung 16.3 ps
from its aim and ended 18 ps after the target. With the placement moved
by the partition's new views, the tree and each gate's distance from its
aim moved too. Every path from a register on time
into a late gate's registers then needs hold buffers for that skew, and
so does every path out of an early gate's registers into one on time.

First change: ``ID`` (U21, U22)
-------------------------------

The revision ties carry 0x08 (fa0e47f): bit 3 on ``tie_high_3``, bits 1
and 2 moved to their tie-low cells. The top bench's reference model
(``ID_MINOR``) and the control unit's bench (``DESIGN_ID``) expect 0x08.

Run U21 built both benches with the model changed and the RTL still at
0x06. The top bench's ctrl run failed with 10 errors::

    ERROR 53.5 ns: acknowledgement of  frame 0 (subport 15, 64 bytes) (opcode 2, address 00): value 1b570106, expected 1b570108
    ERROR 54.5 ns: ID: minor revision 06, expected 08
    BENCH FAIL (10 errors)

and the unit bench failed on its reset read (``reset values: 0x00 read
value: 0x1b570106, expected 0x1b570108``). Run U22, with the RTL at 0x08,
passed the top bench's 12 runs and the unit bench.

The metal-only stage's test change now starts from 0x08 and moves bits 2
and 3 (0x08 to 0x04, ``tests/cases/revision_04.patch``). On the new
placed top ``make metal-proof`` passed and ``make metal-proof-bad``, with
bit 3's line left out, failed with its one difference at
``u_ctrl.ack_value[3]``.

Second change: gates hung no later than their aims (X8, X9)
-----------------------------------------------------------

Each gate now hangs on the latest net up its tree that reaches it no later
than its aim, and the balance brings it up to the target (d188c98). The
log gives the signed distance from the aim.

Both runs below laid the top out from the same netlist (ID 0x08), on
release 1.7's partition layout, through the timing ECO; they differ only in
the tree script.

.. list-table::
   :header-rows: 1

   * - Figure
     - X9, release 1.7's rule
     - X8, the new rule
   * - balance target / mean after the balance, clk_core, slow (ps)
     - 507.5 / 504.1
     - 494.8 / 489.3
   * - delay buffers of the balance
     - 210
     - 159
   * - gates' mean arrivals, slow (ps)
     - 493.6 to 510.3
     - 478.3 to 496.0
   * - hold buffers after the tree / global route / timing ECO
     - 579 / 1,609 / 1,654
     - 430 / 965 / 1,224
   * - of them into the ``rd_data`` outputs, timing ECO
     - 545
     - 195
   * - of them from ``rx_data``, timing ECO
     - 676
     - 652
   * - layout flow setup / hold, timing ECO (ps)
     - +31.0 / +8.1
     - +32.4 / +8.0

X9 is itself under the aim: on this netlist release 1.7's rule left no
large group behind a late gate (99 buffers from the XOR gates into
``u_read``, against 279 in S13), and the count moves widely between
layouts (1,473 to 2,452 in earlier runs). The new rule took 430 more
buffers off the same netlist, 350 of them at the ``rd_data`` outputs.
Those outputs' hold is counted from the port budgets' reference register,
the one nearest the mean clock arrival, which the flow picks again
whenever it reads the constraints. On X9's timing ECO a ``rd_data`` path
kept 78.7 ps of hold with three buffers (reference ``spare_31_flop_0``);
on X8's the same output kept 34.4 ps with one (reference
``u_rx.u_fifo.out_word[110]``), with the launching register 41.4 and
41.6 ps before the reference in both. Which reference the repair met on
global routes was not read, so that part of the gain was not traced.

On X8 flat timing read +24.4 ps of setup at the slow corner and +9.9 ps
of hold at the fast one (``make flat-timing``), and ``signoff run
--only timing`` of the top passed, with +36.3 ps of setup at SS and +5.8
ps of hold at FF in both modes.

The release run (S14)
---------------------

Run S14 is one ``make signoff`` from a clean checkout at 9830633 with an
empty build folder, in 120 minutes beside CI10 and K12. It gave SIGNOFF
PASS for the partition (29 checks) and the top (31 checks, ``[frozen]`` 4
of 4, faults 6 of 6), and the own checks passed. Its layouts equal X8's
(``make check-base`` on X8's build against S14's record: 14 files equal),
and the partition's nine recorded files equal release 1.7's
(``runs/release17_checksums.txt``). ``runs/release18_checksums.txt``
records S14's layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 (S13, K11)
     - Release 1.8 (S14, K12)
   * - top setup at SS / hold at FF, sign-off (ps)
     - +42.5 / +5.7
     - +36.3 / +5.8
   * - partition setup / hold, sign-off (ps)
     - +28.6 / +19.6
     - +28.6 / +19.6
   * - flat timing, setup at SS / hold at FF (ps)
     - +24.4 / +8.4
     - +24.4 / +9.9
   * - hold buffers, partition / top (``make hold-kinds``)
     - 722 / 1,991
     - 722 / 1,224
   * - SLVT share, partition / top
     - 0.4% / 2.8%
     - 0.4% / 7.3%
   * - top drop, VDD, typical / SS / FF
     - 0.70 / 0.70 / 0.75%
     - 0.83 / 0.81 / 0.89%
   * - top drop, VSS, typical / SS / FF
     - 0.47 / 0.58 / 0.51%
     - 0.50 / 0.58 / 0.54%
   * - power in all, typical / SS / FF (mW)
     - 346.78 / 340.36 / 356.10
     - 346.45 / 340.23 / 355.74
   * - cells placed at the top, synthesized cells of the top
     - 55,807, 43,777
     - 54,112, 43,819
   * - spares at the top
     - 1.87%, 20.7 um
     - 1.93%, 22.1 um
   * - mutants, partition / top; faults
     - 27 of 30 and 18 of 20 / 28 of 30 and 18 of 20; 6 of 6
     - the same, with the same survivors
   * - ``ID``
     - 0x1B57_0106
     - 0x1B57_0108

The top's worst setup path at SS runs from the ``rd_req_bank[2]`` input
into ``u_read.in_rebuild`` (+36.3 ps; release 1.7's worst was
``u_alloc.ctx_state[8][0]`` into ``u_alloc.seq_row[2][4]`` at +42.5 ps,
and ``rd_req_bank[2]`` into ``u_read.in_onehot[6]`` at +43.1 ps), and
the worst drop on VDD sits at the same place as release 1.7's, on the
east edge among the output band's cells (x 436.5, y 144.45 um, the east
end of rows 518 and 519).

CI (CI10 to CI12)
-----------------

Run CI10 ran ``.ci/run`` in a fresh clone at 9830633 with no HOME, beside
S14: 25 steps passed, 0 failed, in 2,373 s. ``metal-proof`` and
``metal-proof-bad`` ran on the new test change (0x08 to 0x04). Run CI11
ran it again at 6baf9fb, which changes only documents, records and the
release name of the checksum file, on an otherwise idle machine: 25
passed, 0 failed, in 2,436 s, over the 20 minutes that CI aims at.

The landing check at df53efa stopped with 23 passed and 2 failed in
2,121 s. ``route-top`` and ``metal-stop-bad`` both failed as the router
wrote the top's routed database, for want of disk space, after its own
check had found 0 markers. The machine's disk was then nearly full of
kept build folders of earlier runs. Once they were deleted, run CI12 ran
``.ci/run`` in a fresh clone at df53efa on an otherwise idle machine: 25
passed, 0 failed, in 2,455 s (``route-top`` 412 s), with a build folder
of 3.7 GB at its end.

The corners (K12)
-----------------

Run K12, ``make corner-reports`` on S14's build beside S14's top
sign-off, took 60 minutes. The top's drop reads 0.81% and 0.58% (VDD and
VSS) at SS and 0.89% and 0.54% at FF, the partition's 0.25% and 0.22% at
SS and 0.27% and 0.25% at FF, and the power in all 340.23 mW at SS and
355.74 mW at FF.

The release runs
----------------

Run L23, ``signoff run signoff/ibw_bank.toml --release`` on S14's build,
passed 30 checks in 8 minutes. Run L24, ``signoff run signoff/ibw_top.toml
--release`` on the same build, passed 32 checks in 104 minutes
(``[frozen]`` 4 of 4, mutants 28 of 30 and 18 of 20, faults 6 of 6), with
nothing in ``signoff/pending``. Their verdict lines are in
``runs/signoff_ibw_bank.txt`` and ``runs/signoff_ibw_top.txt``.

What was not checked
--------------------

* The new rule was judged on one netlist (X8 against X9). Its effect on
  other layouts was not measured, and how much of the gain at the
  ``rd_data`` outputs comes from the rule rather than from the reference
  register that the repair met was not traced.
* The timing ECO trims hold buffers only after the ``rd_req_`` inputs, not
  before the ``rd_data`` outputs, where X9 kept buffers with 78.7 ps of
  hold at sign-off's reference. No trim was added, since the aim was met.
* The top's VDD drop rose by 0.11 to 0.14 points at each corner, at the
  same place as release 1.7's worst, the east end of rows 518 and 519,
  where S13 had hold buffers and S14 has output buffers of the ``rd_``
  ports. Only the worst cells' drops were read; their currents were not
  compared.
* The top's SLVT share rose from 2.8% to 7.3% (X9 on the same netlist:
  5.0%), and its own leakage from 0.035 to 0.060 mW at the typical corner
  and from 0.30 to 0.45 mW at SS. Which paths took the SLVT cells was not
  read.
