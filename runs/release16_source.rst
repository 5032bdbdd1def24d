Release 1.6: the source changes and their tests
===============================================

Release 1.6 mends three defects of release 1.5 in ``rtl/ibw_alloc.sv``
(with ``ibw_ctrl``, ``ibw_read`` and ``ibw_top`` for the first) and in
``rtl/ibw_bank.sv``, sets ``ID`` to 0x1B57_0106, and measures the write and
read rate at 16, 4 and 1 subports as well as 20. Each defect has a test in
the top's testbench that fails on release 1.5's RTL and passes on the
mended RTL. The runs below are Verilator runs of the top's testbench at
seed 1 unless named otherwise. Run U15 passed all twelve bench runs on the
merged source. Run U16 took the same testbench onto release 1.5's RTL: the
review run failed on the live-page cases (case A, and case B at six, seven
and eight cycles) and on the coinciding rotations (160 of 320 and 136 of
240 pages stored), and the ECC run read ``CNT_UNCORRECTABLE`` 4 where 7 were
expected. Its other runs failed on ``ID``, which release 1.5 reads as
0x1B57_0105.

Live pages and releases (run U10)
---------------------------------

A page was counted against its row one cycle after the grant of its last
beat, before its report had been taken on ``st_``. A release that reached
the row table in that window, whatever bank it named, took the count down,
so releases of rows with no reported page could free a row that still held
a page waiting on the status stream. Where a release and the count met in
one cycle the count was left as it was, so the release was counted against
the new page.

The row table now keeps two counts a row. The stored count, the old one
under a new name, still decides when a row is freed, so a written page
holds its row until its release and a release still waits behind the reads
queued ahead of it. The live count rises one cycle after a page report is
taken (``ibw_ctrl`` registers the taken report) and falls for each release
that counts. A release is judged against the live count in the cycle after
its accepting edge, with a report taken at that edge counted as live, and
its verdict waits in an eight-entry queue until the read unit issues it.
Only releases judged live take the stored count down. This adds 213 flops
at the top (64 three-bit live counts, the queue and the registered report).

The review run holds two cases. In the first, a page of subport 29 waits on
the status stream while the egress sends 64 releases alone, one for each
row, and a stripe of another subport must not open in row 0 while that
page is live. In the second, eight releases of row 0 are sent one to eight
cycles after a three-page packet and accepted before its first report, two
of the pages are released and the third kept. The sends at seven and eight
cycles are accepted two and three edges before the first report, where a
mend of the same-cycle meeting alone still fails. On release 1.5's RTL,
with ``OPEN_STRIPES`` 16 and 32 alike::

    ERROR 671.5 ns: page 0 of packet 2 (subport 30, 384 bytes) in bank 2 row 0 reuses the row while 1 data pages of its stripe (subport 29) are live
    ERROR 672.5 ns: page 0 of packet 2 (subport 30, 384 bytes) went to row 0 while page (bank 1, row 0) is live
    ERROR 2180.5 ns: a stripe of subport 26 opened in row 0 while page (bank 4, row 0) is live
    BENCH FAIL (7 errors)

The mended RTL passes both at 16 and 32. A report and a release of one row
at the same edge was checked once in a copy of the testbench and is not in
the committed test, since the testbench's model cannot order its two
processes within one edge.

Parity banks of coinciding rotations (run U11)
----------------------------------------------

A subport's parity bank was the next after its own previous one. Subports
whose rotations met therefore chose one bank at every stripe, and that
bank's sequencer flushed their stripes one at a time, about nine cycles
each, while each stripe held its context until its fourth flush read. With
12 to 16 such subports, free contexts fell to two, the least recently
written stripes were closed after one page, and the state repeated.

A new stripe's parity bank is now chosen among the banks other than the
subport's previous parity bank and the failed bank, from those whose lowest
free accumulator slot is lowest, and of those the first after the previous
parity bank. Where banks tie the choice is the old rotation. Synthesis
counts no more flops, and the choice's path has 141.7 ps of slack before
wiring (163.8 ps before).

