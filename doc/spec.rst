Eldorado-IBW specification
==========================

Eldorado-IBW is the ingress buffer writer of one 200GbE port. It takes the
MAC's packets on a 256-bit stream in ``clk_rx``, aligns each packet to its
own 32-byte beats, cuts it into 128-byte pages and stripes consecutive pages
of a subport across eight bank partitions. Each stripe holds up to seven data
pages and one parity page, and its parity bank rotates from stripe to stripe.
Every word is stored as a 288-bit codeword, SEC-DED (72,64) over each of four
64-bit lanes. The egress scheduler learns of each page from the status
stream and reads it back, rebuilt from the other seven banks when its own
bank is marked failed. The design is built in ASAP7 at 1.0 GHz as a top
level, ``ibw_top``, and one hardened partition, ``ibw_bank``, placed eight
times.

The ports, registers and the behaviour seen at them are in the interface
document. This document gives the structure, the cycle timing and the rules
inside.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``OPEN_STRIPES``
     - 16
     - stripes that can be open at once, one per active subport, and
       accumulator slots per bank
   * - contexts
     - ``OPEN_STRIPES + 2`` = 18
     - stripe contexts; two are kept free for stripes being flushed
   * - rows
     - 64
     - rows per bank, one page (four words) each
   * - ``RD_LATENCY``
     - 9
     - accepting edge of a read request to the edge that launches its first
       beat
   * - read queue
     - 4
     - accepted requests not yet granted
   * - input FIFO
     - 16
     - entries of one MAC beat and its side band

``OPEN_STRIPES`` was counted at 8, 16 and 32 in synthesis (the cell count
table in ``runs/``, made at commit 180c970). The totals with eight
partitions came to 110,344, 114,926 and 132,370 cells. A value of 32 needs
sixteen macros a partition, 128 in all against the 88 of the requirements,
and 8 saves only 4.0% of the cells, so ``OPEN_STRIPES`` stays at 16.

Size
~~~~

The requirements estimate about 185,000 placed cells. A synthesized count
cannot be set against that figure, because placement, clock tree synthesis
and routing add the clock tree and the buffers for slew, long wires and
hold. The table gives both counts at ``OPEN_STRIPES`` = 16. The placed
counts hold every standard cell of the final database, and leave out the
fill and tap cells and the macros.

.. list-table:: Cell counts
   :header-rows: 1

   * - Level
     - Synthesized
     - Placed
   * - ``ibw_bank``, one partition
     - 10,910
     - 13,962 (release 1.0: 13,207)
   * - ``ibw_top``, its own cells
     - 43,819
     - 54,112 (release 1.0: 52,335)
   * - total, the top and eight partitions
     - 131,099
     - 165,808 (release 1.0: 157,991)

The synthesized counts come from ``make cell-count`` on release 1.8's
source, and the placed counts from the timing ECO databases of run S14
(release 1.8), spare groups included, as sign-off's ``[frozen]`` check
counts them. Release 1.6 added decoders for the accumulator's bypassed
reads to each partition (1,641 synthesized cells) and the row table's live
counts to the top (213 flops), and release 1.7 the accumulator's syndrome
registers (95 synthesized cells a partition, 64 of them flops). Release
1.8 changed only the revision ties' wiring, and the top's synthesis came
out 42 cells larger than release 1.7's. The placed total is 10.4% below
the estimate. The first routed layouts (R4 and R5)
held 12,878 and 79,386 placed cells, 182,410 in all. The top lost about 27,000 of them once the
router's crosstalk buffers were turned off and the scan chains were
stitched by clock leaf. Placed counts at 8 and 32 were not made.

The planned size of the design is therefore about 14,000 placed cells a
partition and 56,100 at the top, 168,200 in all, with 88 macros, at
``OPEN_STRIPES`` = 16. It replaces the requirements' estimate of about
21,000 cells a partition, 17,000 at the top and 185,000 placed in all. The
split between the levels differs from the estimate, since the top holds
three times the cells estimated for it and a partition two thirds. A value
of 32 would bring the total nearer the estimate, but it adds five macros a
partition, 128 in all against the 88 planned.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``ibw_rx_fifo``
     - both
     - asynchronous FIFO with Gray pointers; write side in ``clk_rx``
   * - ``ibw_align``
     - core
     - shifts each packet to byte 0 of its beats; emits up to two aligned
       beats from one input beat
   * - ``ibw_ctrl``
     - core
     - control frames, registers, counters, the status queue and ``st_``
   * - ``ibw_alloc``
     - core
     - page cutter, stripe contexts, row table, free-row list, bank choice,
       flush sequencing
   * - ``ibw_sched``
     - core
     - bank and accumulator port arbitration, ECC encoder, command bus and
       write bus registers
   * - ``ibw_read``
     - core
     - request register and queue, rebuild decision, return XOR, error
       merge, egress output registers
   * - ``ibw_bank``
     - core
     - bank memory, parity accumulator, stripe map, read correction
   * - ``ibw_secded_enc``, ``ibw_secded_syndrome``, ``ibw_secded_fix``,
       ``ibw_secded_dec``
     - core
     - (72,64) Hsiao SEC-DED per lane: encoder, syndrome, correction from a
       syndrome, and the decoder that joins the last two
   * - wrappers
     - core
     - ``ibw_sram_256x64``, ``ibw_sram_256x32``, ``ibw_rf_64x64``,
       ``ibw_sram_64x28``, ``ibw_clock_gate``, ``ibw_sync``,
       ``ibw_reset_sync``

Codeword
--------

A word is four lanes. Lane ``l`` holds data bits ``64*l+63:64*l`` and eight
check bits. In the 288-bit codeword, bits ``255:0`` are the data and bits
``256+8*l+7:256+8*l`` the check bits of lane ``l``. Within a lane, bit
positions 0 to 63 are data and 64 to 71 check bits, which is the numbering
that ``ERR_INJECT`` uses. The code is linear and the all-zero word is a
codeword, so the XOR of codewords is a codeword.

The lane code is a Hsiao (72,64) code: each data bit has an odd-weight
column of three or five of the eight check bits, and each check bit its own
unit column. A decoder reports a lane as corrected when the syndrome equals
a column, and as uncorrectable when the syndrome is non-zero and equals no
column. The encoder, syndrome and correction modules take their columns
from one table in ``ibw_secded_pkg``.

Memories
--------

Each partition holds eleven macros, behind wrappers. The withdrawn
``fakeram_256x128`` is used nowhere. The kit setup script writes run-time
copies of the kit's views without it, so that an instance of it cannot
link, and with the SRAMs' clock and leakage power zeroed, because the
locked macro power already gives the whole SRAM power.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Address
     - Contents
   * - data lanes
     - ``fakeram_256x64``
     - 4
     - ``row*4 + word``
     - data bits of lane 0 to 3
   * - check bits
     - ``fakeram7_256x32``
     - 1
     - ``row*4 + word``
     - the 8 check bits of each lane, lane 0 lowest
   * - accumulator
     - ``fakeregfile_64x64``
     - 5
     - ``slot*4 + word``
     - four data lanes, and the 32 check bits in the low half of the fifth
   * - stripe map
     - ``fakeram7_64x28``
     - 1
     - ``row``
     - one entry a row, below

Every macro reads in the cycle after its address is sampled. The
register-file model returns the old contents when one address is read and
written at one edge. The design never uses the read data of a register-file
address that is written at the same edge: the update pipeline's bypass
supplies the value being written instead (see Partition timing). So the
design needs neither the old nor the new contents in that case, and the
order of a register file's ``wclk`` and ``rclk`` edges does not matter to
it. A register file holds its read data at ``rdata_out`` from one read edge
to the next (its view has no arc from ``wclk`` to ``rdata_out``), so a write
that lands between two read edges leaves the data being read unchanged.
Nothing in the design depends on a macro's power-up contents.

.. list-table:: Stripe map entry
   :header-rows: 1

   * - Bits
     - Field
     - Read by the design
   * - 0
     - valid
     - no
   * - 1
     - parity page
     - yes, in a rebuilt read, with bit 27
   * - 3:2
     - beats less one (3 for a parity page)
     - yes, in a rebuilt read, to return zero for a word beyond the page
   * - 8:4
     - last valid byte of the last beat
     - no
   * - 9, 10
     - first and last page of its packet
     - no
   * - 15:11
     - subport
     - no
   * - 18:16
     - parity bank of the stripe
     - no
   * - 26:19
     - members of the row (parity page only: data banks and parity bank)
     - no
   * - 27
     - poisoned (parity page only)
     - yes, in a rebuilt read, to raise ``ret_uncorrectable``

