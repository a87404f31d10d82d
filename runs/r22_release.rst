Run r22: release 1.3, the NO-DATA FDF as an ECO on release 1.2's layout
========================================================================

Release 1.3 sends FDF 0xFF in a transmit packet with no data block from an AM824 context (FMT 0x10), where
release 1.2 sends the context's FDF (doc/eco.rst). The change is made as an ECO on release 1.2's routed database,
signed off by its own configuration, signoff/piombino_eco.toml.

Run r22 is three make runs in one clone with one build folder, at 12 threads:

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - command
     - time
   * - base
     - 5c3178f (flow inputs of release 1.2)
     - ``make gds handoff``
     - 15:23 to 18:06
   * - ECO layout
     - 8fd1061
     - ``make eco-handoff eco-synth``
     - 19:10 to 19:27
   * - sign-off
     - e1caa2d
     - ``make signoff`` (the ECO's sign-off beside ``make checks`` on the ECO layout, ``make eco-reports`` and
       ``make pad-plan``)
     - 19:35 to 20:55

The second and third steps found the base up to date, since no flow input changed, and the third found the ECO
layout up to date, since e1caa2d differs from 8fd1061 only in runs/signoff.csv. An earlier start of the second
step at 1b11a20 was stopped in favour of 8fd1061 once a trial on r21's database had shown the last routing fault
(below). r22 is therefore not one make from an empty folder, which the next run should repeat.

The base databases equal r21's: the final DEF and the synthesized and final netlists byte for byte, the SPEF apart
from its date line, and the GDS apart from the time stamps of its structures (17,493,579 records each). The ECO's
route and final DEF of r22 equal those of the trial on r21's database at 4 threads, from which the ECO
configuration's figures in runs/signoff.csv were recorded.

Sign-off
--------

``signoff run`` of the ECO configuration printed::

    SIGNOFF OPEN piombino_eco (not signed off): 30 passed; open: routing, electrical;
    not applicable: rebuilt, levels

and ``make signoff`` exited with status 0. The two open items are the rows that the design keeps: the bidirectional
and tristate pads at their 10 pF tables, and ``top_layer`` as a tool row (65 port nets on the TopMetal2 bond pads,
unchanged when tried again). ``frozen`` passed 6 of 6, ``equiv`` 6 of 6 against the synthesis of the patched RTL,
``goals`` 10 of 10, ``faults`` 3 of 3 (each planted fault of the new condition failed the bench), ``record`` 27 of
27 against the figures recorded on the trial, ``slack`` 51 of 51, ``gatesim`` 24 of 24, ``parasitics`` 3 of 3,
DRC with the main and density rules and LVS clean, coverage 96.8% of lines and 95.9% of branches, and mutants
93.3% and 95% with the same survivors as release 1.2 (0, 2 and 108); the draw held no mutant of the new condition,
which the three planted faults cover.

The ECO
-------

The edit session placed 15 cells in the sites of 43 filler cells near the registers that they connect to, where no
other net's Metal2 or Via1 lies within 0.3 um of a pin, and moved no other cell. The route session held every other
net as fixed shapes, routed the 14 new nets, the eight ``packet_fdf`` and eight ``block_count`` nets anew and a
branch for each of the six ``packet_fmt`` nets, and ended with 0 violations and no net released::

    ECO route: 62286 nets held with 1181978 shapes, 30 nets to route anew, 6 branches and 0 released nets
    ECO route: 0 violations, held nets in them: none

The final session found no antenna violation (``[INFO ANT-0002] Found 0 net violations.``). ``frozen`` kept ports,
clock tree, placement, pins, pin order and outline, and the goals read 15 cells added, 0 removed, moved or
resized, and 36 nets rerouted. The command counts 14 cells added, leaving out the antenna diode, and the cell
area grew by 137.9 um2 (1,322,488.9 to 1,322,626.8 um2), which is the 15 cells'.

