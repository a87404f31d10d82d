Run r16: the stagger on both pad edges, routed
==============================================

``make final FLOW_THREADS=12`` ran in a clean clone at commit 57f0b86 with an empty build folder, from 19:10 to
20:53, without a stop: the whole flow from synthesis through detailed route, the ECO sessions, the ECO route and the
last ECO to the final database and its extraction. Of the hand-off views only the netlist and the corner SPEFs were
written, for the checks below; the GDS and a full ``signoff run`` were not made, so this run is not a closing run. Its stages up to global route equal
trial D of runs/stagger_edges_trial.rst.

Afterwards, on the final database and its SPEF at each corner, we ran the layout's own checks, the scan shift
simulation of the final netlist, and ``signoff run --only slack``.

Stagger
-------

``stagger_step`` on the extracted parasitics::

    slow  0       3089     4.340     5.158     5.384
    slow  1       3092    10.542    11.341     3.586
    slow  2       3122    14.927    15.377     5.586
    slow  3       3049    20.964    22.051         -
    fast  0       3089     1.912     2.309     2.209
    fast  1       3092     4.518     4.958     7.179
    fast  2       3122    12.136    12.367     2.317
    fast  3       3049    14.684    15.195         -
    span from the first group 0 edge to the last group 3 edge, ns: slow 17.712, typ 14.868, fast 13.283
    PASS stagger_step 2.209 ns

.. list-table:: Stagger, r15 against r16
   :header-rows: 1

   * - figure
     - r15 (three chains in series)
     - global route, trial D
     - r16, extracted
   * - smallest step at fast (ns)
     - 1.924
     - 2.236
     - 2.209
   * - span at slow (ns)
     - 18.234
     - 17.666
     - 17.712
   * - step into group 2 at slow (ns)
     - 5.026 (group 1 to 2)
     - 3.572
     - 3.586

On these margins the tester's high phase may lie between 8.5 and 10.2 ns (1.586 ns of step into group 2 at slow
over its limit, 0.288 ns of span under it).

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r16
   * - ``signoff run --only slack``
     - PASS, 51 of 51
     - PASS, 51 of 51
   * - func setup at slow (ns)
     - +0.242
     - +0.074 (``ctx_rdata[20]_reg``)
   * - hold, worst (ns)
     - +0.048
     - +0.066 (capture at fast), +0.071 in func, +0.089 in shift
   * - shift setup at slow (ns), the scan output registers
     - +0.989
     - +0.587
   * - capture setup at slow (ns)
     - +0.578
     - +0.964
   * - insertion_delay
     - PASS 3.480 ns
     - PASS 2.973 ns
   * - chain_length, hold_buffer_area, utilization, routing_layer
     - PASS 2.90%, 2.74%, 47.97%, PASS
     - PASS 2.10%, 2.16%, 48.00%, PASS
   * - scan_shift_sim on the final netlist
     - PASS, 8 chains
     - PASS (0 mismatches in 12764 bits at the pads, 0 wrong cell values, 8 chains of 1527 to 1559 cells)

The scan output registers keep 0.587 ns of their 8 ns shift budget behind the one-cell lead; the ECO strengthened
their paths from -0.15 ns at the repair stage. The last ECO found func setup at -0.323 ns on the extracted ECO route
and repaired it to +0.150 ns on its estimate; the final figure is +0.074 ns.

Not run
-------

The GDS and the rest of the command (electrical, antennas, DRC, LVS, IR drop, gate-level simulation of the bench,
equivalence, crossings, structure with the new latch, power), the BIST, xprop and phy_scan simulations, the shift
IR drop and the bad-input cases were not run on this layout. Only one ``make signoff`` from a clean clone decides
them.
