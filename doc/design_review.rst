Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. A second
review of the plan added five cases. Each row gives the failing case, its
severity, the fix now in the specification, and the bench run or layout run
that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A stripe closes on its idle timer after its only page was released.
       Its row is freed when the flush is queued, a new stripe takes the
       row and writes bank 3, and the older flush then overwrites that page
       with parity.
     - serious
     - A closed stripe is flushing until its fourth flush write. The row is
       freed only when it is flushed and every data page is released.
     - ``review`` (idle close of a released stripe, new stripe in the same
       row at once, page read back)
   * - R2
     - With every context busy, a closed stripe's context and slot are
       reused before its flush has read them, so the flush writes the next
       stripe's beats as parity.
     - serious
     - A context and its slot are freed only after the fourth flush read.
     - ``review`` (more subports than contexts, rebuilt reads of every
       closed stripe)
   * - R3
     - With 17 subports and 16 contexts, a page waits at the head of the
       write path for an idle timeout, and the rate falls to 0.75 beats a
       cycle.
     - serious
     - Two contexts are kept free by closing the least recently written
       stripe at once. Flush sequencers work per bank so one-page stripes
       keep up.
     - ``workload`` (20 subports, at least 883 written beats a kcycle)
   * - R4
     - A core reset alone sets the FIFO read pointer to 0 while the write
       pointer stays, so stale beats are replayed as packets.
     - serious
     - Either reset clears both FIFO sides and their pointer
       synchronizers, ``rx_ready`` stays low until both are out of reset,
       and the minimum reset length covers the crossing.
     - ``reset_rx``, ``reset_core``, ``reset_both``
   * - R5
     - A control frame that ends with ``rx_error`` is acted on from its
       first beat and marks the wrong bank failed.
     - serious
     - A frame acts only at an error-free end and gets exactly one
       acknowledgement, ``ERROR`` or ``CUT`` where it did not act.
     - ``ctrl`` (errored and cut frames)
   * - R6
     - A ready output stays high to the next edge after its reset asserts,
       so a transfer is counted as taken and then lost.
     - serious
     - ``rx_ready``, ``rd_req_ready`` and ``st_valid`` are forced low by
       their asserted reset after their registers, with written timing
       exceptions.
     - reset runs, with an assertion that no port accepts a transfer in
       reset
   * - R7
     - The top's share of the IR limit does not close with one source point
       a bump.
     - serious
     - Bump sources spread over each 16 um pad on wide M9 straps, and the
       limit shared as 0.5% in the partition and 1.5% at the top.
     - IR runs at both levels in the first full pass
   * - R8
     - The kit's SRAM Liberty power adds to the requirements' macro power,
       79 mW of SRAM a partition in place of 34.5 mW.
     - serious
     - The kit setup script zeroes the SRAMs' Liberty power in its run-time
       copies.
     - ``make test-kit``, and the power report of the first full pass
   * - R9
     - ``OPEN_STRIPES`` barely moves the cell count, so the nearest-count
       rule picks 8 or 32 on noise.
     - serious
     - Counts at 8, 16 and 32, and 16 stays where they lie within 2%.
     - the first synthesis's count table
   * - R10
     - 882 beats a kcycle rounds 882.35 down.
     - minor
     - The limit is 883.
     - ``workload``
   * - R11
     - The east output has 320 ps after its output delay and uncertainty,
       not 350.
     - minor
     - Every east output register sits within 20 um of its pin.
     - placed timing, floorplan check
   * - R12
     - A 100 x 150 um partition gives about 46% utilization.
     - minor
     - The outline is derived from the first synthesized area at 52%.
     - floorplan check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``FAILED_BANK`` is written while a stripe is open. Until the open
       stripes have flushed, new stripes still use the failing bank, and
       once the mark takes effect their pages are rebuilt from parity that
       is still in the accumulator.
     - serious
     - The bank is excluded from new stripes when the frame acts. Reads
       switch to rebuilding, and the frame is acknowledged, once the
       stripes open at that moment have flushed.
     - ``review``, ``mixed``
   * - S2
     - An rx reset asserts asynchronously into the synchronous-reset logic
       of the running core domain, and a core reset lowers ``rx_ready`` at
       any point of the ``clk_rx`` cycle.
     - serious
     - Assertion and release of each reset are both synchronized into the
       other domain. ``rx_ready`` falls only from a ``clk_rx`` register.
     - reset runs, crossing check
   * - S3
     - A flush and a parity update need one accumulator's read port in one
       cycle, because the order of the plan covers bank memories only.
     - serious
     - Each accumulator's read port is a resource of its own. A data write
       and its update go ahead of a flush read, unless the flush has waited
       16 cycles.
     - ``review``, and an assertion in the partition
   * - S4
     - Keeping two of 16 contexts free lets only 14 subports stripe, so 16
       active subports get one-page stripes.
     - serious
     - 18 contexts, and 16 slots in each parity bank allocated apart, with
       the rotation moving on when a bank has none free. From release
       1.6 the parity bank is the one with the lowest free slot (F2).
     - ``review`` (16 subports, stripes fill)
   * - S5
     - The idle timer closes and flushes a stripe in the middle of a page
       while the MAC pauses, and the page's later parity is lost.
     - serious
     - The idle timer starts at a page end, and a stripe is never closed
       with a page in progress. ``STRIPE_IDLE`` resets to 256 and 0 turns
       the idle close off.
     - ``review``, ``ctrl``

