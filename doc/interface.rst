Eldorado-IBW interface
======================

This is the behaviour that you can see at the ports of ``ibw_top``. It is
written so that a testbench can be built from it alone. Every number that a
test needs is given once, here or in the specification's tables that are
referenced by section.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk_core``
     - in
     - Core clock, 1.0 GHz. Everything but the MAC side of the input FIFO.
   * - ``clk_rx``
     - in
     - MAC bus clock, 781.25 MHz, asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - in
     - Core reset, asserted low, asynchronous assertion.
   * - ``rst_rx_n``
     - in
     - MAC-side reset, asserted low, asynchronous assertion.
   * - ``scan_en``
     - in
     - Scan shift enable. Also opens every clock gate while the chains
       shift. Held low in functional mode.
   * - ``scan_mode``
     - in
     - Test mode. Holds the reset synchronizers released. Held low in
       functional mode.
   * - ``scan_in[43:0]``, ``scan_out[43:0]``
     - in, out
     - Scan chains, see the specification, section Scan.

Each reset must be held low for at least 16 cycles of ``clk_rx``
(20.5 ns). Either reset may be asserted at any time, alone or with the
other. What each one clears is listed below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``rst_rx_n`` alone
     - The input FIFO, both its sides and its pointer synchronizers, and the
       aligner. The packet in progress at the page cutter is ended with a
       drop report (a control frame with an acknowledgement of status
       ``CUT``). Beats still in the FIFO are discarded without a report.
     - Rows, pages, stripes, registers, counters, the status stream and the
       read path.
   * - ``rst_core_n`` (alone or with ``rst_rx_n``)
     - Everything: the input FIFO and aligner, every row (all pages are
       lost), every register to its reset value, counters, the status queue,
       queued and in-flight reads. No report or acknowledgement is sent for
       what was in progress.
     - Nothing.

While a reset is asserted, and until the logic behind a port has left reset,
that port accepts no transfer:

* ``rx_ready`` is low while ``rst_rx_n`` is low, and from at most three
  ``clk_rx`` edges after ``rst_core_n`` falls. It rises only after both
  domains have left reset, at least four ``clk_rx`` cycles after the later
  of the two resets rises.
* ``rd_req_ready`` and ``st_valid`` are low while ``rst_core_n`` is low and
  for at least two ``clk_core`` edges after it rises. ``rd_req_ready`` is
  high again within 16 edges.
* After a core reset alone, the MAC may go on with the packet it was
  sending. Its remaining beats arrive without a start and are ignored.
* ``rd_data_valid`` is low while ``rst_core_n`` is low and until a request
  accepted after the reset returns data.

The MAC stream (``rx_``)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``rx_valid``
     - in
     - A beat is offered.
   * - ``rx_ready``
     - out
     - The beat is taken at a rising edge of ``clk_rx`` where both are high.
   * - ``rx_data[255:0]``
     - in
     - 32 bytes. Byte ``i`` is ``rx_data[8*i+7:8*i]``; byte 0 comes first on
       the wire.
   * - ``rx_sop``, ``rx_sop_lane[1:0]``
     - in
     - A packet starts in this beat at byte ``8*rx_sop_lane``.
   * - ``rx_eop``, ``rx_eop_byte[4:0]``
     - in
     - A packet ends in this beat at byte ``rx_eop_byte`` (inclusive).
   * - ``rx_subport[4:0]``, ``rx_ctrl``
     - in
     - Subport and control tag of the packet that starts in this beat.
       Read only with ``rx_sop``.
   * - ``rx_error``
     - in
     - The packet that ends in this beat is bad. Read only with ``rx_eop``.

Packets, control frames included, are 64 to 9,600 bytes long. One beat can
hold the end of one packet and the start of the next, when ``rx_eop_byte``
is below ``8*rx_sop_lane``. Bytes between the end of one packet and the
start of the next, and bytes before a start or after an end, are ignored.
``rx_valid`` may be low between any two beats. A beat with ``rx_valid`` high
must hold its values until it is taken.

Packet handling
~~~~~~~~~~~~~~~

