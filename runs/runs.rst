Runs
====

One row per run that decided something. Setup and hold are at the slow corner in ``func`` unless the row says
otherwise, with 5% OCV and the specification's uncertainty. Placement rows have ideal clocks and no hold repair.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - r01
     - e69488c
     - detailed placement
     - +0.09
     - 0
     - -0.38
     - not run
     - not run
     - 1.32 (72.8%)
     - r01_first_synthesis.rst
   * - r02
     - 8cb164e
     - detailed placement
     - -3.34
     - -34.9
     - -0.44
     - not run
     - not run
     - 1.15 (49.7%)
     - r02_clock_gates.rst
   * - r03
     - d59e73e
     - detailed placement
     - +0.20
     - 0
     - -0.52
     - not run
     - not run
     - 1.17 (50.2%)
     - r03_trial_placement.rst
   * - r04
     - e6532fd
     - global route (trial)
     - -1.34
     - -2.35
     - -0.13 (fast)
     - 0
     - not run
     - 1.34 (54%)
     - r04_clock_tree_trial.rst
   * - r05
     - c5a0f04 (RTL), trial scripts
     - global route (trial)
     - +0.02
     - 0
     - +0.020
     - 0
     - not run
     - not measured
     - r05_clock_tree_rework.rst
   * - r06
     - d735c8b
     - GDS and sign-off
     - -3.89 (sign-off)
     - -44.9 (88 endpoints)
     - -0.02 (func), -1.45 (shift), -2.20 (capture)
     - 0
     - main deck clean, density misses
     - 1.375 cells, 0.836 SRAMs (55.4%)
     - r06_first_full_layout.rst
   * - r07
     - 9817a25 (to global route), 06bd242
     - GDS and sign-off
     - -2.254 (sign-off)
     - -17.6 (13 endpoints)
     - met in func and shift, -0.020 (capture, fast)
     - 0
     - main and density decks clean, extra rules not run
     - 1.310 cells, 0.836 SRAMs (53.7%)
     - r07_eco_and_signoff.rst
   * - r08
     - 9817a25 with trial scripts
     - global route (trial)
     - +0.037 (-1.739 before repair)
     - -8.29 before repair
     - +0.123
     - 0
     - not run
     - not measured
     - r08_queue_channel_trial.rst
   * - r09
     - b8a7ee3
     - GDS, sign-off and own checks
     - -0.874 (sign-off)
     - -1.73 (2 endpoints)
     - met in every mode and corner
     - 0
     - one TM1.b marker, extra rules not run
     - 1.320 cells, 0.836 SRAMs (51.6%)
     - r09_frozen_outline.rst
   * - r10
     - 873661a
     - ECO setup session (stopped in the ECO route)
     - +0.087 (ECO estimate)
     - 0
     - +0.100 at fast in the test modes (ECO estimate)
     - 0
     - not run
     - not measured
     - r10_global_route_trials.rst
   * - r10 trials
     - 13d6074 (trial E) and trial copies
     - global route (trial)
     - +0.076 (E)
     - 0
     - -0.021 at fast (E)
     - 0
     - not run
     - 2.125 with SRAMs (51%, E)
     - r10_global_route_trials.rst
   * - r11
     - 13d6074 (release 1.0)
     - GDS, sign-off and own checks
     - -0.938 (sign-off)
     - -1.105 (2 endpoints)
     - met in every mode and corner
     - 0
     - clean, extra rules not run
     - 1.319 cells, 0.836 SRAMs (51.6%)
     - r11_release.rst
   * - r12 trials
     - 50dc4bb (trial A) and a trial copy (B)
     - global route (trial)
     - -0.034 (A)
     - not read
     - -0.048 at fast (A)
     - 0
     - not run
     - 2.128 with SRAMs (51%, A)
     - r12_trials.rst
   * - r12
     - 50dc4bb, resumed at 969ee6a and 4993f95
     - GDS, sign-off and own checks
     - -0.137 (sign-off)
     - -0.251 (3 endpoints)
     - met in every mode and corner
     - 0
     - clean, extra rules not run
     - 1.324 cells
     - r12_closing.rst
   * - r13
     - f78fe90, one ``make signoff`` from a clean clone
     - GDS, sign-off and own checks
     - -0.157 (sign-off)
     - -0.157 (1 endpoint)
     - met in every mode and corner (+0.030)
     - 0
     - clean, extra rules not run
     - 1.328 cells
     - r13_closing.rst
   * - r14
     - 97b1bd7, one ``make signoff`` from a clean clone
     - GDS, sign-off and own checks
     - +0.242 (sign-off)
     - 0
     - -0.018 at fast in every mode (1 endpoint)
     - 0
     - clean, extra rules not run
     - 1.333 cells
     - r14_closing.rst
   * - r15
     - ee89f94, one ``make signoff`` from a clean clone
     - GDS, sign-off and own checks
     - +0.242 (sign-off)
     - 0
     - met in every mode and corner (+0.048)
     - 0
     - clean, extra rules not run
     - 1.333 cells
     - r15_closing.rst
   * - stagger trial D
     - 178900a, synthesis to global route beside r15
     - global route
     - +0.100 (global route, after repair)
     - 0
     - -0.008 at fast (global route, before the ECO)
     - 0
     - not run
     - 2.13 design area
     - stagger_edges_trial.rst
   * - r16
     - 57f0b86, ``make final`` from a clean clone, no GDS or full sign-off
     - final database, own layout checks, ``signoff run --only slack``
     - +0.074 (sign-off slack)
     - 0
     - met in every mode and corner (+0.066)
     - 0
     - not run
     - not read
     - r16_stagger_routed.rst
   * - r17
     - e4ff0d6, ``make signoff`` from a clean clone, stopped in detailed route
     - detailed route (stopped)
     - not reached
     - not reached
     - not reached
     - 0
     - not run
     - not read
     - r18_closing.rst (its record file would have failed the record item)
   * - r18
     - 3c7c580, one ``make signoff`` from a clean clone
     - GDS, sign-off and own checks
     - +0.074 (sign-off)
     - 0
     - met in every mode and corner (+0.066)
     - 0
     - clean, extra rules not run
     - 1.322 cells
     - r18_closing.rst
   * - r19
     - cb8e3da (release 1.1), one ``make signoff`` from a clean checkout on a second machine, repeat of r18
     - GDS, sign-off and own checks
     - +0.074 (sign-off)
     - 0
     - met in every mode and corner (+0.066)
     - 0
     - clean, extra rules not run
     - 1.322 cells
     - r18_closing.rst (Repeat run r19)
   * - r20
     - 1d4fc34, ``make signoff`` from a clean clone, stopped in the ECO route
     - ECO route (stopped)
     - not reached
     - not reached
     - not reached
     - 0
     - not run
     - not read
     - r21_release.rst (its databases through the ECO sessions equal r18's)
   * - r21
     - d92dd2d (release 1.2), one ``make signoff`` from a clean clone, shift clock 9.35 ns high
     - GDS, sign-off and own checks
     - +0.074 (sign-off)
     - 0
     - met in every mode and corner (+0.066)
     - 0
     - clean, extra rules not run
     - 1.322 cells
     - r21_release.rst
   * - r22
     - e1caa2d (release 1.3), the NO-DATA FDF ECO on release 1.2's layout; base at 5c3178f, ECO layout at 8fd1061
       and sign-off at e1caa2d in one clone
     - ECO layout, GDS, sign-off and own checks
     - +0.056 (sign-off)
     - 0
     - met in every mode and corner (+0.066)
     - 0
     - clean; extra rules on a trial GDS not finished in 4 h, 16 slot markers
     - 1.323 cells
     - r22_release.rst
   * - r23
     - e9b89ea (release 1.3), one ``make signoff`` from a clean clone; its flow inputs are e1caa2d's
     - base, ECO layout, GDS, sign-off and own checks
     - +0.056 (sign-off)
     - 0
     - met in every mode and corner (+0.066)
     - 0
     - clean; extra rules on release 1.3's GDS not finished in 4 h, 16 slot markers
     - 1.323 cells
     - r23_release.rst (every database equal to r22's)
   * - r24
     - eb75681 (release 1.4), one ``make signoff`` from a clean clone; the strap stage on release 1.3's layout
     - base, release 1.3's ECO, strap stage, GDS, sign-off and own checks (the end of the current density check
       not seen)
     - +0.056 (sign-off)
     - 0
     - met in every mode and corner (+0.066)
     - 0
     - clean; the extra rules on the strap stage's trial GDS (same DEF) finished with 0 markers in 4 h 21 min
     - 1.323 cells
     - r24_release.rst (build folder lost before the record was written)
   * - r25
     - 76e149d (integration of the release 1.5 mends; its RTL is the RTL at c823d2a), ``make groute`` at 8 threads
     - global route (trial)
     - 0.00 (after the global-route repair)
     - 0
     - +0.02 (core), +0.09 (sys)
     - 0
     - not run
     - not read
     - r25_trial.rst
   * - r27
     - 5628dfa (release 1.5's RTL; the clone moved to b0c3c62, bench only, during the run), ``make signoff``
     - ECO route, stopped
     - -0.338 (last setup session's report)
     - not read
     - repaired in every mode (291, 609 and 953 buffers)
     - 48 at global route, 0 after detailed route
     - 0 detailed route violations, 0 antenna violations
     - 1.28 (synthesis, 85,443 cells)
     - r27_release.rst
   * - r28
     - 643584f (fixed wire-load model in synthesis, registered status count), ``make groute`` at 6 threads
     - global route, stopped before its repair
     - +0.17 at placement (ideal clocks); -2.53 before the global-route repair
     - not read
     - not read
     - not read
     - not run
     - 1.02 (synthesis, 55,259 cells)
     - r27_release.rst (design area after placement)
   * - r29
     - 654d896 (release 1.5's RTL before its last three mends), ``make signoff``; from eco_func on at 552a04b (hold cells on setup misses taken out in the ECO), from the last ECO route on at fa7a3a0
     - sign-off: SIGNOFF FAIL (crossings, slack, record; open under the kept rows)
     - +0.043 at sign-off; capture output ``sin0_ready`` -0.272
     - not read
     - +0.045 at fast (func, capture), +0.062 (shift), at sign-off
     - 0 at global route (26 gcells without capacity at SRAM pins apart)
     - 0 detailed route violations; 0 antenna violations after the ECO route's four rounds
     - 1.02 (synthesis, 55,259 cells)
     - r29_release.rst
   * - r30
     - 189125c (release 1.5's RTL before the mends of b84f83f), ``make signoff``; ECO stages with flow/eco.tcl of 805fbb8
     - sign-off (GDS and hand-off views done), ended by the submission; build folder lost with the machine
     - +0.179 on the extracted ECO route (last ECO session's estimates the same); capture +0.200, shift +0.339
     - not read
     - +0.064 at fast (func), +0.070 (shift), +0.043 (capture), after the last ECO sessions
     - 0 at global route (39 gcells without capacity at SRAM pins apart)
     - 0 detailed route violations; 0 antenna violations after the ECO route's rounds
     - 1.05 (synthesis, 58,401 cells)
     - r30_release.rst
   * - r31
     - 1b4b8b6 (release 1.5 with the BIST cuts, the drop engine's DBC sample and the scan jump), ``make signoff``
     - global route, stopped: the stream-output cut of that commit kept the isochronous reset from ending
     - not read
     - not read
     - not read
     - not read
     - not run
     - 1.05 (synthesis, 58,573 cells)
     - r32_release.rst
   * - r32
     - b84f83f (release 1.5 with all of its mends), ``make signoff``
     - first ECO session (eco_func), stopped by the ECO stage rule's warning filter, which failed on an empty list of taken-out hold cells (mended at a9cd1e6)
     - +0.024 after the global-route repair; -3.861 on the extracted detailed route, -1.446 after eco_func's first setup repair
     - not read
     - -0.324 at fast after the global-route repair; +0.050 (func) after eco_func's hold repair
     - 0 at global route
     - 0 detailed route violations; 0 antenna violations
     - 1.05 (synthesis, 58,565 cells)
     - r32_release.rst
   * - r33
     - a9cd1e6 (release 1.5 with all of its mends, the stream-output cut ended in the port), ``make signoff``
     - GDS and hand-off views (sign-off running when this row was written)
     - +0.072 after the global-route repair; -3.131 on the extracted detailed route; +0.262 at sign-off (slack item's reports)
     - not read
     - +0.010 at fast after the global-route repair; +0.034 at fast (shift), +0.035 (func, capture) at sign-off
     - 0 at global route
     - 4 shorts after the detailed route; 0 violations and 0 antenna violations after the ECO routes
     - 1.05 (synthesis, 58,720 cells)
     - r33_release.rst
