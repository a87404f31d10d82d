Piombino implementation plan
============================

Piombino is an IEEE 1394a isochronous link-layer controller in IHP SG13G2. It sits beside a separate 1394a PHY,
sends and receives IEC 61883 isochronous streams through four byte-wide stream ports, queues asynchronous packets
for a host on SPI, and can act as cycle master. The chip is one flat level, ``piombino``, with its pad ring in the
RTL top. Ports, packet formats and registers are specified in the interface document (doc/interface.rst); this
note covers the structure, the clocks, the floorplan and the budgets that the layout must meet.

Units
-----

Every unit is one module in rtl/. The instance names are the ones the flow scripts query.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - domain
     - function
   * - ``u_pads``
     - ``pad_ring``
     - none
     - 79 pads behind wrappers, scan port registers and the test output mux
   * - ``u_clk``
     - ``clock_reset``
     - all
     - clock root muxes, stagger chains, reset synchronizers, soft reset sequencers
   * - ``u_phy``
     - ``phy_interface``
     - sys
     - PHY-link signalling, receive and transmit at S100, S200 and S400, LREQ serializer, cycle start fast path
   * - ``u_link_rx``
     - ``link_rx``
     - sys
     - packet receive, header and data CRC-32 check, packet class, acknowledge decision
   * - ``u_link_tx``
     - ``link_tx``
     - sys
     - arbitration requests, packet transmit, acknowledges, retries, cycle start as cycle master
   * - ``u_cycle``
     - ``cycle_timer``
     - sys
     - cycle timer, cycle start every 125 us, snapshot to the core
   * - ``u_lps``
     - ``lps_control``
     - core
     - ``phy_lps`` from a core register, ``phy_linkon`` synchronized into the core
   * - ``u_sin0``, ``u_sin1``
     - ``stream_in``
     - sys to core
     - stream input ports, arrival timestamps, 16-entry FIFO to the core
   * - ``u_sout0``, ``u_sout1``
     - ``stream_out``
     - core to sys
     - stream output ports, 16-entry FIFO from the core
   * - ``u_ctx``
     - ``context_store``
     - core
     - ``NUM_CHANNELS`` channel contexts in flops
   * - ``u_itx``
     - ``iso_tx``
     - core
     - isochronous transmit with four 512x32 banks, CIP headers, DBC, SYT, CRC-32
   * - ``u_irx``
     - ``iso_rx``
     - core
     - isochronous receive with four 512x32 banks, channel match, CIP checks, presentation times
   * - ``u_rxroute``
     - ``rx_router``
     - core
     - reads the receive packet FIFO and routes packets to ``u_irx`` or ``u_aq``
   * - ``u_aq``
     - ``async_queues``
     - core
     - asynchronous request and response queues, two 256x32 memories each way, retries
   * - ``u_spi``
     - ``spi_slave``
     - spi
     - SPI mode 0 shift register and bit counter
   * - ``u_regs``
     - ``register_file``
     - core
     - register file, SPI crossing, read prefetch
   * - ``u_mbist``
     - ``memory_bist``
     - core
     - March C- BIST of all 12 SRAMs through their BIST ports

Three packet FIFOs of 16 words cross between the sys and core domains: ``u_txiso_fifo`` (isochronous transmit),
``u_txasync_fifo`` (asynchronous transmit) and ``u_rx_fifo`` (receive). A word is a quadlet with a 2-bit tag
(first, middle, last, marker). The isochronous transmit FIFO adds the packet's speed code and the low four bits
of its round's cycle number to each first word and to the end-of-round marker, so it is 40 bits wide, and the
other two are 34 bits. The link sends a packet only in the cycle of its round and drops one whose cycle has passed. Isochronous and asynchronous transmit packets have separate
FIFOs, and the type of bus grant selects which one ``u_link_tx`` reads, so neither kind can block the other at the
head of a shared queue.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - pad (side)
     - SDC name
     - period
     - clocks
   * - core
     - ``core_clk`` (west)
     - ``core_clk``
     - 8.680 ns (115.2 MHz)
     - engines, contexts, queues, registers, BIST, all 12 SRAMs
   * - SYSCLK
     - ``phy_sysclk`` (north)
     - ``sys_clk``
     - 20.345 ns (49.152 MHz)
     - PHY-link interface, link transmit and receive, cycle timer, stream ports
   * - SPI
     - ``spi_sck`` (east)
     - ``spi_clk``
     - 50 ns (20 MHz)
     - SPI shift register only

