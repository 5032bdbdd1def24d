Eldorado-IBW release history
============================

Each release of Eldorado-IBW is one commit, from which both levels build
with ``make signoff``. A release is signed off by one ``make signoff`` from
a clean checkout with an empty build folder, which must give SIGNOFF PASS
at both levels and pass the own checks, and by ``signoff run --release``
of each level on that build. Every release below still builds from its own
commit. The current release and its targets table are in the README.

Run names refer to the table of runs. The release runs of every release are
in the run record Release runs, one section for each build, and each
section below names the other records of its release by their titles.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - ``ID``
     - Change
     - Runs
   * - 1.7
     - 1842cc6
     - 0x1B57_0106
     - release 1.6's function, a word read through the accumulator's
       update bypass corrected from a syndrome register, and a wider setup
       margin in the partition's timing ECO, both levels laid out again
     - S13, L21, L22, K11
   * - 1.6
     - 15f1d34
     - 0x1B57_0106
     - three defects of release 1.5 mended (releases of rows with no
       reported page, the parity bank choice, bypassed accumulator reads),
       both levels laid out again from the source with new spare groups
     - S11, L19, L20, K10
   * - 1.5
     - 02425a0
     - 0x1B57_0105
     - release 1.4's function in the source, the top laid out again from
       the source with new spare groups, and the timing ECO's trim of the
       ``rd_req_`` hold buffers
     - S10, L17, L18, K9
   * - 1.4
     - 3fdd323
     - 0x1B57_0104
     - ``FAILED_BANK`` refuses a write with bit 3 clear while a bank is
       marked, made by metal alone on release 1.3's top
     - S9, L15, L16, K8
   * - 1.3
     - b3cda41
     - 0x1B57_0103
     - release 1.2's function in the source, spare cell groups at both
       levels and the minor revision on tie cells, both levels laid out
       again with release 1.2's pins and outlines
     - S8, L13, L14, K7
   * - 1.2
     - e0706b4
     - 0x1B57_0102
     - counters that a write reads and clears, and ``ID`` naming the
       release, as a functional ECO on release 1.1's routed top
     - S7, L11, L12, K6
   * - 1.1
     - e21926f
     - 0x1B57_0100
     - fewer hold buffers and cells at both levels, a narrower east column
       and a stronger grid at the top, with release 1.0's RTL
     - S5, L7, L8, K4
   * - 1.0
     - 7d68e92
     - 0x1B57_0100
     - the first release
     - S3, L3, L4, K2

In each run list, S is the ``make signoff`` from a clean checkout, L the
release runs of the two levels, and K the power and IR runs at the slow and
fast corners (``make corner-reports``) on the same build.

Release 1.7
-----------

Release 1.7 is commit 1842cc6. It keeps release 1.6's function at the
ports and lays both levels out again, so that flat timing meets +20 ps of
setup. A word read through the accumulator's update bypass is corrected
from a syndrome register loaded beside the value register, so no syndrome
tree follows that gated register, and the partition's timing ECO repairs
setup to 25 ps. ``ID`` reads 0x1B57_0106, as in release 1.6; release 1.7
is the one release since 1.2 that kept the value of the release before it.

Run S13 took 121 minutes beside CI and the corner runs and gave SIGNOFF
PASS for both levels, and the own checks passed. The release runs passed
with 30 checks (L21, partition) and 32 (L22, top). CI run CI9 passed 25
steps in 2,186 s at the same commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 (S13, L21, L22; corners K11)
   * - setup / hold, partition and top, sign-off
     - +28.6 / +19.6 ps and +42.5 / +5.7 ps
   * - flat timing, slow corner setup / fast corner hold
     - +24.4 / +8.4 ps
   * - hold buffers, a partition / the top
     - 722 / 1,991
   * - SLVT share, partition / top
     - 0.4% / 2.8%
   * - static drop on VDD / VSS, top, typical / slow / fast corner
     - 0.70 / 0.70 / 0.75% and 0.47 / 0.58 / 0.51%
   * - power in all, typical / slow / fast corner
     - 346.78 / 340.36 / 356.10 mW
   * - spares, partition / top
     - 1.80%, 17.5 um / 1.87%, 20.7 um, none used
   * - write and read rate, read latency normal / rebuilt
     - 999 and 999 beats in the worst 1,000 cycles at 20, 16, 4 and 1
       subports, 9 / 9 cycles
   * - mutants caught, partition / top; faults caught, top
     - 27 of 30 and 18 of 20 / 28 of 30 and 18 of 20; 6 of 6
   * - ``ID``
     - 0x1B57_0106