The review run holds the case: 16 subports are brought to one next parity
bank by one-page stripes that close on the idle timer, every page is
released, and the 16 then send 20 rounds of 64- to 96-byte packets with no
release. Two cases of 12 subports follow.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.5
     - Release 1.6
   * - 16 subports, 64 to 96 bytes, 20 rounds
     - 160 of 320 pages stored, 160 drops, 16 of 32 stripes full
     - 320 of 320, no drop, 32 of 32 full
   * - 12 subports, 64 to 96 bytes, 20 rounds
     - 136 of 240, 104 drops
     - 240 of 240, no drop, 24 of 24 full
   * - 12 subports, 129 to 256 bytes, 16 rounds
     - 264 of 384, 64 drops, 22 of 48 full
     - 384 of 384, no drop, 48 of 48 full
   * - ``OPEN_STRIPES`` 32, 32 subports, 14 rounds (by hand, not in the
       bench)
     - 256 of 448, 192 drops
     - 448 of 448, 64 of 64 full

Three earlier cases relied on 16 stripes sharing one parity bank, which the
new choice no longer gives. Their stimulus changed: the open-slot cases
open subports 0 to 15 after a reset, which take slots 0 and 1 of every
bank, the poison case rebuilds bank 5, and the case of a release behind an
urgent flush write runs in eight staggered waves. The ECC run's counter
clears during rebuilt reads doubled from 36 to 72, since the new draws left
two of its eight required offsets unmet at seed 1. The stripe protocol
model (``make model-stripe``) found no error in 5,645,994 states, as
before, in 299 s of its 300 s limit.

At the top, only slots 0 to 2 of each bank are now used at ``OPEN_STRIPES``
16, and slot 3 only when every context is in use. In the 20-subport
workload, where stripes are closed for want of a context by design, the
testbench's model counted 3,180 stripes for 3,339 pages, against 1,261 for
3,340 in release 1.5. Release 1.5 itself gave 3,336 stripes for 3,340
pages at 17 subports, so above ``OPEN_STRIPES`` the count follows the
timing of the closes rather than the rule. No check reads it, and the rate
stayed at 1000 written and 999 read beats a kcycle in that run.

Accumulator reads through the bypass (run U12)
----------------------------------------------

An update or flush read that met an update of the same entry one or two
commands earlier took its value from the value or hold register, and that
value was not decoded. The uncorrectable flag and the slot's poison were
raised only for reads of the register files. A single error in a bypassed
word was also passed on uncorrected, and counted at a later read of the
file, or never, where the flush read itself was bypassed.

The value register now has four lane decoders of its own, and the hold
register takes their corrected word and flags one edge later, so both
start from registers. A bypassed read is corrected and flagged as a read of
the file is. The file decoders' flag is still the last gate of each poison
bit. A copy of the partition's testbench that also injects accumulator
errors on the bank's own updates, not committed, showed 31 or more
mismatches of the flags at each of four seeds on release 1.5's RTL, and
none after. Raising the flags without correcting the word still failed
there, on the corrected flag.

The ECC run holds the case: ``ERR_INJECT`` = 0x802A_20E3 (bank 3, lane 0,
the accumulator, bits 3 and 40), one subport sending 70 packets of 64 bytes
back to back with no release, and ``CNT_UNCORRECTABLE`` read after the
stripes flush. The word is read seven times after the error::

    release 1.5:  ERROR 59125.5 ns: CNT_UNCORRECTABLE reads 4, expected 7 for the seven reads of the word
    release 1.6:  CNT_UNCORRECTABLE reads 7, expected 7

