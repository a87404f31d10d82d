Run r21: release 1.2, the shift clock at 9.35 ns high
=====================================================

``make signoff FLOW_THREADS=12 JOBS=8`` ran in a clean clone at commit d92dd2d with an empty build folder, from
08:47 to 12:46 (3 hours 59 minutes), without a stop. Commit d92dd2d is release 1.2. Against release 1.1 its flow inputs change in two
places: the test SDC gives the shift and capture clock a 9.35 ns high phase in its 20 ns period, where it had 10 ns,
and the tree builder sets up its shift clock with the same waveform. The checks add ``stagger_step`` at both ends of
the high-phase window (8.85 and 9.85 ns), the shift timing reports at both ends, the clock gates' test enable in the
zero-delay scan shift bench, and ``scan_shift_sdf``, the scan shift with the final layout's delays.

The high phase moves no decision of the flow. Every stage database of r21 equals r18's byte for byte (synthesis, placement, clock trees, the repair and ECO sessions, the routes and the final database; the GDS differs only in its structures' time stamps and the SPEF files in their date lines),
because the repair and ECO sessions of the test modes find the same paths to repair: the worst shift and capture
slacks do not depend on the high phase (below), and only setup on the SPI inputs of ``capture``, which count from
the falling edge, gains 0.65 ns at fast. The layout figures therefore equal r18's.

Run r20 started the same flow at 1d4fc34 (the waveform and the window checks, without ``scan_shift_sdf``) and was
stopped in the ECO route, after its databases through the ECO sessions had been found equal to r18's, so that r21
had the machine to itself.

Sign-off
--------

``signoff run`` printed::

    SIGNOFF OPEN piombino (not signed off): 28 passed; open: routing, electrical;
    not applicable: frozen, rebuilt, levels, faults

and ``make signoff`` exited with status 0. The two open items are the rows that the design keeps: the bidirectional and tristate pads
at their 10 pF tables, and ``top_layer`` as a tool row (65 port nets on the TopMetal2 bond pads, unchanged when
tried again). Slack passed 51 of 51 items, record 27 of 27, gatesim 24 of 24, DRC and LVS clean, and the
``exceptions`` item noted the same six exceptions inside one clock as in r18 (doc/plan.rst, Timing exceptions).
A recording run beside it changed no line of runs/signoff.csv.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - r18 (3c7c580, 10 ns high)
     - r21 (d92dd2d, 9.35 ns high)
   * - stagger_step
     - PASS 2.209 ns at fast, span 17.712 ns at slow, at 10 ns only
     - PASS 2.209 ns at fast, at 8.85, 9.35 and 9.85 ns; span 17.562 ns at slow at 9.85 ns
   * - scan_shift_sdf
     - not run
     - PASS at slow and fast, 0 mismatches in 25,492 bits at the pads and 0 wrong in 591,168 cell values at each, annotation 82 and 80 s, simulation 2,444 and 2,471 s
   * - scan_shift_sim
     - PASS, 0 mismatches in 12764 bits
     - PASS, 0 mismatches in 12764 bits, 512 clock gates' test enables checked
   * - insertion_delay, chain_length, hold_buffer_area, utilization
     - PASS 2.973 ns, 2.10%, 2.16%, 48.00%
     - PASS 2.973 ns, 2.10%, 2.16%, 48.00%
   * - tm2_spacing, routing_layer, bist_sim, xprop_sim, phy_scan_sim, shift_ir_drop
     - PASS, shift IR drop 9.78 mV
     - PASS, shift IR drop 9.78 mV

Margins of the stagger and of shift timing
------------------------------------------

The stagger figures come from ``stagger_step`` on the extracted parasitics without the derate, and the shift slacks
from ``make reports`` with the SDC's derate (runs/r21_window.txt). r18 was judged at its 10 ns nominal only.

.. list-table::
   :header-rows: 1

   * - figure
     - r18 at 10 ns
     - r21 at 8.85 ns
     - r21 at 9.35 ns
     - r21 at 9.85 ns
   * - smallest step at fast (ns, limit 2.0)
     - 2.209 (group 0 to 1)
     - 2.209
     - 2.209
     - 2.209
   * - step into group 2 at slow (ns, limit 2.0)
     - 3.586
     - 2.436
     - 2.936
     - 3.436
   * - span at slow (ns, limit 18.0)
     - 17.712
     - 16.562
     - 17.062
     - 17.562
   * - shift setup, worst at slow (ns)
     - +0.587
     - +0.587
     - +0.587
     - +0.587
   * - shift hold, worst at fast (ns)
     - +0.089
     - +0.089
     - +0.089
     - +0.089

The window that r21's layout allows, from its nominal tables, is 8.414 to 10.288 ns at slow (6.063 to 13.132 ns at typical, 4.821 to 14.717 ns at fast), so the stated window of 8.85 to 9.85 ns
keeps 0.436 ns and 0.438 ns at its ends at slow. No path is broken by an end of the window, and the worst shift paths are
those of the nominal waveform, so nothing was repaired for it.

Scan shift with the layout's delays
-----------------------------------

PASS at slow and fast, 0 mismatches in 25,492 bits at the pads and 0 wrong in 591,168 cell values at each, annotation 82 and 80 s, simulation 2,444 and 2,471 s

Icarus evaluates no timing checks, so the check judges only the bits that arrive: a setup or hold violation that
still lets the right value through is not seen, and COND-specific delays, glitches shorter than a path's delay and
the typical corner are not simulated (runs/scan_shift_sdf.rst).

Not checked
-----------

- The kit's extra DRC rules, as in every release.
- Capture with the layout's delays, and the ``scan_en`` pause without a pad pulse with them (it is simulated at zero
  delay).
