Piombino integration notes
==========================

Piombino is a 2930 um square die in IHP SG13G2 with a ring of 79 pads: 65 signal pads, four core supply pairs (one per
side) and three I/O supply pairs. On the board it sits beside a 1394a PHY, which supplies SYSCLK, and a host that
drives the stream ports and the SPI port. The core runs at 115.2 MHz from a clock pad of its own. In test mode the
same pad clocks all flops at 50 MHz, and the eight scan chains enter and leave through the low four bits of the
stream data pads. Ports and registers are specified in doc/interface.rst, and the full pad order with the pad
positions is in the generated pad plan (doc/pad_plan.rst).

Supplies and pads
-----------------

.. list-table::
   :header-rows: 1

   * - side
     - signal pads
     - core supply pair
     - I/O supply pair
   * - north
     - 14, PHY-link
     - ``vdd_north``, ``vss_north``
     - ``iovdd_north``, ``iovss_north``
   * - east
     - 16, stream input 0 and SPI
     - ``vdd_east``, ``vss_east``
     - ``iovdd_east``, ``iovss_east``
   * - west
     - 15, stream input 1, clock, reset and test
     - ``vdd_west``, ``vss_west``
     - none
   * - south
     - 20, both stream outputs
     - ``vdd_south``, ``vss_south``
     - ``iovdd_south``, ``iovss_south``

.. list-table::
   :header-rows: 1

   * - rail
     - pads
     - nominal
     - timed at
   * - VDD, VSS (core)
     - four pairs, one per side
     - 1.20 V
     - 1.08 V to 1.32 V
   * - IOVDD, IOVSS (pad ring)
     - three pairs, north, east and south
     - 3.3 V
     - 3.0 V to 3.6 V

- The core pair of each side is placed near the middle of the side. On the north side it encloses ``phy_sysclk``
  and on the west side ``core_clk``.
- All eight core supply pads must be bonded and fed from the board. The static IR drop is signed off at 24 mV per
  rail (2%) with the four core pads of each rail as the only sources.
- The I/O rails run around the pad ring. The west side has no I/O supply pair because it drives one output
  (``sin1_ready``), which is supplied through the ring from the neighbouring sides.
- The signal pads are the kit's 3.3 V cells. Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``,
  ``phy_ctl`` and ``phy_d`` ``sg13g2_IOPadInOut16mA``, and ``spi_miso`` ``sg13g2_IOPadTriOut16mA``, which is driven
  only while ``spi_cs_n`` is low.
- No pad has a pull resistor. In normal operation the board ties ``test_mode`` and ``scan_en`` low and drives
  ``rst_n``.

Board loads and port timing
---------------------------

The budgets below are those of the SDC in constraints/ and count at the chip's pins. Board delays and the skew of
a clock between the chip and the other devices are not part of them and must come from the other devices'
margins.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - load on each output
     - at most 10 pF
   * - edge at each input
     - as from a ``sg13g2_buf_4`` driving the pad, about 0.3 ns on ``phy_ctl`` and ``phy_d``. A slower edge adds to
       the input pad delay, which the input budgets contain
   * - output drive
     - 16 mA pad cells

SYSCLK ports
~~~~~~~~~~~~

The PHY and the host FPGA time their I/O on the same SYSCLK edge as the chip. The budgets therefore count from the
rising edge of SYSCLK at the ``phy_sysclk`` pin. The PHY-link signalling follows IEEE 1394a-2000, clause 5, in the
subset that doc/interface.rst specifies.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - budget
     - SDC
   * - ``phy_ctl[1:0]``, ``phy_d[7:0]`` while the PHY drives, ``sinN_data[7:0]``, ``sinN_valid``, ``sinN_start``
     - in
     - may change only between 2 ns and 10 ns after a rising edge
     - input delay 10 ns max, 2 ns min
   * - ``phy_ctl[1:0]``, ``phy_d[7:0]`` while the link drives, ``phy_lreq``, ``sinN_ready``, ``soutN_data[7:0]``,
       ``soutN_valid``, ``soutN_start``
     - out
     - valid at most 12 ns after a rising edge into 10 pF, and not changed before the edge
     - output delay 8.345 ns max, 0 ns min

