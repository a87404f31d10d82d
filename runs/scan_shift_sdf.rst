Scan shift with layout delays (r18)
===================================

``check-scan_shift_sdf`` runs the scan shift on the final netlist with the delays of the final layout at slow and
at fast, so that the four staggered groups, the falling-edge gate and the 12 lockup latches shift with their own
edges. It runs beside the zero-delay ``scan_shift_sim`` and drives the pads with the tester's timing. It was first
run on r18's database and closes what runs/shift_sdf_trial.rst left open.

Delays
------

checks/scan_shift/write_sdf.tcl writes one SDF per corner, each in an OpenROAD session that loads that corner alone:
the final database, the corner's Liberty views, its SPEF, the test clock propagated, and the board's drive and
loads from constraints/environment.sdc (10 pF on every output). Case analysis and the on-chip derate are left out,
because the testbench sets the mode pins and the delays must be the corner's own. Each SDF takes about 30 s. The slow
run takes the late value of each triple (``-Tmax``) and the fast run the early one (``-Tmin``), because OpenSTA
leaves the typical value empty.

checks/scan_shift/scan_shift_sdf.py then makes copies of the kit models, the netlist and the SDF for Icarus 13.0.

.. list-table:: Rewrites
   :header-rows: 1

   * - what Icarus does
     - rewrite in the copies
   * - stops on ``ifnone`` with an edge-sensitive path (68 paths)
     - the condition is dropped and the path stays unconditional
   * - rounds every annotated delay to the kit models' 10 ps precision
     - the model copies run at 1 ps
   * - splits SDF instance names at every dot, escaped or not
     - dots in escaped names become ``__``, with a check that no two names meet
   * - refuses ``&`` in a COND (1,388 conditions at slow)
     - written as ``&&``
   * - parses a COND entry but applies none
     - nothing to rewrite: every pin pair with a COND entry also has an unconditional IOPATH, which sets all the
       model's paths between the two pins (checked on the r18 SDF and on a single ``sg13g2_a21o_1``)
   * - finds no path from a tristate pad's enable to its pad (``Unable to match ModPath c2p_en -> pad``, 11 pads)
     - the six tristate pad models get the path ``(c2p_en => pad)``, which the Liberty times
   * - takes the SRAMs' specify blocks out when ``FUNCTIONAL`` is defined
     - the check compiles without ``FUNCTIONAL``, so the macros' timed branch is used
   * - stops on a bus bit in an IOPATH (``A_CLK A_DOUT[0]``) with a syntax error, and on the SRAMs' conditional
       timing checks
     - the 32 clock-to-output entries of each SRAM become one for the bus, at the corner's end of the bits' delays
       (384 entries into 12), and the 12,853 TIMINGCHECK blocks are left out
   * - looks up both pins of each INTERCONNECT entry in the flat top scope
     - the wire delays go into the netlist copy (below)

The pad models have specify blocks with paths from and to the inout ``pad`` pin, and Icarus annotates them (checked
on one ``sg13g2_IOPadIn`` and one ``sg13g2_IOPadOut16mA``). So the input pads' delays (``core_clk``: 0.138 ns rise,
0.790 ns fall at slow) and the output pads' delay into 10 pF (4.27 ns rise and 4.05 ns fall on ``sout0_data[0]`` at
slow) are simulated. The trial's 75
wire entries from a port to its pad cell's ``pad`` pin, which Icarus could not place, are now applied in the
netlist copy (0.283 ns rise at slow on every input, the clock and scan data pads alike). The only SDF entries left
out are the 75 wires from each port to its bond pad, which has no model and drives nothing. The check fails on any
other entry that it cannot place on a pin of the netlist.

Run time
--------

In the trial every INTERCONNECT lookup took about 10 ms, 45 min for the 165,313 entries. The check writes each entry
into the netlist copy instead: the load pin moves to a wire of its own, driven from the net by
``assign #(rise, fall)`` with the entry's delays. Icarus's own INTERCONNECT delay gave the same event times as this
on a two-cell netlist (11.623 ns both). 165,330 entries are placed this way, and 46 entries of zero delay (the
bidirectional PHY pads) stay direct connections.

