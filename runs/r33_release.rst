Run r33: release 1.5 with the stream-output cut ended in the port
=================================================================

Run r33 is a ``make signoff FLOW_THREADS=12 JOBS=8`` in a clean clone with an empty build folder, started at
14:11 on 2027-01-01 at commit a9cd1e6. Its RTL adds one mend to r32's. An output port whose block was cut by a
BIST start now ends that block once its FIFO is still empty three SYSCLK cycles after the cut flag is seen, so
``words_left_q`` no longer keeps the cut block open after the engines' reset clears the flag. Before, the port
reported itself held only while the flag was high, and an isochronous reset written after the run, before a
later block reached the port, waited in ``WAIT_HELD`` for a held flag that never came (CONTROL read 0x39 on
every read, and both ``sin*_ready`` stayed low). The three cycles cover the crossing of the FIFO's write pointer
and empty flag against the cut flag's two flops, either of which can resolve a cycle late, so every word that
the core wrote before the cut is read before the block ends.

The same commit mends the flow's ECO stage rule that stopped r32. Its filter of the timer's "not found" warnings
ended in ``cat`` when eco_func had taken out no hold cell, and ``cat`` returns 0 on empty input, so a clean log
deleted the stage database and stopped make without a message. A last ``grep .`` now fails the session only on a
warning line that is left. The rule's shell was run on four inputs (a clean log and one with a warning, each
with an empty and a matching list of taken-out cells): the old form failed the clean log with the empty list,
which is r32's case, and the new one fails only the warning that the list does not name. Each OpenROAD session's
output now goes to a ``.out`` file beside its log, and its tail is printed when the session fails.

Bench case
----------

``bist_in_stream_output`` (test=bist) now writes CONTROL.ISO_RESET after its BIST run, while both output ports
still hold a cut block and before any later block reaches them, and reads CONTROL 2 us later. On the RTL of
afb6a95 it fails:

.. code-block:: text

   BENCH FAIL: at 9779961 ns: BIST in stream output: CONTROL reads 00000039 in a read begun 2.0 us after the ISO_RESET write, expected ISO_RESET 0
   BENCH FAIL: at 9779961 ns: BIST in stream output: sin0_ready 0 and sin1_ready 0 4.8 us after the ISO_RESET write, expected both high
   BENCH FAIL: at 9831261 ns: BIST in stream output: iso reset after the run: CONTROL 00000039 still busy
   BENCH FAIL: at 9933350 ns: BIST in stream output: sout0 block 1, received after the run and the iso reset, not sent, expected whole
   BENCH FAIL: at 9933350 ns: BIST in stream output: sout1 block 1, received after the run and the iso reset, not sent, expected whole

On a9cd1e6 it passes (CONTROL 0x31 2 us after the write, ``sin0_ready`` and ``sin1_ready`` low for 264 ns), and
the blocks sent after the reset leave both ports whole, tag byte first. A clean-clone run of the CI script at
06062d6 with an empty HOME passed (ci: 7 passed; coverage 96.7% of lines and 95.3% of branches; mutants 93.3%
and 95% with survivors 0, 1 and 94 as before; the 12 bench runs 106 s beside this run's global route).

Stages
------

.. list-table::
   :header-rows: 1

   * - stages
     - time
   * - synthesis to placement
     - 14:11 to 14:20
   * - stagger groups, chains, clock trees, repair in each mode
     - 14:20 to 14:27
   * - global route with its repair
     - 14:27 to 14:53
   * - detailed route, antenna repair
     - 14:53 to 16:30
   * - extraction, ECO sessions in func, shift and capture, last setup session
     - 16:30 to 16:43
   * - ECO route with antenna repair
     - 16:43 to 18:09
   * - extraction of the ECO route, last ECO sessions in func, shift and capture
     - 18:09 to 18:15
   * - last ECO route with antenna repair
     - 18:15 to 19:04
   * - final database, GDS, hand-off views
     - 19:04 to 19:17
   * - sign-off beside the own checks
     - from 19:17, still running when this record was written

Synthesis to detailed route
---------------------------

The synthesis report gives 58,720 cells (1,052,261 um2), against 58,565 for r32's RTL. After placement the design
area is 2,103,453 um2 (50%). The global route had no overflow on any layer. Its repair met functional setup at
+0.072 ns at slow with 23 hold buffers, and hold at fast at +0.010 ns.
The detailed route's ten passes ended with 4 shorts to VSS (3 on Metal2 at the clock net
``clock_balance_net27045``, 1 on Metal3 at net ``_23968_``), which the flow leaves to the ECO route, as its
detailed route stage says. Its two antenna rounds (32 nets, then 2) left 0 net and 0 pin violations.

ECO sessions
------------

.. list-table::
   :header-rows: 1

   * - session
     - worst setup at slow, the mode's own
     - worst hold
   * - eco_func, extracted wires, before repair
     - -3.131 ns
     - -0.033 ns at fast
   * - eco_func, after electrical repair (41 pad drivers, 10 clock leaves split, 209 drivers), setup and hold
       repair (94 hold cells), on estimates of the changed nets
     - +0.057 ns
     - +0.051 ns at fast
   * - eco_shift, after hold repair (441 cells)
     - +0.045 ns
     - +0.100 ns at fast
   * - eco_capture, after hold repair (761 cells), setup misses not allowed
     - -0.077 ns, as before the repair (output ``phy_lps``)
     - +0.100 ns at fast
   * - eco_setup, before repair, with the test modes' hold cells
     - -1.321 ns
     - +0.053 ns at fast
   * - eco_setup, after electrical, setup and hold repair (8 hold cells), on estimates
     - +0.264 ns
     - +0.053 ns at fast

