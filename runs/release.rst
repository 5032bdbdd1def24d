Release runs
============

Runs on the S14 build (release 1.8)
-----------------------------------

Run S14 is one ``make signoff`` from a clean checkout at 9830633 with an
empty build folder. It built both levels from the source through every
stage to their timing ECOs, ran the whole sign-off of the partition
(SIGNOFF PASS, 29 checks, ``[frozen]`` 4 of 4) and of the top (SIGNOFF
PASS, 31 checks, ``[frozen]`` 4 of 4, six ``[[fault]]`` entries), and the
own checks, which passed, in 120 minutes beside CI10 and K12. Its top
layout equals run X8's, and its partition layout release 1.7's. The
release runs used the same checkout and build folder, each with an output
folder of its own.

``signoff run signoff/ibw_bank.toml --release -j 8 --out
build/signoff_release/ibw_bank`` (run L23) ran 8 minutes and ended::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ibw_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +28.6 ps, hold +19.6 ps, 39.21 mW, as in S14.

``signoff run signoff/ibw_top.toml --release -j 8 --out
build/signoff_release/ibw_top`` (run L24) ran 104 minutes after L23 and
ended::

    PASS  frozen       4 of 4 items passed, 215 s
    PASS  mutants      2 of 2 items passed, 3930 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 724 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ibw_top: 32 passed; not applicable: antenna, rebuilt

Setup +36.3 ps, hold +5.8 ps, 346.45 mW, faults 6 of 6, as in S14. Its
verdict lines are in ``runs/signoff_ibw_top.txt``, and L23's in
``runs/signoff_ibw_bank.txt``.

Runs on the S13 build (release 1.7)
-----------------------------------

Run S13 is one ``make signoff`` from a clean checkout at 1842cc6 with an
empty build folder. It built both levels from the source through every
stage to their timing ECOs, ran the whole sign-off of the partition
(SIGNOFF PASS, 29 checks, ``[frozen]`` 4 of 4) and of the top (SIGNOFF
PASS, 31 checks, ``[frozen]`` 4 of 4, six ``[[fault]]`` entries), and the
own checks, which passed, in 121 minutes beside CI9 and K11. Its layouts
equal run X7's. The release runs used the same checkout and build folder,
each with an output folder of its own.

``signoff run signoff/ibw_bank.toml --release -j 8 --out
build/signoff_release/ibw_bank`` (run L21) ran 6 minutes beside K11 and
ended::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ibw_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +28.6 ps, hold +19.6 ps, 39.21 mW, as in S13.

``signoff run signoff/ibw_top.toml --release -j 8 --out
build/signoff_release/ibw_top`` (run L22) ran 113 minutes after L21,
beside K11's last minutes, and ended::

    PASS  frozen       4 of 4 items passed, 212 s
    PASS  mutants      2 of 2 items passed, 3895 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 677 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ibw_top: 32 passed; not applicable: antenna, rebuilt

Setup +42.5 ps, hold +5.7 ps, 346.78 mW, faults 6 of 6, as in S13. Its
verdict lines are in ``runs/signoff_ibw_top.txt``, and L21's in
``runs/signoff_ibw_bank.txt``.

Runs on the S11 build (release 1.6)
-----------------------------------

Run S11 is one ``make signoff`` from a clean checkout at 15f1d34 with an
empty build folder. It built both levels from the source through every
stage to their timing ECOs, ran the whole sign-off of the partition
(SIGNOFF PASS, 29 checks, ``[frozen]`` 4 of 4) and of the top (SIGNOFF
PASS, 31 checks, ``[frozen]`` 4 of 4, six ``[[fault]]`` entries), and the
own checks, which passed, in 139 minutes beside other work. Its layouts
equal run X5's. The release runs used the same checkout and build folder,
each with an output folder of its own.

``signoff run signoff/ibw_bank.toml --release -j 8 --out
build/signoff_release/ibw_bank`` (run L19) ran 9 minutes beside K10 and
ended::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ibw_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +31.3 ps, hold +19.3 ps, 39.22 mW, as in S11.

``signoff run signoff/ibw_top.toml --release -j 8 --out
build/signoff_release/ibw_top`` (run L20) ran 103 minutes beside K10 and
ended::

    PASS  frozen       4 of 4 items passed, 253 s
    PASS  mutants      2 of 2 items passed, 3724 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 676 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS ibw_top: 32 passed; not applicable: antenna, rebuilt

Setup +37.1 ps, hold +4.6 ps, 346.84 mW, faults 6 of 6, as in S11. Its
verdict lines are in ``runs/signoff_ibw_top.txt``, and L19's in
``runs/signoff_ibw_bank.txt``. ``levels`` read L19 in the same build
folder.