The map is read only at E0 + 1 of a read, in the partition that holds the
row. A normal read does not use the entry. A rebuilt read uses bits 3:2 to
zero the words that lie beyond the page's beat count, and bits 1 and 27 to
flag a poisoned parity page. The other fields are written with every map
write and are a record only. No port of the partition or of the top can read
that record, and the top does not use it for rebuilds, because its read unit
and page cutter keep their own row table of each row's member banks. The
requirements describe the stripe map as the record of each page's stripe and
parity bank, which it holds, but that record cannot be read back in this
design.

Partition interface
-------------------

The top drives the command bus and the write bus from registers in
``ibw_sched``, and every partition registers every input at its own edge
(stage E0). Each partition compares the bank fields with its strap
``cmd_bank_id``. The read, data write and update fields are one bus with bank fields, shared
by all eight partitions. The flush fields are a separate set for each
partition. The top guarantees that a partition never sees more than one
memory operation (read, data write, flush write) and more than one
accumulator read (update, flush read) in one cycle.

.. list-table:: ``ibw_bank`` ports
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - 1
     - clock; reset, synchronous, asserted low, from a top register
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - scan shift enable and four chains
   * - ``cmd_bank_id``
     - 3
     - this partition's index, tied at the top
   * - ``cmd_rd_valid``, ``cmd_rd_mask``
     - 1, 8
     - read; the partitions whose mask bit is set take part
   * - ``cmd_rd_row``, ``cmd_rd_word``
     - 6, 2
     - address of the read
   * - ``cmd_rd_rebuild``
     - 1
     - a rebuilt read: each member returns zero for a word at or beyond its
       page's beat count, from its map entry
   * - ``cmd_wr_valid``, ``cmd_wr_bank``, ``cmd_wr_row``, ``cmd_wr_word``
     - 1, 3, 6, 2
     - data write of ``wr_data`` to memory
   * - ``wr_data``
     - 288
     - the codeword of the data write and of the update
   * - ``cmd_wr_map_valid``, ``cmd_wr_map``
     - 1, 17
     - write the data page's map entry in the same cycle (last beat of a
       page); ``cmd_wr_map`` is entry bits 18:2, and the partition sets
       valid, clears the parity bit and bits 27:19
   * - ``cmd_upd_valid``, ``cmd_upd_bank``, ``cmd_upd_entry``
     - 1, 3, 6
     - parity update: accumulator entry ``slot*4+word`` becomes its
       corrected value XOR ``wr_data``
   * - ``cmd_upd_first``
     - 1
     - the update writes ``wr_data`` without reading (first beat of the
       stripe to reach this word)
   * - ``cmd_fl_valid``, ``cmd_fl_entry``
     - 1, 6
     - flush read: the entry's corrected value goes to the flush register.
       The flush fields are driven separately to each partition, so all
       eight can flush in one cycle
   * - ``cmd_fl_zero``
     - 1
     - the flush register takes zero instead (word never reached)
   * - ``cmd_fw_valid``, ``cmd_fw_row``, ``cmd_fw_word``
     - 1, 6, 2
     - flush write: the flush register is written to memory
   * - ``cmd_fw_map_valid``, ``cmd_fw_members``
     - 1, 8
     - write the parity page's map entry with this flush write, with the
       poisoned flag captured at the flush read of word 3
   * - ``cmd_inj_valid``, ``cmd_inj_acc``, ``cmd_inj_lane``
     - 1, 1, 2
     - error injection on this cycle's data write (``cmd_inj_acc`` 0) or
       accumulator update (1) in bank ``cmd_wr_bank`` or ``cmd_upd_bank``
   * - ``cmd_inj_bit_a``, ``cmd_inj_en_a``, ``cmd_inj_bit_b``, ``cmd_inj_en_b``
     - 7, 1, 7, 1
     - bits of the lane to invert
   * - ``ret_data``
     - 288
     - registered return: the corrected codeword of a read, else zero
   * - ``ret_corrected``, ``ret_uncorrectable``
     - 1, 1
     - of the return: a lane was corrected; a lane was uncorrectable, or a
       rebuilt read met a poisoned parity page
   * - ``ret_acc_corrected``, ``ret_acc_uncorrectable``
     - 1, 1
     - an accumulator read (update or flush) was corrected or was
       uncorrectable

Partition timing
~~~~~~~~~~~~~~~~

Stage E0 is the edge at which a partition registers a command. Every memory
operation samples the macro at E0 + 1.

.. list-table::
   :header-rows: 1

   * - Operation
     - E0 + 1
     - E0 + 2
     - E0 + 3
   * - read
     - memory and map read
     - ``ret_*`` registered
     -
   * - data write
     - memory write (and map write)
     -
     -
   * - update
     - accumulator read
     - new value registered
     - accumulator write
   * - flush read
     - accumulator read
     - flush register loaded
     -
   * - flush write
     - memory write from the flush register (and map write)
     -
     -

A flush write to a bank may be commanded no earlier than two cycles after
that bank's flush read, and the next flush read no earlier than that flush
write, since the flush register holds one word. An update or flush read that meets an update of the
same entry still in the pipeline (commanded one or two cycles before) takes
the newer value through a bypass, so one entry may be updated on
consecutive cycles. A value taken through the bypass is decoded like one
read from the register file, so it is corrected, flagged on
``ret_acc_corrected`` and ``ret_acc_uncorrectable`` and poisons its slot in
the same way. The value register is not decoded from its word. A syndrome
register is loaded beside it with the XOR of the operand's syndrome and the
syndrome left in the word that the update read, which is zero unless a lane
was uncorrectable, because the XOR of two words has the XOR of their
syndromes. The value register's lane correction starts from that register,
and the hold register takes the corrected word, its flags and the syndrome
left in it. The poisoned flag of a slot
is set by an uncorrectable accumulator read of any of its entries. The
flush read of word 3 (a zero flush too) captures the flag, with any poison
that this read raises, and clears it, because the slot can be given to a new
stripe before the parity map entry is written.

Accumulator entries are ``4 * OPEN_STRIPES``, in sets of five 64x64
register files: one set at 8 and 16, two at 32, the entry's top bit
choosing the set. ``cmd_upd_entry`` and ``cmd_fl_entry`` are
``log2(4 * OPEN_STRIPES)`` bits wide.

Read path
---------

The egress request is registered once on entry to the read unit, whose
input registers sit in the spine's east half. The request queue holds
up to four accepted requests. The read unit then issues one word a cycle to
the scheduler, which grants reads before anything else.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - A
     - request accepted into the input register
     - east edge
   * - A+1
     - decode and queue: rebuild decision and member mask from the row
       table, and a release judged against the row's live pages
     - east end
   * - A+2
     - scheduler grant, command bus registers
     - spine centre
   * - A+3
     - partition input registers (E0)
     - partitions
   * - A+4
     - memory and map read
     - partitions
   * - A+5
     - lane correction, return registers
     - partitions, spine edge
   * - A+6
     - XOR of each column pair of returns (``u_bank<N>`` and
       ``u_bank<N+4>``, which face each other across the spine) and their
       flags
     - spine, at each column
   * - A+7
     - XOR of the four pair results
     - spine, east half
   * - A+8
     - syndrome of the returned word, error merge
     - east end
   * - A+9
     - correction of the returned word, output registers, first beat
       launched
     - east edge

The column pairs keep every return within half the spine in one cycle,
which the first placement showed to be needed (the returns then crossed up
to 291 um).

Every returned word is decoded a second time in the read unit, for normal
and rebuilt reads alike. Its syndrome is registered at A+8 and the
correction is applied ahead of the output registers. This decode protects
the path from the partitions' return registers to the east end: the wires
from the partitions, the pair XOR at A+6 and the XOR of the four pair
results at A+7, which forms a rebuilt word. The flags are merged as
follows:

* In a rebuilt read, a single-bit error found by this decode is corrected
  and counted as corrected, and any other non-zero syndrome sets
  ``rd_data_err``. The partitions' flags are merged as well.
* In a normal read, ``rd_data_err`` and the corrected count come from the
  addressed partition's flags alone. A single-bit error between the
  partition and the read unit is corrected without a count, and a double
  error there is neither corrected nor flagged.

