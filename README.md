# Piombino

Piombino is an IEEE 1394a isochronous link-layer controller chip in IHP SG13G2. It sits beside a separate 1394a PHY
and moves IEC 61883 isochronous streams between the bus and four byte-wide stream ports (two in, two out), queues
asynchronous packets for a host on SPI, and can act as cycle master. The core runs at 115.2 MHz, the PHY-link
interface and stream ports at SYSCLK (49.152 MHz), and the SPI port at 20 MHz. The chip has 12 SRAMs, a ring of 79
pads, and eight scan chains in four staggered shift groups.

![Routed layout](runs/layout.png)

The picture is the routed final layout of run r33 (release 1.5 with all of its mends, commit a9cd1e6), drawn by
`make picture` (flow/picture.py): transmit banks in the north corners, receive banks in the
south corners, the four queue SRAMs in the east middle, the core supply straps faint, and the pad ring with the
PHY pads on the north side.

## Status

The chip is not signed off. The last signed-off layout is release 1.4 (commit eb75681, run r24, SIGNOFF OPEN under
the two rows that every release keeps, below). The RTL at this commit is release 1.5 with all of its mends. Its RTL
last changed at commit a9cd1e6, where an output port ends a block that a BIST start cut once its FIFO stays empty,
so that an isochronous reset written after the run no longer waits for the rest of that block. The commits after
it change the bench, documents and run records only. Its layout run r33 (`make signoff FLOW_THREADS=12 JOBS=8`
from a clean clone at a9cd1e6, runs/r33_release.rst) ran through the ECO routes to its final database with 0 routing violations and 0 antenna
violations, where the flow's own timing read functional setup at +0.262 ns at slow and hold at +0.035 ns at fast
on the extracted final route. Its GDS and hand-off views were written, and its sign-off was still running when
this commit was made, so release 1.5 has no sign-off verdict yet. The command's items that had ended by then
passed (design, size, structure, crossings, equiv, antenna, bench, parasitics, grid, slack, corners, placement),
and electrical was open only under the kept rows; the slack item's reports give functional setup +0.262 ns at
slow and hold +0.034 ns at fast (shift) as the worst. Two own checks fail on it, `insertion_delay`
(3.633 ns against 3.5 ns) and `stagger_step` (1.889 ns against 2.0 ns at fast), as Open says.

Run r32 (commit b84f83f, release 1.5 without the last mend) stopped in its first ECO session because the ECO
stages' check of the timer's warnings deleted the stage database whenever that session had taken out no hold
cell; commit a9cd1e6 mends the check (runs/r32_release.rst, runs/r33_release.rst). Its build folder was lost with
the machine.

The last layout that finished before r33 is run r30's (commit 189125c, release 1.5 before its last five mends),
through the ECO routes, the GDS and the hand-off views, with every mode met on its extracted ECO route (functional
setup +0.179 ns at slow, hold +0.043 ns at fast in capture). Its build folder was lost with the machine before its
sign-off ran, so it has no verdict (runs/r30_release.rst).

Run r29 laid out release 1.5's RTL as it was before its last three mends (commit 654d896, its ECO stages at
552a04b and the rest at fa7a3a0, which changes documents only) and ran to the command's sign-off: SIGNOFF FAIL,
24 items passed, failed `crossings`, `slack` and `record`, open only under the two kept rows, with every own
check passed and functional setup met at +0.043 ns. `record` fails
because runs/signoff.csv holds release 1.2's figures. `crossings` found 10 NODE_ID hold flops that synthesis had
renamed, which this RTL mends, and `slack` the capture output `sin0_ready` 0.272 ns short, behind a hold cell of
the capture ECO session, which now may not break capture setup (runs/r29_release.rst).

Release 1.4 is commit eb75681, built by run r24 (runs/r24_release.rst), one `make signoff FLOW_THREADS=12 JOBS=8`
from a clean clone. At that commit `make signoff` builds release 1.2's layout, applies release 1.3's NO-DATA FDF ECO
(doc/eco.rst) and then the strap stage (doc/straps.rst), which draws the eight pad straps again in two fingers so
that no TopMetal shape outside the pads needs a slit. The command's verdict on release 1.4 was SIGNOFF OPEN, 29
items passed, `frozen`, `equiv`, goals and record among them, and open only under the two rows that every release
keeps:

