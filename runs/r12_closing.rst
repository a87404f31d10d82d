Run r12: hub splitters, repair at global route and the ECO's lookup fixes
=========================================================================

``make signoff FLOW_THREADS=12 JOBS=8`` started in a clean clone at commit 50dc4bb with an empty build folder at
22:15. It stopped twice in the ECO, each time on a net that global route now holds against repair, and was resumed
in the same clone after each fix, so make rebuilt only from the stage whose script changed:

.. list-table::
   :header-rows: 1

   * - commit
     - stages run
     - how it ended
   * - 50dc4bb
     - synthesis to the ECO extraction (1 h 34 min)
     - ``[ERROR RSZ-3003] insertBufferAfterDriver: Failed to insert buffer after driver for net net22091`` in the
       functional ECO session
   * - 969ee6a
     - the four ECO sessions, the ECO route's first detailed route
     - ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net net22090`` in the first antenna round
   * - 4993f95
     - the ECO route, then everything after it
     - see below

``net22091`` and ``net22090`` carry ``test_mode`` to the select pins of four root muxes. Global route holds the
select and test clock nets of the root and stagger muxes (24 nets) against repair, because ``repair_design`` cannot
buffer in front of a held cell (RSZ-3006), and the hold stays in the database. With the ECO's pin lookup fixed, the
ECO found the buffer that drives ``net22091`` over the slew limit and tried to buffer the net. The ECO now only
upsizes drivers on held nets, and the ECO route releases the hold before its antenna repair. The commits after
50dc4bb change only flow/eco.tcl, flow/eco_route.tcl and the run records, so the stages before the ECO had the same
inputs at all three commits. r12 is therefore one clone at one final commit, 4993f95, but not a single ``make``
from an empty folder.

What changed from r11
---------------------

- Far-run, port-run and SRAM branches move behind splitter buffers at a hub that would drive more than eight loads.
- Slew and capacitance are repaired on global-route parasitics, inside the incremental route (branch
  groute-repair).
- The ECO puts its buffer at the driver in front of its halfway repeater, finds the violating pins through the
  timer (bus-bit registers were missed), and only upsizes drivers on held nets.

The trials that decided these are in runs/r12_trials.rst.

Stages against r11
------------------

.. list-table:: Worst slack in ns at each stage, func unless stated
   :header-rows: 1

   * - stage
     - r11
     - r12
   * - global route, after repair, slow setup
     - +0.076
     - -0.034
   * - global route, after repair, fast hold
     - -0.021
     - -0.048
   * - global route, slew and capacitance violators after repair
     - not counted
     - 55 and 36
   * - detailed route, extracted, slow setup
     - -2.858
     - -3.720
   * - detailed route, extracted, fast hold
     - -0.061
     - -0.154
   * - functional ECO session, drivers over a limit
     - 294 (14 clock pins)
     - 192 (14 clock pins)
   * - ECO estimate after the last setup session, slow setup
     - +0.058
     - +0.050
   * - ECO route, antenna nets before the first round
     - 57
     - 65

Sign-off
--------

``signoff run`` printed::

    SIGNOFF FAIL piombino (not signed off): 24 passed; failed: antenna, clocks, record; open: routing, slack,
    electrical; not applicable: frozen, rebuilt, levels, faults

``clocks`` failed because the clock-pin slew row had been taken out of the pending list ahead of the run, on the
expectation that the ECO's pin lookup would repair it; r11's two pins pass, and four other pins miss. ``antenna``
failed on one net that no row named. ``record`` compared with r11's runs/signoff.csv (``setup_slack_ns: -0.1371,
recorded as -0.93814``). The pending list after the run names all three with r12's figures.

.. list-table:: Sign-off against r11
   :header-rows: 1

   * - figure
     - r11 (13d6074)
     - r12 (4993f95)
   * - func setup at slow (ns)
     - -0.938, 2 endpoints
     - -0.137, 3 endpoints
   * - hold, worst over modes and corners (ns)
     - +0.014
     - +0.009 (func and capture at fast)
   * - capture outputs at slow (ns)
     - +0.285
     - +0.394
   * - shift setup at slow (ns)
     - +1.121
     - +0.990
   * - capture port skew (ns)
     - 0.314
     - 0.326
   * - fanout over 8
     - 4 clock trunk pins, up to 14
     - none
   * - slew over the limit at slow, per mode
     - 37 pins
     - 14 pins
   * - capacitance over the limit at slow, func
     - 69 pins
     - 19 pins (the 10 pF pads, eight SRAM outputs, one register)
   * - clock-pin slew at typical (ps)
     - 209.9, 2 pins
     - 366.24, 4 pins
   * - antennas
     - clean
     - 1 net
   * - DRC, LVS
     - clean, clean
     - clean, clean
   * - IR drop in func
     - 2.38 mV
     - 2.42 mV (0.20%)
   * - power
     - 50.861 mW
     - 50.871 mW
   * - cell area, wire length
     - 1.319 mm2, 5.301 m
     - 1.324 mm2, 5.254 m