Closure findings
----------------

Sign-off of the first full layouts and the release runs found these cases
in the flow, the testbenches and the specification. The RTL was not
changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The partition grid's V4 vias fill the memories' 96 nm M4 supply
       bars. The memories' layouts are empty, so at the top each pad
       stands alone as an M4 shape of four minimum widths (4,459 M4.W.3
       markers in the top's sampled windows).
     - DRC
     - One cut a crossing with its pad trimmed to 72 nm, and no fixed via
       array where a strap crosses only part of a bar's end.
     - top's DRC in the whole sign-off run (``runs/top_drc.rst``)
   * - C2
     - The router enters an input pin at the open end of its M1 finger
       and runs M1 past the gate contact on all four sides
       (V0.M1.AUX.3), which its own check cannot see.
     - DRC
     - Both levels' ECO stages find such accesses from the cells' contacts
       and reroute them with the finger's end blocked, freeing the
       neighbours or resizing the cell where the pin is crowded.
     - DRC of both levels' whole sign-off runs
   * - C3
     - The router buffered every wire into or beside a partition against
       crosstalk, about 16,000 buffers that no limit asks for, and the top
       met setup by 7.8 ps in the flow.
     - timing, area
     - The router's noise cures are off at every stage.
     - ``make repaired-wires`` (``runs/repair_buffers.rst``)
   * - C4
     - Scan chains stitched by location before the clock tree cross a
       clock leaf at almost every other hop, and 8,325 hold buffers sat on
       those hops at the top.
     - area
     - The chains are stitched again leaf by leaf after the tree.
     - ``make hold-kinds``, ``make scan-shift`` (``runs/hold_buffers.rst``)
   * - C5
     - The flow read the top's setup 8 ps above sign-off's, since it chose
       the port budgets' reference register before extraction and took
       the platform's wire table.
     - timing
     - The final and ECO stages read the constraints again after the SPEF,
       and one table of the extraction rules' values serves every stage.
     - ``runs/flow_parasitics.rst``, the runs table
   * - C6
     - Four mutants of the top's allocator and read unit survived the
       bench: a context's age after a cut packet, a release behind an
       urgent flush write, a row freed while a page is live, and an
       accumulator slot freed mid-flush.
     - test
     - New bench runs and a second slot-reuse case.
     - ``lru``, ``hold``, ``rows``, ``ecc``; sign-off's mutants check
   * - C7
     - At a release only the design's own bench counts, and the
       partition's was the top-level testbench with the partition in
       place. It caught 24 of 30 drawn mutants, because the read unit's
       second decode hides the partition's correction from the top's
       ports.
     - release
     - The partition-level testbench is the partition's design bench, with
       a workload run for power, minimum-length resets in mid-traffic and
       double errors one bit from every column.
     - the partition's ``--release`` run (``runs/release.rst``,
       ``runs/bench_partition.rst``)
   * - C8
     - The stripe map's subport, parity bank, member, page and byte fields
       are written and never read, so a mutant of the member field
       survives, and no port can read the record that the requirements
       describe.
     - specification
     - The map entry table states which fields the design reads. The RTL
       stays as it is, and the README lists the record as open.
     - survivor 13 of the partition's mutants check
       (``runs/bench_partition.rst``)
   * - C9
     - The scan stitch walked up the clock tree through buffers and
       inverters but stopped at a clock inverter (``CKINV``), where the
       floorplan check follows through it. No clock tree of this design
       holds one, so no chain was affected.
     - scan
     - The stitch treats ``CKINV`` cells as it treats buffers.
     - rebuild equal to C4 byte for byte (``runs/flow_scripts.rst``),
       ``make check-floorplan``, ``make scan-shift``

