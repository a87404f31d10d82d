Release 1.4 ECO: pad straps in fingers
======================================

Release 1.4 changes only the eight pad straps that join the core supply pads to the core ring, as a metal-only
ECO on release 1.3's final database. Release 1.3 was built with a 40 um strap on TopMetal1 and TopMetal2 from
each VDD and VSS pad to its ring. The kit's layout rules allow a TopMetal1 or TopMetal2 shape at most 30 um wide
without a slit (SG13G2 Layout Rules, section Slits, rule Slt.c), and the sign-off's main deck has no slit rule, so
only the kit's extra rules see it. From release 1.4 every strap is two fingers with a gap between them, and no
TopMetal shape outside the pads is wider than 30 um. RTL, netlist, placement, signal wiring and every layer from
Metal1 to TopVia1 stay as they are.

The markers
-----------

The slit part of the kit's extra rules, run on release 1.3's GDS, gave 16 markers, Slt.c.TM1 8 and Slt.c.TM2 8.
Each marker is the part of a strap where a 30 um square fits, and each lies on one strap. None is on the ring,
the grid straps, the SRAM grid or a pad cell.

.. list-table::
   :header-rows: 1

   * - Pad
     - Side
     - Slt.c.TM1 marker (um)
     - Slt.c.TM2 marker (um)
   * - ``u_pad_vdd_west``
     - west
     - 324 to 408 by 1308 to 1348
     - 281.5 to 408 by 1308 to 1348
   * - ``u_pad_vss_west``
     - west
     - 300 to 382 by 1570 to 1610
     - 300 to 382 by 1570 to 1610
   * - ``u_pad_vdd_south``
     - south
     - 1388 to 1428 by 324 to 406.26
     - 1388 to 1428 by 281.5 to 406.26
   * - ``u_pad_vss_south``
     - south
     - 1482 to 1522 by 300 to 380.26
     - 1482 to 1522 by 300 to 380.26
   * - ``u_pad_vdd_east``
     - east
     - 2522.4 to 2606 by 1380 to 1420
     - 2522.4 to 2648.5 by 1380 to 1420
   * - ``u_pad_vss_east``
     - east
     - 2548.4 to 2630 by 1492 to 1532
     - 2548.4 to 2630 by 1492 to 1532
   * - ``u_pad_vdd_north``
     - north
     - 1252 to 1292 by 2523.24 to 2606
     - 1252 to 1292 by 2523.24 to 2648.5
   * - ``u_pad_vss_north``
     - north
     - 1500 to 1541 by 2497.24 to 2630 (with a 33 um piece at the ring)
     - 1500 to 1540 by 2549.24 to 2630

A strap reaches from the pad's core-side supply pin (18 um deep on TopMetal1, 15 um on TopMetal2) across the
rest of the pad cell to the far edge of its ring leg, which is 20 um wide. The VSS straps cross the VDD ring,
which cuts their TopMetal1 or TopMetal2 layer into narrower pieces, so their markers stop at the VDD ring.

New strap geometry
------------------

Fingers are chosen over drawn slits. A slit is a drawing layer (TopMetal1 and TopMetal2 datatype 24) that the
database and the technology LEF do not hold, so extraction, the grid solver and the sign-off's LVS would read
metal that the mask does not have. A finger gap is a real space in the database, which every tool sees.

- Each strap keeps its 40 um outline, centred on the pad, and its 6 um clearance to every other net.
- A gap of 6 um runs along the middle, leaving two fingers of 17 um.
- The gap starts 2 um beyond the pad pin's inner edge and ends 2 um short of the ring leg's near edge. Where the
  strap is solid at its ends, it is 17 to 20 um deep at the pad and 22 um deep at the ring, so a 30 um square
  fits nowhere. Some fingers are open at one end instead: every VDD strap's TopMetal1 starts beyond the pad's own
  VSS rail (at 324 um on the west pad, where the gap runs from 324 to 386 um), the west and east VSS straps'
  TopMetal1 stops at the VDD ring (382 and 2548.4 um), and so does the south VSS strap's TopMetal2 (380.26 um).
- Where a VSS strap crosses the VDD ring, the obstacles cut it as before, and the gap then splits each piece.
- TopVia2 arrays fill every overlap of the two layers outside the pad cell, with each cut at least 1.0 um inside
  the metal of both layers, so at least 1.0 um from the gap and from every strap edge.

The gap meets the kit's slit rules as if it were a slit: its width (6 um) lies within 2.8 to 20 um (Slt.a,
Slt.b), the metal around it is far more than the 1.0 um enclosure (Slt.f), it never enters the bond pad (Slt.e),
and every TopVia1 and TopVia2 cut of the strap's net keeps 1.0 um to it (Slt.h3, Slt.h4). The straps have no
TopVia1 of their own. The ring's TopVia1 cuts under the strap ends (138 under the west VDD strap's ring end, at
388.55 to 407.45 um) and its TopVia2 cuts are at least 2.55 um from the gap. The 6 um gap is also more than the 5
um that TopMetal2 lines wider than 5 um need where they run side by side for over 50 um (TM2.bR, the own check
``tm2_spacing``). The kit's TopMetal density rules count the whole die, and the grid's plan names no window of
its own, so the strap can only lower them: TopMetal1 goes from 31.0% to 30.9% before fill, TopMetal2 stays at
30.0%, and after fill both are as in release 1.3 (47.2% and 45.7%). The fill keeps 5 um from drawn TopMetal, so no
fill enters the 6 um gap.

