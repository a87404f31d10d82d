Run r11: release 1.0, not signed off
====================================

``make signoff FLOW_THREADS=12 JOBS=8`` in a clean clone at commit 13d6074, with an empty build folder, started at
17:05. It wrote the GDS and hand-off views after 2 h 10 min, and ``signoff run`` ended after 3 h 28 min.
Commit 13d6074 is release 1.0. Sign-off printed::

    SIGNOFF FAIL piombino (not signed off): 23 passed; failed: antenna, drc, slack, clocks, electrical, record;
    open: routing; not applicable: frozen, rebuilt, levels, faults

``antenna`` and ``drc`` failed only on pending rows under which nothing failed any more (``nothing fails under the
pending row piombino:antenna:nets: remove the row``), as did one row each of ``slack`` and ``clocks``. ``record``
compared with r09's runs/signoff.csv (``power_mw 50.861, recorded as 48.715``). The rows are removed and the record
renewed after the release. A second ``signoff run --record`` on the same layout wrote runs/signoff.csv.

What changed from r09
---------------------

- The SPI inputs are timed in capture from the falling test clock edge (review item L1), and the functional ECO
  strengthens the drivers of the pad inputs.
- The ECO route has two antenna rounds, and the pad straps close gaps to core stripes of their own net.
- Lone sinks of a clock root (the chains' step flops among them) get their own trunk runs, clock wires are
  estimated at 1.4 ohm/um before global route, and the SRAM clock lead is 0.15 ns (runs/r10_global_route_trials.rst).

Results against r09
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r09 (b8a7ee3)
     - r11 (13d6074)
   * - func setup at slow (ns)
     - -0.874, behind ``spi_mosi``
     - -0.938, BIST read path
   * - hold, worst over modes and corners (ns)
     - +0.066
     - +0.014
   * - capture outputs at slow (ns)
     - -0.539, 12 of 36
     - +0.285
   * - capture port skew (ns)
     - 0.678
     - 0.314
   * - clock-pin slew at typical (ps)
     - 611.2, 12 pins
     - 209.9, 2 pins
   * - fanout over 8
     - none
     - 4 clock trunk pins, up to 14
   * - slew over the limit at slow
     - 28 pins
     - 37 pins
   * - insertion at slow, own check (ns)
     - 3.594
     - 3.440
   * - stagger step at fast and span at slow, own check (ns)
     - 1.587, 18.053
     - 1.865, 18.082
   * - antennas, DRC
     - 2 nets, one TM1.b marker
     - clean, clean
   * - IR drop in func
     - 2.50 mV
     - 2.38 mV
   * - hold buffers, own check
     - 2.93%
     - 2.36%
   * - utilization placed and final
     - 47.97%, 51.6%
     - 47.97%, 51.59%
   * - chains, own check
     - 2.90%, 155 um
     - 2.90%, 155 um

The worst setup path, from the sign-off report at slow::

    u_mbist.check_memory[6]_reg/CLK (sg13g2_sdfrbpq_2)         2.9115
    ...
     1  297.2103    3.8181    2.8085    8.9860 ^ _68336_/Y (sg13g2_a22oi_1)
     1  333.2569    0.2776    1.1856   10.1716 ^ eco_slew26005/X (sg13g2_buf_8)
    ...
    u_mbist.read_word[4]_reg/D (sg13g2_sdfrbpq_1)             11.7983
                                       -0.9381   slack (VIOLATED)

A gate of the BIST read data mux drives 297 fF of wire to the ECO's halfway repeater. The ECO's last setup session
estimated +0.058 ns with its own estimate of the new wires, and the two antenna rounds of the ECO route rerouted
these nets. The slew misses at slow sit on the same nets. Repair of slew and capacitance on global-route
parasitics, before detailed routing, is the fix that the trial on branch groute-repair supports.

The fanout misses are new. Each run of lone sinks branches from its root's hub beside the flop, gate, SRAM and port
branches, so the last trunk buffer of the core 2 root drives 14 loads and that of core 0 13. The trials at global
route did not look at fanout.

Own checks
----------

The run's own ``make checks`` gave the results below, every one passing but ``stagger_step``, and ``make reports``
and ``make pad-plan`` ended without error, so ``make signoff`` ended with status 2 on the sign-off verdict and the
stagger check. The layout checks were also run from a second folder on the same database while the simulations
went on, with the same results.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - insertion_delay
     - PASS 3.440 ns (core_clk at ``u_itx.u_builder.packet_max_blocks[7]_reg``)
   * - stagger_step
     - FAIL 1.865 ns (steps at fast 2.003, 1.865, 1.898; span at slow 18.082 ns)
   * - chain_length
     - PASS 2.90% spread, port registers at most 155 um from their pads
   * - hold_buffer_area
     - PASS 2.36%
   * - utilization
     - PASS 47.97% placed, 51.59% final
   * - tm2_spacing
     - PASS 0 pairs under 5.00 um
   * - routing_layer
     - PASS 0 signal nets above Metal5 outside their pads
   * - xprop_sim
     - PASS 0 unknown values on 36 driving pads over 4000 core cycles
   * - phy_scan_sim
     - PASS 0 LREQ requests decoded from 4000 cycles of scan data in test mode
   * - scan_shift_sim
     - PASS 0 mismatches in 12796 bits at the pads, 8 chains of 1517 to 1561 cells, 3138 shift cycles at 20 ns
   * - bist_sim
     - PASS March C- over 12 SRAMs, 52650 core cycles
   * - shift_ir_drop
     - PASS 7.03 mV at 1.25 times the 50% toggle power (5.62 mV at 1.0), four pads a rail

Not checked
-----------

The pad plan that ``make pad-plan`` wrote from r11's final database is the same as doc/pad_plan.rst. The full
hand-off reports stay in the run's build folder (build/piombino/reports). runs/r11_reports.txt holds excerpts of
them (worst endpoints by group, clock insertion by domain and group, each mode at slow and fast) and of the
sign-off items. The kit's extra DRC rules were left out as in
every run since r06.
