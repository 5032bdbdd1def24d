Release 1.2 runs
================

Release 1.2 changes the event counters and ``ID`` as a functional ECO on
the routed top of release 1.1 (specification, Engineering change of
release 1.2). These records cover the runs that decided it.

Base equality (run Q2)
----------------------

The ECO starts from the top's routed and timing-ECO'd database as the
unchanged scripts build it, so that database must equal release 1.1's.
Release 1.1 (e21926f) was rebuilt with ``make synth layout`` from its own
checkout in a build folder of its own, and the base of this checkout was
built the same way in another empty folder. ``make compare-base
BASE_LAYOUT_DIR=...`` then compared the two (``scripts/compare_builds.py``):
the DEF, netlist and SPEF of both levels and the partition's LEF and three
Liberty views byte for byte, and each level's GDS by a layout XOR on every
layer, since a GDS carries its write time::

    PASS ibw_bank/eco.def: equal (a0be729373a669aa)
    PASS ibw_bank/eco.v: equal (049cf327f441db89)
    PASS ibw_bank/eco.spef: equal (14896718c480bc3b)
    PASS ibw_bank/abstract.lef: equal (b121f8cce0383381)
    PASS ibw_bank/ibw_bank_slow.lib: equal (88f5c750bcfc9d1f)
    PASS ibw_bank/ibw_bank_typical.lib: equal (b044333d13490088)
    PASS ibw_bank/ibw_bank_fast.lib: equal (2d69bdd5e45c808f)
    PASS ibw_top/eco.def: equal (8accc44a87fe811f)
    PASS ibw_top/eco.v: equal (9424ed5f108ad0ce)
    PASS ibw_top/eco.spef: equal (96321c0e6a1b0936)
    PASS ibw_bank/final.gds: XOR empty (17 s)
    PASS ibw_top/final.gds: XOR empty (182 s)
    compare builds: PASS (0 differences)

The full checksums are in ``runs/base_checksums.txt``. The same comparison
against the build folder of run S5, which the machine had kept, also found
every file equal and both XORs empty. ``make compare-base-bad`` adds one
comment line to a copy of the partition's DEF and one box to a copy of its
GDS, and the comparison then fails on both.

Functional ECO stage (run E1)
-----------------------------

Run E1 ran ``make eco-layout`` on the Q2 base of this checkout (commit
ecad71d's scripts). The patch step compared the base's synthesis (42,435
cells) with the patched one (42,311) register by register. Random
simulation found no difference, since a clear needs a frame's state, opcode
and address together, and the solver then settled each of the 6,369
endpoints whose structure differs::

    eco_patch: solver: 193 sat
    eco_patch: solver: 6176 unsat
    eco_patch: solver: 0 unknown
    eco_patch: patch: 869 cells in the new netlist's cones, from 302 start nets
    eco_patch: old cones: 870 cells in the base netlist's cones, from 299 start nets

The 193 registers are the five counters (32 bits each), ``ack_value`` and
one bit of ``ack_status``. The stage then reported::

    layout: eco_function sweeps 815 cells that drive nothing
    layout: eco_function keeps 63687 cells and 54235 nets from repair
    layout: eco_function cells added 1271, removed 815, resized 0, moved 0, nets rerouted 1636
    layout: eco_function slow wns 23.4 hold 34.3
    layout: eco_function fast wns 141.8 hold 12.0
    layout: eco_function through added cells setup 57.4 (eco_cell_756) hold 31.7 (rebuffer13606)

Of the 1,271 cells added, 869 are the patch and 402 are repair buffers and
inverters, under the target of 1.5 times the patch (1,303) by 32. With the
stock repair effort the new counter paths ended at -54 ps after extraction,
so the stage raises the router's effort for its setup repair (see
``tools/README.rst``). The stage was run again from the same inputs after
that setting moved to ``tools/``, and its DEF and netlist were byte for
byte the same.

