Run r15: one make signoff at one commit, with the last ECO on the routed database
=================================================================================

``make signoff FLOW_THREADS=12 JOBS=8`` ran in a clean clone at commit ee89f94 with an empty build folder, from
15:52 to 19:08, without a stop: synthesis to placement 5 min, clock trees and repair 4 min, global route with
repair 17 min, detailed route 42 min, the four ECO sessions 7 min, the ECO route 39 min, the last ECO (extraction,
three sessions, the route of the changed nets) 12 min, extraction, GDS and hand-off views 6 min, then ``signoff
run`` beside the own checks, the hand-off reports and the pad plan. A CI rehearsal at the same commit ran beside
synthesis and passed. The stages up to the ECO route have the inputs of r14, so the layout up to there is r14's.

What changed from r14
---------------------

- The flow ends with a last ECO on the routed database (13a63b5): the ECO route is extracted again, one session for
  each mode repairs hold with 0.03 ns of margin on those parasitics (in func after buffering what is still over a
  slew or capacitance limit), and the changed nets are routed.
- The pending list at ee89f94 held only the pads' capacitance, the tool row for ``top_layer`` and the stagger; the
  hold row and the SRAM output left it before the run, on the trials of the last ECO on r14's ECO route.

In r15 the last functional session buffered one SRAM read output at its pin (``A_DOUT[1]`` of ``u_irx.u_bank1``) and
put one hold buffer on r14's hop into ``u_regs.cycle_time[8]_reg/SCD``; the shift and capture sessions found nothing
to repair, and the route of the changed nets ended with no violation. These are the counts of the trial on r14's ECO
route.

Sign-off
--------

``signoff run`` printed::

    SIGNOFF OPEN piombino (not signed off): 28 passed; open: routing, electrical;
    not applicable: frozen, rebuilt, levels, faults

and ``make signoff`` exited with status 2, because one own check (stagger_step) failed. The two open items are the
rows that this design keeps: the bidirectional and tristate pads at their 10 pF tables, and ``top_layer`` as a tool
row (65 port nets on the TopMetal2 bond pads).

.. list-table:: Sign-off against r14
   :header-rows: 1

   * - figure
     - r14 (97b1bd7)
     - r15 (ee89f94)
   * - func setup at slow (ns)
     - +0.242
     - +0.242 (``u_irx.u_bank1`` to ``irx_bist_rdata[62]_reg``)
   * - hold, worst over modes and corners (ns)
     - -0.018 at fast in func, shift and capture, 1 endpoint
     - +0.048 (func and capture at fast), +0.058 in shift
   * - capture setup at slow (ns)
     - +0.578
     - +0.578
   * - shift setup at slow (ns)
     - +0.983
     - +0.989
   * - capacitance over the limit
     - 12 pins in each mode and corner (the pads and one SRAM output)
     - 11 pins, the pads at 10.29 and 10.25 pF
   * - slew, clock-pin slew, fanout
     - met
     - met (fanout with antenna diodes aside, as the command counts)
   * - antennas, DRC, LVS
     - clean
     - clean (extra rules left out)
   * - IR drop in func
     - 2.43 mV on VSS (0.20%)
     - 2.43 mV on VSS (0.20%)
   * - gate-level simulation of the bench
     - 24 of 24
     - 24 of 24
   * - port skew, worst mode (ns)
     - 0.307
     - 0.308
   * - mutants, coverage
     - 93.3% and 95%; 96.8% lines, 95.9% branches
     - 93.3% and 95%; 96.8% lines, 95.9% branches
   * - power
     - 50.946 mW
     - 50.946 mW
   * - cell area, wire length
     - 1.333 mm2, 5.287 m
     - 1.333 mm2, 5.287 m
   * - record
     - open under r13's setup row
     - passed, against r14's runs/signoff.csv

Own checks
----------

``make signoff`` ran ``make -k checks`` beside the command, on the same final database, netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - check
     - r14
     - r15
   * - insertion_delay
     - PASS 3.480 ns
     - PASS 3.480 ns
   * - stagger_step
     - FAIL 1.924 ns, span 18.234 ns
     - FAIL 1.924 ns (steps at fast 1.949, 1.994, 1.924), span 18.234 ns at slow
   * - chain_length, hold_buffer_area, utilization
     - PASS 2.90%, PASS 2.74%, PASS 47.97%
     - PASS 2.90%, PASS 2.74%, PASS 47.97%
   * - tm2_spacing, routing_layer
     - PASS, PASS
     - PASS (0 pairs under 5.00 um), PASS (0 signal nets above Metal5 outside their pads)
   * - phy_scan_sim, scan_shift_sim, bist_sim, xprop_sim
     - PASS
     - PASS (scan shift: 0 mismatches in 12796 bits at the pads, 8 chains of 1517 to 1561 cells)
   * - shift_ir_drop
     - PASS 9.61 mV
     - PASS 9.61 mV

The clock trees are r14's, so the stagger reads as in r14: the groups follow each other by three delay chains in
series, and no chain length meets both limits with these spreads (design review L12). The stagger on both pad edges
that follows this run was judged at global route only (runs/stagger_edges_trial.rst).

``make reports`` and ``make pad-plan`` finished; the pad plan written from r15's database equals the committed
doc/pad_plan.rst. runs/r15_reports.txt holds the three worst paths of each mode and corner from the sign-off
reports (runs/excerpt_paths.py), and runs/layout.png is r15's layout (``make picture``).

Recording run
-------------

``signoff run --only placement,routing,power,slack,constrained,exceptions,goals --record`` ran from a second clone
at the same commit on r15's build folder, beside the closing run, so that the closing run's own record item read
the committed file. It renewed the layout's figures in runs/signoff.csv (cell area 1.33277e+06 um2, wire length
5.28685e+06 um, power 50.9459 mW, setup 0.241812 ns, hold 0.048018 ns). Its own verdict was SIGNOFF FAIL on goals,
which with ``--only`` had no bench figures to read (``this run measured no figure bench_iso_share_pct``), as in r14.
