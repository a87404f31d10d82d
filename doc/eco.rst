Release 1.3 ECO: NO-DATA FDF
============================

Release 1.3 changes one field of the transmitted CIP header, as an ECO on the routed and closed layout of
release 1.2. The RTL, constraints and flow of release 1.2 are left as they are, so ``make signoff`` still builds
release 1.2, and ``make eco-signoff`` builds it, applies the ECO and signs the result off.

The change
----------

IEC 61883-6 (Audio and Music Data Transmission Protocol) marks an AM824 packet (FMT 0x10) that carries no data
block as a NO-DATA packet, with FDF 0xFF and SYT 0xFFFF. Releases up to 1.2 send the context's own FDF in every
packet, the CIP-only packet of a context with no complete block included. From release 1.3:

- a transmit packet with no data block from a context whose FMT is 0x10 carries FDF 0xFF, with SYT 0xFFFF as
  before and the context's DBC;
- every other packet keeps the context's FDF, that is AM824 packets with blocks and every packet of any other
  FMT, empty or not;
- receive is unchanged.

A packet has no data block when its block count is 0, which happens when no block is complete at the round and
when MAX_BLOCKS is 0. In ``itx_packet_builder`` the count is ``block_count``, set in the setup state and held
until the next packet, and CIP1 is loaded in the header state, so the condition is stable when it is used.

The RTL change is a patch (``eco/rtl.patch``) that replaces the FDF field of ``cip1_word`` by 0xFF when
``packet_fmt`` is 0x10 and ``block_count`` is 0. The bench and its model helpers are changed by a second patch
(``eco/bench.patch``). Both are applied to a copy of the sources under ``build/eco/src``, which the ECO's
synthesis, bench, coverage and mutants read.

Gates
-----

Each FDF bit of CIP1 is loaded straight from its ``packet_fdf`` register in release 1.2's netlist, and every
bit of the NO-DATA code is 1, so each bit becomes ``packet_fdf[i] OR nodata``. The die has no spare cells, so
the gates are new cells:

.. list-table::
   :header-rows: 1

   * - cell (in ``u_itx.u_builder``)
     - kit cell
     - inputs
     - output
   * - ``eco_count_low_zero``
     - sg13g2_nor4_1
     - ``block_count[3:0]``
     - 1 when bits 3 to 0 are 0
   * - ``eco_count_high_zero``
     - sg13g2_nor4_1
     - ``block_count[7:4]``
     - 1 when bits 7 to 4 are 0
   * - ``eco_has_blocks``
     - sg13g2_nand2_1
     - the two above
     - 1 when the packet has a block
   * - ``eco_fmt_upper_zero``
     - sg13g2_nor4_1
     - ``packet_fmt[1]``, ``[2]``, ``[3]``, ``[5]``
     - 1 when those FMT bits are 0
   * - ``eco_even_empty``
     - sg13g2_nor2_1
     - ``packet_fmt[0]``, ``nodata_has_blocks``
     - 1 when FMT bit 0 is 0 and the packet has no block
   * - ``eco_nodata``
     - sg13g2_and3_2
     - ``packet_fmt[4]``, ``nodata_fmt_upper_zero``, ``nodata_even_empty``
     - ``nodata``, which loads the eight OR gates
   * - ``eco_fdf_0`` to ``eco_fdf_7``
     - sg13g2_or2_1
     - ``packet_fdf[i]``, ``nodata``
     - D of ``cip1_word[16 + i]``
   * - ``eco_has_blocks_diode``
     - sg13g2_antennanp
     - ``nodata_has_blocks``
     - none (antenna diode)

That is 15 cells of 137.9 um2 together, on the sites of 43 filler cells. The ``block_count`` registers lie about 400 um
south-west of the header registers, so the count is reduced to one bit beside them and a single net
(``nodata_has_blocks``, about 630 um of Manhattan distance) crosses the distance. ``eco_nodata`` is the X2 AND
because it drives eight inputs. The long net ends at one small gate, and a trial on release 1.2's layout
read a cumulative Metal3 antenna ratio of 234 on it against the limit of 200, so a diode stands beside that gate.
The new nets are named ``nodata_*`` in ``u_itx.u_builder``, apart from their
cells' names, since a netlist may not use one name for a cell and a net.

Placement and routing
---------------------

Every new cell goes into a run of adjacent filler cells whose widths add up exactly to its own, so that no filler
is cut and none is added, and no other cell moves. Of such runs the script takes the one nearest the centre of the
registers and cells that the new cell connects to, among those where no Metal2 shape or Via1 of another net lies
within 0.3 um of one of its pins, since the wires of every other net stay where they are and would otherwise leave
a pin without access. The cells are connected by query on the instance and pin names of the final netlist: the
script first checks that each ``cip1_word[16 + i]_reg/D`` is on ``packet_fdf[i]_reg/Q``, and stops otherwise.

