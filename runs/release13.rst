Release 1.3: spare cells, release 1.2's function in the source, a revision that metal can change
================================================================================================

Release 1.3 lays both levels out again from the source, with spare cell
groups in the floorplan and with release 1.2's pins and outlines. The
source now holds release 1.2's read-and-clear counters, and ``ID``'s minor
revision comes from tie cells that a metal-only change can rewire.

The source
----------

``rtl/`` and ``tb/`` took release 1.2's two patches, and the unit
testbench of ``ibw_ctrl`` moved to ``tb/``. Against the copy that release
1.2's build patches (the S7 build of e0706b4), ``diff -ru`` of ``rtl/``
shows the revision item alone::

    diff -ru build/eco/rtl/ibw_ctrl.sv rtl/ibw_ctrl.sv
    -  localparam logic [31:0] DESIGN_ID = 32'h1B57_0102;
    +  localparam logic [15:0] DEVICE = 16'h1B57;
    +  localparam logic [7:0] MAJOR_REVISION = 8'h01;
    +  // Minor revision, from tie cells that a metal-only change can rewire
    +  logic [7:0] minor_revision;
    +  ibw_revision u_revision (
    +    .revision (minor_revision)
    +  );
    -      ADDR_ID: read_value = DESIGN_ID;
    +      ADDR_ID: read_value = {DEVICE, MAJOR_REVISION, minor_revision};
    Only in rtl: ibw_revision.sv

In ``tb/`` the bench's expected ``ID`` and the scheduled events below
differ. The functional ECO's patches, stage, patch tool and sign-off
configurations left the build. The five counter-clear faults now patch
``rtl/ibw_ctrl.sv``, and each still fails the bench (a ``--only faults``
run on the merged source: ``clear_loses_events`` and ``clear_counts_twice``
by run ``ecc``, ``clear_ignored``, ``ctrl_clear_twice`` and
``counter_write_refused`` by run ``mixed``).

Synthesis keeps the sixteen tie cells of ``u_ctrl.u_revision`` (one
``TIEHIx1`` and one ``TIELOx1`` a bit) and stops if one is lost. The top
has 42,398 synthesized cells against release 1.2's 42,311.

Pins and outlines
-----------------

The start DEFs in ``flow/start/`` hold release 1.2's die, rows, macros and
pins, copied by ``scripts/start_def.py`` from the final DEFs of the S7
build (partition ``eco.def``, sha256 a0be7293...62178c; top
``eco_function.def``, sha256 7eae19d0...cc050b). The sign-off check's
start reader refuses a start without a cell, so each start also keeps its
level's macros as placed in release 1.2.

Both floorplans stop unless the die and the rows' extent equal the start's
and every signal pin has the start's layer, box and status. The top places
each pin by name from the start, since ``place_pins`` on the resynthesized
netlist moved 565 of its 709 pins in a trial. The partition keeps
``place_pins``, whose pins equal release 1.2's. Four altered starts (a
changed die and a moved pin at the partition, a renamed port and a moved
``clk_core`` at the top) each stopped the floorplan.

Spare cells
-----------

Each group holds two ``SDFHx1``, two ``INVx1``, two ``NAND2x1``, two
``NOR2x1``, one ``AOI22x1``, one ``OAI22x1``, one ``XOR2x2``, one ``BUFx4``
and a tie-high and a tie-low, all RVT (specification, Spare cells and
metal-only changes). The groups are placed on a grid of tiles in the place
stage, after the first global placement, and fixed.

.. list-table::
   :header-rows: 1

   * - Level
     - Tiles
     - Groups
     - Spares, ties aside
     - Share, placed / final
     - Farthest cell, placed / final
   * - ``ibw_bank``
     - 4 by 5
     - 20
     - 240
     - 2.25% / 2.11%
     - 17.4 / 17.5 um
   * - ``ibw_top``
     - 15 by 11
     - 85
     - 1,020
     - 2.08% / 1.95%
     - 20.5 / 20.5 um

``make check-spares-bad`` takes the partition's placed DEF without the
groups below 45 um and fails on the distance (57.3 um).

Trials
------