Each packet that is not a control frame is aligned so that its byte 0 is
byte 0 of its first aligned beat, and is cut into pages of four aligned
beats. The last page holds the remaining one to four beats. Every page is
written to one bank at one row, beat ``k`` of the page to word ``k``. A
packet with ``rx_error`` at its end is written and reported like any other,
with the error bit set in its last page report.

A packet is dropped, from the page that cannot get a row onwards, when a new
stripe must open and no row is free. Its remaining beats are discarded. Its
pages before that point have been reported and stay in the buffer until
released. The drop report ends the packet on the status stream.

Stripes
~~~~~~~

A stripe is one row across the eight banks. It belongs to one subport. It
holds up to seven data pages, six while a bank is marked failed, and one
parity page, which is the XOR of the data pages' codewords word by word
(a missing word counts as zero). Page placement is the design's choice
within these rules, which the testbench checks:

1. The pages of a stripe are in one row and in distinct banks.
2. No data page is in the stripe's parity bank. No page of a stripe that
   opened after a ``FAILED_BANK`` write acted is in the failed bank, and
   none is its parity bank.
3. Consecutive stripes of one subport have different parity banks.
4. Consecutive pages of one subport go to the same stripe until it closes.
5. A row is reused only after every data page of its previous stripe has
   been released and its parity page has been written.

A stripe closes when all its data banks are used, when its subport has sent
no page end for ``STRIPE_IDLE`` cycles, when the stripe contexts run short,
or when ``FAILED_BANK`` is written. It never closes while one of its pages
is being written. With up to 16 subports (``OPEN_STRIPES``) sending
one-page packets in turn, no stripe is closed for want of a context, and
with up to 12 subports this holds for packets of any size. With 13 to 16
subports and longer packets, the contexts of full stripes being flushed
can force early closes. The buffer holds up to 448 data
pages (64 rows of seven). With more subports than ``OPEN_STRIPES``,
stripes close early and hold fewer pages each, down to one.

