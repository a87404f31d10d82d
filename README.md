# Piombino

Piombino is an IEEE 1394a isochronous link-layer controller chip in IHP SG13G2. It sits beside a separate 1394a PHY
and moves IEC 61883 isochronous streams between the bus and four byte-wide stream ports (two in, two out), queues
asynchronous packets for a host on SPI, and can act as cycle master. The core runs at 115.2 MHz, the PHY-link
interface and stream ports at SYSCLK (49.152 MHz), and the SPI port at 20 MHz. The chip has 12 SRAMs, a ring of 79
pads, and eight scan chains in four staggered shift groups.

![Placed layout](runs/place.png)

The picture is the placed layout of run r03 (see runs/runs.rst): transmit banks in the north corners, receive banks
in the south corners, the queue SRAMs as a two-by-two block in the east middle, and the pad ring with PHY pads on
the north side.

## Status

The design is not signed off. This is the trial netlist: the full-size RTL with its bench, and the flow through
detailed placement. Clock trees, routing, GDS and the sign-off run come next.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV, placed (ideal clocks) | 8.680 ns, WNS no worse than -0.43 ns | see runs/runs.rst | r03 |
| SYSCLK and SPI port budgets, placed | met | see runs/runs.rst | r03 |
| utilization after placement (cells and macros over the core) | 53% | see runs/runs.rst | r03 |
| isochronous share in the workload (bench_iso_share_pct) | at least 79% | 83.2% | bench, +test=workload |
| cycle start to IsoReq on the pads | at most 5 SYSCLK cycles | 3 cycles at S100 and S400 | bench, +test=phy_timing |
| bench runs on the RTL | all pass, under 40 s | 12 of 12, 28 s simulated | signoff bench |
| coverage of the RTL | 90% lines and branches | 96.6% lines, 95.7% branches | signoff coverage |
| mutants | 85% of 30, 70% of 20 in control | 86.7%, 90% | signoff mutants |
| insertion delay, core and SYSCLK | at most 3.5 ns | not measured yet | |
| shift stagger | 2 ns between groups, chains within 5% | not measured yet | |
| hold in func, shift and capture | closed at slow and fast | not measured yet | |
| hold buffers | under 8% of cell area | not measured yet | |
| static IR drop | 24 mV per rail at 1.25 times the power | not measured yet | |
| DRC and LVS | clean | not run yet | |

The figures in this README come from commit e6532fd and the runs that runs/runs.rst lists for it.

### Closed

- Specification (doc/plan.rst, doc/interface.rst) and the review table (doc/design_review.rst).
- Murphi models of the asynchronous transmit, acknowledge and retry rules (doc/protocol_models.rst).
- The whole RTL at NUM_CHANNELS = 16 and the self-checking bench, which passes with mutants and coverage.
- Constraints for `func`, `shift` and `capture`, and the flow through placement on the designed floorplan, with
  `signoff run --early` and the floorplan check in CI.

### Open

- The chip has about 1.6 times the cells that the plan estimated (runs/r01_first_synthesis.rst). NUM_CHANNELS stays
  at 16, because the required full-load workload runs 16 channels, so the core grew to 2.0 mm and the die to 2.88 mm.
- After a soft reset in mid-cycle, isochronous rounds can go out one cycle start late, and one case sent two packets
  of a context in one cycle. The bench checks round timing only up to the first soft reset.
- Clock tree, scan chain stitching, routing, GDS, and every sign-off check beyond the function group.
- The project's own scripts of the next stage (scan shift simulation, memory BIST simulation on the final netlist,
  insertion, stagger, hold-buffer area, TopMetal2 spacing and shift IR drop).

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

`.ci/run` runs `make test`, the flow through placement, `make early` and `make check-floorplan` from a clean build
folder.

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