.. list-table:: Flow timing, extracted
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - setup, slow corner
     - +23.5 ps
     - +23.4 ps
   * - hold, slow corner
     - +34.3 ps
     - +34.3 ps
   * - setup, fast corner
     - +141.8 ps
     - +141.8 ps
   * - hold, fast corner
     - +12.0 ps
     - +12.0 ps

Short sign-off runs of ``signoff/ibw_top_eco.toml`` on E1, each with an
output folder of its own, passed frozen (7 of 7, with the 815 swept cells
excepted), equiv, rtl, structure, placement, routing, slack and
electrical::

    PASS frozen: cells_added 1271, cells_removed 815, cells_resized 0, cells_moved 0, nets_rerouted 5173
    equiv: 13067 of 13067 registers' next states proved equal to the synthesised netlist
    setup/func/SS: 0.019687 ns (at least 0), rd_req_valid to u_read.ready_q$_DFF_P_/D
    hold: 0.011858 ns (at FF)

Without the except list, placement failed on exactly the 815 swept cells.
Sign-off counts 5,173 rerouted nets against the stage's 1,636, because the
router also moves the wires of neighbouring nets. The worst setup path is
release 1.1's, at the east edge, outside the patch, and reads +19.69 ps
against S5's +19.76 ps (reported as +19.8). The cause is in the section on
trial T2 below: the port budget's reference register.

The project's own checks (``make checks``) on E1 passed: SLVT share 7.2%
at worst, flat timing at the slow corner +26.5 ps setup and +24.1 ps hold
and at the fast corner +144.8 ps setup and +9.8 ps hold, the reset X check
on the patched RTL, the scan shift through the partition's 4 chains and the
top's 44, and the hand-off check of both levels' views. The flat hold at
the fast corner fell from release 1.1's +11.9 ps (S5) to +9.8 ps, on
``rd_req_bank[0]`` to ``u_read.rd_banks[2]``, at the east edge and outside
the patch.

A comparison of the NETS sections of the base's and the ECO's DEF found
that of the 55,974 nets of the base, 3,077 changed their wiring, 99 of
them clock nets, although the stage took the wires off only the 1,636 nets
whose pins changed or moved: the router moves neighbouring wires and clock
trunks too. This was first taken as the cause of both small losses through
moved clock arrivals at the east edge; the trials below showed that the
losses come from the port budget's reference register instead.

Sign-off of release 1.2 (run S6)
--------------------------------

Run S6 is one ``make signoff`` from a clean checkout at ecad71d with an
empty build folder. It built the base and the partition, ran the functional
ECO, the whole sign-off of the partition and of the ECO'd top, and the own
checks, and ended with exit 0::

    SIGNOFF PASS ibw_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 362 s
    PASS  faults       5 of 5 items passed, 386 s
    SIGNOFF PASS ibw_top-eco: 31 passed; not applicable: antenna, rebuilt, record

The ECO'd top's figures equal E1's: cells added 1,271, removed 815, resized
and moved 0, nets rerouted 5,173 (sign-off's count), setup +19.69 ps, hold
+11.86 ps, power 343.29 mW, static drop 0.80%, mutants 28 of 30 and 20 of
20, 52,962 placed cells and the die of 149,338 um2. The own checks passed
with E1's figures (flat timing +26.5 / +24.1 ps at the slow corner and
+144.8 / +9.8 ps at the fast corner, SLVT 7.2%, the X check on the patched
RTL, which read ``ID`` as 0x1B570102, the scan shift through 44 chains,
and the hand-off check). The record was written to ``runs/signoff.csv``.

The release runs of both levels on the S6 build are L9 and L10 below.

Release build (run S7)
----------------------

