Eldorado-IBW integration notes
==============================

The block is delivered as one hardened top, ``ibw_top``, which holds eight
copies of the hardened partition ``ibw_bank``. You place ``ibw_top`` as a
macro and connect its ports as the interface document describes. This
document gives what chip integration needs beyond the ports.

Hand-off views
--------------

``make layout`` writes every view under ``build/layout/<level>/``.

.. list-table::
   :header-rows: 1

   * - View
     - ``ibw_bank``
     - ``ibw_top``
   * - GDS
     - ``final.gds``
     - ``final.gds``, with the partition's GDS merged in
   * - LEF
     - ``abstract.lef``
     - ``abstract.lef``
   * - Liberty, one file a corner
     - ``ibw_bank_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``ibw_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
   * - netlist
     - ``final.v``
     - ``final.v``
   * - SPEF
     - ``final.spef``
     - ``final.spef``
   * - SDC
     - ``final.sdc``
     - ``final.sdc``

Each Liberty view is written in a session with only its corner loaded and
from constraints without ``set_driving_cell``, because with several corners
loaded the fast view took the slow clock-to-output and hid hold misses one
level up.

Clocks, resets and scan
-----------------------

``clk_core`` and ``clk_rx`` are asynchronous to each other. Drive each reset
low for at least 16 ``clk_rx`` cycles; either may be asserted alone. In
test, hold ``scan_mode`` high in capture and shift, and shift with
``scan_en``. The 44 chains are listed in the specification's Scan section;
each partition chain passes straight through the top on
``scan_in[12+4*b+c]`` and ``scan_out[12+4*b+c]``. Every scan flop has only
an inverting output, so a chain of odd length returns the complement of its
input.

Power
-----

The top's supply mesh is on M8 and M9, fed from a bump array of 40 um pitch
for each rail. The static drop budget is 1.5% at the top and 0.5% in each
partition, because the two drops add. The SRAMs have no characterized
power, so their power is the requirements' figures (4.0, 2.5, 3.0 and
1.0 mW for the four macro kinds), about 34.5 mW a partition.


Partition port budgets
----------------------

Every ``ibw_bank`` port that carries data is registered at the partition's
spine edge. The command bus and the write bus (``cmd_*``, ``wr_data``) and
the synchronous ``rst_core_n`` come from registers in ``ibw_sched`` and the
core reset logic at the spine centre. The return (``ret_*``) goes to the
XOR stage register on the spine. Each of these paths therefore crosses the
partition boundary once, and the 1000 ps cycle is split between the two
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
uncertainty (1000 - 550 - 30 = 420 ps). The top takes the larger share
because its side holds the long wires: the farthest partition's pins lie
about two partition widths and two channels (roughly 210 um) from the
spine centre, and ``wr_data`` fans out to all eight partitions. Inside the
partition the port registers sit within a few microns of their pins.

Minimum delays are 0 at every port, so each level holds hold time on its own
side of the boundary. The scan ports take a fifth of the period at each end
(200 ps in functional mode, 2 ns in shift). Every port is driven by
``BUFx4_ASAP7_75t_L`` and loaded with 5 fF, as at the top.

If placed timing shows that one side needs more, move the split in both
``constraints/ibw_bank.sdc`` and the partition's ``[[timing.port]]`` entries
in ``signoff/ibw_bank.toml``, and check the top's spine paths against the
new share with flat timing.