The worst setup path at slow, from the sign-off report::

    irx_dbc_sample_index[1]_reg/CLK (sg13g2_sdfrbpq_2)           3.0580
     7  111.8774    0.3118    0.6064    3.6643 v irx_dbc_sample_index[1]_reg/Q (sg13g2_sdfrbpq_2)
    ...
     7   34.4537    0.2263    0.3205    8.2818 ^ place16710/X (sg13g2_buf_1)
     1    4.4671    0.1465    0.1556    8.4374 v _61055_/Y (sg13g2_a22oi_1)
     1    7.5198    0.0796    0.7118    9.1493 v hold27535/X (sg13g2_dlygate4sd3_1)
     1    6.0238    0.1736    0.1490    9.2983 ^ _61059_/Y (sg13g2_a21oi_1)
     1    5.2772    0.0685    0.6791    9.9773 ^ hold27536/X (sg13g2_dlygate4sd3_1)
     2   63.4815    0.4091    0.4057   10.3830 ^ _61060_/X (sg13g2_or4_1)
     1   22.3068    0.1731    0.8804   11.2634 ^ hold27537/X (sg13g2_dlygate4sd3_1)
    u_irx.pkt_period_q[1]_reg/D (sg13g2_sdfrbpq_1)              11.2659
                                       -0.1371   slack (VIOLATED)

Eight ``sg13g2_buf_1`` placement repeaters carry the start point's fanout, and three hold delay cells of the ECO
(2.27 ns) sit behind them. The ECO's last setup session estimated +0.050 ns on this path's nets. The clock-pin slew
pins are the four flops of one leaf buffer of clock gate ``_74155_``'s subtree (``clkbuf_4_1__f__36723_`` at
1615.2 1300.32 um), ``u_regs.cycle_time[8]_reg`` and ``[9]_reg`` 445 um north of it and ``u_irx.now_ticks_q[6]_reg``
and ``[7]_reg`` 280 um south. The leaf was upsized to ``sg13g2_buf_16`` by the ECO, which does not shorten its wire.

Own checks
----------

The layout checks ran from the run's clone with a check folder of their own (``make -k -j3 check-insertion_delay
... CHECKS_BUILD=...``) while ``make signoff`` went on to its simulations, on the same final database and SPEF.

.. list-table::
   :header-rows: 1

   * - check
     - r11
     - r12
   * - insertion_delay
     - PASS 3.440 ns
     - PASS 3.411 ns (core_clk at ``u_itx.u_builder.packet_max_blocks[7]_reg``; sys_clk 2.883 ns)
   * - stagger_step
     - FAIL 1.865 ns, span 18.082 ns
     - FAIL 1.968 ns (steps at fast 2.004, 1.973, 1.968), span 18.236 ns at slow
   * - chain_length
     - PASS 2.90%
     - PASS 2.90%
   * - hold_buffer_area
     - PASS 2.36%
     - PASS 2.72% (2207 ``sg13g2_dlygate4sd3_1``)
   * - utilization
     - PASS 47.97% placed, 51.59% final
     - PASS 47.97% placed, 51.71% final
   * - tm2_spacing
     - PASS
     - PASS 0 pairs under 5.00 um
   * - routing_layer
     - PASS
     - PASS 0 signal nets above Metal5 outside their pads

Group spreads at fast are 0.343, 0.523, 0.405 and 0.517 ns and at slow 0.848, 0.877, 0.953 and 1.066 ns, so every
group but group 0 is over the 0.41 ns at fast that the plan's stagger budget allows with 0.87 ns at slow.

``make signoff``'s own ``make -k checks`` after sign-off gave the same layout results in the run's check folder,
and ``phy_scan_sim`` PASS (0 LREQ requests decoded from 4000 cycles of scan data in test mode). It also ran the
simulations on r12's final netlist: ``scan_shift_sim`` PASS (0 mismatches in 12796
bits at the pads, 8 chains of 1517 to 1561 cells, 3138 shift cycles at 20 ns), ``bist_sim`` PASS (March C- over 12
SRAMs, 52650 core cycles) and ``xprop_sim`` PASS (0 unknown values on 36 driving pads over 4000 core cycles).
``shift_ir_drop`` PASS at 8.81 mV on VSS at 1.25 times the 50% toggle power (7.05 mV at 1.0), against 24 mV, with
four pads a rail (r11: 7.03 mV).

Not run
-------

``make reports`` and ``make pad-plan``, which ``make signoff`` runs last, had not finished when the working period
ended, so r12 has no hand-off timing reports and its pad plan was not compared with doc/pad_plan.rst.
runs/r12_reports.txt holds the three worst paths of each mode and corner from the sign-off reports instead. A
recording ``signoff run -j 6 --record`` on r12's layout, run beside it, printed the same verdict without the record
item (``SIGNOFF FAIL piombino (not signed off): 24 passed; failed: antenna, clocks; open: routing, slack,
electrical``) and wrote runs/signoff.csv. The kit's extra DRC rules were left out as in every run since r06.