The three clocks are asynchronous to each other. Every crossing goes through a ``sync_2ff`` synchronizer: Gray
pointers for the FIFOs, a request and acknowledge handshake for the cycle time snapshot, and toggles for events and
SPI words. Each crossing is bounded by ``set_max_delay`` of one core period.

There are three modes. In ``func`` each domain runs from its own pad. In ``shift`` and ``capture`` ``test_mode`` is 1
and every flop runs from the ``core_clk`` pad at 20 ns (50 MHz), so the SDC of those modes defines one clock,
``core_clk``.

Each domain D (core, sys, spi) has four clock roots ``u_clk.root_D_g``, one for each stagger group g from 0 to 3.
A root is a clock mux that selects the test clock of group g in test mode and the pad of D otherwise. It replaces
the root buffer, so the stagger adds no delay element to functional insertion. While ``scan_en`` is 1, groups 0
and 1 shift on the rising edge of the ``core_clk`` pad and groups 2 and 3 on its falling edge. Group 0 takes the
pad behind a lead of one delay cell and group 1 that clock behind a delay chain. Group 2 takes the inverted pad
through a gate (a latch that ``scan_en`` clears and a NOR gate), and group 3 that clock behind a second chain.
Each group's test clock leaves a stagger mux, which passes the undelayed pad while ``scan_en`` is 0, so capture is
unstaggered. The roots of a domain sit beside that domain's pad. Flops and SRAMs are assigned to groups
by location after global placement, four regions of about equal flop count, and a flow script moves their clock
pins to the group's root net. The tree builder then balances all four groups of a domain together.

The stagger step is sized at both corners:

- At every corner the earliest edge of group g+1 must come at least 2.0 ns after the latest edge of group g,
  over every flop, latch and SRAM of all three domains. The spread of arrivals inside a group adds to the step.
- Shift repeats every 20 ns, so group 0 of the next cycle follows group 3, and the same 2.0 ns must lie between
  them. The span from the earliest group 0 edge to the latest group 3 edge is therefore at most 18.0 ns at every
  corner. Without it group 3 and the next group 0 switch together, and the peak current that the stagger spreads
  adds up again.
