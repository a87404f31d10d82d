Run r03: trial placement of the full chip
=========================================

The committed state at d59e73e, built from a clean clone with ``make place early check-floorplan picture`` and
tested with ``make test coverage``, the same commands that CI runs. Flow time to detailed placement was 7.6 minutes
with 4 threads, and the test command took 7.4 minutes.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - count
     - cells
     - area (um2)
   * - mapped netlist with synthesis buffers
     - 49,896
     - 951,233
   * - without synthesis buffers
     - 45,115
     - 911,187
   * - scan flops after the swap
     - 12,316
     -

Placement
---------

::

    Design area 2003947 um^2 50% utilization.
    worst slack max 0.20
    worst slack min -0.52
    tns max 0.00

Every path group meets setup at the slow corner with ideal clocks, 5% derates and the specification's
uncertainty. Hold is not repaired at this stage, so the -0.52 ns is expected and is repaired after the clock tree
(run r04 closed it in ``func`` to +0.03 ns). The worst endpoint of each group:

.. list-table::
   :header-rows: 1

   * - group
     - endpoint
     - slack (ns)
   * - core_clk
     - ``irx_bist_rdata[5]_reg/D``
     - +0.25
   * - sys_clk (port budgets)
     - ``sin1_ready`` output
     - +3.92
   * - spi_clk (port budgets)
     - ``u_spi.shift_in[0]_reg/D`` from ``spi_mosi``
     - +1.02
   * - crossings (set_max_delay)
     - ``u_spi.shift_out[11]_reg/RESET_B``
     - +0.20

The floorplan check passed all 16 items (utilization 50.2%, 12 SRAMs as planned, 60 um channels, halos, pad sides,
routing layers, TopMetal2 spacing, scan swap, legal placement, both supply nets). ``signoff run --early`` passed
constrained (26 items), sdc (34) and exceptions (3). 77 electrical violations remain at placement. They are the
output pads' ``pad`` pins at the 10 pF board load (3.9 ns slew against the Liberty limit of 1.2 ns), which the
sign-off configuration lists under ``[[timing.macro_pin]]`` because the load lies inside the pads' delay tables.

Function
--------

All twelve bench runs pass (20.9 s of simulation), mutants 86.7% of 30 and 95% of 20 in control logic, coverage of
the RTL 96.7% of lines and 95.8% of branches. Five mutants survived that run. Two of them got tests afterwards, and
the same draw then gave 28 of 30 (93.3%) and 19 of 20 (95%), with 24.9 s of simulation:

- 17, a transmit context's region not cleared when the context is disabled: now caught by ``+test=contexts``, which
  disables a context with blocks buffered and checks that none of them is sent after it is enabled again.
- 21, the PHY access synchronizer's second stage never reset: now caught by ``+test=scan``, which pulses ``rst_n``
  in test mode with the clocks stopped after a PHY register write, and then checks that the next access goes out
  exactly once.
- 0 (``u_irx.u_release.read_bank_q`` never reset) and 2 (an SRAM wrapper's read flag stuck at 1) still survive.
  Neither changes what the pins show, because the register is loaded before use and the SRAM output changes only
  on reads.
- 108, the host push condition of ``u_aq``, still survives. Only two pushes in consecutive core cycles reach it, and
  SPI cannot produce them.

Not run: clock tree, routing and sign-off timing, which run r04 tried.
