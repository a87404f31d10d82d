Global-route trials and ECO findings before run r12
===================================================

These trials and probes decided what went into run r12 (commit 50dc4bb). Each trial ran ``flow/cts.tcl``, the three
repair stages and ``flow/groute.tcl`` on r11's scan-stitched placement (``chains`` stage of r11, which r12 rebuilds
unchanged), at 7 threads, followed by the arrival tables, ``insertion_delay`` and ``stagger_step`` on the global-route
parasitics, as ``make groute-clocks`` writes them. Trial A is the configuration of r12; trial B adds the far-run split
of flops and clock gates of branch ``stagger5`` (a4aeab9). The reference is trial E of r10's trials, the configuration
of r11 (13d6074).

Causes found in r11's layout
----------------------------

- **Hub fanout.** Every branch of a root starts with a buffer on the hub net, and the far runs added their branches
  there, so four hubs drove 9 to 14 loads (r11's fanout row). ``flow/cts.tcl`` now moves far-run, then port-run and
  SRAM branches behind splitter buffers at the hub until the hub drives eight. The first version moved far and port
  runs only and stopped on its own error at the core group 2 hub (14 loads, only 6 of them far or port runs), so SRAM
  branches move too.
- **The ECO's halfway repeater.** ``insert_buffer -net`` puts the new buffer in front of all loads and leaves the net's
  name on the load side. The ECO inserted the halfway repeater first and the buffer at the driver second, so the
  second buffer went in behind the repeater. In r11's final database ``_68336_`` (``sg13g2_a22oi_1`` at 1807.2
  1270.08 um, BIST read data) drives ``eco_slew26005`` at 1782.72 1629.18 um, whose output returns to
  ``eco_slew26006`` at 1776.96 1254.96 um beside the driver, which drives the load ``_68339_`` at 1809.12 1682.1 um.
  That wire to the repeater and back is r11's worst setup path (-0.938 ns, 297 fF at a one-drive gate). The order
  is now driver buffer, then repeater; the same two calls on r11's database gave driver, buffer at the driver,
  repeater, load.
- **The ECO's pin lookup.** The ECO read the violating pins from the timer's report and looked each up with the
  database's ``findITerm``. The timer writes a bus bit's brackets unescaped, the database escapes them, and the
  lookup returned NULL for every pin on a bus-bit register: ``u_itx.u_builder.packet_max_blocks[7]_reg/CLK`` (r11's
  clock-pin slew row) was never repaired. The ECO now finds the pin through the timer (``sta::find_pin``,
  ``sta::sta_to_db_pin``). On r11's routed database and extracted parasitics the functional ECO session then took
  354 drivers over a limit (14 clock pins) against r11's 294: 14 upsized, 23 buffered at the driver, 275 given a
  halfway repeater.

The ECO's own estimate after that session reads worse than r11's (-0.890 ns against -0.673 ns, 342 pins over a
limit against 347). Its report shows ``_68336_/Y`` with a 5.49 ns edge into a buffer 30 um away, which no short
wire gives; the likely cause is that the timer keeps the extracted parasitics of the old net on the driver's side of
the inserted buffers, so the estimate of the changed nets is not a measure of the routed result. This reading is not
verified; r12's sign-off figures decide.

Trials at global route
----------------------

