Bench results
=============

Each run of the top-level testbench checks the design against the reference model and ends with a
``SUMMARY`` line of figures, and each run of the partition-level testbench ends with a line of
counts. This page was generated from those lines by::

    python3 scripts/bench_results.py --rtl build/signoff/ibw_top/bench/run.{run}.log --gate-top build/signoff/ibw_top/gatesim/final/run.{run}.seed1.log --rtl-bank build/signoff/ibw_bank/bench/run.{run}.log --gate-bank build/signoff/ibw_bank/gatesim/final/run.{run}.seed1.log --out runs/bench_results.rst

It read the bench logs of commit 9830633. The RTL columns come from Verilator. The netlist columns
come from the gate simulation logs given with ``--gate-top`` and ``--gate-bank``, and read "not run"
where none were given.

Idle read latency is counted from the accepting edge to the edge that launches the first beat, over
the reads that found the read path idle in the runs with exact timing checks, and the model's figure
is ``RD_LATENCY``. Rebuilt reads are the pages read back rebuilt, and the idle ones are those of
them whose latency was timed on an idle read path. Counter clears are the acknowledged writes to a
counter, each of which reads and clears it. Beat rates are the worst 1,000-cycle window over the
workload run's subport counts, and the mean over the whole run elsewhere. Errors injected are the
injections that landed on a stored word. Errors counted are the words that the design counted as
corrected or uncorrectable, as read from its counters, which the bench compares with the model. A
stored error is counted at each read of it.

``ibw_top`` runs
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result, RTL
     - Result, netlist
     - Idle read latency, normal / rebuilt (cycles), RTL
     - Idle read latency, normal / rebuilt (cycles), netlist
     - Equal to the model's, RTL
     - Equal to the model's, netlist
     - Beats a kcycle, write / read, RTL
     - Beats a kcycle, write / read, netlist
     - Packets / pages / stripes, RTL
     - Packets / pages / stripes, netlist
     - Rebuilt reads, all / idle, RTL
     - Rebuilt reads, all / idle, netlist
     - Counter clears, RTL
     - Counter clears, netlist
     - Errors injected / counted, RTL
     - Errors injected / counted, netlist
   * - ``test=workload``
     - PASS
     - PASS
     - none / none
     - none / none
     - no idle reads
     - no idle reads
     - 999 / 999
     - 999 / 999
     - 8364 / 8364 / 3676
     - 8364 / 8364 / 3676
     - 0 / 0
     - 0 / 0
     - 0
     - 0
     - 0 / 0
     - 0 / 0
   * - ``test=latency``
     - PASS
     - PASS
     - 9 / 9
     - 9 / 9
     - yes (9)
     - yes (9)
     - 57 / 76
     - 57 / 76
     - 6 / 20 / 3
     - 6 / 20 / 3
     - 4 / 4
     - 4 / 4
     - 0
     - 0
     - 0 / 0
     - 0 / 0
   * - ``test=mixed``
     - PASS
     - PASS
     - 9 / 9
     - 9 / 9
     - yes (9)
     - yes (9)
     - 592 / 664
     - 592 / 664
     - 129 / 2127 / 370
     - 129 / 2127 / 370
     - 27 / 5
     - 27 / 5
     - 48
     - 48
     - 3 / 3
     - 3 / 3
   * - ``test=ecc``
     - PASS
     - PASS
     - 9 / 9
     - 9 / 9
     - yes (9)
     - yes (9)
     - 411 / 457
     - 411 / 457
     - 1145 / 5825 / 405
     - 1145 / 5825 / 405
     - 398 / 5
     - 398 / 5
     - 116
     - 116
     - 891 / 1727
     - 891 / 1727
   * - ``test=full``
     - PASS
     - PASS
     - none / none
     - none / none
     - no idle reads
     - no idle reads
     - 583 / 616
     - 583 / 616
     - 880 / 3148 / 468
     - 880 / 3148 / 468
     - 0 / 0
     - 0 / 0
     - 6
     - 6
     - 0 / 0
     - 0 / 0
   * - ``test=ctrl``
     - PASS
     - PASS
     - 9 / none
     - 9 / none
     - yes (9)
     - yes (9)
     - 303 / 345
     - 303 / 345
     - 342 / 1018 / 211
     - 342 / 1018 / 211
     - 0 / 0
     - 0 / 0
     - 15
     - 15
     - 2 / 2
     - 2 / 2
   * - ``test=reset_rx``
     - PASS
     - PASS
     - none / none
     - none / none
     - no idle reads
     - no idle reads
     - 571 / 639
     - 571 / 639
     - 826 / 4187 / 863
     - 826 / 4187 / 863
     - 11 / 0
     - 11 / 0
     - 10
     - 10
     - 0 / 0
     - 0 / 0
   * - ``test=reset_core``
     - PASS
     - PASS
     - none / none
     - none / none
     - no idle reads
     - no idle reads
     - 587 / 547
     - 587 / 547
     - 879 / 4288 / 789
     - 879 / 4288 / 789
     - 0 / 0
     - 0 / 0
     - 10
     - 10
     - 0 / 0
     - 0 / 0
   * - ``test=reset_both``
     - PASS
     - PASS
     - none / none
     - none / none
     - no idle reads
     - no idle reads
     - 606 / 541
     - 606 / 541
     - 1151 / 5825 / 1077
     - 1151 / 5825 / 1077
     - 0 / 0
     - 0 / 0
     - 12
     - 12
     - 0 / 0
     - 0 / 0
   * - ``test=review``
     - PASS
     - PASS
     - 9 / 9
     - 9 / 9
     - yes (9)
     - yes (9)
     - 220 / 387
     - 220 / 387
     - 2077 / 4098 / 1042
     - 2077 / 4098 / 1042
     - 124 / 26
     - 124 / 26
     - 0
     - 0
     - 0 / 0
     - 0 / 0
   * - ``test=stress,seed=1``
     - PASS
     - PASS
     - none / none
     - none / none
     - no idle reads
     - no idle reads
     - 487 / 550
     - 487 / 550
     - 523 / 3717 / 722
     - 523 / 3717 / 722
     - 40 / 0
     - 40 / 0
     - 17
     - 17
     - 0 / 0
     - 0 / 0
   * - ``test=stress,seed=2``
     - PASS
     - PASS
     - none / none
     - none / none
     - no idle reads
     - no idle reads
     - 438 / 479
     - 438 / 479
     - 618 / 3838 / 771
     - 618 / 3838 / 771
     - 36 / 0
     - 36 / 0
     - 19
     - 19
     - 0 / 0
     - 0 / 0