Run S7 is one ``make signoff`` from a clean checkout at e0706b4, the
release commit, with an empty build folder. Between ecad71d and e0706b4
only records, documents, the report excerpt script and the corner-report
configurations changed. It ended with exit 0 in 80 minutes::

    SIGNOFF PASS ibw_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 338 s
    PASS  faults       5 of 5 items passed, 407 s
    SIGNOFF PASS ibw_top-eco: 31 passed; not applicable: antenna, rebuilt, record
    flat timing slow: PASS (setup 26.5 ps, tns 0.0 ps, hold 24.1 ps)
    flat timing fast: PASS (setup 144.8 ps, tns 0.0 ps, hold 9.8 ps)
    scan shift ibw_top: PASS (44 chains, 2816 bits at the expected edge)
    check-handoff: PASS

Its files equal S6's byte for byte (sha256): both levels' ``eco.def``,
``eco.v`` and ``eco.spef``, the partition's LEF and three Liberty views,
the top's ``eco_function.def``, ``.v`` and ``.spef``, the patch list, the
swept list, the generated ``[frozen]`` list and the patched synthesis. Every
figure that S7 recorded equals S6's, so ``runs/signoff.csv`` did not
change. The release runs L11 and L12 and the corner runs K6 used this
build (``runs/release.rst``).

Trial T1: untouched wires held
------------------------------

T1 changed the stage in a copy (not committed) so that every signal net
outside the touched set became special, with its shapes as special wires,
while the changed nets were routed, and got its own wires back after. The
router left two M2 shorts where held wires hemmed the changed nets in;
freeing the 137 held nets with a shape within 1 um of a marker (12 of them
clock nets) and routing again closed them. It ran at 6 threads, not the
pinned 8.

.. list-table::
   :header-rows: 1

   * - Figure
     - E1
     - T1
   * - common nets whose wiring changed, against the base
     - 3,077 (99 clock)
     - 480 (11 clock)
   * - nets rerouted, sign-off's frozen check
     - 5,173
     - 2,578
   * - flow setup / hold, slow corner
     - +23.4 / +34.3 ps
     - +23.3 / +34.4 ps
   * - flat timing, fast corner, hold
     - +9.8 ps
     - +11.3 ps
   * - sign-off setup
     - +19.69 ps
     - +17.08 ps
   * - sign-off hold
     - +11.86 ps
     - +11.86 ps

T1's frozen check passed. Its sign-off timing was measured afterwards with
``signoff run signoff/ibw_top_eco.toml --only timing -j 4`` in its own
output folder (slack, corners, parasitics, electrical, constrained, clocks,
exceptions and sdc passed). Setup fell by 2.67 ps against S6, on the same
path, so T1 was not kept. The other sign-off checks were not run on T1.

Trial T2: clock wires held, and the cause
-----------------------------------------

T2 changed T1's copy so that only the untouched clock nets were held: all
1,099 of them, with 91,990 shapes. It ran at the pinned 8 threads from the
same base and patch. The changed nets routed with no marker, so no held net
had to be freed. The stage's cell counts equal E1's (added 1,271, removed
815, resized and moved 0), as do its fast-corner hold (+12.0 ps) and the
setup of paths through added cells (+57.4 ps); its slow-corner setup reads
+23.3 ps against E1's +23.4 ps. A
comparison of the NETS sections against the base found 2,620 untouched
nets with changed wiring, none of them a clock net. ``signoff run
signoff/ibw_top_eco.toml --only timing -j 4`` then read setup +16.22 ps
and hold +11.86 ps.

Reading the worst path in the sign-off reports of S5, S6, T1 and T2 shows
the cause. The path from ``rd_req_valid`` to ``u_read.ready_q`` has the
same cells, the same delays to 0.1 ps and the same capture clock arrival
(1,470.8 ps) in all four. Its launch counts from the port budget's
reference pin, which the SDC takes from sign-off's helper: the register
whose clock arrival lies nearest the mean at every corner. Each run picked
another register:

