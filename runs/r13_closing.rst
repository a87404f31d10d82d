Run r13: one make signoff at one commit, with the ECO's new repairs
===================================================================

``make signoff FLOW_THREADS=12 JOBS=8`` ran in a clean clone at commit f78fe90 with an empty build folder, from
04:23 to 09:10, without a stop: synthesis to placement 9 min, clock trees and repair 8 min, global route with repair
32 min (a CI rehearsal ran beside it), detailed route 70 min, the four ECO sessions 8 min, the ECO route 70 min (its
first detailed route and three antenna rounds), extraction, GDS and hand-off views 10 min, then ``signoff run``
beside the own checks, the hand-off reports and the pad plan. The logs of every stage up to detailed route equal
r12's line for line once times and memory are taken out, so the layout up to the ECO is r12's.

What changed from r12
---------------------

All changes are in the ECO (flow/eco.tcl, flow/eco_route.tcl) and in ``make signoff``, which now runs the command
beside the own checks:

- Each clock leaf with a clock pin over 180 ps at slow and loads more than 100 um from its driver is split into
  groups of loads, each group with a new buffer at its centre.
- Each SRAM output over its capacitance limit, and each SRAM input from 85% of its slew limit, gets a buffer beside
  its pin. The driver list was keyed by instance, so before this at most one pin of an SRAM was taken.
- Pins within 8% of a slew or capacitance limit are repaired with those over it, the limit report is read at four
  digits, and the last setup session repairs slew and capacitance again.
- The last setup session repairs with 0.25 ns of margin (r12: 0.05 ns), then hold in func.
- The ECO route takes up to four antenna rounds while a violation is left (r12: two).

The ECO sessions were first run on r12's routed database and extraction (the same database as r13's, see above),
which gave the same counts as r13's own sessions:

.. list-table:: ECO sessions, r12 against r13
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - functional session: clock leaves split
     - none (14 clock pins over 180 ps upsized)
     - 4 leaves, 10 buffers
   * - functional session: drivers taken
     - 192
     - 201 (145 pins within 8% of a limit), 15 SRAM outputs and 95 SRAM inputs buffered
   * - last setup session, estimate at slow
     - +0.050 ns
     - +0.251 ns
   * - ECO route: antenna nets before each round
     - 65, 6 (1 left)
     - 75, 7, 1 (0 left)

Sign-off
--------

``signoff run`` printed::

    SIGNOFF FAIL piombino (not signed off): 26 passed; failed: slack, electrical, record; open: routing;
    not applicable: frozen, rebuilt, levels, faults

and ``make signoff`` exited with status 2, since the command and two own checks (insertion_delay, stagger_step)
failed.

.. list-table:: Sign-off against r12
   :header-rows: 1

   * - figure
     - r12 (4993f95, resumed)
     - r13 (f78fe90)
   * - func setup at slow (ns)
     - -0.137, 3 endpoints
     - -0.157, 1 endpoint
   * - hold, worst over modes and corners (ns)
     - +0.009
     - +0.030 (func and capture at fast)
   * - capture outputs at slow (ns)
     - +0.394
     - +0.349
   * - shift setup at slow (ns)
     - +0.990
     - +1.012
   * - clock-pin slew at typical
     - 366.24 ps at 4 pins
     - met
   * - slew over the limit at slow
     - 14 pins
     - none
   * - capacitance over the limit at slow, func
     - 19 pins (the pads, eight SRAM outputs, one register)
     - 15 pins (the pads, one SRAM output, three gate or register outputs)
   * - fanout over 8
     - none
     - none (antenna diodes aside, as the command counts)
   * - antennas
     - 1 net
     - clean
   * - DRC, LVS
     - clean, clean
     - clean (591 rules and density, extra rules left out), clean
   * - IR drop in func
     - 2.42 mV (0.20%)
     - 2.42 mV on VSS, 2.10 mV on VDD (0.20%)
   * - gate-level simulation of the bench
     - 24 of 24
     - 24 of 24
   * - capture port skew (ns)
     - 0.326
     - 0.302
   * - power
     - 50.871 mW
     - 50.909 mW
   * - cell area, wire length
     - 1.324 mm2, 5.254 m
     - 1.328 mm2, 5.261 m

The pending rows were written before the run from the ECO's estimates. Two of them were wrong: the slew row
(nothing failed under it, since the slew misses are gone) and the row for the recorded setup figure (the ECO's
+0.251 ns estimate read -0.157 ns routed, within 2% of the period of the recorded -0.137 ns, so the record item
passed). The command fails a row under which nothing fails, so both count among the failures above, with the setup
miss, which had no row.

The setup miss
--------------