SPI port
~~~~~~~~

SPI is mode 0 at up to 20 MHz. The budgets count from the edges of ``spi_sck`` at its pin.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - budget
     - SDC
   * - ``spi_mosi``, ``spi_cs_n``
     - in
     - launched by the host on the falling edge and valid at most 20 ns after it, which at 20 MHz is 5 ns before
       the rising edge. Not changed before the falling edge
     - input delay 20 ns max, 0 ns min, from the falling edge
   * - ``spi_miso``
     - out
     - launched on the rising edge and valid at most 30 ns after it. The host samples it on the next rising edge,
       and it is held until that edge
     - output delay 20 ns max, 0 ns min
   * - ``spi_miso`` enable
     - out
     - follows ``spi_cs_n`` directly. The host samples MISO first in the turnaround byte, at least 16 SCK
       periods after ``spi_cs_n`` falls
     - multicycle of two SCK periods from ``spi_cs_n``

Asynchronous pins
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - behaviour
   * - ``phy_lps``
     - out
     - level from CONTROL.LPS in the core domain, 1 from reset. The PHY stops SYSCLK while it is low
   * - ``phy_linkon``
     - in
     - synchronized into the core domain, where a rising edge sets STATUS.LINKON. A high phase must last at least
       two core periods (17.4 ns) to be seen
   * - ``spi_irq_n``
     - out
     - low while a STATUS bit is set whose IRQ_MASK bit is set, a level from the core domain
   * - ``rst_n``
     - in
     - asserted asynchronously and released through a synchronizer in the core and sys domains
   * - ``test_mode``, ``scan_en``
     - in
     - static, tied low in normal operation

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - notes
   * - core
     - ``core_clk``
     - 115.2 MHz (8.680 ns)
     - clocks the registers, so SPI access needs it
   * - SYSCLK
     - ``phy_sysclk``
     - 49.152 MHz (20.345 ns)
     - from the PHY, stopped by the PHY while ``phy_lps`` is low
   * - SPI
     - ``spi_sck``
     - up to 20 MHz (50 ns)
     - mode 0, idles low between frames
   * - test
     - ``core_clk``
     - 50 MHz (20 ns)
     - while ``test_mode`` is 1

- The three functional clocks are asynchronous to each other and may have any phase relation.
- Timing assumes a 50% duty cycle on the three functional clocks, and the test clock is 9.35 ns high (Test). It allows 3% of each period for setup uncertainty and 50 ps for
  hold, and the jitter of the clock sources must fit within that.
- Inside the chip the insertion delay from ``core_clk`` and ``phy_sysclk`` to each flop and SRAM is at most
  3.5 ns at the slow corner. The SYSCLK budgets above already allow for it.
- While SYSCLK is stopped, the host can still reach the registers and raise CONTROL.LPS again, because the
  registers, ``phy_lps`` and ``phy_linkon`` are in the core domain.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - how it is applied
     - minimum length
     - clears
   * - ``rst_n``
     - pad, low
     - 100 ns
     - all flops of the core and sys domains, the FIFO pointers, the SPI word and its toggle, and it ends the SPI
       frame under way
   * - link reset
     - write 1 to CONTROL.LINK_RESET, which reads 1 until the sequence ends
     - self-timed, 8 SYSCLK cycles of reset
     - ``u_phy``, ``u_link_rx`` and ``u_link_tx``. A PHY register access under way ends and is not sent again
   * - isochronous reset
     - write 1 to CONTROL.ISO_RESET, which reads 1 until the sequence ends
     - after both input ports stop, both output ports finish the block they have begun and the link ends an isochronous packet that it is sending, 16 core cycles of reset
     - ``u_itx`` and ``u_irx``. The contexts keep their configuration. A BIST run holds the engines and resets them
       when it ends
   * - ``spi_cs_n`` high
     - pad, high between frames
     - 50 ns (one SCK period)
     - the SPI bit counter and shift register

