Run r30: release 1.5 with its last mends, stopped in its sign-off
=================================================================

Run r30 is a ``make signoff FLOW_THREADS=12 JOBS=8`` in a clean clone with an empty build folder, started at
20:22 on 2026-12-31 at commit 189125c. Its RTL adds three changes to r29's: the link holds a stale first word six
SYSCLK cycles instead of 16, a drop engine beside the isochronous builder drops a stale round's later contexts
while the next round begins, and an asynchronous packet whose quadlets are still being read when BIST starts ends
short with a wrong CRC. The NODE_ID hold register now keeps its word as the difference from the reset value.
During the detailed route, flow/eco.tcl of commit 805fbb8 was checked out into the clone, so the ECO stages ran
with capture sessions that may not break capture setup; the other commits after 189125c change comments, the
bench and documents only. A first start at 6410baa stopped in synthesis, on a signal used before its
declaration, which slang rejects and Verilator accepts (mended at fb701b9); a second start at fb701b9 was stopped
in its global route for the NODE_ID change.

The GDS and the hand-off views were written, and the command's sign-off had just begun when this submission
landed, which ended it. The clone and its build folder were lost with the machine before the next session, so
r30's layout never reached a sign-off verdict; run r32 lays out the RTL with the mends that followed.

.. list-table::
   :header-rows: 1

   * - stages
     - time
   * - synthesis to placement
     - 20:22 to 20:34
   * - stagger groups, chains, clock trees, repair in each mode
     - 20:34 to 20:42
   * - global route with its repair
     - 20:42 to 21:18
   * - detailed route, antenna repair
     - 21:18 to 22:45
   * - extraction, ECO sessions in func, shift and capture, last setup session
     - 22:45 to 22:58
   * - ECO route with antenna repair
     - 22:58 to 00:03
   * - extraction of the ECO route, last ECO sessions in func, shift and capture
     - 00:03 to 00:08
   * - last ECO route
     - from 00:08
     - to 00:30
   * - final database, GDS, hand-off views
     - 00:30 to about 00:43
   * - sign-off beside the own checks
     - from about 00:43, ended by the submission

Synthesis and placement
-----------------------

The synthesis report gives 58,401 cells and 1,045,911 um2, against 55,273 cells and 1,016,381 um2 for r29's RTL:
the drop engine costs about 3,100 cells, most of them in its 16-way selection of six context fields and its
block-count multiplier. After placement the design area is 2,098,374 um2 (50%), against r29's 2,068,094 um2.

Global and detailed route
-------------------------

The global route had no overflow (39 gcells without capacity at SRAM pins, as in every run). Its repair met
functional setup at +0.001 ns at slow with 74 hold buffers, against r29's -1.46 ns behind hold cells on the
context status read; this time the hold repair put none there. Hold at fast stayed at -0.206 ns, which the ECO
sessions repair on extracted wires. The detailed route ended with 0 violations, and its antenna rounds left one
net over the ratio, as in r29.

ECO sessions
------------

.. list-table::
   :header-rows: 1

   * - session
     - worst setup at slow, the mode's own
     - worst hold
   * - eco_func, extracted wires, before repair
     - -1.886 ns
     - -0.261 ns at fast
   * - eco_func, after taking out 46 hold cells, electrical repair, setup and hold repair (estimates)
     - +0.055 ns
     - +0.050 ns at fast
   * - eco_shift, after hold repair (317 cells)
     - +0.097 ns
     - +0.100 ns at fast
   * - eco_capture, after hold repair (286 cells), setup misses not allowed
     - -0.141 ns, as before the repair (``sin0_ready`` output)
     - +0.100 ns at fast
   * - eco_setup, after repair (estimates)
     - +0.306 ns
     - +0.060 ns at fast

The capture session no longer traded capture setup for hold: capture setup stayed at -0.141 ns, the output
``sin0_ready`` behind a ``sg13g2_buf_1`` placement repeater that drove 0.226 pF. eco_setup's electrical repair
then made that repeater a ``sg13g2_buf_8``, and a probe of eco_setup's database in capture (its estimates, two
threads) read ``sin0_ready`` at +0.900 ns, the worst capture output at +0.714 ns (``phy_d[6]``). eco_setup again
asked for 9 hold cells to go, and the resizer refused each one (RSZ-0097), as in r29.

The ECO route took 2,360 nets without wires and ended with 0 violations; its antenna repair took two rounds
(54 and then 2 nets) and left none.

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
     - +0.179 ns
     - +0.064 ns
   * - eco_last_func, after repair
     - +0.179 ns (4 nets changed)
     - +0.064 ns
   * - eco_last_shift, before and after repair (one hold cell)
     - +0.339 ns
     - +0.017 ns, then +0.070 ns
   * - eco_last_capture, before and after repair (nothing to repair)
     - +0.200 ns
     - +0.043 ns

Every mode meets setup and hold on the extracted ECO route, the capture outputs included, before the last ECO
route, which had six nets to lay. The last ECO route ended with 0 violations and 0 antenna violations, and
runs/layout.png is this run's final layout (``make picture`` on its DEF).

What is left
------------

The run made no sign-off here: the command's sign-off, the own checks and the recording run that must renew
runs/signoff.csv are still to come, from the kept clone. The figures above were
read from the run's logs and reports while it went.
