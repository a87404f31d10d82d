# Piombino

Piombino is an IEEE 1394a isochronous link-layer controller chip in IHP SG13G2. It sits beside a separate 1394a PHY
and moves IEC 61883 isochronous streams between the bus and four byte-wide stream ports (two in, two out), queues
asynchronous packets for a host on SPI, and can act as cycle master. The core runs at 115.2 MHz, the PHY-link
interface and stream ports at SYSCLK (49.152 MHz), and the SPI port at 20 MHz. The chip has 12 SRAMs, a ring of 79
pads, and eight scan chains in four staggered shift groups.

![Routed layout](runs/layout.png)

The picture is the routed layout of run r13 (commit f78fe90), drawn by `make picture` (flow/picture.py): transmit
banks in the north corners, receive banks in the south corners, the four queue SRAMs in the east middle, the core
supply straps faint, and the pad ring with the PHY pads on the north side.

## Status

The chip is not signed off. Release 1.0 is commit 13d6074 (run r11), and the latest layout is run r13 at commit
f78fe90: one `make signoff` from a clean clone with an empty build folder, at one commit, without a stop
(runs/r13_closing.rst). Its verdict was SIGNOFF FAIL: 26 checks passed (r12: 24); slack failed on the setup
miss, electrical on its slew row and record on its row for the recorded setup figure, both rows under which nothing
failed, and capacitance and routing stayed open under their rows. Against r12 it removes the clock-pin slew, slew
and antenna misses and seven of the eight SRAM read outputs over their capacitance limit, and raises the worst hold
slack to +0.030 ns; it keeps r12's setup miss on one endpoint (-0.157 ns), three other core outputs (five in the
test modes) now miss capacitance on nets with antenna diodes, and it adds an insertion miss (3.645 ns, own check).
Two pending rows written before the run from the ECO's estimates were wrong (slew, and the recorded setup figure),
and the command fails a row under which nothing fails. The misses are listed below and in signoff/pending with
their figures and causes.

After f78fe90 the ECO gives nets without wires a wire load (the cause of the setup miss) and splits far clock
leaves by copying the leaf buffer instead of adding a stage (the cause of the insertion miss). Both are tested on
r13's routed database in the ECO sessions only and have not been through a routed run. The other commits after
f78fe90 change only the records, the pending list, runs/signoff.csv and this file.

| target | specification | measured | run |
|---|---|---|---|
| core clock setup at slow with 5% OCV, extracted | 8.680 ns met | -0.157 ns, 1 endpoint behind hold delay cells | r13 |
| hold in func, shift and capture, slow and fast | met | met, worst +0.030 ns (func and capture, fast) | r13 |
| capture outputs (8 ns test budget) | met | met, worst +0.349 ns at slow | r13 |
| setup in shift, scan data ports at 8 ns | met | met, worst +1.012 ns at slow | r13 |
| port skew, registers on port paths | 0.6 ns of the mean | met in every mode (0.302 ns in capture), with the scan port registers listed as clocked apart in shift | r13 |
| clock-pin slew at typical | 150 ps | met | r13 |
| fanout | 8 | met (antenna diodes aside, as the command counts) | r13 |
| slew | Liberty limits | met | r13 |
| capacitance | Liberty limits | 15 pins over at slow in func: 11 pads at their 10 pF tables, one SRAM output, three gate or register outputs | r13 |
| insertion, core and SYSCLK, func at slow | at most 3.5 ns | 3.645 ns, core_clk (own check) | r13 |
| shift stagger step at every corner, and span | at least 2.0 ns, span at most 18.0 ns | 1.917 ns at fast, span 18.220 ns at slow (own check) | r13 |
| chains | within 5%, port registers within 200 um of their pads | 2.90% (own check; 155 um at most in r11) | r13 |
| hold buffers | under 8% of cell area | 2.73% (own check) | r13 |
| static IR drop in func (sign-off, 1.0 times the power) | 1.6% (19.2 mV) | 2.42 mV on VSS, 2.10 mV on VDD (0.20%) | r13 |
| scan shift and memory BIST on the final netlist | pass | pass, 8 chains (0 mismatches in 12,796 bits) and 12 SRAMs (March C-) | r13 |
| static IR drop in shift at 1.25 times the 50% toggle power | 24 mV per rail | 9.03 mV (own check) | r13 |
| gate-level simulation of the bench in sign-off | pass | 24 of 24 pass | r13 |
| DRC, LVS | clean | clean (extra rules left out), LVS clean | r13 |
| antennas | clean | clean | r13 |
| utilization, cells and SRAMs over the core | 53% | 48.0% placed, 51.8% final (own check) | r13 |
| die | 8,580,000 to 8,590,000 um2, square | 2930 um square, 8,584,900 um2 | r13 |
| isochronous share in the workload (bench_iso_share_pct) | at least 79% | 83.2% | r13, +test=workload |
| cycle start to IsoReq on the pads | at most 5 SYSCLK cycles | 3 cycles at S100 and S400 | r13, +test=phy_timing |
| coverage of the RTL | 90% lines and branches | 96.8% lines, 95.9% branches | r13 |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 95%, survivors 0, 2 and 108 | r13 |