Release 1.1
-----------

The plan of the hold and area recovery of release 1.1 was reviewed against
the released design before the work began. Its three cases are H1 to H3.
The causes found during the work follow as D1 to D5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The write bus registers sit over the pins of ``u_bank0`` and
       ``u_bank4``, and the flush fields and resets come from registers of
       each partition's own, so a minimum input delay taken at the spine
       centre is later than the real arrival at the near partitions. The
       top's hold repair would then put the buffers back at their pins
       while flat timing still passes.
     - serious
     - The minimum delay is the earliest arrival over all eight partitions
       at the fast corner, for each source group, less the flat-timing
       margin. The result is judged on the count over all levels.
     - ``make boundary-arrival`` (runs S3 and H6), the hold kinds tables
       of both levels with their count at ``ibw_bank`` pins (none), run S4
   * - H2
     - The partition repairs hold 20 ps beyond its constraints, and the top
       10 ps. Boundary paths that the top closed would end near -1 ps in
       flat timing at the fast corner.
     - serious
     - The minimum delay stays 6 ps below the lowest arrival of every
       rebuild, so the partition keeps its own margin at the pins and the
       top repairs none of them.
     - flat hold at the fast corner in ``make checks`` (run S4)
   * - H3
     - An early ``clk`` on a single-port SRAM moves the partition view's
       clock tree paths, and with them the top's balance of all eight
       partitions, which the top's sign-off does not show.
     - serious
     - Only the register files' ``wclk`` leads, on a branch that leaves the
       clock pin's net beside the tree's root buffer. A first branch that
       tapped the pin's net at the files moved the view's clock tree paths
       by 24 ps (run H1) and was dropped.
     - the view's clock tree paths before and after (``runs/hold_recovery.rst``),
       flat timing at both corners (run S4)
   * - D1
     - The partition took a minimum input delay of 0, so each copy buffered
       nearly every ``wr_data`` and ``cmd_`` bit for hold: 1,007 of its
       2,088 hold buffers, about 8,000 over the eight copies.
     - area
     - Minimum input delay of 25 ps (integration notes, Minimum input
       delays).
     - hold kinds tables, runs S3 and S4
   * - D2
     - The register files ask 50 ps of hold at every input, and their write
       data come from registers on the same tree, so 754 hold buffers in
       each partition served the files' ``wdata_in``.
     - area
     - The write clocks lead the registers by about 30 ps at the fast
       corner (specification, Clock trees and power). The specification
       settles the same-edge read and write first: the bypass supplies
       that value.
     - hold kinds tables, runs H3 and S4
   * - D3
     - The placer took the ``rd_`` input registers up to 175 um west of
       their pins, so the 350 ps left after the input budget went to wire,
       and the top's setup swung from +4.6 to +35.0 ps between rebuilds.
     - timing
     - The 31 request input registers stand in a band beside the output
       registers.
     - runs H4 to H6, run S4
   * - D4
     - The top's static drop at the slow corner was 1.61% and 1.71%, over
       its 1.5% share, because each partition's current enters the top's
       grid along its centre line, far from the nearest M7 strap and bump
       column.
     - power
     - M7 pairs on every partition's centre line, wider and denser M8 and
       M9 straps, the bump array moved 4.4 um east.
     - runs E2 and S4, corner reports (``runs/top_grid.rst``)
   * - D5
     - Flop-to-flop hold buffers at the top sit between gated stages of the
       read unit whose registers hang from different taps of the spine's
       H-tree, where the 5% derates act on about 230 ps of clock that the
       two paths do not share.
     - area
     - Not fixed. Placing the decode stage's gate beside the wire stage's
       removed that pair's buffers but raised the top's count elsewhere and
       cost setup (run H7).
     - hold kinds tables, runs H6 and H7