The egress read interface (``rd_``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``rd_req_valid``, ``rd_req_ready``
     - in, out
     - A request is accepted at a rising edge of ``clk_core`` where both are
       high.
   * - ``rd_req_bank[2:0]``, ``rd_req_row[5:0]``
     - in
     - The page, as its page report gave it.
   * - ``rd_req_beats[1:0]``
     - in
     - The page's beat count less one, as its page report gave it.
   * - ``rd_req_op[1:0]``
     - in
     - 0: read. 1: read and release. 2: release. 3: reserved, treated as 2.
   * - ``rd_data_valid``
     - out
     - A beat of read data.
   * - ``rd_data[255:0]``
     - out
     - The corrected data of one word, byte order as on ``rx_data``.
   * - ``rd_data_last``
     - out
     - The last beat of the page.
   * - ``rd_data_err``
     - out
     - The beat holds an uncorrectable error (in a rebuild: in any word that
       was XORed, or a poisoned parity page).
   * - ``rd_data_rebuilt``
     - out
     - The page was rebuilt from the other banks of its row.

A read returns ``rd_req_beats + 1`` beats on consecutive cycles, in word
order. Bytes after the last valid byte of a page's last beat are
unspecified, and every read of the page returns the same bytes. The first
beat is launched at the ninth rising edge after the accepting edge when the
read path is idle, for normal and rebuilt reads alike (``RD_LATENCY`` = 9).
Requests are served in order. A request accepted while an earlier page is
still being returned starts its beats on the cycle after the earlier page's
last beat, or later. ``rd_req_ready`` is low only during reset and while the
request queue (four entries) is full.

A continuous stream of three- and four-beat requests is read at one beat a
cycle, except where a flush write holds a read. A flush write that has
waited 16 cycles for its bank, or any flush write while no row is free or a
page waits for a stripe context, holds the next read of that bank, and any
rebuilt read, until it is granted. Each such flush write leaves at most two
cycles with ``rd_data_valid`` low between two pages, because it takes the
bank in the cycle after the page ahead, and the held read follows one idle
cycle later.

A read of the failed bank is rebuilt from the other members of the row
once the failure has taken effect (see ``FAILED_BANK``). A rebuilt read
holds writes for its beats, and the write path loses those cycles.

The egress must release each reported page exactly once, and read a page
only between its report and its release. A read of any other page returns
unspecified data. A page is live from the edge at which its report is taken
until its release is accepted, and a release of a row with no live page at
its accepting edge is ignored. Any other release counts against one live
page of its row and takes effect after the read of the same request, if
any, has read memory.

Requests meeting on one resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read of a page whose stripe is being flushed
     - The page's own data is returned. The flush waits while the read holds
       the bank.
   * - A release during a read of the same page
     - The release takes effect after every word of the read has been read,
       so the row is not reused under the read.
   * - A release of a row and the report of a page in that row, taken at
       the release's accepting edge
     - The page is live at that edge, so the release counts against it.
   * - A release of a row whose only pages are written but not yet reported
     - It is ignored. Each page becomes live when its report is taken, and
       the row is not reused until the page is released.
   * - A write and a read on one bank in one cycle
     - The read goes first. The write waits a cycle and the write path
       stalls, which can lower the write rate but never changes data.
   * - A rebuilt read and any write or flush
     - The rebuilt read goes first and holds every write and flush for its
       beats.
   * - Two control frames back to back
     - Each acts at its own end, in order. The second is read only after the
       first has been acknowledged.
   * - A reset during a transfer
     - See Clocks and resets. A transfer is either taken whole before the
       reset reaches the port, or not at all.
   * - A counter clear and that counter's events from the ``rd_`` port
     - Each event counts exactly once. Its count edge decides whether it is
       in the acknowledged value or in the restarted counter (see Counters).
   * - A counter clear and accumulator reads of stripes that are open or
       being flushed when the frame ends
     - The order is free. Each read counts exactly once, in the acknowledged
       value or in the restarted counter.
   * - A counter clear and a drop report
     - They cannot meet. Drops of earlier packets are in the acknowledged
       value, and drops of later packets are counted after the clear.
   * - A clear of ``CNT_CTRL`` and its own frame
     - The frame is counted in its own acknowledgement, and the counter
       restarts at 0.
   * - A clear of a counter at its largest value
     - The acknowledgement returns 0xFFFF_FFFF, and the counter restarts from
       the clearing cycle's events.

The status stream (``st_``)
---------------------------

``st_valid``, ``st_ready`` and ``st_data[63:0]`` form a valid/ready stream
in ``clk_core``. A word is taken at a rising edge where both are high.
``st_valid`` and ``st_data`` hold until the word is taken. The stream
carries page reports, drop reports and acknowledgements in stream order:
everything reported for a packet comes before anything reported for a later
packet or control frame. A page is reported only after its last beat and its
stripe map entry have been written, so the egress can read it at once.

.. list-table:: Status word (bits 63:62 give the kind)
   :header-rows: 1

   * - Kind
     - Bits
     - Field
   * - 0, page report
     - 61 / 60
     - first page of its packet / last page of its packet
   * -
     - 59
     - the packet ended with ``rx_error`` (last page only)
   * -
     - 58:54
     - subport
   * -
     - 53:51
     - bank
   * -
     - 50:45
     - row
   * -
     - 44:43
     - beats less one
   * -
     - 42:38
     - index of the last valid byte in the last beat (31 on pages that are
       not the packet's last)
   * -
     - 37:24
     - page sequence number within the packet, from 0
   * - 1, drop report
     - 58:54
     - subport
   * -
     - 53:52
     - reason: 0, no free row; 1, cut by an rx reset
   * -
     - 37:24
     - number of pages of the packet that were reported before the drop
   * - 2, acknowledgement
     - 61:58
     - status: 0 ``OK``, 1 ``ERROR`` (frame ended with ``rx_error``),
       2 ``CUT`` (ended by an rx reset), 3 ``BAD_OP``, 4 ``BAD_ADDR``,
       5 ``REFUSED``
   * -
     - 57:50
     - tag
   * -
     - 49:42
     - opcode
   * -
     - 41:34
     - register address
   * -
     - 31:0
     - value: 0 for every status but ``OK``. Otherwise the register as read
       after the frame acted, except that a counter write returns the count
       from before its clear.

Unlisted bits are zero.

Control frames
--------------

A packet with ``rx_ctrl`` at its start is a control frame. It is never
written to a bank and gets no page report. Its first aligned beat holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - opcode: 1 write, 2 read
   * - 15:8
     - register address
   * - 23:16
     - tag, returned in the acknowledgement
   * - 63:32
     - value, for a write

The rest of the frame is discarded. The frame acts only at its end, and only
if ``rx_error`` is low there. It gets exactly one acknowledgement, in stream
order, after every report of earlier packets. Packets after the frame are
held until the acknowledgement has been queued. A frame that ends with
``rx_error`` or is cut by an rx reset changes nothing and is acknowledged
with ``ERROR`` or ``CUT``. A frame cut by a core reset gets no
acknowledgement.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - read
     - 0x1B57_0108
     - device and revision
   * - 0x01
     - ``FAILED_BANK``
     - read, write
     - 0
     - bit 3 valid, bits 2:0 bank
   * - 0x02
     - ``STRIPE_IDLE``
     - read, write
     - 256
     - bits 15:0, idle cycles before an open stripe closes; 0 turns the idle
       close off
   * - 0x03
     - ``ERR_INJECT``
     - read, write
     - 0
     - see below
   * - 0x10
     - ``CNT_CORRECTED``
     - read, clear
     - 0
     - corrected words: read returns and accumulator reads
   * - 0x11
     - ``CNT_UNCORRECTABLE``
     - read, clear
     - 0
     - uncorrectable words: read returns and accumulator reads
   * - 0x12
     - ``CNT_REBUILT``
     - read, clear
     - 0
     - rebuilt pages
   * - 0x13
     - ``CNT_DROPPED``
     - read, clear
     - 0
     - drop reports
   * - 0x14
     - ``CNT_CTRL``
     - read, clear
     - 0
     - control frames acknowledged, this one included

A write to ``ID``, or a read or write of an unlisted address, is refused
with ``BAD_ADDR``. An opcode other than 1 or 2 gets ``BAD_OP``. Bits that a
register does not define read as zero.

``ID``
~~~~~~

Bits 31:16 hold the device, 0x1B57. Bits 15:8 hold the major revision and
bits 7:0 the minor revision.

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
   * - 1.0
     - 0x1B57_0100
   * - 1.1
     - 0x1B57_0100 (a layout release, with the RTL of 1.0)
   * - 1.2
     - 0x1B57_0102
   * - 1.3
     - 0x1B57_0103
   * - 1.4
     - 0x1B57_0104 (a metal-only change of release 1.3's layout)
   * - 1.5
     - 0x1B57_0105 (a new layout of the top, with release 1.4's function)
   * - 1.6
     - 0x1B57_0106 (new layouts of both levels, with three defects mended)
   * - 1.7
     - 0x1B57_0106 (new layouts of both levels, with release 1.6's function)
   * - 1.8
     - 0x1B57_0108 (a new layout of the top, with release 1.7's function)

A release made by a metal-only change can move the minor revision and
nothing else. The device and the major revision change only with a new
layout of the cells, and a new layout may keep them, as releases 1.5 to 1.8
do.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - A metal-only change
   * - 31:16
     - device
     - keeps it
   * - 15:8
     - major revision
     - keeps it
   * - 7:0
     - minor revision
     - may set any bit either way

The minor revision names the release of the chip's logic that you are
talking to. From release 1.2 on, every release sets it to its own release
number, a metal-only release included, so you can tell a chip with a late
fix from one without it by reading ``ID``. Release 1.7 is the one release
since 1.2 that kept the value of the release before it: it reads
0x1B57_0106, as release 1.6 does.

Counters
~~~~~~~~

Counters are 32 bits and stop at their largest value. A returned beat
counts once, however many partitions corrected it, and every beat of a
rebuild that meets a poisoned parity page counts as uncorrectable. An
accumulator word with a double error counts at each later read of it.

A write (opcode 1) to a counter reads and clears it when the frame acts,
whatever the frame's value field holds. It is acknowledged ``OK`` with the
count from just before the clear, and the counter restarts from the events
counted in the clearing cycle. The values acknowledged by successive clears
and a later read therefore add up to every event exactly once. A read
leaves the counter as it is. A clear of a counter that has stopped at its
largest value returns 0xFFFF_FFFF, and the counter restarts from the
clearing cycle's events.

The frame acts at one rising edge of ``clk_core``, the clearing edge. An
event that is counted at an earlier edge is in the acknowledged value, and
one that is counted at the clearing edge or later stays in the restarted
counter. A read returns the events counted before the edge at which the
frame acts. Each kind of event is counted a fixed number of ``clk_core``
edges after it shows at the ports:

.. list-table::
   :header-rows: 1

   * - Counter
     - Event at the ports
     - Counted at
   * - ``CNT_CORRECTED``, ``CNT_UNCORRECTABLE``
     - An ``rd_`` beat that carried a corrected or an uncorrectable word
     - The fourth edge after the edge that presented the beat
   * - ``CNT_REBUILT``
     - The last beat of a rebuilt page (``rd_data_last`` and
       ``rd_data_rebuilt`` high)
     - The third edge after the edge that presented the beat

With ``st_ready`` high and nothing else in the status queue, the
acknowledgement of a clear is presented on ``st_`` at the second edge after
the clearing edge. For such an acknowledgement presented at edge K, a
corrected or uncorrectable beat presented at edge K-7 or earlier is in the
acknowledged value, and one presented at K-6 or later is not. For the last
beat of a rebuilt page the bounds are K-6 and K-5.

The partitions' accumulator reads happen at stripe writes and flushes, which
the ports do not show. A stripe's flush runs whether or not a frame is in
progress, and the frame acts without waiting for it. For accumulator reads
of stripes that are open or being flushed when the frame ends, the order is
free: each read counts exactly once, either in the acknowledged value or in
the restarted counter. Reads of stripes that were flushed before the frame
ended are in the acknowledged value, and reads of stripes opened after the
acknowledgement are not.

A drop report never meets a clear. The frame acts only once the allocator is
idle, after every report of earlier packets has left it, and each drop is
counted at the edge after its report leaves the allocator, which is at least
one edge ahead of the clearing edge. Packets after the frame are held until
the acknowledgement has been queued. Every drop of an earlier packet is
therefore in the acknowledged value, and every drop of a later packet is
counted after the clear.

``CNT_CTRL`` counts a frame when its acknowledgement is queued, after the
frame has acted. A read returns the count with its own frame included, and
so does a clear: the clearing frame is counted in its own acknowledgement
and not again. The counter restarts at 0, so a read that follows the clear
at once returns 1.

A clear frame that ends with ``rx_error`` or is cut by an rx reset changes
nothing and is acknowledged with ``ERROR`` or ``CUT`` and a value of 0. A
frame cut by a core reset gets no acknowledgement, and the core reset clears
every counter.

``FAILED_BANK``
~~~~~~~~~~~~~~~

A write with bit 3 set marks a bank failed. When the frame acts, the bank is
excluded from every stripe opened from then on, and every open stripe is
closed. Once all stripes that were open or flushing at that moment have
written their parity pages, the mark takes effect: reads of the failed bank are rebuilt,
and the frame is acknowledged. Between acting and the acknowledgement, reads
of the failed bank are normal reads.

With ``st_ready`` high, the acknowledgement is presented at most 1,460
``clk_core`` edges after the edge at which the frame acts, whatever the
egress reads, because each bank then has at most the last flush write of
one stripe and 16 whole stripes to flush (one for each accumulator slot),
and each flush write waits at most 20 cycles for reads (16, then the rest of
a four-beat page). The frame acts only once the packets ahead of it have
been written, which continuous reads of their banks can put off.

With no bank marked, a write with bit 3 clear is ignored and acknowledged
``OK`` with a value of 0.

The mark clears only with the core reset. While a bank is marked, every
write to ``FAILED_BANK`` is refused, whatever bit 3 holds. A second mark and
a write with bit 3 clear are both acknowledged ``REFUSED`` with a value of 0,
and neither changes the mark, the stripes or any read. A read still returns
the marked bank with bit 3 set.

``ERR_INJECT``
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - bank
   * - 4:3
     - lane (64 data bits and their 8 check bits)
   * - 5
     - 0: the bank's memory; 1: the bank's parity accumulator
   * - 12:6, 13
     - first bit to flip (0 to 63 data, 64 to 71 check) and its enable
   * - 20:14, 21
     - second bit and its enable
   * - 31
     - armed

While armed, the next data word written to the bank's memory, or the next
value written to its accumulator, has the chosen bits of the chosen lane
inverted after encoding. A bit named in both fields is inverted once. Only
that copy is affected: data written to memory is XORed into parity
uncorrupted. Flush writes are never affected. The register then reads with
bit 31 clear.

Throughput
----------

With 65-byte packets sent back to back on any number of subports,
``st_ready`` high, and each page read and released by one request as soon
as it is reported, in report order, at least 883 beats are written and at
least 883 read in every 1,000 consecutive ``clk_core`` cycles. The write
path takes at most one aligned beat a cycle.

Changes from release 1.1
------------------------

Release 1.2 changes two registers and nothing at the pins:

* A write to one of the five counters reads and clears it, where release 1.1
  refused it with ``BAD_ADDR``.
* ``ID`` reads 0x1B57_0102, where releases 1.0 and 1.1 read 0x1B57_0100.

Changes from release 1.2
------------------------

Release 1.3 changes one register and nothing at the pins:

* ``ID`` reads 0x1B57_0103, where release 1.2 read 0x1B57_0102.

Changes from release 1.3
------------------------

Release 1.4 is a metal-only change of release 1.3's layout. It changes two
registers and nothing at the pins:

* While a bank is marked, a ``FAILED_BANK`` write with bit 3 clear is refused
  with ``REFUSED`` and a value of 0, as a second mark is. Release 1.3
  acknowledged it ``OK`` with the register's value although the mark stayed,
  so the status did not show that the request had failed.
* ``ID`` reads 0x1B57_0104, where release 1.3 read 0x1B57_0103.

Changes from release 1.4
------------------------

Release 1.5 lays the top out again with release 1.4's function in the
source. It changes one register and nothing at the pins:

* ``ID`` reads 0x1B57_0105, where release 1.4 read 0x1B57_0104. The device
  and the major revision are unchanged.

Every other register and port behaves as in release 1.4. A ``FAILED_BANK``
write with bit 3 clear while a bank is marked is still refused with
``REFUSED`` (Changes from release 1.3).

Changes from release 1.5
------------------------

Release 1.6 mends three defects of release 1.5 and lays both levels out
again. Nothing changes at the pins:

* A release counts only against pages whose reports have been taken. In
  release 1.5 a page was counted live from its write, so releases of rows
  with no reported page could free a row that held a page still waiting on
  the status stream, and a new stripe could then overwrite it.
* A new stripe's parity bank is the bank, other than the subport's previous
  parity bank and the failed bank, with the lowest free accumulator slot,
  the first after the previous parity bank where banks tie. In release 1.5
  it was the next bank after the previous one, so subports whose rotations
  met flushed on one bank, and with 12 to 16 subports their stripes could
  be closed after one page and packets dropped for want of a context.
* An accumulator word read through the update bypass is decoded and
  corrected as a read of the register file is, so a double error counts in
  ``CNT_UNCORRECTABLE`` and poisons the parity page at each later read of
  the word, and a single error is corrected and counted once. Release 1.5
  decoded only reads of the register file.
* ``ID`` reads 0x1B57_0106, where release 1.5 read 0x1B57_0105.

Changes from release 1.6
------------------------

Release 1.7 changes nothing at the ports or registers. ``ID`` still reads
0x1B57_0106.

Changes from release 1.7
------------------------

Release 1.8 changes nothing at the ports and one register:

* ``ID`` reads 0x1B57_0108, where release 1.7 read 0x1B57_0106.
