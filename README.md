# Piombino

Piombino is an IEEE 1394a isochronous link-layer controller chip in IHP SG13G2. It sits beside a separate 1394a PHY
and moves IEC 61883 isochronous streams between the bus and four byte-wide stream ports (two in, two out), queues
asynchronous packets for a host on SPI, and can act as cycle master. The core runs at 115.2 MHz, the PHY-link
interface and stream ports at SYSCLK (49.152 MHz), and the SPI port at 20 MHz. The chip has 12 SRAMs, a ring of 79
pads, and eight scan chains in four staggered shift groups.

![Routed layout](runs/layout.png)

The picture is the routed layout of run r12 (commit 4993f95), drawn by `make picture` (flow/picture.py): transmit
banks in the north corners, receive banks in the south corners, the four queue SRAMs in the east middle, the core
supply straps faint, and the pad ring with the PHY pads on the north side.

## Status

The chip is not signed off. Release 1.0 is commit 13d6074 (run r11), and the latest layout is run r12 at commit
4993f95. r12 ran `make signoff` in a clean clone from synthesis at 50dc4bb, stopped twice in the ECO on nets that
global route holds against repair, and was resumed in the same clone after each fix, so make rebuilt only from the
changed stage. The stages before the ECO had the same inputs at all three commits, but r12 is not a single `make`
from an empty folder (runs/r12_closing.rst). Against r11 it removes the fanout misses and r11's worst setup path
(an ECO repeater wired back to its driver), and cuts the slew and capacitance misses from 37 and 69 pins to 14 and
19. Its verdict was SIGNOFF FAIL: 24 checks passed (r11: 23), antenna and clocks failed on one antenna net and four clock pins that no pending row names, record on r11's runs/signoff.csv, and slack, electrical and routing stayed open under their pending rows. The misses are listed below and in signoff/pending with their figures and causes.
`make reports` and `make pad-plan` had not finished on r12 when the working period ended, so its hand-off timing reports and pad plan were not written; doc/pad_plan.rst and runs/r11_reports.txt are r11's, and runs/r12_reports.txt holds the worst paths from r12's sign-off reports.
The commits after 4993f95 change only the records (with runs/excerpt_paths.py, which writes the path excerpts), the pending list and this file.

| target | specification | measured | run |
|---|---|---|---|
| core clock setup at slow with 5% OCV, extracted | 8.680 ns met | -0.137 ns, 3 endpoints behind hold delay cells | r12 |
| hold in func, shift and capture, slow and fast | met | met, worst +0.009 ns (func and capture, fast) | r12 |
| capture outputs (8 ns test budget) | met | met, worst +0.394 ns at slow | r12 |
| setup in shift, scan data ports at 8 ns | met | met, worst +0.990 ns at slow | r12 |
| port skew, registers on port paths | 0.6 ns of the mean | met in every mode (0.326 ns in capture), with the scan port registers listed as clocked apart in shift | r12 |
| clock-pin slew at typical | 150 ps | 366.24 ps at 4 pins | r12 |
| fanout | 8 | met | r12 |
| slew and capacitance | Liberty limits | 14 and 19 pins over at slow, the 10 pF pads among the 19 | r12 |
| insertion, core and SYSCLK, func at slow | at most 3.5 ns | 3.411 ns, core_clk (own check) | r12 |
| shift stagger step at every corner, and span | at least 2.0 ns, span at most 18.0 ns | 1.968 ns at fast, span 18.236 ns at slow (own check) | r12 |
| chains | within 5%, port registers within 200 um of their pads | 2.90% (own check; 155 um at most in r11) | r12 |
| hold buffers | under 8% of cell area | 2.72% (own check) | r12 |
| static IR drop in func (sign-off, 1.0 times the power) | 1.6% (19.2 mV) | 2.42 mV on VSS, 2.09 mV on VDD (0.20%) | r12 |
| scan shift and memory BIST on the final netlist | pass | pass, 8 chains (0 mismatches in 12,796 bits) and 12 SRAMs (March C-) | r12 |
| static IR drop in shift at 1.25 times the 50% toggle power | 24 mV per rail | 8.81 mV (own check) | r12 |
| gate-level simulation of the bench in sign-off | pass | 24 of 24 pass | r12 |
| DRC, LVS | clean | clean (extra rules left out), LVS clean | r12 |
| antennas | clean | 1 net (ratio 313.9 against 200) | r12 |
| utilization, cells and SRAMs over the core | 53% | 48.0% placed, 51.7% final (own check) | r12 |
| die | 8,580,000 to 8,590,000 um2, square | 2930 um square, 8,584,900 um2 | r12 |
| isochronous share in the workload (bench_iso_share_pct) | at least 79% | 83.2% | r12, +test=workload |
| cycle start to IsoReq on the pads | at most 5 SYSCLK cycles | 3 cycles at S100 and S400 | r12, +test=phy_timing |
| coverage of the RTL | 90% lines and branches | 96.8% lines, 95.9% branches | r11 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 95%, survivors 0, 2 and 108 | r12 |

Rows marked r12 come from report.json of r12's `signoff run` at commit 4993f95 and its own checks
(runs/r12_closing.rst); rows marked r11 come from run r11 at commit 13d6074 (runs/r11_release.rst, excerpts in
runs/r11_reports.txt). runs/signoff.csv holds the figures that `signoff run --record` wrote on r12's layout.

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
- In run r12: hold in every mode and corner, the capture outputs, port skew in every mode, fanout, DRC, LVS,
  equivalence, crossings, IR drop, power, gate-level simulation of the bench on the final netlist, the frozen
  2930 um outline and the straps from all eight core supply pads.

### Open

- Setup in func (-0.137 ns, 3 endpoints, r12): from `irx_dbc_sample_index[1]_reg` into `u_irx.pkt_period_q[1]_reg`
  through a string of eight small placement repeaters and three hold delay cells (2.27 ns) that the ECO's hold
  sessions put on the path. The ECO's last setup session estimated +0.050 ns.
- Slew at slow (14 pins, worst 2.649 ns against 2.507 ns) and SRAM input pins at slow against their own 0.595 ns
  (worst 0.654 ns), all within 6% of the limit; capacitance at slow on eight SRAM read data outputs over their own
  64 fF (up to 71.8 fF), which the ECO leaves to the SRAM, and on one register output (306 fF).
- Clock-pin slew (366.24 ps at typical, 4 pins, r12): one leaf buffer of a clock gate's subtree drives two flops
  445 um north and two 280 um south of it. The tree builder leaves a gate's few far-apart flops on one leaf, and
  the ECO's upsizing does not shorten the wire. r11's two pins pass.
- One antenna net (net21752, ratio 313.9 against 200, r12) that the ECO route's two antenna rounds left.
- The bidirectional and tristate pads at 10.29 and 10.25 pF against their delay tables' 10 pF: the requirements'
  10 pF board load plus the pad pin's own capacitance. The layout adds none, and every InOut and TriOut pad of the
  kit ends its tables at 10 pF, so this is the kit's limit.
- The stagger (1.968 ns step at fast, 18.236 ns span at slow in r12; r11 read 1.865 and 18.082), own check. The
  spread of arrivals inside a group leaves no step between the two limits. Three reworks of the tree have missed
  it (doc/design_review.rst L7 and L8), and a trial at global route that takes clock loads off the SRAM crossings
  narrowed stagger group 2 from 0.79 to 0.555 ns but missed both limits too (runs/r12_trials.rst). At global route
  the rest of that group's spread came from clock wires that detour in the channel west of the queue SRAMs.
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
