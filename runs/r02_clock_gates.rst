Run r02: clock gates and a 2.0 mm core
======================================

Synthesis now runs ``clockgate`` before flop mapping: every set of eight or more flops that share an enable gets
an ``sg13g2_slgcp_1``, whose test enable the scan stage joins to ``scan_en``. The core grew from 1.72 mm to
2.0 mm square, in a 2.88 mm die, because r01 showed 1.3 mm2 of cells where the plan had estimated 0.72 mm2.

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r02
   * - cells, with synthesis buffers
     - 119,558
     - 49,503
   * - cells, without synthesis buffers
     - 64,416
     - 44,738
   * - cell area before scan (um2)
     - 1,053,386
     - 901,814
   * - clock gates
     - 0
     - 512
   * - mux2 cells
     - 5,221
     - 266
   * - utilization after placement
     - 72.8%
     - 49.7%
   * - worst setup, slow corner, ideal clocks (ns)
     - +0.09
     - -3.34
   * - worst hold (ns)
     - -0.38
     - -0.44

Two kinds of path failed setup in ``func``:

::

    u_pads.scan_in_q[1]_reg/SCD (sg13g2_sdfrbpq_1)    8.20   11.54   -3.34 (VIOLATED)
    itx_blocks[47]_reg/D (sg13g2_sdfrbpq_1)    8.04    8.66   -0.62 (VIOLATED)

- The scan input registers took their scan input straight from the stream data pads, whose 10 ns input delay can
  never meet the 8.68 ns bound on a crossing into the core clock. The RTL now gates the pads with ``test_mode``, and
  the scan stage feeds each scan input register's SCD from that gated net, so functional mode has no such path.
- All 51 core-clock violators started at ``u_mbist``'s ``bist_en`` flop, which gates the bank requests of
  ``u_itx`` from across the core through three buffers (1.2 ns of slew). ``u_itx`` now registers its own copy of
  the enable, since ``bist_en`` and ``iso_block`` change only while the engine is idle or about to be reset.

Not checked in this run: the clock tree, routing, and hold repair.