Runs N1 to N9 laid the top out from the merged source. Each ran ``make
layout`` at the pinned thread counts, and those that reached the ECO stage
were timed by ``signoff run --only slack,clocks,electrical``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow setup / hold after the ECO (ps)
     - Sign-off setup / hold (ps)
     - Hold buffers, top
     - Kept
   * - N1
     - release 1.2's function and pins, no spares (fc9a933)
     - +13.9 / +11.6
     - +14.8 / +11.8
     - -
     - no
   * - N2
     - spares (9548e7f)
     - ECO stopped, 3 nets open
     - -
     - -
     - no
   * - N3
     - nets left open routed again
     - ECO stopped, one more loop
     - -
     - -
     - no
   * - N4
     - loops no longer counted as faults (098f1cc)
     - +15.8 / +12.0
     - +20.1 / +11.7
     - 2,063
     - yes
   * - N5
     - every clock gate hung no earlier than its aim
     - -0.1 / +11.3
     - -
     - 1,321
     - no
   * - N6
     - only gates of output registers no earlier than their aim
     - stopped: no gate moved
     - -
     - -
     - no
   * - N7
     - constraints read again on the global routes (4f94112)
     - +18.1 / +12.0
     - +23.4 / +11.7
     - 1,907
     - yes
   * - N8
     - the same at the partition
     - partition +67.9 / +20.1
     - -
     - partition 643 (579 before)
     - no
   * - N9
     - the partitions' mean register arrival, measured by their views
       stage, as the top's balance target
     - stopped before the tree: the measure (151.5 ps, without the port's
       driver) lay below the view's 155.9 ps
     - -
     - -
     - no

The top's ECO stage (N2) left three nets open in the crowded centre of the
spine after its last pin-access pass took its obstructions away::

    Open _41387_ M1 (242.227, 171.085)
    Open _41479_ M1 (242.318, 171.045)
    Open _42197_ M1 (243.469, 170.505)

The stage now routes the open nets and their neighbours again, with no
obstructions. In N3 that left no marker and no open, but one loop more than
before the ECO, which the stage counted as a fault. A loop joins a net to
itself twice and breaks no rule, and the router leaves some on every tie
net, so loops no longer count (N4).

In N4 the top needed 2,063 hold buffers against release 1.1's 1,712, and
602 of them ended at an output port (37 in release 1.1). The output
registers ``u_read.rd_data`` hang from a clock gate 12 ps before its aim.
The global-route stage read its constraints before its wires were
estimated, so it timed the port budgets from a reference register picked
without them. On the global routes the reference's clock came 52 ps after
``rd_data[132]``'s at the fast corner, and hold repair added three buffers
on that output, after which extraction left it +67.5 ps of hold. Reading
the constraints again on the global routes (N7) cut the output buffers to
484 and the total to 1,907 and raised sign-off setup from +20.1 to
+23.4 ps. Hanging every clock gate no earlier than its aim (N5) cut the
buffers to 1,321 but moved the mean arrival later, and the ``rd_`` inputs
then lost their setup. The same reading at the partition (N8) raised its
hold buffers from 579 to 643, so the partition keeps its flow.

The testbench
-------------