The procedure is ``pad_straps::draw`` in ``flow/pad_straps.tcl``, with the width, gap, bridge and via enclosure
as settings. It stops if a finger is 30 um or wider, if the gap is outside 5 to 20 um, if a solid end (pin depth
or ring leg width, plus the bridge) reaches 30 um, if a piece is narrower than its layer's minimum width, if a
TopVia1 or TopVia2 cut of the net comes within 1.0 um of the gap, or if a finger cannot carry the rail current
below. ``make case-pad_straps`` runs the stage with cuts at 0.5 um from the gap, with bridges of 10.5 um, with a
3 um gap and with an 8 um gap (which leaves a 1.74 um piece), and each must stop it. The ECO stage (``eco/straps.tcl``) reads release 1.3's final database, finds the eight strap
special wires (each with only TopMetal1 and TopMetal2 stripes and its own TopVia2 arrays, reaching into a supply
pad), destroys them and draws them again with the procedure. The base flow's grid step (``flow/pdn.tcl``) is left
as it is, so that ``make signoff`` still rebuilds release 1.2's and release 1.3's databases exactly on the way to
release 1.4. A new base replaces the PAD STRAPS section of the grid step by a call to ``pad_straps::draw`` after
``pdngen``.

Current
-------

Each strap is sized to carry its whole rail, 1.25 times the shift load. Release 1.3's shift run draws 98.8 mW in
the core (own shift IR check), which gives 103 mA at 1.2 V, the larger of the two workloads. The kit's DC current
density is 15 mA per um on TopMetal1 and 16 mA per um on TopMetal2 (technology LEF), so a conductor needs 6.87 um
on TopMetal1 and 6.44 um on TopMetal2. Each finger is 17 um, so between the pad and the VDD ring it carries the
rail with no share taken by the other finger. Where a VSS strap crosses the VDD ring, its current passes in two
pieces side by side:

.. list-table::
   :header-rows: 1

   * - Strap
     - Layer at the crossing
     - Pieces (um)
     - Together (mA)
   * - ``u_pad_vss_south``
     - TopMetal1
     - 8 and 14
     - 330
   * - ``u_pad_vss_north``
     - TopMetal1
     - 9 and 18
     - 405
   * - ``u_pad_vss_west``
     - TopMetal2
     - 8.26 and 13.74
     - 352
   * - ``u_pad_vss_east``
     - TopMetal2
     - 2.74 and 17
     - 316

Each crossing carries three times the rail, though one piece alone may not (the 2.74 um piece on the east
takes 44 mA). These pieces are as narrow as in release 1.3, apart from the gap. A TopVia2 cut carries 10 mA, so a
strap needs 11 cuts at each change of layer, and each change has at least 81. The own check ``current_density``
judges every segment of both rails with the solver's currents (see Sign-off).

Sign-off
--------

The configuration ``signoff/piombino_straps.toml`` includes the same locked limits and settings as the earlier
releases, reads release 1.3's patched design, and gives ``equiv`` the synthesis of release 1.3's patched RTL,
since the logic is unchanged. Its frozen table starts from release 1.3's final database built by the same make:

.. list-table::
   :header-rows: 1

   * - Item
     - Kept
   * - ``keep``
     - ports, netlist, clock_tree, placement, base_layers, pins, pin_order, outline
   * - ``layers``
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1

TopVia1 is kept because no strap has a TopVia1 cut. Only TopMetal1, TopMetal2 and TopVia2 may change, and only in
the straps. The frozen layers cannot say that, so the own check ``strap_scope`` compares every TopMetal1,
TopMetal2, TopVia1 and TopVia2 shape of the special nets outside the eight straps with release 1.3's, and fails on
a copy with one VDD ring leg removed. The goals are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Reason
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - the ECO edits supply wires only
   * - ``nets_rerouted``
     - 2
     - the check counts a net whose special wiring changed, so VDD and VSS make the two; every signal wire lies
       on the frozen layers (Metal1 to Metal5) or inside a pad cell, so no signal net can be among them. A
       trial on release 1.3's database read 2, and the NETS sections of the check's start and final DEF were
       equal.

The kit's extra rules run in a configuration of their own (``signoff/piombino_straps_drc.toml``) with
``make straps-drc-extra``, and the slit part must give no marker. ``make signoff`` builds release 1.2, applies
release 1.3's ECO and this one, and runs the command on the 1.4 configuration beside the own checks, the
reports, the pad plan and, once the command has ended, the current density check on its currents.
