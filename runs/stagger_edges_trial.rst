Stagger on both pad edges: trials to global route
=================================================

Four reworks of the clock tree missed the stagger limits in runs r09 to r14 (r14: smallest step 1.924 ns at fast,
span 18.234 ns at slow). The groups were three delay chains apart in series, the chain is 2.4 times slower at slow
than at fast, and with r14's spreads inside a group (0.51 ns at fast, 1.05 ns at slow) no chain length meets both
limits (design review L12). In these trials groups 2 and 3 shift on the falling edge of the ``core_clk`` pad, so the
half period lies between groups 0 and 2 at every corner, and one chain lies between groups 0 and 1 and between groups
2 and 3.

Each trial ran the flow from synthesis to global route in a build folder of its own, at 4 threads, beside run r15.
The arrival tables were then made on the global-route parasitics, as ``make groute-clocks`` makes them, and judged by
``stagger_step``. No trial was routed in detail, so none has an extracted figure.

Trials
------

.. list-table:: Stagger at the tree's placement estimate and at global route, ns
   :header-rows: 1

   * - trial
     - falling-edge gate
     - lead of groups 0 and 1
     - steps at fast (estimate)
     - span at slow (estimate)
     - smallest step at fast (global route)
     - span at slow (global route)
   * - A
     - ``sg13g2_lgcp_1``
     - none
     - 2.22, 7.76, 2.22
     - 17.63
     - not run
     - not run
   * - B
     - ``sg13g2_lgcp_1``
     - two delay cells
     - 2.24, 7.19, 2.23
     - 16.12
     - not run
     - not run
   * - C
     - latch, inverter and AND gate
     - one delay cell
     - 2.35, 7.31, 2.35
     - 17.42
     - 2.090
     - 17.770
   * - D
     - latch and ``sg13g2_nor2b_1``
     - one delay cell
     - 2.32, 7.39, 2.37
     - 17.32
     - 2.236
     - 17.666

The tree builder's target for the steps into groups 1 and 3 was 2.2 ns in A and B and 2.3 ns in C and D. Trial D is
the one that the flow now builds. Its ``stagger_step`` report on the global-route parasitics reads::

    slow  0       3089     4.230     5.122     5.485
    slow  1       3092    10.608    11.299     3.572
    slow  2       3122    14.871    15.460     5.370
    slow  3       3049    20.830    21.896         -
    fast  0       3089     1.926     2.418     2.236
    fast  1       3092     4.654     4.968     7.240
    fast  2       3122    12.208    12.449     2.308
    fast  3       3049    14.757    15.243         -
    span from the first group 0 edge to the last group 3 edge, ns: slow 17.666, typ 14.908, fast 13.317
    PASS stagger_step 2.236 ns

Findings
--------

- Trial A's clock gate keeps its enable through a ``scan_en`` low without a pad pulse, and the first version of the
  scan chains left out the lockup latch into group 2, which makes chains 4 to 7 one bit short. Both were found by
  reading the change (design review L13 and L14), before any trial was simulated.
- The two-cell lead of trial B took the scan output registers, which are in group 0, 0.52 ns past their 8 ns
  output budget in ``shift`` at the repair stage (``sout0_data[0]``, 11.92 ns against 11.40 ns). One cell leaves
  +0.02 ns in trial C and -0.15 ns in trial D at that stage, where r14 read +0.60 ns and ended at +0.983 ns after
  the ECO. This budget is not yet judged on a routed layout.
- In trial C the timer carried the gate latch's own launch to the group 2 and 3 clock pins, and the tree builder
  stopped on ``u_aq.u_rxreq.u_macro/A_BIST_CLK`` with rising arrivals from both pad edges (L15). The latch is now
  held by case analysis in every mode.
- In trial C the arrival tables listed the gate latch as a clock pin on no group root, which failed the check. The
  tables now leave it out, since it makes the test clock ahead of the roots.
- Global routing took 0.06 to 0.26 ns from the steps at fast against the tree's estimate, and added about 0.35 ns to
  the span at slow. The stagger margins of trial D are 0.236 ns at fast and 0.334 ns at slow.
- The high phase of the pad moves the step into group 2 (1.572 ns over the limit at slow) and the span (0.334 ns
  under it) by as much as it departs from 10 ns, so on trial D's figures the high phase must lie between 8.5 and
  10.3 ns.

Simulation
----------

The scan shift simulation ran on trial D's netlist after the repair stage, with its chain list::

    PASS scan_shift_sim 0 mismatches in 12764 bits at the pads and 0 wrong cell values, 8 chains of 1530 1531 1541
    1541 1559 1559 1527 1528 cells, 3134 shift cycles at 20 ns, Icarus, 163 s

The same netlist with the gate latch never cleared (tests/cases/scan_shift_sim/sticky_gate.sed), as a kit clock gate
would behave, fails at the bench's ``scan_en`` low without a pulse::

    FAIL scan_shift_sim 363 mismatches in 12764 bits at the pads and 5123 wrong cell values, 8 chains of 1530 1531
    1541 1541 1559 1559 1527 1528 cells, 3134 shift cycles at 20 ns, Icarus, 191 s

Open
----

- No trial was routed in detail or taken through the ECO. Run r16 did that for trial D's design
  (runs/r16_stagger_routed.rst).
- ``stagger_step`` judges the nominal 10 ns high phase only.
- The command's checks were not run on any trial (structure with the new latch, crossings, equivalence).
