# Piombino

Piombino is an IEEE 1394a isochronous link-layer controller chip in IHP SG13G2. It sits beside a separate 1394a PHY
and moves IEC 61883 isochronous streams between the bus and four byte-wide stream ports (two in, two out), queues
asynchronous packets for a host on SPI, and can act as cycle master. The core runs at 115.2 MHz, the PHY-link
interface and stream ports at SYSCLK (49.152 MHz), and the SPI port at 20 MHz. The chip has 12 SRAMs, a ring of 79
pads, and eight scan chains in four staggered shift groups.

![Placed layout](runs/place.png)

The picture is the placed layout of run r03 (commit d59e73e): transmit banks in the north corners, receive banks
in the south corners, the queue SRAMs as a two-by-two block in the east middle, and the pad ring with PHY pads on
the north side.

## Status

The design is not signed off. This is the trial netlist: the full-size RTL with its bench, and the flow through
detailed placement. Clock trees, routing, GDS and the sign-off run come next.

| target | specification | measured | run |
|---|---|---|---|
| core clock setup at slow with 5% OCV, placed, ideal clocks | 8.680 ns, WNS no worse than -0.43 ns | +0.25 ns | r03 |
| SYSCLK port budgets (10 ns in, 12 ns out into 10 pF), placed | met | +3.92 ns worst | r03 |
| SPI port budgets (20 ns, MOSI from the falling edge), placed | met | +1.02 ns worst | r03 |
| crossings, set_max_delay of one core period | met | +0.20 ns worst | r03 |
| utilization after placement (cells and macros over the core) | 53% | 50.2% | r03 |
| isochronous share in the workload (bench_iso_share_pct) | at least 79% | 83.2% | bench, +test=workload |
| cycle start to IsoReq on the pads | at most 5 SYSCLK cycles | 3 cycles at S100 and S400 | bench, +test=phy_timing |
| bench runs on the RTL | all pass, under 40 s | 12 of 12, 24.9 s simulated | r03 (after the last bench additions) |
| coverage of the RTL | 90% lines and branches | 96.7% lines, 95.8% branches | r03 |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 95% | r03 (after the last bench additions) |
| insertion delay, core and SYSCLK, func at slow | at most 3.5 ns | 3.97 ns core, 3.56 ns SYSCLK (trial) | r04 |
| shift stagger | 2 ns between groups, chains within 5% | steps 1.92 to 2.08 ns at fast (trial); chains 0.7% apart | r04 |
| setup after global route, func at slow | met | -1.34 ns (trial) | r04 |
| hold in func, shift and capture | closed at slow and fast | func +0.03 ns after repair, capture -0.04 ns at fast (trial) | r04 |
| hold buffers | under 8% of cell area | 2.1% (trial) | r04 |
| static IR drop | 24 mV per rail at 1.25 times the power | not measured | |
| DRC and LVS | clean | not run | |

The r03 figures come from commit d59e73e, built from a clean clone with the commands that CI runs. The r04 figures
come from a trial of the stages after placement on commit e6532fd (runs/r04_clock_tree_trial.rst), which is not a
result of the committed flow in one go. runs/runs.rst lists every run.

### Closed

- Specification (doc/plan.rst, doc/interface.rst) and the review table (doc/design_review.rst).
- Murphi models of the asynchronous transmit, acknowledge and retry rules (doc/protocol_models.rst).
- The whole RTL at NUM_CHANNELS = 16 and the self-checking bench, which passes with mutants and coverage.
- Constraints for `func`, `shift` and `capture`, and the flow through placement on the designed floorplan, with
  `signoff run --early` and the floorplan check in CI. Placed timing meets at the slow corner with ideal clocks.
- The six cases of the second review of the plan (S1 to S6 in doc/design_review.rst), each with its bench test.

### Open

The misses of the project's own checks stand in signoff/pending with their figures. No full sign-off run has been
made yet, so no sign-off check is listed there.

- The chip has about 1.5 times the cells that the plan estimated (45,115 without synthesis buffers against about
  31,000; runs/cell_count.rst). NUM_CHANNELS stays at 16, the smallest value that runs the required 16-channel
  full load, so the core grew from 1.72 mm to 2.0 mm and the die from 2.6 mm to 2.88 mm.
- Clock trees, scan chain stitching, timing repair and global route run as a trial (r04) but miss insertion, the
  stagger window and setup after global route. Detailed routing, GDS and every sign-off check beyond the function
  group have not run.
- flow/check_floorplan.tcl holds utilization, keep-outs, pin sides, macro orientation, routing layers and the scan
  swap, but not yet the chains, which are stitched after placement outside CI.
- The project's own scripts of the next stage (scan shift simulation and memory BIST simulation on the final
  netlist, insertion, stagger, hold-buffer area, TopMetal2 spacing on the final layout, shift IR drop) are not
  written yet.
- Surviving mutants (the bars allow them, each is a weakness of the bench): a never-reset read-bank register in
  ``irx_release`` and an SRAM wrapper's read flag, which the pins cannot show, and a host push condition in
  ``u_aq`` that needs two pushes in consecutive core cycles, which SPI cannot produce.
- The bench's ``+test=scan`` run drives ``test_mode`` and ``scan_en`` to shift through the RTL's loop-back. On a
  netlist with stitched chains it searches up to 6,000 cycles for each chain's length, and gate-level simulation
  has not been tried with it.

## Using the repository

Tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs the chip off), yosys with
read_slang, OpenROAD, Verilator, KLayout, and rumur for the protocol models, with the IHP SG13G2 PDK in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | lock check, then `signoff run --only lock,design,bench,mutants` (the test command) |
| `make bench`, `make coverage` | the bench alone, or its coverage |
| `make model` | the Murphi models (outside CI) |
| `make place` | synthesis to detailed placement, a database per stage under build/piombino |
| `make early`, `make check-floorplan` | `signoff run --early` and the floorplan check on the placed database |
| `make picture` | the placed layout as runs/place.png |

`.ci/run` runs `make test`, `make coverage`, the flow through placement, `make early` and `make check-floorplan`
from a clean build folder.

| folder | contents |
|---|---|
| rtl/ | one module per file; `piombino` is the top |
| tb/ | the top-level bench |
| model/ | the reference model package and the Murphi models |
| constraints/ | SDC by mode, clock and interface |
| flow/ | the flow scripts and flow/flow.mk |
| signoff/ | the sign-off configuration and the specification's limits |
| doc/ | plan, interface, review table and protocol models |
| runs/ | the table of runs and a record of each run that decided something |
