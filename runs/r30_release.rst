Run r30: release 1.5 with its last mends, stopped in R30_STAGE_TITLE
========================================================================

Run r30 is a ``make signoff FLOW_THREADS=12 JOBS=8`` in a clean clone with an empty build folder, started at
20:22 on 2026-12-31 at commit 189125c. Its RTL adds three changes to r29's: the link holds a stale first word six
SYSCLK cycles instead of 16, a drop engine beside the isochronous builder drops a stale round's later contexts
while the next round begins, and an asynchronous packet caught in its queue reads by a BIST start ends short with
a wrong CRC. The NODE_ID hold register now keeps its word as the difference from the reset value. The commits
after 189125c change comments, the bench and documents only. A first start at 6410baa stopped in synthesis, on a
signal used before its declaration, which slang rejects and Verilator accepts (mended at fb701b9); a second
start at fb701b9 was stopped in its global route for the NODE_ID change.

The clone and its build folder are kept on the machine (under /var/cache), so that a later ``make signoff`` in
the same clone goes on from the last finished stage. R30_STOP

.. list-table::
   :header-rows: 1

   * - stages
     - time
R30_TIMES

Synthesis and placement
-----------------------

The synthesis report gives 58,401 cells and 1,045,911 um2, against 55,273 cells and 1,016,381 um2 for r29's RTL:
the drop engine costs about 3,100 cells, most of them in its 16-way selection of six context fields and its
block-count multiplier. After placement the design area is 2,098,374 um2 (50%), against r29's 2,068,094 um2.

R30_BODY
