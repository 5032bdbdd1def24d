Eldorado-IBW integration notes
==============================

``ibw_top`` is delivered as one hardened block of 441.072 x 338.580 um that
holds eight copies of the hardened partition ``ibw_bank``. The chip places
sixteen copies of ``ibw_top``, one for each 200GbE port. What is seen at its
ports is specified in the interface document. These notes give what you
need to place, connect, power and test the block, and how to rebuild the
views that you receive.

Figures marked R4 and R5 come from the first routed databases of the
partition and the top, and those marked S4 from the layouts of release 1.1
(see the table of runs). Run S5, the release's own build from an empty
folder, recorded the same sign-off figures as S4. The power and drop
figures below are still S4's. Release 1.3's own (run S8, corners K7) and
release 1.4's (run S9, corners K8), which are equal, are in the release
history. Each of their drops lies within 0.09 points of these and their
power within 0.34%, and the die and pins are the same. Release 1.5's are
in the release history, as are release 1.6's and 1.7's, and release
1.8's are in the README's targets table.

Release 1.8
-----------

Release 1.8 lays the top out again with release 1.7's function, so that
the top's hold buffers fall back under their aim, and ``ID`` reads
0x1B57_0108 (interface, Changes from release 1.7). The top's clock gates
now hang no later than their aims on the top's tree (specification, Clock
trees and power). Nothing else changes at the ports, the registers, the
pins or the outlines. The egress and the queue manager see no change but
``ID``.

The partition is release 1.7's layout, and its GDS, netlist, SPEF, LEF and
Liberty views are release 1.7's. Every mask of the top outside the
partitions is new, so a chip built with release 1.7 takes the top's mask
set. Replace the top's GDS, netlist, SPEF, LEF and Liberty views, check the
commit in each ``MANIFEST``, and balance the chip's clock tree against the
top's new Liberty view, whose insertion delay changed with its tree.

The top's own chains are stitched again by location: the four ``clk_rx``
chains hold 1,094 or 1,095 flops and the eight ``clk_core`` chains 1,133
or 1,134 (S14). Their number, clocks and pins are unchanged, and the
partitions' chains are release 1.7's. Test patterns for the top must be
generated again.

The top's spare groups are laid anew at release 1.3's share, mix and
distance, and every spare is free. The next metal-only change starts from
release 1.8's layout, whose checksums the release records.

Release 1.7
-----------

Release 1.7 lays both levels out again with release 1.6's function, so
that flat timing meets its +20 ps of setup again. Inside each partition a
word read through the accumulator's update bypass is now corrected from a
syndrome register loaded beside the value register, and the partition's
timing ECO repairs setup to a wider margin (specification, Flat timing).
Nothing changes at the ports, the registers, the pins or the outlines, and
``ID`` still reads 0x1B57_0106 (interface, Changes from release 1.6). The
egress and the queue manager see no change.

Every mask of both levels is new, so a chip built with release 1.6 takes
the whole mask set of the top and of the partition. Replace the GDS,
netlist, SPEF, LEF and Liberty views of both levels, check the commit in
each ``MANIFEST``, and balance the chip's clock tree against the new
Liberty views' insertion delays. The top's synthesized netlist is release
1.6's, but its cells are placed and routed again.

