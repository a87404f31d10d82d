[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[timing.macro_pin]]
name = ["u_pads.u_pad_*.u_cell/pad"]
reason = "the 10 pF board load lies above the output pads' Liberty capacitance limit, inside the range of their delay tables"

[[timing.offset]]
name = ["u_pads.scan_in_q[*]_reg", "u_pads.scan_out_q[*]_reg"]
reason = "the scan port registers are clocked in stagger group 0 on purpose, so that in shift the tester's 8 ns pin budgets count from the earliest group edge while the other registers follow up to three steps later; in capture, where nothing is staggered, they share the test clock's arrival with every other register"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan chains are stitched after placement between the scan port registers, and test_mode selects them onto the stream output pads"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan hop that steps up a shift stagger group passes through a latch on the launching flop's clock, in place of hold delay cells that would cost functional setup on SCD"

[[allow]]
what = "latch"
names = ["u_clk.u_fall_latch"]
reason = "the shift clock of stagger groups 2 and 3 is the inverted core_clk pad, gated by a latch that opens only while the pad is high and that scan_en clears, so that a change of scan_en with the pad held low gives those groups no edge"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["phy_linkon"]
to = ["u_lps.u_sync_linkon.stage1_q_reg"]
reason = "the PHY drives LinkOn without a clock while SYSCLK is stopped, so it enters the core through a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_cycle_master_reg", "cfg_cycle_timer_enable", "cfg_link_enable_reg", "u_link_tx.node_id_ack_q_reg", "u_link_tx.node_id_request_q_reg", "ev_bus_reset_toggle_reg", "ev_cycle_lost_toggle_reg", "ev_data_crc_toggle_reg", "ev_header_crc_toggle_reg", "phy_done_toggle_reg", "phy_req_toggle_reg", "spi_load_toggle_reg", "spi_word_toggle_reg", "tx_outcome_toggle_reg", "u_clk.held_q_reg", "u_clk.iso_hold_reg", "u_clk.u_link_seq.done_toggle_q_reg", "u_clk.u_link_seq.request_toggle_q_reg", "u_cycle.snap_ack_q_reg", "u_cycle.snap_req_q_reg", "u_rx_fifo.u_fifo.rbin_q[4]_reg", "u_rx_fifo.u_fifo.rgray_q[*]_reg", "u_rx_fifo.u_fifo.u_wgray_sync.d[*]_reg", "u_sin0.u_fifo.rbin_q[4]_reg", "u_sin0.u_fifo.rgray_q[*]_reg", "u_sin0.u_fifo.u_wgray_sync.d[*]_reg", "u_sin1.u_fifo.rbin_q[4]_reg", "u_sin1.u_fifo.rgray_q[*]_reg", "u_sin1.u_fifo.u_wgray_sync.d[*]_reg", "u_sout0.u_fifo.rbin_q[4]_reg", "u_sout0.u_fifo.rgray_q[*]_reg", "u_sout0.u_fifo.u_wgray_sync.d[*]_reg", "u_sout1.u_fifo.rbin_q[4]_reg", "u_sout1.u_fifo.rgray_q[*]_reg", "u_sout1.u_fifo.u_wgray_sync.d[*]_reg", "u_txasync_fifo.u_fifo.rbin_q[4]_reg", "u_txasync_fifo.u_fifo.rgray_q[*]_reg", "u_txasync_fifo.u_fifo.u_wgray_sync.d[*]_reg", "u_txiso_fifo.u_fifo.rbin_q[4]_reg", "u_txiso_fifo.u_fifo.rgray_q[*]_reg", "u_txiso_fifo.u_fifo.u_wgray_sync.d[*]_reg"]
reason = "Gray FIFO pointers, request and acknowledge toggles, event toggles, and configuration bits that change only while the receiving unit ignores them, each into a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["irx_bist_cut_reg"]
reason = "the receive engine's BIST cut flag (synthesis names its flop after the port net), set once at a BIST start and cleared by the isochronous reset after the run, into a sync_2ff on SYSCLK for the output ports' hold"

[[crossing]]
scheme = "synchroniser"
from = ["rxreq_freed_gray[*]_reg", "rxrsp_freed_gray[*]_reg"]
reason = "counts of receive queue quadlets freed by host reads, Gray-coded from a counter that steps at most once per core cycle, each bit into a sync_2ff"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk.u_core_reset.synced_n_reg", "u_clk.u_core_reset.u_sync.stage1_q_reg", "u_clk.u_sys_reset.synced_n_reg", "u_clk.u_sys_reset.u_sync.stage1_q_reg"]
modes = ["func"]
reason = "the chip reset is asserted at once and released through a reset synchronizer in each clocked domain"

[[crossing]]
scheme = "qualified"
from = ["phy_rd_data[*]_reg", "phy_req_data[*]_reg", "phy_req_addr[*]_reg", "phy_req_write_reg"]
reason = "PHY register access words, held from the request toggle until the done toggle returns, and taken on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_link_tx.node_id_hold_q[*]_reg"]
reason = "NODE_ID, held from its request toggle until the acknowledge returns, and taken whole on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["spi_word[*]_reg", "spi_word_command_reg"]
reason = "SPI words, held from one toggle to the next, and taken on the synchronized word toggle"

[[crossing]]
scheme = "other"
from = ["spi_read_data[*]_reg"]
reason = "the core writes each read word at least eight SCK periods before the SPI shift register loads it, during the turnaround byte for the first word and while the previous word shifts out for the others"

[[crossing]]
scheme = "qualified"
from = ["u_cycle.snap_hold_q[*]_reg"]
reason = "cycle time snapshot, held from the snapshot request until the acknowledge, and read on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_sin0.u_fifo.storage[*][*]_reg", "u_sin1.u_fifo.storage[*][*]_reg", "u_rx_fifo.u_fifo.storage[*][*]_reg", "u_sout0.u_fifo.storage[*][*]_reg", "u_sout1.u_fifo.storage[*][*]_reg", "u_txasync_fifo.u_fifo.storage[*][*]_reg", "u_txiso_fifo.u_fifo.storage[*][*]_reg"]
reason = "FIFO words, read only at addresses that the synchronized Gray write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["tx_outcome_ack[*]_reg", "tx_outcome_broadcast_reg", "tx_outcome_missing_reg"]
reason = "transmit outcome, held from the outcome toggle until the next packet, and taken on the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["u_clk.u_core_reset.synced_n_reg"]
to = ["spi_load_toggle_reg", "spi_word[*]_reg", "spi_word_command_reg", "spi_word_toggle_reg"]
reason = "the SPI word flops take the core reset, and SCK may run while it is released, in a frame that starts as rst_n rises or in one that rst_n has cut; no word completes before the sixteenth SCK edge of a frame, nor at all in a cut frame (frame_live 0), so every D input equals its reset value at the release"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi.frame_live_reg"]
modes = ["func"]
reason = "rst_n clears frame_live asynchronously to end the SPI frame under way; on release its D input is 0 (equal to the reset value) for the rest of that frame, and the next frame's first SCK edge, which sets it, comes after rst_n has risen"