The cells' own entries still go through ``$sdf_annotate``. Icarus finds each SDF instance by a linear search of its
parent scope, so that time grows with the square of the cells in one scope (10,000 buffers in 8 s and 20,000 in 34 s
in a synthetic netlist). The netlist copy therefore keeps every cell and connection but places the cells in netlist
order into 248 modules of 256 cells, with a port for every net that leaves its module, and the SDF names each cell as
``dut/sdf_bucket_N/cell``. A generate block would not do, because the SDF lookup does not enter it.

.. list-table:: Annotation on r18 at slow, measured from the start of ``vvp``, which takes about 30 s to load the design
   :header-rows: 1

   * - netlist copy
     - annotation
     - shift simulation (3 passes, 4,726 cycles)
   * - trial: flat, INTERCONNECT in the SDF
     - INTERCONNECT alone about 45 min, then stopped at the first ``&``
     - not reached
   * - flat, wire delays in the netlist
     - 1,465 s
     - 1,975 s
   * - 248 cell modules, wire delays in the netlist
     - 72 s (43 s in ``$sdf_annotate``)
     - 1,998 s

The flat run still had ``FUNCTIONAL`` defined, so its 12 SRAM entries failed and it is no result. It shifted every
bit as the run with cell modules did, with the same clock arrivals to the picosecond. A corner now takes about 36 min
in all: 70 s for the copies, 45 s to compile, the annotation and the simulation. The fast corner took 75 s and
1,871 s.

Testbench
---------

checks/scan_shift/scan_shift_sdf_tb.sv drives the pads as the tester timing table of doc/integration.rst gives:

- The scan inputs are X from each rising edge of ``core_clk`` until 8 ns after it, and the next bit is driven at
  8 ns. Every bit is therefore both the latest to arrive (setup side) and the earliest to leave (hold side).
- Each scan output is strobed 12 ns after the rising edge, and any change from the strobe until the next rising edge
  is counted as an unheld bit.
- One annotation serves three passes of 1,575 cycles (the longest chain and 16 cycles), at a high phase of 9.35 ns,
  8.85 ns and 9.85 ns, the nominal and both ends of the tester's window. The period stays 20 ns.
- Each pass starts with the bits 0, 1, 1, 0, then random bits, so every cell takes a rise and a fall in the pass.
- Every cell is compared in the last 16 cycles of each pass. The cells of a group are read at the next edge of the
  group's test clock (``u_clk.u_stagger_g``), ahead of its roots, so every cell has settled and none has taken the
  next edge.
- As in the zero-delay bench, every other input is X while ``scan_en`` is high, the falling-edge gate must be open at
  every falling edge, and every scan flop must see SCE high through the shift.
- A marker cell in the bench is the last SDF entry. Its delays (1.234 ns and 2.345 ns) show that the annotation
  reached the end of the file.

The check fails on any ``SDF ERROR``, a marker delay other than its entry, an SDF entry that it cannot place, any
mismatch or unheld bit at the pads, any wrong cell value, and a run that stops. A run whose annotation takes over
two hours is stopped.

Results on r18
--------------

Both corners pass on r18's final database with every rewrite in place::

    SDF copy conditions rewritten from & to &&: 1388
    last SDF entry (marker cell) annotated: rise 1.234 ns, fall 2.345 ns
    chain 4: 1559 cells, 3167 bits compared at the pads, 0 mismatches, 0 changes in the strobe window, 0 wrong cell values
    PASS scan_shift_sdf slow, 0 mismatches and 0 unheld bits in 25492 bits at the pads, 0 wrong in 591168 cell values, high phases 9.35, 8.85, 9.85 ns, 0 SDF errors, annotation 72 s, simulation 1998 s
    PASS scan_shift_sdf fast, 0 mismatches and 0 unheld bits in 25492 bits at the pads, 0 wrong in 591168 cell values, high phases 9.35, 8.85, 9.85 ns, 0 SDF errors, annotation 75 s, simulation 1871 s

