Release 1.2 runs
================

Release 1.2 changes the event counters and ``ID`` as a functional ECO on
the routed top of release 1.1 (specification, Engineering change of
release 1.2). These records cover the runs that decided it.

Base equality (run Q2)
----------------------

The ECO starts from the top's routed and timing-ECO'd database as the
unchanged scripts build it, so that database must equal release 1.1's.
Release 1.1 (e21926f) was rebuilt with ``make synth layout`` from its own
checkout in a build folder of its own, and the base of this checkout was
built the same way in another empty folder. ``make compare-base
BASE_LAYOUT_DIR=...`` then compared the two (``scripts/compare_builds.py``):
the DEF, netlist and SPEF of both levels and the partition's LEF and three
Liberty views byte for byte, and each level's GDS by a layout XOR on every
layer, since a GDS carries its write time::

    PASS ibw_bank/eco.def: equal (a0be729373a669aa)
    PASS ibw_bank/eco.v: equal (049cf327f441db89)
    PASS ibw_bank/eco.spef: equal (14896718c480bc3b)
    PASS ibw_bank/abstract.lef: equal (b121f8cce0383381)
    PASS ibw_bank/ibw_bank_slow.lib: equal (88f5c750bcfc9d1f)
    PASS ibw_bank/ibw_bank_typical.lib: equal (b044333d13490088)
    PASS ibw_bank/ibw_bank_fast.lib: equal (2d69bdd5e45c808f)
    PASS ibw_top/eco.def: equal (8accc44a87fe811f)
    PASS ibw_top/eco.v: equal (9424ed5f108ad0ce)
    PASS ibw_top/eco.spef: equal (96321c0e6a1b0936)
    PASS ibw_bank/final.gds: XOR empty (17 s)
    PASS ibw_top/final.gds: XOR empty (182 s)
    compare builds: PASS (0 differences)

The full checksums are in ``runs/base_checksums.txt``. The same comparison
against the build folder of run S5, which the machine had kept, also found
every file equal and both XORs empty. ``make compare-base-bad`` adds one
comment line to a copy of the partition's DEF and one box to a copy of its
GDS, and the comparison then fails on both.