Release 1.2
-----------

The plan of release 1.2's counter clear and of its ECO was reviewed before
the work began. Its five cases are E1 to E5. The cases in which a clear
meets a count, as the interface states them, follow as M1 to M6. Run
``ecc`` and the others named are the runs of the patched testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A clear acknowledged with the count after it wipes the events
       counted between the last read and the clear, so interval counts
       still lose events. A window in which the order is free hides a lost
       event, so the fault that loses it cannot fail the bench.
     - serious
     - Read and clear: the acknowledgement returns the count from before
       the clear, and the counter restarts from the clearing cycle's
       events. Every run checks that the acknowledged values and a later
       read add up to the model's total.
     - ``ecc`` (clears at every offset), ``mixed``, ``stress``; faults
       ``clear_loses_events`` and ``clear_counts_twice``
   * - E2
     - The counters' latencies differ by counter (4 cycles from the ``rd_``
       beat for the ECC counters, 3 for rebuilt pages), accumulator reads
       at stripe flushes run independently of the frame, and a drop report
       cannot meet a clear. A single rule for all of them misstates two.
     - moderate
     - The interface gives each counter's latency, the free order for
       accumulator reads of open or flushing stripes, and the reason why a
       drop cannot meet a clear.
     - ``ecc`` (offsets on both sides of each latency, accumulator clears),
       ``full``
   * - E3
     - A counter's largest value cannot be reached by traffic, the design
       bench may not reach inside the design, and a deposit finds no
       register at gate level.
     - moderate
     - A unit testbench of ``ibw_ctrl`` at RTL deposits the counters. It
       has no gate-level run, and equivalence carries the logic.
     - ``make unit``, ``make unit-bad`` (``make eco-unit`` and
       ``make eco-unit-bad`` in release 1.2)
   * - E4
     - The GDS carries its write time, so no two builds share a checksum,
       and the start of the ECO cannot be shown equal to release 1.1 by
       checksums alone.
     - moderate
     - Release 1.1 is rebuilt from its own checkout in a folder of its own,
       and the DEF, netlist and SPEF of both levels are compared byte for
       byte and the GDS by a layout XOR.
     - run Q2, ``make compare-base-bad``
   * - E5
     - A third function run at the top may not fit CI's time.
     - minor
     - CI runs the ECO's coverage and mutants in place of the base top's,
       whose RTL and bench are frozen.
     - a timed CI run (``runs/release12.rst``)
   * - M1
     - A clear acts while corrected, uncorrectable or rebuilt beats are on
       their way to the counter.
     - serious
     - Each event counts exactly once, on the side that its count edge
       gives.
     - ``ecc`` (every offset from 2 to 10 cycles before the
       acknowledgement); fault ``clear_ignored``
   * - M2
     - A clear acts while accumulator reads of open or flushing stripes
       count.
     - moderate
     - The order is free, and each read counts exactly once.
     - ``ecc`` (clears during and after flushes, and before a stripe
       opens)
   * - M3
     - A drop report and a clear.
     - minor
     - They cannot meet, because the frame acts only once the allocator is
       idle and later packets are held.
     - ``full`` (six exact clears among drops)
   * - M4
     - ``CNT_CTRL`` counts a frame when its acknowledgement is queued, and
       a read already includes its own frame, so a clear can count its
       frame twice.
     - moderate
     - The clearing frame is counted in its own acknowledgement only, and
       a read that follows at once returns 1.
     - ``ctrl``, ``full``; fault ``ctrl_clear_twice``; ``make unit``
   * - M5
     - A clear of a counter at its largest value.
     - minor
     - The acknowledgement returns 0xFFFF_FFFF, and the counter restarts
       from the clearing cycle's events.
     - ``make unit``
   * - M6
     - A clear frame that ends with ``rx_error``, is cut by an rx reset or
       a core reset, or comes in the first cycle after a reset ends.
     - moderate
     - The first two change nothing and are acknowledged ``ERROR`` or
       ``CUT``, the third gets no acknowledgement, and the last acts as
       any other.
     - ``ctrl``, ``reset_rx``, ``reset_core``, ``reset_both``