Paths through the new cells (``make eco-reports``, one session per mode and corner):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst setup (ns)
     - worst hold (ns)
   * - func
     - slow
     - +4.156, ``block_count[4]_reg`` to ``cip1_word[22]_reg``
     - +0.706, ``packet_fdf[4]_reg`` to ``cip1_word[20]_reg``
   * - func
     - fast
     - +6.929
     - +0.255
   * - capture
     - slow
     - +15.136
     - +0.706
   * - capture
     - fast
     - +17.909
     - +0.255
   * - shift
     - slow and fast
     - no timed path (``scan_en`` selects the scan inputs)
     - no timed path

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r21 (release 1.2)
     - r22 (release 1.3)
   * - cells added
     - 
     - 15 (137.9 um2) on the sites of 43 filler cells, 14 as the command counts them
   * - nets rerouted
     - 
     - 36 (14 new, 16 existing routed anew, 6 branches)
   * - func setup at slow / hold at fast (ns)
     - +0.074 / +0.071
     - +0.056 / +0.071
   * - shift setup at slow / hold at fast (ns)
     - +0.587 / +0.089
     - +0.587 / +0.089
   * - capture setup at slow / hold at fast (ns)
     - +0.964 / +0.066
     - +0.964 / +0.066
   * - power, workload at typical (mW)
     - 50.63
     - 50.63
   * - static IR drop in func (mV)
     - 2.24 (VSS)
     - 2.24 (VSS)
   * - static IR drop in shift, own check (mV)
     - 9.78
     - 9.78
   * - insertion delay, func at slow (ns)
     - 2.973
     - 2.982
   * - wire length (m)
     - 5.207
     - 5.209

Shift timing at both ends of the high-phase window (runs/r22_window.txt) equals r21's: worst setup +0.587 ns at
slow (``sout0_data[0]``) and hold +0.089 ns at fast at 8.85, 9.35 and 9.85 ns.

