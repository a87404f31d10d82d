Run r05: clock tree rework, trial through global route
======================================================

Trials of a rewritten ``flow/groups.tcl`` and ``flow/cts.tcl`` on the placed database of the nine-stage stagger
(commit c5a0f04's RTL), each taken through ``cts``, the three repair stages and global route with three threads.
The figures come from a measuring script run on each stage's database with the placement or global-route
estimate. They are trials for the next full layout, not results of ``make signoff``. The full layout of run r06
still uses the earlier tree.

The earlier tree gave 4.27 ns of core insertion at the tree stage on this RTL. The rework changes four things:

- Each root mux drives a trunk of ``buf_16`` every 500 um to a hub at the centre of its sinks, kept 40 um off the
  macros. At the hub, ungated flops, clock gates and SRAMs get nets of their own, and the tree builder works only
  below the hub with ``buf_8`` as its largest cell.
- Balance buffers go towards fixed targets instead of the latest group's mean: gated against ungated flops at
  fast, SRAMs 0.4 ns ahead of their read registers at slow, all eleven roots to the longest root-to-flop delay at
  slow, and the test trunks of every group together at fast so that capture is balanced.
- The stagger muxes and delay chains sit where the farthest of the three root columns is nearest (1370, 1152 um).
  Padding stages go only in front of each stagger mux's delayed input, until each step reaches 2.10 ns at fast,
  so neither ``func`` nor ``capture`` passes through them.
- The 16 scan port registers get trunks of their own from the roots.

.. list-table:: Insertion in ``func`` at slow, stagger in ``shift`` (ns)
   :header-rows: 1

   * - trial
     - core max
     - sys max
     - step at fast
     - span at slow
     - func WNS / hold
     - shift WNS
     - capture WNS / fast hold
   * - r04 (eight stages)
     - 3.97
     - 3.56
     - 1.92 to 2.08 at the roots
     - 15.36
     - +0.44 / +0.030
     - -14.44
     - -0.31 / -0.042
   * - rework at the tree
     - 3.53
     - 3.40
     - 2.10 to 2.17
     - 20.33
     -
     -
     -
   * - rework after repair
     -
     -
     -
     -
     - +0.23 / +0.030
     - -0.51
     - -1.00 / -0.018
   * - rework after global route
     - 3.89
     - 3.52
     - 1.84 to 2.39
     - 21.46
     - +0.020 / +0.020
     -
     -

The step is the earliest flop of group g+1 less the latest flop of group g, at fast, with the same derate on both.
With the 5% OCV applied to the common chain as well, the steps at the tree stage are 1.30 to 1.86 ns.

What is left:

- After global route, single clock nets are routed with detours of about 0.4 pF and arrive up to 0.9 ns late.
  The nets hit change from trial to trial. Clock nets need routing ahead of signals or a non-default rule.
- The span of 20 to 21.5 ns against the plan's 14.5 ns budget comes from the padding and about 0.35 ns of spread
  inside each group. Shift hold and the step-down hops still close.
- Capture outputs (``phy_lps``, ``spi_irq_n``, ``sin0_ready``, ``phy_d``) miss the 8 ns test output budget by
  0.9 to 1.0 ns, because capture insertion is about 5 ns at slow with the test clock running 2.5 mm from the pad
  to the stagger point and out to the roots. The scan outputs miss shift setup by 0.3 to 0.5 ns because group 0's
  test clock is held back to balance capture.
- Clock slew at the sinks was not measured, and none of the trials was routed in detail or extracted.

Through detailed route
----------------------

The rework was also taken through detailed route and the final stage in a clean clone of commit 84f7492 (four
threads), and only the timing group of ``signoff run`` was run on it. Against the full layout of run r06 with the
earlier tree:

.. list-table:: Sign-off timing (ns)
   :header-rows: 1

   * - item
     - r06, earlier tree
     - rework
   * - setup, func, slow
     - -3.89 (88 endpoints)
     - -2.16 (81 endpoints)
   * - hold, func, fast
     - -0.0006
     - -0.066 (SRAM address pins)
   * - hold, shift, slow
     - -1.45
     - -2.71 (scan input register into its first flop)
   * - hold, capture, slow
     - -2.20 (748 endpoints)
     - -1.48 (28 endpoints, ``spi_mosi``)
   * - capture outputs, slow
     - -1.32
     - -0.28
   * - port skew in func
     - sys_clk 1.63 over 0.61
     - met
   * - clock slew at typical
     - 406 ps
     - 397 ps (the same ``u_aq.status_word`` leaf)

The setup and slew misses keep their cause, the detours around the queue SRAM block. Shift hold now fails where a
scan input register drives a flop of a later group with no repair on extracted parasitics.