Because the second decode corrects any single-bit error that a partition
returns, the ports cannot show whether a partition corrected its own word.
A fault in a partition's lane correction can show in the error flag and
the counters, but never in ``rd_data``. The partition's correction is
therefore covered by the partition-level testbench (``tb/ibw_bank_tb.sv``),
which is the partition's own design bench. It drives the partition's ports
against a cycle model (``tb/ibw_bank_model_pkg.sv``) and compares
``ret_data`` (all 288 bits), ``ret_corrected``, ``ret_uncorrectable``,
``ret_acc_corrected`` and ``ret_acc_uncorrectable`` in every cycle once
the first reset has acted.

Every run starts from a random state: it drives 40 cycles of random
commands with no check, then holds ``rst_core_n`` low for its minimum
length with commands driven into it, accesses the memory and the
accumulator in the first cycle after the reset and reads both back, and
then writes every word, map entry and accumulator entry. The minimum
length at the partition is 22 ``clk_core`` cycles. The core reset pin is
held for 16 ``clk_rx`` cycles (20.5 ns, see Clocks and resets), which is
at least 20 ``clk_core`` edges, and the top's reset synchronizer releases
two edges later into the register that drives the partitions. A reset cuts
the updates of the two edges before it, which never reach the register
file, and the flush read of the edge before it. The model undoes those
updates, and ``ret_data``, which has no reset, is not compared at the first
reset edge.