Each partition holds 64 more flops (the syndrome register and the hold
register's syndrome), so its four scan chains hold 496 or 497 flops, where
release 1.6's held 480 or 481. The top's chains are unchanged in number and
length. Test patterns must be generated again.

The spare groups are laid anew at release 1.3's share, mix and distance,
and every spare is free. The next metal-only change starts from release
1.7's layout, whose checksums the release records.

Release 1.6
-----------

Release 1.6 mends three defects of release 1.5 and lays both levels out
again from the source through every stage. A release now counts only
against pages whose reports have been taken, a new stripe's parity bank
follows the accumulators' free slots, and accumulator words read through
the update bypass are corrected and counted. ``ID`` reads 0x1B57_0106
(interface, Changes from release 1.5). The egress and the queue manager
see no change for traffic that follows the interface, except that a
release of a row with no reported page is now ignored.

Every mask of both levels is new, so a chip built with release 1.5 takes
the whole mask set of the top and of the partition. Nothing changes at the
ports, the pins or the outlines. Each level's sign-off run holds its ports,
pins, pin order and outline against its start DEF in ``flow/start/``
(``[frozen]``), and the partition now places its pins by name from that
DEF, as the top does. The dies stay 441.072 x 338.580 um and 90.072 x
135.000 um, and the SDC files are release 1.4's (``constraints/`` is
unchanged since 3fdd323).

Replace the GDS, netlist, SPEF, LEF and Liberty views of both levels, and
check the commit in each ``MANIFEST``. The Liberty views carry the new
layouts' insertion delays, so balance the chip's clock tree against them
again.

The scan chains of both levels are stitched again by location. Their
number, clocks and pins are unchanged (44 chains at the top, four in each
partition). The top's own 12 chains hold 1,094 to 1,134 flops, up to 27
more than in release 1.5, since the row table adds 213 flops, and each
partition chain holds 480 or 481. Test patterns must be generated again.

The spare cell groups of both levels are laid anew at release 1.3's share,
mix and distance, and every spare is free. The next metal-only change
starts from release 1.6's layout, whose checksums the release records
(specification, Spare cells and metal-only changes).

Release 1.5
-----------

Release 1.5 lays the top out again from the source, which now holds
release 1.4's function, through every stage from the floorplan to the
timing ECO. ``FAILED_BANK`` refuses a write with bit 3 clear while a bank
is marked, as in release 1.4, and ``ID`` reads 0x1B57_0105 (interface,
Changes from release 1.4).

Every mask of the top is new. Its cells are placed again and its clock
tree, grid, wires and fill are drawn again, so a chip built with release
1.4 or 1.3 takes the whole mask set of the top, base layers included. The
partition's layout inside it is unchanged.

Nothing changes at the ports, the pins or the outline. The top's sign-off
run holds its ports, pins, pin order and outline against
``flow/start/ibw_top.def`` (``[frozen]``). That start was written from
release 1.2's layouts and held release 1.3, whose pins release 1.4 kept.
The die stays 441.072 x 338.580 um, and the SDC files are release 1.4's
(``constraints/`` is unchanged since 3fdd323).

Replace the top's GDS, netlist, SPEF and Liberty views, take its LEF from
the same folder, and check the commit in its ``MANIFEST``. A netlist, SPEF
or Liberty view of release 1.4 does not match the new GDS. The Liberty
views carry the new layout's insertion delay, so balance the chip's clock
tree against them again. The partition's DEF, netlist, SPEF, LEF and
Liberty views equal release 1.4's byte for byte (run S10), and they need
not be replaced.

The top's scan chains are stitched again by location, so the flops that
each chain passes through and their order change. Their number, clocks,
pins and lengths stay as they were (44 chains, the top's own 1,094 to
1,107 flops long, run X3). Test patterns of release 1.4 must be generated
again.

The top's spare cell groups are laid anew at release 1.3's share, mix and
distance, and every spare is free. The refusal is now made of synthesized
gates, and no spare drives logic. The next metal-only change starts from
release 1.5's layout, whose checksums the release records (specification,
Spare cells and metal-only changes).

Release 1.4
-----------

Release 1.4 is a metal-only change of release 1.3's top. ``FAILED_BANK``
refuses a write with bit 3 clear while a bank is marked, and ``ID`` reads
0x1B57_0104 (interface, Changes from release 1.3). Nothing changes at the
ports, the pins, the outline or the SDC files.