- The assertion of ``rst_n`` clears the flops without a clock. On release the core domain leaves reset on the
  second ``core_clk`` edge and the sys domain on the second SYSCLK edge, and both clocks must run by then.
  Because ``phy_lps`` is 1 while ``rst_n`` is low, the PHY keeps SYSCLK running through the reset.
- An SPI write made while ``rst_n`` is low is ignored, and so is every later word of a frame during which
  ``rst_n`` was low, until ``spi_cs_n`` rises. A frame may start as soon as ``rst_n`` rises, because its
  first word completes 16 SCK periods later, after both domains have left reset.
- While the logic behind a port is in reset, the port accepts no transfer. ``sin0_ready`` and ``sin1_ready`` are
  low, ``sout0_valid`` and ``sout1_valid`` are low and ``phy_lreq`` stays idle.
- The two soft resets need both ``core_clk`` and SYSCLK, because each sequence hands off between the core and sys
  domains. A write to CONTROL writes all of its bits, and the host writes back the bits it wants to keep.

Test
----

In the two test modes the flops of all three domains are clocked from the ``core_clk`` pad. The three modes are
set by two pins.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - the tester drives
     - the tester strobes
   * - func
     - 0
     - 0
     - each domain from its pad
     - (normal operation)
     - (normal operation)
   * - shift
     - 1
     - 1
     - ``core_clk`` at 50 MHz in four staggered groups
     - ``sin0_data[3:0]``, ``sin1_data[3:0]``
     - ``sout0_data[3:0]``, ``sout1_data[3:0]``
   * - capture
     - 1
     - 0
     - ``core_clk`` at 50 MHz, not staggered
     - all signal inputs
     - all outputs

In both test modes the reset synchronizers are bypassed and ``rst_n`` drives all resets directly. It is held
high through shift and capture. ``phy_sysclk`` and ``spi_sck`` are not used as clocks and are held low.

Clock structure
~~~~~~~~~~~~~~~

Each domain (core, sys, spi) has four clock roots, one for each stagger group g from 0 to 3. A root is a clock
mux that passes the domain's pad in func and the test clock of group g in test mode. The test clock leaves the
``core_clk`` pad on a trunk separate from the functional core clock and reaches the test input of all twelve
roots with matched delay, which keeps the three domains of a group together. While ``scan_en`` is 1, groups 0
and 1 shift on the rising edge of the pad and groups 2 and 3 on its falling edge, and groups 1 and 3 follow
groups 0 and 2 by one delay chain. While it is 0 all four groups take the undelayed pad, and capture is not
staggered.

The stagger step is at least 2.0 ns between consecutive groups at each flop and corner. The chain is about 2.5 ns
at the fast corner and 6 ns at the slow corner. Shift repeats every 20 ns, so the next cycle's group 0 must also
come 2.0 ns after group 3, and the four groups span at most 18.0 ns at every corner. The step into group 2 and the
span follow the high phase of the shift clock one for one, so the tester must drive ``core_clk`` 9.35 ns high in
each 20 ns period, within 0.5 ns (8.85 to 9.85 ns, measured at the pad's input threshold), as the test SDC does. The layout checks judge the stagger at
both ends of that window, and the shift timing reports are written at both ends as well.

In shift the SRAM wrappers hold ``A_MEN`` and ``A_BIST_MEN`` low, and the test enable on ``scan_en`` holds all
clock gates open. In capture the clock gates follow their functional enables.

Scan chains
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - chain
     - group
     - scan input
     - scan output
     - lockup latches
   * - 0
     - 0
     - ``sin1_data[0]``
     - ``sout1_data[0]``
     - 0
   * - 1
     - 0
     - ``sin0_data[0]``
     - ``sout0_data[0]``
     - 0
   * - 2
     - 1
     - ``sin1_data[1]``
     - ``sout1_data[1]``
     - 1
   * - 3
     - 1
     - ``sin0_data[1]``
     - ``sout0_data[1]``
     - 1
   * - 4
     - 2
     - ``sin1_data[2]``
     - ``sout1_data[2]``
     - 2
   * - 5
     - 2
     - ``sin0_data[2]``
     - ``sout0_data[2]``
     - 2
   * - 6
     - 3
     - ``sin1_data[3]``
     - ``sout1_data[3]``
     - 3
   * - 7
     - 3
     - ``sin0_data[3]``
     - ``sout0_data[3]``
     - 3

- Each scan input and output passes a group 0 port register placed on the core edge in front of its pad. In test
  mode the output mux puts the scan output register on the pad.
- Each chain holds 1,515 to 1,559 scan flops between its two port registers (runs r09 and r11), within 5% of equal length.
  A full load therefore takes 1,561 shift cycles, or about 31 us at 50 MHz.
- A chain of group g starts at its input register and steps up one group per flop to group g. At its end it steps
  down one group per flop to the output register in group 0. No hop spans more than one step.
- Each step up goes through a lockup latch (``sg13g2_dllrq_1``) that is open while the launching group's clock is
  low. The latch holds the old bit through the high phase, so the later group's edge, one step after (from group 1
  into group 2, on the falling pad edge), still takes it. A step down needs no latch, because the capturing group's edge comes first. The latches add no shift cycle.
