# Piombino

Piombino is an IEEE 1394a isochronous link-layer controller chip in IHP SG13G2. It sits beside a separate 1394a PHY
and moves IEC 61883 isochronous streams between the bus and four byte-wide stream ports (two in, two out), queues
asynchronous packets for a host on SPI, and can act as cycle master. The core runs at 115.2 MHz, the PHY-link
interface and stream ports at SYSCLK (49.152 MHz), and the SPI port at 20 MHz. The chip has 12 SRAMs, a ring of 79
pads, and eight scan chains in four staggered shift groups.

![Routed layout](runs/layout.png)

The picture is the routed layout of run r21 (commit d92dd2d), equal to that of r18, drawn by `make picture` (flow/picture.py): transmit
banks in the north corners, receive banks in the south corners, the four queue SRAMs in the east middle, the core
supply straps faint, and the pad ring with the PHY pads on the north side.

## Status

The chip is not signed off. Release 1.2 is commit d92dd2d, built by run r21 with one `make signoff` from a clean
clone with an empty build folder (runs/r21_release.rst). It changes the shift clock's waveform: the test program
drives `core_clk` 9.35 ns high in each 20 ns period, within 0.5 ns (8.85 to 9.85 ns), at the centre of the window
that the stagger allows, and the stagger and the shift timing are judged at both ends of that window. It adds the
scan shift simulation with the layout's delays at slow and at fast. The layout equals release 1.1's, because the
high phase moves no decision of the flow. The commits after d92dd2d change only records and documents. The previous
releases are 1.1 (commit cb8e3da, runs r18 and r19, with a 10 ns high phase) and 1.0 (commit 13d6074, run r11,
SIGNOFF FAIL).

The command's verdict on release 1.2 is SIGNOFF OPEN: 28 items passed, and two stayed open under their
pending rows. These two are the only open items of the command:

- The bidirectional and tristate pads drive the 10 pF board load plus their own pin capacitance, 10.29 pF at slow,
  while every such pad of the kit ends its delay tables at 10 pF. Nothing in the layout can change that.
- The command's `top_layer` item counts the 65 port nets whose bond pads are on TopMetal2, where the requirements
  put the pad connections. That row is a tool row, and the own check `routing_layer` stands in.

Setup and hold are met in every mode and corner (func setup +0.074 ns, hold +0.066 ns at fast), and every own
check passes, the shift stagger at both ends of the window and the scan shift with the layout's delays included,
so `make signoff` exits with status 0.