- A chain is nine ``sg13g2_dlygate4sd3_1`` cells with the stagger mux, 2.35 to 2.50 ns at fast and 5.64 to
  5.88 ns at slow once routed (r14), 2.4 times slower at slow. Buffer strings and buffered wire have about the same
  ratio (2.15 to 2.35 in the kit's tables), so no other delay element helps.
- Up to r15 each group followed the one before by a chain, three chains in series. With a chain of d at fast, a
  fast spread s and a slow spread S, the steps needed d - s >= 2.0 ns and the span 3 x 2.4 x d + S <= 18.0 ns, so
  7.2 s + S could not exceed 3.6 ns. The routed spreads reached 0.51 ns at fast and 1.05 ns at slow (r14), and four
  reworks of the tree did not bring them into that budget.
- With groups 2 and 3 on the falling edge, the pad's high phase lies between groups 0 and 2 at every corner, and one
  chain lies between groups 0 and 1 and between groups 2 and 3. The steps into groups 1 and 3 need d - s >= 2.0 ns
  at fast. The falling edge takes longer at slow through the gate, and the lead of groups 0 and 1 makes up about
  0.6 ns of it. A longer lead would leave the scan output registers, which are in
  group 0, short of their 8 ns output budget in ``shift`` (two cells gave -0.52 ns at placement). The step into
  group 2 is then the high phase less a chain and the spreads, and the span the high phase plus a chain and
  the spreads.
- The tree builder adds buffer stages in front of the group 1 and group 3 muxes until each of those steps reaches
  2.3 ns at fast, since routing took about 0.2 ns from the steps of r14, measured without the OCV derate, and ``stagger_step`` judges every step and the span on the
  final parasitics at every corner. The rule applies to the rising edges at the flops' clock pins, which in groups
  2 and 3 come from the pad's falling edge.
- The step into group 2 and the span follow the pad's high phase one for one at every corner, because groups 2
  and 3 are timed from the falling edge. A longer high phase lengthens the span, and a shorter one shortens the
  step into group 2. On the routed layout of run r18 at slow, the step into group 2 is 3.586 ns and the span
  17.712 ns at a 10 ns high phase, so the 2.0 ns step holds down to 8.41 ns and the 18.0 ns span up to 10.29 ns.
  Typical (6.06 to 13.13 ns) and fast (4.82 to 14.72 ns) allow more, so slow bounds the window at both ends.
- The shift clock's nominal high phase is therefore 9.35 ns, the centre of that window, and the shift and
  capture SDC give the pad 9.35 ns high in a 20 ns period. The test program must hold the high phase within
  0.5 ns of it, from 8.85 to 9.85 ns (44.25% to 49.25% duty), measured at the pad's input threshold. The
  period stays 20 ns, so this places the falling edge, and the low phase must last at least 10.15 ns. We give
  the test program 0.5 ns for its own edge placement and the clock's duty error, and keep the rest of the window,
  0.44 ns on the step and on the span at slow on r18's table, for the change of the clock tree from one layout
  to the next. The high phase does not move the steps into groups 1 and 3, whose smallest margin (0.209 ns at
  fast in r18) stays as it is.
- ``stagger_step`` judges every step and the span at the nominal high phase and at both ends of the window, at
  slow, typical and fast, on the final parasitics, and fails a layout on which any step or the span misses its
  limit at either end. ``make reports`` writes the shift timing at both ends of the window as well.
- Inside the window no other path limits the high phase. On r18's layout with the SDC's derate, the lockup
  latch hops from group 0 into group 1 keep 3.65 ns of hold slack at 8.85 ns, which would allow a high phase
  down to about 5.2 ns, and those from group 2 into group 3 keep 2.70 ns at 9.85 ns, which would allow up to
  about 12.5 ns. The hops from group 1 into group 2 keep 2.46 ns at fast at every high phase, the hops down from
  group 2 into group 1 are held by the step into group 2, and the scan ports and the SPI inputs of ``capture``
  keep their slack over the whole window.
- Each pad edge moves two trees: the rising edge of groups 0 and 1 comes with the falling edge of groups 2 and 3,
  and the other way round. Flops switch only on rising clock edges, so their current is still spread over four
  edges.

The test clock has a trunk of its own from the ``core_clk`` pad to each of the twelve roots, every one with the
stage count of the longest, and the scan port registers of a group branch from its hub, so that they share the
arrival of the group's flops.

The step flops of the chains (Scan) lie outside their group's region, alone. Left to the tree builder they hung on a
mid-level buffer of the region's tree with leaf wires of up to 1.4 mm, which gave r09's clock-pin slew of 611 ps at
typical, its latest capture port register and its latest SYSCLK flop at the slow corner. A flop or clock gate with at
most three other sinks of its root within 100 um, and more than 300 um from the root's hub, is therefore taken out of
the tree. Such sinks within 100 um of a first one form a run, and each run gets a trunk from the hub like the scan
port registers and is balanced with its group at fast.

Each branch of a root starts with a buffer on the hub net, and with the far runs four hubs drove 9 to 14 such
buffers in r11, over the kit's fanout limit of 8. Where a hub drives more than eight, far-run branches, then port-run
and SRAM branches, move behind splitter buffers at the hub until the hub drives eight; the flop and gate branches keep
their place. The far runs came before their group's flops, and the SRAM and port trunks are shorter than the flops'
trees, so the splitter's stage replaces delay stages that the balances would add.

Clock wires are estimated before global route at 1.4 ohm/um, not at the kit's 2.49 ohm/um. Routed clock wires run on
Metal3 to Metal5: in r09 the tree's own nets read about 1.4 ohm/um from their layer mix and the trunks, 82% on Metal4
and Metal5, about 0.8 ohm/um. At the kit's value every branch on a trunk (SRAMs, port registers) came earlier once
routed than the tree had balanced it, by about 0.45 ns for the SRAMs.

``scan_en`` may change only while ``core_clk`` is held low for at least two 20 ns periods before and after the
change. The stagger mux switches between two phases of one clock, and the group clocks follow the pad by up to
18.0 ns, so a change at any other time can cut a clock pulse.

The clock of groups 2 and 3 is the inverted pad, which is high while the pad is held low. It is therefore made in
a NOR gate with one inverting input (``sg13g2_nor2b_1``) from the pad and the output of a latch
(``sg13g2_dlhrq_1``) that ``scan_en`` clears and that is open only while the pad is high, so the edge passes one
stage. When ``scan_en`` rises the latch stays cleared until the first rising pad edge, so the group 2 and 3 muxes switch
between two low inputs without an edge, and groups 2 and 3 take their first edge from the first falling pad edge.
When ``scan_en`` falls their clock falls, which clocks no flop. A kit clock gate in its place would keep its enable
through a ``scan_en`` low without a pad pulse (a capture with no clock, or a return to shift), and the next rise of
``scan_en`` would give groups 2 and 3 an extra edge.

Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``. A gate and
all of its flops belong to one group. In ``shift`` the SRAM wrappers hold ``A_MEN`` and ``A_BIST_MEN`` low.

Scan
----

There are eight chains, two per stagger group. Chain 2g takes its scan input from ``sin1_data[g]`` and chain 2g+1
from ``sin0_data[g]``. Chain 2g drives ``sout1_data[g]`` and chain 2g+1 ``sout0_data[g]`` through the output mux that
``test_mode`` selects. Every scan input and output is registered in a group 0 flop beside its pad, so all port
registers of the test modes share one clock arrival. A chain of group g starts from its group 0 input flop and steps
up one group per flop. It ends by stepping down one group per flop, placed beside its last flop, so no hop spans
more than one stagger step. No chain ends on the first stage of a synchronizer. Chains are within 5% of equal length.

Each hop that steps up one group passes through a lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied high) on the
launching flop's own clock net, open while that clock is low. The capturing flop is clocked after the launching
one in the same period, so without the latch the hop would need up to 6 ns of hold delay cells, or, from group 1
into group 2, would take the bit that group 1 has just taken. The kit's scan flop checks ``SCD`` in every mode, so
delay cells would cost functional setup, while the latch holds the bit for a phase of the clock and needs none. The eight
chains have 12 latches (g in each chain of group g).