- The bidirectional and tristate pads drive the 10 pF board load plus their own pin capacitance, 10.29 pF at slow,
  while every such pad of the kit ends its delay tables at 10 pF. Nothing in the layout can change that.
- The command's `top_layer` item counts the 65 port nets whose bond pads are on TopMetal2, where the requirements
  put the pad connections. That row is a tool row, and the own check `routing_layer` stands in.

The kit's extra DRC rules finished for the first time on release 1.4's layout, with 0 markers in every part (4 h
21 min, slit part 0 markers where release 1.3 had 16). The build folder of r24 was lost with its machine before
its record was written, so the record gives the figures read while the run went, and it says what was not seen:
the current density check's verdict on the 1.4 layout and the exit status of `make signoff`.

Release 1.5 mends RTL faults found in verification. Each has a directed test in the bench that fails on release
1.4's RTL and passes on this one, and the cases of the isochronous BIST cut, the stream-output cut, the drop
engine's DBC and the scan fail on the RTL of commit b723720 as well (runs/r32_release.rst gives their lines), and
the case of an isochronous reset after a stream-output cut fails on the RTL of afb6a95 (runs/r33_release.rst):

- asynchronous receive room by packet size, transmit queues without a packet limit, outcomes during a push, queues
  and regions after BIST, register reads and the PHY_ACCESS format, link and bus resets of a PHY access and of
  LREQ, held IsoReq grants, SYT with long transfer delays, PORT for transmit contexts, whole packets and blocks at
  an isochronous reset, the cycle master's offset and rst_n in an SPI frame;
- the five-cycle IsoReq after a round that the bus did not carry in full: the timer load adds the time since the
  cycle start's speed code, a stale round's begun packet is cut short while its first word is still in the
  transmit FIFO, and a dropped context releases its blocks by count;
- the five-cycle IsoReq after a stalled round at S400, whose cycle start ends about 22 SYSCLK cycles after the
  cycle begin: the link holds a stale first word six cycles instead of 16, and a drop engine beside the builder
  drops the stale round's later contexts while the next round begins at once (3 cycles with 2 and 16 contexts,
  5 in the data-CRC case, against 10 and 29 to 31 before);
- a packet being read from the memories when BIST starts ends short with a wrong CRC, instead of going out under
  good CRCs with words that the BIST wrote: an asynchronous packet whose quadlets are still being read from its
  queue, and an isochronous packet whose header has been built and whose data CRC has not, which leaves its
  context's DBC unchanged; a block being moved to a stream output ends short there, and the output port ends
  it once its FIFO stays empty, so neither the isochronous reset after the run nor a later one waits for it;
- the drop engine takes the context's DBC with a sample, so a packet dropped before its context's first build
  after a CTX_CIP0 write advances the host's DBC by its blocks, where the update was discarded before;
- the packet builder's scan jumps to the next transmit context instead of stepping one context a core cycle from
  context 0, so the IsoReq start bit comes 3 SYSCLK cycles after the cycle start's last byte with only contexts
  11 and 15 or 14 and 15 enabled (up to 6 and 7 before);
- packets cut by an isochronous reset are dropped up to the reset's abort marker, whatever the timing of a link
  reset written with it;
- register, fair and priority requests wait for the ImmReq of a packet to this node;
- each output port has its own release lane, so a due block never waits for a block of the other port;
- transmit and receive contexts disabled and enabled again while a packet or block of theirs is still moving
  end with an empty region, and only what comes after the re-enable is sent.

NODE_ID's crossing is mended too but has no pin-level test (see Open); its held word is kept as its difference
from the reset value, so that its flops keep their names, which the crossing list needs. On this RTL the
command's design, bench, coverage and mutants groups pass (coverage 96.7% of lines and 95.3% of branches,
mutants 93.3% and 95% in control with survivors 0, 1 and 94, in a clean-clone run of the CI script at commit
06062d6 with an empty HOME, whose bench runs took 106 s beside r33's global route). The RTL also
takes release 1.3's NO-DATA FDF change, which releases 1.3 and 1.4 applied as a patch, and the flow's grid stage
draws the pad straps in fingers itself, so `make signoff` at this commit lays the RTL out from synthesis and signs
off its own final layout (signoff/piombino.toml).

