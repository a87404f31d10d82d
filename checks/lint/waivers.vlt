`verilator_config
// Waivers for `make lint` (Verilator on the RTL, with the kit's cell, pad and SRAM models read as
// libraries). Each waiver names the lines it covers and why they stand.

// The kit's models are the kit's: their unused wires and notifiers are not linted.
lint_off -file "*libs.ref*"
lint_off -rule UNUSEDSIGNAL -file "*libs.ref*" -match "*"

// The pad wrappers leave the pad cells' supply pins (iovdd, iovss, vdd, vss) unconnected in the
// RTL on purpose: the layout joins them to the pad ring's rails by global connection.
lint_off -rule PINMISSING -file "*rtl/pad_*.sv"

// The kit's input pad declares its pad pin inout; the wrapper drives it from the chip's input
// port, which is what the pad is for.
lint_off -rule ASSIGNIN -file "*rtl/pad_in.sv"

// Clock roots 1 to 3 of each clock drive nothing in the RTL: the flow moves flop clock pins onto
// them after placement (see the comment at their declaration).
lint_off -rule UNUSEDSIGNAL -file "*rtl/clock_reset.sv" -match "*root_*"

// Each block reads only the fields of the cycle time that it needs (cycle count and offset in the
// receiver's time stamp, the cycle count and seconds bits in the transmitter's header).
lint_off -rule UNUSEDSIGNAL -file "*rtl/iso_rx.sv" -match "*cycle_time_core*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/itx_packet_builder.sv" -match "*cycle_time_core*"

// The core and SYSCLK resets are asynchronous resets of the registers; the synchronous use is the
// "disable iff" of the FIFO's simulation assertions, which synthesis does not read.
lint_off -rule SYNCASYNCNET -file "*rtl/piombino.sv" -match "*rst_*_n*"