Release 1.7 left the top with 1,991 hold buffers, above the aim of 1,883
that release 1.6 met, and ``ID`` at release 1.6's value. It also left five
mutants surviving in the partition and four at the top without a better
test.

Records: *Release 1.7: flat timing back to +20 ps* and *Release runs*.

Release 1.6
-----------

Release 1.6 is commit 15f1d34. It mends three defects of release 1.5. A
release counts only against pages whose reports have been taken, a new
stripe's parity bank is the allowed bank with the lowest free accumulator
slot, and an accumulator word read through the update bypass is corrected
and counted as a read of the register file is. ``ID`` reads 0x1B57_0106.
Both levels were laid out again from the source through every stage, with
release 1.2's pins and outlines and new spare groups, every spare free.

Run S11 took 139 minutes beside CI and gave SIGNOFF PASS for both levels,
and the own checks passed. The release runs passed with 30 checks (L19,
partition) and 32 (L20, top). CI run CI7 passed 25 steps in 2,267 s at
6018f5a, which changes only the equivalence scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (S11, L19, L20; corners K10)
   * - setup / hold, partition and top, sign-off
     - +31.3 / +19.3 ps and +37.1 / +4.6 ps
   * - worst path, top, sign-off setup
     - ``u_alloc.lru_pending[1]`` to ``u_alloc.row_members[27][4]``
   * - flat timing, slow corner setup / fast corner hold
     - +14.2 / +9.1 ps
   * - hold buffers, a partition / the top
     - 733 / 1,854
   * - SLVT share, partition / top
     - 1.7% / 5.5%
   * - static drop on VDD / VSS, top, typical / slow / fast corner
     - 0.66 / 0.65 / 0.70% and 0.50 / 0.58 / 0.53%
   * - power in all, typical / slow / fast corner
     - 346.84 / 340.54 / 356.17 mW
   * - spares, partition / top
     - 1.79%, 17.5 um / 1.86%, 20.5 um, none used
   * - write and read rate, read latency normal / rebuilt
     - 999 and 999 beats in the worst 1,000 cycles at 20, 16, 4 and 1
       subports, 9 / 9 cycles
   * - mutants caught, partition / top; faults caught, top
     - 27 of 30 and 18 of 20 / 28 of 30 and 18 of 20; 6 of 6
   * - ``ID``
     - 0x1B57_0106

Release 1.6 left flat timing at +14.2 ps of setup, below the +20 ps that
release 1.5 had reached. The worst path ran from the accumulator's gated
value register through the decoders added for bypassed reads into a slot's
poison flag. It also left five mutants surviving in the partition and
four at the top without a better test.

Records: *Release 1.6: three defects mended, both levels laid out again*,
*Release 1.6: the source changes and their tests* and *Release runs*.

Release 1.5
-----------

Release 1.5 is commit 02425a0. Its source holds release 1.4's function:
a ``FAILED_BANK`` write with bit 3 clear is refused while a bank is
marked, and ``ID`` reads 0x1B57_0105. The top was laid out again from the
source through every stage, with new spare groups and release 1.2's pins
and outline, which its sign-off held. The partition's source was unchanged,
and its layout was release 1.4's byte for byte. The timing ECO took out
the hold buffers after the ``rd_req_`` ports wherever the paths kept 8 ps
of hold at the fast corner (specification, Flat timing).

Run S10 took 59 minutes and gave SIGNOFF PASS for both levels, and the own
checks passed. The release runs passed with 30 checks (L17, partition)
and 32 (L18, top). CI run CI5 passed 25 steps in 1,249 s in a fresh clone
at d6f96e7, whose layouts equal S10's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (S9, L15, L16; corners K8)
     - Release 1.5 (S10, L17, L18; corners K9)
   * - setup / hold, top, sign-off
     - +23.39 / +11.68 ps
     - +26.05 / +8.98 ps
   * - worst path, top, sign-off setup
     - ``rd_req_bank[2]`` to ``u_read.in_bank[2]``
     - ``rd_req_valid`` to ``u_read.ready_q``
   * - flat timing, slow corner setup / fast corner hold
     - +9.9 / +12.0 ps
     - +25.0 / +9.9 ps
   * - hold buffers, a partition / the top
     - 579 / 1,907
     - 579 / 1,473
   * - SLVT share, partition / top
     - 0.6% / 3.5%
     - 0.6% / 8.0%
   * - static drop on VDD, top, typical / slow / fast corner
     - 0.76 / 0.75 / 0.82%
     - 0.83 / 0.81 / 0.89%
   * - power in all, typical / slow / fast corner
     - 344.33 / 338.18 / 353.18 mW
     - 344.59 / 338.58 / 353.51 mW
   * - spares, top
     - 1,020 in 85 groups, 1.95%, 20.5 um, one NAND2 used
     - 1,020 in 85 groups, 1.94%, 21.2 um, none used
   * - write and read rate, read latency normal / rebuilt
     - 1000 and 1000 beats a kcycle, 9 / 9 cycles
     - the same
   * - mutants caught, each level; faults caught, top
     - 28 of 30 and 20 of 20; 6 of 6
     - the same
   * - ``ID``
     - 0x1B57_0104
     - 0x1B57_0105

