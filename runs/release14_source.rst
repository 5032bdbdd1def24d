Release 1.4: the source change and its tests
============================================

Release 1.4 changes two registers of ``ibw_ctrl`` at the top by a
metal-only change on release 1.3's layout. ``rtl/`` and ``tb/`` stay
release 1.3's, because the base layers are built from them. The change is
in two patches in ``eco/``, which make applies to a copy in
``build/eco/``.

The patches
-----------

``eco/rtl.patch`` changes one condition of the frame decoder and three tie
connections::

    -    else if (mark_request && failed_marked)
    +    else if (is_write && frame_addr == ADDR_FAILED_BANK && failed_marked)
           act_status = ST_REFUSED;

Every ``FAILED_BANK`` write while a bank is marked is therefore refused,
whatever bit 3 holds. A refused frame never reaches ``act_write``, so the
mark, ``fail_act`` and the stripes stay as they were, and the
acknowledgement carries ``REFUSED`` with a value of 0. With no bank
marked, a write with bit 3 clear is acknowledged ``OK`` with 0 and ignored,
as before. In the netlist the change reaches ``u_ctrl.ack_status`` (bits 0
and 2, since ``REFUSED`` is 5) and ``u_ctrl.ack_value[3:0]``, which release
1.3 loaded with the marked bank and bit 3.

In ``ibw_revision`` bits 0 and 1 move from ``tie_high_0`` and
``tie_high_1`` to ``tie_low_0`` and ``tie_low_1``, and bit 2 moves from
``tie_low_2`` to ``tie_high_2``. The tie instances keep their names, and
``ID`` reads 0x1B57_0104.

``eco/tb.patch`` changes the model and both benches:

* The model refuses every ``FAILED_BANK`` write while a bank is marked and
  expects ``ID`` 0x1B57_0104 (device 0x1B57, major revision 0x01, minor
  revision 0x04, each a constant of its own).
* The top bench's ``ctrl`` run checks the three fields of ``ID``. Before
  it marks bank 3, it writes 0x5 and 0x0 and expects ``OK``, a value of 0
  and ``FAILED_BANK`` still 0. With bank 3 marked, it reads ``ID``,
  ``FAILED_BANK``, ``STRIPE_IDLE`` and ``ERR_INJECT``, writes 0x5, 0x0,
  0x3, 0x7 and a second mark 0xC, expects ``REFUSED`` with 0 for each,
  and reads the four registers again. The traffic that follows checks that
  reads of bank 3 are still rebuilt. Release 1.3's write of 0x5 after the
  second mark stays, and the model now expects it refused.
* The unit bench answers a mark with ``fail_flushed``, as the allocator
  does. Its new test writes 0x5 and 0x0 with no bank marked, marks bank 6,
  writes 0x3, 0x0, 0x6, 0xA and 0xFFFF_FFF7, and checks the status, the
  value, ``fail_valid``, ``fail_bank`` and that ``fail_act`` pulsed once.
  The core reset test then reads ``FAILED_BANK`` as 0.

Every check of release 1.3 stays in both benches.

The build
---------

``eco/eco.mk`` gives these targets. Each lays the copy again when a patch or
a copied file changes.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
     - Result
     - Time
   * - ``eco-sources``
     - copies ``rtl/``, the top bench and the unit bench, applies both
       patches, and writes the five counter faults against the copy
     - all 6 faults apply
     - 2 s
   * - ``eco-lint``
     - lints the patched RTL
     - PASS
     - 12 s
   * - ``eco-synth``
     - synthesizes the copy once with the top's settings
     - 42,431 cells, 13,063 flops, 4.4% SLVT (base 42,398, 13,063, 3.7%)
     - 13 s
   * - ``eco-unit``
     - unit bench on the patched unit
     - UNIT PASS
     - 27 s
   * - ``eco-unit-bad``
     - ``tests/faults/counter_write_refused.patch`` on the patched unit
     - fails as expected
     - 28 s
   * - ``eco-unit-base``
     - patched unit bench on release 1.3's unit
     - fails as expected
     - 28 s
   * - ``eco-bench-base``
     - patched top bench, run ``ctrl``, on release 1.3's RTL
     - fails as expected
     - 9 min 21 s

A second synthesis from an empty folder gave the same netlist byte for
byte. All 16 tie cells of ``u_ctrl.u_revision`` are kept with their names.
``eco-bench-base`` spent nearly all of its time building the bench while
other runs loaded the machine.

The new tests on release 1.3's RTL
----------------------------------

``eco-unit-base`` and ``eco-bench-base`` pass only if each listed line
appears. From the unit bench on release 1.3's unit (UNIT FAIL, 15
errors)::

    ERROR [edge 16] reset values: 0x00 read value: 0x1b570103, expected 0x1b570104
    ERROR [edge 8520] failed bank: 0x01 write: status OK (expected REFUSED)
    ERROR [edge 8520] failed bank: 0x01 write value: 0x0000000e, expected 0x00000000
    ERROR [edge 8520] failed bank: FAILED_BANK write 0x00000003: status OK, expected REFUSED

The writes of 0x0, 0x6 and 0xFFFF_FFF7 fail in the same way, and the second
mark (0xA) passes, as release 1.3 also refuses it. From run ``ctrl`` of the
top bench on release 1.3's RTL (BENCH FAIL, 22 errors)::

    ERROR 53.5 ns: acknowledgement of  frame 0 (subport 15, 64 bytes) (opcode 2, address 00): value 1b570103, expected 1b570104
    ERROR 54.5 ns: ID: minor revision 03, expected 04
    ERROR 4813.5 ns: acknowledgement of  frame 225 (subport 0, 64 bytes) (opcode 1, address 01): status 0, expected 5
    ERROR 4904.5 ns: FAILED_BANK write of 00000005 while bank 3 is marked: status 0, expected 5 (REFUSED)
    ERROR 4904.5 ns: FAILED_BANK write of 00000005 while bank 3 is marked: value 0000000b, expected 0

The writes with bit 3 clear and no bank marked pass on release 1.3's RTL,
because release 1.3 already ignores them. They guard against a refusal
that leaves out ``failed_marked``, and no run has shown them failing.

Sign-off runs on the patched copy
---------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Release 1.3
     - Time
   * - ``--only lock,design,bench``
     - PASS, 16 of 16 bench items, rates 1000 and 1000, read latency 9
       and 9
     - the same
     - 132 s
   * - ``--only coverage``
     - PASS, lines 99.75%, branches 97.80%
     - 99.7% and 97.8%
     - 121 s
   * - ``--only faults``
     - PASS, 6 of 6
     - 5 of 5
     - 544 s

Each run was made with ``signoff run signoff/ibw_top_eco.toml`` and ``-j 4``.
The faults were caught as follows:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``clear_ignored``
     - run ``mixed``
   * - ``clear_loses_events``
     - run ``ecc``
   * - ``clear_counts_twice``
     - run ``ecc``
   * - ``ctrl_clear_twice``
     - run ``mixed``
   * - ``counter_write_refused``
     - run ``mixed``
   * - ``refusal_left_out``
     - run ``ctrl``, 13 errors, the first at the write of 0x5 after the second
       mark (status 0, expected 5)

The faults run was made before two progress lines of the benches were
reworded. The bench and coverage runs were made after that change.

Not run
-------

Mutants of the ECO'd top were not run. They took 2,286 s at the top in
release 1.3. Gate-level simulation, equivalence and every layout check of
the ECO'd top need the metal stage's netlist and were not run.
