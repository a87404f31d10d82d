Run r18: one make signoff at one commit, with the stagger on both pad edges
==========================================================================

``make signoff FLOW_THREADS=12 JOBS=8`` ran in a clean clone at commit 3c7c580 with an empty build folder, from
22:11 to 01:44, without a stop: synthesis to placement 5 min, clock trees and repair 5 min, global route with repair
13 min, detailed route 43 min, the four ECO sessions 9 min, the ECO route 44 min, the last ECO (extraction, three
sessions, the route of the changed nets) 23 min, extraction, GDS and hand-off views 7 min, then ``signoff run``
beside the own checks, the hand-off reports and the pad plan (65 min).

The flow's inputs at 3c7c580 are those of run r16 (57f0b86): the commits between them change the records, the
plan's and the integration notes' high-phase window, the README, the pending list, runs/signoff.csv and the lint
target. At 12 threads the flow repeats exactly, and r18's layout figures equal r16's to the last digit (setup
+0.07421 ns, hold +0.066052 ns, cell area 1.32249 mm2, wire length 5.20713 m, the stagger table below).

Run r17 and the record file
---------------------------

Run r17 started at e4ff0d6 with the same script and was stopped in detailed route after 26 minutes, because a
``signoff run --only placement,routing,power,slack,constrained,exceptions,record`` on r16's database showed that
its record item would fail: the committed runs/signoff.csv held r15's layout, and the exception counts are compared
exactly (28 exceptions against r15's 25, the latch's case analysis in three modes; 15,077 excepted endpoints
against 15,093). ``signoff run --record`` with ``--only`` the layout's checks on r16's database then renewed
runs/signoff.csv, which 3c7c580 commits with the stagger row taken off the pending list. r17 decided nothing else.

While r18 ran, ``signoff run --only electrical,clocks,structure,crossings,equiv,antenna,sdc,ir,parasitics,corners``
and ``--only gatesim`` on r16's database gave the same results as r18's run below, the capacitance rows aside all
passing; r18's run decides them.

Sign-off
--------

``signoff run`` printed::

    SIGNOFF OPEN piombino (not signed off): 28 passed; open: routing, electrical;
    not applicable: frozen, rebuilt, levels, faults

and ``make signoff`` exited with status 0: every own check passed. The two open items are the rows that this
design keeps: the bidirectional and tristate pads at their 10 pF tables, and ``top_layer`` as a tool row (65 port
nets on the TopMetal2 bond pads).

.. list-table:: Sign-off against r15
   :header-rows: 1

   * - figure
     - r15 (ee89f94)
     - r18 (3c7c580)
   * - func setup at slow (ns)
     - +0.242
     - +0.074 (``aq_addr[4]_reg`` to ``ctx_rdata[20]_reg``)
   * - hold, worst over modes and corners (ns)
     - +0.048 (func and capture at fast), +0.058 in shift
     - +0.066 (capture at fast), +0.071 in func, +0.089 in shift
   * - capture setup at slow (ns)
     - +0.578
     - +0.964 (``sin0_ready``)
   * - shift setup at slow (ns)
     - +0.989
     - +0.587 (``sout0_data[0]``)
   * - capacitance over the limit
     - 11 pins in each mode and corner
     - 11 pins in each mode and corner, the pads at 10.29 pF at slow
   * - slew, clock-pin slew, fanout
     - met
     - met (clock-pin slew 112 ps at typical; fanout with antenna diodes aside, as the command counts)
   * - port skew (ns)
     - 0.308
     - 0.244 core_clk in capture, 0.222 sys_clk in func (limit 0.6 and 0.61); spi_clk 0.419 of 1.5
   * - antennas, DRC, LVS
     - clean
     - clean (591 rules and density, extra rules left out); LVS 27 of 27
   * - IR drop in func
     - 2.43 mV on VSS (0.20%)
     - 2.24 mV on VSS (0.19%), 1.91 mV on VDD
   * - gate-level simulation of the bench
     - 24 of 24
     - 24 of 24
   * - structure, crossings, equivalence
     - pass
     - pass, with the falling-edge gate latch under [[allow]]
   * - mutants, coverage
     - 93.3% and 95%; 96.8% lines, 95.9% branches
     - 93.3% and 95%; 96.8% lines, 95.9% branches
   * - power
     - 50.946 mW
     - 50.632 mW (clock 17.74 mW, pads 19.82 mW)
   * - cell area, wire length
     - 1.333 mm2, 5.287 m
     - 1.322 mm2, 5.207 m
   * - synthesized cells
     - 49,873
     - 50,035 (45,155 logic cells)
   * - record
     - passed, against r14's runs/signoff.csv
     - passed (27 of 27), against r16's layout figures

Own checks
----------