Release 1.3
-----------

The plan of release 1.3 (spare cells, release 1.2's function in the source
and a revision field that metal can change) was reviewed before the work
began. Its four cases follow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Spare flops with tied clocks stop the scan stitch, which groups
       flops by their clock, trip the place stage's constraint check and
       fail the floorplan check's chains item.
     - serious
     - Spare flops take the level's clock like any register, are stitched
       into the chains and are not dont_touch. Every spare starts with
       ``spare_``, and the groups go in after the place stage's first global
       placement, ahead of the stitch.
     - ``make check-floorplan`` (spare flops reported apart), ``make
       scan-shift`` on both final netlists, sign-off's ``equiv`` and
       ``constrained`` (run S8)
   * - G2
     - A spare cell check that reads only final DEFs can't run in CI, which
       lays the top out only to placement, and making it run there pulls
       the whole top into every landing.
     - moderate
     - The check takes a DEF as its argument. CI runs it on both levels'
       placed DEFs and on a bad copy, and ``make checks`` on the final
       DEFs.
     - ``make check-spares-placed``, ``make check-spares-bad`` in CI,
       ``make check-spares`` in run S8
   * - G3
     - A start of die area and pins alone has no core for the outline
       check, one written from this build compares the layout with itself,
       and ``place_pins`` on a resynthesized netlist can reorder the top's
       pins.
     - serious
     - The start DEFs hold release 1.2's die, rows, macros and pins, from
       its own layouts rebuilt at e0706b4, and the top places each pin by
       name from them. Both floorplans stop on a changed die, row or pin.
     - ``[frozen]`` with ports, pins, pin order and outline at both levels
       (run S8)
   * - G4
     - A 30 um grid at the top's east edge lands in the output and request
       register bands, where the worst path runs.
     - serious
     - No group stands in a port-register region. At the top's east edge
       groups stand at the two ends of the output band, and in the
       partition just inside its port band.
     - the spare cell check's regions item; the worst ``rd_`` path against
       release 1.2's (``runs/release13.rst``)

Release 1.4
-----------

