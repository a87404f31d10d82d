Run r06: first full layout and sign-off run
===========================================

``make signoff FLOW_THREADS=8 JOBS=8`` in a clean clone with an empty build folder, the first run of the whole flow
from synthesis to the GDS, the hand-off views, ``signoff run`` and the project's own checks. The clone started at
commit c8804c0 and was moved to d735c8b before placement (scan port registers in front of their pads, repair kept
off the clock roots). Every layout stage from placement on ran at d735c8b. The sign-off configuration was moved to
a4f8d0f (the list of crossings) and the own checks to 4d3b3f8 (timing update before the arrivals) before those
steps began. The reworked clock trees of run r05 are not in this layout.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to placement
     - 9 min
     - 50.2% utilization after placement
   * - groups, chains, clock trees
     - 3 min
     - chains of 1,526 to 1,545 flops (0.75% from the mean)
   * - repair ``func``, ``shift``, ``capture``
     - 3 min
     - hold buffers 2.89% of cell area, capture setup -0.61 ns at outputs
   * - global route
     - 12 min
     - setup -1.86 ns before repair and +0.01 ns after, hold -0.09 ns at slow, no overflow outside 44 SRAM pin gcells
   * - detailed route
     - 73 min
     - 0 violations, then two antenna rounds (about 240 diodes in all), one antenna net left
   * - final, GDS, hand-off views
     - 8 min
     - seal ring, fill (Activ 36.5%, Metal1 to Metal5 32 to 44%), LEF, Liberty, SPEF and SDC
   * - ``signoff run``
     - 2 h 23 min, stopped
     - every check ended except the extra DRC rules on two tiles, so no verdict line was printed

The flow's report at the final stage read +1.14 ns of setup at slow after its own extraction, against -3.89 ns in
sign-off, although both parasitic files give about 0.4 pF on the nets of the worst paths. The flow's figure is not
used until the difference is found.

Sign-off
--------

``signoff run`` finished every check but one. After two hours, the kit's extra DRC rules were still running on two
tiles, and the run was stopped, so it printed no verdict line. With the failures below it could
not have passed. The failed items stand in signoff/pending with their figures.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - lock, design, size, structure, equiv, rtl, bench, coverage, mutants, crossings
     - pass
     - coverage and mutants as in run r03, survivors 0, 2 and 108
   * - gatesim
     - fail, 0 of 24
     - every test fails from the seed-3 and all-ones starts: the bench judged outputs before reset had acted
   * - placement, macros, grid, parasitics, corners, sdc, constrained, exceptions
     - pass
     -
   * - power, ir
     - pass
     - workload power and static drop at the pads, figures in the report
   * - slack
     - fail, 44 of 57
     - setup -3.89 ns in func at slow, hold -1.45 ns in shift, -2.20 ns in capture, capture outputs -1.32 ns
   * - electrical
     - fail, 10 of 28
     - 625 slew misses at slow, worst 6.22 ns
   * - clocks
     - fail, 6 of 18
     - port skew (func sys_clk 1.63 ns), clock slew 406 ps at typical
   * - antenna
     - fail
     - one net at ratio 206.5
   * - routing
     - fail, 5 of 6
     - port nets on TopMetal2 at the bond pads, against the locked top layer Metal5
   * - lvs
     - pass, 27 of 27
     - kit cells, SRAMs and pads as black boxes
   * - drc
     - fail, not finished
     - main deck clean apart from the bond pad markers that the command notes; density misses (GatPoly 13.7%,
       Metal2 32%, 52 windows of 800 um under 25% on Metal2 to Metal5); extra rules clean on four tiles and not
       finished on two

Short excerpts of the timing, IR and own-check reports are in runs/r06_reports.txt.

The project's own checks, run by ``make checks`` on the same layout beside the sign-off run (the run's own call of
``make checks`` never came, because the run was stopped):

.. list-table::
   :header-rows: 1

   * - key
     - result
   * - scan_shift_sim
     - pass: 0 mismatches in 12,572 bits, eight chains of 1,528 to 1,547 cells, 3,110 shift cycles at 20 ns
   * - bist_sim
     - pass: March C- over 12 SRAMs in 457 us
   * - xprop_sim
     - pass: no unknown value on 36 driving pads over 4,000 core cycles after reset
   * - shift_ir_drop
     - pass: 11.12 mV at 1.25 times the shift power, against 24 mV
   * - hold_buffer_area
     - pass: 3.53% of cell area
   * - utilization
     - pass: 50.21% after placement, 55.38% at the final stage (cells 1.375 mm2, SRAMs 0.836 mm2, core 3.992 mm2)
   * - tm2_spacing
     - pass: no pair under 5 um
   * - insertion_delay
     - fail: core_clk up to 4.065 ns at slow against 3.5 ns
   * - stagger_step
     - fail: smallest step 1.405 ns against 2.0 ns
   * - chain_length
     - fail: chains 1.25% apart, but the scan input register of chain 0 lies 252 um from its pad because the
       receive SRAMs fill the core edge in front of it

Each own check was also run on its bad input (``make check-cases``) during its development, and each failed there.

What it showed
--------------

- Global route detours. The worst setup paths, most slew misses and the clock slew miss share one cause: nets
  whose pins lie on both sides of the queue SRAM block are routed around it through the congested centre. Net
  ``_00910_`` has 0.44 mm between its pins and 2.8 mm of guide, and 0.42 pF in both extractions. Repair after
  global route buffers none of them. The next layout needs the logic of ``u_aq`` kept to one side of its SRAMs, a
  lower Metal2 reserve in global route, and repair on routed parasitics.
- Extracted hold. After routing, the SRAM input pins and the shift up-hops lose up to 1.9 ns of hold against the
  placement estimate. An ECO stage was tried on the database of an earlier build: ``repair_timing -hold`` with
  the global route open saw the estimate again and repaired almost nothing, so the stage was not added. It has to
  repair on extracted parasitics before the incremental route.
- Capture. The test clock of each group reaches the sys and spi roots on the north and east sides over about
  2.5 mm, so capture insertion is about 5 ns at slow, the outputs miss their 8 ns budget and the domains miss hold
  against each other. The tree of run r05 balances capture and is the next layout's tree.
- The gate-level failures came from the bench, not the netlists. The fix (commit bfb3c15) passes from the same
  random starts on the RTL, and has not been run on the netlists yet.
- Fill reaches the kit's minimum densities on neither GatPoly nor Metal2, globally or in every window.

RTL freeze
----------

The RTL is frozen at this run's RTL. The runs asked for one RTL change, the nine-cell stagger step, which is in.
Later RTL changes need a reason from a report, a review or a failing test.

Cells and SRAMs take 2.211 mm2 at the final stage. At 53% they need a core of 4.171 mm2. On the site and row grid
(0.48 um by 3.78 um) that is 4,255 sites by 541 rows, 2042.40 um by 2044.98 um (4.177 mm2, 52.9%). With the pad
ring's margins of this layout (440.16 um west, 442.26 um south) the die becomes 2930 um by 2930 um (8.585 mm2), up
from 2880 um by 2880 um. This outline is stated for the die_area_um2 goal, and the next layout moves to it.