Release 1.5 left the top's static drop on VDD 0.07 points above release
1.4's at each corner, where it allowed 0.05. Every row's VDD rail ends in
a 4.3 um stub at the core's east edge, since the last M5 pair's VDD strap
falls outside the core. It also left these items open: the flat timing
budget was written after the baseline and two screening trials, the
timing ECO's trim finds the hold buffers by the repair's instance names,
the metal-only stop test relies on ``u_alloc.wb_bank[1]`` having wire
above M4, and the reset X check prints ``ID`` without comparing it.

Records: *Release 1.5: release 1.4's function in the source, the top laid
out again*, *Release 1.5: the source checks after the fold*, *Release
1.5: flat timing, third attempt* and *Release runs* (Runs on the S10
build (release 1.5)).

Release 1.4
-----------

Release 1.4 is commit 3fdd323. ``FAILED_BANK`` refuses a write with bit 3
clear while a bank is marked, where release 1.3 acknowledged it ``OK``,
and ``ID`` reads 0x1B57_0104 (interface, Changes from release 1.3). The
change was made on release 1.3's routed top by metal alone, as on a chip
whose base layers are already made (specification, Metal-only change of
release 1.4).

At that commit ``rtl/`` and ``tb/`` held release 1.3's source, and the
change stood in ``eco/rtl.patch`` and ``eco/tb.patch``, which the build
applied to a copy. The base was release 1.3's layout, built from the
source and held to the checksums of release 1.3 rebuilt at b3cda41 in a
build folder of its own (runs D1 and D2). The stage ``metal`` made the
seven edits of the edit file with one spare NAND2 (``spare_39_nand_0``)
and the revision ties, and routed only the new branches, on M1 to M4. No
cell was added, removed, moved or resized.

Run S9 took 73 minutes. It gave SIGNOFF PASS for the partition and for
the ECO'd top, and the own checks passed. The top's ``[frozen]`` table held
release 1.3's base layers, pins, pin order and outline, and the layers M5
to M9 with V4 to V9, and six ``[[fault]]`` entries were caught. The
release runs passed with 30 checks (L15, partition) and 32 (L16, ECO'd
top). The partition's DEF, netlist, SPEF and views are release 1.3's (S8)
byte for byte.

