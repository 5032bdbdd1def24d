Release 1.5: the source checks after the fold
=============================================

Release 1.5 carries release 1.4's change in ``rtl/`` and ``tb/`` themselves,
where release 1.4 applied it as two patches to a copy. The fold is commit
fe4232f. ``ID`` reads 0x1B57_0105, since the minor revision names the
release, and the device and major revision stay. The top's testbench
``tb/ibw_tb.sv`` is release 1.4's patched one, and the model package and
the unit testbench differ from release 1.4's only in the minor revision.
The six faults of release 1.4 are ``[[fault]]`` patches on the source.
The runs below were made at fe4232f, one at a time.

The fold against release 1.4's patched copy
-------------------------------------------

Run U4 rebuilt release 1.4's patched copy in a checkout of 3fdd323 with a
build folder of its own (``make eco-sources``, which ended ``eco faults:
all 6 apply to the patched copy``). ``diff -ru`` of that copy's ``rtl/``
and its three bench files against fe4232f's gives exactly the revision::

    --- copy14/rtl/ibw_revision.sv
    +++ source/rtl/ibw_revision.sv
    -  // Tie each bit to its value, 0x04
    +  // Tie each bit to its value, 0x05
    -  TIEHIx1_ASAP7_75t_R tie_high_0 (.H());
    -  TIELOx1_ASAP7_75t_R tie_low_0 (.L(revision[0]));
    +  TIEHIx1_ASAP7_75t_R tie_high_0 (.H(revision[0]));
    +  TIELOx1_ASAP7_75t_R tie_low_0 (.L());
    --- copy14/tb/ibw_ctrl_tb.sv
    +++ source/tb/ibw_ctrl_tb.sv
    -  localparam bit [31:0] DESIGN_ID = 32'h1B57_0104;
    +  localparam bit [31:0] DESIGN_ID = 32'h1B57_0105;
    --- copy14/tb/ibw_model_pkg.sv
    +++ source/tb/ibw_model_pkg.sv
    -  localparam logic [7:0] ID_MINOR = 8'h04;
    +  localparam logic [7:0] ID_MINOR = 8'h05;

Only bit 0 of the revision moves, from its tie-low to its tie-high.
``tb/ibw_tb.sv`` is equal to the copy's (sha256 949d7826...d89fd for
both), and the other 20 RTL files are equal. The partition's bench files
and ``tb/unit.mk``, which the copy did not hold, are unchanged between
3fdd323 and fe4232f, as is every file of ``designs/ibw_bank.json``. The
five counter faults that release 1.4 wrote against its copy have the same
hunks as ``tests/faults/`` (line numbers aside), and
``tests/faults/refusal_left_out.patch`` has the hunk of release 1.4's
refusal fault with the path ``rtl/ibw_ctrl.sv``. Every fault applies to
the source with ``patch --fuzz=0``. The five counter faults apply 8 lines
below the line that their hunk headers give.

Checks on the source
--------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
     - Time
   * - U5
     - ``make lint``, ``make test-kit``
     - ``lint: PASS``, ``kit test: PASS``
     - 8 s, 11 s
   * - U5
     - ``make unit``
     - ``ID reads 0x1b570105``, ``UNIT PASS``
     - 21 s
   * - U5
     - ``make unit-bad``
     - fails as expected on
       ``saturation CNT_DROPPED: clear at the largest value: status BAD_ADDR``
     - 21 s
   * - U6
     - ``make xcheck``, ``make xcheck-bad``
     - PASS, 0 unknown output samples in 900 core cycles; the bad case
       timed out with 17,113 unknown samples, as expected
     - 1 s, 1 s
   * - U7
     - ``signoff run signoff/ibw_top.toml --only
       lock,design,bench,coverage,mutants,faults -j 8``
     - SIGNOFF PARTIAL, 6 of 6 checks passed
     - 12 min
   * - U8
     - ``signoff run signoff/ibw_bank.toml --only
       lock,design,bench,coverage,mutants -j 8``
     - SIGNOFF PARTIAL, 5 of 5 checks passed
     - 49 s

The faults check ran with ``--only`` and no layout in the build folder,
because each fault is judged by the bench alone. U7's lines::

    PASS  bench        16 of 16 items passed, 120 s
    PASS  coverage     3 of 3 items passed, 126 s
    PASS  mutants      2 of 2 items passed, 568 s
    PASS  faults       6 of 6 items passed, 155 s
    figures: bench_write_beats_per_kcycle=1000 bench_read_beats_per_kcycle=1000 bench_cycles=10239 bench_read_latency_cycles=9 bench_rebuild_latency_cycles=9

