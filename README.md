# Piombino

Piombino is an IEEE 1394a isochronous link-layer controller chip in IHP SG13G2. It sits beside a separate 1394a PHY
and moves IEC 61883 isochronous streams between the bus and four byte-wide stream ports (two in, two out), queues
asynchronous packets for a host on SPI, and can act as cycle master. The core runs at 115.2 MHz, the PHY-link
interface and stream ports at SYSCLK (49.152 MHz), and the SPI port at 20 MHz. The chip has 12 SRAMs, a ring of 79
pads, and eight scan chains in four staggered shift groups.

![Routed layout](runs/layout.png)

The picture is the routed layout of run r14 (commit 97b1bd7), drawn by `make picture` (flow/picture.py): transmit
banks in the north corners, receive banks in the south corners, the four queue SRAMs in the east middle, the core
supply straps faint, and the pad ring with the PHY pads on the north side.

## Status

The chip is not signed off. Release 1.0 is commit 13d6074 (run r11), and the latest layout is run r14 at commit
97b1bd7: one `make signoff` from a clean clone with an empty build folder, at one commit, without a stop
(runs/r14_closing.rst). Its verdict was SIGNOFF FAIL: 26 checks passed (r13: 26); slack failed on one scan hop that
misses hold by 0.018 ns at fast in func, shift and capture, and capacitance (the pads, and one SRAM read output),
routing (the tool row) and record (r13's recorded setup figure) stayed open under their rows. Against r13 it meets
func setup (+0.242 ns, r13 -0.157 ns), removes the capacitance misses on core pins but one, and meets insertion
(3.480 ns, own check); the stagger still misses (own check).

After 97b1bd7 the flow ends with a last ECO on the routed database: the ECO route is extracted again, hold is
repaired in each mode on those parasitics, what is still over a slew or capacitance limit is buffered, and the
changed nets are routed. Run on r14's ECO route in a build folder of its own (at 13a63b5's flow), its functional
session buffered the SRAM read output at its pin and put one hold buffer on the hop, the shift and capture sessions
found nothing to repair, the route of the four changed nets ended with no violation and no antenna over its ratio,
and the flow's extracted report then read setup at slow +0.242 ns, hold at fast +0.048 ns and no core pin over a
slew or capacitance limit; sessions of the timer on that final database and extraction read hold at fast +0.05 ns in
func and capture and +0.06 ns in shift. None of this has been through `make signoff` or the command. The other
commits after 97b1bd7 change only the records, the pending list, runs/signoff.csv and this file.

| target | specification | measured | run |
|---|---|---|---|
| core clock setup at slow with 5% OCV, extracted | 8.680 ns met | met, +0.242 ns (SRAM read into `irx_bist_rdata[62]_reg`) | r14 |
| hold in func, shift and capture, slow and fast | met | -0.018 ns at fast in each mode, 1 endpoint (scan hop into `u_regs.cycle_time[8]_reg/SCD`) | r14 |
| capture outputs (8 ns test budget) | met | met, worst +0.578 ns at slow | r14 |
| setup in shift, scan data ports at 8 ns | met | met, worst +0.983 ns at slow | r14 |
| port skew, registers on port paths | 0.6 ns of the mean | met in every mode (0.307 ns at most), with the scan port registers listed as clocked apart in shift | r14 |
| clock-pin slew at typical | 150 ps | met | r14 |
| fanout | 8 | met (antenna diodes aside, as the command counts) | r14 |
| slew | Liberty limits | met | r14 |
| capacitance | Liberty limits | 12 pins over in each mode and corner: 11 pads at their 10 pF tables, and `A_DOUT[1]` of `u_irx.u_bank1` at 83.1 fF against 64 fF at slow | r14 |
| insertion, core and SYSCLK, func at slow | at most 3.5 ns | 3.480 ns, core_clk (own check) | r14 |
| shift stagger step at every corner, and span | at least 2.0 ns, span at most 18.0 ns | 1.924 ns at fast, span 18.234 ns at slow (own check) | r14 |
| chains | within 5%, port registers within 200 um of their pads | 2.90% (own check; 155 um at most in r11) | r14 |
| hold buffers | under 8% of cell area | 2.74% (own check) | r14 |
| static IR drop in func (sign-off, 1.0 times the power) | 1.6% (19.2 mV) | 2.43 mV on VSS, 2.10 mV on VDD (0.20%) | r14 |
| scan shift and memory BIST on the final netlist | pass | pass, 8 chains (0 mismatches in 12,796 bits) and 12 SRAMs (March C-) | r14 |
| static IR drop in shift at 1.25 times the 50% toggle power | 24 mV per rail | 9.61 mV (own check) | r14 |
| gate-level simulation of the bench in sign-off | pass | 24 of 24 pass | r14 |
| DRC, LVS | clean | clean (extra rules left out), LVS clean | r14 |
| antennas | clean | clean | r14 |
| utilization, cells and SRAMs over the core | 53% | 48.0% placed, 51.9% final (own check) | r14 |
| die | 8,580,000 to 8,590,000 um2, square | 2930 um square, 8,584,900 um2 | r14 |
| isochronous share in the workload (bench_iso_share_pct) | at least 79% | 83.2% | r14, +test=workload |
| cycle start to IsoReq on the pads | at most 5 SYSCLK cycles | 3 cycles at S100 and S400 | r14, +test=phy_timing |
| coverage of the RTL | 90% lines and branches | 96.8% lines, 95.9% branches | r14 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 95%, survivors 0, 2 and 108 | r14 |

