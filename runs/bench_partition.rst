The partition's own design bench
================================

The partition-level testbench (``ibw_bank_tb`` with its cycle model) is now
the design bench of ``ibw_bank``. Before, the top-level testbench stood as
the partition's bench and the partition-level runs were an extra bench,
which a release does not count. Every figure below comes from the checkout
at f00778a with the bench of the commit that adds this record, on the
synthesized netlist and ECO layout of run C4.

Runs
----

.. list-table::
   :header-rows: 1

   * - Out folder
     - Command
     - Verdict
   * - ``bench_out/b1``
     - ``--only design,bench,coverage,mutants,gatesim,power -j 4``
     - PARTIAL, six checks passed
   * - ``bench_out/b2``
     - the same, with the double-error sweeps and every slot poisoned
       ahead of a reset
     - PARTIAL, six checks passed
   * - ``bench_out/r3``
     - ``--release -j 4``, the same bench as b2 with the power window
     - FAIL on ``record`` alone, 28 checks passed

A release refuses ``--only``, so r3 ran every check. Its one failure is
``record``: ``runs/signoff.csv`` still holds the top-level bench's figures
(``bench_cycles`` 10239, ``bench_write_beats_per_kcycle`` 1000, read and
latency figures) and lacks ``bench_workload_start_ns`` and
``bench_workload_end_ns``. The table must be written again from r3
(``--record``) before a release can pass.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Run
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - C4 release, top-level bench
     - 24
     - 19
     - 3, 7, 8, 9, 13, 19; control 103
   * - b1
     - 26
     - 20
     - 3, 13, 14, 29
   * - b2
     - 28
     - 20
     - 3, 13
   * - r3, release
     - 28
     - 20
     - 3, 13

Survivors 14 (the reset of one slot's poisoned flag lost) and 29 (a
syndrome bit stuck at 1 in one column compare of accumulator decoder 1)
were killed by two additions to ``+test=errors``. Every slot is now
poisoned ahead of a core reset and read clean after it. A double error of
every data bit with each check bit, and of every pair of check bits, is
injected in every lane of memory and accumulator, so that every syndrome
one bit away from a column is decoded.

Survivor 3 inverts the write clock of one accumulator register file, which
then writes on the falling edge. Its enable, address and data come from
rising-edge registers and hold through the cycle, so the same word lands
half a cycle early. Only a read of that entry at the next rising edge can
see the difference, and that read is exactly the case the bypass takes
from the hold register (``acc_value_valid_e2`` with a matching entry), so
the register file's data is never used. No port can show it.

Survivor 13 holds bit 3 of ``fw_members_e0`` at 0. The member field (map
bits 26:19) is written with the parity map entry and never read by the
design, which reads only the beat count, the parity bit and the poisoned
bit. No port can show it.

Coverage, gatesim and run times
-------------------------------

Coverage in r3 is 100% of lines (131 of 131) and of branches (37 of 37),
with no exclusion. Gatesim passed every run on the synthesized and on the
final netlist, from three random starts and from all ones. The five runs
simulate in 0.20 s together (``rtl_simulation_s``), well under 40 s, and
every run has a 200 us watchdog.

Power
-----

.. list-table::
   :header-rows: 1

   * - Group (mW, TT)
     - C4, top-level workload
     - r3, partition workload
   * - Macros
     - 34.575
     - 34.576
   * - Clock
     - 0.748
     - 0.721
   * - Registers
     - 1.424
     - 1.430
   * - Logic
     - 2.307
     - 2.606
   * - Total
     - 39.054
     - 39.332

r3 counts activity from 393 to 10393 ns, the workload alone. The total is
0.28 mW (0.7%) above C4, nearly all in logic. The partition workload puts a
new random codeword on the write bus with each of 882 beats a kcycle, and
one read in eight of this partition is rebuilt, which the top's workload
(no failed bank) never does. The top's run also starves its reads behind
flushes at times, where this bench keeps every rate steady.

The record
----------

Run S3 (one clean ``make signoff`` at a0b4d1b) wrote the partition bench's
figures into ``runs/signoff.csv``. The partition's release run L3 on that
build then passed every check, ``record`` and ``mutants`` included
(``runs/release.rst``).

Not run
-------

The runs above did not include the top. The top-level testbench is
unchanged and still runs at the top, whose whole sign-off in S3 read the
partition's power from this bench's workload.
