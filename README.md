# Piombino

Piombino is an IEEE 1394a isochronous link-layer controller chip in IHP SG13G2. It sits beside a separate 1394a PHY
and moves IEC 61883 isochronous streams between the bus and four byte-wide stream ports (two in, two out), queues
asynchronous packets for a host on SPI, and can act as cycle master. The core runs at 115.2 MHz, the PHY-link
interface and stream ports at SYSCLK (49.152 MHz), and the SPI port at 20 MHz. The chip has 12 SRAMs, a ring of 79
pads, and eight scan chains in four staggered shift groups.

![Routed layout](runs/layout.png)

The picture is the routed layout of run r11 (commit 13d6074), drawn by `make picture` (flow/picture.py): transmit
banks in the north corners, receive banks in the south corners, the four queue SRAMs in the east middle, the core
supply straps faint, and the pad ring with the PHY pads on the north side.

## Status

Release 1.0 is commit 13d6074, and it is not signed off. Run r11 took that commit from a clean checkout through
synthesis, scan with lockup latches, the clock trees, routing, the ECO on extracted parasitics, the GDS with seal
ring and fill, the hand-off views, `signoff run` in every mode, the project's own checks, the hand-off reports and
the pad plan, on the 2930 um square die fixed at RTL freeze. Its verdict was SIGNOFF FAIL: 23 checks passed, and
slack, clocks and electrical failed on misses that are listed below and in signoff/pending with their figures and
causes. antenna, drc and record failed only on rows that r09 had left (nothing failed under them any more, and the
record had r09's figures), which the commits after the release remove or renew. The later commits change only
the records, the documents, the pending list and the tools for trials at global route (runs/runs.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock setup at slow with 5% OCV, extracted | 8.680 ns met | -0.938 ns, 2 endpoints on the BIST read path | r11 |
| hold in func, shift and capture, slow and fast | met | met, worst +0.014 ns (func and capture, fast) | r11 |
| capture outputs (8 ns test budget) | met | met, worst +0.285 ns at slow | r11 |
| setup in shift, scan data ports at 8 ns | met | met, worst +1.121 ns at slow | r11 |
| port skew, registers on port paths | 0.6 ns of the mean | met in every mode (0.314 ns in capture), with the scan port registers listed as clocked apart in shift | r11 |
| clock-pin slew at typical | 150 ps | 209.9 ps at 2 pins | r11 |
| fanout | 8 | 4 clock trunk pins over, up to 14 | r11 |
| insertion, core and SYSCLK, func at slow | at most 3.5 ns | 3.440 ns, core_clk (own check) | r11 |
| shift stagger step at every corner, and span | at least 2.0 ns, span at most 18.0 ns | 1.865 ns at fast, span 18.082 ns at slow (own check) | r11 |
| chains | within 5%, port registers within 200 um of their pads | 2.90%, 155 um at most (own check) | r11 |
| hold buffers | under 8% of cell area | 2.36% (own check) | r11 |
| static IR drop in func (sign-off, 1.0 times the power) | 1.6% (19.2 mV) | 2.38 mV (0.198%) | r11 |
| scan shift and memory BIST on the final netlist | pass | pass, 8 chains (0 mismatches in 12,796 bits) and 12 SRAMs (March C-) | r11 |
| static IR drop in shift at 1.25 times the 50% toggle power | 24 mV per rail | 7.03 mV (own check) | r11 |
| gate-level simulation of the bench in sign-off | pass | 24 of 24 pass | r11 |
| DRC, LVS | clean | clean (extra rules left out), LVS clean | r11 |
| antennas | clean | clean | r11 |
| utilization, cells and SRAMs over the core | 53% | 48.0% placed, 51.6% final (own check) | r11 |
| die | 8,580,000 to 8,590,000 um2, square | 2930 um square, 8,584,900 um2 | r11 |
| isochronous share in the workload (bench_iso_share_pct) | at least 79% | 83.2% | r11, +test=workload |
| cycle start to IsoReq on the pads | at most 5 SYSCLK cycles | 3 cycles at S100 and S400 | r11, +test=phy_timing |
| coverage of the RTL | 90% lines and branches | 96.8% lines, 95.9% branches | r11 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 95%, survivors 0, 2 and 108 | r11 |

Every figure comes from run r11 at commit 13d6074 (`make signoff` in a clean clone), from report.json of its
`signoff run` and from its own checks (runs/r11_release.rst), with excerpts in runs/r11_reports.txt.
runs/signoff.csv holds the figures that `signoff run --record` wrote on the same layout.

### Size

The requirements plan about 31,000 cells. The full-load workload runs 16 channels, so NUM_CHANNELS is 16, and at
that size synthesis gives 49,873 cells, of which the command counts 45,009 as logic cells (r11; runs/cell_count.rst
has the counts at 8, 16 and 32 channels). We take about 45,000 logic cells at NUM_CHANNELS = 16 as the planned
size. The specification's `cells` limit of 62,000 is a ceiling of twice the first estimate, which the synthesized
netlist meets, so it is not a miss.

### Closed

- Specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst, R1 to R13, S1 to S6,
  L1 to L11), the integration guide (doc/integration.rst), the generated pad plan (doc/pad_plan.rst) and the
  Murphi models.
- The whole RTL at NUM_CHANNELS = 16, frozen, and the self-checking bench with mutants and coverage in CI.
- The flow from synthesis to GDS and hand-off views, with the ECO stage on extracted parasitics, the hand-off
  timing reports (`make reports`) and the project's own checks, each seen to fail on its bad input.
- In run r11: hold in every mode and corner, the capture outputs, port skew in every mode, clock insertion,
  antennas, DRC, LVS, equivalence, crossings, IR drop, power, gate-level simulation of the bench on the final
  netlist, the frozen 2930 um outline and the straps from all eight core supply pads.

### Open

- Setup in func (-0.938 ns, 2 endpoints): on the BIST read path into `u_mbist.read_word[4]_reg` a small gate of the
  read data mux drives 297 fF of wire to the ECO's repeater with a 3.8 ns edge. The ECO's last setup session
  estimated +0.058 ns, and the ECO route's two antenna rounds rerouted these nets. Repair of slew and capacitance on
  global-route parasitics, which buffers such nets before detailed routing, is written on the branch groute-repair
  and took the violators from 330 to 75 in a trial (runs/r10_global_route_trials.rst), but no routed run has it.
- Slew and capacitance on long nets to the queue SRAMs and from the BIST controller (37 pins over the slew limit
  and 69 over the capacitance limit at slow, the pads below among the 69), for the same cause. A floorplan that keeps the queue logic and the BIST controller in
  a region beside the queue SRAMs is written but not verified.
- Fanout over 8 at four clock trunk pins (up to 14): the lone sinks that the tree takes apart into their own trunk
  runs branch from the same hub as the flops, gates, SRAMs and port registers. A second buffer level for the runs
  is not made.
- Clock-pin slew (209.9 ps at typical, 2 pins): a leaf of a clock gate's subtree about 270 um from two of its flops.
  r09's 611 ps at the stream output port registers is gone.
- The bidirectional and tristate pads at 10.29 and 10.25 pF against their delay tables' 10 pF: the requirements'
  10 pF board load plus the pad pin's own capacitance. The layout adds none, and every InOut and TriOut pad of the
  kit ends its tables at 10 pF, so this is the kit's limit.
- The stagger (1.865 ns step at fast, 18.082 ns span at slow), own check. The spread of arrivals inside a group
  leaves no step between the two limits, and three reworks of the tree have missed it (doc/design_review.rst L7
  and L8).
- The command's `top_layer` item counts the 65 port nets on the TopMetal2 bond pads, while the requirements put
  the pad connections on TopMetal2. Its pending row starts with 'tool:', and the own check `routing_layer` (no
  signal or clock wire above Metal5 outside the bond pads and pad cells) stands in.
- The kit's extra DRC rules are left out of sign-off, as a release of this size leaves them out, because they did
  not finish in two hours in run r06.
- Surviving mutants 0, 2 and 108 (the bars allow them): a never-reset read-bank register in `irx_release` and an
  SRAM wrapper's read flag, which the pins cannot show, and a host push condition in `u_aq` that needs two pushes
  in consecutive core cycles, which SPI cannot produce.
- The scan shift simulation runs with zero delay only. With the final layout's delays as SDF, Icarus did not finish
  the annotation in a usable time (runs/shift_sdf_trial.rst), so the stagger and the lockup latches are judged by
  timing alone.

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
| `make groute-clocks` | the clock arrival tables, insertion and stagger on global-route parasitics, for trials of the clock tree |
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
