Run r27: release 1.5 to the ECO route, stopped
==============================================

Run r27 is a ``make signoff FLOW_THREADS=12 JOBS=8`` in a clean clone with an empty build folder, started at
05:56 on 2026-12-31 at commit 5628dfa, the first commit with all of release 1.5's RTL. The clone was moved to
084f3f6 at 06:17 and to b0c3c62 at 07:20, while the run was in its repair and detailed route stages. Those commits
change only the bench, so every flow input stayed that of 5628dfa, and the sign-off would have judged the final
bench. The run was stopped in its ECO route at 09:03, once the synthesis and timing findings below had shown that
the RTL must change before a layout can close. It made no GDS and no sign-off.

.. list-table::
   :header-rows: 1

   * - stages
     - time
   * - synthesis to placement
     - 05:56 to 06:07
   * - stagger groups, chains, clock trees, repair in each mode
     - 06:07 to 06:14
   * - global route with its repair
     - 06:14 to 06:45
   * - detailed route, antenna repair
     - 06:45 to 08:15
   * - extraction, ECO sessions in func, shift and capture, last setup session
     - 08:15 to 08:28
   * - ECO route
     - 08:28 to 09:03, stopped

Synthesis
---------

Synthesis gave 85,443 cells (1.28 mm2 of cell area), of which 29,178 are ``sg13g2_buf_1`` and 6,649 larger
buffers. Without buffers it is 49,616 cells, where run r26's synthesis of the RTL before the release's last
changes (commit 082a29b) gave 51,816 cells with 4,049 ``sg13g2_buf_1``. The buffers come from the mapper's
delay-driven buffering, not from the pass-through buffers that follow it.

Synthesis of each change on its own branch (``make synth``) traced the jump:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
   * - stale round cut short and drop by count, isochronous reset drain (on release 1.5's earlier RTL)
     - 51,983 and 52,967
   * - request hold and output port lanes
     - 53,090
   * - transmit region across a quick re-enable (first form)
     - 52,028
   * - receive region across a quick re-enable, with the changes above (commit 36e93cb)
     - 82,903
   * - transmit region, second form, on top of all of them
     - 85,875

The jump is not in any one term of the receive region change. Reverting each of its three terms alone left 85,436
to 85,832 cells. The mapper's log gives the cause: it chooses its wire-load model from the logic's area by the
kit's selection table, and the logic passed the table's step at 317,520 um2::

   r26:  WireLoad = "50k"   Gates = 33579   Area = 303776.53   Delay = 136088.30 ps
   r27:  WireLoad = "100k"  Gates = 36337   Area = 330527.12   Delay = 340459.34 ps

With the 100k model the mapped delays more than double, and the mapper buffers the nets it finds critical.
Placement's repair removes most of these buffers: trial r28, a ``make groute FLOW_THREADS=6`` at commit 643584f
(the fixed model, 55,259 cells) that was stopped in its global route, had 2,068,094 um2 of design area after placement against r27's 2,069,835 um2, so
the wire-load step cost synthesis time and cell count more than the layout.

Timing
------

The design was 50% full after placement and 53% after the global-route repair, with a total overflow
of 48 gcell edges (at most 2 in one), which the detailed route cleared: 0 violations and, after 35 diodes, 0
antenna violations. Functional setup at the slow corner:

.. list-table::
   :header-rows: 1

   * - stage
     - worst core_clk setup
     - endpoint
   * - global route, after its repair
     - -1.76 ns
     - ``ctx_rdata[26]_reg``
   * - first ECO session, extracted wires, before repair
     - -4.007 ns
     - ``ctx_rdata[21]_reg``
   * - first ECO session, after repair
     - -0.422 ns
     - ``ctx_rdata[27]_reg``
   * - last setup session, its report
     - -0.338 ns
     - ``ctx_rdata[27]_reg``

The worst paths are the host's context register reads. One starts at ``aq_addr[3]_reg`` and crosses the address
decode on a net of 0.526 pF. The other starts at ``u_itx.packet_context[3]_reg``, the held packet's context,
selects that context's blocks count, takes the held packet's old blocks off it and goes through the status mux
into ``ctx_rdata``. Its two last gates are an ``sg13g2_o21ai_1`` on 0.109 pF and an ``sg13g2_nand4_1`` on 0.053 pF,
which have no larger size in the kit, and the repair could not buffer their nets (RSZ-0075). From the last setup
session's report::

   u_itx.packet_context[3]_reg/Q (sg13g2_sdfrbpq_2)        0.524    3.849 ^
   _107696_/Y (sg13g2_xnor2_1)                              0.422    6.946 v
   _107869_/Y (sg13g2_o21ai_1)                              1.346    9.684 ^
   _108002_/Y (sg13g2_nand4_1)                              1.401   11.085 v
   ctx_rdata[27]_reg/D                                     -0.338   slack (VIOLATED)

Hold was repaired in every mode with 291, 609 and 953 buffers in the func, shift and capture sessions.

What is left
------------

The layout is not closed and was not signed off. Commit 643584f takes away both causes: the synthesis script
gives the mapper a copy of the cell library with the 50k wire-load model fixed (55,259 cells, 49,616 without
buffers, from a ``make synth`` of the same RTL), and the host's count of a held context is read from a register.
The address decode path from ``aq_addr`` is not changed. The detailed route's and the ECO sessions' figures above
were read from the run's logs and reports while it went. Nothing after the ECO route (the last ECO sessions, GDS,
hand-off views, sign-off, own checks) was run.