Func setup lost 0.018 ns on the same context read path (``aq_addr[4]_reg`` to ``ctx_rdata[20]_reg``), which passes
no new cell: two of its nets gained coupling to the rerouted nets (``_53655_``'s load from 216.27 to 218.77 fF and
``_53584_``'s from 184.38 to 184.76 fF), and the path arrives 0.018 ns later. The core clock's insertion moved by
0.009 ns for the same reason. Hold, shift and capture are unchanged to the picosecond.

Own checks on the ECO layout
----------------------------

Every own check passed on the ECO's netlist, database and parasitics (``make checks`` in the third step):
``stagger_step`` 2.209 ns at fast over 8.85, 9.35 and 9.85 ns (span 17.562 ns at slow at 9.85 ns),
``scan_shift_sdf`` at slow and fast (0 mismatches in 25,492 pad bits and 0 wrong in 591,168 cell values at each, 0
SDF errors), ``scan_shift_sim`` (0 mismatches in 12,764 bits), ``bist_sim``, ``xprop_sim``, ``phy_scan_sim``,
``shift_ir_drop`` 9.78 mV, ``chain_length`` 2.10%, ``insertion_delay`` 2.982 ns, ``hold_buffer_area`` 2.16%,
``utilization`` 48.00%, ``routing_layer`` and ``tm2_spacing``.

The bench on release 1.2's RTL
------------------------------

The patched bench was run once on release 1.2's RTL (the RTL patch reverted in a copy). Eight runs failed, among
them ``test=contexts``, which holds the three new cases, with 42 failures and BENCH FAIL::

    BENCH FAIL: at 128397 ns: context 4: CIP1 903cffff with 0 blocks, expected FDF ff
    BENCH FAIL: at 129109 ns: context 5: CIP1 90c3ffff with 0 blocks, expected FDF ff
    BENCH FAIL: at 1280024 ns: no-data: context 4 packet 0 (FMT 10, 0 blocks, CIP1 903cffff): expected FDF FF and SYT FFFF
    BENCH FAIL: at 1280024 ns: no-data: context 5 packet 0 (FMT 10, 0 blocks, CIP1 90c3ffff): expected FDF FF and SYT FFFF

The other seven failed in the scoreboard (``context 0: CIP1 9002ffff with 0 blocks, expected FDF ff``). The cases
with blocks and of other FMTs passed there, as they must. The twelve runs took 17.0 s together on a quiet machine
before the change and 30.0 s under the load of other runs after it (32.6 s before it under similar load), within
the 40 s bar; ``test=contexts`` grew from 6.378 to 7.878 ms of simulated time.

CI
--

A rehearsal of .ci/run from a clean clone at e1caa2d with an empty HOME passed (``ci: 6 passed, 0 failed``) in 24
minutes 43 seconds at 4 jobs, beside the release run; it now includes the ECO configuration's lock and bench.

How the ECO route was found
---------------------------

Each trial ran on r21's final database at 4 threads. The figures are the router's and the sign-off's.

.. list-table::
   :header-rows: 1

   * - trial
     - result
     - what followed
   * - incremental global route, then the detailed router on the final database
     - the router took every net: 675,124 guides, 222,420 vertical wires in track assignment, 3,264 violations
       after its first iteration; stopped after 19.5 minutes
     - every other net held as fixed shapes in a route session read from the DEF
   * - held nets, cells at the nearest filler runs
     - 25 violations after five iterations, shorts at new pins under other nets' Metal2
     - a filler run is taken only where no Metal2 or Via1 of another net is within 0.3 um of a pin
   * - pin-access screen, every touched net routed anew
     - 2 spacing violations after 16 iterations at the D pins of ``cip1_word[27]`` and ``cip1_word[29]``, against
       their scan enable nets; releasing those two nets left 7
     - nets that only gain a sink keep their wires and get a branch from their driver
   * - branches for all 14 such nets, the net's shapes freed on the driver pin
     - route clean, but the extraction lost pins of two nets from their wire trees, where branches ran along the
       net's own wires
     - nothing freed, repeated vias dropped in the splice
   * - branches with nothing freed
     - 2 shorts at driver pins where no access was left beside the held via
     - branches only for the ``packet_fmt`` nets, landing on their net's via; ``block_count`` nets routed anew
   * - that rule
     - route clean and every pin in the extraction, but sign-off's routing check found 11 Metal2 spacing
       violations against RECT patches of held nets, which the wire path iterator leaves out
     - patches read from the DEF and held
   * - with the patches
     - 1 violation left, against a clock net's tapered patch
     - tapered patches held too
   * - with tapered patches
     - 0 violations in the route, routing check clean but for ``top_layer``
     - release build

A first final session also found a cumulative Metal3 antenna ratio of 234 against 200 on the 630 um count net
(``nodata_has_blocks``), into one small gate, and the ECO gained the antenna diode ``eco_has_blocks_diode``.

The kit's extra DRC rules
-------------------------

The extra rules ran once, with ``make eco-drc-extra`` (signoff/piombino_eco_drc.toml, ``--only drc``, its own
--out, 4 jobs, ``timeout 4h``), from 17:10 to 21:10, beside the other runs. They ran on the GDS of the ECO's first
complete trial on r21's database (17:08), whose cells stand where release 1.3's do but whose ECO nets were routed
by an earlier version of the route (branches on all 14 nets that gain a sink, before the patch and taper fixes),
so the GDS is not r22's. The run did not finish in four hours: the time box stopped it with status 124, and the
command's log ended at its first line::

    signoff 1.6d: piombino_eco_drc (block, ihp-sg13g2); logs in /var/cache/piombino/build/signoff/eco_drc_extra

Of its six parts of extra rules, five finished and one did not:

.. list-table::
   :header-rows: 1

   * - part
     - rules
     - time
     - markers
   * - 1, 2, 3
     - LU.a, LU.d, LU.d1
     - 19, 17 and 16 minutes
     - 0
   * - 4
     - LU.c, LU.c1
     - 3 hours 7 minutes
     - 0
   * - 5
     - 93 rules
     - 10 minutes
     - 16: Slt.c.TM1 8, Slt.c.TM2 8
   * - 0
     - 179 rules (fill, contacts, seal ring, pads, devices and others)
     - still running after 3 hours 51 minutes, stopped
     - not known

The slot markers lie on TopMetal1 and TopMetal2, which the ECO does not touch, so they stand in release 1.2's
layout too. The same run's main and density rules on that GDS found 3 M2.b markers at the trial's ECO wires (at
1212.4 1237.0, 1397.5 1694.8 and 1503.3 1649.9 um) besides the pads' Pad.fR markers, which are noted and not
counted; those wires were routed again after the patch and taper fixes, and r22's DRC on release 1.3's GDS is
clean. The extra rules therefore stay listed as not run to the end, with 16 slot markers found.