The ECO stages of releases 1.3 and 1.4 (eco/) stay in the tree, outside the build and CI: `make eco-signoff` runs
release 1.3 at commit e9b89ea and `make signoff` runs release 1.4 at commit eb75681. The new layout does not need
them.

The previous releases are 1.3 (commit e9b89ea, run r23), 1.2 (commit d92dd2d, run r21), 1.1 (commit cb8e3da, runs
r18 and r19) and 1.0 (commit 13d6074, run r11, SIGNOFF FAIL).

The stagger shifts groups 0 and 1 on the rising edge of the core pad and groups 2 and 3 on its falling edge, so
the high phase lies between groups 0 and 2 at every corner and one delay chain between groups 0 and 1 and between
groups 2 and 3 (doc/plan.rst; trials in runs/stagger_edges_trial.rst).

The table gives release 1.4's figures, which are release 1.3's wherever the straps do not reach. Release 1.5 has
no sign-off figures yet; its bench, coverage and mutant figures are given above, and the flow's own readings of
r33's layout, which the sign-off has not judged, are in runs/r33_release.rst.

| target | specification | measured | run |
|---|---|---|---|
| NO-DATA FDF (release 1.3) | FDF 0xFF in empty AM824 packets, the context's FDF otherwise | bench: three cases in `test=contexts` pass on the patched RTL and fail on release 1.2's; three planted faults of the condition caught | r23; release 1.2's RTL in r22 |
| ECO change | filler sites only, no cell moved, only touched nets routed | 15 cells (137.9 um2), 0 moved, 36 nets rerouted, `frozen` and goals pass, paths through the new cells +4.156 ns setup at slow, +0.255 ns hold at fast | r23 |
| core clock setup at slow with 5% OCV, extracted | 8.680 ns met | met, +0.056 ns (`aq_addr[4]_reg` to `ctx_rdata[20]_reg`, 0.018 ns less than r21 by coupling to the ECO's nets) | r23 |
| hold in func, shift and capture, slow and fast | met | met, +0.066 ns at fast in capture, +0.071 ns in func, +0.089 ns in shift | r23 |
| capture outputs (8 ns test budget) | met | met, worst +0.964 ns at slow | r23 |
| setup in shift, scan data ports at 8 ns | met | met, worst +0.587 ns at slow (`sout0_data[0]`), the same at both ends of the high-phase window | r23 |
| port skew, registers on port paths | 0.6 ns of the mean | met in every mode (0.244 ns at most; spi_clk 0.419 ns of its 1.5 ns), with the scan port registers listed as clocked apart in shift | r21 |
| clock-pin slew at typical | 150 ps | met, 112 ps | r23 |
| fanout | 8 | met (antenna diodes aside, as the command counts) | r23 |
| slew | Liberty limits | met | r23 |
| capacitance | Liberty limits | 11 pins over in each mode and corner, the pads at their 10 pF tables (open row, the kit's limit) | r23 |
| insertion, core and SYSCLK, func at slow | at most 3.5 ns | 2.982 ns core_clk, 2.787 ns sys_clk (own check) | r23 |
| shift stagger step at every corner, and span, over the high-phase window 8.85 to 9.85 ns | at least 2.0 ns, span at most 18.0 ns | 2.209 ns at fast, step into group 2 2.436 ns at slow at 8.85 ns, span 17.562 ns at slow at 9.85 ns (own check, extracted) | r21 |
| chains | within 5%, port registers within 200 um of their pads | 2.10% (own check; 155 um at most in r11) | r23 |
| hold buffers | under 8% of cell area | 2.16% (own check) | r23 |
| pad straps | no TopMetal shape outside the pads wider than 30 um without a slit | two 17 um fingers with a 6 um gap on TopMetal1 and TopMetal2 at every core supply pad; slit part of the extra rules 0 markers | r24 |
| static IR drop in func (sign-off, 1.0 times the power) | 1.6% (19.2 mV) | 2.56 mV on VSS, 2.18 mV on VDD (0.21%) | r24 |
| supply current density against the kit's DC limits (own check) | below the limit on every segment and via | worst 0.291 of the limit (shift, VSS, Metal1), straps at most 0.192, on the strap stage's trial layout; r24's own verdict not seen | trial of r24's DEF |
| scan shift and memory BIST on the final netlist | pass | pass, 8 chains (0 mismatches in 12,764 bits) and 12 SRAMs (March C-) | r23 |
| scan shift with the layout's delays (SDF), slow and fast, at 8.85, 9.35 and 9.85 ns | pass | pass, 0 mismatches in 25,492 bits at the pads and 0 wrong in 591,168 cell values at each corner (own check; timing checks not evaluated) | r23 |
| static IR drop in shift at 1.25 times the 50% toggle power | 24 mV per rail | 11.10 mV on VSS, 6.88 mV on VDD (own check) | r24 |
| gate-level simulation of the bench in sign-off | pass | 24 of 24 pass | r23 |
| DRC, LVS | clean | clean with the main and density rules, LVS clean; the kit's extra rules 0 markers in every part, on the strap stage's trial GDS of r24's DEF | r24 |
| antennas | clean | clean | r23 |
| routing top layer | Metal5 for signals | 65 port nets on the TopMetal2 bond pads (open tool row); no signal wire above Metal5 outside the pads (own check) | r23 |
| utilization, cells and SRAMs over the core | 53% | 48.0% placed, 51.7% final (own check) | r23 |
| die | 8,580,000 to 8,590,000 um2, square | 2930 um square, 8,584,900 um2 | r23 |
| power, workload at typical | no limit (reported) | 50.63 mW (clock 17.74 mW, pads 19.82 mW) | r23 |
| isochronous share in the workload (bench_iso_share_pct) | at least 79% | 83.2% | r23, +test=workload |
| cycle start to IsoReq on the pads | at most 5 SYSCLK cycles | 3 cycles at S100 and S400 | r23, +test=phy_timing |
| coverage of the RTL | 90% lines and branches | 96.8% lines, 95.9% branches | r23, patched RTL |
| mutants | 85% of 30, 70% of 20 in control | 93.3% and 95%, survivors 0, 2 and 108 | r23, patched RTL |

Rows marked r24 were read from r24's reports while the run went (runs/r24_release.rst). Rows marked r23 come from report.json of r23's `signoff run` of the ECO configuration at commit e9b89ea and its own
checks on the ECO layout (runs/r23_release.rst, worst-path excerpts in runs/r23_reports.txt, shift over the window
in runs/r23_window.txt), which equal r22's (runs/r22_release.rst). Rows marked r21 were not re-read in r22 or r23
(port skew and the stagger rows); they come from r21's run at commit d92dd2d (runs/r21_release.rst,
runs/r21_window.txt), whose layout is the ECO's base, and the stagger check on the ECO layout in r22 and r23 gave
the same 2.209 ns and 17.562 ns. runs/signoff.csv holds the figures that the record item compares: those of the base
configuration were written by `signoff run --record` on r16's layout, which r18 and r21 repeat exactly, and those of
the ECO configuration by a recording run on the ECO layout of a trial on r21's database, whose route and final DEF
equal r22's and r23's.

### Size

The requirements plan about 31,000 cells. The full-load workload runs 16 channels, so NUM_CHANNELS is 16, and at
that size synthesis gives 50,035 cells, of which the command counts 45,155 as logic cells (r18; r11 had 49,873 and
45,009 before the stagger's clock cells changed, and runs/cell_count.rst has r11's counts at 8, 16 and 32 channels).
Release 1.5's RTL gave 55,259 cells, 49,616 without buffers (`make synth` at commit 643584f), before the drop
engine, which brings the synthesis report to 58,401 (r30 at 189125c).
We take about 45,000 logic cells at NUM_CHANNELS = 16 as the planned
size. The specification's `cells` limit of 62,000 is a ceiling of twice the first estimate, which the synthesized
netlist meets, so it is not a miss.

### Closed

- Release 1.4's strap stage (doc/straps.rst), judged in r24 by its own configuration with a frozen table and goals,
  open only in the two kept rows, with the plan's review (P1 to P8), the own checks `strap_scope` and
  `current_density` and the kit's extra rules run to the end with 0 markers. The grid stage of the flow now draws
  the same fingers (flow/pad_straps.tcl), and `make case-pad_straps` sees it stop on four bad settings.
- Release 1.3's ECO (doc/eco.rst), judged in r23 (and first in r22) by its own sign-off configuration, open only in the command's two kept rows: the RTL, model and bench patches, the scripted ECO on release 1.2's final
  database and its own sign-off configuration with a frozen table and goals, the plan's review (E1 to E11 in
  doc/design_review.rst), three directed bench cases in `test=contexts` that fail on release 1.2's RTL, three
  planted faults of the new condition that the bench catches, and the ECO configuration's lock and bench in CI.
- Specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst, R1 to R15, S1 to S6,
  L1 to L25, E1 to E11, P1 to P8), the integration guide (doc/integration.rst), the generated pad plan (doc/pad_plan.rst) and the
  Murphi models.
- The whole RTL at NUM_CHANNELS = 16 and the self-checking bench in CI, with coverage and mutants judged on
  release 1.5's RTL.
- The flow from synthesis to GDS and hand-off views, with the ECO stages on extracted parasitics, the hand-off
  timing reports (`make reports`) and the project's own checks, each seen to fail on its bad input.
- In run r23 (as in r22, and in r21 before the ECO): every item of the command but the two open rows below, among them setup and hold in every mode and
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

- Release 1.5 is not signed off. Run r33 (runs/r33_release.rst) is its layout, with every mend; its final
  database, GDS and hand-off views were written, and its sign-off was still running when this commit was made.
  Two own checks fail on r33's final layout: `insertion_delay` (core_clk at `ctx_sy[29]_reg` 3.633 ns after its
  pad at slow, over the 3.5 ns limit, behind a clock-gate subtree whose first buffer drives 0.401 pF) and
  `stagger_step` (1.889 ns from shift group 0 to group 1 and 1.931 ns from group 2 to group 3 at fast, under
  2.0 ns). Their cause is not traced, and an ECO on the final database must mend them before release 1.5 can be
  signed off. Its clone and build folder are kept on the machine under
  /var/cache, so that `make signoff` in that clone goes on from the last finished stage if they survive; a new
  machine needs the whole run again (about four and a half hours to the hand-off views, then about two hours of
  sign-off beside the own checks). The last finished layout is r30's (commit 189125c) and the last signed-off one
  is release 1.4's (commit eb75681, r24).
