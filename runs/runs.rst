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