.. list-table:: Partition testbench runs
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=workload``
     - The traffic of one partition at the full rate of the port, with no
       injected error. It prints ``FIGURE write_beats_per_kcycle`` (this
       partition's data writes) and ``FIGURE cycles``, and gives the
       activity for the power check.
   * - ``+test=random +seed=1`` and ``+test=random +seed=2``
     - Random legal commands, with one or two bits flipped in about one
       memory write in six, and a core reset in mid-traffic. The
       accumulator gets no injected error.
   * - ``+test=errors``
     - A single-bit error at each of the 288 codeword positions in memory,
       read back normally or rebuilt, and 96 random double errors. A
       single-bit error at each of the 288 positions in the accumulator,
       corrected by a flush read or an update and read back after the flush
       write, and 32 random double errors. In memory and in the accumulator,
       a double error of every data bit with each check bit and of every
       pair of check bits, in every lane (2,160 each), whose syndromes lie
       one bit away from a column. Poison capture and clearing through the
       parity map entry, and every slot poisoned ahead of a core reset and
       found clean after it.
   * - ``+test=reset +seed=3``
     - Nine core resets of the minimum length in mid-traffic, each with a
       write, a rebuilt read, a flush or an update driven into its last
       cycle. After each one, the rows and entries those commands aimed at
       are read back, or every resource is accessed in the first cycle.

The workload run takes its rates from the port. At 200GbE, 65-byte
packets arrive at 294 million a second, three 32-byte beats each, so the
writer takes 882 beats a kcycle at 1 GHz. Each beat is one data write and
one update of its stripe's parity bank, and both rotate over the eight
banks.

.. list-table:: Workload rates of one partition
   :header-rows: 1

   * - Operation
     - A kcycle
     - Derivation
   * - data writes
     - 110
     - 882 / 8, 37 of them with a data map entry (three beats a page)
   * - updates
     - 110
     - 882 / 8, the first beat of a stripe to reach each word is a first
       update
   * - flush reads and flush writes
     - 55 each
     - four words of each stripe, 14 stripes (294 pages / 2.65 pages a
       stripe / 8); word 3 is flushed as zero, and its write carries the
       parity map entry
   * - reads
     - 110
     - the egress reads as fast as the port writes, one word in eight on
       this partition; one in eight of them is rebuilt

The mean of 2.65 pages a stripe is that of the top-level workload with 20
subports. Its own stripes carry one to four pages.

The top-level testbench no longer runs as the partition's bench. It still
runs at the top, where the partition's RTL is part of the design and of the
top's mutant draw.

A release counts only if its row holds a live page at its accepting edge
A. The row table judges it at A+1, from the row's live count and a report
taken at edge A, and keeps the verdict until the read unit issues the
release. A release that counts is applied to the row table when the last
word of its read is granted, or at the grant stage for a release alone, so
a write to a reused row always follows the read in the bank. A release
alone takes one issue cycle of the read unit whether it counts or not, so a
read queued behind it is issued one cycle later than it would be behind
nothing.

Write path
----------

The aligner delivers one aligned beat a cycle at most. Control frames go to
``ibw_ctrl``. Other packets go to the page cutter in ``ibw_alloc``, which
gives each beat a bank, row and word, and each page a stripe. The scheduler
encodes each beat and grants it when its bank memory and its parity bank's
accumulator port are free. The grant drives ``cmd_wr_*``, ``wr_data`` and
``cmd_upd_*`` together in one cycle. A beat that is not granted holds the
write pipeline.

A page is reported when its last beat has been granted. Its map entry is
written with that beat. Reports enter the status queue in page order.

Bank and port arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank memory does one operation a cycle, and each accumulator one read.
The scheduler decides both in every cycle, in this order:

1. a rebuilt read, which holds every data write, update, flush read and
   flush write for its cycle;
2. a normal read, on its bank;
3. a flush write or flush read that has waited 16 cycles or more, or that
   a starved allocator needs (see below);
4. the data write and its update, which need both their bank and their
   parity bank's accumulator;
5. other flush reads and flush writes.

Each bank has its own flush sequencer, so flushes in different banks go on
in parallel. A stripe's flush takes about nine cycles in its parity bank.
This matters when more subports are active than ``OPEN_STRIPES``: every
packet of 65 bytes then opens and closes a stripe of one page, one every
three cycles, and the flushes keep up only because they are spread over the
eight parity banks. A data write loses a cycle only to a read of its bank or
to an older flush on the same resource.

A read is never refused by the scheduler. Instead, a flush write that has
waited 16 cycles for its bank, or that a starved allocator needs, holds the
next read of that bank (``rq_hold``): the read unit starts no page of that
bank, and no rebuilt page, until the flush write has been granted. The gap
that this leaves in a stream of reads is given in the interface document
(The egress read interface).

Stripes and the allocator
~~~~~~~~~~~~~~~~~~~~~~~~~

The allocator holds 18 stripe contexts. A context holds the subport, row,
parity bank, accumulator slot, the banks used, the four accumulator words
started, the page in progress, the idle time since its last page end, and
its state: free, open, flushing.

* A subport whose page starts with no open stripe opens one. It takes the
  lowest free row and a free context. Its parity bank is neither the
  subport's previous parity bank nor the failed or failing bank. Of the
  other banks, those whose lowest free accumulator slot is lowest come
  first, and among them the first after the previous parity bank in
  rotation order. Subport ``p`` starts as if its previous parity bank were
  ``(p + 7) mod 8``. Stripes open at the same time therefore spread over
  the parity banks and their flush sequencers, also for subports whose
  rotations meet. A bank reaches slot ``k`` only while at least ``6k``
  contexts are in use, so the search looks at slots 0 to 2 (0 to 5 with 34
  contexts).
  Where no bank but the previous one has a free slot among them, which
  needs every context in use, the first bank after it with any free slot
  is taken.
* Each page takes an unused data bank of its stripe from the first group
  that has one: banks with no read in ``rd_banks``, not taken by the last
  two pages and with no flush activity, then banks with no read and not
  taken by the last two pages, then any. Within the group the search starts
  at the bank after the previous page's bank, in rotation order, so that
  consecutive pages spread over the banks. The last two pages are avoided
  because their reads reach the read unit only after the report has gone
  out. Without the rotation, new stripes piled their pages onto banks 0
  and 1, which the egress was reading, and the workload fell to 751 beats
  a kcycle.
* The first beat of the stripe to reach a word sets ``cmd_upd_first``.
* When a page needs a new stripe and two or fewer contexts are free, the
  two open stripes written least recently, with no page in progress, are
  closed at once. For 64 cycles after such a close the threshold is four
  free contexts. A flushing stripe holds its context for about eight
  cycles, and a one-close rule gave only 586 to 760 written beats a
  kcycle with 20 subports. With 16 subports or fewer in turn, no stripe is
  closed this way.
* A stripe also closes when its last data bank is used, ``STRIPE_IDLE`` + 1
  cycles after its last page end with no page started since (never with a
  page in progress), and when ``FAILED_BANK`` acts. ``STRIPE_IDLE`` = 0
  turns the idle close off.
* A closing stripe's row becomes final. Its parity bank's sequencer takes
  the closed stripe with the lowest context index in that bank. It copies
  the row, slot, words started and members, reads the four words in order
  (a word never reached is read as zero), and writes each to the parity
  bank at its row; the last write carries the parity map entry. The
  context and slot are freed when the fourth flush read is granted. The row
  is freed when the fourth flush write has been granted and its stored
  count is zero, whichever comes later.
* The row table keeps two counts a row. The stored count rises a cycle
  after the grant of the last beat of each page that is reported, and
  falls when a release that counts is applied, so a page written but not
  yet reported holds its row.
  The live count rises a cycle after the page's report is taken on ``st_``
  and falls a cycle after a release that counts is accepted. Releases are
  judged by the live count alone, so none can count against a page whose
  report has not been taken.
* The allocator counts as starved while a page waits for a context or no
  row is free. Its flushes then take priority 3 of the arbitration at once,
  without waiting 16 cycles.
* With no free row for a new stripe, the packet is dropped at once, with
  reason 0.
* A packet cut by an rx reset (``pk_cut``) with a partial page of ``k``
  beats (1 to 3) gets a zero beat at word ``k`` and a map entry of
  ``k + 1`` beats, so the row's parity and members stay consistent for
  rebuilds of the other pages. That page is neither reported nor live. The
  packet then gets its drop report with reason 1.

Protocol rules settled by the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The protocol models (see the protocol model document) settled these rules,
which the RTL follows:

* ``FAILED_BANK`` takes effect after every stripe that was open or flushing
  when the frame acted has written its parity page. Waiting for open
  stripes alone lets a rebuilt read XOR parity that a flushing stripe has
  not yet written.
* A ``FAILED_BANK`` frame acts only when ``alloc_idle`` is high, so no page
  is in progress when the stripes close.
* A stripe whose last data bank has been taken closes at the end of that
  page.
* The parity bank search never returns the subport's previous parity bank.
* Every update, first beats included, and every flush read, zero reads
  included, takes its bank's accumulator read port for its cycle, and goes
  through the same pipeline and bypass.
* The bypass has two registers, the new value and the value being written
  at this edge, and the newer wins.
* A read is decided normal or rebuilt once, at decode.

Clocks and resets
-----------------

``clk_core`` clocks everything but the write side of the input FIFO and its
synchronizers, which ``clk_rx`` clocks. Clock gates sit behind
``ibw_clock_gate`` on the FIFO entries and the wide pipeline registers.

Each external reset enters its own domain through ``ibw_reset_sync``
(asynchronous assertion, release after two edges) and the other domain
through ``ibw_sync`` (two flops, assertion and release both synchronous).
The logic of each domain uses synchronous resets:

* core logic: the core reset;
* FIFO read side, aligner: core reset or the rx reset seen in core;
* FIFO write side: rx reset or the core reset seen in rx.

``rx_ready`` is a ``clk_rx`` register output, forced low by ``rst_rx_n``
itself. ``rd_req_ready`` and ``st_valid`` are register outputs forced low by
``rst_core_n`` itself, so no transfer is taken at the edge where a reset
asserts. Each forcing gate has a written timing exception.

The minimum reset length of 16 ``clk_rx`` cycles covers, with margin: the
own-domain synchronizer (2 edges), the crossing synchronizer in the other
domain (up to 3 edges of a clock that can be 1.28 times faster), the FIFO
pointer synchronizers, which must be cleared while both sides are held
(2 edges each side), and the output register that lowers ``rx_ready``.

Scan
----

Scan is full. ASAP7's scan flop has no asynchronous reset, so every register
but those inside ``ibw_reset_sync`` resets synchronously. ``scan_mode`` holds
the reset synchronizers released. Chains keep to one clock domain and hold
at most 1,500 flops. They are stitched by location after the first global
placement, with ``scan_en`` as the enable.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Domain
   * - ``scan_in[3:0]``
     - top
     - ``clk_rx``
   * - ``scan_in[11:4]``
     - top
     - ``clk_core``
   * - ``scan_in[12+4*b+c]``
     - partition ``u_bank<b>``, its chain ``c``
     - ``clk_core``

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
   * - ``func``
     - ``clk_core`` 1.0 GHz, ``clk_rx`` 781.25 MHz, asynchronous
     - ``scan_en`` 0, ``scan_mode`` 0
   * - ``shift``
     - both at 100 MHz from their own ports
     - ``scan_en`` 1, ``scan_mode`` 1

Floorplan
---------

The partition is drawn once and placed eight times. Its width is set by the
row of five data macros with their pin channels: four ``fakeram_256x64``
(16.72 um each) and one ``fakeram7_256x32`` (8.36 um) between lanes 1 and
2, about 89 um in all. Its height is 1.5 times that. The five accumulator
register files lie along the south edge with the read-modify-write logic
above them, and the map beside the read control. Every bus pin (``cmd_``,
``wr_``, ``ret_``) is on the north edge, on M3 and M5, and the registers
behind them sit in a band along that edge. Signals and supplies use M1 to
M6, with the supply pins on M6.

.. list-table:: Partition size
   :header-rows: 1

   * - Item
     - Area (um2)
   * - macros (eleven)
     - 4,418
   * - standard cells after the first placement (about 9,900)
     - 1,518
   * - core at 52% utilization, before the aspect is fixed
     - 11,410
   * - standard cells of the final layout (13,207, run C4)
     - 1,777

The synthesized partition has about 10,800 cells, well under the plan's
estimate of 21,000, because the accumulator sits in register files and the
read correction is shared by all four words. The core is therefore set by
the macro row's width at an aspect of 1:1.5, and its utilization follows.

The top holds two rows of four partitions, ``u_bank0`` to ``u_bank3`` in
the south row and ``u_bank4`` to ``u_bank7`` in the north row, west to east.
The north row is mirrored, so that every partition's pins face the spine.
Plain channels of about 10 um separate the partitions. The spine between
the rows is 60 um tall rather than the plan's 40, because the top's own
logic is about 40,000 cells instead of 17,000 and a 40 um spine left 1,969
tracks of global-route overflow. The rx side (FIFO, aligner, control and
allocator) sits in the spine's west end, with most of the FIFO in the west
end column, and the read output registers stand within 20 um of the
``rd_`` pins in the east end column. Pins:
``rx_`` on the west edge at the spine, ``st_`` on the north edge above the
west column, ``rd_`` on the east edge at the spine, ``clk_core`` at the
south centre, ``clk_rx`` on the west edge and ``scan_`` on the south edge.
The top routes signals on M1 to M7 and keeps M8 and M9 for the supply mesh.

End columns
~~~~~~~~~~~

The top's core lies 4.32 um inside the die on every side. The west end
column runs from the core's west edge to the first partition column, and
the east end column from the last partition column to the core's east
edge. Each spans the full core height of 329.94 um, across the spine band
(y = 139.32 to 199.26 um) and beside both partition rows. The floorplan
asks for 30 um and 12 um. Snapping the partitions and the core width to
the 0.432 um grid makes them 29.808 um and 11.88 um. Release 1.0 had a
20 um east column (20.088 um), and the figures below, from the placed top
of run R5 after its ECO, are for that width. A cell
is counted in a column when its centre lies west of x = 34.128 um or east
of x = 424.872 um. Fill cells are left out, and taps are counted apart.

.. list-table:: End columns, run R5
   :header-rows: 1

   * - Item
     - West column
     - East column
   * - x (um)
     - 4.32 to 34.128
     - 424.872 to 444.96
   * - standard cells
     - 11,584
     - 1,033
   * - cell area (um2)
     - 1,990.4
     - 148.5
   * - tap cells
     - 2,843
     - 2,338
   * - utilization, whole column
     - 20.2%
     - 2.2%
   * - utilization, spine band
     - 73.5%
     - 11.2%
   * - utilization beside the south and north rows
     - 10.8% and 6.1%
     - 0.4% and 0.1%
   * - input FIFO entry flops (of 4,352)
     - 3,027, of which 1,086 beside the rows
     - none
   * - other FIFO flops and the 16 entry clock gates
     - 226
     - none
   * - egress output registers (``rd_data``, its flags, ``rd_req_ready``)
     - none
     - 261
   * - combinational cells
     - 1,748
     - 261, nearly all inverters behind the output registers
   * - hold buffers
     - 4,305
     - 6
   * - buffers for slew, wire length and timing repair
     - 1,591
     - 230
   * - port buffers
     - 340
     - 265
   * - clock tree cells
     - 347
     - 10
   * - pins on the west or east edge
     - ``rx_`` (274), ``clk_rx``, ``rst_core_n`` and ``rst_rx_n``, at
       y = 139.40 to 195.60 um
     - ``rd_`` (275), at y = 145.68 to 189.33 um
   * - pins on the north edge
     - ``st_`` (66), at x = 30.74 to 34.32 um
     - none
   * - pins on the south edge
     - 12 of the ``scan_`` pins
     - none

The west column holds the input FIFO. Its 16 entries of 272 bits are written
from the ``rx_`` pins in ``clk_rx``, and they cannot all sit in the spine's
west end beside the aligner, control and allocator. The spine band of the
west column is 73.5% full, and the next 40 um of the spine band 59.4%, so
1,086 entry flops already sit beside the partition rows. Most of the hold
buffers in the column lie on scan shift paths. The column is only 20.2% full
as a whole, but its spare area lies away from the spine. A narrower column
takes its loss from the spine band, the densest part of the top, and would
need a new placement to show that the FIFO still fits. No narrower width has
been tried.

The east column holds the egress output registers with their inverters and
port buffers. Placement keeps the registers in a band 12 um wide at the east
edge of the spine band and puts each one level with its pin. In R5 their
west sides lay 1.5 to 6.6 um from the core's edge, far inside the 20 um that
the output budget allows, and the column's spine band was 11.2% full. The
column was therefore narrowed to the 12 um band. The die is 441.072 x
338.580 um (149,338 um2), 2,779 um2 less than release 1.0. The registers of
the ``rd_`` inputs, the 31 within two gates of a pin, stand in a band of
their own, 16 um wide, just west of the output band. The placer had taken
them up to 175 um west toward their loads, which have a whole cycle, while
the input paths have 350 ps after their 650 ps budget. The runs of the
narrowing are recorded in the top grid record (runs E1 to E5), and the
input band in the hold recovery record (run H6).

In the final layout of release 1.0 (run C4) the west column held 6,388
standard cells (1,482 um2) and the east column 1,189 (162 um2). Most of the
difference from R5 is hold buffers on scan paths and crosstalk buffers,
which that layout no longer had.

Clock trees and power
---------------------

``clk_core`` enters at the south centre and runs up the centre channel to
the spine, where a tree along the spine feeds the eight partition clock
pins and the top's registers. The top's tree is balanced against the
insertion delay that each partition's timing view gives. Each of the top's
clock gates hangs on the latest net of the tree that reaches it no later
than its aim, the registers' mean arrival less the insertion delay behind
the gate. The balance after it adds delay buffers to every branch whose
registers all come early, and cannot make a late branch earlier, so a gate
hung late would keep its registers late, and every path into them from a
register on time would need hold buffers for that skew. The SRAMs' clock
pins are on the register tree of their partition, except the register
files' ``wclk``. These run on a branch of their own: a buffer beside the
tree's root buffer, fed from the partition's clock pin, drives one buffer at
each ``wclk`` pin, so the write clocks lead the partition's registers by
about 30 ps at the fast corner and about 65 ps at the slow corner. The files
ask 50 ps of hold at every input at every corner, and their write data,
address and enable come from registers on the same tree, so a write clock
level with the registers needed a hold buffer on nearly every write bit.
The lead is sized at the fast corner, where the cells are quickest and the
hold binds. It costs the write paths the same amount of setup, which they
have to spare, and it moves no path that starts at a register file, since
``wclk`` has check arcs only. The branch leaves the clock pin's net where
that net already ends, so the tree's own insertion delay stays as it was
built. The single-port SRAMs stay on the register tree, because their
``clk`` also launches their read data and takes part in
the partition's insertion delay. ``clk_rx`` clocks only the write side of
the input FIFO and its synchronizers, in the west column.

Each partition has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The top adds M7 straps that land on those pins, and an M8 and
M9 mesh fed from a bump array of 40 um pitch for each rail. Each bump is
modelled by source points spread over its 16 um pad on the M9 straps under
it. The 2% static drop is shared as 0.5% in the partition and 1.5% at the
top, because the two drops add.

Timing budgets
--------------

The period is 1,000 ps at SS, 0.63 V and 100 C, with 30 ps of setup
uncertainty and 5% OCV on cells and nets. The SRAM views are typical only,
so their instances take a 10% derate, and their 218 ps clock-to-output
counts as 240 ps.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Budget
     - Derivation
   * - ``rx_`` ports
     - 575 ps of 1,280
     - requirement; 675 ps less uncertainty for the input register
   * - ``rd_`` outputs
     - 650 ps of 1,000
     - requirement; 320 ps for the output register, its buffer and the
       wire, so every output register sits within 20 um of its pin
   * - ``st_`` ports
     - 400 ps of 1,000
     - requirement; 570 ps for the output register and wire
   * - partition ``cmd_`` and ``wr_data`` inputs
     - 550 ps
     - the top's command register at the spine centre and up to 230 um of
       buffered wire; 420 ps are left inside the partition
   * - partition inputs, minimum
     - 25 ps
     - the top's earliest arrival at any of the eight partitions at the
       fast corner, less 6 ps for flat timing, for the shared bus and for
       the fields and reset that each partition gets from registers of
       its own (integration notes, Partition port budgets)
   * - partition ``ret_`` outputs
     - 550 ps
     - the pair XOR register sits beside the partition pair on the spine

Internal interfaces
-------------------

All of these are in ``clk_core``. A valid/ready pair transfers at an edge
where both are high.

.. list-table:: ``ibw_align`` to ``ibw_ctrl`` (``al_``), and ``ibw_ctrl`` to ``ibw_alloc`` (``pk_``)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``al_valid``, ``al_ready``
     - 1, 1
     - one aligned beat
   * - ``al_data``
     - 256
     - byte 0 of the packet is byte 0 of its first beat
   * - ``al_sop``, ``al_eop``
     - 1, 1
     - first and last beat of the packet
   * - ``al_last_byte``
     - 5
     - index of the last valid byte, with ``al_eop``
   * - ``al_subport``, ``al_ctrl``
     - 5, 1
     - on every beat of the packet
   * - ``al_error``
     - 1
     - with ``al_eop``
   * - ``al_cut``
     - 1
     - a pulse, apart from any beat: an rx reset was seen, and the packet in
       progress, if any, gets no more beats

``pk_`` has the same signals but ``al_ctrl``, and carries only packets that
are not control frames. ``ibw_ctrl`` holds the stream after a control frame
until it has queued the frame's acknowledgement.

.. list-table:: ``ibw_alloc`` and ``ibw_ctrl``
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``rp_valid``, ``rp_ready``, ``rp_data[63:0]``
     - alloc
     - page and drop reports into the status queue
   * - ``taken_valid``, ``taken_row[5:0]``
     - ctrl
     - registered: a page report of this row was taken on ``st_`` at the
       edge before
   * - ``alloc_idle``
     - alloc
     - no packet in progress, no beat or report waiting in the write path
   * - ``stripe_idle[15:0]``
     - ctrl
     - the ``STRIPE_IDLE`` register
   * - ``fail_act``, ``fail_bank[2:0]``
     - ctrl
     - a pulse: a ``FAILED_BANK`` write acts now
   * - ``fail_flushed``
     - alloc
     - a pulse: every stripe open at ``fail_act`` has written its parity
       page
   * - ``fail_valid``, ``fail_bank[2:0]``
     - ctrl
     - the mark has taken effect (to ``ibw_read``)

.. list-table:: ``ibw_ctrl`` to ``ibw_sched``
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``inj_armed``, ``inj_bank[2:0]``, ``inj_acc``, ``inj_lane[1:0]``
     - the ``ERR_INJECT`` register
   * - ``inj_bit_a[6:0]``, ``inj_en_a``, ``inj_bit_b[6:0]``, ``inj_en_b``
     - bits to invert
   * - ``inj_used``
     - from sched, a pulse: the injection was applied; the register disarms

.. list-table:: ``ibw_read`` and the write path
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``rq_valid``, ``rq_mask[7:0]``, ``rq_row[5:0]``, ``rq_word[1:0]``,
       ``rq_rebuild``
     - read
     - registered: the word that the command bus registers take at the next
       edge. The scheduler keeps these banks for it.
   * - ``rq_hold[7:0]``
     - sched
     - banks on which a flush write of priority 3 waits; no page of these
       banks starts, and no rebuilt page while any bit is set
   * - ``rd_banks[7:0]``
     - read
     - registered: the banks of every read accepted at the pin, in the
       input register, queued or still issuing, for bank choice
   * - ``rt_row[5:0]``, ``rt_members[7:0]``
     - read, alloc
     - row table lookup, combinational: the row's member banks
   * - ``rt_release``
     - read
     - the input register holds a release of ``rt_row``, judged at this
       edge
   * - ``rel_valid``, ``rel_row[5:0]``
     - read
     - a release issued, applied at this edge if it counted when judged

.. list-table:: Counter events to ``ibw_ctrl``
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``ev_acc_corrected[7:0]``, ``ev_acc_uncorrectable[7:0]``
     - partitions
     - ``ret_acc_*`` of each partition
   * - ``ev_rd_corrected``, ``ev_rd_uncorrectable``
     - read
     - a returned word was corrected, or was uncorrectable
   * - ``ev_rebuilt``
     - read
     - a rebuilt page was returned

Spare cells and metal-only changes
----------------------------------

Both levels carry groups of spare cells, so that a late fix can be made by
changing metal only. The groups are placed with the floorplan, in the place
stage right after the first global placement, and fixed before scan
stitching, the clock tree and repair. Legalization, the tree, repair and
routing then work around them, and every later database holds them.

Group contents
~~~~~~~~~~~~~~

Every group holds the cells below, all in RVT, the threshold that both
levels use most. The name of every spare cell starts with ``spare_``
followed by its group's number (``spare_7_nand_1``, say).

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs held by
     - Use
   * - ``SDFHx1``
     - 2
     - tie-low (D)
     - a register, the scan twin of ``DFFHQNx1``
   * - ``INVx1``
     - 2
     - tie-high
     - inversion, the commonest gate of both levels
   * - ``NAND2x1``
     - 2
     - tie-low
     - any small function, with the inverters
   * - ``NOR2x1``
     - 2
     - tie-high
     - any small function, with the inverters
   * - ``AOI22x1``
     - 1
     - tie-low
     - an AND-OR select, as in ``AO32`` and ``AO33``
   * - ``OAI22x1``
     - 1
     - tie-high
     - an OR-AND select, as in ``OA332`` and ``OA211``
   * - ``XOR2x2``
     - 1
     - tie-low
     - a parity or ECC bit
   * - ``BUFx4``
     - 1
     - tie-low
     - a long wire or a fanout
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - none
     - the group's own constants

The mix follows the masters that the synthesized netlists use most. The
table gives the ten commonest of each level, as read from the synthesis
results of release 1.3 (9,174 cells in the partition, 42,311 at the top).

.. list-table::
   :header-rows: 1

   * - Rank
     - Partition
     - Top
   * - 1
     - ``DFFHQNx1`` RVT, 1,879
     - ``DFFHQNx1`` RVT, 12,681
   * - 2
     - ``INVx1`` RVT, 1,738
     - ``INVx1`` RVT, 6,499
   * - 3
     - ``XOR2x2`` RVT, 1,048
     - ``AO32x1`` RVT, 4,220
   * - 4
     - ``AND3x1`` RVT, 609
     - ``OA332x1`` RVT, 3,283
   * - 5
     - ``AO33x2`` RVT, 530
     - ``XOR2x2`` RVT, 1,312
   * - 6
     - ``AO32x1`` RVT, 467
     - ``AND2x2`` RVT, 1,198
   * - 7
     - ``INVx1`` LVT, 418
     - ``OA211x2`` RVT, 1,035
   * - 8
     - ``OA332x1`` RVT, 298
     - ``INVx1`` SLVT, 883
   * - 9
     - ``AND2x2`` RVT, 296
     - ``FAx1`` RVT, 777
   * - 10
     - ``XNOR2x2`` RVT, 279
     - ``OR2x2`` RVT, 757

Registers, inverters, AND-OR selects and XOR gates make up most of both
lists, so every group has two flops, two inverters, one AOI22, one OAI22
and one XOR2. NAND2 and NOR2 build the AND and OR gates of the lists with
an inverter. The buffer drives a wire that a fix makes longer.

The gates and ties are dont_touch, so repair neither sizes nor removes them
and no buffer is put on a tie net. Each tie drives at most 13 inputs within
its group, well inside the limits of sign-off. The flops are not
dont_touch, because a dont_touch flop stops the clock tree builder. Each
spare flop's clock pin is on ``clk_core`` like any register, so the tree
gives it a leaf, and its scan pins are stitched into the level's chains.
The floorplan check and the scan shift test therefore count the spare flops
as chained registers, and the floorplan check reports them apart.

Grid and count
~~~~~~~~~~~~~~

The core is cut into equal tiles, and each tile gets one group at the free
place nearest its centre, found from the rows, the fixed cells, the
blockages and the port-register regions. A tile that is all macro gets no
group. A group is never placed in a port-register region. A tile centre in
the partition's north port band moves just south of the band. A tile centre
in the top's east output or request input band moves to the nearest end of
the output band, beyond the ``rd_`` pins, since the top's worst path
(``rd_req_valid`` to ``u_read.ready_q``) runs inside the bands. Each group
is 36 sites wide and five rows tall, so that it fits between the end caps of
a partition pin channel (42 sites).

.. list-table::
   :header-rows: 1

   * - Level
     - Tiles
     - Groups
     - Spare cells, ties aside
     - Share of placed cells
     - Farthest cell from a group
   * - partition
     - 4 by 5, 22.2 by 26.8 um
     - 20
     - 240
     - 1.93% placed, 1.80% final
     - 17.4 um placed, 17.5 um final
   * - top
     - 15 by 11, 28.8 by 30.0 um
     - 85
     - 1,020
     - 2.01% placed, 1.93% final
     - 20.7 um placed, 22.1 um final

The share counts the placed standard cells without fill, tap, tie and spare
cells, and the distance runs from each cell's centre to the centre of the
nearest group. Figures are from release 1.8's layouts (CI10 placed, S14
final); the partition's are release 1.7's layout. Release 1.7's top read
1.87% and 20.7 um (run S13). The spare cell
check (``make check-spares-placed`` and ``make check-spares``) holds every
level to a share of 1 to 3% and a distance of at most 30 um, and fails a
group that lacks a cell of the table or stands in a port-register region.