.. list-table:: Reference of the ``rd_`` input budgets, slow corner
   :header-rows: 1

   * - Run
     - Reference register
     - Clock arrival
     - Setup of the worst path
   * - S5 (release 1.1)
     - ``u_alloc.rp_entry[1][53]``
     - 547.4 ps
     - +19.76 ps
   * - S6 (release 1.2)
     - ``u_alloc.rp_entry[0][44]``
     - 547.4 ps
     - +19.69 ps
   * - T1
     - ``u_sched.wr_data[153]``
     - 550.0 ps
     - +17.08 ps
   * - T2
     - ``u_rx.u_fifo.out_word[157]``
     - 550.9 ps
     - +16.22 ps

Every ``rd_`` input path moves by the same amount in each run (the second
worst, ``rd_req_bank[2]`` to ``u_read.in_rebuild``, by 0.07, 2.67 and
3.54 ps). Holding the clock wires does not hold the pick: the mean moves
with every change of the clock nets' loads and neighbours, and many
registers lie within a ps of it at one corner while their distance at the
others decides. The flat check's fast-corner hold on
``rd_req_bank[0]`` to ``u_read.rd_banks[2]`` (+11.9 ps in S5, +9.8 ps in
S6) has the same cause: its reference moved from ``u_read.wire_data[101]``
at 284.8 ps to ``u_bank3/acc_hold_e3[272]`` at 282.7 ps, with the capture
clock at 323.7 ps in both. The constraints are release 1.1's and stay as
they are, so the target stays open after these three attempts (row
``eco_setup_not_below_release11`` in ``signoff/pending``), with S6's
+19.69 ps as the best figure. T2's stage script was not committed.

Partition release run (run L9)
------------------------------

``signoff run signoff/ibw_bank.toml --release -j 8 --out
build/release/ibw_bank`` on the S6 build, from the same checkout, ended::

    PASS  mutants      2 of 2 items passed, 257 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ibw_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +31.9 ps, hold +18.9 ps and 39.07 mW, as in release 1.1. The ECO'd
top's release run is L10 below.

Top release run on S6 (run L10)
-------------------------------

``signoff run signoff/ibw_top_eco.toml --release -j 8 --out
build/release/ibw_top_eco`` on the S6 build, from the same checkout
(ecad71d), ran 63 minutes and ended::

    PASS  frozen       7 of 7 items passed, 332 s
    PASS  mutants      2 of 2 items passed, 2437 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 387 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ibw_top-eco: 32 passed; not applicable: antenna, rebuilt

Its figures equal S6's: setup +19.69 ps, hold +11.86 ps, 343.29 mW,
mutants 28 of 30 (one proved equivalent, two set aside by rule) and 20 of
20, lines 99.75% and branches 97.80%. ``levels`` read the partition's
release run L9 in the same build folder.

Testbench runs (run F1)
-----------------------

Before S6, the patched testbench ran in a working copy of ecad71d's sources
with ``signoff run signoff/ibw_top_eco.toml --only
design,bench,coverage,mutants`` and ``--only faults``: design and bench
passed, coverage was 99.75% of lines and 97.80% of branches, mutants 28 of
30 and 20 of 20 (release 1.0's two survivors in ``ibw_alloc``), and each of
the five faults failed the bench (482 s). The twelve runs took 13.0 s
together, against 11.3 s for release 1.1's bench. ``make eco-unit`` ended
UNIT PASS, and ``make eco-unit-bad`` ended UNIT FAIL on release 1.1's unit,
as it must. S6 then ran coverage, mutants and faults again on the committed
bench with the same figures.

The bench results page (``runs/bench_results.rst``, from S7's logs) shows
one loss against release 1.1: the two ``stress`` runs read no rebuilt
page (20 each before). The patch draws each phase's clear rate
(``tr_clear_pct``) from the same random stream, so the later draws move,
and neither seed's 14 phases now draws the failed-bank event. The other
runs' rebuilt pages are as before or more (``ecc`` 41 to 226). This was
found after the release build and is listed as open.