Only the top's signal wiring on M1 to M4 changes, so a chip whose base
layers are built from release 1.3 takes the new masks for M1, V1, M2, V2,
M3, V3 and M4 alone. Every cell, the fill and tap cells, the supply grid
and every layer from V4 up are release 1.3's. The top's sign-off run holds
the ECO'd top to release 1.3's base layers, pins, pin order and outline,
and to its M5 to M9 and V4 to V9 (``[frozen]``).

Replace the top's GDS, netlist, SPEF, LEF and timing views, and check the
commit in its ``MANIFEST``. The partition's views are release 1.3's,
byte for byte, and need not be replaced. The netlist of the top has one
more net (the used spare's output) and no other cell, and the spare
``spare_39_nand_0`` now drives logic. The spare cell groups keep every
other cell free for the next change (specification, Metal-only change of
release 1.4).

Release 1.3
-----------

Release 1.3 lays both levels out again from the source, which now holds
release 1.2's function. For chip integration only the views change. The
ports, the pin shapes, their layers and their order and both outlines are
release 1.2's, which each level's sign-off run checks against release
1.2's own layouts (``[frozen]`` with ports, pins, pin order and outline).
The SDC files are unchanged.

Replace every view of both levels, the partition's included, and check the
commit in each ``MANIFEST``. A netlist, SPEF or Liberty view of an earlier
release does not match the new GDS.

Two things are new inside the block:

* Spare cell groups at both levels, for a late fix by a change of metal
  only. The specification (Spare cells and metal-only changes) gives their
  mix, grid and use. Every spare instance's name starts with ``spare_``.
  Their gates have open outputs and tied inputs, and their flops sit in the
  scan chains, so the chains are longer than in release 1.2 by the spare
  flops.
* ``ID`` reads 0x1B57_0103. Its low byte, the minor revision, comes from tie
  cells that a metal-only change can rewire (interface, ``ID``). Read
  ``ID`` to tell a metal-only release from the one before it.

Release 1.2 changed two registers (interface, Changes from release 1.1) by
an engineering change on the routed top of release 1.1, with the pins and
outline unchanged.

Hand-off views
--------------

Each level is handed off as one folder of views. You rebuild them from a
checkout with::

    make handoff
    make check-handoff

``make handoff`` writes the views of each level into
``build/handoff/<level>/``, from each level's final database. ``make
check-handoff`` compares the views
with each other and with the layout that they come from. It checks the
LEF's outline and pins against the DEF, the GDS and the netlist's ports,
the timing of each Liberty view against the flow's own timing of the same
database at that corner, and the MANIFEST against the files.

.. list-table::
   :header-rows: 1

   * - View
     - File (``ibw_top``; ``ibw_bank`` alike)
     - Contents
   * - GDS
     - ``ibw_top.gds``
     - the final layout, with the partition's GDS merged in
   * - LEF
     - ``ibw_top.lef``
     - abstract: outline, pins, supply pins and blocked layers
   * - Liberty
     - ``ibw_top_slow.lib``, ``ibw_top_typical.lib``, ``ibw_top_fast.lib``
     - timing view of one corner each
   * - netlist
     - ``ibw_top.v``
     - the final netlist, with the partitions as instances of ``ibw_bank``
   * - SPEF
     - ``ibw_top_slow_max.spef``, ``ibw_top_fast_min.spef``
     - parasitics for setup at the slow corner and for hold at the fast
       corner
   * - SDC
     - ``sdc/ibw_top.func.sdc``, ``sdc/ibw_top.shift.sdc``,
       ``sdc/ibw_top.sdc``
     - one file for each mode, each sourcing the common ``ibw_top.sdc``
   * - MANIFEST
     - ``MANIFEST``
     - every file of the folder with its size, its sha256 and the commit
       that wrote it

Each Liberty view is written in a session that loads only its own corner.
With several corners loaded, the fast view took the slow clock-to-output
and hid hold misses one level up. The views are also written from
constraints without ``set_driving_cell``, because the view would count the
driving cell into every arc and read hold about 25 ps better than it is.

The kit's extraction rules hold a single model, so the slow-max and the
fast-min SPEF come from one extraction and are the same file under two
names. The SRAMs have typical timing views only, so every timing figure
that passes through them is an estimate (see the specification, section
Timing budgets).

The common SDC takes the mean clock arrival at the block's registers from
a procedure that the sign-off command installs (``/opt/signoff/sdc.tcl``).
Your timer needs that file, or the port budgets rewritten as plain delays
against the clocks.

Check the commit in ``MANIFEST`` against the one you expect before you use
a folder. A commit that ends in ``-dirty`` was built from a checkout with
changes that were not committed.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Function
     - Place (S4)
   * - ``clk_core``
     - 1.0 GHz in ``func``, 100 MHz in ``shift``. Clocks everything but
       the write side of the input FIFO. Its tree runs up the centre
       channel to the spine.
     - south edge, x = 229.692 um, M5
   * - ``clk_rx``
     - 781.25 MHz in ``func``, asynchronous to ``clk_core``, 100 MHz in
       ``shift``. Clocks the write side of the input FIFO and its
       synchronizers.
     - west edge, y = 158.700 um, M4
   * - ``rst_core_n``
     - core reset, asserted low, asynchronous assertion
     - west edge, y = 177.424 um, M6
   * - ``rst_rx_n``
     - MAC-side reset, asserted low, asynchronous assertion
     - west edge, y = 159.504 um, M6

The constraints allow 30 ps of setup and 8 ps of hold uncertainty on each
clock, which must cover the jitter that the chip's clocks bring. The port
budgets count from the mean clock arrival at the block's own registers, and
the Liberty views carry the block's insertion delay. Balance the chip's
clock tree against that delay, as the top balances its tree against its
partitions.

Each reset pin enters an ``ibw_reset_sync`` in its own domain, which
asserts at once and releases after two edges, and reaches the other domain
through a two-flop ``ibw_sync``. The core reset is registered once more for
the top and once for each partition, so the partitions get a synchronous
reset from the top. Either reset may be asserted alone and at any time.
Hold each one low for at least 16 ``clk_rx`` cycles (20.5 ns). The
specification derives that length in its section Clocks and resets, and
the interface document lists what each reset clears.

The asserted reset also forces four outputs low without a clock, so that
no transfer is taken at the edge where a reset asserts. ``rst_core_n``
gates ``rd_req_ready``, ``rd_data_valid`` and ``st_valid``, and
``rst_rx_n`` gates ``rx_ready``. These are combinational arcs from an
asynchronous input to an output. The block's constraints bound each within
one period of the output's clock. The logic that receives these outputs
must accept a low that starts between clock edges.

In test, ``scan_mode`` held high keeps both reset synchronizers released,
so the chains shift through them.

Ports and pins
--------------

Every port is timed with a ``BUFx4_ASAP7_75t_L`` driving each input and a
load of 5 fF on each pin. Minimum delays are 0, so each side of the
boundary closes its own hold. Place the register or buffer that meets each
pin next to it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge and place (S4)
     - Layers
     - Clock
     - Delay outside the block
   * - ``rx_``
     - 274
     - west edge, y = 139.40 to 197.52 um
     - M4, M6
     - ``clk_rx``
     - 575 ps of 1,280, inputs and ``rx_ready``
   * - ``clk_rx``, ``rst_core_n``, ``rst_rx_n``
     - 3
     - west edge, among the ``rx_`` pins
     - M4, M6
     -
     -
   * - ``rd_``
     - 275
     - east edge, y = 145.94 to 189.33 um
     - M4, M6
     - ``clk_core``
     - 650 ps of 1,000, inputs and outputs
   * - ``st_``
     - 66
     - north edge above the west end column, x = 30.74 to 34.32 um
     - M5, M7
     - ``clk_core``
     - 400 ps of 1,000, outputs and ``st_ready``
   * - ``scan_``
     - 90
     - south edge, x = 2.03 to 439.02 um
     - M5, M7
     - the chain's clock
     - a fifth of the period (200 ps for ``clk_core`` chains and 256 ps
       for ``clk_rx`` chains in ``func``, 2 ns in ``shift``)
   * - ``clk_core``
     - 1
     - south edge, below the centre channel
     - M5
     -
     -

In ``shift`` the functional ports keep their functional budgets. The pins
of each interface are placed inside a region that the floorplan gives it.
On the west and east edges that region is the spine band, y = 139.32 to
199.26 um. On the north edge it ends at x = 34.32 um, and on the south edge
it is the whole edge. Positions within a region can move when the layout
is rebuilt, so take them from the LEF of the folder you receive.

Partition port budgets
----------------------

Every ``ibw_bank`` port that carries data is registered at the partition's
spine edge. The command bus and the write bus (``cmd_*``, ``wr_data``) and
the synchronous ``rst_core_n`` come from registers in ``ibw_sched`` and the
core reset logic at the spine centre. The return (``ret_*``) goes to the
XOR stage register on the spine. Each of these paths therefore crosses the
partition boundary once, and the 1,000 ps cycle is split between the two
levels at that boundary.

Both levels count their port delays from the mean clock arrival at their
own registers, and the top's clock tree is balanced against the insertion
delay that the partition's timing view gives. The two shares then add up to
one period when the partition and top latencies match.

.. list-table::
   :header-rows: 1

   * - Path
     - Top share
     - Partition share
     - Partition budget (SDC)
   * - spine register to partition input register
     - 550 ps: clock to output, spine wire to the farthest partition,
       buffer tree to eight partitions
     - 420 ps: input buffer and the short wire to the edge register
     - input delay 550 ps
   * - partition return register to spine XOR register
     - 550 ps: spine wire from the partition to its column pair's XOR
       register, setup
     - 420 ps: clock to output and output buffer
     - output delay 550 ps

The partition share is the period less the top share and the 30 ps setup
uncertainty (1,000 - 550 - 30 = 420 ps). The top takes the larger share
because its side holds the long wires. The farthest partition's pins lie
about two partition widths and two channels (roughly 210 um) from the spine
centre, and ``wr_data`` fans out to all eight partitions. Inside the
partition the port registers sit within a few microns of their pins.

The partition's ports take the top's drive and load, and its scan ports a
fifth of the period at each end (200 ps in ``func``, 2 ns in ``shift``).

Minimum input delays
~~~~~~~~~~~~~~~~~~~~

A minimum delay of 0 at the partition's inputs made each partition buffer
nearly every ``wr_data`` and ``cmd_`` bit for hold, although the top's data
cannot arrive that early: it leaves a register, passes an inverter and the
spine's wire, and enters the partition's own input buffer. The partition
inputs therefore take a minimum delay of 25 ps from its registers' mean
clock arrival. The value is the top's earliest arrival at any of the eight
partitions at the fast corner, less 6 ps because flat timing reads hold
inside the partition 4 to 6 ps worse than its views. ``make
boundary-arrival`` measures the arrival in flat timing, against the
registers of the partition copy that the pin belongs to, so the skew
between the top's registers and each partition's at the fast corner is
taken in (the top's tree is balanced at the slow corner). The shared
command and write bus and the fields and resets that each partition gets
from registers of its own are measured apart.

.. list-table:: Earliest arrival at the fast corner, ps after the partition registers' mean
   :header-rows: 1

   * - Inputs
     - Release 1.0 (S3)
     - Lowest of the trial rebuilds
     - This release (H6)
     - Minimum delay
   * - shared bus (``wr_data``, ``cmd_rd_``, ``cmd_wr_``, ``cmd_upd_``,
       ``cmd_inj_``)
     - 36.4 (``wr_data``, ``u_bank0``)
     - 31.4
     - 39.5 (``wr_data``, ``u_bank0``)
     - 25
   * - own registers (``cmd_fl_``, ``cmd_fw_``, ``rst_core_n``)
     - 42.0 (``cmd_fw_``, ``u_bank5``)
     - 32.2
     - 37.2 (``cmd_fw_``, ``u_bank3``)
     - 25

In S3 the write bus registers are clocked 22.8 ps before the partition's
registers at the fast corner, and their data reaches the pin 59.2 ps after
their own clock, which gives the 36.4 ps. The bus registers sit over the
pins of ``u_bank0`` and ``u_bank4``, so those two set the shared bus's
value, and no placement of the registers can bring their data much earlier
than a register's clock to output and one inverter. The minimum delay keeps
6 ps below the lowest arrival of every rebuild, so the partition's hold
repair keeps its own 20 ps margin at the pins, and the top needs no buffer
there (the hold kinds table shows none at ``ibw_bank`` pins). If a top
layout brings data earlier than the minimum delay plus 6 ps, lower the
value in ``constraints/ibw_bank.sdc`` and in the ``[[timing.port]]``
entries of ``signoff/ibw_bank.toml`` together.

If placed timing shows that one side needs more, move the split in both
``constraints/ibw_bank.sdc`` and the partition's ``[[timing.port]]`` entries
in ``signoff/ibw_bank.toml``, and check the top's spine paths against the
new share with flat timing.

Power and IR drop
-----------------

The top's own cells and its eight partitions share one supply pair, VDD and
VSS, which enters from above through bumps onto the top's M9 straps. The
top's grid has M1 and M2 rails and M5 and M6 straps for its own cells, M7
straps 0.544 um wide in VDD and VSS pairs at an 8.352 um pitch that also
land on the partitions' M6 supply pins, with one pair on every partition's
centre line, M8 straps 1.36 um wide at a 4.8 um pitch for each rail, and M9
straps 1.8 um wide, four under each bump column of their rail.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Source
   * - ``ibw_bank``, each
     - 39.07 mW, of which 4.49 mW in its standard cells and the rest in
       the SRAMs at the requirements' figures
     - whole sign-off run S4, typical corner, activity of the partition
       bench's workload run
   * - ``ibw_top``, its own cells
     - 30.8 mW
     - the same, 343.3 mW in all less the eight partitions
   * - ``ibw_top``, in all
     - 343.3 mW
     - whole sign-off run S4, typical corner, the top's workload run for
       its own cells and the partition's run for each partition

The 2% static drop that the requirements allow on each rail is shared
between the levels, because the partition's grid hangs from the top's and
the two drops add. The analysis holds the supply ideal at each bump, so the
drop in the package and in the chip's bumps lies outside the 2%.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
     - Measured
   * - ``ibw_bank``
     - 0.5%
     - 3.5 mV
     - VDD 0.25% (1.77 mV), VSS 0.24% (1.65 mV), run S4
   * - ``ibw_top``
     - 1.5%
     - 10.5 mV
     - VDD 0.80% (5.62 mV), VSS 0.47% (3.30 mV), run S4
   * - both
     - 2%
     - 14 mV
     - VDD 1.06%, VSS 0.71%, run S4

These are the typical corner's figures, which sign-off judges. At the slow
corner (0.63 V) the top reads 0.80% on VDD and 0.58% on VSS and the
partition 0.25% and 0.24%, 1.05% and 0.82% together. At the fast corner
the top reads 0.88% and 0.41%, and the sums are 1.15% and 0.67% (power and
IR runs at SS and FF on the build of run S5, run K4). Those runs count
each partition with its own run's typical power.

The top expects one bump array for each rail at a 40 um pitch, with the
rails' columns 20 um apart, so that every partition's centre line lies
about 10 um from a VDD and a VSS column. Each pad is 16 um across and sits
over four M9 straps of its rail, 2.25 and 6.75 um to either side of its
centre. In R0 the pad centres, in the block's own coordinates, are:

.. list-table::
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
     - Bumps
   * - VDD
     - 28.72 + 40 i, i = 0 to 10
     - 24.32 + 40 j, j = 0 to 7
     - 88
   * - VSS
     - 48.72 + 40 i, i = 0 to 9
     - 24.32 + 40 j, j = 0 to 7
     - 80

The IR analysis models each pad by source points every 2 um along the
straps under it, 2,816 for VDD and 2,560 for VSS. They stand in
``signoff/ibw_top.power.toml``, which ``make power-sources`` writes from
the top's grid and ``make check-power-sources`` compares with the layout.

Scan
----

Scan is full. Every flop is on a chain except those inside the reset
synchronizers. ``scan_en`` shifts the chains and opens every clock gate.
Hold ``scan_mode`` high in capture and in shift.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
     - ``scan_mode``
   * - ``func``
     - ``clk_core`` 1.0 GHz, ``clk_rx`` 781.25 MHz
     - 0
     - 0
   * - ``shift``
     - both 100 MHz from their own pins
     - 1
     - 1

.. list-table:: Chains
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Level
     - Clock
     - Flops (R5, R4)
   * - 3:0
     - top
     - ``clk_rx``
     - 1,094 or 1,095
   * - 11:4
     - top
     - ``clk_core``
     - 1,085 or 1,086
   * - ``12 + 4*b + c``
     - partition ``u_bank<b>``, its chain ``c``
     - ``clk_core``
     - 470

Each partition chain passes straight through the top. The chains are
stitched by location after the first global placement, so their lengths
change with each layout. Every scan flop has only an inverting output, so a
chain with an odd number of flops returns the complement of what was
shifted in.

Placing the sixteen copies
--------------------------

The block's standard cells lie at least 4.32 um inside its outline, and its
grid ends inside it. It needs no halo of its own. Keep the chip's cells
1 um from its edge, as the top does around its partitions, and leave
channels wide enough for the wires of its pins. About 275 pins leave each
of the west and east edges within the 60 um of the spine band, on M4 and
M6.

The chip can route no signal over the block. The top routes its signals on
M2 to M7 over its whole core, and its M8 and M9 straps cover the core from
nearly edge to edge (S4: M8 from x = 11.8 to 436.4 um, M9 from y = 4.3 to
334.3 um). The abstract must therefore block M1 to M9 over the whole
outline, and the only connection from above is the bumps onto M9. The
partition's abstract blocks M1 to M6 over its outline, and the top's
abstract (``make handoff``, run S4) blocks M1 to M9 over its whole
outline.

Place every copy in R0. The block's pins lie on the kit's routing tracks,
counted from its own origin, on M4 and M6 at the west and east edges and on
M5 and M7 at the north and south edges. An origin on a 0.192 um grid in x
and y, the common multiple of the 0.048 um and 0.064 um track pitches,
puts every pin on the chip's tracks. The kit's track offsets are not
symmetric, so no origin does that for a mirrored copy. In MX the west and
east pins of one of M4 and M6 fall between tracks, and in MY the north and
south pins of one of M5 and M7. The bump positions above also hold for R0
only.

Memory release
--------------

The memory release withdraws ``fakeram_256x128``. The kit setup script,
``kit/setup_kit.tcl``, writes run-time copies of the ASAP7 views that the
project uses, with the withdrawn macro left out. Synthesis and layout read
these copies, and sign-off takes its macro views from them. Run it with::

    make kit

It reads the ASAP7 platform under ``$FLOW_HOME/platforms/asap7``
(``/opt/orfs/flow`` by default):

* the standard-cell Liberty of the AO, INVBUF, OA, SIMPLE and SEQ groups in
  LVT, RVT and SLVT at the SS, TT and FF corners, 45 files;
* the technology LEF and the three standard-cell LEFs;
* the LEF and Liberty of every SRAM macro of the platform except
  ``fakeram_256x128``, 17 macros.

It writes into ``build/kit/``:

.. list-table::
   :header-rows: 1

   * - Output
     - Contents
   * - ``lib/``
     - the Liberty copies, uncompressed, 62 files
   * - ``lef/``
     - the LEF copies, 21 files
   * - ``macros.txt``
     - the names of the macros copied
   * - ``inputs.txt``, ``inputs.sha256``
     - the sha256 of every input and of the script, and one digest of them
       all

The withdrawn macro is stripped by name. Its LEF and Liberty are never
copied, and before the copies are published the script reads every file it
wrote and stops with an error if any of them still names
``fakeram_256x128``. A design that instantiates it therefore finds no
cell for it. The script also stops when one of the four macros that the
design uses is missing from the platform.

In the Liberty copies of those four macros (``fakeram_256x64``,
``fakeram7_256x32``, ``fakeregfile_64x64`` and ``fakeram7_64x28``), the
internal power tables and the leakage power are set to zero. The kit's
made-up SRAM power would otherwise be added to the requirements' macro
power, which sign-off already counts as the whole SRAM power. For the
SIMPLE cells in RVT at FF the script reads the 250407 release, to which the
platform's 211120 name links.

The copies are written into a fresh folder that replaces ``build/kit/``
only when the script has finished, so a failed run leaves the last good
copies. When the digest of the inputs matches the one in ``build/kit/``,
the script writes nothing and prints ``kit: build/kit is up to date``.
The models of ``fakeram7_64x28`` and ``fakeregfile_64x64`` for simulation
are the project's own, in ``kit/models/``, since the kit's are a stub and a
model with the wrong ports.

The link test
~~~~~~~~~~~~~

``make test-kit`` runs ``make kit`` and then ``tests/test_kit.tcl`` in the
static timing analyzer. It reads the typical Liberty copies of the
standard cells and every macro copy, and checks four things:

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Passes when
   * - the withdrawn macro does not link against the copies
     - ``tests/cases/kit_withdrawn.v``, one ``fakeram_256x128``
     - linking with black boxes forbidden fails
   * - the four used macros link
     - ``tests/cases/kit_macros.v``, one instance of each
     - linking succeeds
   * - their internal and leakage power is zero in the copies
     - the same, clocked at 1 GHz with an input activity of 0.5
     - the summed power is 0 W
   * - control case on the platform's own views
     - both designs again
     - the withdrawn macro links and the power is above zero, which shows
       that the test can see both faults

A run at commit 8512050 gave::

    read 32 libraries from build/kit
    Warning 199: tests/cases/kit_withdrawn.v line 11, module fakeram_256x128 not found for instance u_data.
    ok   fakeram_256x128 does not link against the kit copies (no black box allowed)
    ok   the four used macros link (4 instances)
    ok   macro internal and leakage power is zero in the kit copies (0.0 W)
    ok   fakeram_256x128 links against the platform views (control case)
    ok   macro power is not zero in the platform views (0.013490000000000002 W)
    kit test: PASS

The second line is how an instance of the withdrawn macro fails. The
copies define no cell ``fakeram_256x128``, so the linker finds nothing for
the instance ``u_data``, and with black boxes forbidden the link stops. The
test links with the static timing analyzer only.

Open items
----------

Both levels pass their whole sign-off runs S4 and S5, each one build from
an empty folder, and both levels' release runs on the S5 build pass.

* The release history (Release 1.1) gives the state of release 1.1
  against release 1.0.
* The slow-max and fast-min SPEF are one extraction, since the kit's
  extraction rules hold one model.
* Figures marked R4 and R5 come from the first routed layouts. The RTL is
  unchanged since, but release 1.1's east column moved the pins, so the
  pin places above are S4's.
