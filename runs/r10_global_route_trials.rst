Run r10 and the clock tree trials at global route
=================================================

Run r10 was ``make signoff FLOW_THREADS=10`` in a clean clone at commit 873661a, which carried two fixes made after
r09: the capture SDC times the SPI inputs from the falling test clock edge, and the functional ECO strengthens
the drivers of the pad inputs. It was stopped in the ECO's detailed route when the working period ended, so it has
no routed or signed-off figure. Its databases up to the ECO's last setup session stayed, and the ECO logs show
both fixes working on r10's extracted parasitics, against r09 at the same stages:

.. list-table:: ECO sessions, extracted wires with estimates for new ones, worst slack in ns
   :header-rows: 1

   * - session
     - r09 (b8a7ee3)
     - r10 (873661a)
   * - capture at slow, before repair (outputs bind)
     - -0.547
     - +0.137
   * - func at slow, before the last setup session
     - -1.182
     - +0.087
   * - func at slow, after the last setup session
     - +0.115
     - +0.087
   * - pad input drivers strengthened
     - none
     - 41

The ``spi_mosi`` setup miss of r09 (-0.874 ns at sign-off) came from capture hold buffers, which the falling-edge
timing no longer asks for.

Clock tree trials
-----------------

r09's clock misses were traced to three causes:

- The step flops of the scan chains, taken from the ends of a neighbouring group's serpentine, lie outside their
  own group's region. The tree builder hung them on a mid-level buffer with leaf wires of up to 1391 um
  (``sout1_data_out[0]_reg``), which gave the 611 ps clock-pin slew, the capture port skew at
  ``sout0_start_out_reg`` and the latest SYSCLK sink (``link_abort_reg``, the insertion figure).
- Clock wires are estimated before global route at the kit's 2.49 ohm/um, while the trunks route 82% on Metal4
  and Metal5 (r09's DEF) and the tree's own nets read about 1.4 ohm/um from their layer mix. Branches on trunks
  came out earlier once routed than the tree balanced them, about 0.45 ns for the SRAMs.
- The SRAM clock lead of 0.40 ns, grown by that estimate error, made the SRAM pins the earliest edge of most
  groups and widened every group's spread.

Each trial ran the clock tree, the three repair stages and global route on r10's chains database (the same
placement), at six threads, and judged the clock arrivals on global-route parasitics without derate
(``make groute-clocks``, whose script was first run from a copy). A trial takes about 15 minutes.

.. list-table:: global route on r10's placement
   :header-rows: 1

   * - trial
     - change
     - smallest step at fast (ns)
     - span at slow (ns)
     - insertion at slow (ns)
     - setup after repair (ns)
     - hold at fast after repair (ns)
   * - r10
     - none (873661a)
     - 1.483
     - 18.236
     - 3.550
     - +0.035
     - +0.030
   * - A
     - lone sinks get their own trunk runs
     - 1.904
     - 18.772
     - 3.403
     - +0.083
     - +0.030
   * - B
     - A, and clock wires at 1.4 ohm/um
     - 1.825
     - 18.354
     - 3.524
     - +0.048
     - +0.032
   * - D
     - A, and an SRAM lead of 0.15 ns
     - 1.867
     - 18.535
     - 3.666
     - +0.001
     - +0.029
   * - E
     - A, B and D together
     - 1.926
     - 17.919
     - 3.469
     - +0.076
     - -0.021

E is commit 13d6074, which run r11 carries. It meets the span and the insertion cap at global route, and misses
the step at fast by 0.074 ns between groups 2 and 3. Its longest clock leaf wire is about 500 um (a clock gate's
subtree), against 1391 um before. The earliest sinks of groups 2 and 3 at fast are now far runs
(``rx_wr_en_reg`` and ``u_irx.u_bank2.read_q_reg``), which are balanced at fast to their group's mean on the
placement estimate and still come early once routed, so the step that is left sits at their balance (review item
L8). The hold miss at fast after the global-route repair (RSZ-0064 at ``ctx_block_period[210]_reg/SCD``) is left
to the ECO (review item L10).

Slew and capacitance repair at global route
-------------------------------------------

A sixth trial on r10's repaired database added ``repair_design`` to the incremental route of the global-route
stage:

.. list-table:: func at slow, global-route parasitics
   :header-rows: 1

   * - point
     - slew violators
     - capacitance violators
     - setup WNS (ns)
   * - before repair
     - 330
     - 105
     - -2.703
   * - after repair_design
     - 70
     - 36
     - -0.212
   * - after repair_timing
     - 75
     - 36
     - +0.035

The stage took 23 minutes at eight threads, about 12 more than without it. The first attempt stopped with
RSZ-3006, because ``repair_design`` tried to buffer the select net in front of the clock root muxes, which must not
be touched; those nets are now held from repair. A report of fanout violators crashed the timer
(``sta::CheckFanouts::check``) and was left out. The change is on branch ``groute-repair`` (9dbc5a9) and is not in
r11, which had started.

A further trial
---------------

A per-sink dump of E's arrivals, with each sink's branch kind, showed two more causes. A far run that holds both a
lone flop and a clock gate is balanced on the mean of every flop below it, which the gate's own flops set, so the
lone flop stays a gate and its subtree early: ``rx_wr_en_reg`` (in a run with a gate) came at 6.670 ns at fast on
the placement estimate against 6.839 ns for the earliest sink of the sys group 2 tree, and the ``read_q`` registers
of ``u_irx.u_bank2`` and ``u_bank3`` at 9.164 ns against 9.282 ns. The side branches (SRAM, port and far-run
trunks), balanced at fast only, sat 0.1 to 0.3 ns below their tree at slow.

Trial F (branch ``stagger5-t1``, on 9dbc5a9) formed far runs of flops or of gates only, balanced every side branch
into the middle of its root's window at both corners with an SRAM lead of 0, and measured every balance on a global
route of the placed tree:

.. list-table:: global route, trial F against E
   :header-rows: 1

   * - figure
     - E (13d6074)
     - F
   * - steps at fast (ns)
     - 1.983, 2.081, 1.926
     - 2.161, 1.805, 1.665
   * - span at slow (ns)
     - 17.919
     - 17.588
   * - functional insertion at slow (ns)
     - 3.469
     - 3.577
   * - setup after the global-route repair (ns)
     - +0.076
     - +0.033

F is worse and is not taken. The arrivals that its balance used did not hold in the check's own global route of
the same tree: long clock nets beside the SRAMs moved by 0.2 to 0.4 ns between the two routes (``aq_rdata``
leaves 0.25 ns later, the ``link_abort_reg`` run 0.37 ns earlier), so a balance measured on one global route is only
as good as that noise. F also moved the shift output setup at the placement estimate from +0.544 to -0.402 ns
(``sout0_data``), because the port registers took their clock later at slow. The split of mixed far runs alone
(a4aeab9, branch ``stagger5``) has a clear cause but was not measured on its own.

Not checked
-----------

No trial was routed in detail, so the figures above carry the difference between global-route and extracted
parasitics, which was up to 0.2 ns on the step between r10's global route and r09's sign-off. The tables of the
trials were made for the fast and slow corners only.
