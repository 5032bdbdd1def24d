Hold buffer recovery
====================

Release 1.0 (run S3) carried 2,088 hold buffers in each partition and
1,912 at the top, 18,616 in all and 12% of its placed cells. The hold kinds
tables of that release (``runs/hold_kinds_release10.rst``) sort them by
source and sink. Three causes stood out in the partition: its inputs took a
minimum delay of 0 (1,007 buffers from input ports, 788 of them on
``wr_data``), the register files' 50 ps hold at ``wdata_in`` against
registers on the same tree (754), and 218 buffers between the accumulator's
value and hold registers. Release 1.1 aims at 1,000 hold buffers a partition
and 10,000 over all levels, with no margin given back.

Minimum input delays
--------------------

``make boundary-arrival`` reads flat timing at the fast corner and gives
the earliest arrival at every partition input against the mean clock
arrival of that copy's own registers. In S3 the write bus reaches
``u_bank0`` 36.4 ps after its registers' mean, and the fields and resets
from each partition's own registers 42.0 ps after (``cmd_fw_map_valid`` at
``u_bank5``). The write bus registers are clocked 22.8 ps before the
partition's registers at the fast corner, and their data takes 59.2 ps from
their clock to the pin::

    u_sched.wr_data[229]$_DFFE_PP_/CLK   278.4
    u_sched.wr_data[229]$_DFFE_PP_/QN    320.8
    u_bank0/input1133/Y                  357.0   (pin at 337.6)
    u_bank0 registers' mean              301.2

Over the trial rebuilds the lowest arrivals were 31.4 ps (shared bus) and
32.2 ps (own registers). Both groups take a minimum delay of 25 ps, 6 ps
below the lowest, for the 4 to 6 ps that flat timing reads worse inside the
partition. The derivation is in the integration notes (Minimum input
delays).

Register file write clocks
--------------------------

The files' ``wdata_in``, ``waddr_in`` and ``wen_in`` come from the value
register of the update pipeline and its entry and valid registers, which
were clocked about 10 ps before the files in S3. With a 40 ps clock to
output at the fast corner, the 50 ps hold, 8 ps of uncertainty and the
flow's 20 ps margin, every write bit took a buffer. The specification now
states that the design never uses a file's read data for an address written
at the same edge (the bypass supplies it), so a write clock that runs ahead
of the read clock is safe, and the files hold ``rdata_out`` between read
edges.

Three branches were tried for the five ``wclk`` pins:

.. list-table::
   :header-rows: 1

   * - Run
     - Branch
     - Lead at FF / SS (ps)
     - View's clock tree paths, slow, min / max (ps)
   * - S3
     - on the register tree
     - -7 to -13 / -11 to -21
     - 134.9 / 187.2
   * - H1
     - a buffer at each pin, fed from the clock pin's net
     - 48 / 100
     - 161.3 / 216.3
   * - (none)
     - a buffer at the clock pin, then a buffer at each pin
     - 11 / 47
     - not written (the ECO stopped on a wiring fault)
   * - H3 to S4
     - a buffer beside the tree's root buffer, fed from the clock pin's
       net where it already ends, then a buffer at each pin
     - 29 / 67
     - 139.2 / 191.3

H1's branch loaded the clock pin's net with about 150 um of wire, which
moved the whole tree, and the view's insertion with it, 24 to 26 ps later.
That is the case that the review warns of: the top balances against the
view, and it aimed 37 ps later in H1. The pin's net runs 66 um from the pin
to the root buffer at the partition's centre, and the files sit 110 um away
at the south edge, so a branch from the pin pays that wire twice. Leaving
the net beside the root buffer keeps the tree within 4 ps of S3 and leads
by 29 ps at the fast corner, which clears the files' hold on all but 11 bits.
The setup cost at the slow corner (67 ps) falls on the write paths, which
are short and not among the partition's worst (those end at the poison
flags, fed from the files' read data). The single-port SRAMs stay on the
tree.

Trials
------

Each trial is a ``make layout`` at the pinned thread counts. Counts are the
hold buffers of the ECO databases. Setup is the flow's slack at the slow
corner after the ECO, and the total is eight partitions and the top.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Partition
     - Top
     - Total
     - Setup, partition / top (ps)
   * - S3
     - 89824f4
     - release 1.0
     - 2,088
     - 1,912
     - 18,616
     - +30.7 / +25.6
   * - H2
     - d13d65c and the minimum delays of 30 and 35 ps
     - input budget alone
     - 1,300
     - 2,244
     - 12,644
     - +64.5 / +35.0
   * - H1
     - the same and the pin-fed write clock branch
     - write clocks lead by 48 ps
     - 654
     - 2,395
     - 7,627
     - +29.7 / +15.9
   * - H3
     - the same with the branch beside the root buffer
     - write clocks lead by 29 ps
     - 639
     - 2,349
     - 7,461
     - +23.3 / +4.6
   * - H4
     - 6dd6d08
     - minimum delays of 25 ps
     - 653
     - 1,912
     - 7,136
     - +26.5 / +17.4
   * - H5
     - H4 and the ECO's setup repair to 25 ps
     - top ECO
     - 653
     - 1,912
     - 7,136
     - +26.5 / +19.4
   * - H6
     - 93880ec
     - 12 um east column, new grid, request input band
     - 653
     - 1,712
     - 6,936
     - +26.5 / +23.5
   * - H7
     - H6 and the read unit's decode gate beside its wire gate
     - paired clock gates
     - 653
     - 2,288
     - 7,512
     - +26.5 / +17.8
   * - H8
     - e21926f and a delay stage on the request registers' clock leaves
     - request registers clocked late
     - 653
     - 1,651
     - 6,875
     - +26.5 / +15.4