After a metal-only change the check judges the groups as laid, so a used
spare still counts in its group's mix and in the share. A spare gate is
used when its output has a load, and a spare flop when its D input is no
longer on a tie. The check lists each used spare with its group and the
pins that it drives. For every kind that the change used, it also holds
the 30 um distance to the groups that still have a free cell of that
kind. It fails a spare with an input on no net, a used gate whose inputs
are all still tied, and a gate with an input off its tie but no load.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change keeps every base layer. The cells with their own
shapes (their M1 pins and contacts included), the fill and tap cells, the
wells and implants, and the supply grid stay as they are. The change may
redo the signal wires and vias that the router draws, on M1 to M6 in the
partition and M1 to M7 at the top.

To use a spare gate, you cut the wires from the group's tie to the inputs
that the fix needs, connect those inputs and the output to the logic, and
leave every other input on its tie. To use a spare flop, you cut its D
input from the tie and connect it and the QN output. The flop already has
a clock from the tree and keeps its place in its scan chain, so the fix
touches neither. If the fix needs the flop on a gated clock, you move its
clock pin to a nearby leaf of that gate's tree. After the change, run the
scan shift test again, since a chain now passes through the used flop.

The revision ties of ``ibw_ctrl`` (``u_ctrl.u_revision``) are fixed and
dont_touch at the top, together beside the cells that their bits feed in
the register read multiplexer, so that a change of the revision field is a
short rewire of the bits that change.