- The flow writes the chain list (build/piombino/chains/scan_chains.txt). It lists the cells of each chain in
  order, from the input register to the output register, with the group and domain of each cell. A chain takes as
  many shift cycles as it has cells.

Shift and capture sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_en``, ``test_mode`` and ``rst_n`` change only while ``core_clk`` is held low. The last falling edge must come
at least two periods (40 ns) before the change and the next rising edge at least 40 ns after it. The stagger muxes
switch between two phases of one clock, and the group clocks follow the pad by up to 18.0 ns, so a change at any
other time can cut a clock pulse.

1. With ``core_clk``, ``phy_sysclk`` and ``spi_sck`` low, set ``test_mode`` to 1.
2. After 40 ns set ``scan_en`` to 1, and after another 40 ns start the shift clock.
3. Shift as many cycles as the longest chain has cells, driving the scan inputs and strobing the scan outputs.
4. Hold ``core_clk`` low, set ``scan_en`` to 0, and give the capture pulses at the 20 ns period.
5. Hold ``core_clk`` low, set ``scan_en`` to 1, and shift the captured state out while the next pattern goes in.
6. To leave test mode, hold ``core_clk`` low and set ``scan_en`` and then ``test_mode`` to 0, each change 40 ns
   apart.

A bit driven on a scan input is taken at the next rising edge. It appears on the scan output after as many rising
edges as the chain has cells, counting that edge.

.. list-table:: Tester timing in shift and capture, from the rising edge of ``core_clk`` at its pin
   :header-rows: 1

   * - item
     - value
     - SDC
   * - clock
     - 20 ns period, 9.35 ns high, with every high phase between 8.85 and 9.85 ns and every low phase at least
       10.15 ns in shift and capture, at the pad's input threshold
     - ``core_clk`` at 20 ns, 9.35 ns high
   * - inputs
     - may change only between 0 ns and 8 ns after a rising edge
     - input delay 8 ns max, 0 ns min
   * - ``spi_mosi``, ``spi_cs_n`` in capture
     - may change only between 0 ns and 8 ns after a falling edge
     - input delay 8 ns max, 0 ns min, from the falling edge
   * - ``spi_miso`` in capture
     - strobed no earlier than one period after the edge from which ``spi_cs_n`` changed, because the MISO driver
       is enabled straight from chip select
     - multicycle of two periods from ``spi_cs_n``
   * - outputs
     - valid from 12 ns after a rising edge until the next rising edge
     - output delay 8 ns max, 0 ns min
   * - loads
     - 10 pF at each output, as in normal operation
     -