``make corner-reports SIGNOFF_CORES=4`` (run K10, 67 minutes, beside L19
and L20) gave power and drop at SS and FF on the same build
(``runs/signoff_ibw_top.rst``): the top 0.65% and 0.58% (VDD, VSS) at SS
and 0.70% and 0.53% at FF, the partition 0.31% and 0.27% at SS and 0.33%
and 0.29% at FF, and 340.54 and 356.17 mW in all. Each of the top's drops
lies within 0.05 points of release 1.4's (0.75% and 0.58% at SS, 0.82% and
0.49% at FF), and its VDD drops lie below them.

Runs on the S10 build (release 1.5)
-----------------------------------

Run S10 is one ``make signoff`` from a clean checkout at 02425a0 with an
empty build folder. It built both levels from the source, the top through
every stage to its timing ECO, ran the whole sign-off of the partition
(SIGNOFF PASS, 29 checks) and of the top (SIGNOFF PASS, 31 checks,
``[frozen]`` 4 of 4 on ports, pins, pin order and outline, six
``[[fault]]`` entries), and the own checks, which passed, in 59 minutes.
Its partition equals release 1.4's (S9) byte for byte in DEF, netlist,
SPEF, LEF and Liberty, and its top equals run X3's. The release runs used
the same checkout and build folder, each with an output folder of its
own.

``signoff run signoff/ibw_bank.toml --release -j 8 --out
build/signoff_release/ibw_bank`` (run L17) ran 5 minutes and ended::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ibw_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +32.1 ps, hold +17.95 ps, 39.12 mW, as in L15.

``signoff run signoff/ibw_top.toml --release -j 8 --out
build/signoff_release/ibw_top`` (run L18) ran 60 minutes and ended::

    PASS  frozen       4 of 4 items passed, 211 s
    PASS  mutants      2 of 2 items passed, 2347 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 422 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ibw_top: 32 passed; not applicable: antenna, rebuilt

Setup +26.05 ps, hold +8.98 ps, 344.59 mW, mutants 28 of 30 and 20 of 20,
faults 6 of 6. Its verdict lines are in ``runs/signoff_ibw_top.txt``,
and L17's in ``runs/signoff_ibw_bank.txt``. ``levels`` read L17 in the same
build folder.

``make corner-reports SIGNOFF_CORES=4`` (run K9, 38 minutes, beside L18)
gave power and drop at SS and FF on the same build
(``runs/signoff_ibw_top.rst``): the top 0.81% and 0.58% (VDD, VSS) at SS
and 0.89% and 0.46% at FF, 1.08% and 0.82% and 1.18% and 0.72% with the
partition, and 338.58 and 353.51 mW in all. The partition's figures equal
K8's. The top's VDD drop is 0.07 points above K8's at both corners
(``top_ir_vdd_release14`` in ``signoff/pending``).

Runs on the S9 build (release 1.4)
----------------------------------

Run S9 is one ``make signoff`` from a clean checkout at 3fdd323 with an
empty build folder. It built both levels from the source, checked the
top's base against release 1.3's checksums (``make check-base``: 12 files
equal), made the metal-only change, synthesized the patched copy, ran the
whole sign-off of the partition (SIGNOFF PASS, 29 checks) and of the ECO'd
top (SIGNOFF PASS, 31 checks, ``[frozen]`` 16 of 16 with 0 cells added,
removed, resized or moved and 11 nets rerouted, six ``[[fault]]``
entries), and the own checks, which passed, in 73 minutes. Its metal
stage's DEF, netlist and SPEF equal run M3's byte for byte, and its base
equals release 1.3's (S8, D1). The release runs used the same checkout
and build folder, each with an output folder of its own.

``signoff run signoff/ibw_bank.toml --release -j 8 --out
build/signoff_release/ibw_bank`` (run L15) ran 5 minutes and ended::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ibw_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +32.1 ps, hold +17.95 ps, 39.12 mW, as in L13.

``signoff run signoff/ibw_top_eco.toml --release -j 8 --out
build/signoff_release/ibw_top_eco`` (run L16) ran 56 minutes and ended::

    PASS  frozen       16 of 16 items passed, 332 s
    PASS  mutants      2 of 2 items passed, 2314 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 381 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ibw_top-eco: 32 passed; not applicable: antenna, rebuilt

