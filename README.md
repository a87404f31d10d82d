# Piombino

Piombino is an IEEE 1394a isochronous link-layer controller chip in IHP SG13G2. It sits beside a separate 1394a PHY
and moves IEC 61883 isochronous streams between the bus and four byte-wide stream ports (two in, two out), queues
asynchronous packets for a host on SPI, and can act as cycle master. The core runs at 115.2 MHz, the PHY-link
interface and stream ports at SYSCLK (49.152 MHz), and the SPI port at 20 MHz. The chip has 12 SRAMs, a ring of 79
pads, and eight scan chains in four staggered shift groups.

![Routed layout](runs/layout.png)

The picture is the routed layout of run r07 (commit 06bd242): transmit banks in the north corners, receive banks
in the south corners, the queue SRAMs as a two-by-two block in the east middle, and the pad ring with PHY pads on
the north side.

## Status

The design is not signed off. Run r07 took the full-size chip from a clean checkout through synthesis, scan,
clock trees, routing, an ECO on extracted parasitics, the GDS with seal ring and fill, and `signoff run` in every
mode. Its verdict was SIGNOFF FAIL. The failed items were pending rows left from r06 under which nothing failed any
more (antennas, DRC, hold in func and shift, removal in capture) and the record of figures, which no run had made
yet. Every other miss was open under its row. The rows now list r07's misses with their figures, and
runs/signoff.csv holds r07's timing figures. The RTL is frozen (runs/r06_first_full_layout.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock setup at slow with 5% OCV, extracted | 8.680 ns met | -2.254 ns, 13 endpoints, all on scan connections or spi_mosi | r07 |
| hold in func, shift and capture, slow and fast | met | met in func and shift; -0.020 ns at one capture endpoint at fast | r07 |
| capture outputs (8 ns test budget) | met | -0.266 ns, 12 of 36 outputs | r07 |
| insertion, core and SYSCLK, func at slow | at most 3.5 ns | 3.626 ns (own check) | r07 |
| shift stagger at every flop and corner | at least 2.0 ns | 1.919 ns (own check) | r07 |
| chains | within 5% | 1.25%, one port register 252 um from its pad | r07 |
| hold buffers | under 8% of cell area | 2.28% | r07 |
| static IR drop in func (sign-off, 1.0 times the power) | 1.6% (19.2 mV) | 2.85 mV VDD, 2.85 mV VSS (0.24%) | r07 |
| static IR drop in shift at 1.25 times the 50% toggle power | 24 mV per rail | 9.91 mV (own check) | r07 |
| scan shift and memory BIST on the final netlist | pass | pass, 8 chains and 12 SRAMs | r07 |
| gate-level simulation of the bench in sign-off | pass | synthesized netlist passes; final netlist fails test=scan from every start | r07 |
| DRC, LVS | clean | DRC main and density decks clean (extra rules left out), LVS clean | r07 |
| antennas | clean | clean | r07 |
| utilization, cells and SRAMs over the core | 53% | 50.2% placed, 53.7% final | r07 |
| isochronous share in the workload (bench_iso_share_pct) | at least 79% | 83.2% | bench, +test=workload |
| cycle start to IsoReq on the pads | at most 5 SYSCLK cycles | 3 cycles at S100 and S400 | bench, +test=phy_timing |
| coverage of the RTL | 90% lines and branches | passes in r07; 96.7% lines, 95.8% branches in r03 | r07, r03 |
| mutants | 85% of 30, 70% of 20 in control | passes, survivors 0, 2 and 108; 93.3% and 95% in r03 | r07, r03 |

The r07 figures come from `make signoff` in a clean clone. Synthesis to global route ran at commit 9817a25, the
detailed route with the script of 9817a25, and every later stage, sign-off and the own checks at 06bd242
(runs/r07_eco_and_signoff.rst). runs/runs.rst lists every run.

### Closed

- Specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst) and the Murphi models.
- The whole RTL at NUM_CHANNELS = 16, frozen, and the self-checking bench with mutants and coverage in CI.
- The flow from synthesis to GDS and hand-off views (`make signoff`), with the stages per mode, an ECO stage that
  repairs on extracted parasitics, and the project's own checks (`make checks`, doc/plan.rst, Layout checks), each
  seen to fail on its bad input.
- Crossings, equivalence, LVS, power grid, IR drop, scan shift and BIST on the final netlist, and in run r07
  hold in func and shift, removal, antennas, fill density and functional port skew.

### Open

- Setup in func: the ECO repairs func before the test modes, and their hold buffers then stretch paths that func
  also times. All 13 misses are scan connections (SCD pins of chain flops, mostly the first hop from the scan
  input registers, crossings under the 8.68 ns bound in func, and the scan output registers) and spi_mosi into
  the SPI shift register (capture-mode input hold against the late test clock).
  A last func setup session after the test modes, an exception on the SCD pins in func with its reason, or a
  later tester strobe for inputs in capture would each remove them.
- Capture outputs (-0.266 ns) and one capture hold endpoint (-0.020 ns at fast).
- Slew, capacitance and clock-pin slew on nets that still detour around the queue SRAMs (queue write data, BIST
  read data), and the bidirectional and tristate pads, whose delay tables end at 10 pF while the requirements'
  board load is 10 pF before the bond pad wiring. A trial that turns the queue rows to face one channel
  (runs/r08_queue_channel_trial.rst) halves the detours at global route and waits for review of the floorplan.
- Gate-level simulation in sign-off: the final netlist fails test=scan from every start, because the link sends
  no bytes after a grant once reset has been applied with every clock stopped in test mode. The synthesized netlist
  and the RTL pass the same test, and the cause is not yet found.
- The record of figures (runs/signoff.csv, written by `signoff run --record`) holds r07's timing figures from a run
  with --only. A whole run with --record is still to come.
- Port skew in shift (scan port registers in group 0, other port registers in later groups) and in capture.
- Insertion (3.626 ns against 3.5 ns), the smallest stagger step (1.919 ns against 2.0 ns) and one scan port
  register 252 um from its pad (own checks).
- The locked `top_layer` of Metal5 counts the port nets on the TopMetal2 bond pads, while the requirements put the
  pad connections on TopMetal1 and TopMetal2, so that limit misstates them.
- The locked cell limit of 62,000 allows twice the planned 31,000 cells. The chip has 63,584 placed cells in
  r06, 45,115 before buffers and the tree (runs/cell_count.rst).
- The north and south supply pads reach the core ring only through the pad ring's rails; only the east and west
  sides have straps from the ring to the pads.
- The core outline for 53% (2042.40 um by 2044.98 um, die 2930 um square) is stated at RTL freeze, and the layout
  has not moved to it yet.
- The kit's extra DRC rules are left out of sign-off, as a release of this size leaves them out, because they did
  not finish in two hours in run r06.
- Surviving mutants 0, 2 and 108 (the bars allow them): a never-reset read-bank register in `irx_release` and an
  SRAM wrapper's read flag, which the pins cannot show, and a host push condition in `u_aq` that needs two pushes
  in consecutive core cycles, which SPI cannot produce.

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
| `make signoff` | everything above from a clean build, then `signoff run` and `make checks` (hours) |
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
