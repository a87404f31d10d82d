Run r29: release 1.5 before its last mends, to sign-off
=======================================================

Run r29 is a ``make signoff FLOW_THREADS=12 JOBS=8`` in a clean clone with an empty build folder, started at
11:00 on 2026-12-31 at commit 654d896 (release 1.5's RTL with the fixed wire-load model of 643584f). Its ECO
sessions stopped three times on the change below, which commits c4c0be4 to 552a04b make in flow/eco.tcl and
flow/flow.mk only; each time ``make signoff`` was started again in the same clone at the new commit and went on
from the first stage whose inputs had changed (eco_func). Every stage before eco_func is therefore 654d896's,
and those from eco_func on ran at 552a04b, whose flow they equal. The run was still going when this
submission landed; the section on the last ECO route tells how it went on to sign-off.

.. list-table::
   :header-rows: 1

   * - stages
     - time
   * - synthesis to placement
     - 11:00 to 11:09
   * - stagger groups, chains, clock trees, repair in each mode
     - 11:09 to 11:17
   * - global route with its repair
     - 11:17 to 12:11
   * - detailed route, antenna repair
     - 12:11 to 14:02
   * - extraction
     - 14:02 to 14:03
   * - ECO sessions (after the three stops, from 14:45)
     - 14:45 to 15:00
   * - ECO route with antenna repair
     - 15:00 to about 16:28
   * - extraction of the ECO route, last ECO sessions in func, shift and capture
     - to 16:32
   * - last ECO route
     - from 16:32, ended by the submission; again 19:02 to 19:32
   * - final database, GDS, hand-off views
     - 19:32 to 19:46
   * - sign-off beside the own checks
     - 19:46 to 21:57 (``make signoff`` exited at 22:05 with status 2, the command's verdict)

Synthesis and placement
-----------------------

Synthesis gave 55,259 cells, as ``make synth`` at 643584f did: the mapper's 50k wire-load model holds. The
design was 50% full after placement (2,068,094 um2), 60,158 cells.

Hold cells on the status read
-----------------------------

At global route, after its repair, functional setup at slow missed on all 32 bits of the host's context status
read ``ctx_rdata``, by up to 1.46 ns (``ctx_index[2]_reg`` to ``ctx_rdata[2]_reg``). The path held four
``sg13g2_dlygate4sd3_1`` hold cells, 2.74 ns of its delay at slow, which the global-route stage's hold repair had
put at the end that the long select paths share with the short data paths::

   ctx_index[2]_reg/Q (sg13g2_sdfrbpq_1)     0.370 pF   1.723   4.653 ^
   _64530_/Y (sg13g2_a22oi_1)                           0.251   9.459 v
   hold27299/X (sg13g2_dlygate4sd3_1)                   0.710  10.169 v
   _64531_/Y (sg13g2_nand4_1)                           0.097  10.266 ^
   hold27300/X (sg13g2_dlygate4sd3_1)                   0.631  10.896 ^
   _64532_/Y (sg13g2_o21ai_1)                           0.115  11.011 v
   hold27301/X (sg13g2_dlygate4sd3_1)                   0.688  11.700 v
   _64533_/Y (sg13g2_nand4_1)                           0.216  12.221 ^
   hold27302/X (sg13g2_dlygate4sd3_1)                   0.705  12.926 ^
   ctx_rdata[2]_reg/D                                  -1.464   slack (VIOLATED)

The cause is the clock. The registers of ``ctx_rdata`` take core_clk through root 3's far trunk, whose last
buffer drives 0.438 pF of wire (0.669 ns at the fast corner, where a wire slows little while cells speed up), so
they are clocked 0.72 ns after the registers they read at fast, against 0.34 ns at slow. Hold at fast then needs
delay on the short paths (``ctx_fmt[26]_reg`` through four gates, +0.080 ns with the hold cells), and cells
sized at fast cost nearly three times as much at slow. Release 1.2 had this read at +0.056 ns after sign-off;
where its registers were clocked was not read.

Probes on the global-route database (func SDC, global-route parasitics, 3 threads) showed the way out: taking out
the 182 hold cells on paths with negative setup slack left setup at -0.25 ns before any setup repair, and the
hold repair that followed met hold at +0.05 ns, setup-aware, with six cells put back on violating paths. The
ECO's functional sessions (flow/eco.tcl, HOLD CELLS ON SETUP MISSES) now do this on the extracted wires before
their setup repair. The first form of the change stopped eco_func with GRT-0703, because it removed the cells
inside the incremental global route; the removal now comes before it. The next two stops were at the ECO
stages' guard against an extraction that does not fit the database: the later sessions read the same
extraction, which still names the removed cells and their nets. eco_func now lists each removed cell and net as
the timer's warnings name them, and the guard passes those names only (tried on the stopped eco_shift's log:
every name passes, one name fewer or an empty list still fails the stage).

.. list-table::
   :header-rows: 1

   * - session
     - worst func setup at slow
     - worst hold
   * - eco_func, extracted wires, before repair
     - -3.035 ns
     - +0.101 ns slow, -0.108 ns fast
   * - eco_func, after taking out 271 hold cells, electrical repair, setup and hold repair (estimates)
     - +0.046 ns
     - +0.050 ns at fast
   * - eco_shift, after hold repair (shift's own setup)
     - +0.149 ns
     - +0.100 ns at fast
   * - eco_capture, after hold repair with setup misses allowed (capture's own setup)
     - -0.287 ns
     - +0.100 ns at fast
   * - eco_setup, before repair (capture's 837 hold cells on func paths)
     - -1.321 ns
     - +0.089 ns at fast
   * - eco_setup, after repair (estimates)
     - +0.253 ns (``irx_bist_rdata[44]_reg``)
     - +0.066 ns at fast

eco_setup asked for 53 of capture's hold cells to go, and the resizer removed none of them (RSZ-0097: "not a
buffer, functions as a feedthrough port buffer, or is constrained"); its log line counts the cells asked for,
not those removed. Its setup repair reached +0.253 ns with them in place. Why the resizer refused cells that
eco_func's session could remove was not found.

The ECO route left 0 violations. Its antenna repair took four rounds (76 nets and 136 diodes, 2 and 2, 1
and 1, then 0 nets). The detailed route before it had ended with 0 violations and one net over the antenna
ratio after its own rounds.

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
     - -0.101 ns
     - +0.045 ns
   * - eco_last_func, after repair (estimates of the changed nets)
     - +0.112 ns (``aq_addr[0]_reg`` to ``u_aq.queued[7]_reg``; ``ctx_rdata[10]_reg`` +0.141 ns)
     - +0.045 ns
   * - eco_last_shift, after repair
     - +0.373 ns
     - +0.063 ns
   * - eco_last_capture, after repair
     - -0.271 ns (``sin0_ready_out_reg`` to the output ``sin0_ready``, capture's 8 ns budget)
     - +0.045 ns

The context status read is met on these estimates. The capture output ``sin0_ready`` misses its 8 ns budget by
0.271 ns; the capture sessions repair hold only, and release 1.4 had every capture output met with +0.964 ns at
worst. Nothing is mended for it yet; the sign-off on the final extraction would judge it.

Last ECO route and sign-off
---------------------------

The submission that landed while the run was in its last ECO route ended the run, but its build folder was kept.
``make signoff FLOW_THREADS=8 JOBS=6`` in a new clone at fa7a3a0 (documents only after 552a04b), with every
file dated before the kept stages so that make took them as they were, went on from the last ECO route at 19:02
on 2026-12-31. The last ECO route had 19 nets without wires and ended with 0 violations and 0 antenna violations
by 19:32. The final database, GDS and hand-off views followed, then the command's sign-off beside the own checks,
which ended at 21:57 (``make signoff`` exited at 22:05 with status 2, the command's verdict).

The command's verdict::

   SIGNOFF FAIL piombino (not signed off): 24 passed; failed: crossings, slack, record;
   open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults

``record`` fails as expected, because runs/signoff.csv still holds release 1.2's figures (among them
``synth_cells`` 55247 against 50035 recorded, ``cell_area_um2`` 1.4068e+06 against 1.3225e+06 and ``power_mw``
53.973 against 50.632). ``electrical`` and ``routing`` are open only under their kept rows. Every other item
passed, among them DRC, LVS, IR drop, antennas, equivalence, gate-level simulation of the bench (24 of 24) and
mutants. Every own check passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - stagger_step
     - 2.069 ns
   * - insertion_delay
     - 3.388 ns (core_clk at slow, at ``ctx_rdata[14]_reg``)
   * - chain_length
     - 1.73% spread
   * - hold_buffer_area
     - 3.05%
   * - utilization
     - 49.52% placed
   * - routing_layer, tm2_spacing
     - 0 signal nets above Metal5 outside their pads, 0 pairs under 5 um
   * - current_density
     - 0.309 of the limit at worst
   * - shift_ir_drop
     - 9.55 mV
   * - scan_shift_sim, scan_shift_sdf, bist_sim, phy_scan_sim, xprop_sim
     - pass (0 mismatches in 25,945 bits at the pads at slow and fast with the layout's delays)

Worst slacks from the command's timing reports (5% OCV, the specification's uncertainty):

.. list-table::
   :header-rows: 1

   * - mode
     - setup at slow
     - hold at fast
   * - func
     - +0.043 ns (``aq_addr[3]_reg`` to ``ctx_rdata[17]_reg``)
     - +0.045 ns
   * - shift
     - +0.373 ns
     - +0.062 ns
   * - capture
     - -0.272 ns (output ``sin0_ready``)
     - +0.045 ns

Two items missed beyond the two rows that every release keeps:

- ``crossings``: 10 crossings from core_clk to sys_clk had no entry. They are bits 6 to 15 of the NODE_ID hold
  register, whose reset value 0xFFC0 has those bits at 1. Synthesis maps a flop that resets to 1 as an inverted
  flop, which loses the register's name (``_84391_`` in the netlist), so the list's
  ``u_link_tx.node_id_hold_q[*]_reg`` did not match it. Commit 189125c keeps the held word as its difference
  from the reset value, so that every bit resets to 0; ``make synth`` then names all 16 flops.
- ``slack``: the capture output ``sin0_ready`` missed its 8 ns budget by 0.272 ns at slow. The capture ECO
  session put a hold cell (``hold29624``, 0.662 ns at slow) on ``sin0_ready_out_reg``'s output ahead of the pad
  branch, for the hold of ``sin0_held_reg``, which keeps 0.438 ns at fast with it on the final layout. That
  session allowed setup misses and took capture setup from +0.276 to -0.287 ns. Commit 805fbb8 makes the capture
  sessions repair hold without setup misses allowed.

The ``top_layer`` tool row was tried again here: the command still counts the 65 port nets on the TopMetal2 bond
pads, so the row stays.

What is left
------------

This layout is not a release: its RTL lacks the last three mends of release 1.5, which run r30 lays out. The
clock skew of the ``ctx_rdata`` registers that made the hold cells necessary is not changed (the ECO works round
it), and why eco_setup's removals were refused was not found.