In shift the tester drives only ``sin0_data[3:0]`` and ``sin1_data[3:0]`` and holds the other inputs still. It
strobes only ``sout0_data[3:0]`` and ``sout1_data[3:0]``, because the other outputs follow functional logic that the
shift clock toggles. The output enables of ``phy_ctl`` and ``phy_d`` change with the scan data too. The tester
therefore holds those pins with weak pulls and no drivers while ``scan_en`` is high. In capture all signal inputs
are driven and all outputs strobed in the same window, except that ``spi_mosi`` and ``spi_cs_n`` change after the
falling edge, as a mode 0 host drives them. Note that ``sout0_data[3:0]`` and ``sout1_data[3:0]`` show
the scan output registers in capture as well.

What the tester sees of the stagger
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The port registers of all eight chains are in group 0. All scan ports share one timing, and the stagger does
  not appear in it.
- Each rising edge of ``core_clk`` in shift becomes four edges inside the chip, one step apart, and each group holds
  about a quarter of the flops. The supply current of a shift edge therefore comes as four smaller pulses spread
  over three steps.
- Capture edges are not staggered, and a capture edge draws the current of all groups at once.
- Shift IR drop is signed off at 1.25 times the power of shift with 50% toggle, which random fill gives. Patterns
  whose fill toggles more cells per shift cycle draw more than that analysis covers.

Memory BIST
-----------

The memory BIST runs a March C- test on each of the 12 SRAMs in turn, through their BIST ports. It runs in func
with ``core_clk`` at 115.2 MHz and is started and read over SPI. A run takes ten operations per word, which is
10 x (8 x 512 + 4 x 256) = 51,200 core cycles, or about 445 us.

1. After ``rst_n``, read ID (0x000), which must return 0x13940A01.
2. Clear STATUS by writing 0x00000FFF to 0x002. To see the end on ``spi_irq_n``, set bit 7 of IRQ_MASK (0x003).
3. Write CONTROL (0x001) with BIST_START (bit 8) set and the other bits kept. After reset this is 0x00000130.
4. Wait for STATUS.BIST_DONE, or poll BIST_RESULT (0x007) until bit 31 is set.
5. A pass reads BIST_RESULT 0x80000000. Bit i of BIST_RESULT[11:0] set means that memory i failed, and
   STATUS.BIST_FAIL is set with BIST_DONE.
6. To check the compare and the readout, run once more with BIST_INJECT (CONTROL bit 9) also set. The expected bit
   0 of memory 5 is then inverted, and the run must end with BIST_RESULT 0x80000020 and STATUS.BIST_FAIL set.

.. list-table::
   :header-rows: 1

   * - BIST_RESULT bit
     - instance
     - macro
   * - 0 to 3
     - ``u_itx.u_bank0`` to ``u_bank3``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
   * - 4 to 7
     - ``u_irx.u_bank0`` to ``u_bank3``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
   * - 8, 9, 10, 11
     - ``u_aq.u_txreq``, ``u_txrsp``, ``u_rxreq``, ``u_rxrsp``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``

- CONTROL.BIST_START reads 1 while a run is busy, and a start written during a run is ignored.
- BIST_RESULT bit 31 clears when a run starts. Each failure bit is set as its memory fails, before bit 31, and
  held until the next start. BIST_INJECT is taken when a run starts.
- The BIST owns the memories until it is done, and traffic during a run is lost. The isochronous engines are held
  during the run and reset after it, and every queue and region is empty after it. We run it with LINK_ENABLE at 0
  and all contexts disabled.

Hand-off views
--------------

``make handoff`` builds the views from the final database (build/piombino/final/piombino.odb), which is the
routed layout after the ECO on extracted parasitics. The views are written next to it in build/piombino/final/.
A view whose OpenROAD log reports a constraint that matches nothing is deleted and the build fails.