Rows marked r14 come from report.json of r14's `signoff run` at commit 97b1bd7 and its own checks
(runs/r14_closing.rst, excerpts in runs/r14_reports.txt). runs/signoff.csv holds r14's layout figures, renewed by
`signoff run --record` with `--only` the layout's checks on r14's layout; its bench, size and synthesis figures are
r12's, whose RTL and bench are r14's.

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
- In run r14: func setup, the capture outputs, shift setup, port skew in every mode, clock-pin slew, slew, fanout,
  insertion (own check), antennas, DRC, LVS, IR drop, gate-level simulation of the bench on the final netlist,
  equivalence, crossings, power, the frozen 2930 um outline and the straps from all eight core supply pads.

### Open

- Hold (-0.018 ns at fast in func, shift and capture, 1 endpoint, r14): the scan hop from `phy_req_addr[0]_reg/Q`
  into `u_regs.cycle_time[8]_reg/SCD`, whose capture clock passes a copy of a clock leaf buffer that the ECO put at
  the centre of a far group of registers. The wire to the copy is new in the ECO and in no SPEF, so the ECO
  sessions read the hop at +0.053 ns; routed it takes 0.119 ns at fast. The flow now ends with a last ECO on the
  extracted ECO route (hold in each mode, then the changed nets routed), which in a trial on r14's ECO route met
  hold in every mode at fast (+0.05 ns, see Status); not yet through `make signoff`.
- Capacitance at `A_DOUT[1]` of `u_irx.u_bank1` (83.1 fF against 64 fF at slow, r14): the ECO's last setup repair
  upsized the buffer that this output drives 220 um away after the session's electrical repair. The last ECO now
  buffers such an output at its pin, which in the same trial left no core pin over its limit. r13's other core pins over their capacitance
  limit (nets that the ECO route laid anew up to 3.1 times their half perimeter, and nets that toggle only in the
  test modes) pass in r14.
- Insertion passes with 20 ps to spare (3.480 ns, r14): the latest register sits behind a copied leaf buffer whose
  new input wire the ECO's estimate leaves out.
- The bidirectional and tristate pads at 10.29 and 10.25 pF against their delay tables' 10 pF: the requirements'
  10 pF board load plus the pad pin's own capacitance. The layout adds none, and every InOut and TriOut pad of the
  kit ends its tables at 10 pF, so this is the kit's limit.
- The stagger (1.924 ns step at fast, 18.234 ns span at slow in r14; r13 read 1.917 and 18.220), own check. The
  spread of arrivals inside a group leaves no step between the two limits. Three reworks of the tree have missed
  it (doc/design_review.rst L7 and L8), and a trial at global route that takes clock loads off the SRAM crossings
  narrowed stagger group 2 from 0.79 to 0.555 ns but missed both limits too (runs/r12_trials.rst). In r14 the
  stagger delay between group edges is 2.4 times longer at slow than at fast, while the two limits with r14's
  spreads allow at most 2.25 times, so a stagger delay of the present kind can meet only one of the two.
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
| `make final` | stagger groups, chains, clock trees, repair by mode, global and detailed route, the ECO on extracted parasitics, and the last ECO on the extracted ECO route |
| `make gds`, `make handoff` | the GDS with seal ring and fill, and the LEF, Liberty, SPEF, SDC and netlists |
| `make signoff` | everything above from a clean build, then `signoff run` beside `make checks`, `make reports` and `make pad-plan`, with the command's output printed last (about 4.5 hours at 12 threads in r14, before the last ECO stage, whose trial on r14 took 15 minutes more) |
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
