Release 1.7: flat timing back to +20 ps
=======================================

Release 1.6 left flat timing at +14.2 ps of setup at the slow corner
(run S11), below the specification's +20 ps, which release 1.5 had met
with +25.0 ps. Release 1.7 keeps release 1.6's function at the ports and
lays both levels out again. This record covers the cause, the two changes,
their layouts, the release run, CI and what was not checked.

The cause
---------

In S11 the worst flat path lay in every partition::

    Startpoint: u_bank2/acc_value_e2[216]$_DFF_P_
    Endpoint: u_bank2/poisoned[4]$_SDFF_PP0_
     121.6  648.0 ^ u_bank2/acc_value_e2[216]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    ...
      37.5 1421.1 ^ u_bank2/_20191_/Y (OA331x1_ASAP7_75t_L)
              14.2   slack (MET)

The accumulator's value register is clocked through its own gate and its
clock arrives 26 ps after the poison flags' at the partition's clock root.
From it a 72-bit syndrome tree, the syndrome's classification, the OR of
four lanes and the poison flag's next state ran in one cycle, about 17
gates. The partition's own timing ECO read +14.3 ps on the same path, and
flat timing reads a partition's inner paths within 0.1 ps of that stage.

First change: the syndrome register (run X6)
--------------------------------------------

The code is linear, so the syndrome of the value register's word is the
XOR of the operand's syndrome and the syndrome left in the word that the
update read. A lane that the decoder corrects, or finds clean, leaves
none. An uncorrectable lane passes unchanged and leaves its own syndrome.
A 32-bit register (``acc_syndrome_e2``) now loads that XOR on the value
register's gated clock, and the hold register keeps the syndrome left in
its corrected word (``hold_residual_e3``). The forwarded word is corrected
from these registers, with no syndrome tree after the gated register. The
lane decoder is split into ``ibw_secded_syndrome`` and ``ibw_secded_fix``,
which ``ibw_secded_dec`` joins, so that the accumulator read hands its
syndrome on (d2dc09c). Two simulation assertions compare each register
with its word's syndrome whenever the bypass serves a read.

Run U19 ran both benches on this source: the partition's locked bench
passed its five runs and the top's bench its twelve, the ecc run with the
bypassed double error counted as before::

    [55441.5 ns] ecc: a double accumulator error read through the update bypass, 70 packets of 64 bytes back to back
    [55775.5 ns] ecc: CNT_UNCORRECTABLE reads 7, expected 7

Run U20 built the top's bench on a copy of ``ibw_bank.sv`` whose syndrome
register leaves out the operand's syndrome. Its ecc run stopped on the
hold register's assertion, first with the assertions of d2dc09c and again
with those of 1842cc6 (below)::

    [55487000] %Error: ibw_bank.sv:721: Assertion failed in ibw_tb.dut.u_bank3: ibw_bank: held syndrome differs from the hold register's word

The same copy passed the partition's workload, random and errors runs,
since the partition's locked bench never reads an errored word through
the bypass.

Run X6 laid both levels out from this source in the working build. The
top's synthesized netlist equals release 1.6's byte for byte. In the
partition the poison flags now keep 26 ps at the timing ECO, and the
syndrome register's inputs 25 ps. Flat timing rose to +17.9 ps and hold
read +8.6 ps, now limited in each partition by a bank memory's read
through the lane decoders into ``ret_uncorrectable``, which the partition's
ECO left at +17.9 ps. That path read +21.4 ps at release 1.6's global
route and more than +31 ps after its routing.

Second change: the partition ECO's setup margin (run X7)
--------------------------------------------------------