Release 1.2 is commit d92dd2d. Its hand-off views were built by run r21 (runs/r21_release.rst), one ``make signoff``
from a clean clone at that commit, and its SDC views give the test clock 9.35 ns high in its 20 ns period. To
rebuild them, check out the release commit with an empty build folder and run ``make signoff FLOW_THREADS=12``,
which builds the views and signs them off, or ``make final FLOW_THREADS=12`` and then ``make handoff``. The flow
repeats exactly at a fixed thread count, and the release was built at 12. The layout and netlist equal those of
release 1.1 (commit cb8e3da, runs r18 and r19), whose SDC views still give the test clock a 10 ns high phase.

Release 1.3 is commit e9b89ea, built by run r23 from a clean clone (runs/r23_release.rst), whose views equal those
of run r22 at e1caa2d (runs/r22_release.rst). Its views are those of the ECO layout, in build/eco/final/, with the
same file names. ``make signoff FLOW_THREADS=12`` at that commit builds release 1.2's layout, the ECO and the views,
and runs their sign-off; ``make eco-handoff FLOW_THREADS=12`` builds the views alone.
Against release 1.2 the netlist has 15 more cells in ``u_itx.u_builder`` (``eco_*``) and 14 more nets
(``nodata*``). The pins, ports, outline and clock tree are the same, and the LEF has the same lines, with the four
supply pins in another order. A transmit packet with no data block
from an AM824 context carries FDF 0xFF (doc/interface.rst, Isochronous transmit).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use
     - how it is built
   * - GDS
     - ``piombino.gds``
     - mask data, DRC and LVS
     - streamed from the final DEF by KLayout (flow/gds.py), with the kit's seal ring placed around the whole die and
       then metal fill (flow/fill.py)
   * - netlist
     - ``piombino.v``
     - gate-level simulation, including the scan shift and BIST simulations, and timing with SPEF
     - ``write_verilog`` without supply pins, leaving out fillers, corner cells and bond pads, which have no model
   * - netlist with supplies
     - ``piombino_power.v``
     - LVS and tools that need the supply connections
     - ``write_verilog -include_pwr_gnd``, all cells
   * - abstract
     - ``piombino.lef``
     - die outline and bond pad pins for package and bond planning
     - ``write_abstract_lef -bloat_occupied_layers``, which blocks each used layer over the die
   * - Liberty
     - ``piombino_slow.lib``, ``piombino_typ.lib``, ``piombino_fast.lib``
     - timing of the chip's pins in func for board and system analysis
     - ``write_timing_model`` with func.sdc, the propagated clock tree and the corner's SPEF, each corner in a
       separate OpenROAD run
   * - parasitics
     - ``piombino_slow.spef``, ``piombino_typ.spef``, ``piombino_fast.spef``
     - timing and power of the netlist at each corner
     - OpenRCX with the kit's nominal rules, with the capacitance scaled per corner (below)
   * - constraints
     - ``piombino_func.sdc``, ``piombino_shift.sdc``, ``piombino_capture.sdc``
     - timing of each mode on the netlist
     - the mode's files in constraints/ read on the final netlist with the clock tree propagated, and written back
       by the timer with the final object names

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - pads
     - SRAMs
     - extracted capacitance
   * - slow
     - 1.08 V, 125 C
     - 1.08 V and 3.0 V, 125 C
     - 1.08 V, 125 C
     - 1.12 times nominal
   * - typ
     - 1.20 V, 25 C
     - 1.2 V and 3.3 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V and 3.6 V, -40 C
     - 1.32 V, -55 C
     - 0.88 times nominal

- Each Liberty view is written by an OpenROAD run that loads one corner alone, because with several corners
  loaded all models took the slow corner's clock to output.
- The board's driving cell is left out of the Liberty views, because ``write_timing_model`` would count its delay
  into every arc. The user of a model applies the board's drive and load.
- The Liberty views describe func only. The test modes are timed on the netlist with the SPEF and the SDC of each
  mode.
- The 1.12 and 0.88 capacitance factors are the spread of the kit's extraction corners. The cut resistances are
  restored from the technology LEF before extraction, because the flow's layer settings overwrite them.
- The kit has no SRAM model at -40 C. The fast corner uses its -55 C model.
- For pattern generation the test program takes ``piombino.v`` together with the chain list.
