# Piombino

Piombino is an IEEE 1394a isochronous link-layer controller chip in IHP SG13G2. It sits beside a separate 1394a PHY
and moves IEC 61883 isochronous streams between the bus and four byte-wide stream ports (two in, two out), queues
asynchronous packets for a host on SPI, and can act as cycle master. The core runs at 115.2 MHz, the PHY-link
interface and stream ports at SYSCLK (49.152 MHz), and the SPI port at 20 MHz. The chip has 12 SRAMs, a ring of 79
pads, and eight scan chains in four staggered shift groups.

![Routed layout](runs/layout.png)

The picture is the routed layout of run r09 (commit b8a7ee3), drawn by `make picture` (flow/picture.py): transmit
banks in the north corners, receive banks in the south corners, the four queue SRAMs in the east middle, the core
supply straps faint, and the pad ring with the PHY pads on the north side.

## Status

The design is not signed off. Run r09 took the chip at one commit (b8a7ee3) from a clean checkout through
synthesis, scan with lockup latches, the clock trees and test trunks, routing, the ECO on extracted parasitics,
the GDS with seal ring and fill, the hand-off views, `signoff run` in every mode and the project's own checks, on
the 2930 um square die fixed at RTL freeze. Its verdict was SIGNOFF FAIL: 23 checks passed, and antenna, drc,
slack and clocks failed, with routing, electrical and record open. slack failed only on a pending row under which
nothing failed any more. The misses are listed below and in signoff/pending with their figures and causes.
Fixes for four of them are committed after r09 and have not been through a routed run
(runs/r09_frozen_outline.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock setup at slow with 5% OCV, extracted | 8.680 ns met | -0.874 ns, 2 endpoints, both behind spi_mosi | r09 |
| hold in func, shift and capture, slow and fast | met | met, worst +0.066 ns (capture, fast) | r09 |
| capture outputs (8 ns test budget) | met | -0.539 ns, 12 of 36 outputs | r09 |
| setup in shift, scan data ports at 8 ns | met | met, worst +1.153 ns at slow | r09 |
| port skew, registers on port paths | 0.6 ns of the mean | met in func, and in shift with the scan port registers listed as clocked apart; 0.678 ns at one of 62 in capture | r09 |
| clock-pin slew at typical | 150 ps | 611 ps at 12 pins | r09 |
| insertion, core and SYSCLK, func at slow | at most 3.5 ns | 3.594 ns, sys_clk (own check) | r09 |
| shift stagger step at every corner, and span | at least 2.0 ns, span at most 18.0 ns | 1.587 ns at fast, span 18.053 ns at slow (own check) | r09 |
| chains | within 5%, port registers within 200 um of their pads | 2.90%, 155 um at most | r09 |
| hold buffers | under 8% of cell area | 2.93% | r09 |
| static IR drop in func (sign-off, 1.0 times the power) | 1.6% (19.2 mV) | 2.50 mV (0.21%) | r09 |
| static IR drop in shift at 1.25 times the 50% toggle power | 24 mV per rail | 6.81 mV (own check) | r09 |
| scan shift and memory BIST on the final netlist | pass | pass, 8 chains and 12 SRAMs | r09 |
| gate-level simulation of the bench in sign-off | pass | 24 of 24 pass | r09 |
| DRC, LVS | clean | one TM1.b marker at a pad strap (extra rules left out), LVS clean | r09 |
| antennas | clean | 2 nets into SRAM pins, ratios 200.31 and 240.30 | r09 |
| die | 8,580,000 to 8,590,000 um2, square | 2930 um square, 8,584,900 um2 | r09 |
| utilization, cells and SRAMs over the core | 53% | 48.0% placed, 51.6% final | r09 |
| isochronous share in the workload (bench_iso_share_pct) | at least 79% | 83.2% | r09, +test=workload |
| cycle start to IsoReq on the pads | at most 5 SYSCLK cycles | 3 cycles at S100 and S400 | r09, +test=phy_timing |
| coverage of the RTL | 90% lines and branches | 96.8% lines, 95.9% branches | r09 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 95%, survivors 0, 2 and 108 | r09 |

Every figure comes from the run r09 at commit b8a7ee3 (`make signoff` in a clean clone), from report.json of its
`signoff run` and from build/checks. runs/signoff.csv holds the figures that `signoff run --record` wrote on the
same layout. runs/runs.rst lists every run.

### Size

The requirements plan about 31,000 cells. The full-load workload runs 16 channels, so NUM_CHANNELS is 16, and at
that size synthesis gives 49,873 cells, of which the command counts 45,009 as logic cells (r09; runs/cell_count.rst
has the counts at 8, 16 and 32 channels). We take about 45,000 logic cells at NUM_CHANNELS = 16 as the planned
size. The specification's `cells` limit of 62,000 is
a ceiling of twice the first estimate, which the synthesized netlist meets, so it is not a miss.

### Closed

- Specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst, R1 to R13, S1 to S6,
  L1 to L6), the integration guide (doc/integration.rst), the generated pad plan (doc/pad_plan.rst) and the
  Murphi models.
