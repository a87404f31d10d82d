Design review
=============

The plan was reviewed against the requirements before design work began, by reviewers who had no part in it and
worked concrete cases through it. A second reading of the plan added six cases (S1 to S6), and a reading of the
sections changed for the test clock, the lockup latches, the 2930 um floorplan and the test budgets added L1 to L6.
A reading of the sections changed for the clock tree's far runs, the clock wire estimate and the SRAM clock lead
added L7 to L11, and a reading of the stagger on both pad edges added L13 to L18 (L12 is the case that led to it).
A reading of the sections changed for the shift clock's high-phase window (R14) added L19 to L25, with the
timer's figures on r18's layout at both ends of the window. A reading of the release 1.3 ECO plan (doc/eco.rst), with
a trial of its scripts on release 1.2's layout, added E1 to E11. A reading of the release 1.4 strap plan
(doc/straps.rst), with the stage's database from a trial on release 1.3's layout and a geometry probe of the slit
rule, added P1 to P8. Every finding below was shown with a failing case, and the plan was fixed for each unless its row
says otherwise. The last column names the test or run that covers the finding, and says where that test does not
exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - An SPI register read at 20 MHz. The host samples data bit 31 one SCK period after the last address bit, before
       the core has seen the command, so every read returns a shifted word with an unknown top bit.
     - One turnaround byte between address and data. MISO is launched on the rising edge and sampled on the next.
     - bench ``test=registers``: register and queue reads at 20 MHz, first and burst words
   * - R2
     - high
     - The host raises ``spi_cs_n`` 25 ns after the last SCK edge while the core's synchronizer still captures the
       word, so the write is lost or done twice. After ``rst_n``, an SCK reset synchronizer would frame the first word
       two bits late.
     - CS resets only the bit counter and shift register. The completed word and its toggle sit in flops CS does not
       clear, and the core takes the toggle as its reference on leaving reset. No SCK reset synchronizer.
     - bench ``test=registers`` (CS raised half a period after the last edge) and ``test=resets`` (first SPI access
       after each reset)
   * - R3
     - high
     - Cycle start to link request: the first unit list put six registers between the last byte at the pad and the
       LREQ start bit, 113.7 ns against 101.7 ns for five SYSCLK cycles.
     - ``u_phy`` finds the end of the cycle start by byte count and loads the LREQ shift register, whose first stage
       is the output register. Three registers remain.
     - bench ``test=phy_timing``: pad-to-pad latency at S100 and S400, asserted at most five SYSCLK cycles
   * - R4
     - medium
     - 48 kHz non-blocking AM824 (SYT_INTERVAL 8, six blocks a packet): most blocks have no SYT of their own, and one
       packet in four carries 0xFFFF. Releasing at SYT sends six blocks in 4 us instead of one every 20.8 us.
     - Each block's time is the last SYT plus the block period times the blocks between them. The period is a context
       field in 24.576 MHz ticks.
     - bench ``test=receive``: 48 kHz non-blocking receive, output block spacing checked
   * - R5
     - high
     - East edge: the corner pairs and a column of four queue SRAMs make eight pin edges with seven gaps, so one
       60 um gap (about 250 to 285 tracks on Metal3 and Metal5) must carry 372 nets.
     - The queue SRAMs form a two-by-two block in the east middle, the upper row facing up and the lower row down,
       one channel per pin edge, with 260 um of edge open above and below.
     - trial placement and global route with no overflow; the floorplan check script holds macro orientation and
       channels (global route is not run yet)
   * - R6
     - high
     - Stagger: 2.4 ns steps at fast become 15.8 ns over three steps at slow (delay cell ratio 2.19). A group 3 chain
       ending in a group 0 flop misses shift setup by about 0.6 ns, and the ``scan_en`` change window shrinks to
       about 1 ns.
     - Step sized at both corners: at least 2.0 ns plus the group spread at fast, three steps at most 14.5 ns at
       slow (replaced by the 18.0 ns span of R13). Chains step up one group per flop at their start and down one group per flop at their end. The clock
       is held low two periods around each ``scan_en`` change.
     - stagger script at every corner, shift setup and hold in sign-off, and the scan shift simulation (not built
       yet; they come with the first routed layout)
   * - R7
     - medium
     - All clock roots at the west middle: SYSCLK travels 0.98 mm from its north pad to the roots and back, 0.17 to
       0.35 ns of the 3.5 ns cap, and SPI about 3 mm more.
     - Each domain's roots sit beside its own pad, and the test clock reaches them with matched delay.
     - insertion script in ``func`` at the slow corner and the stagger script (not built yet; first routed layout)
   * - R8
     - medium
     - In ``shift`` the scan port registers lie in four groups, so their arrivals spread 5.4 ns around the mean at
       fast, against 500 ps allowed for port registers.
     - Every scan input and output is registered in a group 0 flop beside its pad.
     - sign-off clocks check in ``shift`` and ``capture`` (first routed layout)
   * - R9
     - medium
     - MOSI timed from the rising SCK edge gives 30 ns, but a mode 0 host launches it on the falling edge, leaving
       5 ns.
     - MOSI and ``spi_cs_n`` input delay counted from the falling edge.
     - sign-off timing in ``func`` on the SPI inputs; ``signoff run --early`` holds the constraint in CI
   * - R10
     - high
     - The host clears LPS, the PHY stops SYSCLK, and LPS and LinkOn logic on SYSCLK can never run again. Only
       ``rst_n`` wakes the link, and every stream drops.
     - ``phy_lps`` comes from a core register, and ``phy_linkon`` is synchronized into the core (``u_lps``).
     - bench ``test=power``: LPS low, SYSCLK stopped by the PHY model, LPS raised again, and a LinkOn pulse while
       SYSCLK is stopped
   * - R11
     - high
     - In ``shift`` timing still checks the functional D pins of scan flops and the GATE pins of clock gates. A group 0
       to group 1 path fails hold by about 2.1 ns, and repairing some 700 such endpoints costs about 11% of cell area
       (limit 8%) and breaks functional setup.
     - The shift SDC removes those checks with a written reason. The SRAM wrappers hold ``A_MEN`` and ``A_BIST_MEN``
       low while ``scan_en`` is 1.
     - shift hold at both corners in sign-off, the hold-buffer area script and the scan shift simulation (first
       routed layout)
   * - R12
     - high
     - A reset of the isochronous engines during a 64-quadlet asynchronous block write clears the receive FIFO that
       ``u_aq`` shares, and the host reads a short request that the sender saw acknowledged.
     - FIFO pointers between clock domains are reset by ``rst_n`` alone. A writer reset alone ends its packet with an
       abort word, and a reader leaving reset discards to the next packet start.
     - bench ``test=soft_resets``: an iso reset during a 64-quadlet block write and a link reset during an isochronous packet; ``test=resets``: each reset in mid-traffic, then the first access after it
   * - R13
     - high
     - Shift repeats every 20 ns, so group 0 of the next cycle follows group 3. With three steps of 5.55 ns and the
       spread inside the groups, group 3 ends 20.2 ns after group 0 begins at slow (r07), so group 3 and the next
       group 0 switch together and the peak current that the stagger exists to spread adds up again. The plan called
       the span a budget, and the stagger script only printed it.
     - The span from the earliest group 0 edge to the latest group 3 edge is a limit of 18.0 ns at every corner, so
       that 2.0 ns lie between group 3 and the next group 0 as between any two groups. The step is trimmed to a
       window of about 2.37 to 2.49 ns at fast, and the test clock has its own matched trunks to the twelve roots.
     - ``stagger_step`` at slow, typical and fast, with the bad input tests/cases/stagger_step/span
   * - R14
     - medium
     - Groups 2 and 3 shift on the falling pad edge, so their edges move one for one with the tester's high phase.
       On r18's layout at slow (group 1 latest 11.341 ns, group 2 earliest 14.927 ns, span 17.712 ns at a 10 ns high
       phase) the stagger holds for a high phase of 8.41 to 10.29 ns only. A tester that drives 10.3 ns high (51.5%
       duty) puts group 3 within 2.0 ns of the next group 0, while the check judged 10 ns alone.
     - The nominal high phase is 9.35 ns, the centre of that window, with a tolerance of 0.5 ns (8.85 to 9.85 ns)
       given to the test program. The test SDC, the scan shift simulation and the clock trials use it.
     - ``stagger_step`` at 8.85, 9.35 and 9.85 ns at slow, typical and fast, with the bad input
       tests/cases/stagger_step/window (r18's tables over a window that reaches 10.39 ns); the shift timing
       reports at both ends of the window
   * - R15
     - medium
     - The scan shift simulation runs at zero delay, so the four group clocks, the falling-edge gate latch and the 12
       lockup latches are never simulated with the layout's edges, and the bench drives and strobes outside the
       tester's window. A wrong case analysis on the gate latch or a hop that races would pass it.
     - A scan shift simulation of the final netlist with the layout's delays as SDF at slow and fast, at the
       tester's drive and strobe times, which fails on every annotation error.
     - ``scan_shift_sdf`` at slow and fast through the high-phase window, with the bad input
       tests/cases/scan_shift_sdf/late_lockup_gate.sed (one lockup latch's clock 3 ns late at slow); it judges only
       the bits that arrive, because Icarus evaluates no timing checks
   * - S1
     - high
     - One transmit FIFO for both kinds of packet. With eight channels transmitting, the next round's first quadlets
       fill the FIFO after the isochronous period, and an asynchronous request cannot pass for the rest of the
       cycle. Written the other way round, an asynchronous packet at the head makes the isochronous packets behind
       it miss their cycle.
     - Separate isochronous and asynchronous transmit FIFOs. The type of grant selects the FIFO that ``u_link_tx``
       reads.
     - bench ``test=workload`` with asynchronous requests during the isochronous load
   * - S2
     - high
     - A PHY register write (17 LREQ bits) is half sent when a cycle start ends. Loading the IsoReq at once corrupts
       the write and loses the request, and waiting for the write breaks the five-cycle limit.
     - No register, fair or priority request starts from the first byte of a received packet until it is known not
       to be a cycle start. A transfer started earlier ends before byte 20 at every speed.
     - bench ``test=phy_timing`` with a register write in flight at the cycle start
   * - S3
     - high
     - A register reset asserted asynchronously clears a unit's write-valid flop just before a SYSCLK edge, so a FIFO
       pointer moving from 0111 to 1000 loads some bits and holds others. The core then reads words that were never
       written.
     - Each register reset is sequenced in the unit's own clock domain: the FIFO enables are blocked first, and the
       reset is asserted a few cycles later and released through a flop.
     - bench ``test=resets`` (soft resets swept over the cycles of a crossing); the reset crossing is also held by the
       sign-off crossings check (first routed layout)
   * - S4
     - high
     - A quadlet write request with one bit error turns its tcode into 8. It has the length of a cycle start, so an
       armed IsoReq would be sent outside the isochronous period.
     - ``u_phy`` runs the header CRC on the byte stream and loads the IsoReq only if it matches at byte 20.
     - bench ``test=phy_timing``: a false cycle start with a wrong header CRC starts no IsoReq
   * - S5
     - high
     - The isochronous engines are held in reset for 5 us while ``u_irx`` is reading a long packet. Nothing drains the
       shared receive FIFO, which fills in 1.3 us at S400, and an asynchronous request behind it is lost.
     - The logic that reads and routes the receive FIFO (``u_rxroute``) is outside the isochronous reset and discards
       isochronous packets while ``u_irx`` is in reset.
     - bench ``test=soft_resets``: iso resets over 5 us with an asynchronous request behind an isochronous packet
   * - S6
     - medium
     - The isochronous reset reaches ``sinN_ready`` through a synchronizer about three SYSCLK cycles late, and the port
       takes two or three bytes while the engines are in reset.
     - On a reset request both ready signals fall first. The engines are reset only after the sys domain
       acknowledges, and ready rises only after they leave reset.
     - bench ``test=resets``: no byte accepted while the engines are in reset
   * - L1
     - high
     - In ``capture`` every input has a 0 ns minimum against the ``core_clk`` pad, and the test clock reaches the SPI
       port register about 2.0 ns after the pad at fast. Its hold delay is then about 4.7 ns at slow, more than the
       4.9 ns of functional setup room after a falling SCK edge (r07: func setup -1.956 ns at
       ``u_spi.shift_in[0]_reg``, behind eight delay cells).
     - ``spi_mosi`` and ``spi_cs_n`` are timed in ``capture`` from the falling test clock edge, as a mode 0 host
       drives them.
     - sign-off ``setup/func/slow`` and ``hold/capture/fast`` at the SPI shift register
   * - L2
     - high
     - An output in ``capture`` has 11.4 ns as in ``func``, but the test clock reaches the port registers 4.6 to 4.9
       ns after the pad at slow against 3.5 ns in ``func``. With 4.6 ns for the pad about 2 ns is left, and an
       output with logic after its register misses (r07: -0.266 ns at ``phy_d[7]`` from ``phy_ctl_oe_reg``, 12 of 36
       outputs; ``phy_lps`` has 1.6 ns of logic and wire after its register).
     - The budget is derived in the plan, and the test clock's arrival at the port registers is kept as low as the
       stagger allows. A register beside each such pad with nothing after it would end the misses, and needs an RTL
       change that is not made.
     - sign-off ``output_setup/capture/slow`` and ``output_setup/shift/slow``
   * - L3
     - medium
     - The plan gave the fast step window as 2.37 to 2.49 ns, but a fast step of 2.46 ns at a ratio of 2.37 gives
       5.83 ns at slow and a span of 3 x 5.83 + 0.75 = 18.24 ns, over 18.0 ns. The upper end is
       (18.0 - 0.75) / (3 x 2.37) = 2.43 ns.
     - The window is derived with its upper end from the span. The tree builder trims the lower end, and the
       stagger check judges both on the final parasitics.
     - ``stagger_step`` at slow, typical and fast, bad inputs tests/cases/stagger_step/step and span
   * - L4
     - medium
     - The project's ``routing_layer`` check passes a database on which the command's ``top_layer`` item fails 65
       nets, so the two disagree.
     - Kept. The command counts port nets, whose bond pads the requirements put on TopMetal2, so its item stays on
       the pending list with its figure and cause, and the own check judges the rest of the wiring.
     - ``routing_layer`` with the bad input tests/cases/routing_layer, and the pending row
   * - L5
     - low
     - The delay cell falls about 0.03 ns slower than it rises at slow, so over 27 cells group 3's falling edge lags
       by a further 0.86 ns, and a rising span of 17.70 ns is a falling span of about 18.56 ns.
     - Not changed. The 2.0 ns rule is stated for rising edges, which clock the flops, and the falling span is
       stated beside it in the plan.
     - not covered; ``stagger_step`` reads rising arrivals only
   * - L6
     - low
     - On the 2930 um die only ``sin1_data[0]`` faces the channel between the receive banks, while the plan said all
       four scan inputs of ``sin1`` did. ``sin1_data[1]``'s register falls inside the upper bank and is legalized
       about 150 um from its pad.
     - The plan's pad text is corrected, and doc/pad_plan.rst is generated from the final database.
     - ``chain_length`` (200 um from each pad) and the pad plan's own order check
   * - L7
     - high
     - At global route on the placement of run r11 the stagger steps at fast are 1.983, 2.081 and 1.926 ns, and the
       span at slow is 17.919 ns. Lifting group 3 by the missing 0.074 ns at fast adds about 0.17 ns at slow, a span
       of 18.09 ns. The plan's window assumed spreads of 0.37 ns at fast and 0.75 ns at slow inside a group, while
       the measured spreads reach 0.581 ns and 1.059 ns.
     - The plan states the spread budget that the two limits leave: 7.11 times the fast spread plus the slow spread
       at most 3.78 ns, for example 0.41 ns at fast with 0.87 ns at slow. The tree does not meet it yet.
     - ``stagger_step`` on run r11
   * - L8
     - high
     - The rule that takes lone sinks out of the tree also takes ordinary flops, such as the read registers of
       ``u_irx.u_bank2`` and ``u_bank3``, ``u_sin1.data_q`` and a synchronizer's first stage. Their run is balanced at
       fast only, to the group's mean, on the placement estimate, and it is the earliest group 3 sink at global
       route (9.190 ns at fast), which sets the 1.926 ns step.
     - Not changed in r11. Runs are to be formed from the step flops that the chain order names, and balanced at both
       corners into the group's window.
     - ``stagger_step`` on run r11; not covered for the change itself
   * - L9
     - medium
     - Clock wires are estimated at 1.4 ohm/um, while the trunks route at about 0.8 ohm/um (82% on Metal4 and
       Metal5). Every branch on a trunk (SRAMs, port registers, far runs) is then balanced against a delay that
       routing removes, and the SRAM lead at the tree's estimate already ranges from 0.023 to 0.238 ns, because
       SRAM branches are only ever delayed.
     - Not changed in r11. Trunk branches are to be measured on global-route parasitics before they are balanced.
     - the SRAM lead table and ``insertion_delay`` on run r11
   * - L10
     - medium
     - Hold in func at fast is -0.021 ns after the global-route repair on the same placement, at
       ``ctx_block_period[210]_reg/SCD`` (RSZ-0064), while the trials without the new estimate ended positive.
     - Left to the ECO on extracted parasitics, which repairs hold in every mode and corner.
     - sign-off ``slack`` hold in func at fast on run r11
   * - L11
     - low
     - The core setup budget used the SRAM's mean clock to output (6.45 ns) and the lead as planned. At the worst
       value (6.52 ns, 6.85 ns with the derate) 1.12 ns is left, and with the least lead that the tree placed
       (0.023 ns) and 0.2 ns of clock path derate the read path keeps 0.95 ns.
     - The budget in the plan is corrected. The read path needs no useful skew to meet setup.
     - sign-off ``slack`` setup in func at slow
   * - L12
     - high
     - With the groups three delay chains apart in series, the chain is 2.4 times slower at slow than at fast, and
       the routed spreads inside a group (0.51 ns at fast, 1.05 ns at slow in r14) leave no chain length that gives
       2.0 ns steps at fast and an 18.0 ns span at slow. r14: smallest step 1.924 ns at fast, span 18.234 ns at slow.
     - Groups 2 and 3 shift on the falling pad edge, so the half period, which does not change with the corner,
       lies between groups 0 and 2, and one chain lies between groups 0 and 1 and between groups 2 and 3.
     - ``stagger_step`` at every corner; the stagger trial at global route (runs/stagger_edges_trial.rst) and run
       r16 on extracted parasitics (runs/r16_stagger_routed.rst)
   * - L13
     - high
     - Without a lockup latch on the step from group 1 into group 2, the group 2 flop takes the bit that the group 1
       flop took earlier in the same period, so both always hold the same bit and chains 4 to 7 are one bit short.
       A model chain in zero-delay simulation gave 15 errors. The timer sees a half-period path with slack and
       misses it.
     - Every step up keeps its latch, 12 in all. The latch on group 1's clock stays closed until group 1 falls, a
       chain after group 2 rises.
     - scan shift simulation (cell values and pad bits of every chain); ``chains`` counts g latches in a chain of
       group g
   * - L14
     - medium
     - A kit clock gate (``sg13g2_lgcp_1``) on the inverted pad keeps its enable while the pad is held low, so after a
       ``scan_en`` low with no pad pulse (a capture with no clock, a return to shift) the next rise of ``scan_en``
       switches the group 2 and 3 muxes from a low input to a high one and gives those groups an extra edge.
     - The inverted pad is gated by a latch that ``scan_en`` clears, in a NOR gate with one inverting input.
     - scan shift simulation, which lowers ``scan_en`` once in the middle of the shift without a pad pulse
   * - L15
     - medium
     - The timer carries the gate latch's own launch through the gate, so group 2 and 3 clock pins show an early
       arrival from the rising pad edge beside the real one from the falling edge (the tree stopped at
       ``u_aq.u_rxreq.u_macro/A_BIST_CLK``), and the stagger figures would be wrong.
     - Every mode holds the latch output by case analysis (1 in ``shift``, 0 with ``scan_en`` low). The tree
       builder stops on a clock pin with rising arrivals from both pad edges.
     - the scan shift simulation asserts the latch at 1 at every falling shift edge
   * - L16
     - medium
     - The step into group 2 and the span follow the pad's high phase, which the SDC and ``stagger_step`` take at
       exactly 10 ns. A tester waveform with a longer high phase lengthens the span by as much.
     - The integration notes ask for a 10 ns high phase and give the margins of the final layout at slow, which
       bound it. Superseded by R14: the nominal high phase is 9.35 ns with a 0.5 ns tolerance.
     - ``stagger_step`` at both ends of the high-phase window (R14)
   * - L17
     - low
     - Each pad edge now moves two trees: the rising edge of groups 0 and 1 comes with the falling edge of groups 2
       and 3.
     - Stated in the plan. Flops switch on rising edges only, so their current is still spread over four edges.
     - shift IR drop
   * - L18
     - low
     - The scan shift simulation drives the scan inputs after the falling edge and reads the outputs 1 ns after it,
       outside the tester window of the integration notes. Its cells have no delay but 0.1 ns at flop and latch
       outputs, so the result is the same.
     - The zero-delay simulation is not changed. The simulation with the layout's delays drives and strobes at the
       tester's times (R15).
     - ``scan_shift_sdf``
   * - L19
     - high
     - The integration notes still asked for a 10 ns high phase and a 50% duty cycle, with the old 8.5 to 10.2 ns
       window. A test program written from them runs outside the new 9.85 ns limit, and a 0.3 ns late edge gives
       R14's failing case.
     - The notes give 9.35 ns, the window and the low phase's own limit in the tester table and in Clock structure,
       and the functional clocks alone keep the 50% duty cycle.
     - not a check: the integration notes' tester timing table
   * - L20
     - medium
     - The span ends on the next rising edge, so it follows the low phase, not the high phase. A tester with a
       9.85 ns high phase in a 19.9 ns cycle leaves a 10.05 ns low phase, which the window did not exclude.
     - The period stays 20 ns and the low phase must last at least 10.15 ns, stated beside the high phase.
     - ``stagger_step`` at 9.85 ns, the shortest low phase in a 20 ns period
   * - L21
     - medium
     - The plan described the window checks, the window reports and the bench's 9.35 ns high phase before any of
       them existed, and the flow's repair stages read the changed SDC, so the released figures at 10 ns no
       longer describe what the repository builds.
     - The checks, the reports and the bench are part of the same change, and a new closing run judges the layout
       at 9.35 ns.
     - the closing run of release 1.2
   * - L22
     - low
     - The plan said that the lockup latches do not depend on the high phase. The latches from group 0 into 1 open
       on group 0's falling edge and those from group 2 into 3 on the pad's rising edge, so both move with it
       (3.65 ns of hold left at 8.85 ns and 2.70 ns at 9.85 ns at slow). The figure given for the hop into group 2
       took rising arrivals for group 1's fall (2.15 ns against the timer's 2.46 ns).
     - The plan gives the timer's figures and the bounds that they set (about 5.2 and 12.5 ns).
     - ``make reports``, shift timing at both ends of the window
   * - L23
     - low
     - The tolerance's reason (the tester's edge placement) had no figure behind it, and the 0.44 ns kept at each
       end read as the layout's whole margin, while the steps into groups 1 and 3 keep 0.209 ns at fast.
     - The tolerance is stated as the test program's share of the window, and the plan names the margin that the
       high phase does not move.
     - not a check
   * - L24
     - low
     - The false path to the clock gates' GATE pins in ``shift`` rested on the chain compare. A gate whose test
       enable is low while its GATE pin stays 1 through the shift passes it.
     - The scan shift bench checks the test enable of every clock gate before the first edge and after the last,
       and fails on any change between them.
     - ``scan_shift_sim``, with the bad input tests/cases/scan_shift_sim/gate_enable_low.sed
   * - L25
     - low
     - The tree builder set up its own 50% shift clock, the plan and the builder's comments spoke of a half period,
       and the table of exceptions said that the SPI host checks MISO undriven while ``spi_cs_n`` is high, where it
       checks once per frame, 45 ns after it rises.
     - The builder takes the 9.35 ns waveform, and the texts are corrected. The RTL comment that speaks of a half
       period stays, because the RTL is frozen.
     - not a check
   * - E1
     - high
     - Each new cell's output net took the cell's own name (``u_itx.u_builder.eco_count_high_zero``), so every
       netlist written from the ECO database declared one name twice. Yosys stopped the frozen check on it, and
       gate simulation, equivalence and the own Icarus checks would all have failed.
     - The new nets are named ``nodata_*``, and the script stops if a new net's name is already in use.
     - ``signoff run`` of the ECO configuration (equiv, gatesim, frozen) and ``make eco-checks``
   * - E2
     - high
     - The first route (incremental global route, then the detailed router) rerouted the whole die: 675,124 guides
       and 3,264 violations in the first iteration. With every other net held, cells placed under other nets'
       Metal2 left 25 violations, and with a Metal2 screen two spacing violations stayed at the D pins of
       ``cip1_word[27]`` and ``cip1_word[29]``, which only releasing two scan enable nets would clear.
     - Every other net is held as fixed shapes in a route session of its own. A cell is only placed where no
       Metal2 or Via1 of another net lies within 0.3 um of its pins. Nets that only gain a sink keep their wires
       and get a branch from their driver. The route must end clean, and releasing any held net shows in the
       ``nets_rerouted`` goal.
     - ECO route with 0 violations and no released net; goals ``nets_rerouted`` and ``cells_moved``; DRC and LVS
       of the ECO configuration
   * - E3
     - high
     - The bench patch did not exist, and the patched RTL failed nine runs of the existing bench with "CIP1
       90ffffff does not match the context", since every default context is AM824 and empty packets are common.
     - The scoreboard expects the NO-DATA FDF from a model function, and one existing run holds the three cases.
     - bench of the ECO configuration in CI, and its run on release 1.2's RTL, which fails
   * - E4
     - high
     - The frozen table listed the 41 replaced fillers under ``except``, and the check failed on "41 frozen.except
       names that match no change", because it does not count filler cells.
     - The exception is removed and the ``cells_removed`` goal is 0.
     - ``frozen`` in the ECO configuration
   * - E5
     - medium
     - The pending rows were keyed to ``piombino`` only, so the ECO configuration read the known top_layer and pad
       capacitance rows as failures.
     - Rows for ``piombino_eco`` with the same reasons.
     - ``signoff run`` of the ECO configuration, verdict SIGNOFF OPEN
   * - E6
     - medium
     - ``record`` failed with no row for ``piombino_eco`` in runs/signoff.csv.
     - A recording run of the ECO configuration, with its rows committed.
     - ``record`` in the ECO configuration
   * - E7
     - medium
     - The report of paths through the new cells stopped in shift, where ``scan_en`` selects every scan input and
       no timed path passes the new cells, so ``make signoff`` would have exited 1.
     - In shift it reports that no timed path exists, and it still fails in func and capture.
     - ``make eco-reports``
   * - E8
     - medium
     - DBS 0 was not specified. With FMT 0x10, DBS 0 and three complete blocks, the packet goes out with
       data_length 8, the context's FDF and a DBC step of 3, a CIP-only packet that is not marked NO-DATA.
     - The interface states that DBS must be 1 to 255 and what DBS 0 does.
     - not a check: no bench case runs DBS 0 (the bench divides by DBS)
   * - E9
     - low
     - ``make signoff`` still built release 1.2 alone, while the requirements have it build every level with its
       ECOs.
     - ``make signoff`` now runs the ECO's sign-off, and ``make signoff-base`` the layout before it.
     - the release 1.3 run
   * - E10
     - low
     - The goal of 36 rerouted nets was read as counting new nets, which a trial of the check on a copy did not
       count (22), and the long net was given as 400 um where it spans about 630 um.
     - The distance is corrected. On the ECO layout itself the check counts the new nets too (36), which the
       goal of 36 keeps.
     - goal ``nets_rerouted``
   * - E11
     - low
     - The plan promised a repair confined to the touched nets, which no script held.
     - The plan states that no repair is run and why, and that one would be a further scripted stage.
     - not a check
   * - P1
     - high
     - ``make signoff`` still signed off release 1.3 (``signoff: eco-signoff``), so the release make never reached
       the strap ECO, while the plan said it did.
     - ``make signoff`` is ``straps-signoff``, which builds both ECOs and runs the 1.4 configuration.
     - the release 1.4 run
   * - P2
     - medium
     - The procedure judged only the finger width and the gap, never the solid ends. With a bridge of 10.5 um the
       stage wrote a database in which a 30 um square fits at nine places (TopMetal1 377.5 to 408 by 1308 to
       1348 um, TopMetal2 1252 to 1292 by 2523.24 to 2553.74 um), and a new base with a ring over about 28 um wide
       would hit it with the default bridge.
     - The procedure stops when the pin depth or the ring leg width plus the bridge reaches 30 um.
     - ``make case-pad_straps`` (tests/cases/pad_straps/long_bridge.tcl)
   * - P3
     - low
     - A gap of 2.8 to 5 um passed the procedure, although 17 um fingers beside each other over 60 to 90 um then
       break TM2.bR, and a piece left by the gap got no width check (the east VSS strap keeps a TopMetal2 piece of
       2.74 um, and another obstacle edge could leave one under the 2.0 um minimum).
     - The gap must be 5 to 20 um, and a piece under its layer's minimum width stops the stage.
     - ``make case-pad_straps`` (tests/cases/pad_straps/narrow_gap.tcl and thin_piece.tcl)
   * - P4
     - low
     - The plan gave the narrowest crossing pieces as 8 um and more, and said each finger carries the rail alone,
       where the east VSS strap crosses the VDD ring in 2.74 and 17 um on TopMetal2 (the 2.74 um piece carries
       44 mA alone) and the north one in 9 and 18 um on TopMetal1. The rail current was taken from release 1.2's
       97 mW, where release 1.3's shift run reads 98.8 mW (103 mA at 1.25 times).
     - The plan lists every crossing with the current its two pieces carry together (316 to 405 mA), and the
       procedure takes 103 mA.
     - own check ``current_density`` on the 1.4 layout
   * - P5
     - low
     - The plan said the grid's plan names TopMetal density windows, which it does not. The kit's TopMetal
       density rules are global only.
     - The plan gives the global density before and after fill, which the strap can only lower.
     - ``drc`` of the 1.4 configuration (density rules)
   * - P6
     - low
     - The plan said both ends of every gap are solid and that no TopVia1 lies under a strap. Several fingers are
       open at one end (every VDD strap's TopMetal1 at the pad, the west and east VSS straps' TopMetal1 and the
       south VSS strap's TopMetal2 at the VDD ring), and 138 of the VDD ring's TopVia1 cuts lie under the west VDD
       strap's ring end, 2.55 um or more from the gap.
     - The plan describes the open ends and the ring's cuts. The procedure checks every TopVia1 and TopVia2 cut of
       the strap's net against the gap.
     - ``make case-pad_straps`` (tests/cases/pad_straps/via_enclosure.tcl)
   * - P7
     - low
     - Nothing in the configuration held the change to the straps: the frozen layers leave TopMetal1, TopMetal2 and
       TopVia2 out, and the two rerouted nets that the goal allows are the supply nets, so a change to the ring
       or the grid straps would pass.
     - The own check ``strap_scope`` compares every TopMetal1, TopMetal2, TopVia1 and TopVia2 shape of the
       special nets outside the eight straps with release 1.3's.
     - ``strap_scope``, with the bad input tests/cases/strap_scope/ring_cut.tcl
   * - P8
     - low
     - The stage read ``STRAPS_CASE`` from the environment, so an exported value would change a release build, and
       the start database could be set apart from the configuration's frozen start.
     - The release recipe clears ``STRAPS_CASE``, and the start is fixed in eco/straps.mk as in the configuration.
     - not a check