The top's setup swung between +4.6 and +35.0 ps over rebuilds that changed
nothing at the top, always on the same paths, from the ``rd_req_`` pins to
the registers of ``u_read``. Sign-off's slack of H4 read +18.3 ps
(``signoff run --only slack``), within 1 ps of the flow. The placer had put
those registers 100 to 175 um west of their pins, toward their loads, so
the 350 ps after the 650 ps input budget went to wire and to hold buffers
whose number changed from build to build. H6 keeps the 31 registers within
two gates of an ``rd_`` input in a 16 um band beside the output registers,
and their paths came to +23.5 ps. The rd_data outputs' hold buffers fell
from 548 (H4) to 37 at the same time.

H7 placed the read unit's decode gate beside its wire gate, so that the two
stages' trees share a leaf. The 233 buffers between them in H4, which sit
there because the gates hang from different taps of the H-tree and the 5%
derates act on the 230 ps of clock that the two paths do not share, fell
to 6. But the top's count rose to 2,288, mostly between the XOR and wire
stages, and its setup fell to +17.8 ps, so the change was not kept. In H6
the same pair holds 3 buffers and the XOR to wire stage about 280.

H8 tried to give the ``rd_req_`` paths the rest of the top's setup aim by
the clock. The 32 registers that capture the ``rd_`` inputs arrive about
10 ps before the registers' mean at the slow corner, and the paths that
they launch keep 108 ps or more, so the tree script put one delay stage
ahead of the two leaves that held 28 of them (aim: 10 ps after the mean).
Their required times moved 13 ps later, but the hold repair at the fast
corner, whose minimum input delay of 0 also counts from the mean, then put
a buffer on those paths, which costs about twice as much at the slow
corner as the clock stage gave at the fast one. The ECO's setup fell from
+23.5 to +15.4 ps (``u_read.in_rebuild``), so the change was not kept. The
input paths sit between the port budgets' setup and hold windows, and a
clock shift only trades one for the other. H8's figures are the flow's, on
a build of its own; it had no sign-off run.

Results
-------

Run S4 is one ``make signoff`` from a clean checkout at b080700 with an
empty build folder (see the runs table).
Its layouts equal those of H6 byte for byte. Run S5, one ``make
signoff`` from a clean checkout at e21926f, gave the same counts (653 and
1,712 in ``make hold-kinds``) and the same sign-off figures. ``make
hold-kinds`` on S4's ECO databases, against release 1.0's tables:

.. list-table:: Partition, by source and by sink
   :header-rows: 1

   * - Hold buffers
     - S3
     - S4
   * - from ``wr_data`` pins
     - 788
     - 288
   * - from ``cmd_`` pins and ``rst_core_n``
     - 219
     - 99
   * - from scan flops (flop to flop and flop to macro)
     - 819
     - 65
   * - from gates
     - 259
     - 198
   * - from ``scan_in``
     - 3
     - 3
   * - to scan flop D and SI pins
     - 1,247
     - 397
   * - to register file ``wdata_in``, ``waddr_in``, ``wen_in``
     - 547
     - 9
   * - to the single-port SRAMs
     - 206
     - 165
   * - to gates
     - 88
     - 82
   * - in all
     - 2,088
     - 653

.. list-table:: Top, by source and by sink
   :header-rows: 1

   * - Hold buffers
     - S3
     - S4
   * - from ``rx_`` pins
     - 835
     - 792
   * - from ``rd_`` pins
     - 26
     - 45
   * - from scan flops
     - 672
     - 164
   * - from gates (S4: 454 full adders of the read unit's XOR stage)
     - 372
     - 707
   * - from other flops and ``scan_in``
     - 7
     - 4
   * - to scan flop D and SI pins
     - 1,521
     - 1,622
   * - to ``rd_data`` and its flags
     - 325
     - 37
   * - to ``ibw_bank`` pins
     - 0
     - 0
   * - to gates and other flops
     - 66
     - 53
   * - in all
     - 1,912
     - 1,712

Over all levels the count falls from 18,616 to 6,936 (8 x 653 + 1,712),
and no top hold buffer ends at a partition pin. What remains:

* The partition's 387 buffers from its inputs, one on nearly every
  ``wr_data`` bit. The input registers at the spine edge are clocked about
  20 ps after the registers' mean, so 25 ps of minimum delay plus the input
  buffer fall a few ps short of the hold, the 8 ps of uncertainty and the
  repair's 20 ps margin. In S3's flat timing at the fast corner such a
  path (``wr_data[229]`` into ``u_bank0``) had 38 ps to spare without its
  three buffers.
* 165 buffers at the single-port SRAMs' ``wd_in``, from the same input
  registers, kept because the SRAMs' ``clk`` stays on the tree (review
  case H3).
* 198 partition buffers behind gates (AO32 129, NOR2 33, AO331 25), which
  were not traced to a cause.
* At the top, the ``rx_`` and ``rd_`` inputs' buffers, which the
  requirements' minimum delay of 0 at the chip's ports asks for.
* 454 top buffers between the read unit's XOR stage (``pair_data``) and
  its wire stage, and others between gated stages on different taps of
  the H-tree (case D5 of the review). Their number moves with the
  placement (about 280 in H6 by a count from the adders' outputs, and more
  in H7).

The partition's view keeps its clock tree paths within 4 ps of release
1.0 (slow: 139.2 and 191.3 ps against 134.9 and 187.2, fast: 81.8 and
114.1 against 77.9 and 111.0), and the top's tree aims at its registers as
before.