eco_func took out no hold cell, which is the case that stopped r32, and the session passed. eco_setup asked the
resizer to take out 44 hold cells on paths that missed setup, and it refused each one (RSZ-0097), as in r29 and
r30. The capture output ``phy_lps`` missed its 8 ns budget by 0.077 ns in eco_capture, behind a flop that drives
0.143 pF and a ``sg13g2_buf_2`` placement repeater that drives 0.212 pF (path in runs/r33_reports.txt). A probe
of eco_setup's database in capture (its own parasitics, two threads) read it at +0.205 ns, with the nets that
the sessions changed at their pins' capacitance only, so that figure is optimistic; the last capture session
reads it again on the extracted ECO route.

The ECO route took 3,433 nets without wires. Its first pass left 0 violations, the 4 shorts of the detailed
route among them; its antenna repair then took three rounds (64, then 4 nets).

After the ECO route
-------------------

The extraction of the ECO route and the last ECO sessions (hold in each mode with a small margin, and in func
the electrical and setup repair first):

.. list-table::
   :header-rows: 1

   * - session
     - worst setup at slow, the mode's own
     - worst hold at fast
   * - eco_last_func, extracted ECO route, before repair
     - +0.167 ns
     - -0.293 ns
   * - eco_last_func, after repair (78 hold cells)
     - +0.050 ns
     - +0.035 ns
   * - eco_last_shift, before and after repair (nothing to repair)
     - +0.368 ns
     - +0.035 ns
   * - eco_last_capture, before and after repair (one hold cell)
     - +0.254 ns
     - +0.023 ns, then +0.035 ns

On the extracted ECO route the capture output ``phy_lps`` meets its budget (worst capture setup +0.254 ns) with
the same cells: the repeater's output net came out of the ECO route's extraction at 0.114 pF, where eco_capture
read 0.212 pF. Why that net changed was not looked into. Functional hold at fast came out of the ECO route at -0.293 ns, and its repair took functional setup
from +0.167 to +0.050 ns at slow on the estimates of the 151 changed nets, which leaves a small margin for the
last ECO route.

The last ECO route laid the 153 changed nets with 0 violations, and its antenna rounds left none. On the
extracted final route the flow's own timing (flow/final.tcl) read functional setup at +0.262 ns at slow and hold
at +0.035 ns at fast. runs/layout.png is this run's final layout (flow/picture.py on its DEF).

Own checks and sign-off items that had ended
--------------------------------------------

By 19:45 the command's design, size, structure, crossings, equiv, antenna, bench, parasitics, grid, slack,
corners and placement items had passed, and electrical was open only under the kept rows of the pads' 10 pF
tables (11 pins in each mode and corner). The crossings item, which found the renamed NODE_ID flops in r29,
passes with the cut flag's crossing. The slack item's reports (build/signoff/piombino/timing) give the worst
setup at slow as +0.262 ns in func, +0.368 ns in shift and +0.255 ns in capture, and the worst hold at fast as
+0.035 ns in func, +0.034 ns in shift and +0.035 ns in capture. Of the own checks on the final
layout, chain_length (1.90%), hold_buffer_area (2.43%), utilization (50.36%), routing_layer, tm2_spacing, scan
shift and BIST simulation on the final netlist, xprop_sim and phy_scan_sim passed, and two failed:

.. code-block:: text

   core_clk arrives 3.633 ns after its pad at ctx_sy[29]_reg/CLK, over 3.500 ns
   FAIL insertion_delay 3.633 ns

   fast  nominal   9.350 0       3208     2.103     2.707     1.889
   fast  nominal   9.350 2       3223    11.356    12.150     1.931
   FAIL stagger_step 1.889 ns

The latest core_clk sink at slow is 0.133 ns over the plan's 3.5 ns insertion limit, and at the fast corner the
steps from shift group 0 to group 1 and from group 2 to group 3 are 1.889 and 1.931 ns against the 2.0 ns
minimum, where r21 to r23 kept 2.209 ns. A probe of the final database with its slow extraction (two threads)
shows the clock path to ``ctx_sy[29]_reg``: behind root 0's trunk and the clock gate ``_90536_``, the subtree's
first buffer ``clkbuf_0__44702_`` (``sg13g2_buf_16``) drives 0.401 pF of wire, and the ``sg13g2_buf_8`` after it
takes 0.724 ns. Whether an ECO session changed that subtree, and which sinks set the fast steps, was not traced
before the submission, so both checks stand open, and an ECO on the final database must bring them back.

What was not seen
-----------------

The GDS and the hand-off views were written by 19:17. The command's sign-off beside the own checks, which takes
about two hours, had not given its verdict (gatesim, drc, lvs, power, ir, mutants, coverage and the rest still
running), and the recording run that must renew runs/signoff.csv had not finished when this record was
written. The clone (/var/cache/piombino/r33) and its build folder
are kept on the machine, so that ``make signoff FLOW_THREADS=12 JOBS=8`` in that clone goes on from the last
finished stage if they survive. The kit's extra DRC rules were not run. The figures above were read from the
run's logs and reports while it went.