Setup +23.39 ps, hold +11.68 ps, 344.33 mW, mutants 28 of 30 and 20 of 20,
faults 6 of 6. Its verdict lines are in ``runs/signoff_ibw_top_eco.txt``,
and L15's in ``runs/signoff_ibw_bank.txt``. ``levels`` read L15 in the same
build folder.

``make corner-reports SIGNOFF_CORES=4`` (run K8, 36 minutes, beside L15
and L16) gave power and drop at SS and FF on the same build
(``runs/signoff_ibw_top_eco.rst``): the top 0.75% and 0.58% (VDD, VSS) at
SS and 0.82% and 0.49% at FF, 1.01% and 0.82% and 1.11% and 0.76% with the
partition, and 338.18 and 353.18 mW in all, equal to K7's.

Runs on the S8 build (release 1.3)
----------------------------------

Run S8 is one ``make signoff`` from a clean checkout at b3cda41 with an
empty build folder. It built both levels from the source, ran the whole
sign-off of the partition (SIGNOFF PASS, 29 checks) and of the top
(SIGNOFF PASS, 31 checks, with ``[frozen]`` at both levels and five
``[[fault]]`` entries at the top), and the own checks, which passed, in 66
minutes. Its layouts equal those of trial N7 byte for byte in the final
DEF, netlist and SPEF of both levels and the partition's slow view. The
release runs used the same checkout and build folder, each with an output
folder of its own.

``signoff run signoff/ibw_bank.toml --release -j 4 --out
build/release/ibw_bank`` (run L13) ran 7 minutes and ended::

    PASS  frozen       4 of 4 items passed, 35 s
    PASS  mutants      2 of 2 items passed, 441 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ibw_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +32.1 ps, hold +17.95 ps, 39.12 mW, mutants 28 of 30 with release
1.0's two survivors and 20 of 20.

``signoff run signoff/ibw_top.toml --release -j 8 --out
build/release/ibw_top`` (run L14) ran 67 minutes and ended::

    PASS  frozen       4 of 4 items passed, 161 s
    PASS  mutants      2 of 2 items passed, 2286 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 446 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ibw_top: 32 passed; not applicable: antenna, rebuilt

Setup +23.4 ps, hold +11.7 ps, 344.33 mW, mutants 28 of 30 and 20 of 20.
Its verdict lines are in ``runs/signoff_ibw_top.txt``, and L13's in
``runs/signoff_ibw_bank.txt``. ``levels`` read L13 in the same build
folder.

``make corner-reports SIGNOFF_CORES=4`` (run K7, 38 minutes, beside L14)
gave power and drop at SS and FF on the same build
(``runs/signoff_ibw_top.rst``): the top 0.75% and 0.58% (VDD, VSS) at SS
and 0.82% and 0.49% at FF, 1.01% and 0.82% and 1.11% and 0.76% with the
partition, and 338.18 and 353.18 mW in all.

Runs on the S7 build (release 1.2)
----------------------------------

Run S7 is one ``make signoff`` from a clean checkout at e0706b4 with an
empty build folder. It built the base and the partition, ran the top's
functional ECO, the whole sign-off of the partition (SIGNOFF PASS, 28
checks) and of the ECO'd top (SIGNOFF PASS, 31 checks, with ``[frozen]``
and five ``[[fault]]`` entries), and the own checks, which passed. The
files that were compared with run S6's (ecad71d), listed in
``runs/release12.rst``, are equal byte for byte, and every figure that it
recorded equals S6's, so ``runs/signoff.csv`` did not change
(``runs/release12.rst``). The release runs used the same checkout and
build folder, each with an output folder of its own.

``signoff run signoff/ibw_bank.toml --release -j 4 --out
build/release/ibw_bank`` (run L12) ended SIGNOFF PASS with 29 checks
passed, mutants 28 of 30 and 20 of 20 with release 1.0's two survivors,
setup +31.9 ps, hold +18.9 ps and 39.07 mW, as in L7.

``signoff run signoff/ibw_top_eco.toml --release -j 8 --out
build/release/ibw_top_eco`` (run L11) ran 66 minutes and ended::

    PASS  frozen       7 of 7 items passed, 362 s
    PASS  mutants      2 of 2 items passed, 2473 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 412 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ibw_top-eco: 32 passed; not applicable: antenna, rebuilt

Setup +19.69 ps, hold +11.86 ps, 343.29 mW, mutants 28 of 30 (survivors
30 and 32 of release 1.0, two set aside by rule) and 20 of 20. Its verdict
lines are in ``runs/signoff_ibw_top_eco.txt``. ``levels`` read L12 in the
same build folder.