The ``ctrl`` run printed ``ctrl: ID reads 1b570105`` and ``ctrl: 5
FAILED_BANK writes while bank 3 is marked, then every register read
again``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 source (U7)
     - Release 1.4 patched copy
   * - written and read beats a kcycle
     - 1000 and 1000
     - 1000 and 1000 (U3)
   * - read and rebuild latency (cycles)
     - 9 and 9
     - 9 and 9 (U3)
   * - line coverage
     - 99.75% (1,179 of 1,182)
     - 99.75% (U3)
   * - branch coverage
     - 97.80% (488 of 499)
     - 97.80% (U3)
   * - mutants, all and control
     - 28 of 30 and 20 of 20
     - 28 of 30 and 20 of 20 (L16)
   * - faults
     - 6 of 6
     - 6 of 6 (U3, L16)

The mutants that survive are 30 and 32 in ``ibw_alloc``, release 1.0's
two, and 16 and 29 were set aside by rule. The faults were caught by the
same runs as in release 1.4:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``clear_ignored``
     - run ``mixed``, 4 errors
   * - ``clear_loses_events``
     - run ``ecc``, 21 errors
   * - ``clear_counts_twice``
     - run ``ecc``, 28 errors
   * - ``ctrl_clear_twice``
     - run ``mixed``, 9 errors, the first ``acknowledgement of frame 40
       (subport 13, 64 bytes) (opcode 1, address 14): value 7, expected 6``
   * - ``counter_write_refused``
     - run ``mixed``, 9 errors, the first ``acknowledgement of frame 18
       (subport 17, 64 bytes) (opcode 1, address 13): status 4, expected 0``
   * - ``refusal_left_out``
     - run ``ctrl``, 13 errors, as in release 1.4

U8 shows the partition as in release 1.4: 8 of 8 bench items, 110 written
beats a kcycle, lines and branches 100% (131 of 131, 37 of 37), mutants 28
of 30 and 20 of 20 with the survivors 3 and 13 of release 1.0.

The reset X check
-----------------

The four-state run holds both resets for 16 ``clk_rx`` cycles, idles 100
cycles, writes ``STRIPE_IDLE``, sends four packets, reads ``ID`` and three
counters, and reads and releases every reported page. It reached the
``ID`` read::

    xcheck: acknowledgement of register 0x00, status 0, value 0x1b570105
    xcheck: 900 core and 704 rx cycles checked, 8 page reports, 8 pages and 24 beats read, 5 of 5 frames acknowledged
    xcheck: PASS (0 unknown output samples in 900 core cycles after reset)

The run checks that no control output and no valid status word is
unknown. It prints the value of ``ID`` but does not compare it, which the
unit bench and the ``ctrl`` run do. It never writes ``FAILED_BANK``, so
the refusal is not exercised by the X check. The refusal is tested by the
unit bench and the ``ctrl`` run, in two-state simulation only.

From a03ee8e the X check also marks bank 5 failed and then writes
``FAILED_BANK`` with bit 3 clear, and passes only with exactly one
``REFUSED`` acknowledgement (run U9)::

    xcheck: acknowledgement of register 0x01, status 0, value 0x0000000d
    xcheck: acknowledgement of register 0x01, status 5, value 0x00000000
    xcheck: 900 core and 704 rx cycles checked, 8 page reports, 8 pages and 24 beats read, 7 of 7 frames acknowledged, 1 refused
    xcheck: PASS (0 unknown output samples in 900 core cycles after reset)

``make xcheck-refusal-bad`` runs it with ``refusal_left_out`` applied to a
copy of ``ibw_ctrl`` and must fail::

    xcheck: FAIL (0 refusals of FAILED_BANK writes while a bank is marked, expected 1)
    xcheck-refusal-bad: PASS, the bad case failed as expected

It still prints ``ID`` without comparing it.

Not run
-------

``make ci`` was not run as a whole. Its step list at fe4232f holds
``unit``, ``unit-bad``, ``xcheck`` and ``signoff-ci-top`` (lock, design,
bench, coverage and mutants of ``signoff/ibw_top.toml`` on the source),
and U5 to U8 ran those steps' commands. ``gatesim`` and every later check
of the top need a layout from the source and were not run. ``xcheck-netlist``
was not run.
