Top east column and power grid
==============================

Release 1.0 (run S3) left the top's east end column at 20 um and read a
static drop of 1.61% on VDD and 1.71% on VSS at the slow corner, over the
top's 1.5% share. The column was narrowed to 12 um, and the grid was
rebuilt from the drop map of S3.

East column
-----------

At 12 um the column holds only the band of egress output registers (11.88
um after the snap). The die becomes 441.072 x 338.580 um, 149,338 um2. The
floorplan check of run E1 passes::

    check_floorplan: PASS output_registers: every rd_ output register within 13.1 um of its pin (limit 20)
    check_floorplan: PASS channels: channels 10.2 10.2 10.2 10.2 10.2 10.2 um, at most 12.0

The placement picture shows the output registers in two clumps at their
pins' heights and the spine's east 100 um nearly empty. Global route has no
congested edge east of x = 360 um, and its overflow fell from 73 to 42
tracks.

Setup at global route fell from +19.4 ps (S3) to +13.8 ps (E1). The worst
paths are the same in both runs, from the ``rd_req_`` pins to the input
registers of ``u_read`` (``in_onehot``, ``in_rebuild``, ``rd_banks``). The
placer puts those registers 100 to 175 um west of their pins at either
width, near their loads in the spine, so about 200 ps of the 290 ps left
after the 650 ps input budget go to port buffers, wire and the request
decode. Their slack follows the clock tree's arrival at those registers,
which moved by up to 15 ps between runs. The column's width does not reach
these paths, and the runs below show no trend with it. Keeping the request
input registers at the east edge, as the plan's read path table puts them,
is a placement change and was not tried here.

Power grid
----------

The worst points of S3 were the centres of the partitions' supply pins
(``u_bank2`` VDD at 279.612, 70.544 um and ``u_bank7`` VSS at 379.836,
268.420 um). The IR analysis draws each partition pin's current at the
centre of its M6 shape, so all 39.3 mW of each partition enter the top's
grid along the partition's vertical centre line. The current files of the
S3 slow-corner run show where the 10.15 mV of ``u_bank2`` VDD went:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Current
     - Drop (mV)
   * - partition M6 pin, 2.13 um from the centre to the nearest M7 strap
     - 1.82 mA
     - 5.1
   * - M8 strap (1.6 um), 6.5 um sideways to the bump column's M9 straps
     - 2.50 mA
     - 4.1
   * - V6, M7, V7, V8 and M9
     -
     - about 1

The M7 straps stood at an 8.64 um pitch, so their distance to the centre
line differed from partition to partition, and the partitions' centres lay
4.5 to 5.2 um from one rail's bump column and 14.8 to 15.5 um from the
other's.

The fix, in run E2:

* M7 straps stand in VDD/VSS pairs at 8.352 um, a twelfth of the partition
  column pitch, with one pair 0.32 um to either side of every partition's
  centre line (offset found from the partitions by query).
* M8 straps are 1.36 um wide at a 4.8 um pitch for each rail, where they
  were 1.6 um at 10 um.
* Four M9 straps of 1.8 um sit under each pad, at 2.25 and 6.75 um to
  either side of its centre, where there were three of 1.6 um.
* The bump array moves 4.4 um east (``bump_x0`` 24.4 um), so that each
  partition's centre line lies between a VDD and a VSS column, 10.4 to 11.1
  um from each. The pitch, pad size and bump count (88 VDD, 80 VSS) stay.

In E2 the partitions' worst VSS node reads 3.69 mV at the slow corner.
About 1.2 mV of it is on the M7 strap up to the nearest M8 strap and 1.7 mV
on M8 to the bump column's nearest M9 strap. The worst VDD point is now a
port buffer at the core's east edge (``output8902``, 436.509, 139.05 um),
6.2 um east of the last M7 pair, and the partitions' VDD nodes read 2.4 to
3.7 mV. The slow-corner run reads::

    drop/VDD: 0.60079 % (at most 1.5), 3.79 mV at output8902 (436.509, 139.05)
    drop/VSS: 0.5854 % (at most 1.5), 3.69 mV at u_bank7 (379.836, 268.42)