The partition's tree, global route and ECO stages repaired setup to 5 ps
beyond the SDC's, so nothing acted on a path that kept +17.9 ps. The
partition's ECO now repairs setup to 25 ps, since flat timing asks for 20
ps and reads the ECO's figure, with 5 ps for the rewired nets'
extraction (7a3ce4c). Run X7 rebuilt both levels with it. The ECO repaired
one endpoint, with 39 buffers and 21 cells resized, and rewired 87 nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - S11 (release 1.6)
     - X6
     - X7
   * - flat setup, slow corner (ps)
     - +14.2
     - +17.9
     - +24.4
   * - flat hold, fast corner (ps)
     - +9.1
     - +8.6
     - +8.4
   * - partition ECO setup / hold (ps)
     - +14.3 / +19.2
     - +17.9 / +20.2
     - +24.4 / +20.2
   * - top ECO setup / hold (ps)
     - +20.5 / +8.7
     - +22.3 / +7.2
     - +24.6 / +7.4
   * - worst flat path
     - ``acc_value_e2`` to ``poisoned``
     - bank memory to ``ret_uncorrectable``
     - bank memory to ``ret_uncorrectable``

The worst flat path of X7::

    Startpoint: u_bank7/g_lane[2].u_lane.u_macro
    Endpoint: u_bank7/ret_uncorrectable$_SDFF_PP0_
     239.8  770.8 ^ u_bank7/g_lane[2].u_lane.u_macro/rd_out[56] (fakeram_256x64)
    ...
      26.0 1430.8 ^ u_bank7/_20615_/Y (OA33x2_ASAP7_75t_SL)
              24.4   slack (MET)

``make metal-stop-bad`` on X7's build still stopped before its edit, on
``u_read.rd_data[129]``'s wire above M4. ``make cell-count`` gave 10,910
synthesized cells a partition (release 1.6: 10,815) and 43,777 at the top,
as before.

The first release run (S12)
---------------------------

Run S12, ``make signoff`` from a clean checkout at 917958f, laid both
levels out equal to X7, but sign-off could not read the partition's RTL
for its rtl and mutants checks. The assertions took their syndromes from
a package function that returned a packed two-dimensional array, which one
of sign-off's RTL readers rejects, and its table of all eight row masks in
one constant exceeded the other reader's limit on constant evaluation::

    rtl/ibw_secded_pkg.sv:16:9: error: constant evaluation hit maximum step limit; possible infinite loop?
    rtl/ibw_secded_pkg.sv:52: ERROR: syntax error, unexpected '[', expecting TOK_ID

The run was stopped during the top's sign-off. The assertions now take
their syndromes from ``ibw_secded_syndrome`` instances that only they
read, and synthesis gives the same netlist byte for byte (1842cc6). On the
partition, ``signoff run --only design,rtl,bench,coverage,mutants`` then
passed, with mutants 27 of 30 and 18 of 20.

The release run (S13)
---------------------

Run S13 is one ``make signoff`` from a clean checkout at 1842cc6 with an
empty build folder, beside CI run CI9 and the corner runs K11. It
synthesized both levels, laid both out through every stage, and ended::

    SIGNOFF PASS ibw_bank: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ibw_top: 31 passed; not applicable: antenna, rebuilt, record

