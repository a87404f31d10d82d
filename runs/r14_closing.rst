Run r14: one make signoff at one commit, with the ECO's estimates of rerouted nets
==================================================================================

``make signoff FLOW_THREADS=12 JOBS=8`` ran in a clean clone at commit 97b1bd7 with an empty build folder, from
10:18 to 14:44, without a stop: synthesis to placement 8 min, clock trees and repair 6 min, global route with repair
27 min, detailed route 60 min, the four ECO sessions 10 min, the ECO route 65 min (its first detailed route and
three antenna rounds, before which 85, 8 and 1 nets broke the ratio; none after), extraction, GDS and hand-off
views 10 min, then ``signoff run`` beside the own checks, the hand-off reports and the pad plan. A CI rehearsal at
the same commit ran beside synthesis and placement and passed. The logs of every stage up to detailed route equal
r13's line for line once times and memory are taken out, so the layout up to the ECO is r13's.

What changed from r13
---------------------

All changes are in the ECO (flow/eco.tcl), decided on r13's routed database in the ECO sessions before the run:

- The last setup session judges each net without wires (one that an earlier session changed) at three times its
  pins' half perimeter for capacitance, and buffers its driver from 85% of the limit. r13's ECO route laid such
  nets at a median of 1.14 and a 90th percentile of 2.6 times the capacitance of their half perimeter (763 nets
  read from r13's final SPEF), and the net of ``_53380_/Y`` at 3.1 times (0.311 pF against 0.120 pF at detailed
  route).
- Pins within 15% of the capacitance limit are taken with those over it (8% before); slew stays at 8%.
- The shift and capture sessions repair slew and capacitance too, for nets that toggle only in the test modes.
- The last setup session repairs setup with the nets without wires at twice their half perimeter and hold at 1.3
  times.
- The parent of a split clock leaf is upsized to ``sg13g2_buf_16``, since the copies of the leaf buffer load it.
- From the commits after r13 and before this one: nets without wires get a wire load (the cause of r13's setup
  miss), and a far-spread clock leaf is split by copying its leaf buffer (r13 added a stage).

On r13's routed database the sessions gave the same counts as r14's own sessions:

.. list-table:: ECO sessions, r13 against r14
   :header-rows: 1

   * - figure
     - r13
     - r14
   * - functional session: clock leaves split
     - 4 leaves, 10 new buffers in front of the groups
     - 4 leaves, 6 copies of the leaf buffer, 4 parents upsized
   * - functional session: drivers taken
     - 201 (145 pins within 8% of a limit)
     - 233 (180 pins near a limit), 23 SRAM outputs and 95 SRAM inputs buffered
   * - shift session: drivers given a repeater
     - none (not judged)
     - 3 (the scan input inverters)
   * - last setup session: rerouted nets taken
     - none (not judged)
     - 56, 52 given a repeater halfway
   * - last setup session, estimate at slow
     - +0.251 ns
     - +0.115 ns with the doubled wire loads, +0.254 ns at global route
   * - ECO route: antenna nets before each round
     - 75, 7, 1 (0 left)
     - 85, 8, 1 (0 left)

Sign-off
--------

``signoff run`` printed::

    SIGNOFF FAIL piombino (not signed off): 26 passed; failed: slack; open: routing, electrical, record;
    not applicable: frozen, rebuilt, levels, faults

and ``make signoff`` exited with status 2, since the command and one own check (stagger_step) failed.

.. list-table:: Sign-off against r13
   :header-rows: 1

   * - figure
     - r13 (f78fe90)
     - r14 (97b1bd7)
   * - func setup at slow (ns)
     - -0.157, 1 endpoint
     - +0.242 (``u_irx.u_bank1`` to ``irx_bist_rdata[62]_reg``)
   * - hold, worst over modes and corners (ns)
     - +0.030 (func and capture at fast)
     - -0.018 at fast in func, shift and capture, 1 endpoint
   * - capture setup at slow (ns)
     - +0.349 (``sin0_ready``)
     - +0.578 (``phy_lps``)
   * - shift setup at slow (ns)
     - +1.012
     - +0.983
   * - clock-pin slew at typical
     - met
     - met
   * - slew
     - met
     - met
   * - capacitance over the limit, func at slow
     - 15 pins (the pads, one SRAM output, three gate or register outputs)
     - 12 pins (the pads and one SRAM output, ``A_DOUT[1]`` of ``u_irx.u_bank1`` at 83.1 fF)
   * - capacitance over the limit, shift and capture at slow
     - 17 pins (also two scan input inverters)
     - 12 pins, the same as in func
   * - fanout over 8
     - none (antenna diodes aside, as the command counts)
     - none (antenna diodes aside, as the command counts)
   * - antennas
     - clean
     - clean (three rounds in the ECO route)
   * - DRC, LVS
     - clean (extra rules left out), clean
     - clean (extra rules left out), clean
   * - IR drop in func
     - 2.42 mV on VSS, 2.10 mV on VDD (0.20%)
     - 2.43 mV on VSS, 2.10 mV on VDD (0.20%)
   * - gate-level simulation of the bench
     - 24 of 24
     - 24 of 24
   * - port skew, worst mode (ns)
     - 0.302 (capture)
     - 0.307
   * - mutants, coverage
     - 93.3% and 95%; 96.8% lines, 95.9% branches
     - 93.3% and 95%; 96.8% lines, 95.9% branches
   * - power
     - 50.909 mW
     - 50.946 mW
   * - cell area, wire length
     - 1.328 mm2, 5.261 m
     - 1.333 mm2, 5.287 m