- The new cases run only at NUM_CHANNELS = 16, the bench's one configuration. Variants with 32
  contexts (context 17 of 32 at a BIST start, context 25's DBC, contexts 24 and 27 or 12 and 26 for the IsoReq) and
  configurations of 8 to 32 contexts are not simulated. The scan's jump takes one core cycle whatever the number of
  contexts and the drop engine's DBC sample is taken per context, so the mends do not depend on it, by reasoning
  only.
- The first call of `iso_request_high_contexts` (contexts 11 and 15) fails on the RTL of b723720 in one sample of
  nine only, because the latency follows the phase of the core clock against SYSCLK; the second call (contexts 14
  and 15) fails in five. `bist_at_data_crc` and `bist_in_stream_output` start BIST at fixed byte positions and
  times that depend on today's FIFO and release latencies; each fails if none of its runs reaches the case.
- `bist_in_stream_output` writes the isochronous reset after its run at a fixed time, 20 us after a cycle start,
  when its bus carries no packet; a packet being sent then would make the reset wait for it and the case's 2 us
  bound fail. Its check of the blocks after the run now follows that reset, so the next block after a cut block
  with no reset between is no longer judged at the pins. The port's three-cycle wait before it ends a cut block
  covers a synchronizer that resolves a cycle late only by reasoning, because RTL simulation resolves every
  flop on its edge.
- Run r29's findings (runs/r29_release.rst), on release 1.5's RTL before its last three mends:
  - The global-route stage's hold repair put two to four `sg13g2_dlygate4sd3_1` cells on every bit of the host's
    context status read (`ctx_rdata`), which then missed setup by up to 1.46 ns. The registers of `ctx_rdata`
    take their clock through root 3's far trunk and are clocked 0.72 ns after the registers they read at fast,
    0.34 ns at slow, so hold cells sized at fast cost nearly three times as much at slow. The ECO's functional
    sessions take out every hold cell on a path that misses setup before they repair setup, and r29's
    sign-off met functional setup. The clock skew itself is not changed.
  - eco_setup asked the resizer to take out 53 hold cells that the capture session had put on functional paths,
    and it took none (RSZ-0097); the cause was not found.
  - The capture output `sin0_ready` missed its 8 ns budget by 0.272 ns at sign-off. The capture ECO session
    put a hold cell on `sin0_ready_out_reg`'s output ahead of the pad branch, for `sin0_held_reg`, whose hold at
    fast keeps 0.438 ns with it on the final layout. That session repaired hold with setup misses allowed; the
    capture sessions now may not break capture setup (805fbb8), and r30's ECO stages run that way.
  - The crossings item found 10 NODE_ID hold flops that synthesis had turned into inverted flops without
    their names, so the crossing list did not match them. This RTL mends it; r30 will judge it.
  The record item compares the new layout with the figures in runs/signoff.csv, which are release 1.2's and
  which a recording run on the new layout must renew; until then it stands in signoff/pending with r29's
  figures. The kit's extra DRC rules (about four and a half hours) were not run on
  release 1.5.
- The S400 case of `stale_round_data_crc` gives the IsoReq start bit exactly 5 SYSCLK cycles after the cycle
  start, the limit, with seeds 1, 2, 3 and 7 and core periods of 8.60 to 8.76 ns. The new round's first packet
  waits for FIFO room behind the cut packet's 14 quadlets, so one more cycle anywhere on that path misses.
- The drop engine takes about 3,100 cells: the synthesis report gives 58,401 cells at 189125c (r30) against
  55,273 at 654d896 (r29), within the `cells` limit.
- Bench cases that depend on phase or timing: the IsoReq after a cut round meets its condition in 2 of its 8
  cycle starts; the case of both resets in one word relies on the FIFO depth and the builder's room threshold and
  would also pass if nothing were sent; the BIST-at-push-start case's offsets are tied to today's latencies; the
  receive re-enable's third step lands at the edge of its window. The rule that register accesses wait for the
  ImmReq of a packet to this node has no case of its own (the FairReq sweep covers fair requests). The BIST
  traffic section of `test=bist` failed once when another case ran before it; its cause was not found.
- A transmit context enabled again while its last packet is still built keeps new blocks behind the old ones; a
  CTX_REGION written in that time is outside the interface specification (it asks for 250 us after ENABLE 0) and
  would put new blocks at the old write offset. A stale drop by count assumes DBS and SIZE do not change while
  the packet is held. The link's count of isochronous resets still to drain saturates at 3.
- NODE_ID's crossing has no bench test that fails on release 1.4's RTL: RTL simulation takes all bits of a
  `sync_2ff` on one edge, and the bench cannot reach inside the chip. The crossing is judged by the command's
  `crossings` item on the layout.
- The 12 bench runs took 106 s together beside a layout run (CI script run at 06062d6; 69 to 85 s in other runs of
  this round) against the command's 40 s guide, which slows gate-level simulation and mutants.
- The kit's extra DRC rules are outside the sign-off configurations (`make drc-extra` runs them, about four and a
  half hours), so the new layout's run must be made apart.