Layout of release 1.8
---------------------

Release 1.8 lays the top out again from the source, with release 1.7's
function at the ports and ``ID`` at 0x1B57_0108, and keeps release 1.7's
layout of the partition. The partition's accumulator corrects a word read
through the update bypass from a syndrome register (Partition timing), and
the partition's timing ECO repairs setup to a wider margin (Flat timing).
The top's clock gates hang no later than their aims (Clock trees and
power). Each level runs through every stage from its start DEF in
``flow/start/``, whose die, rows and pins are release 1.2's, and ends at
its timing ECO. The own checks, the hand-off views, the spare check and
the README's pictures read that stage. Both levels place every pin by name
where the start DEF has it, and each level's sign-off holds the ports,
pins, pin order and outline to its start DEF (``[frozen]``), so nothing
changes at the pins or the outlines. The top's spare groups are laid
anew, every spare free, at the share, mix and distance of the grid above,
the partition's stay as release 1.7 laid them, every spare free, and the
revision ties carry 0x08.

Flat timing
~~~~~~~~~~~

Flat timing (``make flat-timing``) reads both levels' netlists in one
session, each partition copy with the partition's own extraction, and the
top's constraints with its clocks propagated. Its port budgets count from
the register nearest the mean clock arrival over both levels. It must read
at least +20 ps of setup at the slow corner and no hold miss at the fast
one. The worst hold paths are the ``rd_req_`` inputs into ``u_read``,
which carry hold buffers for the fast corner. The tree and global route stages
repair hold on estimated wires with 10 ps of margin, and on the extracted
wires of the first release 1.5 layout these paths kept 14 to 38 ps of hold
in hand at the fast corner. Each ps of an RVT hold buffer's delay at the
fast corner costs about 1.9 ps at the slow one.