.. list-table:: Clock at the first cell of each group in each chain, simulated, against the timer's range over all of
   the group's core sinks (``stagger_step``), ns after the pad edge at a 10 ns high phase
   :header-rows: 1

   * - group
     - slow, simulated
     - slow, timer
     - fast, simulated
     - fast, timer
   * - 0
     - 4.595 to 4.810
     - 4.340 to 5.158
     - 2.015 to 2.089
     - 1.912 to 2.309
   * - 1
     - 10.672 to 10.908
     - 10.542 to 11.341
     - 4.537 to 4.675
     - 4.518 to 4.958
   * - 2
     - 15.146 to 15.321
     - 14.927 to 15.377
     - 12.197 to 12.346
     - 12.136 to 12.367
   * - 3
     - 21.542 to 21.657
     - 20.964 to 22.051
     - 14.893 to 14.921
     - 14.684 to 15.195

The same verdicts came from ``make -j3 check-scan_shift_sdf case-scan_shift_sdf`` with ``CHECKS_BUILD`` and the
``FINAL_*`` files set to r18's, which wrote byte-identical SDFs and took 2,180 s and 2,109 s to simulate on a busier
machine. The joined report ends::

    PASS scan_shift_sdf slow, 0 mismatches and 0 unheld bits in 25492 bits at the pads, 0 wrong in 591168 cell values, high phases 9.35, 8.85, 9.85 ns, 0 SDF errors, annotation 66 s, simulation 2180 s; fast, 0 mismatches and 0 unheld bits in 25492 bits at the pads, 0 wrong in 591168 cell values, high phases 9.35, 8.85, 9.85 ns, 0 SDF errors, annotation 65 s, simulation 2109 s

Every simulated arrival lies in the timer's range, which shows that the cell and wire delays reach the simulation.
The shift holds at both ends of the tester's window. On the timer's figures the closest steps are at slow, from
group 1 into group 2 at 8.85 ns and from group 3 into the next group 0 at 9.85 ns, both about 2.4 ns.

Bad input
---------

tests/cases/scan_shift_sdf/late_lockup_gate.sed sets the wire into ``scan_lockup_6_3/GATE_N`` (chain 6, group 2 to 3)
to 3 ns in the slow SDF. The latch then closes after its launching flop's new bit has passed, and the group 3 flop
behind it takes that bit one edge early. ``case-scan_shift_sdf`` runs one pass at 9.35 ns and needs the check's own
FAIL line with every entry annotated::

    chain 6: 1527 cells, 49 bits compared at the pads, 28 mismatches, 0 changes in the strobe window, 11865 wrong cell values
    FAIL scan_shift_sdf slow, 28 mismatches and 0 unheld bits in 292 bits at the pads, 11865 wrong in 197056 cell values, high phases 9.35 ns, 0 SDF errors, annotation 74 s, simulation 485 s

The other seven chains shift exactly in that run.

Not covered
-----------

- Icarus evaluates no timing check (``Timing checks are not supported``), and the TIMINGCHECK blocks are left out of
  the SDF copy. The check judges only the bits that arrive. A setup or hold violation that still lets the right bit
  through, and the pulse widths, are left to the timing sign-off.
- COND entries are not applied. Each path takes the unconditional arc that OpenSTA writes for its pin pair, which can
  differ from a state's own arc by some tens of ps.
- Each SRAM's clock-to-output delay is one value for its 32 bits. The SRAMs are not read in shift.
- Delays are rounded to 1 ps per arc.
- Icarus filters a pulse shorter than the delay of the wire or cell path that carries it (a 50 ps pulse through
  100 ps is lost, a 200 ps one passes). Glitches are not judged.
- Only shift is simulated. Capture, the change of ``scan_en`` without a pad pulse (covered at zero delay by
  ``scan_shift_sim``) and the typical corner are not run.