- The whole RTL at NUM_CHANNELS = 16, frozen, and the self-checking bench with mutants and coverage in CI.
- The flow from synthesis to GDS and hand-off views, with the ECO stage on extracted parasitics, the hand-off
  timing reports (`make reports`) and the project's own checks, each seen to fail on its bad input.
- In run r09: hold in every mode and corner, functional and shift port skew, equivalence, crossings, LVS, IR drop,
  power, gate-level simulation of the bench on the final netlist, scan shift and BIST on the final netlist, chain
  lengths and the scan port registers beside their pads, the frozen 2930 um outline, and the straps from all eight
  core supply pads.

### Open

- Setup in func (-0.874 ns): both endpoints are behind spi_mosi, whose capture-mode hold delay counts against the
  SPI setup room. The capture SDC now times the SPI inputs from the falling test clock edge, as a mode 0 host
  drives them (review item L1).
- Capture outputs (-0.539 ns, 12 of 36): small buffers drive the pad inputs with slow edges, and the test clock
  reaches the port registers about 5.3 ns after its pad. The functional ECO now strengthens those drivers.
- Two antenna nets into SRAM pins after the ECO route's single antenna round, now two rounds, and one TopMetal1
  notch at a pad strap, now closed in the strap script.
- Clock-pin slew (611 ps at typical) and one capture port register 0.678 ns from the mean, both on leaf nets of the
  stream output port registers that run far to the south pads.
- Slew and capacitance on long nets to the queue SRAMs and from the BIST controller (28 and 24 register or SRAM
  pins at slow). A floorplan that keeps the queue logic and the BIST controller in a region beside the queue SRAMs,
  whose rows face one channel, is written but not verified.
- The bidirectional and tristate pads at 10.29 and 10.25 pF against their delay tables' 10 pF: the requirements'
  10 pF board load plus the pad pin's own capacitance. The layout adds none, and every InOut and TriOut pad of the
  kit ends its tables at 10 pF, so this is the kit's limit.
- Insertion (3.594 ns against 3.5 ns) and the stagger (1.587 ns step at fast, 18.053 ns span at slow), own checks.
  The routed spread inside a group leaves no step that meets both limits, and two reworks of the tree missed the
  insertion cap.
- The command's `top_layer` item counts the 65 port nets on the TopMetal2 bond pads, while the requirements put
  the pad connections on TopMetal2. Its pending row starts with 'tool:', and the own check `routing_layer` (no
  signal or clock wire above Metal5 outside the bond pads and pad cells) stands in and passes.
- The kit's extra DRC rules are left out of sign-off, as a release of this size leaves them out, because they did
  not finish in two hours in run r06.
- Surviving mutants 0, 2 and 108 (the bars allow them): a never-reset read-bank register in `irx_release` and an
  SRAM wrapper's read flag, which the pins cannot show, and a host push condition in `u_aq` that needs two pushes
  in consecutive core cycles, which SPI cannot produce.
- The scan shift simulation runs with zero delay only. With the final layout's delays as SDF, Icarus did not finish
  the annotation in a usable time (runs/shift_sdf_trial.rst), so the stagger and the lockup latches are judged by
  timing alone.
- The hand-off release (release 1.0) is not made, because the chip is not signed off.

## Using the repository

Tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs the chip off), yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, and rumur for the protocol models, with the IHP SG13G2
PDK in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | lock check, then `signoff run --only lock,design,bench,mutants` (the test command) |
| `make bench`, `make coverage` | the bench alone, or its coverage |
| `make model` | the Murphi models (outside CI) |
| `make place` | synthesis to detailed placement, a database per stage under build/piombino |
| `make early`, `make check-floorplan` | `signoff run --early` and the floorplan check on the placed database |
| `make final` | stagger groups, chains, clock trees, repair by mode, global and detailed route, the ECO on extracted parasitics |
| `make gds`, `make handoff` | the GDS with seal ring and fill, and the LEF, Liberty, SPEF, SDC and netlists |
| `make signoff` | everything above from a clean build, then `signoff run`, `make checks`, `make reports` and `make pad-plan` (hours) |
| `make reports` | worst paths, port budgets, insertion and skew per mode and corner, each in a session of its own, under build/piombino/reports |
| `make pad-plan` | doc/pad_plan.rst, the table of all 79 pads and the pin order, generated from the final database |
| `make checks`, `make check-cases` | the project's own checks on the final layout, and each one on its bad input |
| `make picture` | the routed layout as runs/layout.png |

`.ci/run` runs `make test`, `make coverage`, the flow through placement, `make early` and `make check-floorplan`
from a clean build folder.

| folder | contents |
|---|---|
| rtl/ | one module per file; `piombino` is the top |
| tb/ | the top-level bench |
| model/ | the reference model package and the Murphi models |
| constraints/ | SDC by mode, clock and interface |
| flow/ | the flow scripts, flow/flow.mk and flow/final.mk |
| checks/ | the project's own layout checks and gate-level simulations, with checks/checks.mk |
| tests/cases/ | the bad inputs on which each own check must fail |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| doc/ | plan, interface, review table and protocol models |
| runs/ | the table of runs and a record of each run that decided something |
