Eldorado-IBW integration notes
==============================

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
     - 550 ps: spine wire from the farthest partition, XOR of eight
       returns, setup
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
