First placement
===============

Runs P1 to P3 placed both levels at SS with scan flops, 5% OCV and the
SRAMs' 10% derate, on ideal clocks. The partition met timing with room
(+36 ps). The top did not.

Spine height
------------

The plan's 40 um spine could not hold the top's own logic, about 40,000
cells and 12,100 flops rather than the 17,000 cells planned. Global route
left 1,969 tracks of overflow and the worst path read -394 ps with routed
parasitics. The spine was raised to 60 um, which still fits the die inside
the plan's 460 x 330 um. Global route then had no overflow.

Return XOR
----------

With global-route parasitics the top read -72.3 ps (TNS -295.6 ps), on the
eight 288-bit partition returns meeting at one XOR register in the read
unit::

    u_bank4 ret_data -> u_read.xor_data   291 um   492 ps of buffers   -72.3 ps

The returns of ``u_bank<N>`` and ``u_bank<N+4>`` face each other across the
spine, so each column pair is now XORed into its own register at A+6 and
the four pairs meet at the planned wire stage A+7 (commit 85c5ed1). The
latency stays at 9.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - top overflow (tracks)
     - 1,969 (40 um spine)
     - 0 (60 um spine)
   * - top worst setup at global route (ps)
     - -72.3
     - return paths gone from the worst list in run R2

Not checked in these runs: clock tree, fast corner, hold and IR.