- The bench cases leave untested a block only partly transferred at the round, a change of FMT or FDF while an
  empty AM824 packet is built, FMT codes two or more bits from 0x10 in an empty packet (7 of 64 codes are sent
  empty), packets of over 128 blocks and the receive of a NO-DATA packet. DBS 0 is outside the supported range and
  runs in no case.
- Small margins that hold in r23 but leave little room for a change: func setup +0.056 ns (r21: +0.074 ns, r15:
  +0.242 ns) on the context read path from `aq_addr[4]_reg`, hold +0.066 ns at fast in capture, and the scan output ports' 0.587 ns
  of their 8 ns shift budget behind the one-cell lead of groups 0 and 1.
- The bidirectional and tristate pads at 10.29 and 10.25 pF against their delay tables' 10 pF: the requirements'
  10 pF board load plus the pad pin's own capacitance. The layout adds none, and every InOut and TriOut pad of the
  kit ends its tables at 10 pF, so this is the kit's limit (open row).
- The command's `top_layer` item counts the 65 port nets on the TopMetal2 bond pads, while the requirements put
  the pad connections on TopMetal2. Its pending row starts with 'tool:', and the own check `routing_layer` (no
  signal or clock wire above Metal5 outside the bond pads and pad cells) stands in.
- Surviving mutants on release 1.5's RTL (the bars allow them): 0, a never-reset read-bank register in
  `irx_release`, and 1, the read flag of receive bank 3's wrapper stuck at 1, which the pins cannot show (the
  wrapper's output register differs only between a reset and that bank's next read, and its users read it two
  cycles after their own read). Survivor 94 keeps the drop engine's `drop_void` at 0. That flag only matters when
  a context is switched off and on again within one drop of four to six core cycles, while each of the two
  register writes takes a whole SPI frame, so no test at the pins can kill it. The S400 case of
  `stale_round_data_crc` kills survivor 101 of the first draw on this RTL (the cut of a packet waiting for its
  data CRC). The cases `stale_round_data_crc` (test=contexts), `fair_requests_in_accesses`
  (test=phy_timing) and `bist_at_push_start` (test=bist) kill three mutants that survived earlier draws (a stale
  packet waiting to write its data CRC not cut, a bus request loaded while LREQ is busy, and the push engine kept
  running at a BIST start). `bist_at_data_crc` (test=bist) kills survivor 12 of the draw on the BIST cut (the
  data CRC issued after a BIST start, which left the builder free to advance the cut packet's DBC).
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
| `make signoff` | everything above from a clean build, then `signoff run` of signoff/piombino.toml beside `make checks`, `make reports` and `make pad-plan`, then the current density check on the command's currents, with the command's output printed last |
| `make drc-extra` | the kit's extra DRC rules on the final GDS (signoff/piombino_drc.toml), with a time box of 5.5 hours |
| `make case-pad_straps` | the grid stage on four bad strap settings, each of which must stop it |
| `make reports` | worst paths, port budgets, insertion and skew per mode and corner, and shift at both ends of the high-phase window, each in a session of its own, under build/piombino/reports |
| `make pad-plan` | doc/pad_plan.rst, the table of all 79 pads and the pin order, generated from the final database |
| `make checks`, `make check-cases` | the project's own checks on the final layout, and each one on its bad input |
| `make groute-clocks` | the clock arrival tables, insertion and stagger on global-route parasitics, for trials of the clock tree |
| `make picture` | the routed layout as runs/layout.png |

`.ci/run` runs `make test`, `make coverage`, `signoff validate` on the extra rules' configuration, the flow through
placement, `make early`, `make check-floorplan` and `make case-pad_straps` from a clean build folder.

| folder | contents |
|---|---|
| rtl/ | one module per file; `piombino` is the top |
| tb/ | the top-level bench |
| model/ | the reference model package and the Murphi models |
| eco/ | release 1.3's RTL and bench patches and ECO scripts (eco/eco.mk, run at e9b89ea) and release 1.4's strap stage (eco/straps.tcl, eco/straps.mk, run at eb75681), outside the build and CI |
| constraints/ | SDC by mode, clock and interface |
| flow/ | the flow scripts, flow/flow.mk and flow/final.mk |
| checks/ | the project's own layout checks and gate-level simulations, with checks/checks.mk |
| tests/cases/ | the bad inputs on which each own check must fail |
| signoff/ | the sign-off configurations (the layout's, its extra DRC rules, releases 1.3 and 1.4 with theirs, and their common part), the specification's limits and the pending list |
| doc/ | plan, interface, the two ECO plans (doc/eco.rst, doc/straps.rst), review table and protocol models |
| runs/ | the table of runs and a record of each run that decided something |