Later commits on release 1.4 added CI's proof of the edit file and its
steps (f99bc0b to 10c4639), records and documents. With 20da0cf checked out
on S9's build folder, ``make layout eco-synth`` redid no stage (run Y1).
Commit ff15c9f reworked the metal stage's layer check and the edit
resolver's readers, and the stage rebuilt from it gave S9's DEF, netlist
and SPEF byte for byte (run Y2). CI run CI4, ``.ci/run`` in a fresh clone
at 20da0cf with an empty build folder on an otherwise idle machine, passed
23 steps in 1,097 s, half of it the ECO'd top's mutants.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (S8, L13, L14; corners K7)
     - Release 1.4 (S9, L15, L16; corners K8)
   * - cells added, removed, resized, moved at the top (sign-off's
       ``[frozen]``)
     - -
     - 0, 0, 0, 0
   * - nets rerouted at the top (sign-off's ``[frozen]``)
     - -
     - 11: the nets that the change connects or cuts
   * - spares used
     - none
     - one NAND2 at the top, group 39, 7.6 um from the AND3 it drives
   * - layers changed at the top
     - -
     - M1 to M4, V1 to V3 (every layer above held by ``[frozen]``)
   * - placed cells, a partition / the top, spare and tie cells of the
       groups aside
     - 11,726 / 52,426
     - the same
   * - hold buffers, a partition / the top (``make hold-kinds``)
     - 579 / 1,907
     - the same (no cell added)
   * - setup / hold, partition, sign-off
     - +32.1 / +17.95 ps
     - the same
   * - setup / hold, top, sign-off
     - +23.40 / +11.68 ps
     - +23.39 / +11.68 ps
   * - worst path, top, sign-off setup
     - ``rd_req_bank[2]`` to ``u_read.in_bank[2]``, +23.40 ps
     - the same path, +23.39 ps
   * - paths through the changed nets, stage's extraction, setup (slow) /
       hold (fast)
     - -
     - at least +249.5 ps / at least +33.0 ps
   * - flat timing, slow corner setup / fast corner hold
     - +11.6 / +12.0 ps
     - +9.9 / +12.0 ps
   * - static drop, typical corner, top / with the partition, VDD and VSS
     - 0.76%, 0.47% / 1.03%, 0.71%
     - 0.76%, 0.47% / 1.03%, 0.71%
   * - static drop, slow corner, top / with the partition, VDD and VSS
     - 0.75%, 0.58% / 1.01%, 0.82%
     - 0.75%, 0.58% / 1.01%, 0.82%
   * - static drop, fast corner, top / with the partition, VDD and VSS
     - 0.82%, 0.49% / 1.11%, 0.76%
     - 0.82%, 0.49% / 1.11%, 0.76%
   * - power in all, typical / slow / fast corner
     - 344.33 / 338.18 / 353.18 mW
     - 344.33 / 338.18 / 353.18 mW
   * - die area, partition / top; pins and outlines
     - 12,160 / 149,338 um2
     - the same; pins, pin order and outline held by ``[frozen]``
   * - write and read rate, read latency normal / rebuilt
     - 1000 and 1000 beats a kcycle, 9 / 9 cycles
     - the same
   * - line and branch coverage, top
     - 99.7% and 97.8%
     - 99.7% and 97.8% (on the patched copy)
   * - mutants caught, each level; faults caught, top
     - 28 of 30 and 20 of 20; 5 of 5
     - 28 of 30 and 20 of 20; 6 of 6
   * - ``ID``
     - 0x1B57_0103
     - 0x1B57_0104

Release 1.4's targets are met but one, which release 1.3 had already left
open. Sign-off counts as rerouted exactly the 11 nets that the change
connects or cuts. The top's sign-off setup keeps release 1.3's worst path,
0.01 ps lower than in S8, and every path through a changed net keeps at
least +249.5 ps of setup and +33.0 ps of hold without a new buffer. Flat
timing passes at +9.9 ps and stays in the row ``flat_setup_20ps``. It
reads 1.7 ps below release 1.3's because the coupling of the new wires
moved the port budgets' reference register 1.7 ps later. The hold buffers,
drops and power equal release 1.3's to the last digit given, and the sixth
fault, the refusal left out, is caught by the new test.

Release 1.4 left these items open. Those marked as gone ended with the
patched copy when release 1.5 took the change into the source.

* The rows ``top_hold_buffers_10pct`` and ``flat_setup_20ps`` in
  ``signoff/pending``, as release 1.3 left them, since a metal-only change
  adds no buffer and builds no clock tree.
* CI's proof of the edit file runs in the equivalence tool's settled mode,
  which leaves out the first cycles after power-up. Its bad case ends
  without an answer (exit 2) rather than with a trace, naming the
  acknowledgement registers as the points that differ, and in one of five
  runs on a loaded machine it named none.
* CI did not check that the placed and the routed top take the same spare
  for the NAND2 (gone).
* ``make early-top`` read the base top's configuration and synthesis, and
  ``make xcheck`` the base RTL, not the patched copy (gone).
* The test of a write with bit 3 clear and no bank marked also passes on
  release 1.3's RTL, which behaves the same there, so no run shows it
  failing. ``make eco-bench-base``, which showed the other new tests
  failing on release 1.3's RTL, was not in CI (the target is gone).
* ``designs/ibw_top_eco.json`` repeated the design's file list with the
  patched copy's paths and had to follow it by hand (gone).
* The base checksums hold the router's and synthesis's versions and the
  layout's thread counts, so a new tool version refuses the base until it
  is compared and recorded again.
* The partition's global-route stage picks its port budgets' reference
  before its wires are estimated (trial N8), and the partition's timing
  view puts its registers' mean clock insertion 28 ps below the partition's
  own measure with its SDC's driver.
* ``make eco-unit-bad`` took one of the ``[[fault]]`` patches
  (``counter_write_refused``) as its failing input.

Records: *Release 1.4: a metal-only change of release 1.3's top*,
*Release 1.4: the source change and its tests*, *Release 1.4: base check,
spare check and own checks on the metal-only top*, *Release 1.4: CI with
the metal edits proved on the placed top* and *Release runs* (Runs on the
S9 build).

Release 1.3
-----------

Release 1.3 is commit b3cda41. Its source holds release 1.2's function.
``rtl/`` equals the copy that release 1.2's build patched, apart from the
revision field, and ``tb/`` holds release 1.2's testbench with the events
of each run set at fixed points. ``ID`` reads 0x1B57_0103, and its minor
revision comes from tie cells that a metal-only change can rewire. Both
levels are laid out again from the source with the flow's limits,
constraints, uncertainty, derates, port budgets and margins unchanged. Spare
cell groups are fixed in each place stage (specification, Spare cells and
metal-only changes), and the die, rows and pins are copied into
``flow/start/`` from release 1.2's layouts.

Run S8 gave SIGNOFF PASS at both levels in 66 minutes, with ``[frozen]``
keeping ports, pins, pin order and outline at each level and five
``[[fault]]`` entries at the top, and the own checks passed with the spare
cell check. The release runs passed with 30 checks (L13) and 32 (L14). S8's
layouts equal those of trial N7 byte for byte in each level's final DEF,
netlist and SPEF and in the partition's slow view. Later commits changed
records and documents, dropped the functional ECO's repair settings from
``tools/`` (e49e84f), which no target read any more, and ran the ECO's
wiring check once where it had run twice (a3a4eb0). Both levels' ECO
stages then rebuilt S8's DEF, netlist and SPEF byte for byte. CI run CI3
passed 17 steps in 1,502 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (S7, L11, L12; corners K6)
     - Release 1.3 (S8, L13, L14; corners K7)
   * - placed cells, a partition / the top, spare and tie cells of the
       groups aside
     - 11,797 / 52,962
     - 11,726 (12,006 with them) / 52,426 (53,616 with them)
   * - spare cells (ties aside), groups, share of placed cells, farthest
       cell from a group; partition / top
     - none
     - 240, 20, 2.11%, 17.5 um / 1,020, 85, 1.95%, 20.5 um
   * - hold buffers, a partition / the top (``make hold-kinds``)
     - 653 / 1,712
     - 579 / 1,907
   * - hold buffers from the partition's inputs
     - 390
     - 228
   * - setup / hold, partition, sign-off
     - +31.9 / +18.9 ps
     - +32.1 / +17.95 ps
   * - setup / hold, top, sign-off
     - +19.69 / +11.86 ps
     - +23.4 / +11.7 ps
   * - worst ``rd_`` path, top, sign-off setup
     - ``rd_req_valid`` to ``u_read.ready_q``, +19.69 ps
     - ``rd_req_bank[2]`` to ``u_read.in_bank[2]``, +23.4 ps
   * - flat timing, slow corner setup / fast corner hold
     - +26.5 / +9.8 ps
     - +11.6 / +12.0 ps
   * - static drop, typical corner, top / with the partition, VDD and VSS
     - 0.80%, 0.47% / 1.06%, 0.71%
     - 0.76%, 0.47% / 1.03%, 0.71%
   * - static drop, slow corner, top / with the partition, VDD and VSS
     - 0.80%, 0.58% / 1.05%, 0.82%
     - 0.75%, 0.58% / 1.01%, 0.82%
   * - static drop, fast corner, top / with the partition, VDD and VSS
     - 0.88%, 0.41% / 1.15%, 0.67%
     - 0.82%, 0.49% / 1.11%, 0.76%
   * - power in all, typical / slow / fast corner
     - 343.29 / 337.41 / 351.98 mW
     - 344.33 / 338.18 / 353.18 mW
   * - die area, partition / top
     - 12,160 / 149,338 um2
     - 12,160 / 149,338 um2
   * - write and read rate, read latency normal / rebuilt
     - 1000 and 1000 beats a kcycle, 9 / 9 cycles
     - the same
   * - line and branch coverage, top
     - 99.7% and 97.8%
     - 99.7% and 97.8%
   * - mutants caught, each level; faults caught, top
     - 28 of 30 and 20 of 20; 5 of 5
     - 28 of 30 and 20 of 20; 5 of 5
   * - ``ID``
     - 0x1B57_0102
     - 0x1B57_0103, minor revision on tie cells

Release 1.3's targets are met but two. Setup and hold are above 0 at both
levels and in both modes. Sign-off setup is +32.1 ps at the partition and
+23.4 ps at the top, so the top meets the +20 ps aim that release 1.1
missed, and the row ``top_setup_slack_20ps`` left ``signoff/pending``. The
spares hold 1.95 to 2.25% of each level's placed cells and lie within
20.5 um of every cell. Placed cells without the spare groups differ from
release 1.2's by -0.6% (partition) and -1.0% (top), and the partition's 579
hold buffers stay under 718. The drops lie within their shares and within
0.09 points of release 1.2's at every corner, the power within 0.34%, and
the die areas are unchanged. Rates, latency, coverage, mutants and the five
faults are as in release 1.2.

Two aims are missed and stand in ``signoff/pending`` with their causes and
trials. The top has 1,907 hold buffers against at most 1,883
(``top_hold_buffers_10pct``). Most of the excess ends at the ``rd_``
outputs (484, against 37 in release 1.1), whose registers the hold repair
on global routes takes to be 52 ps earlier than the port budgets'
reference at the fast corner, while the extracted wires put them 7 ps
earlier (trials N4, N5 and N7). Flat timing's setup reads +11.6 ps against
+20 ps (``flat_setup_20ps``). Its worst paths are the top's ``rd_req_``
inputs, which the layout flow's extraction reads 5 ps slower than
sign-off's, and in flat timing the partitions' registers come about 10 ps
after the top's on the mean, which moves the port budgets' reference. Two
trials bear on it (N7 and N9).

Release 1.3 closed release 1.2's items. The stress runs and the mixed run
have rebuilt reads again, and the functional ECO's stage, its ``[frozen]``
except list and its patch tool left the build. Two faults of the clear,
``clear_loses_events`` and ``clear_counts_twice``, still fail only bench
run ``ecc``. The row ``eco_setup_not_below_release11`` described a top that
no longer ships.

Records: *Release 1.3: spare cells, release 1.2's function in the source,
a revision that metal can change* and *Release runs* (Runs on the S8
build).

Release 1.2
-----------

Release 1.2 is commit e0706b4. A write to one of the five counters reads
and clears it, and ``ID`` reads 0x1B57_0102 and names the release
(interface, Changes from release 1.1). The change was made as a functional
ECO on release 1.1's routed top (specification, Engineering change of
release 1.2). At that commit the RTL and testbench changes are the patches
in ``eco/``, which the build applies to a copy, so ``rtl/``, ``tb/``, the
constraints, the kit setup, ``tools/`` and the flow that builds the base
stay release 1.1's. Run Q2 showed the base built from this checkout equal
to release 1.1 rebuilt from its own.