``ibw_bank`` runs
-----------------

These are the runs of the partition-level testbench, the partition's design bench, which compares
every output with its cycle model in every cycle once the first reset has acted. Each run ends with
a line of counts, from which the columns come. Reads in parentheses are rebuilt reads. Flagged
counts are the returns that the partition flagged, each one checked against the model.

.. list-table::
   :header-rows: 1

   * - Run
     - Result, RTL
     - Result, netlist
     - Cycles compared, RTL
     - Cycles compared, netlist
     - Reads (rebuilt), RTL
     - Reads (rebuilt), netlist
     - Writes / updates / flush writes, RTL
     - Writes / updates / flush writes, netlist
     - Errors injected, memory / accumulator, RTL
     - Errors injected, memory / accumulator, netlist
     - Flagged corrected / uncorrectable, read / accumulator, RTL
     - Flagged corrected / uncorrectable, read / accumulator, netlist
   * - ``test=workload``
     - PASS
     - PASS
     - 10355
     - 10355
     - 1104 (137)
     - 1104 (137)
     - 1360 / 1168 / 585
     - 1360 / 1168 / 585
     - 0 / 0
     - 0 / 0
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
   * - ``test=random,seed=1``
     - PASS
     - PASS
     - 6402
     - 6402
     - 2617 (1324)
     - 2617 (1324)
     - 2036 / 3610 / 678
     - 2036 / 3610 / 678
     - 341 / 0
     - 341 / 0
     - 200 / 55 / 0 / 0
     - 200 / 55 / 0 / 0
   * - ``test=random,seed=2``
     - PASS
     - PASS
     - 6403
     - 6403
     - 2662 (1280)
     - 2662 (1280)
     - 2066 / 3619 / 665
     - 2066 / 3619 / 665
     - 357 / 0
     - 357 / 0
     - 190 / 54 / 0 / 0
     - 190 / 54 / 0 / 0
   * - ``test=errors``
     - PASS
     - PASS
     - 17648
     - 17648
     - 5282 (204)
     - 5282 (204)
     - 2973 / 3200 / 2581
     - 2973 / 3200 / 2581
     - 2580 / 2500
     - 2580 / 2500
     - 297 / 4475 / 288 / 2245
     - 297 / 4475 / 288 / 2245
   * - ``test=reset,seed=3``
     - PASS
     - PASS
     - 2839
     - 2839
     - 1017 (502)
     - 1017 (502)
     - 874 / 1284 / 250
     - 874 / 1284 / 250
     - 113 / 0
     - 113 / 0
     - 35 / 11 / 0 / 0
     - 35 / 11 / 0 / 0