The pending rows at 97b1bd7 were the pads' and core pins' capacitance, the tool row for ``top_layer``, and the
recorded setup figure, under which the record item stayed open as the row said (the recorded -0.157 ns against r14's
+0.242 ns). The setup row of r13 was taken out before the run, and setup passed.

The hold miss
-------------

The one endpoint is a scan hop, ``phy_req_addr[0]_reg/Q`` straight into ``u_regs.cycle_time[8]_reg/SCD``, which the
kit's scan flop checks in every mode. Its capture clock passes ``eco_clock_leaf_5``, one of the copies of a leaf
buffer that the functional session put at the centre of a far group of registers, on the leaf's parent net. That
parent wire is new in the ECO: the copy's input pin is in no SPEF, so the sessions timed it without the wire, and
read the hop at +0.053 ns. Routed, the wire from the upsized parent ``clkbuf_3_0_0__36723_`` to the copy takes
0.119 ns at fast (0.258 pF on the parent's net), and the hop misses by 0.018 ns (the flow's final report reads the
same -0.018 ns).

The flow now ends with a last ECO on the routed database: the ECO route is extracted again, one session for each
mode repairs hold with 0.03 ns of margin on those parasitics (in func after buffering what is still over a slew or
capacitance limit, and setup on the paths that this slows), and the changed nets are routed; where nothing changed
the route stage saves the database as it is. It was tried twice on r14's ECO route in build folders of their own,
on the same extraction of it. The first trial, at four threads, had the hold repair alone: the functional session
put one hold buffer on the hop (the shift and capture sessions then found no hold miss), the route of the two
changed nets took 38 minutes and ended with no violation, and the flow's extracted report read func hold at fast
+0.048 ns. The second, at twelve threads with the flow of 13a63b5, also buffered the SRAM output below: the
sessions took 3 minutes, the route of the four changed nets 11 minutes (no violation left, no antenna over its
ratio), and the flow's extracted report read setup at slow +0.242 ns, hold at fast +0.048 ns, and no pin over a
slew or capacitance limit but the pads; sessions of the timer on that final database and extraction read hold at
fast +0.05 ns in func and capture and +0.06 ns in shift. Neither trial has been through ``make signoff`` or the
command.

The SRAM output over its limit
------------------------------

``A_DOUT[1]`` of ``u_irx.u_bank1`` drives a repeater 220 um away. The last setup session repaired capacitance
first and setup after, and the setup repair upsized that repeater from ``sg13g2_buf_4`` to ``sg13g2_buf_16``, whose
input then loaded the SRAM output to 83.1 fF at slow. The last ECO's functional session buffers it at the pin; in
the second trial above this left no core pin over its limit.

Own checks
----------

``make signoff`` ran ``make -k checks`` beside the command, on the same final database, netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - check
     - r13
     - r14
   * - insertion_delay
     - FAIL 3.645 ns
     - PASS 3.480 ns at ``u_itx.u_builder.packet_max_blocks[4]_reg`` (sys_clk 2.886 ns)
   * - stagger_step
     - FAIL 1.917 ns, span 18.220 ns
     - FAIL 1.924 ns (steps at fast 1.949, 1.994, 1.924), span 18.234 ns at slow
   * - chain_length
     - PASS 2.90%
     - PASS 2.90%
   * - hold_buffer_area
     - PASS 2.73%
     - PASS 2.74% (2234 ``sg13g2_dlygate4sd3_1``)
   * - utilization
     - PASS 47.97% placed, 51.81% final
     - PASS 47.97% placed, 51.92% final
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
     - PASS 9.03 mV
     - PASS 9.61 mV on VSS at 1.25 times the 50% toggle power, against 24 mV

Insertion passes with 20 ps to spare: the latest register is still behind a copied leaf buffer, whose parent wire
the ECO's estimate leaves out (the session estimated the latest core_clk register at 3.521 ns with the 5% derate,
about 3.35 ns without it).

The stagger delay between group edges is 5.64 to 5.88 ns at slow and 2.35 to 2.50 ns at fast, 2.4 times. With
r14's spreads inside the groups (up to 0.51 ns at fast and 1.05 ns at slow), a step of 2.0 ns at fast and a span of
18.0 ns at slow allow at most 2.25 times, so a stagger delay of the present kind can meet only one of the two limits. Group spreads at fast
are 0.399, 0.508, 0.448 and 0.506 ns and at slow 0.915, 0.851, 0.944 and 1.054 ns.

``make reports`` and ``make pad-plan`` finished; the pad plan written from r14's database equals the committed
doc/pad_plan.rst. runs/r14_reports.txt holds the three worst paths of each mode and corner from the sign-off
reports (runs/excerpt_paths.py).

Recording run
-------------

``signoff run --only placement,routing,power,slack,constrained,exceptions,goals --record`` ran from a second clone
at the same commit on r14's build folder, beside the closing run, so that the closing run's own record item read
the committed file. It renewed the layout's figures in runs/signoff.csv (cell area 1.33273e+06 um2, wire length
5.28694e+06 um, power 50.9456 mW, setup 0.242165 ns, hold -0.018329 ns); the bench, size and synthesis figures stay
as recorded on r12, whose RTL and bench are the same. Its own verdict was SIGNOFF FAIL, on slack, on the record
row (which with ``--record`` compares nothing), and on goals, which with ``--only`` had no bench figures to read
(``this run measured no figure bench_iso_share_pct``).