``make signoff`` ran ``make -k checks`` beside the command, on the same final database, netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - check
     - r15
     - r18
   * - insertion_delay
     - PASS 3.480 ns
     - PASS 2.973 ns (core_clk; sys_clk 2.787 ns)
   * - stagger_step
     - FAIL 1.924 ns, span 18.234 ns
     - PASS 2.209 ns at fast, span 17.712 ns at slow
   * - chain_length, hold_buffer_area, utilization
     - PASS 2.90%, PASS 2.74%, PASS 47.97%
     - PASS 2.10%, PASS 2.16%, PASS 48.00%
   * - tm2_spacing, routing_layer
     - PASS, PASS
     - PASS (0 pairs under 5.00 um), PASS (0 signal nets above Metal5 outside their pads)
   * - phy_scan_sim, scan_shift_sim, bist_sim, xprop_sim
     - PASS
     - PASS (scan shift: 0 mismatches in 12764 bits at the pads and 0 wrong cell values, 8 chains of 1527 to
       1559 cells; BIST March C- over 12 SRAMs; 0 unknown values on 36 driving pads)
   * - shift_ir_drop
     - PASS 9.61 mV
     - PASS 9.78 mV

``stagger_step`` on the extracted parasitics::

    corner group  sinks  min (ns)  max (ns) step (ns)
    slow  0       3089     4.340     5.158     5.384
    slow  1       3092    10.542    11.341     3.586
    slow  2       3122    14.927    15.377     5.586
    slow  3       3049    20.964    22.051         -
    typ   0       3089     2.789     3.324     3.323
    typ   1       3092     6.647     7.228     5.937
    typ   2       3122    13.165    13.468     3.466
    typ   3       3049    16.934    17.657         -
    fast  0       3089     1.912     2.309     2.209
    fast  1       3092     4.518     4.958     7.179
    fast  2       3122    12.136    12.367     2.317
    fast  3       3049    14.684    15.195         -
    span from the first group 0 edge to the last group 3 edge, ns: slow 17.712, typ 14.868, fast 13.283
    PASS stagger_step 2.209 ns

The margins are 0.209 ns on the step at fast and 0.288 ns on the span at slow. They hold for the nominal 10 ns
high phase of the shift clock; on them the tester's high phase may lie between 8.5 and 10.2 ns (doc/integration.rst),
which the check does not judge (design review L16).

``make reports`` and ``make pad-plan`` finished; the pad plan written from r18's database equals the committed
doc/pad_plan.rst. runs/r18_reports.txt holds the three worst paths of each mode and corner from the sign-off
reports (runs/excerpt_paths.py), and runs/layout.png is r18's layout (``make picture`` in the run's clone).

Recording run
-------------

``signoff run --only placement,routing,power,slack,constrained,exceptions,goals --record`` ran from a second clone
at the same commit on r18's build folder, beside the closing run. It wrote the same layout figures as the committed
runs/signoff.csv (no line changed). Its own verdict was SIGNOFF FAIL on goals, which with ``--only`` had no bench
figures to read, as in r14 and r15. After the run, ``signoff run --only size --record`` renewed the synthesized
cell count (50,035 for r15's 49,873, which the record item had passed within its 2%).

Repeat run r19
--------------

Run r19 was ``make signoff FLOW_THREADS=12 JOBS=8`` from a clean checkout of cb8e3da with an empty build folder,
on a second machine. It took 3 hours 39 minutes and exited with status
0. Its verdict::

    SIGNOFF OPEN piombino (not signed off): 27 passed; open: routing, electrical;
    not applicable: lock, frozen, rebuilt, levels, faults

Every figure equals r18's to the last digit: func setup +0.07421 ns at slow, hold +0.066052 ns (capture at fast),
shift setup +0.587344 ns, capture setup +0.963953 ns, IR drop 2.241 mV, power 50.632 mW, wire length 5,207,129 um,
50,035 synthesized cells (45,155 logic cells) and the record item 27 of 27. The own checks gave the same figures
(insertion 2.973 ns, stagger 2.209 ns with a span of 17.712 ns, chains 2.10%, hold buffers 2.16%, utilization
48.00%, shift IR drop 9.78 mV, scan shift 0 mismatches in 12,764 bits), and the pad plan that it wrote equals
doc/pad_plan.rst.

One item differed. ``lock`` was not applicable in r19, because that checkout had no lock beside it, so 27 items
passed against r18's 28. The ``exceptions`` item noted in both runs six multicycle or false paths inside one clock
that need a proof of our own. doc/plan.rst (Timing exceptions) lists them with what covers each, and two are not
fully covered.

Weak points that stay
---------------------

- Func setup keeps +0.074 ns at slow (r15: +0.242 ns), on the context read path from ``aq_addr[4]_reg``.
- Shift setup on the scan output ports keeps 0.587 ns of the 8 ns budget, behind the one-cell lead of groups 0
  and 1.
- The stagger margins are 0.209 and 0.288 ns, and the check judges the nominal high phase only.
- Hold keeps +0.066 ns at fast in capture, on the extracted parasitics.
- Two exceptions inside one clock are not fully covered by a proof or assertion: the false path to the clock
  gates' GATE pins in ``shift``, and the MISO multicycle from ``spi_cs_n`` in ``capture`` (doc/plan.rst, Timing
  exceptions).