.. list-table:: Trials at global route; times in ns, arrivals without the derate
   :header-rows: 1

   * - figure
     - E (r11's configuration)
     - A (r12)
     - B (A with far runs of one kind)
   * - hubs over 8 loads after the tree
     - 4
     - 0 (4 split)
     - 0 (6 split)
   * - func setup at slow, before repair
     - -1.539
     - -0.797
     - -0.672
   * - slew and capacitance violators, before repair
     - not counted
     - 324 and 102
     - 294 and 101
   * - the same after the electrical repair
     - not run
     - 53 and 36
     - 52 and 36
   * - func setup at slow, after repair
     - +0.076
     - -0.034
     - +0.084
   * - func hold at fast, after repair
     - -0.021
     - -0.048
     - +0.008
   * - stagger steps at fast
     - 1.983, 2.081, 1.926
     - 2.065, 2.109, 1.765
     - 2.040, 1.998, 1.805
   * - span at slow
     - 17.919
     - 18.087
     - 17.432
   * - insertion at slow
     - 3.469
     - 3.459
     - 3.700 (``aq_rdata[2]_reg``)
   * - utilization
     - 51%
     - 51%
     - 51%
   * - global route stage
     - 10 min (r11, 12 threads)
     - 23 min (7 threads)
     - 22 min (7 threads)

Both trials miss the stagger step, by group 2's late end. In trial A it is ``aq_rdata[11]_reg`` at 7.524 ns at
fast, on a tree leaf at 1723.68 1285.2 um that hangs about 340 um below its parent buffer; trial E has the same
buffers for that register down to the hub, so the 0.26 ns between E and A at that sink is routing, not structure.
B's far-run split shortens the span at slow by 0.66 ns but breaks the insertion cap at a queue register, so r12
takes A. The stagger step stays open with the causes in signoff/pending: three reworks of the tree missed it,
and the spread inside a group moves by 0.2 to 0.4 ns between global routes of the same tree.

Group 2's tail, and a macro-crossing trial
------------------------------------------

Every clock net of trial A's global-route database was read with its shift arrivals at fast and slow. Clock nets
route on Metal3 to Metal5, so Metal4 is their only vertical layer, and the SRAMs block it. 42 of 17,917 clock
segments have both L-shaped paths across an SRAM, and all 9 segments over 100 ps of wire delay at fast are among
them (no other segment exceeds 76 ps). The four worst make group 2's tail:

.. list-table:: Clock segments across the queue SRAMs in trial A, fast corner
   :header-rows: 1

   * - segment
     - distance (um)
     - routed (um)
     - wire delay (ps)
   * - ``clkbuf_3_1__f`` to ``clkbuf_leaf_51`` (core 2 flops, ``aq_rdata[11]_reg`` below)
     - 394
     - 2441
     - 280, and 154 ps in the leaf buffer from the slow edge
   * - ``clkbuf_3_0__f`` to ``clkbuf_leaf_52`` (core 2 flops)
     - 428
     - 2873
     - 250
   * - SRAM trunk of core 2 to ``u_aq.u_rxreq``
     - 552
     - 2297
     - 270
   * - gate subtree to ``u_regs.cycle_time[8]`` and ``[9]``
     - about 450
     - not read
     - 261

The same ``clkbuf_leaf_51`` feed read 129 ps (1512 um routed) in trial E, so the detour also changes from one global
route to the next. Without these wires group 2 spans 6.92 to 7.18 ns at fast.

Trial C moved every clock load whose two L paths cross an SRAM behind a buffer beside the macro at the driver's
height, inside a tree fed from the net in front of the driver so that the load keeps its stage count (branch
``stagger6``, 7fc8893, not adopted). C1 added the buffer behind the driver instead.

.. list-table:: Macro-crossing trials at global route, 3 threads
   :header-rows: 1

   * - trial
     - steps at fast
     - span at slow
     - group 2 at fast
     - insertion at slow
     - setup and hold after repair
   * - A
     - 2.065, 2.109, 1.765
     - 18.087
     - 6.733 to 7.524
     - 3.459
     - -0.034, -0.048
   * - C1
     - 2.021, 2.089, 1.846
     - 18.386
     - 6.753 to 7.466
     - 3.406
     - +0.089, +0.012
   * - C
     - 1.994, 2.172, 2.005
     - 18.354
     - 6.720 to 7.275
     - 3.492
     - +0.078, -0.005

C narrows group 2 from 0.79 to 0.555 ns at fast but still fails ``stagger_step`` (1.994 ns), lengthens the span,
and its insertion has no margin under the cap. The remaining tail lies in the channel west of the queue SRAMs
(x about 1400 to 1593 um, y about 1050 to 1900 um), where clock wires that cross no macro still detour 2 to 10
times their length (a 200 um gate-tree net routed 2016 um, 133 ps), while Metal4 is 15.9% used over the die. Two
global routes of the same database gave 7.40 and 7.52 ns at one sink, so a single trial does not separate a tree
change under about 0.15 ns from route noise. Not tried: a detour column outside that channel, clock nets routed
ahead of signal nets, and balance on a global route of the clock nets inside the tree stage.