Rows marked r13 come from report.json of r13's `signoff run` at commit f78fe90 and its own checks
(runs/r13_closing.rst, excerpts in runs/r13_reports.txt). runs/signoff.csv holds r13's layout figures, renewed by
`signoff run --record` with `--only` the layout's checks on r13's layout; its bench, size and synthesis figures are
r12's, whose RTL and bench are r13's.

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
- In run r13: hold in every mode and corner, the capture outputs, port skew in every mode, clock-pin slew, slew,
  fanout, antennas, DRC, LVS, IR drop, gate-level simulation of the bench on the final netlist, equivalence, crossings, power, the frozen 2930 um outline and the straps from all
  eight core supply pads.

### Open

- Setup in func (-0.157 ns, 1 endpoint, r13): from `irx_dbc_sample_index[1]_reg` into `u_irx.pkt_period_q[1]_reg`
  through eight small placement repeaters and three hold delay cells of the test-mode ECO sessions. The ECO's last
  setup session timed the hold cells' new nets with their pins' capacitance only (0.003 pF against 0.026 pF
  routed), because a net made in an earlier session has no wires and no SPEF entry, and read +0.26 ns on the path.
  The ECO now gives such nets a wire load; this is not yet through a routed run.
- Insertion (3.645 ns against 3.5 ns at `u_itx.u_builder.packet_max_blocks[4]_reg`, own check, r13; r12 3.411 ns):
  the ECO split four far-spread clock leaves with a new buffer in front of each group, one stage more. It now copies
  the leaf buffer instead (estimated 3.503 ns with the 5% derate); not yet through a routed run.
- Capacitance at slow on four core pins (r13): `_53380_/Y` 332 fF, `rx_wr_data[12]_reg/Q` 317 fF and
  `irx_bist_rdata[1]_reg/Q` 302 fF against 300 fF, and `A_DOUT[3]` of `u_irx.u_bank1` 66.1 fF against 64 fF, on
  nets that the ECO left under 92% of the limit and that the ECO route's antenna rounds loaded with diodes; in
  shift and capture also the inverters that drive `u_pads.scan_data_in[5]` and `[7]` (344 and 347 fF), whose
  nets func holds constant.
- r13's verdict also counts two pending rows that were written from the ECO's estimates before the run and under
  which nothing failed (slew, and the recorded setup figure). The pending list now holds r13's misses only.
- The bidirectional and tristate pads at 10.29 and 10.25 pF against their delay tables' 10 pF: the requirements'
  10 pF board load plus the pad pin's own capacitance. The layout adds none, and every InOut and TriOut pad of the
  kit ends its tables at 10 pF, so this is the kit's limit.
- The stagger (1.917 ns step at fast, 18.220 ns span at slow in r13; r12 read 1.968 and 18.236), own check. The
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
| `make signoff` | everything above from a clean build, then `signoff run` beside `make checks`, `make reports` and `make pad-plan`, with the command's output printed last (about 5 hours at 12 threads, r13) |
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