The worst path is r12's, from ``irx_dbc_sample_index[1]_reg`` through eight ``sg13g2_buf_1`` placement repeaters
and three hold delay cells that the capture session put on it, to ``u_irx.pkt_period_q[1]_reg``. Read on the last
setup session's input with its own parasitics and on the final layout with the sign-off extraction (the flow's
extraction reads the same slews as the command's on this layout), the path differs mainly at the hold cells::

    net driven by             last setup session      routed
    hold27694/X               0.003 pF, 0.678 ns      0.007 pF, 0.708 ns
    hold27695/X               0.002 pF, 0.646 ns      0.005 pF, 0.674 ns
    _61060_/X (sg13g2_or4_1)  0.050 pF, 0.339 ns      0.063 pF, 0.404 ns
    hold27696/X               0.003 pF, 0.727 ns      0.026 pF, 0.900 ns
    setup time at the end     0.326 ns                0.372 ns

A net that an earlier ECO session made has no wires and is in no SPEF, so the next session timed it with its pins'
capacitance only, and the session's +0.26 ns on this path was -0.157 ns routed. flow/eco.tcl now gives each net
without wires a wire load from its pins' half perimeter (1.3 times, at the kit's 0.173 fF/um); on the same
database the last setup session then reads the hold cell net at 0.029 pF, starts at -1.499 ns and ends at
+0.252 ns. That change is committed after r13 and has not been through a routed run.

The core pins over a capacitance limit sit on nets that the ECO left under 92% of the limit and that the ECO
route's antenna rounds then loaded with diodes, which the command counts as capacitance: in func at slow
``_53380_/Y`` (332 fF, four diodes), ``rx_wr_data[12]_reg/Q`` (317 fF), ``irx_bist_rdata[1]_reg/Q`` (302 fF) and
``A_DOUT[3]`` of ``u_irx.u_bank1`` (66.1 fF against 64 fF), and in shift and capture also the inverters that drive
``u_pads.scan_data_in[5]`` and ``[7]`` (344 and 347 fF at slow, four diodes each; func holds these nets constant).

Own checks
----------

``make signoff`` ran ``make -k checks`` beside the command, on the same final database, netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - check
     - r12
     - r13
   * - insertion_delay
     - PASS 3.411 ns
     - FAIL 3.645 ns at ``u_itx.u_builder.packet_max_blocks[4]_reg`` (sys_clk 2.881 ns)
   * - stagger_step
     - FAIL 1.968 ns, span 18.236 ns
     - FAIL 1.917 ns (steps at fast 1.917, 1.992, 1.951), span 18.220 ns at slow
   * - chain_length
     - PASS 2.90%
     - PASS 2.90%
   * - hold_buffer_area
     - PASS 2.72%
     - PASS 2.73% (2218 ``sg13g2_dlygate4sd3_1``)
   * - utilization
     - PASS 47.97% placed, 51.71% final
     - PASS 47.97% placed, 51.81% final
   * - tm2_spacing, routing_layer
     - PASS, PASS
     - PASS (0 pairs under 5.00 um), PASS (0 signal nets above Metal5 outside their pads)
   * - phy_scan_sim
     - PASS
     - PASS (0 LREQ requests decoded from 4000 cycles of scan data in test mode)
   * - scan_shift_sim
     - PASS
     - PASS (0 mismatches in 12796 bits at the pads, 8 chains of 1517 to 1561 cells)
   * - bist_sim, xprop_sim
     - PASS, PASS
     - PASS (March C- over 12 SRAMs), PASS (0 unknown values on 36 driving pads)
   * - shift_ir_drop
     - PASS 8.81 mV
     - PASS 9.03 mV on VSS at 1.25 times the 50% toggle power (7.22 mV at 1.0), against 24 mV

The insertion miss comes from the clock leaf split: the new buffer in front of each group is a stage more, and the
latest core_clk register moved from 3.411 to 3.645 ns. flow/eco.tcl now copies the leaf buffer for each far group
instead, on the leaf's own input net, so every register keeps its stages; on r13's database the functional
session splits the same four leaves with six copies, and the estimated arrival at that register is 3.503 ns
against 3.665 ns with the added stage (both with the 5% derate). Committed after r13, not yet through a routed run.

Group spreads at fast are 0.429, 0.507, 0.429 and 0.497 ns and at slow 1.078, 0.851, 0.962 and 1.029 ns.

``make reports`` and ``make pad-plan`` finished; the pad plan written from r13's database equals the committed
doc/pad_plan.rst. runs/r13_reports.txt holds the three worst paths of each mode and corner from the sign-off
reports (runs/excerpt_paths.py).

Recording run
-------------

``signoff run --only placement,routing,power,slack,constrained,exceptions,goals --record`` ran from a second clone
at the same commit on r13's build folder, beside the closing run, so that the closing run's own record item read
the committed file. It renewed the layout's figures in runs/signoff.csv (cell area 1.32817e+06 um2, wire length
5.2613e+06 um, power 50.9085 mW, setup -0.156666 ns, hold 0.029702 ns); the bench, size and synthesis figures stay
as recorded on r12, whose RTL and bench are the same. Its own verdict was SIGNOFF FAIL, on slack, on the record
row, and on goals, which with ``--only`` had no bench figures to read (``this run measured no figure
bench_iso_share_pct``).
