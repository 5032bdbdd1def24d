DRC markers at both levels
==========================

The partition's whole sign-off run (S1) failed one marker and the top's
(S2) failed 4,459 M4.W.3 markers and five V0.M1.AUX.3 markers. Sign-off
runs the deck on a sample of windows (306 of the top's 1,530 and 36 of
the partition's 140), so each count covers part of the die.

M4.W.3 at the top
-----------------

Placing every marker showed that all 4,459 lie inside the partitions'
outlines, none in the spine, the channels or the end columns. Their
positions inside the outline differ from copy to copy (279 in
``u_bank0``, 1,140 in ``u_bank7``), because each copy falls into other
sample windows. Every marker is a vertical edge 96 nm long, and the
shapes that touch one of them are, for example at (219.828, 107.4) um in
``u_bank1``::

    M4  ibw_bank / VIA_via4_5_216_96_2_1_250_58  (219.612, 107.376; 219.828, 107.472)
    V4  ibw_bank / VIA_via4_5_216_96_2_1_250_58  two cuts, 216 x 24 nm
    M5  ibw_bank  strap (219.612, 5.118; 219.828, 138.522)

The pad is the partition grid's V4 via onto a memory's M4 supply bar.
The memory release draws those bars 96 nm tall (``RECT 0.048 0.384
16.672 0.480`` in the LEF), four times the 24 nm minimum width, which
the rule forbids, and the memories' layouts are empty, so the via's pad
stands alone in the stream. For every one of the 4,459 markers, the only
M4 shapes that touch it are the partition's via pads: 4,445 of generated
V4 vias and 14 of fixed via arrays. No top-level wire, supply shape or pin
copy touches any marker, so the top's stream without the partition's
layout has none, and the partition's abstract blocks M1 to M6 over its
whole outline. The partition's own run leaves the memories' footprints
out of its windows, so it never saw these pads.

The fix is in the partition's grid (``flow/ibw_bank/pdn.tcl``): one cut
a crossing and the via's M4 pad trimmed to 72 nm, three minimum widths,
inside the bar. The clean rebuild C1 at f00d3ae then kept 14 markers, all
on a second via kind: where a strap crosses only part of a bar's end, no
via rule fits and the grid drew an array of fixed V4 vias whose pad fills
the bar (``VIA45_1_3_58_58``, 212 x 96 nm, 19 of them in the partition).
Those crossings now get no via. Each bar is still crossed by three or four
straps, and the grid reports every supply shape connected.

V0.M1.AUX.3 at both levels
--------------------------

The partition's marker and the top's five share one access pattern. The
router enters an input pin (OR2x2 B, OAI21x1 A2, AOI21x1 A2, NAND3x1 A)
at the open end of its one-track M1 finger, over the gate contact, which
sits half-way between two M2 tracks. It drops a V1 on the track above and
on the one below and joins them with 54 nm of M1 across the finger, so
the contact has M1 past all four of its edges::

    bank, OR2x2_ASAP7_75t_R _14373_/B at (32.076, 40.356) um
      V1 at (32.085, 40.347) to the west on M2, V1 at (32.085, 40.383) to the east
      M1 40.338 to 40.392 across the finger 40.356 to 40.374

The router's own check cannot see it, because the cells' LEF draws no
contact. ``flow/common/pin_access.tcl`` finds such accesses by shape (the
router's M1 above and below a finger's open end) and reroutes their nets
with M1 obstructions on the crossed ends, pass by pass, until none is
left. Both levels' ECO stages use it, the partition's ECO being new. On
the partition's ECO layout the sign-off DRC passed with the marker gone
and timing unchanged (30.1 ps setup at the slow corner, 17.9 ps hold at
the fast one, before and after). Rerouting alone, without the
obstructions, took the same kind of access again for 10 of 14 nets.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Partition V0.M1.AUX.3
     - Top M4.W.3
     - Top V0.M1.AUX.3
   * - S1, S2
     - 7e731a9
     - 1
     - 4,459
     - 5
   * - C1, whole sign-off of both levels
     - f00d3ae
     - 1
     - 14
     - 5
   * - C4, whole sign-off of both levels
     - c6bfdad
     - 0
     - 0
     - 0
