Run r23: release 1.3 from one make in a clean clone
===================================================

Run r23 is one ``make signoff FLOW_THREADS=12 JOBS=8`` from a fresh clone at commit e9b89ea, with an empty build
folder. It built release 1.2's layout from synthesis to the final database, applied the ECO of release 1.3
(doc/eco.rst), and ran the ECO configuration's ``signoff run`` (signoff/piombino_eco.toml) beside ``make checks``
on the ECO layout, then ``make eco-reports`` and ``make pad-plan``. e9b89ea differs from e1caa2d, the commit at
which run r22 ran release 1.3's sign-off, only in docs and run records, so no flow input changed.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - base: synthesis to release 1.2's final database
     - 21:46 to 23:54
   * - ECO: edit, route, final session, fill, GDS and hand-off views
     - 23:54 to 00:08
   * - sign-off beside the own checks, the ECO's reports and the pad plan
     - 00:08 to 01:15

The whole make took 3 hours 29 minutes and exited with status 0. The generated pad plan and the layout picture
drawn afterwards from the run's ECO DEF (``make picture``) are byte for byte the committed ones, and the clone had
no other change after the run.

Sign-off
--------

``signoff run`` of the ECO configuration printed::

    OPEN  electrical   19 of 28 items passed, 227 s
    OPEN  routing      5 of 6 items passed, 1034 s
    PASS  frozen       6 of 6 items passed, 274 s
    PASS  equiv        6 of 6 items passed, 1403 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       3 of 3 items passed, 185 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF OPEN piombino_eco (not signed off): 30 passed; open: routing, electrical; not applicable: rebuilt, levels

The two open items are the rows that the design keeps: ``capacitance`` in each mode and corner (the 11
bidirectional and tristate pad pins at 10.29 pF at slow against their delay tables' 10 pF) and ``top_layer`` (65
port nets on the TopMetal2 bond pads, a tool row; tried again with signoff 1.6d on r22's layout before this run,
``--only routing`` with its own --out: unchanged). ``frozen`` and ``equiv`` passed, as did ``slack`` 51 of 51,
``gatesim`` 24 of 24, DRC with the main and density rules, LVS, coverage and mutants.

Of the 131 figures in report.json, 130 equal r22's. The one that differs is the bench's simulation time,
``rtl_simulation_s``, 20.2 s against r22's 27.3 s, under the 40 s bar in both.

Databases against r21 and r22
-----------------------------

- Base: the final DEF and the synthesized netlist equal r21's (release 1.2) and r22's byte for byte. ``make
  signoff`` builds the base only to its final database, which the ECO starts from, so the base's GDS and hand-off
  views were not made in r23; r22 made them and found them equal to r21's.
- ECO: the synthesis of the patched RTL, the DEF after the edit, the route's DEF and touched nets, the final DEF,
  LEF, netlists, Liberty views and SDC equal r22's byte for byte, the three SPEF files apart from their date line,
  and the GDS apart from the time stamps of its structures (17,495,774 records each).

The ECO route again held 62,286 nets with 1,181,978 shapes, routed 30 nets anew and 6 branches with 0 violations
and no net released, and the final session found no antenna violation.

Paths through the new cells
---------------------------

``make eco-reports`` gave the same worst slacks as r22:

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

The worst paths of each mode and corner (runs/r23_reports.txt) and shift over the high-phase window
(runs/r23_window.txt) equal r22's line for line.

Own checks on the ECO layout
----------------------------

Every own check passed, with the same figures as in r22: ``stagger_step`` 2.209 ns, ``scan_shift_sdf`` at slow and
fast (0 mismatches in 25,492 pad bits and 0 wrong in 591,168 cell values at each, 0 SDF errors), ``scan_shift_sim``
(0 mismatches in 12,764 bits), ``bist_sim`` (March C- over 12 SRAMs), ``xprop_sim``, ``phy_scan_sim``,
``shift_ir_drop`` 9.78 mV, ``chain_length`` 2.10%, ``insertion_delay`` 2.982 ns, ``hold_buffer_area`` 2.16%,
``utilization`` 48.00%, ``routing_layer`` and ``tm2_spacing``. Their reports differ from r22's only in paths and
run times.

The kit's extra DRC rules on release 1.3's GDS
----------------------------------------------

The extra rules ran a second time, now on release 1.3's own GDS: r22's ECO GDS, which r23's equals apart from
time stamps, with the recipe of ``make eco-drc-extra`` (signoff/piombino_eco_drc.toml with ``extra_rules = true``,
``--only drc``, its own --out, 4 jobs, ``timeout 4h``) in r22's clone, from 21:46 to 01:46, beside r23. The time box
stopped it with status 124, and the command's log ended at its first line::

    signoff 1.6d: piombino_eco_drc (block, ihp-sg13g2); logs in /var/cache/piombino/r22_build/signoff/eco_drc_extra

The times below are those of each part's command file and marker database:

.. list-table::
   :header-rows: 1

   * - part
     - rules
     - time
     - markers
   * - 1, 2, 3
     - LU.a, LU.d, LU.d1
     - 17, 40 and 21 minutes
     - 0
   * - 4
     - LU.c, LU.c1
     - 2 hours 31 minutes
     - 0
   * - 5
     - 93 rules
     - 10 minutes
     - 16: Slt.c.TM1 8, Slt.c.TM2 8
   * - 0
     - 179 rules (fill, contacts, seal ring, pads, devices and others), flat, one thread
     - still running after 3 hours 53 minutes (from 21:53), stopped
     - not known

The same run's main, well and density rules on that GDS gave no counted marker, and the back-end deck's 915
Pad.fR markers, which the command notes and does not count, are the same 915 as in r23's sign-off. The outcome is
the same as on r22's trial GDS: the 16 slot markers on TopMetal1 and TopMetal2, where the ECO changes nothing, and
the 179-rule part unfinished in four hours. The extra rules stay listed as not run to the end.

CI
--

A rehearsal of .ci/run from a clean clone at e9b89ea with an empty HOME passed (``ci: 6 passed, 0 failed``) in 21
minutes 59 seconds at 4 jobs, beside the run.
