Run r09: the frozen outline, lockup latches and test trunks
===========================================================

``make signoff FLOW_THREADS=10`` in a clean clone at commit b8a7ee3, with an empty build folder, from 11:20 to
14:25. It is the first run at one commit from synthesis to the own checks, and the first on the 2930 um square
die that RTL freeze fixed (core 2042.40 by 2044.98 um). Sign-off printed::

    SIGNOFF FAIL piombino (not signed off): 23 passed; failed: antenna, drc, slack, clocks; open: routing,
    electrical, record; not applicable: frozen, rebuilt, levels, faults

``slack`` failed only on a pending row under which nothing failed any more (capture hold), ``antenna``, ``drc``
and ``clocks`` on new misses that no row listed. A second ``signoff run --record`` on the same layout wrote
runs/signoff.csv.

What changed from r07
---------------------

- The die moved from 2880 to 2930 um, and ``scan_en`` and ``test_mode`` took the lowest west pads, so that the
  scan inputs of ``sin1`` face the channel between the receive banks.
- Every hop that steps a chain up one stagger group passes through a lockup latch on the launching flop's clock
  (12 latches). Shift hold repair inserted 261 buffers, against 373 on r07's placement without latches, and the
  hops carry none.
- The test clock has its own trunk to each of the twelve roots with matched stage counts, and the scan port
  registers branch from their group's hub.
- Each of the eight core supply pads has a strap to the core ring on TopMetal1 and TopMetal2.
- The test SDCs hold ``scan_en``, ``test_mode`` and ``rst_n`` by case analysis, and in ``shift`` only the scan
  data ports have budgets. The scan port registers are listed as clocked apart, because in ``shift`` they sit in
  group 0 on purpose while the mean arrival lies two steps later.
- The ECO has a last functional setup session after the test modes, a 0.10 ns hold margin in the test modes,
  and a repeater halfway along nets whose farthest load is over 400 um away.
- The bench's PHY model no longer decodes LREQ while the chains shift through the LREQ register, which was the
  cause of r07's gate-level failure on the final netlist.

Flow
----

The run took 1 h 33 min from synthesis to the GDS and hand-off views, against about 5 h in r07. Detailed
routing converged in 38 min with no stubborn tiles (28,588 markers after the first pass, none after the
eighth), where r07 spent 123 min on 14 shorts beside the queue SRAMs. The ECO route took 26 min.

.. list-table:: r09, func at slow unless marked
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold (ns)
     - note
   * - repair (placement estimate)
     - +0.292
     - +0.052
     - shift +0.354 / +0.073, capture -1.121 / +0.073 (outputs)
   * - global route, before and after repair
     - -1.601 / -0.052
     - +0.101
     - no congested gcell, 51% utilization
   * - ECO, extracted before func repair
     - -3.843
     - -0.111 (fast)
     - 316 drivers over a slew or capacitance limit
   * - ECO, after the last setup session (estimate)
     - +0.115
     - +0.086 (fast)
     - the test-mode hold buffers had taken func back to -1.182
   * - final, extracted
     - -0.874
     - +0.080 (fast)
     - equal to sign-off

Sign-off against r07
--------------------

.. list-table::
   :header-rows: 1

   * - item
     - r07
     - r09
   * - func setup at slow
     - -2.254 ns, 13 endpoints (scan hops, spi_mosi)
     - -0.874 ns, 2 endpoints (spi_mosi only)
   * - capture outputs at slow
     - -0.266 ns, 12 of 36
     - -0.539 ns, 12 of 36
   * - hold, every mode and corner
     - -0.020 ns at one capture endpoint
     - met (worst +0.066 ns, capture fast)
   * - port skew
     - shift 10.65 ns, capture 0.944 ns
     - shift met (scan port registers listed), capture 0.678 ns at one of 62 registers
   * - clock-pin slew at typical
     - 375 ps, 10 pins
     - 611 ps, 12 pins
   * - slew at slow (pins over)
     - 48, worst 2.94 ns
     - 28, worst 2.885 ns, and SRAM BIST pins at typical and fast
   * - capacitance at slow (pins over)
     - 49
     - 60, of which 36 are pads
   * - antennas
     - clean
     - 2 nets into SRAM pins (ratio 200.31 and 240.30)
   * - DRC main and density decks
     - clean
     - one TM1.b notch at a pad strap
   * - gate-level simulation
     - final netlist fails test=scan
     - 24 of 24 pass
   * - IR drop in func
     - 2.85 mV
     - 2.50 mV (0.21%)
   * - die
     - 2880 um square
     - 2930 um square, goals met

Own checks (``make checks``): scan shift, BIST, four-state, PHY model in test mode, shift IR drop (6.81 mV at
1.25 times), hold buffers (2.93%), utilization (47.97% placed), TopMetal2 spacing, routing layers and chain
length (every scan port register within 155 um of its pad, chain 0's at 141 um against 252 um in r07) pass. Two fail:

- ``insertion_delay`` 3.594 ns, sys_clk at ``link_abort_reg`` (core_clk 3.532 ns at ``spi_read_data[27]_reg``).
- ``stagger_step`` 1.587 ns at fast between groups 2 and 3, and a span of 18.053 ns at slow. The spread inside
  group 2 grew from 0.41 ns at the tree to 0.90 ns at fast once routed and repaired, and no delay setting fits
  both limits with that spread.

Both misses come from the same sinks. The hand-off reports give the skew inside each group in func at slow as
1.314 ns for core group 2 and 0.926 ns for sys group 2, against 0.66 to 1.04 ns for the other core groups, and the
latest sinks of group 2 set both the insertion figure and the late end of the stagger. The shift arrivals on the
detailed-routed database before the ECO (its extracted SPEF at fast) already show the short steps: group 2 ends
at 7.428 ns and group 3 begins at 9.015 ns, at ``u_irx.u_bank3.u_macro/A_CLK``. The earliest sink of groups 2 and
3 is an SRAM clock pin in each, about 0.45 ns earlier than at the tree's placement estimate, so the routed SRAM
clock branches, not the ECO, take the step away. The SRAMs are clocked early on purpose, by the plan's 0.4 ns
of useful skew for the read path, so a trim of their branches on the routed database would give the step back at
the cost of read-path setup, which had +0.07 ns in r09. Short excerpts are in runs/r09_reports.txt.

Causes and fixes made after the run
-----------------------------------

- ``spi_mosi``: its capture hold delay (seven ``dlygate4sd3`` cells, 4.7 ns at slow) is what func setup misses.
  The capture SDC now times ``spi_mosi`` and ``spi_cs_n`` from the falling test clock edge (review item L1).
- Capture outputs: the worst path is ``phy_ctl_oe_reg`` driving the pad enable through a ``buf_1`` with a 0.91
  ns edge, which makes the pad take 4.80 ns. The functional ECO session now upsizes or buffers every driver of a
  pad input whose edge is slower than 0.3 ns. On this run's routed database that took capture from -0.547 to
  +0.011 ns at the ECO's estimate.
- Antennas: the ECO route now has two antenna rounds instead of one.
- TM1.b: a pad strap stopped 1 um short of a core stripe of its own net. The strap now closes such gaps.

None of these has been through a routed run yet. Run r10 at commit 873661a, started at 12:45 at lower priority,
carries the first two.

Not run or not judged
---------------------

- The kit's extra DRC rules, as in r07.
- The flow's own timing reports and pad plan came after sign-off in the same make and are not part of the
  verdict.