In ``shift`` the SDC removes the checks on the functional D pins of scan flops and on the GATE pins of clock gates,
because ``scan_en`` = 1 selects the scan input and opens every gate. Without that, every functional path from
group 0 into group 1 or from group 2 into group 3 would fail hold by a chain, and repairing them would cost more
than the 8% of cell area allowed for hold buffers.

The tester drives only the eight scan inputs and strobes only the eight scan outputs while ``scan_en`` is high, so
the ``shift`` SDC makes the paths from every other input and to every other output false, and every port keeps its
8 ns budget in ``capture``. The scan shift simulation of the final netlist drives the other inputs to X through every
shift and compares only the scan outputs, and the chains still unload exactly.

The scan port registers are placed on the core edge in front of their pads after the chains are stitched. Where an
SRAM fills the core edge in front of a pad, the register sits beyond the SRAM's halo.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - use
   * - ``u_itx.u_bank0`` to ``u_bank3``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - transmit FIFO, 2048 quadlets
   * - ``u_irx.u_bank0`` to ``u_bank3``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - receive FIFO, 2048 quadlets
   * - ``u_aq.u_txreq``, ``u_txrsp``, ``u_rxreq``, ``u_rxrsp``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - asynchronous queues, two each way

Each context owns one region (base and size in quadlets) inside one bank of its direction. A bank port is shared by
the stream writer and the packet reader through a fixed-priority arbiter that favours the reader. Each SRAM sits
behind a wrapper (``sram_512x32``, ``sram_256x32``) that ties ``A_DLY`` to 1 and registers ``A_DOUT`` in flops along
the macro's pin edge. The read latency is two cycles, plus one for the bank mux.

Pipelines
---------

Transmit read, the expected worst setup path:

1. Address to the SRAM.
2. SRAM clock to ``A_DOUT`` (6.38 to 6.52 ns at the slow corner for the 512x32 macro, by the kit's Liberty) into
   the wrapper's read register, with no logic between.
3. Four-bank mux into a register.
4. 32-bit parallel CRC-32 and header insertion into the packet FIFO's write register.

The SRAM clock pins are placed about 0.15 ns earlier than the read registers' by useful skew, at the slow corner at
the tree's estimate. The lead was 0.40 ns up to r09, but the SRAM pins are the earliest edge of most stagger groups,
and with that lead, and routed SRAM branches about 0.45 ns earlier still than the tree's estimate (r09), no stagger
step was left between the limits of shift (Clocks and modes).

CIP header. ``u_itx.u_builder`` loads the two CIP quadlets in its header state from the context fields that it
latched for the packet and from the packet's block count. Releases up to 1.2 send the context's FDF in every packet.
Release 1.3 sends FDF 0xFF in a packet with no data block from a context whose FMT is 0x10, the NO-DATA packet of
IEC 61883-6 (Audio and Music Data Transmission Protocol), as an ECO on release 1.2's routed layout (doc/eco.rst).

Cycle start to link request. ``u_link_tx`` keeps an isochronous request armed while the isochronous transmit FIFO
holds the head of a packet for the current round. ``u_phy`` counts the bytes of every received packet, runs the
header CRC on the byte stream, and when the 20th byte arrives with tcode 8, destination 0xFFFF and a matching CRC, it
loads the IsoReq into the LREQ shift register, whose first stage is the output register. From the last byte on the
pads to the LREQ start bit on the pads there are three registers (input register, LREQ load, output register),
against the limit of five SYSCLK cycles. A corrupted packet that only looks like a cycle start fails the CRC and
loads nothing. To keep LREQ free at that moment, no register, fair or priority request starts from the first byte
of a received packet until the packet is known not to be a cycle start, and for a packet to this node until its
ImmReq has started. A 17-bit register write started before the packet began ends before byte 20 at every speed.

Presentation. A received data block is released at its presentation time. The SYT of a packet gives the time of
the block whose DBC is a multiple of SYT_INTERVAL. Every other block takes the time of the last block that had one,
plus the block period times the number of blocks between them. The block period is a context field in ticks of
24.576 MHz (512 at 48 kHz), and a packet whose SYT is 0xFFFF extends the last time the same way.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - clears
     - minimum length
   * - ``rst_n``
     - pad, asserted asynchronously, released through ``reset_sync`` in the core and sys domains
     - every flop of the core and sys domains, all FIFO pointers, the SPI word and toggle flops
     - 100 ns low
   * - link reset
     - CONTROL.LINK_RESET, sequenced in the sys domain
     - ``u_phy``, ``u_link_rx``, ``u_link_tx`` state
     - self-timed, 8 SYSCLK cycles of reset after the enables are blocked
   * - isochronous reset
     - CONTROL.ISO_RESET, sequenced in the core domain
     - ``u_itx``, ``u_irx`` state (contexts keep their configuration)
     - self-timed, 16 core cycles of reset after the stream inputs are held
   * - ``spi_cs_n`` high
     - pad
     - SPI bit counter and shift register only
     - one SCK period (50 ns)

``rst_n`` must stay low for 100 ns. The assertion clears every flop at once, so no clock has to run for it, but
the release must reach each synchronizer cleanly. 100 ns covers two SYSCLK periods and the input pad, so the sys
synchronizer has seen the reset at any phase of SYSCLK.

The two soft resets are written as one register bit each and run to the end by themselves, so a register write is
always long enough. The bit reads 1 until its sequence is over. Each sequence first blocks the unit's FIFO enables
in the unit's own clock domain, then asserts the reset a few cycles later, and releases it through a flop. This
keeps a FIFO pointer from loading some bits and holding others when the reset falls inside its setup window.

- Isochronous reset: the core raises a hold request, which reaches the sys domain through a synchronizer and drops
  ``sin0_ready`` and ``sin1_ready`` at once. The sys domain acknowledges, and only then are the engines' FIFO enables
  blocked and ``rst_iso_n`` asserted. After release, ready rises again. No stream port accepts a byte while the
  engines behind it are in reset, and a partial block is discarded by ``u_itx`` up to the next tag byte.
- Link reset: the core's request crosses to the sys domain by a toggle. The link units' FIFO enables are blocked,
  ``rst_link_n`` is asserted for 8 SYSCLK cycles, and the done toggle returns to the core. ``u_phy`` drives nothing
  while in reset.

FIFO pointers between two clock domains are reset by ``rst_n`` alone. A unit that is reset alone never clears a FIFO
that another unit is still using. When the writer is reset, the FIFO's write side closes the open packet with an
abort word, and a reader leaving reset discards words up to the next packet start. The isochronous transmit FIFO
takes an abort word at every isochronous reset, open packet or not, and ``u_link_tx`` drops every isochronous word
up to that word, so no packet that the reset cut is ever sent. The logic that reads and routes
the receive FIFO (``u_rxroute``) is outside the isochronous reset and discards isochronous packets while ``u_irx``
is in reset, so an asynchronous packet behind them reaches ``u_aq`` whole.

``spi_cs_n`` high resets only the SPI bit counter and shift register. Its release comes before the first SCK edge,
so the SPI domain needs no reset synchronizer. The completed word and its toggle sit in flops that ``spi_cs_n`` does
not clear, and the core takes the toggle's value as its reference when it leaves reset.

In ``shift`` and ``capture`` the reset synchronizers are bypassed and ``rst_n`` drives every reset directly.

Floorplan
---------

The die is 2930 um square and core-limited. The core is 2042.40 by 2044.98 um (4.18 mm2), the outline that RTL
freeze fixed for 53% utilization at NUM_CHANNELS = 16: 0.836 mm2 of SRAM and about 1.38 mm2 of cells after the
tree and repair. The pad ring around it has room to spare, since the south side's 24 pads of 80 um need about
2.6 mm.

.. list-table::
   :header-rows: 1

   * - side
     - pads
   * - north (18)
     - ``phy_sysclk``, ``phy_ctl[1:0]``, ``phy_d[7:0]``, ``phy_lreq``, ``phy_lps``, ``phy_linkon``, VDD/VSS, IOVDD/IOVSS
   * - east (20)
     - ``sin0_data[7:0]``, ``sin0_valid``, ``sin0_start``, ``sin0_ready``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``,
       ``spi_miso``, ``spi_irq_n``, VDD/VSS, IOVDD/IOVSS
   * - west (17)
     - ``sin1_data[7:0]``, ``sin1_valid``, ``sin1_start``, ``sin1_ready``, ``core_clk``, ``rst_n``, ``test_mode``,
       ``scan_en``, VDD/VSS
   * - south (24)
     - ``sout0_data[7:0]``, ``sout0_valid``, ``sout0_start``, ``sout1_data[7:0]``, ``sout1_valid``, ``sout1_start``,
       VDD/VSS, IOVDD/IOVSS

West has no I/O supply pair because it drives one output. The receive SRAMs fill the core edge beside the lowest
west pads, so ``scan_en`` and ``test_mode``, which have no port register, take those places. ``sin1_data[0]`` then
faces the channel between the two banks, and the registers of ``sin1_data[1]`` to ``[3]`` sit just above the upper
bank, within the 200 um that the chain check allows. doc/pad_plan.rst lists every pad in order, generated from the
final database.

- North centre: ``u_phy``, ``u_link_rx``, ``u_link_tx``, ``u_cycle``, with the PHY port registers within 200 um of
  their pads.
- North-west and north-east corners: the transmit banks, two stacked in each corner, pins facing the centre.
  ``u_itx``'s bank mux and CRC sit between them, below the link.
- South-west and south-east corners: the receive banks, two stacked in each corner, pins facing the centre.
  ``u_irx`` and the stream outputs sit between them, along the south.
- East middle: the four queue SRAMs as a block of two by two, the upper row with pins facing up and the lower row
  facing down, so each pin edge has a channel of its own. About 260 um of the east edge stays open above and below
  the block for ``u_sin0`` and ``u_spi``.
- West middle: ``u_sin1``, the clock roots and stagger chains beside ``core_clk``, and the test pads.
- Centre: ``u_ctx``, ``u_regs``, ``u_aq`` logic and ``u_mbist``.
- Channels between SRAMs are at least 60 um, with soft blockages in their mouths. Macros keep a 20 um halo.

Signals route on Metal1 to Metal5. The grid is a core ring and straps on TopMetal1 and TopMetal2 over the whole
core, SRAMs included, joined to each SRAM's Metal4 supply pins through Metal5 stripes. Each of the eight core supply
pads has a strap of its own to the ring on TopMetal1 and TopMetal2, 40 um wide and 6 um from every other net, so that
each rail is fed by its four pads, one a side. Current needs at most 6.8 um at the whole rail's 101 mA, so IR drop
and the TopMetal1 density set the width. Metal1 rails follow the
rows. TopMetal2 lines wider than 5 um keep 5 um to any neighbour that runs beside them for over 50 um.

Budgets
-------

Core setup. The period is 8.680 ns, less 0.260 ns of uncertainty (3%), leaving 8.420 ns. On the SRAM read path the
macro's clock to output is at most 6.52 ns, which the 5% late derate makes 6.85 ns. With 0.3 ns of wire and 0.15 ns
of setup at the read register, 1.12 ns is left. The clock paths' own derate takes about 0.2 ns on the part of the
tree that the two pins do not share, and the SRAM lead adds what the tree placed (0.02 to 0.24 ns at its estimate),
so the read path keeps at least 0.95 ns without any useful skew.

Insertion. At most 3.5 ns from the pad to every flop and SRAM pin, for both the core clock and SYSCLK, in ``func``
at the slow corner. The cap comes from the SYSCLK ports: the PHY and the host time their I/O on the same SYSCLK
edge as the chip, so every nanosecond of insertion is taken from the output budget and added to the input hold
requirement.

.. list-table::
   :header-rows: 1

   * - port group
     - budget
     - derivation
   * - SYSCLK inputs (``phy_*``, ``sin*``)
     - input delay 10 ns max, 2 ns min
     - 20.345 - 10 - 0.610 (3%) = 9.7 ns for pad, wire and setup. For hold, the 2 ns plus the input pad delay must
       cover the insertion to the capturing flop plus 50 ps.
   * - SYSCLK outputs (``phy_*``, ``sout*``, ``sin*_ready``)
     - output delay 8.345 ns (12 ns clock to out into 10 pF)
     - 12 ns = insertion (3.5) + clock to Q and wire + output pad (about 4.4 ns at 10 pF), so about 4 ns is left
       for the register and its wire to the pad
   * - SPI inputs (``spi_mosi``, ``spi_cs_n``)
     - input delay 20 ns from the falling SCK edge
     - the host launches on the falling edge, so 25 - 20 - 1.5 (3%) = 3.5 ns from pad to the rising-edge flop,
       helped by the SPI clock insertion
   * - SPI outputs (``spi_miso``, ``spi_irq_n``)
     - output delay 20 ns to the rising edge
     - launched on the rising edge and sampled on the next one: 50 - 20 - 1.5 = 28.5 ns
   * - scan data ports in ``shift`` (``sin0_data[3:0]``, ``sin1_data[3:0]``, ``sout0_data[3:0]``,
       ``sout1_data[3:0]``)
     - input and output delay 8 ns max, 0 ns min, at 20 ns
     - every scan port register is a group 0 flop beside its pad. The tester holds every other input still and
       strobes no other output while ``scan_en`` is high, so their paths are false in ``shift``
   * - signal ports in ``capture``
     - input and output delay 8 ns max, 0 ns min, at 20 ns, ``spi_mosi`` and ``spi_cs_n`` from the falling edge
     - the tester times every signal port against the ``core_clk`` pad. An output gets 20 - 0.6 - 8 = 11.4 ns, as
       in ``func``, but the test clock reaches the port registers about 4.6 to 4.9 ns after the pad at slow, so
       with 4.6 ns for the pad about 2 ns is left for clock to Q, logic and wire. The SPI inputs count from the
       falling edge, as a mode 0 host drives them, because from the rising edge their register would need about
       2 ns of hold delay at fast (5 ns at slow), more than the functional setup room
   * - ``scan_en``, ``test_mode``, ``rst_n`` in ``shift`` and ``capture``
     - held by case analysis
     - the test protocol changes them only while ``core_clk`` is held low

Stagger. At least 2 ns between consecutive groups at every flop and every corner, group 3 to the next cycle's
group 0 included, so the span over the four groups is at most 18.0 ns. Groups 2 and 3 follow the pad's falling
edge, and the chain between groups 0 and 1 and between groups 2 and 3 is about 2.5 ns at fast and 6 ns at slow.

Hold. Closed at slow and fast in every mode, with hold buffers under 8% of cell area.

IR drop. 24 mV (2%) per rail at 1.25 times the power of the full load and of shift at 50% toggle, fed by the four
core pads per rail. Static drop is linear in current, so the drop at 1.0 times the power must stay under 19.2 mV
(1.6%).

Throughput. At S400 the bus moves one quadlet every four SYSCLK cycles (81.4 ns). Up to 80% of each 125 us cycle is
isochronous and shared by both directions, about 1,230 quadlets a cycle. The core moves one quadlet per core cycle
(8.68 ns) into and out of the banks, so it never limits the ports.

Timing exceptions
-----------------

Every exception in constraints/ carries its reason beside it. Six of them are multicycle or false paths that
start and end in one clock, so the timer cannot show that they are safe, and the command's ``exceptions`` item
lists them for a proof of our own. The table gives what covers each, with the line numbers of release 1.1, and
none of them depends on the shift clock's high phase.

.. list-table::
   :header-rows: 1

   * - exception
     - reason
     - covered by
   * - constraints/shift.sdc line 47: false path to the D pin of every scan flop in ``shift``
     - with ``scan_en`` high every scan flop selects its scan input
     - ``scan_shift_sim``: its bench checks that every scan flop sees SCE high before the first shift edge and
       after the last, and fails on any change of an SCE pin between them, and the chains unload exactly while
       every held input is X. This is covered at zero delay
   * - constraints/shift.sdc line 51: false path to the GATE pin of every clock gate in ``shift``
     - with ``scan_en`` high the gate's test enable holds it open
     - ``scan_shift_sim``: its bench checks that the test enable (SCE) of every clock gate in the netlist is high
       before the first shift edge and after the last, and fails on any change between them, and the case
       tests/cases/scan_shift_sim/gate_enable_low.sed ties one low. This is covered at zero delay
   * - constraints/spi_port.sdc lines 14 and 16: setup over two SCK periods from ``spi_cs_n`` to ``spi_miso``
       in ``func``, hold on the launching edge
     - the MISO driver is enabled straight from chip select, and the host first samples MISO in the turnaround
       byte, at least sixteen SCK periods after chip select falls
     - the bench's SPI host (tb/spi_host.sv) asserts at every MISO sample that at least two rising SCK edges have
       passed since ``spi_cs_n`` fell and that MISO is driven with 0 or 1, and in each frame, 45 ns after
       ``spi_cs_n`` rises, that MISO is undriven. The bench runs on the RTL and, in the command's ``gatesim``
       item, on the final netlist
   * - constraints/test_ports.sdc lines 21 and 23: the same two exceptions in ``capture``, on ``core_clk``
     - the tester strobes MISO no earlier than one period after it changes chip select
     - not covered. No bench runs ``capture`` with chip select, so the exception rests on the test program's
       rule in the tester timing table of the integration notes (Shift and capture sequence)

Layout checks
-------------

The ``signoff`` command judges timing, layout, decks and power. The checks below cover the targets that it does
not measure, and ``make checks`` runs them on the final database and netlist after ``signoff run``. Each writes
its verdict with its figure as the last line of build/checks/KEY.txt, and ``make check-cases`` runs each one on the
bad input kept in tests/cases/KEY, where it must fail.

.. list-table::
   :header-rows: 1

   * - key
     - rule
   * - ``insertion_delay``
     - pad to every flop and SRAM clock pin at most 3.5 ns, core_clk and sys_clk in ``func``, at slow, from the
       final SPEF and without the OCV derate
   * - ``stagger_step``
     - in ``shift``, the earliest clock pin of group g+1 at least 2.0 ns after the latest of group g, over all three
       domains, at slow, typical and fast, and the span from the earliest group 0 edge to the latest group 3 edge at
       most 18.0 ns at each of them, at the high phases of 8.85, 9.35 and 9.85 ns
   * - ``chain_length``
     - eight chains within 5% of equal length, every scan flop in one chain, the chain order equal to the SI and Q
       connections, one group step per hop, no chain ending on a synchronizer's first stage, and every scan port
       register within 200 um of its pad cell
   * - ``hold_buffer_area``
     - cells added by hold repair under 8% of the standard cell area
   * - ``utilization``
     - standard cells and macros over the core, at most 54% after placement, reported at the final stage
   * - ``tm2_spacing``
     - 5 um between TopMetal2 shapes where one is wider than 5 um and they run side by side for over 50 um
   * - ``routing_layer``
     - no wire of a signal or clock net above Metal5, except the shapes of a port net that lie inside its own bond
       pad or pad cell. It stands in for the command's ``top_layer`` item, which counts the 65 port nets whose bond
       pads lie on TopMetal2
   * - ``scan_shift_sim``
     - a pattern through all eight chains of the final netlist at 20 ns with 9.35 ns high, following the ``scan_en`` protocol, with
       ``scan_en`` asserted through every shift and only the scan outputs compared
   * - ``scan_shift_sdf``
     - the scan shift of all eight chains on the final netlist with the final layout's delays as SDF, at slow and at
       fast, through three passes at high phases of 9.35, 8.85 and 9.85 ns, with the scan inputs driven 8 ns after
       each rising edge and unknown before it, and the outputs strobed from 12 ns to the next rising edge. Every cell
       and every strobed bit must match, and every SDF entry must be annotated. Icarus evaluates no timing checks,
       so only the bits that arrive are judged (runs/scan_shift_sdf.rst)
   * - ``bist_sim``
     - the march BIST over all 12 SRAMs on the final netlist, started and read over SPI, passing
   * - ``phy_scan_sim``
     - the bench's PHY model decodes no request, grant or register access from 4000 SYSCLK cycles of scan data
       on LREQ in test mode, and takes one normal register write after it. The chains shift through the LREQ
       output register, so a model that decoded LREQ in test mode would fail the gate-level bench for the design's
       own scan data
   * - ``xprop_sim``
     - a four-state simulation of the final netlist in which no output or output enable of a pad is unknown after
       reset
   * - ``shift_ir_drop``
     - static drop at most 24 mV per rail at 1.25 times the shift power, with the activity of 100 shift cycles of
       random data from ``scan_shift_sim`` and the four core supply pads of each rail as sources

No clock-path transition limit is set in the SDC, so the clock slew at typical is judged by ``signoff`` alone
(150 ps).