The stagger shifts groups 0 and 1 on the rising edge of the core pad and groups 2 and 3 on its falling edge, so
the high phase lies between groups 0 and 2 at every corner and one delay chain between groups 0 and 1 and between
groups 2 and 3 (doc/plan.rst; trials in runs/stagger_edges_trial.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock setup at slow with 5% OCV, extracted | 8.680 ns met | met, +0.074 ns (`aq_addr[4]_reg` to `ctx_rdata[20]_reg`) | r21 |
| hold in func, shift and capture, slow and fast | met | met, +0.066 ns at fast in capture, +0.071 ns in func, +0.089 ns in shift | r21 |
| capture outputs (8 ns test budget) | met | met, worst +0.964 ns at slow | r21 |
| setup in shift, scan data ports at 8 ns | met | met, worst +0.587 ns at slow (`sout0_data[0]`), the same at both ends of the high-phase window | r21 |
| port skew, registers on port paths | 0.6 ns of the mean | met in every mode (0.244 ns at most; spi_clk 0.419 ns of its 1.5 ns), with the scan port registers listed as clocked apart in shift | r21 |
| clock-pin slew at typical | 150 ps | met, 112 ps | r21 |
| fanout | 8 | met (antenna diodes aside, as the command counts) | r21 |
| slew | Liberty limits | met | r21 |
| capacitance | Liberty limits | 11 pins over in each mode and corner, the pads at their 10 pF tables (open row, the kit's limit) | r21 |
| insertion, core and SYSCLK, func at slow | at most 3.5 ns | 2.973 ns core_clk, 2.787 ns sys_clk (own check) | r21 |
| shift stagger step at every corner, and span, over the high-phase window 8.85 to 9.85 ns | at least 2.0 ns, span at most 18.0 ns | 2.209 ns at fast, step into group 2 2.436 ns at slow at 8.85 ns, span 17.562 ns at slow at 9.85 ns (own check, extracted) | r21 |
| chains | within 5%, port registers within 200 um of their pads | 2.10% (own check; 155 um at most in r11) | r21 |
| hold buffers | under 8% of cell area | 2.16% (own check) | r21 |
| static IR drop in func (sign-off, 1.0 times the power) | 1.6% (19.2 mV) | 2.24 mV on VSS, 1.91 mV on VDD (0.19%) | r21 |
| scan shift and memory BIST on the final netlist | pass | pass, 8 chains (0 mismatches in 12,764 bits) and 12 SRAMs (March C-) | r21 |
| scan shift with the layout's delays (SDF), slow and fast, at 8.85, 9.35 and 9.85 ns | pass | pass, 0 mismatches in 25,492 bits at the pads and 0 wrong in 591,168 cell values at each corner (own check; timing checks not evaluated) | r21 |
| static IR drop in shift at 1.25 times the 50% toggle power | 24 mV per rail | 9.78 mV (own check) | r21 |
| gate-level simulation of the bench in sign-off | pass | 24 of 24 pass | r21 |
| DRC, LVS | clean | clean (extra rules left out), LVS clean | r21 |
| antennas | clean | clean | r21 |
| routing top layer | Metal5 for signals | 65 port nets on the TopMetal2 bond pads (open tool row); no signal wire above Metal5 outside the pads (own check) | r21 |
| utilization, cells and SRAMs over the core | 53% | 48.0% placed, 51.7% final (own check) | r21 |
| die | 8,580,000 to 8,590,000 um2, square | 2930 um square, 8,584,900 um2 | r21 |
| power, workload at typical | no limit (reported) | 50.63 mW (clock 17.74 mW, pads 19.82 mW) | r21 |
| isochronous share in the workload (bench_iso_share_pct) | at least 79% | 83.2% | r21, +test=workload |
| cycle start to IsoReq on the pads | at most 5 SYSCLK cycles | 3 cycles at S100 and S400 | r21, +test=phy_timing |
| coverage of the RTL | 90% lines and branches | 96.8% lines, 95.9% branches | r21 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 95%, survivors 0, 2 and 108 | r21 |

Every row comes from report.json of r21's `signoff run` at commit d92dd2d and its own checks (runs/r21_release.rst,
worst-path excerpts in runs/r21_reports.txt, shift timing over the window in runs/r21_window.txt). Its layout
figures equal r18's to the last digit, because the layout is the same. runs/signoff.csv holds the figures that the
record item compares: its layout figures were written by `signoff run --record` on r16's layout, which r18 and r21
repeat exactly, and a recording run beside r21 changed no line of it.

### Size

The requirements plan about 31,000 cells. The full-load workload runs 16 channels, so NUM_CHANNELS is 16, and at
that size synthesis gives 50,035 cells, of which the command counts 45,155 as logic cells (r18; r11 had 49,873 and
45,009 before the stagger's clock cells changed, and runs/cell_count.rst has r11's counts at 8, 16 and 32 channels).
We take about 45,000 logic cells at NUM_CHANNELS = 16 as the planned
size. The specification's `cells` limit of 62,000 is a ceiling of twice the first estimate, which the synthesized
netlist meets, so it is not a miss.

### Closed

- Specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst, R1 to R13, S1 to S6,
  L1 to L18), the integration guide (doc/integration.rst), the generated pad plan (doc/pad_plan.rst) and the
  Murphi models.
- The whole RTL at NUM_CHANNELS = 16, frozen but for the stagger's clock cells, and the self-checking bench with
  mutants and coverage in CI.
- The flow from synthesis to GDS and hand-off views, with the ECO stages on extracted parasitics, the hand-off
  timing reports (`make reports`) and the project's own checks, each seen to fail on its bad input.
