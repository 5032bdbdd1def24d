Flow script changes against run C4
==================================

Three flow scripts that feed the signed layouts were changed, and both
levels were rebuilt from an empty build folder (``/var/cache/ibw/flowfix``,
checkout at f00778a plus the changes below). Every compared file of both
levels is equal to run C4's byte for byte, so the signed layouts and
their sign-off results stand for the changed scripts as well.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Script
     - Change
   * - ``flow/scan_stitch.tcl``
     - The walk from a clock leaf up to its clock gate passes through
       clock inverters (``CKINV*``) as it does through buffers and
       inverters, the same as the floorplan and scan check.
   * - ``flow/common/pin_access.tcl``
     - One procedure, ``destroy_wires``, takes the routed wires off a list
       of nets. It replaces the four copies of that loop in
       ``replace_resized`` and ``route_clear_of_finger_ends``.
   * - ``flow/common/eco.tcl``, ``flow/ibw_bank/eco.tcl``,
       ``flow/ibw_top/eco.tcl``
     - The shared ECO body is in ``flow/common/eco.tcl``. Each level's
       ``eco.tcl`` sets its differences and sources it: the hold margin
       (10 ps in the partition's file, 5 ps in the top's setup), whether
       the routing layers are set again (partition only) and whether
       ``eco.sdc`` is written (partition only). The body also calls
       ``destroy_wires`` for the nets that the repair touched.
   * - ``flow/common/views.tcl``
     - Replaces both levels' ``views.tcl``. The level, database and SPEF
       come from ``LEVEL``, ``DATABASE`` and ``SPEF_FILE``. It still loads
       one corner a session and drops ``set_driving_cell``.
   * - ``flow/layout.mk``, ``flow/handoff.mk``
     - The ECO stages hash ``flow/common/eco.tcl``, and both views stages
       hash ``flow/common/views.tcl``. The partition's views stage also
       hashes ``eco.spef``, which it reads. Both stage macros take an
       optional script that is shared by the levels.

Neither level has a clock inverter in its clock tree, so the fix changes
no chain of this design. The partition has no ``CKINV`` cell at any stage.
The top's ``CKINV`` cells (51 after placement, 2 after the tree stage and
9 after the ECO) are named ``rebuffer*`` and are placed by timing repair
on data paths. The stitch by clock leaf found the same gates as in C4 (6
at the partition, 17 on ``clk_rx`` and 21 on ``clk_core`` at the top) and
wrote the same chains.

Comparison with run C4
----------------------

Both builds ran ``make layout`` from an empty folder, with 6 layout
threads for the partition and 8 for the top. The top's views come from
``make handoff``. C4 is ``/var/cache/ibw/clean4``. The partition's ECO
stage ran twice, because a comment in its ``eco.tcl`` was edited after the
first run, and both runs wrote the same database as C4's.

.. list-table::
   :header-rows: 1

   * - File
     - ``ibw_bank``
     - ``ibw_top``
   * - ``eco.def``
     - equal
     - equal
   * - ``eco.v``
     - equal
     - equal
   * - ``eco.spef``
     - equal
     - equal
   * - ``scan_chains.txt``
     - equal
     - equal
   * - ``<level>_slow.lib``
     - equal
     - equal
   * - ``<level>_typical.lib``
     - equal
     - equal
   * - ``<level>_fast.lib``
     - equal
     - equal
   * - ``abstract.lef``
     - equal
     - equal
   * - ``final.gds``
     - equal except the dates in its headers
     - equal except the dates in its headers

The flow's own ECO timing is therefore unchanged too (setup at SS and hold
at FF, in ps):

.. code-block:: text

   ibw_bank  layout: eco wns 30.7 tns 0.0 hold 20.7
   ibw_top   layout: eco wns 25.6 tns 0.0 hold 12.8

Project checks
--------------

``make checks`` and ``make check-floorplan`` were run on the new build.
Every result of ``make checks`` is the same as C4's. No floorplan check
log of C4 was found, so that row stands for this build alone.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - vt share
     - PASS, worst SLVT share 7.4% (limit 32%)
   * - flat timing, slow
     - PASS, setup +30.7 ps, TNS 0, hold +18.2 ps
   * - flat timing, fast
     - PASS, setup +152.5 ps, TNS 0, hold +7.9 ps
   * - xcheck
     - PASS, no unknown output sample in 900 core cycles after reset
   * - scan shift
     - PASS, 4 chains (256 bits) at the partition, 44 chains (2,816 bits)
       at the top
   * - hand-off views
     - PASS at both levels
   * - floorplan and scan
     - PASS at both levels (4 and 12 chains, every one at most 1,500
       flops)

Timing sign-off was not run on this build. Because the ECO DEF, netlist
and SPEF are equal to the byte, C4's sign-off figures hold for it (setup
+33.7 ps and hold +19.4 ps at the partition, +25.7 ps and +12.1 ps at the
top).