The plan of release 1.4 (a metal-only change of ``ibw_ctrl`` on release
1.3's top, made from its spare cells) was reviewed before the work began.
Its five cases follow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - CI already took 1,502 s, and a second top run of the bench,
       coverage and mutants, a patched synthesis and a proof would take it
       far past 25 minutes.
     - moderate
     - CI replaces runs rather than adding them: the top's bench,
       coverage and mutants and the unit bench run on the patched copy
       only, and CI is timed alone, step by step.
     - ``make ci`` timed step by step (run CI4)
   * - J2
     - Rerouting a whole changed net takes away its wires on M5 and above,
       which the frozen layers hold. ``failed_marked`` runs from the
       control unit to the read unit on upper layers.
     - serious
     - The stage routes only new branches, from the nearest pin of their
       net on M1 to M4, taps the signals beside the control unit's own
       cells, and stops before cutting a pin off a net with wire above M4.
     - ``make metal-stop-bad``; ``[frozen]`` with ``base_layers`` and M5
       to M9, V4 to V9 (run S9)
   * - J3
     - An edit file written from the routed top names repair buffers and
       nets that CI's placed netlist lacks, so the CI proof would fail or
       prove another edit, and sign-off's equivalence has no black box for
       the partition.
     - serious
     - The edit file names only registers, synthesized gates, spares and
       ties, each line a load pin joined to a driver pin, and every line
       must resolve in both netlists. CI proves the placed netlist with the
       edits equal to the patched synthesis with the equivalence tool, the
       partition a black box.
     - ``make metal-proof`` and ``make metal-proof-bad`` in CI
   * - J4
     - A clean release run has no release 1.3 build to compare its base
       with, and ``[frozen]`` compares the ECO'd top with the build's own
       base, so a base that drifted from release 1.3's would pass.
     - serious
     - Release 1.3 was rebuilt from b3cda41 in a build folder of its own,
       the checksums of both builds are committed in
       ``runs/base_checksums.txt``, and the stage refuses another base.
     - ``make compare-base`` (run D2), ``make check-base-bad``
   * - J5
     - The spare check fails a group that lacks a cell of its mix, so
       counting a used spare apart fails ``make checks``, and using a
       group's only cell of a kind opens a 30 um hole for that kind.
     - moderate
     - The check judges the mix on the groups as laid, reports used spares
       apart and holds the 30 um distance to groups with a free cell of
       each kind used. The change uses a NAND2, of which every group
       holds two.
     - ``make check-spares`` on the ECO'd top (run S9), ``make
       check-spares-bad``

Release 1.5
-----------

The plan of release 1.5 (release 1.4's function in the source, the top
laid out again from it, and a third attempt at flat timing's +20 ps) was
reviewed before the work began. Its five cases follow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - The partitions hold about 64% of the registers, so taking their
       lag behind the top out of the clock moves flat timing's reference
       by only part of that lag, well short of the +20 ps on its own.
     - serious
     - The budget takes the time from the ``rd_req_`` paths' own cells,
       whose hold buffers the extracted wires no longer need in full, and
       leaves the partitions' clock as it is.
     - ``runs/release15_flat.rst`` (runs X0 to X3)
   * - Z2
     - Flat timing reads only the top's final, ECO or metal-only
       extraction, and before the tree there is no clock to balance, so
       the attempt can't be judged at placement or global route.
     - moderate
     - Flat timing is read on the finish stage's extraction and on the
       timing ECO's, and the hold buffers and sign-off setup after the
       timing ECO.
     - runs X0 and X3, ``make checks`` and ``make hold-kinds`` in run S10
   * - Z3
     - Without release 1.4's patched copy the metal-only proof has no
       reference that differs from the source. Edits that name only
       registers, spares and ties either change nothing or cut a
       register's driver, the revision ties load synthesized gates, and
       registers carry a suffix that each synthesis may change.
     - serious
     - CI proves a test change of its own (the minor revision from 0x05 to
       0x06), synthesized from a patched copy as the reference, with its
       edits found by query: every load of a revision tie's net, and
       registers by their RTL names.
     - the metal-only stage's proof, its bad case and its stop in CI
   * - Z4
     - ``make layout`` ended with the metal-only stage, which checks
       release 1.3's checksums and reads release 1.4's edit file, whose
       synthesized names would name other gates in a new synthesis, while
       the own checks and the hand-off read that stage.
     - serious
     - The top's layout ends at its timing ECO again, which the own
       checks, the hand-off, the spare check and the picture read, and the
       metal-only stage runs only on request with an edit file and its
       base's checksums.
     - ``make signoff`` (run S10), ``make check-handoff``
   * - Z5
     - A bound of +23.4 ps on the top's sign-off setup sits above release
       1.4's recorded +23.39 ps, so a layout equal to release 1.4's in
       timing would miss it.
     - minor
     - The bound is release 1.4's recorded figure, +23.39 ps.
     - the top's sign-off setup in run S10 against +23.39 ps

Defects of release 1.5
----------------------

Three defects were found in release 1.5 at the ports of ``ibw_top``, each
with legal input. They were not review cases. Release 1.6 mends them, and
each has a test that fails on release 1.5's RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Releases of rows with no reported page, sent while a written page
       waits on the status stream or just before its report, are counted
       against that page, so its row is freed while the page is live and a
       new stripe overwrites it.
     - serious
     - A release counts only against pages whose reports have been taken,
       judged at its accepting edge, and a release that finds none is
       ignored.
     - ``+test=review`` (the live-page cases)
   * - F2
     - Subports whose parity rotations meet choose one parity bank at
       every stripe, so their flushes queue on one sequencer, contexts run
       short, and with 12 to 16 subports stripes close after one page and
       packets are dropped.
     - serious
     - A new stripe's parity bank is the allowed bank with the lowest free
       accumulator slot, the rotation deciding ties.
     - ``+test=review`` (the coinciding-rotation cases)
   * - F3
     - An accumulator word read through the update bypass is not decoded,
       so a double error is not counted or poisoned at those reads and a
       single error is passed on uncorrected.
     - moderate
     - The value register has its own decoders, and the hold register
       takes the corrected word and flags.
     - ``+test=ecc`` (the bypassed double error)