- In run r21: every item of the command but the two open rows below, among them setup and hold in every mode and
  corner, the capture outputs, shift setup, port skew, clock-pin slew, slew, fanout, antennas, DRC, LVS, IR drop,
  gate-level simulation of the bench on the final netlist, equivalence, crossings, structure with the stagger's
  gate latch, power and the record; every own check, among them the stagger's step and span, insertion, chains,
  hold buffers, utilization, scan shift, BIST, xprop and shift IR drop; the frozen 2930 um outline and the straps
  from all eight core supply pads.
- The shift clock's high-phase window (design review R14, L16): the test SDC and the test program take 9.35 ns
  high within 0.5 ns, `stagger_step` judges every step and the span at 8.85, 9.35 and 9.85 ns at every corner and
  fails on r18's tables over a window that reaches 0.1 ns past the layout's limit at each end, and `make reports`
  times shift at both ends (the worst setup and hold do not move).
- The scan shift simulation with the final layout's delays (`scan_shift_sdf`, R15, L18): SDF at slow and fast,
  three passes over the window with the tester's drive and strobe times, every SDF entry annotated; it fails on a
  lockup latch clock made 3 ns late. Icarus evaluates no timing checks, so only the bits that arrive are judged.
- Five of the six exceptions inside one clock that the command leaves to the project are covered by the scan shift
  bench's assertions on the scan flops' and clock gates' test enables and by the SPI host's MISO assertions
  (doc/plan.rst, Timing exceptions).
- `make lint` (Verilator with the kit's cell, pad and SRAM models as libraries) passes with the waivers in
  checks/lint/waivers.vlt, each with its reason (the pads' supply pins left to the layout, the unused clock roots
  1 to 3 that the flow fills, the cycle time fields that a block does not read, the reset in the FIFO's assertions);
  `make lint-case` sees it fail on a bypassed synchronizer. Neither is part of CI.

### Open

- Small margins that hold in r21 but leave little room for a change: func setup +0.074 ns (r15: +0.242 ns) on the
  context read path from `aq_addr[4]_reg`, hold +0.066 ns at fast in capture, and the scan output ports' 0.587 ns
  of their 8 ns shift budget behind the one-cell lead of groups 0 and 1.
- The bidirectional and tristate pads at 10.29 and 10.25 pF against their delay tables' 10 pF: the requirements'
  10 pF board load plus the pad pin's own capacitance. The layout adds none, and every InOut and TriOut pad of the
  kit ends its tables at 10 pF, so this is the kit's limit (open row).
- The command's `top_layer` item counts the 65 port nets on the TopMetal2 bond pads, while the requirements put
  the pad connections on TopMetal2. Its pending row starts with 'tool:', and the own check `routing_layer` (no
  signal or clock wire above Metal5 outside the bond pads and pad cells) stands in.
- The kit's extra DRC rules are left out of sign-off, as a release of this size leaves them out, because they did
  not finish in two hours in run r06.
- Surviving mutants 0, 2 and 108 (the bars allow them): a never-reset read-bank register in `irx_release` and an
  SRAM wrapper's read flag, which the pins cannot show, and a host push condition in `u_aq` that needs two pushes
  in consecutive core cycles, which SPI cannot produce.
- The MISO multicycle from `spi_cs_n` in capture rests on the test program's strobe rule in the integration notes,
  because no bench runs capture with chip select (doc/plan.rst, Timing exceptions).
- The scan shift with the layout's delays judges only the bits that arrive: Icarus evaluates no timing checks,
  applies no COND-specific delays and swallows pulses shorter than a path's delay. Capture and the `scan_en`
  pause without a pad pulse are simulated at zero delay only (runs/scan_shift_sdf.rst).
- The steps into groups 1 and 3 keep 0.209 and 0.317 ns at fast, which the high phase does not move.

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
| `make final` | stagger groups, chains, clock trees, repair by mode, global and detailed route, the ECO on extracted parasitics, and the last ECO on the extracted ECO route |
| `make gds`, `make handoff` | the GDS with seal ring and fill, and the LEF, Liberty, SPEF, SDC and netlists |
| `make signoff` | everything above from a clean build, then `signoff run` beside `make checks`, `make reports` and `make pad-plan`, with the command's output printed last (3 hours 59 minutes at 12 threads in r21) |
| `make reports` | worst paths, port budgets, insertion and skew per mode and corner, and shift at both ends of the high-phase window, each in a session of its own, under build/piombino/reports |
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