Two kinds of existing nets change:

- the eight ``packet_fdf`` outputs, which lose their CIP1 sink and gain an OR input, and the eight
  ``block_count`` outputs, which gain a sink, lose their wires and are routed anew with the 14 new nets;
- the six ``packet_fmt`` outputs only gain a sink, and also load the D pins of the CIP1 header registers. They
  keep their wires, and the route adds a branch from the net's driver pin to the new pin. A trial that routed them
  anew left two spacing violations at the D pins of ``cip1_word[27]`` and ``cip1_word[29]``, beside the vias of
  their scan enable nets.

The router takes every net that is not special and may rip any of them up, so the route runs in a session of its
own, read from the edited DEF, in which every other net is special, with its wires and the router's RECT patches
as fixed shapes. A branch is a net of its own there, holding the driver and the new pins, while its net stays
fixed without its via on the driver pin, so that the branch lands on that via. The route must end with no violation: a violation against a fixed net would need that net released
and routed again, which the goals below then show. The routed nets, and the branches as further paths of their
nets, are spliced into the edited DEF, from which the final database is read. Then come the antenna check,
extraction, timing in every mode and corner, GDS with seal ring and fill, and the hand-off views, as for release
1.2. No repair is run, because the new paths have several nanoseconds of slack and their nets are far inside
their slew and load limits (see Timing); a violation there stops the sign-off, and a repair would then be a
further scripted stage.

No clock, scan enable, scan input, reset or supply net is among the changed nets, so the clock tree, the chains,
the pins and the outline stay as they are. The new logic lies on functional data pins alone: in shift the scan
data path does not pass through it, and in capture it is timed at the test clock's 20 ns.

DBS 0 is outside the supported range (IEC 61883-1 reads it as 256 quadlets, which the engine does not
implement). A context with DBS 0 counts its complete blocks but sends no data quadlets, and such a packet carries
the context's FDF whenever its block count is not 0. The interface states this outcome, and no bench case runs it.

Timing
------

The new paths start at the ``packet_fmt``, ``block_count`` and ``packet_fdf`` registers and end at the eight
FDF registers of CIP1, all in the core domain. The longest runs from ``block_count`` through four gates and the
long net. An estimate before the ECO, from the kit's slow Liberty tables at the loads above, put it at about 3
ns of the 8.68 ns period. The existing path from ``packet_fdf`` to CIP1 gains one OR gate, which only adds to
its hold margin. The measured slacks of the paths through the new cells are in the run record.

Frozen table and targets
------------------------

The ECO's sign-off configuration (``signoff/piombino_eco.toml``) includes the same locked limits and settings as
release 1.2's, reads the patched design and the synthesis of the patched RTL (so ``equiv`` proves the ECO netlist
against the changed design), and adds a frozen table:

.. list-table::
   :header-rows: 1

   * - item
     - setting
     - reason
   * - start
     - release 1.2's final database
     - the ECO is made on it
   * - keep
     - ports, clock_tree, placement, pins, pin_order, outline
     - the ECO adds combinational cells on data nets only

The placement item does not count filler cells, so the 43 that the new cells replace need no exception. The
targets are goals in the same configuration, derived from the tables above:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - from
   * - cells_added
     - at most 15
     - the table of gates
   * - cells_removed
     - 0
     - fillers are not counted
   * - cells_moved
     - 0
     - no cell moves
   * - cells_resized
     - 0
     - no cell changes size
   * - nets_rerouted
     - at most 36
     - the 14 new nets, 16 existing nets routed anew and 6 with a branch

Verification
------------

- The bench's transmit scoreboard expects the new FDF in every packet, and one of its existing runs holds three
  cases: an AM824 context with no complete block, an AM824 context with blocks, and a context of another FMT with
  no complete block, each checked on CIP1's FDF and SYT at the PHY. The run fails on release 1.2's RTL.
- Coverage and mutants run on the patched RTL in the ECO's configuration. The draw of mutants holds none in the new
  condition, so three faults of it are planted as ``[[fault]]`` entries that edit the RTL patch (FMT read on bit 4
  alone, the block count read on its low four bits, and the NO-DATA FDF in every empty packet), and the bench must
  fail on each. While the cases were written, 25 hand-made mutants of the condition were each caught by
  ``test=contexts`` alone; they are not part of the repository.
- ``make signoff`` (``eco-signoff``) runs the ECO configuration's ``signoff run`` (bench on RTL and gates, equivalence with the
  patched synthesis, frozen, timing in every mode and corner, layout, DRC and LVS) beside every own check of
  release 1.2 on the ECO's netlist, database and parasitics, and the worst paths through the new cells in each
  mode and corner.
- The kit's extra DRC rules run once on the ECO's GDS, in a configuration of their own
  (``signoff/piombino_eco_drc.toml``, ``make eco-drc-extra``), with a time box of four hours.