``make corner-reports SIGNOFF_CORES=4`` (run K6) then gave power and drop
at SS and FF on the same build, equal to K5's on the S6 build; against
release 1.1's K4 the drops are equal and the power lies within 0.04 mW
(``runs/signoff_ibw_top_eco.rst``): the
ECO'd top 0.80% and 0.58% (VDD, VSS) at SS and 0.88% and 0.41% at FF, 1.05%
and 0.82% and 1.15% and 0.67% with the partition, and 337.41 and 351.98 mW
in all.

The same release runs on the S6 build (ecad71d), L9 (partition, 29
checks) and L10 (ECO'd top, 32 checks), had passed with the same figures.

Runs on the S5 build (release 1.1)
----------------------------------

Run S5 is one ``make signoff`` from a clean checkout at e21926f with an
empty build folder. Both whole sign-off runs ended SIGNOFF PASS (28 and 29
checks), followed by the own checks, which passed. Every figure that it
recorded in ``runs/signoff.csv`` equals S4's, so the file did not change.
The release runs used the same checkout and build folder, each with an
output folder of its own (``build/release/ibw_bank`` and
``build/release/ibw_top``).

``signoff run signoff/ibw_bank.toml --release -j 8 --out
build/release/ibw_bank`` (run L7) ended SIGNOFF PASS with 29 checks
passed::

    PASS  mutants      2 of 2 items passed, 254 s
            note: all: set aside by rule, without proof, and redrawn: 5. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 3 (all): rtl/ibw_rf_64x64.sv:12: g_acc_set[0].g_acc_lane[0].u_acc.clk inverted at pin wclk of g_acc_set[0].u_acc_check.u_macro
            note: survivor 13 (all): rtl/ibw_bank.sv:113: fw_members_e0[3] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 8)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ibw_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

That is 28 of 30 and 20 of 20 caught, with the two survivors of release
1.0. Setup is +31.9 ps, hold +18.9 ps, power over the workload window
39.07 mW.

``signoff run signoff/ibw_top.toml --release -j 8 --out
build/release/ibw_top`` (run L8) then ended SIGNOFF PASS with 30 checks
passed::

    PASS  mutants      2 of 2 items passed, 2405 s
            note: all: set aside by rule, without proof, and redrawn: 16, 29. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 30 (all): rtl/ibw_alloc.sv:900: u_alloc.fw_grant[1] inverted in 'end else if (seq_start[b]) begin', in the logic of u_alloc.seq_write_wait
            note: survivor 32 (all): rtl/ibw_alloc.sv:879: bit 0 of a constant inverted in 'seq_members[b]', in the logic of u_alloc.fw_members (Yosys's $memrd_v2, pin ADDR, bit 0 of 3)
    PASS  drc          3 of 3 items passed, 2609 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ibw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its mutants check caught 28 of 30 and 20 of 20 with the top-level bench,
with the two survivors of release 1.0. Setup is +19.8 ps (the miss of the
release's +20 ps aim in ``signoff/pending``), hold +11.9 ps, power
343.3 mW, and its record check compared the figures with
``runs/signoff.csv``. With both release runs passing, release 1.1 is named
at e21926f in the README.

Runs on the S4 build
--------------------

Run S4 is one ``make signoff`` from a clean checkout at b080700 with an
empty build folder. Both whole sign-off runs ended SIGNOFF PASS (28 and 29
checks), followed by the own checks, which passed. The release runs used a
checkout at e21926f, which adds the figures that S4 recorded in
``runs/signoff.csv``, the pending row of the top's setup aim and documents,
on the same build folder, each with an output folder of its own
(``build/release/ibw_bank`` and ``build/release/ibw_top``).

``signoff run signoff/ibw_bank.toml --release -j 8`` (run L5) ended
SIGNOFF PASS with 29 checks passed::

    PASS  mutants      2 of 2 items passed, 280 s
            note: survivor 3 (all): rtl/ibw_rf_64x64.sv:12: g_acc_set[0].g_acc_lane[0].u_acc.clk inverted at pin wclk of g_acc_set[0].u_acc_check.u_macro
            note: survivor 13 (all): rtl/ibw_bank.sv:113: fw_members_e0[3] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 8)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ibw_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

That is 28 of 30 and 20 of 20 caught, with the same two survivors as in
release 1.0. Setup is +31.9 ps, hold +18.9 ps, IR drop 0.25% and 0.24%,
and power over the workload window 39.07 mW.

The top's release run on the S4 build (run L6) was stopped with the
machine's other runs before it ended, and the S4 build folder was not
kept, so release 1.1 was built again as S5 and its release runs were made
there.

Runs on the S3 build (release 1.0)
----------------------------------

Run S3 is one ``make signoff`` from a clean checkout at a0b4d1b with an
empty build folder. It rebuilt both levels to ECO DEF, netlist and SPEF
equal to C4's, and both whole sign-off runs ended SIGNOFF PASS (28 and 29
checks), followed by the own checks, which passed. The release runs used a
checkout at 7d68e92, which adds only the figures that S3 recorded in
``runs/signoff.csv``, on the same build folder, each with an output folder
of its own.

