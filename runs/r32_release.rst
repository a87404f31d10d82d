Run r32: release 1.5 with all of its mends, stopped at its first ECO session
===========================================================================

Run r32 is a ``make signoff FLOW_THREADS=12 JOBS=8`` in a clean clone with an empty build folder, started at
08:23 on 2027-01-01 at commit b84f83f. Its RTL adds four mends to r30's:

- From the cycle in which BIST starts, the isochronous packet builder issues no word until the engines are reset
  after the run. A data read then on the bank pins is replaced by a last word that carries the running CRC
  uninverted, and a packet with its header issued and its data CRC not yet issued gets such a word behind the
  words issued before. Before, the builder read the banks until ``iso_block``, which comes only after the link
  has ended the packet that it sends, and wrote the BIST's words under a good data CRC.
- The receive engine passes no word to the stream outputs from the cycle after BIST starts, and its cut flag
  crosses to SYSCLK (``u_sync_sout_cut``) so that an output port with a cut block reports itself held once its
  FIFO is empty.
- The drop engine samples the context's DBC when it counts a drop (``itx_drop_sample``), so that the context
  store no longer discards its update after a host CTX_CIP0 write.
- The builder's scan jumps to the lowest transmit context above the current one, in one core cycle.

A first start, r31, at commit 1b4b8b6, was stopped in its global route: a new bench case found that the
stream-output cut of that commit left the output ports waiting for the rest of the cut block, so the
isochronous reset after the run never came (CONTROL.ISO_RESET stayed 1). Commit 2efc937 mends it. The commits
after b84f83f change the bench, documents, the pending list and the crossing list only (the cut flag's flop is
``irx_bist_cut_reg`` after synthesis), and they were merged into the clone while the run went, because no flow
stage reads them.

Bench cases
-----------

Each new case checks its rule at the pins. On the RTL of b723720 with
the bench of commit fabf9d0 (``signoff run --only bench``), three runs fail, 14 of 17 items passing:

.. code-block:: text

   BENCH FAIL: ... BIST in an S100 packet of context 1 (DBS 8, 8 blocks) at byte 144: the link sent all 69 quadlets with good header and data CRCs, and 3 of 8 blocks differ from those written
   BENCH FAIL: ... BIST in stream output: sout0 block 0 quadlets 94 on are a19bd943 a19bd943 a19bd943 a19bd943, received as 70264a43 ed5aac68 a4c8faf4 048f6de5
   BENCH FAIL: ... CIP0 DROP: context 11, packet at 17720 ns from the stale cycle begin carries DBC 255 with 0 blocks, expected 3, the written DBC 255 plus 4 blocks before it (2 of 2 packets wrong)
   BENCH FAIL: ... IsoReq for contexts 14 and 15 after a stalled round: start bit 7 SYSCLK cycles after the last byte of good cycle start 4 (edges 737301 and 737308), limit 5

On b84f83f every run passes: the three isochronous packets end short with a wrong CRC after 46, 53 and 61
quadlets, the stream-output blocks end short after 372 and 132 bytes and the next blocks come out whole, the
dropped contexts' next packets carry the host's DBC plus their four blocks, and every IsoReq of the new cases
comes 3 SYSCLK cycles after the cycle start's last byte. ``bist_at_data_crc`` (test=bist), written for survivor
12 of the mutant draw (the data CRC's issue with ``stopped`` stuck at 0), passes on the design and fails on that
mutant, whose first packet after the run carries the cut packet's DBC plus 8.

Stages
------

.. list-table::
   :header-rows: 1

   * - stages
     - time
   * - synthesis to placement
     - 08:23 to 08:34
   * - stagger groups, chains, clock trees, repair in each mode
     - 08:34 to 08:44
   * - global route with its repair
     - 08:44 to 09:29
   * - detailed route, antenna repair
     - 09:29 to 11:11
   * - extraction, first ECO session (eco_func)
     - 11:11 to 11:48, stopped by the rule's check of the timer's warnings

The global route and the detailed route ran beside a clean-clone run of the CI script (four jobs, 08:56 to 09:34)
and the bench runs of this round, so they took longer than r30's (45 and 102 minutes against 36 and 87).

Synthesis to detailed route
---------------------------

The synthesis report gives 58,565 cells (1,049,094 um2), against 58,401 for r30's RTL. After placement the design
area is 2,102,270 um2 (50%). The global route had no overflow on any layer. Its repair met functional setup at
+0.024 ns at slow with two hold buffers (r30: +0.001 ns with 74), and hold at fast stayed at -0.324 ns, which the
ECO sessions repair on extracted wires. The detailed route ended with 0 violations, and its antenna rounds left
0 net and 0 pin violations.

ECO sessions
------------

On the extracted detailed route, eco_func read functional setup at -3.861 ns at slow (TNS -67.72 ns) and hold at
-0.294 ns at fast, against r30's -1.886 and -0.261 ns. It took out no hold cell on a setup miss, split 18 clock
leaf nets, strengthened 40 pad input drivers and repaired 244 drivers near a slew or capacitance limit. Its first
setup repair (72 cells upsized, 18 pin swaps) left one endpoint at -1.446 ns, the host's context status read
(``aq_addr[4]_reg`` to ``ctx_rdata[2]_reg``), the path that has had the least margin in every run (path in runs/r32_reports.txt), and its hold
repair put in 121 cells for +0.050 ns at fast. After legalizing 706 cells and the incremental global route of the
changed nets it read functional setup at -1.446 ns at slow (TNS -1.45 ns) and hold at +0.050 ns at fast, with 252
pins over a slew or capacitance limit on its estimates of the changed nets. The stage then failed with no
message, the stage database was deleted, and make stopped the run there at 11:48. The cause is the rule's check
of the timer's warnings after the session: its filter ended in ``cat`` when eco_func had taken out no hold cell,
and ``cat`` returns 0 on empty input, so the check took a clean log for a failure. The rule's shell fails that way
when run on such a log, and r33's eco_func, which took out no hold cell either, passed with the rule of commit
a9cd1e6 (runs/r33_release.rst). OpenROAD's own exit status was not recorded. The setup session after the test modes' sessions
(eco_setup) repairs setup again with a 0.25 ns margin, as r30's did from -1.886 to +0.306 ns; whether this layout
meets the context status read is not known yet.

What is left
------------

The run made no sign-off here. The ECO sessions in shift and capture, the last setup session, the ECO route,
the last ECO sessions and their route, the GDS and hand-off views, the command's sign-off beside the own checks,
and the recording run that must renew runs/signoff.csv are still to come. The clone (/var/cache/piombino/r32 at
the landing commit, whose later commits change no flow input) and its build folder are kept on the machine, so
that ``make signoff FLOW_THREADS=12 JOBS=8`` in that clone goes on from eco_func if they survive, which must first
show whether the failure repeats. The kit's extra
DRC rules were not run. The figures above were read from the run's logs and reports while it went.
