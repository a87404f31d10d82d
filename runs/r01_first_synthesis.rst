Run r01: first synthesis and placement
=====================================

The first full synthesis of the RTL at NUM_CHANNELS = 16 (RTL of commit e69488c), with the flow of commit 8cb164e
before clock gating, placed on the plan's first estimate of the floorplan (2.6 mm die, 1.72 mm core).

Cell count
----------

.. list-table::
   :header-rows: 1

   * - count
     - cells
     - area (um2)
   * - mapped netlist with synthesis buffers
     - 119,558
     - 1,488,262
   * - without synthesis buffers
     - 64,416
     - 1,053,386
   * - flops
     - 12,182
     - 596,900

Counts come from yosys ``stat -liberty`` on the slow-corner library, once over all cells and once with the
``sg13g2_buf_*`` cells left out (the floorplan stage removes the mapper's buffers, 55,142 of them, before
placement rebuffers). Flops are about 60% of the area. About 3,700 of them hold the seven 16-word FIFOs, 2,420 the
channel contexts and the rest the engines' per-context state. The kit has no enable flop, so every register with an
enable also carries a mux2 (5,221 of them).

Placement
---------

::

    Design area 2153550 um^2 73% utilization.
    worst slack max 0.09
    worst slack min -0.38
    tns max 0.00

The core was 72.8% full against the 53% target (cells 1.32 mm2 after the scan swap, SRAMs 0.84 mm2), so the
floorplan check failed on utilization and passed its other 15 items. Setup met at the slow corner with ideal clocks.
The output pads' tie net (``A_BIST_BM`` of every SRAM on one tie cell) showed a slew of 90 ns.

What followed
-------------

- Synthesis inserts clock gates for registers that share an enable (run r02), in place of a mux per bit.
- The core grows to what the cells need at 53% (run r02).
