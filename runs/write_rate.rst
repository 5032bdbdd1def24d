Write rate
==========

The workload run (``+test=workload``: 65-byte packets on 20 subports,
continuous read and release of every reported page) measured 751 written
and 751 read beats a kcycle in run B1, against the goal of 883::

    FIGURE write_beats_per_kcycle 751
    FIGURE read_beats_per_kcycle 751
    workload: MAC beats taken in 4507 of 6250 clk_rx cycles

A probe of the write path counted 1,735 stalled cycles in 7,000, every one
because the data write's bank was being read. Each packet opens a new
stripe, whose first page took the lowest free data bank, so new pages
piled onto banks 0 and 1 while the egress read the pages just reported
there. The bank choice avoided only the read being issued and the next
one, while the queue holds four.

The bank search now starts at the bank after the previous page's bank,
avoids the banks of the last two pages and every bank that the read unit
holds or has queued (commit 20db8f6). Run B2:

.. list-table::
   :header-rows: 1

   * - Subports
     - Before (beats a kcycle)
     - After
   * - 1
     - 1000
     - 1000
   * - 4
     - 709
     - 1000
   * - 8
     - 669
     - 1000
   * - 16
     - 646
     - 1000
   * - 20
     - 751
     - 1000
   * - 32
     - 792
     - 1000

Written and read figures were equal in every run. The wider read mask
added about 900 cells at the top.