The typical corner, which sign-off judges, reads::

    drop/VDD: 0.609 % (at most 1.5), 4.26 mV at output8902 (436.509, 139.05)
    drop/VSS: 0.47414 % (at most 1.5), 3.32 mV at u_bank7 (379.836, 268.42)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - S3 (release 1.0)
     - E2
   * - east column, die area
     - 20 um, 152,117 um2
     - 12 um, 149,338 um2
   * - top drop at SS, VDD and VSS (share 1.5%)
     - 1.61%, 1.71%
     - 0.60%, 0.59%
   * - top drop at TT, VDD and VSS (share 1.5%)
     - 1.31%, 1.38%
     - 0.61%, 0.47%
   * - top plus partition at SS (requirement 2%)
     - 1.91%, 1.93%
     - 0.90%, 0.81%
   * - top plus partition at TT (requirement 2%)
     - 1.60%, 1.61%
     - 0.90%, 0.70%
   * - flow setup / hold at global route (ps)
     - +19.4 / +12.0
     - +7.0 / +13.1
   * - flow setup / hold after routing (ps)
     - +26.4 / +4.6
     - +14.6 / +10.2
   * - global route overflow (tracks)
     - 73
     - 54

The partition's own drop (S3: 0.30% and 0.22% at SS, 0.29% and 0.23% at
TT) is taken as it stands, since the partition is unchanged.

.. list-table:: Runs to global route
   :header-rows: 1

   * - Run
     - East column
     - Grid
     - Setup / hold (ps)
     - Overflow
   * - S3
     - 20 um
     - release 1.0
     - +19.4 / +12.0
     - 73
   * - E1
     - 12 um
     - release 1.0
     - +13.8 / +12.9
     - 42
   * - E2
     - 12 um
     - new
     - +7.0 / +13.1
     - 54
   * - E3
     - 16 um
     - new
     - +7.0 / +10.7
     - 121
   * - E4
     - 20 um
     - new
     - +11.4 / +10.9
     - 28
   * - E5
     - 12 um
     - new, with the release's M7 straps
     - +25.1 / +12.9
     - 32

E5 has the placement and tree of E1 to the picosecond, since M8 and M9
carry no signals, yet its repair at global route ends 11 ps better. The
flow's setup at global route therefore varies by about 10 ps between runs
that share their placement, which is as much as any effect of the column
width or of the grid. The M7 pairs moved the placement (E2 against E5),
and every run with them ended under +12 ps, so they may cost a few ps on
the request input paths.

Runs
----

E1 is ``make layout-place-top layout-groute-top`` and ``make
check-floorplan-top`` with the column change alone. E2 is ``make layout``
with both changes, then ``make power-sources``, ``signoff run
signoff/ibw_top_ss.toml --only power,ir`` and ``signoff run
signoff/ibw_top.toml --only power,ir``. E3 to E5 are global-route runs of
the same checkout with the settings in the table, in separate build
folders and on 4 threads (E2 repeated on 4 threads gave the same figures).

What failed or was not run
--------------------------

* The ECO stage of E2 stopped after routing with one new wiring fault (a
  loop on net ``_19536_`` in M1) left by its reroute at gate contacts, so
  E2 has no ECO database and no GDS. Its IR runs read a copy of the final
  stage's DEF in place of the ECO's. The ECO changes about 900 nets and a
  few cells, not the grid.
* No sign-off slack, routing, DRC or LVS check has been run on the new
  layout. The flow's setup after routing (+14.6 ps) is under the +20 ps
  that sign-off must keep.
* A first slow-corner IR run in a build folder without the partition's
  sign-off run counted each partition at 0 W (power 24.9 mW in all) and
  read 0.60% and 0.35% with no failure. The figures above come from the
  rerun with the partition's S3 run in place, which counts 39.33 mW a
  partition.
* The fast corner was not run.

In the layout of release 1.1
----------------------------

The layouts of run S4 (equal to H6, ``runs/hold_recovery.rst``) carry the
12 um column and this grid, with the partition of release 1.1 and the
request input registers kept at the east edge. Their ECO ended with no
router marker, and the floorplan check passes. The sign-off run of S4
reads 0.80% on VDD and 0.47% on VSS at the typical corner, the worst VDD
point at a cell on the core's east edge (``_45488_``, 436.563, 199.53 um),
east of the last M7 pair. Power and IR runs at the other corners on the
build of run S5, whose sign-off figures equal S4's (run K4), read 0.80% and
0.58% at the slow corner (5.03 and 3.66 mV at 0.63 V; 1.05% and 0.82% with
the partition) and 0.88% and 0.41% at the fast corner (1.15% and 0.67% with
the partition).