Release 1.2's bench drew each phase's clear rate from the random stream,
which moved the later draws, so neither stress seed drew a failed bank and
the mixed run had no rebuilt read on an idle read path. The bench now sets
the events that each run exists to exercise at fixed points. Each stress
run fails a bank in phases 3 and 10 (phase 9 is a core reset, which clears
the first failure) and clears one counter in every phase, and the mixed run
keeps four pages of the failed bank aside and reads them one at a time once
traffic has stopped. A stress run with no rebuilt read, and a mixed run
with no rebuilt read on an idle read path, now fail. Every check of release
1.2 stays. The bench results page (S8's logs) shows each run's counts:

.. list-table::
   :header-rows: 1

   * - Run
     - Rebuilt reads, all / idle
     - Counter clears
     - Release 1.2
   * - ``mixed``
     - 27 / 4, idle rebuilt latency 9 cycles
     - 50
     - no rebuilt read on an idle read path
   * - ``stress``, seed 1
     - 40 / 0
     - 18
     - no rebuilt read
   * - ``stress``, seed 2
     - 31 / 0
     - 17
     - no rebuilt read

A copy of the bench with the scheduled events taken out failed both stress
seeds with "no page was read rebuilt" (the simulator) and the mixed run
with "no rebuilt read found the read path idle" (Verilator). Coverage
(99.7% of lines, 97.8% of branches) and mutants (28 of 30 and 20 of 20 at
each level) equal release 1.2's, and the five faults are caught.

Sign-off and release runs
-------------------------

Run S8 (``make signoff`` from a clean checkout at b3cda41, empty build
folder, 66 minutes) ended SIGNOFF PASS for ``ibw_bank`` (29 checks) and
``ibw_top`` (31 checks), and its own checks passed: flat timing (slow
corner setup +11.6 ps, fast corner hold +12.0 ps), SLVT share (0.6% and
3.5%), the reset X check, scan shift through 4 and 44 chains, the hand-off
check and the spare cell check on both final DEFs. ``[frozen]`` passed 4 of
4 at each level. The worst hold path at the top is a scan hop between the
two spare flops of group 78 (+11.7 ps at FF). The release runs L13 and L14
and the corner run K7 used the same build (``runs/release.rst``). CI run
CI3 (``.ci/run`` in a fresh clone at b3cda41 with an empty ``HOME``, beside
S8) ended "17 passed, 0 failed" in 1,502 s, against CI2's 1,499 s beside
S7: the ECO's patch, lint, unit and sign-off steps left CI, and the top's
CI sign-off run now takes coverage and mutants, with the unit testbench and
the spare cell checks added.

Targets against release 1.2
---------------------------

Each figure names its run; release 1.2's come from S7, L11, L12 and K6, or
from ``scripts/hold_kinds.tcl`` on the S7 build for the hold buffers.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.2
     - Release 1.3
     - Met
   * - setup / hold >= 0 at every level and mode
     - yes
     - yes (S8, L13, L14)
     - yes
   * - sign-off setup >= +20 ps, partition / top
     - +31.9 / +19.69 ps
     - +32.1 / +23.4 ps (S8)
     - yes
   * - flat timing >= 0 with setup >= +20 ps
     - +26.5 / +9.8 ps
     - +11.6 / +12.0 ps (S8)
     - no: ``flat_setup_20ps``
   * - worst ``rd_`` path, top
     - ``rd_req_valid`` to ``u_read.ready_q``, +19.69 ps
     - ``rd_req_bank[2]`` to ``u_read.in_bank[2]``, +23.4 ps (S8)
     - reported
   * - spares 1 to 3% of placed cells, every cell within 30 um
     - none
     - 2.11% and 17.5 um / 1.95% and 20.5 um (S8)
     - yes
   * - placed cells without spares within 3%, partition / top
     - 11,797 / 52,962
     - 11,726 / 52,426 (S8; -0.6% / -1.0%)
     - yes
   * - hold buffers within 10% of release 1.1's (653 / 1,712)
     - 653 / 1,712
     - 579 / 1,907 (N7, equal to S8)
     - partition yes, top no: ``top_hold_buffers_10pct``
   * - hold buffers from the partition's inputs
     - 390
     - 228 (N7, equal to S8)
     - reported
   * - drop, top and with the partition, within shares and 0.1 points, TT
     - 0.80 / 0.47, 1.06 / 0.71%
     - 0.76 / 0.47, 1.03 / 0.71% (S8)
     - yes
   * - the same, SS
     - 0.80 / 0.58, 1.05 / 0.82%
     - 0.75 / 0.58, 1.01 / 0.82% (K7)
     - yes
   * - the same, FF
     - 0.88 / 0.41, 1.15 / 0.67%
     - 0.82 / 0.49, 1.11 / 0.76% (K7)
     - yes
   * - workload power within 2%, TT / SS / FF
     - 343.29 / 337.41 / 351.98 mW
     - 344.33 / 338.18 / 353.18 mW (S8, K7)
     - yes
   * - die area, partition / top
     - 12,160 / 149,338 um2
     - the same (S8)
     - yes
   * - rates, read latency normal / rebuilt
     - 1000 and 1000, 9 / 9
     - the same (S8)
     - yes
   * - coverage, top
     - 99.7% and 97.8%
     - 99.7% and 97.8% (S8)
     - yes
   * - mutants, each level; faults
     - 28 of 30 and 20 of 20; 5 of 5
     - the same (S8)
     - yes
