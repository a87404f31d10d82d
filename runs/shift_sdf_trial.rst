Trial: scan shift with layout delays in Icarus (r09)
====================================================

The scan shift simulation runs on the final netlist with zero cell delays. We tried to run the same
testbench with the delays of the final layout, written as SDF by OpenSTA from the final database,
the corner's Liberty and its SPEF (``write_sdf -divider / -digits 4``), and annotated with
``$sdf_annotate`` in Icarus Verilog 13.0. The aim was to simulate the four staggered shift groups
and the 12 lockup latches with their own delays at slow and at fast. The check is not added,
because the annotation of the full SDF does not finish in a usable time.

The check was added later as ``scan_shift_sdf`` on r18's layout, with the wire delays written into
the netlist copy and every rewrite below in place. Its record (runs/scan_shift_sdf.rst) closes the
items that this trial leaves open.

What Icarus accepts
-------------------

Small netlists of kit cells show that the mechanism itself works:

- Conditional and edge-sensitive paths of the kit's models are annotated from IOPATH entries, and
  the lockup latch (``sg13g2_dllrq_1``) takes its D and GATE_N delays.
- INTERCONNECT delays between two cell pins are applied when the netlist is compiled with
  ``-gspecify -ginterconnect``.
- The kit's models must be copied with every ``ifnone`` condition removed, because Icarus stops on
  ``sorry: ifnone with an edge-sensitive path is not supported.`` (68 paths). The timing checks
  stay in the copy but are not evaluated: ``warning: Timing checks are not supported. Delayed
  reference and data signals become copies of the original reference and data signals.``

The following must be worked around, and each was:

.. list-table::
   :header-rows: 1

   * - Icarus message
     - Cause
     - Workaround
   * - ``SDF ERROR: ... Cannot find u_a in scope tb.dut.``
     - Icarus splits an escaped name at its dots, so no flat instance name is found.
     - The dots in escaped names become ``__`` in copies of the netlist and of the SDF.
   * - ``SDF ERROR: ... Chosen value not defined.``
     - OpenSTA writes ``(min::max)``. Icarus takes the empty typical value, and an IOPATH with an
       empty typical becomes a zero delay without a message.
     - Compile with ``-Tmax`` (slow) or ``-Tmin`` (fast).
   * - ``SDF ERROR: ... Could not find intermodpath!``
     - The wire from a port to its pad cell ends on the inout ``pad`` pin.
     - These 75 entries are left out. They are equal on the clock and scan data inputs.
   * - ``SDF ERROR: ... Submodule IO_BOND_... in port path not found!``
     - The bond pads are physical cells only.
     - These 75 entries are left out.
   * - ``SDF ERROR: ... Invalid/malformed COND``, then ``Too many errors: syntax error`` and
       ``Invalid DELAYFILE format``
     - OpenSTA writes the Liberty conditions with ``&`` (1,497 entries, for example
       ``COND A1 == 1'b0 & A2 == 1'b0``), which the parser refuses.
     - Not yet tried. Writing ``&&`` in the SDF copy should be enough.
   * - ``SDF ERROR: ... Invalid/malformed delay type``
     - PORT delays are not parsed, nor is a DELAY block left empty.
     - None. PORT was tried as a faster form of the wire delays.

Note that a syntax error ends the whole annotation, and the simulation then runs on with no delay
at all. A check built on this must fail on every ``SDF ERROR`` line. One message was not resolved. ``VPI error: Could not insert intermodpath! port1 = L_HI ... port2 =
A_BM, port2_has_index = 1`` is given for a tie cell driving a bit of an SRAM bus input. These pins
carry no shift data.

Run time
--------

The SDF of the final netlist holds 165,313 INTERCONNECT entries and 124,439 cells. Every
INTERCONNECT entry looks up both of its pins with ``vpi_handle_by_name`` in the flat top scope
(seen in a ``gdb`` backtrace of the running ``vvp``), and each lookup takes about 10 ms there.

.. list-table::
   :header-rows: 1

   * - Run, slow corner
     - Result
   * - Zero-delay shift (existing check)
     - 293 s
   * - Full SDF
     - INTERCONNECT entries placed in about 45 min, then ``Invalid/malformed COND`` at the first
       ``&`` condition. The clock reached the port registers 0.26 to 0.36 ns after the pad edge,
       from the wire delays alone, where the timer gives 3.94 to 4.99 ns for group 0. Stopped
       after 3266 s at 22 us of the 63 us shift.
   * - SDF without INTERCONNECT entries
     - Annotation ended at the first ``&`` condition in under 2 min, then 21 min of simulation
       with no delay, about four times the existing check because of the specify blocks

The last run shows mismatches in chains 1, 4 and 5 (835, 764 and 792), as expected of a netlist
with no flop delay, and is no result of the layout. Before a check can be added, the INTERCONNECT entries must be cut
down to the clock network and the scan data pins, or Icarus must look up pins faster, and the
conditions must be rewritten.