``signoff run signoff/ibw_bank.toml --release -j 6`` (run L3) ended SIGNOFF
PASS with 29 checks passed. The partition-level testbench is now the
partition's design bench (``runs/bench_partition.rst``), and it alone
meets the mutation bar::

    PASS  mutants      2 of 2 items passed, 259 s
            note: survivor 3 (all): rtl/ibw_rf_64x64.sv:12: g_acc_set[0].g_acc_lane[0].u_acc.clk inverted at pin wclk of g_acc_set[0].u_acc_check.u_macro
            note: survivor 13 (all): rtl/ibw_bank.sv:113: fw_members_e0[3] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 8)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ibw_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

That is 28 of 30 and 20 of 20 caught. Neither survivor can be seen at the
partition's ports (``runs/bench_partition.rst``). Coverage is 100% of
lines and of branches, gate simulation passed on the synthesized and the
final netlist, and power over the workload window is 39.33 mW.

``signoff run signoff/ibw_top.toml --release -j 8`` (run L4) on the same
build ended SIGNOFF PASS with 30 checks passed::

    PASS  mutants      2 of 2 items passed, 2083 s
            note: survivor 30 (all): rtl/ibw_alloc.sv:900: u_alloc.fw_grant[1] inverted in 'end else if (seq_start[b]) begin', in the logic of u_alloc.seq_write_wait
            note: survivor 32 (all): rtl/ibw_alloc.sv:879: bit 0 of a constant inverted in 'seq_members[b]', in the logic of u_alloc.fw_members (Yosys's $memrd_v2, pin ADDR, bit 0 of 3)
    PASS  drc          3 of 3 items passed, 2326 s
    SIGNOFF PASS ibw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its mutants check caught 28 of 30 and 20 of 20 with the top-level bench,
and its levels check read the partition's whole run of S3, which passed.
Setup +25.7 ps, hold +12.1 ps and 345.5 mW are S3's figures, as the layouts
are the same. With both release runs passing, release 1.0 is named at
7d68e92 in the README.

Runs on C4
----------

``signoff run signoff/ibw_bank.toml --release -j 6`` on the layouts of run
C4 (checkout at 38a8cad, output kept apart from the sign-off folder) ended
SIGNOFF FAIL with 28 checks passed and one failed::

    FAIL  mutants      1 of 2 items passed, 705 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
            note: survivor 7 (all): rtl/ibw_bank.sv:153: wr_map_valid_e0 stuck at 1 in 'write_hit & wr_map_valid_e0', in the logic of map_write_hit
            note: survivor 8 (all): rtl/ibw_secded_dec.sv:25: g_read_decode[3].u_decode.syndrome[4] inverted in 'syndrome == COLUMN', in the logic of g_read_decode[3].u_decode.error
            note: survivor 9 (all): rtl/ibw_secded_dec.sv:25: g_read_decode[1].u_decode.error[14] stuck at 0
            note: survivor 13 (all): rtl/ibw_bank.sv:113: fw_members_e0[3] stuck at 0
            note: survivor 19 (all): rtl/ibw_secded_dec.sv:25: g_read_decode[2].u_decode.syndrome[3] inverted in 'syndrome == COLUMN', in the logic of g_read_decode[2].u_decode.error

At a release only the design's own bench counts, which for the partition
is the top-level testbench with the partition in place. The
partition-level bench, an extra bench, brings the count to 28 of 30 in the
sign-off run. Mutants 8, 9 and 19 change a partition's read correction,
which the read unit's second decode hides from the top's ports
(specification, Read path); 7 and 13 touch the parity map entry, whose
member field the partition never reads back.

``signoff run signoff/ibw_top.toml --release -j 8`` on the same layouts
(checkout at 38a8cad, output kept apart) ended SIGNOFF PASS with 30 checks
passed, the mutation bar at 28 of 30 and 20 of 20 by the top's own bench.
Its levels check read the partition's sign-off run, which passed; the
partition's release run did not.

To release, the partition needs a bench of its own that counts at a
release: the partition-level bench as the partition's design bench, with
a workload run for its power, or top-level runs that make a partition's
correction visible at the ports.