The top's timing ECO therefore takes out, after its own hold repair, the
hold buffers after the ``rd_req_`` ports whose paths keep 8 ps of hold at
the fast corner without them (``eco_trim_hold_ports`` and
``eco_trim_hold_margin`` in the top's setup). It takes them in order of
setup slack, one at a time, each with the timing brought up to date, and
reroutes the nets that each removal joins. The partitions' clock is left as
it is. Their registers arrive 5.8 ps after the top's on the mean, which
moves the flat reference by only 3.7 ps.

The worst flat path lies inside the partitions, from a bank memory through
the read decoders into ``ret_uncorrectable``. Flat timing reads the paths
inside a partition within 0.1 ps of the partition's timing ECO, so that ECO
repairs setup to 25 ps beyond the SDC's (``eco_setup_margin`` in the
partition's ECO script), where the tree and global route stages repair to
5 ps. A word read through the accumulator's update bypass is corrected
from registers, the value register and its syndrome register, with no
syndrome tree after the value register's gated clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run S10)
     - Release 1.6 (run S11)
     - Release 1.7 (run S13)
     - Release 1.8 (run S14)
   * - flat setup, slow corner (ps)
     - +25.0
     - +14.2
     - +24.4
     - +24.4
   * - flat hold, fast corner (ps)
     - +9.9
     - +9.1
     - +8.4
     - +9.9
   * - top sign-off setup, SS (ps)
     - +26.05
     - +37.1
     - +42.5
     - +36.3
   * - top hold buffers
     - 1,473
     - 1,854
     - 1,991
     - 1,224

Metal-only change of release 1.4
--------------------------------

Release 1.4 (commit 3fdd323) changed two things in ``ibw_ctrl`` at the top
by metal alone, on release 1.3's layout. A ``FAILED_BANK`` write with bit 3
clear is refused while a bank is marked, and ``ID`` reads 0x1B57_0104
(interface, Changes from release 1.3). The partition, its views and every
base layer stayed release 1.3's. From release 1.5 the change is in the
source, and this section tells how release 1.4 was made.

The source change was ``eco/rtl.patch``, which release 1.4's build applied
to a copy of ``rtl/`` under ``build/eco/``. ``rtl/`` and ``tb/`` stayed
release 1.3's, because the base layers were built from them. The patched
copy was synthesized once, and that netlist was the reference that the
ECO'd top was proved equal to.

The edits
~~~~~~~~~

The edits stood in ``eco/edits.txt``, one connection a line, each a load
pin joined to a driver pin. They were read from the difference between the
base's netlist and the patched synthesis.

.. list-table::
   :header-rows: 1

   * - Load pin
     - New driver
     - Purpose
   * - spare NAND2, ``A``
     - ``u_ctrl.frame_value[3]`` (``QN``)
     - the NAND gives ``frame_value[3]`` OR ``failed_marked``
   * - spare NAND2, ``B``
     - ``u_ctrl.failed_marked`` (``QN``)
     -
   * - ``_49231_/A`` (the mark request's AND3)
     - spare NAND2, ``Y``
     - replaces ``frame_value[3]`` in the mark request
   * - ``_62262_/B2``, ``_62262_/B3``
     - ``u_ctrl.u_revision.tie_low_0``
     - revision bit 0 to 0
   * - ``_62277_/A``
     - ``u_ctrl.u_revision.tie_low_1``
     - revision bit 1 to 0
   * - ``_62291_/B``
     - ``u_ctrl.u_revision.tie_high_2``
     - revision bit 2 to 1

The mark request of the base netlist is ``frame_value[3]`` AND a write AND
the address of ``FAILED_BANK``. With ``frame_value[3]`` OR ``failed_marked``
in its place, a write with bit 3 clear while a bank is marked meets the
same logic as a second mark, which is refused. With no bank marked the
request is as before. The inverted outputs of both registers give the OR
with one NAND2, a kind that every group holds two of.

The stage
~~~~~~~~~

``make metal-layout`` runs the stage ``metal`` after the top's timing ECO.
In release 1.4 it refused a base whose DEF, netlist, SPEF or database
differed from the checksums of release 1.3, which were taken from b3cda41
rebuilt in a build folder of its own. The stage works as follows:

* It resolves every line in the routed and the placed netlist and stops on
  a line that resolves in one only. A spare comes from the group nearest to
  the cells that it joins, among the free spares of its kind
  (``spare_39_nand_0``, 6.5 um from the centre of the three cells, 7.6 um
  from the AND3).
* It lists each touched net's base layers and stops before cutting a pin
  off a net with wire above M4 (``make metal-stop-bad`` shows it).
* It lifts dont_touch from exactly the edited cells and nets.
* It cuts the removed loads' branches. A tie net left with its driver alone
  loses its wire, and on the other nets the router trims the dead end while
  every other net is held as special wire. Each such net must keep its base
  shapes but for the cut branch.
* It routes each new branch on M1 to M4 from the nearest pin of its net.
  The branch is routed as a net of its own, which holds a copy of the net's
  wire as special wire, with every other net held, and it is then spliced
  into the net. Nets that had no wire (the spare's output, the revision
  ties' open outputs) are routed whole.
* It stops if a cell was added, removed, moved or resized, if a gaining
  net lost a base shape, if anything was drawn above M4, if the router
  check finds a marker, or if a wiring fault or antenna violation is new.

On release 1.3's base the change touches 11 nets and no cell. Five nets
lose a pin (the AND3's old input, the spare group's tie-low net and three
revision ties), five gain one, and one is new. The new wires lie on M1 to
M4 with vias V1 to V3, and every layer above is as in the base, which
sign-off's ``[frozen]`` table checks with ``base_layers`` and the layers M5
to M9 and V4 to V9.

Making the next change
~~~~~~~~~~~~~~~~~~~~~~

A metal-only change starts from a released layout. Release 1.7 records its
layout's checksums in ``runs/release17_checksums.txt``, written by ``make
release-checksums`` on the release run's build. They cover both levels'
final database, DEF, netlist and SPEF, the partition's LEF and Liberty
views, and each level's GDS without its write times.

Write the change's RTL as a patch to a copy of ``rtl/``, synthesize the
copy with the top's settings as the proof's reference, and compare its
logic with the base netlist. Write the edits in a file of their own. A line
either joins one load pin to a driver pin (``LOAD PIN DRIVER PIN``) or
moves every load of a driver's net to another driver (``move loads of
DRIVER PIN to DRIVER PIN``), which leaves scan and clock pins on their net.
Name a register as ``register:RTL_NAME``, which matches whatever suffix
synthesis added, and a spare as ``spare:KIND:LABEL``, which the resolver
takes from the nearest group with a free cell of that kind. Name a
synthesized gate only where no query can find it, because such names
change with every synthesis, and prefer spare kinds that every group holds
two of.

Then run ``make metal-layout METAL_EDITS=FILE
METAL_BASE=runs/release17_checksums.txt``. The stage refuses to start
without both files or when a recorded file differs. It resolves every line
in the routed and the placed netlist and stops on a line that resolves
differently, and it stops before cutting a pin off a net with wire above
M4. It writes ``metal.odb``, its DEF, netlist, SPEF and GDS, a picture and
its path report (``reports/metal_paths.rpt``). Prove the edits against the
synthesis of the patched RTL, and give the changed top a sign-off
configuration of its own with the same limits and a ``[frozen]`` table
that holds the base's layers, pins, pin order and outline and M5 to M9
with V4 to V9, as release 1.4 had. Every spare that is used counts as used
in the spare check, so a later change takes its spares from other groups
or other kinds.

CI tests the stage with a change of its own (``tests/metal.mk``): the
minor revision from 0x08 to 0x04 (``tests/cases/revision_04.patch``), whose
edits (``tests/cases/revision_04_edits.txt``) move the loads of two
revision ties. ``make metal-proof`` proves the placed top with these edits
equal to the patched synthesis, and ``make metal-proof-bad`` leaves bit
3's line out and must see the difference at ``u_ctrl.ack_value[3]``, the
register that captures that bit of the read value. The change moves two
bits because the resolver refuses an edit file with no edit, so the bad
case of a one-bit change could not reach the proof. 0x04 differs from
0x08 in exactly two bits, bit 3 among them (bit 2 to 1 and bit 3 to 0).
Earlier test changes stay in ``tests/cases/`` for the commits where they
apply, and the build does not read them: release 1.5's, 0x05 to 0x06
(``revision_06.patch`` and its edit file), at commit 02425a0, and that of
releases 1.6 and 1.7, 0x06 to 0x0A (``revision_0a.patch`` and its edit
file), at commit 1842cc6.
``make metal-stop-bad`` moves the loads of ``u_read.rd_data[129]``, whose
wire on the routed top reaches M7, and must see the stage stop before any
change.

Engineering change of release 1.2
---------------------------------

Release 1.2 changes the function of ``ibw_ctrl`` on the routed top of
release 1.1. The partition, the pins and the outline do not change.

From release 1.3 this change is in the source. ``rtl/`` and ``tb/`` hold
release 1.2's function and testbench, and both levels are laid out from
them. Apart from the revision field below, ``rtl/`` equals the copy that
release 1.2's build patches. Releases 1.0 to 1.2 are built from their own
commits. The rest of this section tells how release 1.2 was made.

What changed and why
~~~~~~~~~~~~~~~~~~~~

In release 1.1 the five event counters stop at their largest value and
clear only with the core reset, which also clears the ``FAILED_BANK`` mark
and drops the traffic in flight. Monitoring software could not take
interval counts once a counter had stopped, or clear one without losing the
rebuild state. A write to a counter now reads and clears it, and ``ID``
gives the release. The interface document (Counters, ``ID``, and Changes
from release 1.1) states the behaviour.

Inside ``ibw_ctrl`` each counter takes its clear from the frame's act cycle
(``S_ACT`` with a write to its address and status ``OK``). At that edge the
acknowledgement register takes the counter's value, and the counter takes
the step of the same cycle in place of its sum, so that no event is lost or
counted twice. ``CNT_CTRL`` counts a frame when its acknowledgement is
queued. A clear of it returns the count with its own frame included, as a
read does, and the queueing of that acknowledgement does not count again.
The events reach the counters through these registers:

.. list-table::
   :header-rows: 1

   * - Event
     - Registers after the edge that presents it at the ports
     - Counted at edge
   * - corrected or uncorrectable ``rd_`` beat
     - ``ev_rd_*`` (read unit), ``rd_*_q``, ``corrected_step`` or
       ``uncorrectable_step``
     - +4
   * - last beat of a rebuilt page
     - ``ev_rebuilt``, ``rebuilt_q``
     - +3
   * - drop report leaving the allocator
     - ``dropped_q``
     - +1

The clearing edge comes at least two edges after the allocator's last report
has left it, since the frame waits for ``alloc_idle`` and then spends one
cycle in ``S_ACT``, so a drop never meets a clear.

How the patch was made
~~~~~~~~~~~~~~~~~~~~~~

The RTL change was ``eco/rtl.patch``. Release 1.2's build applies it to a
copy of ``rtl/`` under ``build/eco/`` and synthesizes that copy with the
base's settings, so every register keeps its name. Release 1.1's sources
stayed as they were and still build release 1.1.

The ECO stage takes the top's routed and timing-ECO'd database as the base
scripts build it. A script compares the two synthesized netlists register
by register and finds the registers whose next state differs. It copies the
fan-in cones of those registers from the new netlist into the database,
connected to the base's registers, ports and macros by name, and places
each new cell near its loads while every cell of the base is locked. Gates
that then drive nothing are removed. Every cell and net of the base outside
the patch is held from repair, so that timing repair works only on the new
and touched paths with the flow's margins. Only the nets whose pins changed
or moved are routed again. Fill, antenna repair, the GDS, extraction and the
top's timing views follow as in the base flow.

What stayed frozen
~~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration includes the top's locked limits
unchanged and compares the layout with the base's routed database. It keeps
the ports, the pin shapes and their order, the outline, the clock tree and
the placement of every cell of the base. Only the removed gates are
excepted. Its equivalence check proves the ECO'd netlist against the new
synthesis, and its RTL check against the patched RTL.

Changed checks
~~~~~~~~~~~~~~

In release 1.2 the testbench and its model changed as ``eco/tb.patch``,
which the build applies to a copy after the RTL patch. From release 1.3
``tb/`` holds the changed testbench. The change adds tests to the existing
twelve runs and changes these checks of release 1.1:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
   * - ``ID`` after reset (run ``ctrl``)
     - 0x1B57_0100
     - 0x1B57_0102
   * - write to a counter (runs ``ctrl``, ``full``, the reset runs)
     - refused with ``BAD_ADDR``
     - acknowledged ``OK`` with the count from before the clear
   * - counter reads against the model
     - the model's total
     - the model's total less the values of the clears acknowledged so far

In release 1.3 ``ID`` reads 0x1B57_0103 in both benches, in release 1.4
0x1B57_0104, in release 1.5 0x1B57_0105, in releases 1.6 and 1.7
0x1B57_0106 and in release 1.8 0x1B57_0108.

Every run ends by checking that the acknowledged values of the clears and
a later read add up to the model's total. The clear of a counter at its
largest value cannot be reached by traffic (about 4.8e8 cycles), so a unit
testbench of ``ibw_ctrl`` (``tb/ibw_ctrl_tb.sv``, ``make unit``) deposits
the counters at RTL. It has no gate-level run, and equivalence carries that
logic to the netlist. ``make unit-bad`` applies the fault
``counter_write_refused`` to a copy of ``ibw_ctrl`` and must see the unit
testbench fail. Five faults of the clear and, from release 1.5, the
``FAILED_BANK`` refusal taken out (``refusal_left_out``), each a patch of
``rtl/ibw_ctrl.sv`` under ``tests/faults/``, must fail the bench in the
top's sign-off run (check ``faults``).

Revision field
--------------

``ID`` (see the interface document, section ``ID``) holds the device in
bits 31:16, the major revision in bits 15:8 and the minor revision in
bits 7:0. The device and the major revision are constants of ``ibw_ctrl``,
which synthesis folds into the register read multiplexer. The minor
revision comes from tie cells, so that a metal-only change can set it.

The module ``ibw_revision`` (instance ``u_ctrl.u_revision``) holds one
``TIEHIx1`` and one ``TIELOx1`` cell for each bit N, named ``tie_high_N``
and ``tie_low_N``. Each bit is wired to the cell of its value, and the
other cell's output stays open. Release 1.8 reads 0x08:

.. list-table::
   :header-rows: 1

   * - Bits
     - Value
     - Wired to
   * - 2:0
     - 0
     - ``tie_low_0`` to ``tie_low_2``
   * - 3
     - 1
     - ``tie_high_3``
   * - 7:4
     - 0
     - ``tie_low_4`` to ``tie_low_7``

Release 1.3 read 0x03, release 1.4 0x04 by its metal-only change, release
1.5 0x05, and releases 1.6 and 1.7 0x06. Release 1.7 is the one release
since 1.2 that kept the value of the release before it.

Synthesis keeps all sixteen cells whole and fails if any is lost. The
layout keeps them too, placed together beside the register read
multiplexer. None is folded into the multiplexer, so each bit is one net
from a tie cell to the multiplexer's gates. To move bit N, cut its net from
the cell that drives it and join it to the open output of the other cell of
its pair. The change redoes metal and vias only.

A release sets the minor revision to its own release number, by a
metal-only change or in the source with a new layout, and changes no other
bit of ``ID``. A change of the device or the major
revision needs a new layout of the cells.

The cells have simulation models beside the clock gate's, which lint, the
benches, the simulator and the four-state run read.