Run S7 gave SIGNOFF PASS at both levels, with ``[frozen]`` and five
``[[fault]]`` entries at the ECO'd top, and the own checks passed. The
release runs passed with 29 checks (L12, partition) and 32 (L11, ECO'd
top). S7's build equals that of run S6 (ecad71d) byte for byte in the DEF,
netlist and SPEF of each level's ECO stages, the partition's LEF and
Liberty views, the patched synthesis and the patch files. Later commits
changed records and documents and merged the recipes of ``make
corner-reports`` and ``make corner-reports-base``, which ran the same
commands as before. CI run CI2 passed 18 steps in 25.0 minutes beside runs
S7 and K5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (S5, L7, L8; corners K4)
     - Release 1.2 (S7, L11, L12; corners K6)
   * - cells added / removed / resized / moved at the top
     - -
     - 1,271 / 815 / 0 / 0 (patch of 869 cells in the patched synthesis'
       cones; 870 in the base's)
   * - nets rerouted at the top
     - -
     - 1,636 by the stage; 5,173 with wires changed by sign-off's count
   * - placed cells, a partition / the top / in all
     - 11,797 / 52,506 / 146,882
     - 11,797 / 52,962 / 147,338
   * - setup / hold, top, sign-off
     - +19.76 / +11.86 ps
     - +19.69 / +11.86 ps
   * - paths through new cells, top, setup / hold (flow, extracted)
     - -
     - +57.4 / +31.7 ps
   * - flat timing, slow corner setup / fast corner hold
     - +26.5 / +11.9 ps
     - +26.5 / +9.8 ps
   * - static drop, typical corner, top / with the partition, VDD and VSS
     - 0.80%, 0.47% / 1.06%, 0.71%
     - 0.80%, 0.47% / 1.06%, 0.71%
   * - static drop, slow corner, top / with the partition, VDD and VSS
     - 0.80%, 0.58% / 1.05%, 0.82%
     - 0.80%, 0.58% / 1.05%, 0.82%
   * - static drop, fast corner, top / with the partition, VDD and VSS
     - 0.88%, 0.41% / 1.15%, 0.67%
     - 0.88%, 0.41% / 1.15%, 0.67%
   * - power in all, typical / slow / fast corner
     - 343.3 / 337.37 / 351.97 mW
     - 343.29 / 337.41 / 351.98 mW
   * - bench runs, top
     - 12
     - 12, with the counter clear and ``ID`` tests in them, and a unit
       bench of the patched ``ibw_ctrl`` in ``make ci``
   * - line and branch coverage, top
     - 99.7% and 97.8%
     - 99.7% and 97.8% (of the patched RTL)
   * - mutants caught, each level; faults caught, top
     - 28 of 30 and 20 of 20; none listed
     - 28 of 30 and 20 of 20; 5 of 5

Release 1.2's targets are met but one. Cells added stay under 1.5 times the
patch (1,303), no start cell moved or was resized, hold is above 0, paths
through new cells keep more than +20 ps, flat timing stays at or above 0
with setup above +20 ps, and the drops and the power at every corner lie
within 1% of release 1.1's. The top's sign-off setup of +19.69 ps misses
"not below +19.8 ps" (S5: +19.76 ps). The worst path is release 1.1's,
outside the patch, with the same cells, delays and capture clock. The SDC
counts the ``rd_`` input budgets from the register nearest the mean clock
arrival at every corner, and the ECO's changed loads and neighbours on the
clock nets moved that pick to a register 0.07 ps later. Two more attempts,
holding the untouched wires (T1) and holding the clock wires (T2), picked
registers 2.6 and 3.5 ps later. The row ``eco_setup_not_below_release11``
stood in ``signoff/pending`` until release 1.3, and flat timing's fast
corner hold fell from +11.9 to +9.8 ps for the same cause.

Records: *Release 1.2 runs* and *Release runs* (Runs on the S7 build).

Release 1.1
-----------

Release 1.1 is commit e21926f. It recovers hold buffers and area at both
levels, narrows the top's east column and strengthens the top's grid, and
the RTL is release 1.0's. Run S5 gave SIGNOFF PASS at both levels and the
own checks passed. The release runs passed with 29 checks (L7) and 30
(L8). Later commits changed records, the pending row's text and documents
only.

The same commit's flow had first been built as S4 (b080700), with the same
figures. The top's release run on that build (L6) was stopped before its
verdict and the build folder was not kept, so the release was built again
as S5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (S3, L3, L4)
     - Release 1.1 (S5, L7, L8; corners K4)
   * - placed cells, a partition / the top / in all
     - 13,207 / 52,335 / 157,991
     - 11,797 / 52,506 / 146,882
   * - hold buffers, a partition / the top / in all
     - 2,088 / 1,912 / 18,616
     - 653 / 1,712 / 6,936
   * - die area, top
     - 152,117 um2 (east column 20 um)
     - 149,338 um2 (east column 12 um)
   * - static drop, typical corner, top / with the partition, VDD and VSS
     - 1.31%, 1.38% / 1.60%, 1.61%
     - 0.80%, 0.47% / 1.06%, 0.71%
   * - static drop, slow corner, top / with the partition, VDD and VSS
     - 1.61%, 1.71% / 1.91%, 1.93%
     - 0.80%, 0.58% / 1.05%, 0.82%
   * - static drop, fast corner, with the partition, VDD and VSS
     - 1.38%, 1.39%
     - 1.15%, 0.67%
   * - power, typical corner, a partition / in all
     - 39.33 / 345.5 mW
     - 39.07 / 343.3 mW
   * - setup, partition / top, sign-off
     - +33.7 / +25.7 ps
     - +31.9 / +19.8 ps
   * - hold, partition / top, sign-off
     - +19.4 / +12.1 ps
     - +18.9 / +11.9 ps
   * - flat timing, setup / hold
     - +30.7 / +7.9 ps
     - +26.5 / +11.9 ps
   * - write and read rate, read latency
     - 1000 and 1000 beats a kcycle, 9 / 9 cycles
     - the same
   * - mutants caught, each level
     - 28 of 30 and 20 of 20
     - the same
   * - line and branch coverage, partition / top
     - 100% and 100% / 99.7% and 97.8%
     - the same

The power falls because the partition's hold buffers drew 0.57 mW in S3
and 0.23 mW in S4 and S5, while the six buffers of the register files'
write clock branch draw 0.11 mW (the sign-off runs' instance power,
typical corner). The top's own cells stay at about 30.8 mW.

Release 1.1 aimed at no more than 1,000 hold buffers a partition and
10,000 in all, a top die of at most 149,400 um2, a drop of at most 1.5% at
the top and 2% with the partition at the slow and typical corners, and
sign-off setup of at least +20 ps at each level with no margin given back.
All are met but the top's setup, which reads +19.8 ps after three attempts
(runs H5, H6 and H8). That miss stood in ``signoff/pending`` as
``top_setup_slack_20ps`` until release 1.3 read +23.4 ps (S8).

Release 1.1 left these items open, and they still stand:

* The stripe map records each page's stripe, subport, members and parity
  bank, but the design reads only the beat count, the parity page bit and
  the poison bit of an entry, in a rebuilt read. No port can read the rest
  of the record (specification, Memories). A partition mutant on the
  member field therefore survives every test.
* A partition mutant that inverts the write clock of one accumulator
  register file survives. The word is written half a cycle early, and the
  only read that could see it is served by the bypass register, so no
  port shows it. This was not proved.
* The partition bench's workload takes 2.65 pages a stripe from the top's
  workload run and makes one read in eight a rebuilt read, which the
  specification does not state. Its power (39.33 mW) is 0.28 mW above the
  39.05 mW that the top-level bench's activity gave in C4.
* The slow-max and fast-min SPEF of the hand-off are one extraction,
  because the kit's extraction rules hold one model.
* Two mutants of the top survive every run, bank 1's flush-write wait
  counter and bank 4's parity map member field. Their port traces equal
  the design's in all runs, which a formal proof has not confirmed.
* Hold buffers left in release 1.1 are 387 on the partition's inputs,
  whose registers at the spine edge are clocked about 20 ps after the
  registers' mean, 165 at the single-port SRAMs' write data, whose ``clk``
  stays on the tree, 198 behind gates in the partition, not traced to a
  cause, and at the top 454 between the read unit's XOR and wire stages,
  whose registers hang from different taps of the H-tree. Placing the read
  unit's decode gate beside its wire gate cleared that pair but raised the
  count elsewhere (run H7), and was not kept. Release 1.3's counts are in
  its table above.
* The partition's minimum input delay of 25 ps rests on the arrivals of the
  rebuilds seen (31.4 ps at the lowest). The write bus registers' region is
  not fixed in the floorplan, because they already sit over the nearest
  partition's pins, but a top layout that brought data earlier would need a
  lower value (integration notes, Minimum input delays).
* The top's setup on the ``rd_req_`` input paths moved by up to 30 ps
  between rebuilds before the request input registers were kept at the
  east edge (runs H1 to H6). Three builds of that flow have been seen since
  (H6, S4 and S5), all at +23.5 ps in the flow, and S4 and S5 at +19.8 ps
  at sign-off.
* A top power and IR run in a build folder that holds no sign-off run of
  the partition counted each partition at 0 W and passed without a warning
  (record *Top east column and power grid*). ``make signoff`` always runs
  the partition first, so its figures are not affected.
* The router's own extraction reads about 7% more coupling capacitance
  than sign-off's, so the flow's setup can be a few ps off (+0.1 ps at the
  top and -3.0 ps at the partition in C4). ECO decisions keep a 5 ps
  margin. In S5 the top's worst sign-off path, ``rd_req_valid`` to
  ``u_read.ready_q``, read +24.5 ps in the ECO's report and +19.8 ps at
  sign-off, whose extraction puts more load on the path's last nets.

Records: *Hold buffer recovery*, *Top east column and power grid* and
*Release runs* (Runs on the S5 build, Runs on the S4 build).

Release 1.0
-----------

Release 1.0 is commit 7d68e92, the first release. Both levels were signed
off on the layouts of run C4. Run S3 (a0b4d1b) rebuilt them from a clean
checkout with an empty build folder to ECO DEF, netlist and SPEF equal to
C4's, gave SIGNOFF PASS at both levels (28 and 29 checks), and the own
checks passed. The release runs used a checkout at 7d68e92, which adds only
the figures that S3 recorded, on the same build, and passed with 29 checks
(L3) and 30 (L4). Release 1.0's figures stand in the left column of the
table of release 1.1. Run Q1 rebuilt both levels from a checkout of
7d68e92 and an empty build folder, with S3's 2,088 and 1,912 hold buffers.

The partition's first release run on C4 (L1) failed, with 24 of 30 mutants
caught by the top-level bench, which is the partition's own bench at a
release. Three of the survivors change a partition's read correction, which
the read unit's second decode hides from the top's ports, and two touch the
parity map entry, whose member field the partition never reads back. The
partition-level bench then became the partition's design bench, and with
it L3 caught 28 of 30. At the slow corner the top's drop read 1.61% on VDD
and 1.71% on VSS (K2), over its 1.5% share, and release 1.1 fixed it.

Records: *Closure sign-off, run C4* and *Release runs* (Runs on the S3
build, Runs on C4).

Source after the RTL freeze
---------------------------

The RTL was frozen at commit 20db8f6. These changes have been made since,
each for its stated reason:

* f14d272 arms the partition's assertions after a reset, because gate
  simulation from random states fired them before the first reset. No
  netlist changes.
* Release 1.2's read-and-clear counters and ``ID``, shipped as a patch and
  in the source from release 1.3 (b088701).
* The revision field on tie cells, from release 1.3 (b597ede).
* Release 1.4's refusal of a ``FAILED_BANK`` write with bit 3 clear while a
  bank is marked, shipped as a patch and in the source from release 1.5
  (fe4232f).
