# Piombino

Piombino is an IEEE 1394a isochronous link-layer controller chip in IHP SG13G2. It sits beside a separate 1394a PHY
and moves IEC 61883 isochronous streams between the bus and four byte-wide stream ports (two in, two out), queues
asynchronous packets for a host on SPI, and can act as cycle master. The core runs at 115.2 MHz, the PHY-link
interface and stream ports at SYSCLK (49.152 MHz), and the SPI port at 20 MHz. The chip has 12 SRAMs, a ring of 79
pads, and eight scan chains in four staggered shift groups.

![Routed layout](runs/layout.png)

The picture is the routed layout of run r06 (commit d735c8b): transmit banks in the north corners, receive banks
in the south corners, the queue SRAMs as a two-by-two block in the east middle, and the pad ring with PHY pads on
the north side.

## Status

The design is not signed off. Run r06 took the full-size chip from a clean checkout through synthesis, scan,
clock trees, routing, the GDS with seal ring and fill, and `signoff run` in every mode. The run was stopped after
2 h 23 min of sign-off with the kit's extra DRC rules unfinished on two tiles, so it printed no verdict, and other
checks had already failed. Every miss stands in signoff/pending with its figure. The RTL is frozen (runs/r06_first_full_layout.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock setup at slow with 5% OCV, extracted | 8.680 ns met | -3.89 ns, 88 endpoints | r06 |
| hold in func, shift and capture, slow and fast | met | -0.02 ns func, -1.45 ns shift, -2.20 ns capture | r06 |
| capture outputs (8 ns test budget) | met | -1.32 ns | r06 |
| insertion, core and SYSCLK, func at slow | at most 3.5 ns | 4.065 ns (own check) | r06 |
| shift stagger at every flop and corner | at least 2.0 ns | 1.405 ns (own check) | r06 |
| chains | within 5% | 1.25%, one port register 252 um from its pad | r06 |
| hold buffers | under 8% of cell area | 3.53% | r06 |
| static IR drop in func (sign-off, 1.0 times the power) | 1.6% (19.2 mV) | 2.99 mV VDD, 2.36 mV VSS | r06 |
| static IR drop in shift at 1.25 times the 50% toggle power | 24 mV per rail | 11.12 mV (own check) | r06 |
| scan shift and memory BIST on the final netlist | pass | pass, 8 chains and 12 SRAMs | r06 |
| DRC, LVS | clean | LVS clean; DRC fails on fill density, extra rules unfinished on two tiles | r06 |
| antennas | clean | one net at ratio 206.5 of 200 | r06 |
| utilization, cells and SRAMs over the core | 53% | 50.2% placed, 55.4% final | r06 |
| isochronous share in the workload (bench_iso_share_pct) | at least 79% | 83.2% | bench, +test=workload |
| cycle start to IsoReq on the pads | at most 5 SYSCLK cycles | 3 cycles at S100 and S400 | bench, +test=phy_timing |
| coverage of the RTL | 90% lines and branches | passes in r06; 96.7% lines, 95.8% branches in r03 | r06, r03 |
| mutants | 85% of 30, 70% of 20 in control | passes, survivors 0, 2 and 108; 93.3% and 95% in r03 | r06, r03 |

The r06 figures come from `make signoff` in a clean clone. Its layout stages ran at commit d735c8b, and its
sign-off configuration and own checks at 4d3b3f8. runs/runs.rst lists every run.

### Closed

- Specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst) and the Murphi models.
- The whole RTL at NUM_CHANNELS = 16, frozen, and the self-checking bench with mutants and coverage in CI.
- The flow from synthesis to GDS and hand-off views (`make signoff`), with the stages per mode, and the project's
  own checks (`make checks`, doc/plan.rst, Layout checks), each seen to fail on its bad input.
- Crossings, equivalence, LVS, power grid, IR drop, scan shift and BIST on the final netlist.

### Open

- Setup, slew and clock slew: nets with pins on both sides of the queue SRAM block detour through the congested
  centre in global route (2.8 mm of route for 0.44 mm) and stay unbuffered.
- Hold after extraction, capture outputs and capture hold: no ECO repairs on extracted parasitics yet, and the
  r06 tree balances capture poorly. The reworked tree of run r05 (commit 84f7492) brings insertion to 3.53 ns at the tree stage and
  balances capture. Taken through detailed route, it gave -2.16 ns of setup, -0.28 ns at the capture outputs and
  met port skew in func in the sign-off timing group, with shift hold at -2.71 ns. It is the tree of the next
  layout.
- Gate-level simulation in sign-off failed from random starts because the bench judged outputs before reset. The
  bench is fixed (commit bfb3c15) and passes from those starts on RTL, and has not been run on the netlists.
- Fill misses the kit's minimum GatPoly and Metal2 densities, and one antenna net is left.
- The locked `top_layer` of Metal5 counts the port nets on the TopMetal2 bond pads, while the requirements put the
  pad connections on TopMetal1 and TopMetal2, so that limit misstates them.
- The locked cell limit of 62,000 allows twice the planned 31,000 cells. The chip has 63,584 placed cells,
  45,115 before buffers and the tree (runs/cell_count.rst).
- The north and south supply pads reach the core ring only through the pad ring's rails; only the east and west
  sides have straps from the ring to the pads.
- The core outline for 53% (2042.40 um by 2044.98 um, die 2930 um square) is stated at RTL freeze, and the layout
  has not moved to it yet.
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
| `make final` | stagger groups, chains, clock trees, repair by mode, global and detailed route |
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