The own checks passed on the same build: flat timing +24.4 ps of setup and
+8.4 ps of hold, SLVT 0.4% and 2.8%, the reset X check, scan shift through
4 and 44 chains, the hand-off views of both levels, and the spare check
with no spare used. ``make release-checksums`` on its build wrote
``runs/release17_checksums.txt``, and the check of X7's build against it
passed, 14 files equal, so X7's layouts equal S13's byte for byte. The run
took 121 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 (S13)
     - Release 1.6 (S11)
   * - partition setup / hold, sign-off (ps)
     - +28.6 / +19.6
     - +31.3 / +19.3
   * - top setup / hold, sign-off (ps)
     - +42.5 / +5.7
     - +37.1 / +4.6
   * - flat setup / hold (ps)
     - +24.4 / +8.4
     - +14.2 / +9.1
   * - hold buffers, a partition / the top
     - 722 / 1,991
     - 733 / 1,854
   * - SLVT, partition / top
     - 0.4% / 2.8%
     - 1.7% / 5.5%
   * - cells placed, a partition / the top (``[frozen]``'s added cells)
     - 13,962 / 55,807
     - 14,008 / 56,143
   * - cell area, a partition / the top (um2)
     - 1,929.23 / 9,143.66
     - 1,889.95 / 9,140.45
   * - registers, a partition
     - 1,946
     - 1,882
   * - power, a partition / in all, typical (mW)
     - 39.21 / 346.78
     - 39.22 / 346.84
   * - static drop, typical, partition VDD / VSS
     - 0.25% / 0.22%
     - 0.31% / 0.27%
   * - static drop, typical, top VDD / VSS
     - 0.70% / 0.47%
     - 0.66% / 0.50%
   * - mutants, partition / top, all and control
     - 27 of 30, 18 of 20 / 28 of 30, 18 of 20
     - 27 of 30, 18 of 20 / 28 of 30, 18 of 20
   * - coverage, top, lines and branches
     - 99.75% and 97.85%
     - 99.75% and 97.85%
   * - rates, worst 1,000 cycles over 20, 16, 4 and 1 subports
     - 999 written, 999 read
     - 999 written, 999 read
   * - spares, partition / top
     - 1.80%, 17.5 um / 1.87%, 20.7 um, none used
     - 1.79%, 17.5 um / 1.86%, 20.5 um, none used

The partition's mutants that survive are 17 and 30 in the bypass
correction's column compare, 96 and 100 on the hold register's
uncorrectable flag, and 13 (bit 3 of a flush write's member field stuck
at 0). The top's are 5 (a constant in a partition's bypass correction),
31, 90 and 98, the last three as in release 1.6. The top's ecc run, with
the double error read through the bypass, passed in the bench and in the
gate simulations.

The top's hold buffers rose from 1,854 to 1,991, above the aim of 1,883
that release 1.6 met, and the row ``top_hold_buffers_10pct`` stands in
``signoff/pending`` again. The top's synthesis is release 1.6's byte for
byte, so its layout changed only through the partition's new timing
views. ``make hold-kinds`` on the S11 and S13 builds puts the difference
before scan flops' D pins (1,321 against 1,177) and on scan paths (160
against 111), with fewer before the ``rd_data`` outputs (458 against
560). No attempt at that aim was made in this release.

The corners (K11)
-----------------

``make corner-reports`` on S13's build, beside S13's top sign-off and
L21, took 60 minutes. The top's drop reads 0.70% and 0.58% (VDD and VSS) at SS and
0.75% and 0.51% at FF, and the partition's 0.25% and 0.22% at SS and
0.27% and 0.25% at FF. With the typical corner's, each rail lies within
0.05 points of release 1.4's at every corner. Power in all reads 340.36 mW
at SS and 356.10 mW at FF (release 1.6: 340.54 and 356.17).

The release runs
----------------

Run L21, ``signoff run signoff/ibw_bank.toml --release`` on S13's build,
passed 30 checks in 6 minutes::

    SIGNOFF PASS ibw_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run L22, ``signoff run signoff/ibw_top.toml --release`` on the same build,
passed 32 checks in 113 minutes, with ``[frozen]`` 4 of 4, mutants 28 of
30 and 18 of 20 and faults 6 of 6::

    SIGNOFF PASS ibw_top: 32 passed; not applicable: antenna, rebuilt

Run Y7, ``make synth layout`` at 9f81b10 on X7's build, redid only the
top's synthesis, whose inputs include ``ibw_bank.sv``, and no layout
stage, and the build still matched the release checksums (14 files). The
commits after 1842cc6 change documents, records and the checksum file's
name only.

CI
--

Run CI8, ``.ci/run`` in a fresh clone at 917958f with no HOME, beside S12,
passed 23 steps and failed ``signoff-ci-bank`` and ``signoff-ci-top`` in
1,577 s, on the same RTL read as S12. Run CI9 at 1842cc6, beside S13,
passed all 25 steps in 2,186 s, against the aim of 20 minutes, which it
meets only on an idle machine. Its top-level mutants ran 889 s of it.

Not run or not checked
----------------------

* The surviving mutants got no better test (README, Open items).
* A bit flipped in the value register after it is loaded is no longer
  corrected at a bypassed read, since the correction uses the syndrome
  register loaded with the word. This follows from the design and was not
  simulated.
* The top's hold buffer aim was not attempted.
* U20's bad case was run on the top's bench only; the partition's locked
  bench passes it.
