Run r25: trial of the mended RTL to global route
================================================

Run r25 is a ``make groute FLOW_THREADS=8`` of the RTL with the asynchronous queue, PHY interface, link transmit and
isochronous engine mends (integration commit 76e149d, whose RTL equals the RTL at this record's commit apart from
the bench), from an empty build folder, at 18:12 to 19:05 on 2026-12-30. It is a trial of the new layout's
timing and congestion, not a release run: it made no detailed route, GDS or sign-off.

The flow's grid stage draws the pad straps in fingers itself with release 1.4's procedure, with 441 to 651 TopVia2
cuts a strap, the same counts as a trial of the grid stage on the unmended RTL. Whether the strap shapes equal
release 1.4's was not compared, because release 1.4's database was lost with its build folder.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 base (r21)
     - r25 trial
   * - synthesized cells
     - 50,035
     - 51,361
   * - placed utilization
     - 48%
     - 48%
   * - core_clk setup at placement (ideal clocks)
     - not read again
     - +0.19 ns (``irx_bist_rdata[2]_reg``)
   * - core_clk setup after global route repair, slow
     - not read again
     - 0.00 ns (``_76948_/D``, then ``u_aq.queued[15]_reg`` at +0.04 ns)
   * - hold after global route repair
     - not read again
     - +0.02 ns core_clk (an SRAM data pin), +0.09 ns sys_clk
   * - global route overflow
     - 0
     - 0 (18.8% usage)

Lines from the global route report (build/piombino/reports/groute_setup.txt)::

   max_delay/setup group core_clk
   _76948_/D (sg13g2_sdfrbpq_1)           10.85   10.85    0.00 (MET)
   u_aq.queued[15]_reg/D (sg13g2_sdfrbpq_1)   10.89   10.85    0.04 (MET)

The new layout meets setup at global route with no margin, and the new transmit queue count in ``u_aq`` is among
the worst endpoints. The detailed route, the ECO stages on extracted parasitics and the sign-off were not run, so
nothing here says whether the release layout closes.
