Run r24: release 1.4
====================

Run r24 is one ``make signoff FLOW_THREADS=12 JOBS=8`` from a clean clone at eb75681 with an empty build folder,
started at 05:09 on 2026-12-29. It built release 1.2's base (05:09 to 07:24), applied release 1.3's ECO (07:24 to
07:31) and the strap stage with its GDS and views (07:31 to 07:39), and then ran the 1.4 configuration's sign-off
beside the own checks.

The machine that held the build folder was replaced before this record was written, so no report of r24 can be
read again. The figures below were read from r24's reports and log while the run was going, and the lines quoted
are as they were noted then. The end of the run was not seen: the current density check on the command's currents
was still running when the session stopped, so neither its verdict on the 1.4 layout nor the exit status of ``make
signoff`` is known.

The command's verdict
---------------------

::

   SIGNOFF OPEN piombino_straps (not signed off): 29 passed; open: routing, electrical; not applicable: rebuilt, levels, faults

Among the items that passed: frozen 18 of 18, equiv 6 of 6, goals 10 of 10, record 27 of 27, slack 51 of 51,
gatesim 24 of 24, drc 3 of 3, lvs 27 of 27, ir 2 of 2, mutants and coverage. The two open items are the pads'
10 pF delay tables and the ``top_layer`` tool row, as in releases 1.2 and 1.3.

Databases
---------

The base's final DEF and synthesized netlist equal r21's, release 1.3's ECO databases (synthesis, ECO cells, ECO
route and final DEF) equal r23's, and the strap stage's final DEF, LEF, netlists, Liberty and SDC equal those of the
trial that developed the stage; its SPEF differs in the date line only and its GDS in time stamps only (17,485,675
records). Against release 1.3 the netlist, LEF, power netlist and SDC are the same, 540 SPEF lines differ by at
most 0.06 fF, and two Liberty tables by at most 0.07 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r23)
     - release 1.4 (r24)
   * - slit markers of the extra rules (Slt.c.TM1, Slt.c.TM2)
     - 8, 8
     - 0, 0 (on the trial GDS of the same DEF)
   * - static IR drop in func, VDD and VSS
     - 1.91 and 2.24 mV
     - 2.18 and 2.56 mV (0.21%)
   * - static IR drop in shift (own check), VDD and VSS
     - 5.93 and 9.78 mV
     - 6.88 and 11.10 mV
   * - worst current density share (own check)
     - not judged
     - 0.291 of the limit (shift, VSS, Metal1); straps at most 0.192 (trial of the stage)
   * - func setup and hold at fast
     - +0.056 and +0.066 ns
     - unchanged
   * - capture setup at slow
     - +0.963964 ns
     - +0.964048 ns
   * - power
     - 50.63 mW
     - 50.63 mW

Every own check passed with release 1.3's figures (stagger step 2.209 ns, insertion 2.982 ns, chains 2.10%, hold
buffers 2.16%, utilization 48.00%, ``tm2_spacing``, ``routing_layer``, ``strap_scope`` with no other shape changed,
``scan_shift_sdf``).

The kit's extra DRC rules
-------------------------

The third attempt ran on the strap stage's trial GDS, whose DEF equals r24's, in a 5.5-hour box from 03:16 to
07:37 and finished: PASS drc 3 of 3 in 15,650 s, with 0 markers in every part. The part of 179 rules that ran flat
on one thread took 4 h 15 min, the latch-up parts 15 to 23 min and 3 h 14 min, and the slit part 13 min (16 markers
on release 1.3). The 915 Pad.fR notes are not counted as markers by the deck, as before. Of the 84.7 million flat
shapes, 22.5 million are contacts, 3.9 million of them in the 483,673 ``sg13g2_fill_2`` filler cells; filling with
wider filler cells first would remove about 3% of the flat shapes.

Not checked
-----------

The current density check's verdict on r24's layout and the exit status of ``make signoff`` were not read. A CI
rehearsal at eb75681 passed before the run.
