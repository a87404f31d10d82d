Cell count and NUM_CHANNELS
===========================

The planned size is about 31,000 cells at NUM_CHANNELS = 16. We counted the mapped netlist of flow/synth.tcl at
commit d59e73e for three values of the parameter (``read_slang -G NUM_CHANNELS=N`` in a copy of the script), with
yosys ``stat -liberty`` on the slow-corner library, once over all cells and once without the ``sg13g2_buf_*``
cells that the mapper inserts and the floorplan stage removes.

.. list-table::
   :header-rows: 1

   * - NUM_CHANNELS
     - cells with synthesis buffers
     - cells without them
     - flops
     - cell area (mm2)
   * - 8
     - 40,704
     - 37,052
     - 10,394
     - 0.787
   * - 16
     - 49,896
     - 45,115
     - 12,316
     - 0.951
   * - 32
     - 108,419
     - 62,402
     - 16,145
     - 1.635

Before synthesis inserted clock gates (run r01, commit e69488c) the count at 16 was 119,558 with buffers and 64,416
without, because the kit has no enable flop and every register bit with an enable carried a mux.

Each context adds about 1,000 cells. Even at 8 the chip is above the planned 31,000, because about 3,700 flops hold
the seven 16-word FIFOs and the SRAM wrappers, bank arbiters and read pipelines do not scale with the contexts. The
nearest value to 31,000 would be 8, but the specification's full-load workload runs 16 channels (eight each way),
which needs NUM_CHANNELS of at least 16. NUM_CHANNELS therefore stays at 16. The sign-off configuration's planned
size of 62,000 cells (synthesized netlist at most 1.5 times that) holds all three values.