The partition synthesizes to 10,815 cells (release 1.5: 9,174, +17.9%),
1,493.9 um2 of standard cells (+14.5%) and 8.6% SLVT (2.0%), with 1,882
flops. Raising the flags alone would have taken 9,810 cells. A single error
at the top is not tested, since ``ERR_INJECT`` lands on a page's first beat
and no legal traffic was found whose only later read is a bypassed flush.

The rate at 16 subports and fewer (run U13)
-------------------------------------------

The workload run now sends its 65-byte packets on 20 subports, then, each
after a core reset, on 16 (``OPEN_STRIPES``, one open stripe a subport),
4 (four 50GbE channels) and 1 (a plain 200GbE port). Each page is read and
released as soon as it is reported, in report order. The figures are the
worst 1,000 consecutive cycles of each count, and the sign-off reads the
worst over the counts. The power window stays on the 20-subport part.

.. list-table::
   :header-rows: 1

   * - Subports
     - Worst 1,000 cycles, written / read
     - Mean a kcycle, written / read
   * - 20
     - 999 / 1000
     - 1000 / 1000 (8,000 cycles)
   * - 16
     - 999 / 1000
     - 999 / 1000 (4,000 cycles)
   * - 4
     - 999 / 1000
     - 999 / 1000 (4,000 cycles)
   * - 1
     - 999 / 1000
     - 1000 / 1000 (4,000 cycles)

A sweep of 1 to 32 subports, not committed, read at least 978 beats written
in the worst window. With the egress reading a page chosen at random among
its live ones instead, also not committed, 4 and 16 subports wrote 840 to
873 beats in the worst window and 875 to 903 on the mean, with ``rx_ready``
low in 1,000 to 1,185 of 8,000 cycles and no drop. Such reads land on the
bank being written, which holds the write (interface, Requests meeting on
one resource). This was inferred and not traced in a waveform.

Identity and the metal-only test change (run U14)
-------------------------------------------------

``ID`` reads 0x1B57_0106: bit 0 is wired to its tie-low cell and bit 1 to its
tie-high cell. The metal-only stage's test change moves to 0x06 to 0x0A,
bit 2 to its tie-low cell and bit 3 to its tie-high cell. 0x07 would move
one bit, and its bad case, the edit file with that line left out, would
hold no edit, which the resolver refuses. On a placed top of release 1.5's
partition with the new ID, ``make metal-proof`` proved the edits equal to
the patched synthesis, and ``make metal-proof-bad`` left bit 3's line out
and saw only ``u_ctrl.ack_value[3]`` differ. On release 1.6's routed top
the output net of ``u_alloc.wb_bank[1]`` runs on M2 alone, so the stop
test now moves the loads of ``u_read.rd_data[129]``, whose net reaches M7
(run X5).

Interface bounds (run U18)
--------------------------

The interface gives two bounds that the RTL's structure sets. A flush
write that has waited 16 cycles, or that a starved allocator needs, leaves
at most two cycles with ``rd_data_valid`` low in a stream of reads, since
it takes the bank in the cycle after the page ahead and the held read
follows one idle cycle later. A ``FAILED_BANK`` frame is acknowledged at
most 1,460 edges after the edge at which it acts: at most 16 stripes a
bank to flush, each flush write waiting at most 20 cycles for reads, 90
cycles a stripe, and one stripe's last write left from before the act.
Throwaway probes on a copy of the testbench, not committed, measured at
most 2 idle cycles between pages in every case tried (16 stripes closing
on the idle timer, a starved allocator, four-beat and mixed read streams)
and at most 1,458 edges to the acknowledgement (16 stripes in bank 2,
continuous reads of bank 2, the stripe's timing swept). Nothing bounds the
time from the frame's end to the act, since continuous reads of a bank can
hold the data writes of packets ahead of the frame.

A hand-made copy of surviving mutant 98 (run U17), every live count held at
0, failed 11 of the 12 bench runs on drops for want of a row. The mutant
that the sign-off drew therefore differs from this copy, and its form was
not traced. No better test for it was committed.
