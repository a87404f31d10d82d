Run r08: queue SRAMs facing one channel (trial, global route)
=============================================================

In run r06 the worst setup paths, most slew misses and the worst clock-pin slew sat on nets of the queue unit
(``u_aq``) that detour around its four SRAMs in global route. Net ``_00910_`` runs from ``_70671_`` north of the
block to a clock-gate enable south of it: 446 um between its pins and about 1.6 mm of guide, unbuffered, because
placement and its repair see the straight Steiner wire. The block stands two by two in the east middle, backs
together, so the upper row's pins face north and the lower row's face south. The queue logic is split on both
sides, and every net shared by the two rows goes round. In r07's placement 338 nets had pins on both sides.

We tried turning the rows to face each other across one 170 um pin channel that opens to the west, with the
gap between the two columns widened to 100 um and kept for wires by two soft blockages. The trial started from
r07's placed database (commit 9817a25) and ran through global route with four threads on a loaded machine.

Results
-------

Func at the slow corner, with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - at global route
     - r07
     - facing rows
   * - setup WNS / TNS before repair (ns)
     - -2.471 / -43.99
     - -1.739 / -8.29
   * - setup WNS after repair (ns)
     - +0.020
     - +0.037
   * - hold after repair, slow / fast (ns)
     - +0.078 / +0.020
     - +0.123 / +0.031
   * - slew violators on core pins (worst slack, ns)
     - 290 (-1.73)
     - 210 (-2.49)
   * - of those near the queue block
     - 80
     - 36
   * - capacitance violators on core pins
     - 88
     - 16
   * - nets with a guide over twice the pin box plus 200 um
     - 1005
     - 895
   * - nets with pins on both sides of the block
     - 338
     - 63
   * - congested gcells
     - 0
     - 0
   * - wire length (m)
     - 6.824
     - 6.868

The facing rows halve the detours near the block but do not end them. The transmit side of ``u_aq`` and the
memory BIST controller still sit north of the block, and ``aq_wdata[*]`` still detours (about 0.5 mm between pins,
4 to 5 mm of guide). The worst slew got worse (``_68052_/B1`` at 4.99 ns), and the root muxes' select pins stay at
4.75 ns, since that is the ``test_mode`` fan-out and not the queue.

Two other ideas were measured and dropped. A 120 um channel with a 60 um gap congested global route, which was
stopped after 77 minutes in its third round of congestion iterations. ``repair_design`` inside an incremental
global route, on r06's database, ran for over 16 minutes after a 13 minute global route without finishing.

Decision
--------

The facing rows are not taken into the layout yet. They change the SRAM orientation and channel blockages that
the floorplan check and the plan's floorplan section fix, and need that review first. The ECO stage on extracted
parasitics (run r07) buffers many of the detoured nets instead, and those it missed stand in the pending list. Not run: detailed route and sign-off of the facing rows.
