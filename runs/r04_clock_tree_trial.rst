Run r04: first clock tree and global route
==========================================

A trial of the stages after placement on the RTL of commit e6532fd, run stage by stage: stagger groups, scan chains,
clock trees, timing repair in ``func``, ``shift`` and ``capture``, and global route. It was run to find what the next
layout must fix, not as a result: ``make groute`` has not completed in one go yet.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS at slow (TNS), ns
     - hold at slow / fast, ns
     - other
   * - place
     - 4.5 min
     - +0.29 (0)
     - -0.45
     - cells 1.158 mm2, 50%
   * - groups, chains
     - 5 s
     -
     -
     - 3,027 to 3,062 flops per group, chains of 1,513 to 1,533 flops (0.70% apart)
   * - cts
     - 1.5 min
     - +0.44 (0)
     - -0.78
     - 54%
   * - repair ``func``
     - 1 min
     - +0.437 (0)
     - +0.052 / +0.030
     - hold buffers 0.78% of cell area
   * - repair ``shift``
     - 35 s
     - -14.44 (-203)
     - +0.051 / +0.031
     - 1.25%
   * - repair ``capture``
     - 45 s
     - -0.308 (-1.37)
     - +0.033 / -0.042
     - 2.14%, cells 1.335 mm2, 54%
   * - global route
     - 6.8 min
     - -1.344 (-2.35)
     - +0.155 / -0.133 (``func``)
     - overflow 0, usage 19.15%

Insertion at the slow corner in ``func``, mean and maximum by group 0 to 3 (ns):

- core: 3.35/3.60, 3.39/3.97, 3.36/3.57, 3.46/3.84
- sys: 3.20/3.33, 3.20/3.56, 3.21/3.42, 3.17/3.28
- spi: 2.27 to 2.41

What it showed:

- Insertion exceeds the 3.5 ns cap by up to 0.47 ns. The roots sit at the pads and core sinks lie up to 2 mm away.
  Inside a group the sinks spread about 1 ns, mostly gated against ungated branches, because the tree builder
  balances each clock net alone.
- The stagger step misses its window at both corners: 1.92 to 2.08 ns at fast against at least 2.15 ns, and
  15.36 ns over three steps at slow against at most 14.5 ns. The delay chain needs resizing once the long stagger
  nets from the centre to the roots are buffered.
- Shift setup fails by 14.4 ns on functional outputs launched by group 3 flops against the 8 ns test output budget.
  Those outputs carry no scan data in shift, which needs a written exception.
- Capture misses 0.3 ns of setup at ``phy_d``/``phy_ctl`` (insertion plus a 4.4 ns pad against 8 ns) and 0.04 ns of
  hold at ``phy_ctl[0]``'s input register.
- About 440 slew violations appear after global route, and repair after global route ran over 25 minutes before
  it was stopped.

Not run: detailed route, SRAM useful skew, shift and capture timing after global route.
