// IEEE 1394a isochronous link-layer controller chip.
module piombino #(
  parameter int NUM_CHANNELS = 16
) (
  // NORTH
  input  wire       phy_sysclk,
  inout  wire [1:0] phy_ctl,
  inout  wire [7:0] phy_d,
  output wire       phy_lreq,
  output wire       phy_lps,
  input  wire       phy_linkon,

  // EAST
  input  wire [7:0] sin0_data,
  input  wire       sin0_valid,
  input  wire       sin0_start,
  output wire       sin0_ready,
  input  wire       spi_sck,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       spi_irq_n,

  // WEST
  input  wire [7:0] sin1_data,
  input  wire       sin1_valid,
  input  wire       sin1_start,
  output wire       sin1_ready,
  input  wire       core_clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,

  // SOUTH
  output wire [7:0] sout0_data,
  output wire       sout0_valid,
  output wire       sout0_start,
  output wire [7:0] sout1_data,
  output wire       sout1_valid,
  output wire       sout1_start
);

  // PAD SIDE
  logic        core_clk_in;
  logic        phy_sysclk_in;
  logic        spi_sck_in;
  logic        rst_n_in;
  logic        test_mode_in;
  logic        scan_en_in;
  logic [1:0]  phy_ctl_in;
  logic [1:0]  phy_ctl_out;
  logic        phy_ctl_oe;
  logic [7:0]  phy_d_in;
  logic [7:0]  phy_d_out;
  logic        phy_d_oe;
  logic        phy_lreq_out;
  logic        phy_lps_out;
  logic        phy_linkon_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic        spi_miso_out;
  logic        spi_miso_oe;
  logic        spi_irq_n_out;
  logic [7:0]  sin0_data_in;
  logic        sin0_valid_in;
  logic        sin0_start_in;
  logic        sin0_ready_out;
  logic [7:0]  sin1_data_in;
  logic        sin1_valid_in;
  logic        sin1_start_in;
  logic        sin1_ready_out;
  logic [7:0]  sout0_data_out;
  logic        sout0_valid_out;
  logic        sout0_start_out;
  logic [7:0]  sout1_data_out;
  logic        sout1_valid_out;
  logic        sout1_start_out;

  // CLOCKS AND RESETS
  logic        clk_core;
  logic        clk_sys;
  logic        clk_spi;
  logic        rst_core_n;
  logic        rst_sys_n;
  logic        rst_spi_n;
  logic        rst_iso_n;
  logic        rst_link_n;
  logic        iso_reset_req;
  logic        iso_reset_busy;
  logic        iso_block;
  logic        iso_abort;
  logic        sin_hold;
  logic        sin0_held;
  logic        sin1_held;
  logic        sout0_held;
  logic        sout1_held;
  logic        stream0_held;
  logic        stream1_held;
  logic        link_iso_held;
  logic        link_reset_req;
  logic        link_reset_busy;
  logic        link_block;
  logic        link_abort;

  // CONFIGURATION AND EVENTS
  logic        cfg_link_enable;
  logic        cfg_cycle_master;
  logic        cfg_cycle_timer_enable;
  logic [15:0] cfg_node_id;
  logic [15:0] node_id_sys;
  logic        cfg_lps;
  logic        phy_req_toggle;
  logic        phy_req_write;
  logic [3:0]  phy_req_addr;
  logic [7:0]  phy_req_data;
  logic        phy_done_toggle;
  logic [7:0]  phy_rd_data;
  logic        ev_header_crc_toggle;
  logic        ev_data_crc_toggle;
  logic        ev_bus_reset_toggle;
  logic        ev_cycle_lost_toggle;
  logic        linkon_event;

  // CYCLE TIME
  logic [31:0] cycle_time;
  logic        cycle_begin;
  logic        cycle_jump;
  logic [15:0] cycle_ticks;
  logic [31:0] cycle_time_core;
  logic        cycle_time_core_valid;

  // LINK INTERNAL
  logic        rx_start;
  logic        rx_byte_valid;
  logic [7:0]  rx_byte;
  logic        rx_end;
  logic [1:0]  rx_speed;
  logic        status_valid;
  logic        status_arb_reset_gap;
  logic        status_subaction_gap;
  logic        status_bus_reset;
  logic        cycle_start_rx;
  logic [31:0] cycle_start_time;
  logic        iso_armed;
  logic [1:0]  iso_speed;
  logic        fast_iso_req;
  logic        bus_req;
  logic [2:0]  bus_req_type;
  logic [1:0]  bus_req_speed;
  logic        bus_req_ack;
  logic        grant;
  logic [1:0]  tx_speed;
  logic        tx_valid;
  logic [7:0]  tx_byte;
  logic        tx_last;
  logic        tx_take;
  logic        tx_busy;
  logic        ack_valid;
  logic [3:0]  ack_code;
  logic        rx_done;
  logic        tx_release;
  logic        ack_send_valid;
  logic [3:0]  ack_send_code;
  logic [1:0]  ack_send_speed;

  // PACKET FIFOS
  logic        txiso_wr_en;
  logic [39:0] txiso_wr_data;            // {cycle, speed, tag, quadlet}
  logic [4:0]  txiso_wr_room;
  logic        txiso_rd_en;
  logic [39:0] txiso_rd_data;
  logic        txiso_rd_empty;
  logic        txasync_wr_en;
  logic [33:0] txasync_wr_data;
  logic [4:0]  txasync_wr_room;
  logic        txasync_rd_en;
  logic [33:0] txasync_rd_data;
  logic        txasync_rd_empty;
  logic        rx_wr_en;
  logic [33:0] rx_wr_data;
  logic [4:0]  rx_wr_room;
  logic        rx_rd_en;
  logic [33:0] rx_rd_data;
  logic        rx_rd_empty;

  // ASYNC TRANSMIT OUTCOME AND RECEIVE ROOM
  logic        tx_outcome_toggle;
  logic [3:0]  tx_outcome_ack;
  logic        tx_outcome_missing;
  logic        tx_outcome_broadcast;
  logic [8:0]  rxreq_freed_gray;
  logic [8:0]  rxrsp_freed_gray;

  // STREAM FIFOS
  logic        sin0_rd_en;
  logic [32:0] sin0_rd_data;
  logic        sin0_rd_empty;
  logic        sin1_rd_en;
  logic [32:0] sin1_rd_data;
  logic        sin1_rd_empty;
  logic        sout0_wr_en;
  logic [32:0] sout0_wr_data;
  logic [4:0]  sout0_wr_room;
  logic        sout1_wr_en;
  logic [32:0] sout1_wr_data;
  logic [4:0]  sout1_wr_room;

  // SPI WORDS
  logic [31:0] spi_word;
  logic        spi_word_command;
  logic        spi_word_toggle;
  logic        spi_load_toggle;
  logic [31:0] spi_read_data;

  // ROUTER STREAMS
  logic        rxiso_valid;
  logic        rxiso_ready;
  logic [33:0] rxiso_data;
  logic        rxasync_valid;
  logic        rxasync_ready;
  logic [33:0] rxasync_data;
  logic        rxasync_response;

  // ASYNC QUEUE REGISTER PORT
  logic        aq_wr;
  logic        aq_rd;
  logic        aq_pop;
  logic        aq_rd_skip;
  logic [4:0]  aq_addr;
  logic [31:0] aq_wdata;
  logic [31:0] aq_rdata;
  logic        aq_rvalid;
  logic        aq_rempty;
  logic        aq_rx_req_event;
  logic        aq_rx_rsp_event;
  logic        aq_tx_done_event;
  logic        aq_tx_error_event;

  // CONTEXT ACCESS
  logic        ctx_wr;
  logic        ctx_rd;
  logic [4:0]  ctx_index;
  logic [2:0]  ctx_reg;
  logic [31:0] ctx_wdata;
  logic [31:0] ctx_rdata;

  // CONTEXT FIELDS
  logic [NUM_CHANNELS-1:0]       ctx_enable;
  logic [NUM_CHANNELS-1:0]       ctx_direction;
  logic [NUM_CHANNELS-1:0]       ctx_port;
  logic [NUM_CHANNELS-1:0][5:0]  ctx_channel;
  logic [NUM_CHANNELS-1:0][1:0]  ctx_speed;
  logic [NUM_CHANNELS-1:0][3:0]  ctx_sy;
  logic [NUM_CHANNELS-1:0][7:0]  ctx_max_blocks;
  logic [NUM_CHANNELS-1:0][1:0]  ctx_bank;
  logic [NUM_CHANNELS-1:0][8:0]  ctx_base;
  logic [NUM_CHANNELS-1:0][9:0]  ctx_size;
  logic [NUM_CHANNELS-1:0][5:0]  ctx_sid;
  logic [NUM_CHANNELS-1:0][7:0]  ctx_dbs;
  logic [NUM_CHANNELS-1:0][1:0]  ctx_fn;
  logic [NUM_CHANNELS-1:0][2:0]  ctx_qpc;
  logic [NUM_CHANNELS-1:0]       ctx_sph;
  logic [NUM_CHANNELS-1:0][7:0]  ctx_dbc;
  logic [NUM_CHANNELS-1:0][5:0]  ctx_fmt;
  logic [NUM_CHANNELS-1:0][7:0]  ctx_fdf;
  logic [NUM_CHANNELS-1:0][3:0]  ctx_syt_log2;
  logic [NUM_CHANNELS-1:0][15:0] ctx_transfer_delay;
  logic [NUM_CHANNELS-1:0][15:0] ctx_block_period;

  // CONTEXT UPDATES
  logic                          itx_dbc_sample;
  logic [4:0]                    itx_dbc_sample_index;
  logic                          itx_drop_sample;
  logic [4:0]                    itx_drop_sample_index;
  logic                          irx_dbc_sample;
  logic [4:0]                    irx_dbc_sample_index;
  logic                          itx_dbc_wr;
  logic [4:0]                    itx_dbc_index;
  logic [7:0]                    itx_dbc_value;
  logic                          itx_overrun_inc;
  logic [4:0]                    itx_overrun_index;
  logic [NUM_CHANNELS-1:0][7:0]  itx_blocks;
  logic                          irx_dbc_wr;
  logic [4:0]                    irx_dbc_index;
  logic [7:0]                    irx_dbc_value;
  logic                          irx_overrun_inc;
  logic [4:0]                    irx_overrun_index;
  logic                          irx_cip_error_inc;
  logic [4:0]                    irx_cip_error_index;
  logic                          irx_dbc_error_inc;
  logic [4:0]                    irx_dbc_error_index;
  logic [NUM_CHANNELS-1:0][7:0]  irx_blocks;

  // MEMORY BIST
  logic         bist_start;
  logic         bist_inject;
  logic         bist_busy;
  logic         bist_done;
  logic [11:0]  bist_fail_mask;
  logic         bist_en;
  logic [3:0]   itx_bist_sel;
  logic [3:0]   irx_bist_sel;
  logic [3:0]   aq_bist_sel;
  logic         bist_we;
  logic [8:0]   bist_addr;
  logic [31:0]  bist_wdata;
  logic [127:0] itx_bist_rdata;
  logic [127:0] irx_bist_rdata;
  logic [127:0] aq_bist_rdata;

  // PADS
  pad_ring u_pads (
    .phy_sysclk     (phy_sysclk),
    .phy_ctl        (phy_ctl),
    .phy_d          (phy_d),
    .phy_lreq       (phy_lreq),
    .phy_lps        (phy_lps),
    .phy_linkon     (phy_linkon),
    .sin0_data      (sin0_data),
    .sin0_valid     (sin0_valid),
    .sin0_start     (sin0_start),
    .sin0_ready     (sin0_ready),
    .spi_sck        (spi_sck),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .spi_irq_n      (spi_irq_n),
    .sin1_data      (sin1_data),
    .sin1_valid     (sin1_valid),
    .sin1_start     (sin1_start),
    .sin1_ready     (sin1_ready),
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .sout0_data     (sout0_data),
    .sout0_valid    (sout0_valid),
    .sout0_start    (sout0_start),
    .sout1_data     (sout1_data),
    .sout1_valid    (sout1_valid),
    .sout1_start    (sout1_start),
    .clk            (clk_core),
    .rst_core_n     (rst_core_n),
    .core_clk_in    (core_clk_in),
    .phy_sysclk_in  (phy_sysclk_in),
    .spi_sck_in     (spi_sck_in),
    .rst_n_in       (rst_n_in),
    .test_mode_in   (test_mode_in),
    .scan_en_in     (scan_en_in),
    .phy_ctl_in     (phy_ctl_in),
    .phy_ctl_out    (phy_ctl_out),
    .phy_ctl_oe     (phy_ctl_oe),
    .phy_d_in       (phy_d_in),
    .phy_d_out      (phy_d_out),
    .phy_d_oe       (phy_d_oe),
    .phy_lreq_out   (phy_lreq_out),
    .phy_lps_out    (phy_lps_out),
    .phy_linkon_in  (phy_linkon_in),
    .spi_cs_n_in    (spi_cs_n_in),
    .spi_mosi_in    (spi_mosi_in),
    .spi_miso_out   (spi_miso_out),
    .spi_miso_oe    (spi_miso_oe),
    .spi_irq_n_out  (spi_irq_n_out),
    .sin0_data_in   (sin0_data_in),
    .sin0_valid_in  (sin0_valid_in),
    .sin0_start_in  (sin0_start_in),
    .sin0_ready_out (sin0_ready_out),
    .sin1_data_in   (sin1_data_in),
    .sin1_valid_in  (sin1_valid_in),
    .sin1_start_in  (sin1_start_in),
    .sin1_ready_out (sin1_ready_out),
    .sout0_data_out (sout0_data_out),
    .sout0_valid_out(sout0_valid_out),
    .sout0_start_out(sout0_start_out),
    .sout1_data_out (sout1_data_out),
    .sout1_valid_out(sout1_valid_out),
    .sout1_start_out(sout1_start_out)
  );

  // CLOCKS AND RESETS
  clock_reset u_clk (
    .core_clk_pad   (core_clk_in),
    .sys_clk_pad    (phy_sysclk_in),
    .spi_clk_pad    (spi_sck_in),
    .rst_n          (rst_n_in),
    .test_mode      (test_mode_in),
    .scan_en        (scan_en_in),
    .spi_cs_n       (spi_cs_n_in),
    .clk_core       (clk_core),
    .clk_sys        (clk_sys),
    .clk_spi        (clk_spi),
    .rst_core_n     (rst_core_n),
    .rst_sys_n      (rst_sys_n),
    .rst_spi_n      (rst_spi_n),
    .rst_iso_n      (rst_iso_n),
    .rst_link_n     (rst_link_n),
    .iso_reset_req  (iso_reset_req),
    .iso_reset_hold (bist_busy),
    .iso_reset_busy (iso_reset_busy),
    .iso_block      (iso_block),
    .iso_abort      (iso_abort),
    .sin_hold       (sin_hold),
    .sin0_held      (stream0_held),
    .sin1_held      (stream1_held),
    .link_held      (link_iso_held),
    .link_reset_req (link_reset_req),
    .link_reset_busy(link_reset_busy),
    .link_block     (link_block),
    .link_abort     (link_abort)
  );

  // PHY-LINK INTERFACE
  phy_interface u_phy (
    .clk                 (clk_sys),
    .rst_n               (rst_sys_n),
    .rst_link_n          (rst_link_n),
    .link_block          (link_block),
    .phy_ctl_in          (phy_ctl_in),
    .phy_ctl_out         (phy_ctl_out),
    .phy_ctl_oe          (phy_ctl_oe),
    .phy_d_in            (phy_d_in),
    .phy_d_out           (phy_d_out),
    .phy_d_oe            (phy_d_oe),
    .phy_lreq_out        (phy_lreq_out),
    .cfg_link_enable     (cfg_link_enable),
    .node_id             (node_id_sys),
    .phy_req_toggle      (phy_req_toggle),
    .phy_req_write       (phy_req_write),
    .phy_req_addr        (phy_req_addr),
    .phy_req_data        (phy_req_data),
    .phy_done_toggle     (phy_done_toggle),
    .phy_rd_data         (phy_rd_data),
    .ev_bus_reset_toggle (ev_bus_reset_toggle),
    .rx_start            (rx_start),
    .rx_byte_valid       (rx_byte_valid),
    .rx_byte             (rx_byte),
    .rx_end              (rx_end),
    .rx_speed            (rx_speed),
    .rx_active           (),
    .status_valid        (status_valid),
    .status_arb_reset_gap(status_arb_reset_gap),
    .status_subaction_gap(status_subaction_gap),
    .status_bus_reset    (status_bus_reset),
    .cycle_start_rx      (cycle_start_rx),
    .cycle_start_time    (cycle_start_time),
    .iso_armed           (iso_armed),
    .iso_speed           (iso_speed),
    .fast_iso_req        (fast_iso_req),
    .bus_req             (bus_req),
    .bus_req_type        (bus_req_type),
    .bus_req_speed       (bus_req_speed),
    .bus_req_ack         (bus_req_ack),
    .grant               (grant),
    .tx_speed            (tx_speed),
    .tx_valid            (tx_valid),
    .tx_byte             (tx_byte),
    .tx_last             (tx_last),
    .tx_release          (tx_release),
    .tx_take             (tx_take),
    .tx_busy             (tx_busy)
  );

  link_rx u_link_rx (
    .clk                 (clk_sys),
    .rst_n               (rst_sys_n),
    .rst_link_n          (rst_link_n),
    .cfg_link_enable     (cfg_link_enable),
    .node_id             (node_id_sys),
    .rx_start            (rx_start),
    .rx_byte_valid       (rx_byte_valid),
    .rx_byte             (rx_byte),
    .rx_end              (rx_end),
    .rx_speed            (rx_speed),
    .rxreq_freed_gray    (rxreq_freed_gray),
    .rxrsp_freed_gray    (rxrsp_freed_gray),
    .rx_wr_en            (rx_wr_en),
    .rx_wr_data          (rx_wr_data),
    .rx_wr_room          (rx_wr_room),
    .link_block          (link_block),
    .rx_done             (rx_done),
    .ack_valid           (ack_valid),
    .ack_code            (ack_code),
    .ack_send_valid      (ack_send_valid),
    .ack_send_code       (ack_send_code),
    .ack_send_speed      (ack_send_speed),
    .ev_header_crc_toggle(ev_header_crc_toggle),
    .ev_data_crc_toggle  (ev_data_crc_toggle)
  );

  link_tx u_link_tx (
    .clk                 (clk_sys),
    .rst_n               (rst_sys_n),
    .rst_link_n          (rst_link_n),
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .cfg_link_enable     (cfg_link_enable),
    .cfg_cycle_master    (cfg_cycle_master),
    .cfg_node_id         (cfg_node_id),
    .node_id             (node_id_sys),
    .iso_hold            (sin_hold),
    .iso_held            (link_iso_held),
    .txiso_rd_en         (txiso_rd_en),
    .txiso_rd_data       (txiso_rd_data),
    .txiso_rd_empty      (txiso_rd_empty),
    .txiso_rd_block      (link_block),
    .txasync_rd_en       (txasync_rd_en),
    .txasync_rd_data     (txasync_rd_data),
    .txasync_rd_empty    (txasync_rd_empty),
    .tx_outcome_toggle   (tx_outcome_toggle),
    .tx_outcome_ack      (tx_outcome_ack),
    .tx_outcome_missing  (tx_outcome_missing),
    .tx_outcome_broadcast(tx_outcome_broadcast),
    .cycle_begin         (cycle_begin),
    .cycle_jump          (cycle_jump),
    .cycle_time          (cycle_time),
    .status_valid        (status_valid),
    .status_arb_reset_gap(status_arb_reset_gap),
    .status_subaction_gap(status_subaction_gap),
    .status_bus_reset    (status_bus_reset),
    .cycle_start_rx      (cycle_start_rx),
    .iso_armed           (iso_armed),
    .iso_speed           (iso_speed),
    .fast_iso_req        (fast_iso_req),
    .bus_req             (bus_req),
    .bus_req_type        (bus_req_type),
    .bus_req_speed       (bus_req_speed),
    .bus_req_ack         (bus_req_ack),
    .grant               (grant),
    .tx_speed            (tx_speed),
    .tx_valid            (tx_valid),
    .tx_byte             (tx_byte),
    .tx_last             (tx_last),
    .tx_release          (tx_release),
    .tx_take             (tx_take),
    .tx_busy             (tx_busy),
    .rx_done             (rx_done),
    .ack_valid           (ack_valid),
    .ack_code            (ack_code),
    .ack_send_valid      (ack_send_valid),
    .ack_send_code       (ack_send_code),
    .ack_send_speed      (ack_send_speed)
  );

  cycle_timer u_cycle (
    .clk                   (clk_sys),
    .rst_n                 (rst_sys_n),
    .clk_core              (clk_core),
    .rst_core_n            (rst_core_n),
    .cfg_link_enable       (cfg_link_enable),
    .cfg_cycle_master      (cfg_cycle_master),
    .cfg_cycle_timer_enable(cfg_cycle_timer_enable),
    .rx_start              (rx_start),
    .cycle_start_rx        (cycle_start_rx),
    .cycle_start_time      (cycle_start_time),
    .cycle_time            (cycle_time),
    .cycle_begin           (cycle_begin),
    .cycle_jump            (cycle_jump),
    .cycle_ticks           (cycle_ticks),
    .ev_cycle_lost_toggle  (ev_cycle_lost_toggle),
    .cycle_time_core       (cycle_time_core),
    .cycle_time_core_valid (cycle_time_core_valid)
  );

  // PACKET FIFOS
  packet_fifo #(
    .WIDTH           (40),
    .MARK_EVERY_ABORT(1'b1)
  ) u_txiso_fifo (
    .wclk    (clk_core),
    .wrst_n  (rst_core_n),
    .wr_en   (txiso_wr_en),
    .wr_data (txiso_wr_data),
    .wr_room (txiso_wr_room),
    .wr_abort(iso_abort),
    .wr_block(iso_block),
    .rclk    (clk_sys),
    .rrst_n  (rst_sys_n),
    .rd_en   (txiso_rd_en),
    .rd_data (txiso_rd_data),
    .rd_empty(txiso_rd_empty),
    .rd_block(link_block)
  );

  // The asynchronous queues take no soft reset and need no block or abort on their writer side.
  packet_fifo u_txasync_fifo (
    .wclk    (clk_core),
    .wrst_n  (rst_core_n),
    .wr_en   (txasync_wr_en),
    .wr_data (txasync_wr_data),
    .wr_room (txasync_wr_room),
    .wr_abort(1'b0),
    .wr_block(1'b0),
    .rclk    (clk_sys),
    .rrst_n  (rst_sys_n),
    .rd_en   (txasync_rd_en),
    .rd_data (txasync_rd_data),
    .rd_empty(txasync_rd_empty),
    .rd_block(link_block)
  );

  packet_fifo u_rx_fifo (
    .wclk    (clk_sys),
    .wrst_n  (rst_sys_n),
    .wr_en   (rx_wr_en),
    .wr_data (rx_wr_data),
    .wr_room (rx_wr_room),
    .wr_abort(link_abort),
    .wr_block(link_block),
    .rclk    (clk_core),
    .rrst_n  (rst_core_n),
    .rd_en   (rx_rd_en),
    .rd_data (rx_rd_data),
    .rd_empty(rx_rd_empty),
    .rd_block(1'b0)
  );

  // STREAM PORTS
  stream_in u_sin0 (
    .clk          (clk_sys),
    .rst_n        (rst_sys_n),
    .port_data    (sin0_data_in),
    .port_valid   (sin0_valid_in),
    .port_start   (sin0_start_in),
    .port_ready   (sin0_ready_out),
    .cycle_ticks  (cycle_ticks),
    .sin_hold     (sin_hold),
    .sin_held     (sin0_held),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .iso_block    (iso_block),
    .core_rd_en   (sin0_rd_en),
    .core_rd_data (sin0_rd_data),
    .core_rd_empty(sin0_rd_empty)
  );

  stream_in u_sin1 (
    .clk          (clk_sys),
    .rst_n        (rst_sys_n),
    .port_data    (sin1_data_in),
    .port_valid   (sin1_valid_in),
    .port_start   (sin1_start_in),
    .port_ready   (sin1_ready_out),
    .cycle_ticks  (cycle_ticks),
    .sin_hold     (sin_hold),
    .sin_held     (sin1_held),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .iso_block    (iso_block),
    .core_rd_en   (sin1_rd_en),
    .core_rd_data (sin1_rd_data),
    .core_rd_empty(sin1_rd_empty)
  );

  // The BIST cut flag is set once at a BIST start and cleared by the isochronous reset after the run.
  logic irx_bist_cut;
  logic sout_cut;

  sync_2ff #(.WIDTH(1)) u_sync_sout_cut (
    .clk   (clk_sys),
    .rst_n (rst_sys_n),
    .d     (irx_bist_cut),
    .q     (sout_cut)
  );

  stream_out u_sout0 (
    .clk         (clk_sys),
    .rst_n       (rst_sys_n),
    .port_data   (sout0_data_out),
    .port_valid  (sout0_valid_out),
    .port_start  (sout0_start_out),
    .sout_hold   (sin_hold),
    .sout_held   (sout0_held),
    .sout_cut    (sout_cut),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .iso_block   (iso_block),
    .core_wr_en  (sout0_wr_en),
    .core_wr_data(sout0_wr_data),
    .core_wr_room(sout0_wr_room)
  );

  stream_out u_sout1 (
    .clk         (clk_sys),
    .rst_n       (rst_sys_n),
    .port_data   (sout1_data_out),
    .port_valid  (sout1_valid_out),
    .port_start  (sout1_start_out),
    .sout_hold   (sin_hold),
    .sout_held   (sout1_held),
    .sout_cut    (sout_cut),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .iso_block   (iso_block),
    .core_wr_en  (sout1_wr_en),
    .core_wr_data(sout1_wr_data),
    .core_wr_room(sout1_wr_room)
  );

  // An isochronous reset waits for both input ports to stop and for both output ports to finish
  // the block they have begun, or after a BIST start to send what they hold of it.
  assign stream0_held = sin0_held & sout0_held;
  assign stream1_held = sin1_held & sout1_held;

  // CHANNEL CONTEXTS
  context_store #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) u_ctx (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .ctx_wr             (ctx_wr),
    .ctx_rd             (ctx_rd),
    .ctx_index          (ctx_index),
    .ctx_reg            (ctx_reg),
    .ctx_wdata          (ctx_wdata),
    .ctx_rdata          (ctx_rdata),
    .ctx_enable         (ctx_enable),
    .ctx_direction      (ctx_direction),
    .ctx_port           (ctx_port),
    .ctx_channel        (ctx_channel),
    .ctx_speed          (ctx_speed),
    .ctx_sy             (ctx_sy),
    .ctx_max_blocks     (ctx_max_blocks),
    .ctx_bank           (ctx_bank),
    .ctx_base           (ctx_base),
    .ctx_size           (ctx_size),
    .ctx_sid            (ctx_sid),
    .ctx_dbs            (ctx_dbs),
    .ctx_fn             (ctx_fn),
    .ctx_qpc            (ctx_qpc),
    .ctx_sph            (ctx_sph),
    .ctx_dbc            (ctx_dbc),
    .ctx_fmt            (ctx_fmt),
    .ctx_fdf            (ctx_fdf),
    .ctx_syt_log2       (ctx_syt_log2),
    .ctx_transfer_delay (ctx_transfer_delay),
    .ctx_block_period   (ctx_block_period),
    .itx_dbc_wr         (itx_dbc_wr),
    .itx_dbc_index      (itx_dbc_index),
    .itx_dbc_value      (itx_dbc_value),
    .irx_dbc_wr         (irx_dbc_wr),
    .irx_dbc_index      (irx_dbc_index),
    .irx_dbc_value      (irx_dbc_value),
    .itx_dbc_sample     (itx_dbc_sample),
    .itx_dbc_sample_index(itx_dbc_sample_index),
    .itx_drop_sample    (itx_drop_sample),
    .itx_drop_sample_index(itx_drop_sample_index),
    .irx_dbc_sample     (irx_dbc_sample),
    .irx_dbc_sample_index(irx_dbc_sample_index),
    .itx_overrun_inc    (itx_overrun_inc),
    .itx_overrun_index  (itx_overrun_index),
    .irx_overrun_inc    (irx_overrun_inc),
    .irx_overrun_index  (irx_overrun_index),
    .irx_cip_error_inc  (irx_cip_error_inc),
    .irx_cip_error_index(irx_cip_error_index),
    .irx_dbc_error_inc  (irx_dbc_error_inc),
    .irx_dbc_error_index(irx_dbc_error_index),
    .itx_blocks         (itx_blocks),
    .irx_blocks         (irx_blocks)
  );

  // ISOCHRONOUS TRANSMIT
  iso_tx #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) u_itx (
    .clk                  (clk_core),
    .rst_n                (rst_iso_n),
    .scan_en              (scan_en_in),
    .iso_block            (iso_block),
    .sin0_rd_en           (sin0_rd_en),
    .sin0_rd_data         (sin0_rd_data),
    .sin0_rd_empty        (sin0_rd_empty),
    .sin1_rd_en           (sin1_rd_en),
    .sin1_rd_data         (sin1_rd_data),
    .sin1_rd_empty        (sin1_rd_empty),
    .txiso_wr_en          (txiso_wr_en),
    .txiso_wr_data        (txiso_wr_data),
    .txiso_wr_room        (txiso_wr_room),
    .cycle_time_core      (cycle_time_core),
    .cycle_time_core_valid(cycle_time_core_valid),
    .ctx_enable           (ctx_enable),
    .ctx_direction        (ctx_direction),
    .ctx_port             (ctx_port),
    .ctx_channel          (ctx_channel),
    .ctx_speed            (ctx_speed),
    .ctx_sy               (ctx_sy),
    .ctx_max_blocks       (ctx_max_blocks),
    .ctx_bank             (ctx_bank),
    .ctx_base             (ctx_base),
    .ctx_size             (ctx_size),
    .ctx_sid              (ctx_sid),
    .ctx_dbs              (ctx_dbs),
    .ctx_fn               (ctx_fn),
    .ctx_qpc              (ctx_qpc),
    .ctx_sph              (ctx_sph),
    .ctx_dbc              (ctx_dbc),
    .ctx_fmt              (ctx_fmt),
    .ctx_fdf              (ctx_fdf),
    .ctx_syt_log2         (ctx_syt_log2),
    .ctx_transfer_delay   (ctx_transfer_delay),
    .itx_dbc_sample       (itx_dbc_sample),
    .itx_dbc_sample_index (itx_dbc_sample_index),
    .itx_drop_sample      (itx_drop_sample),
    .itx_drop_sample_index(itx_drop_sample_index),
    .itx_dbc_wr           (itx_dbc_wr),
    .itx_dbc_index        (itx_dbc_index),
    .itx_dbc_value        (itx_dbc_value),
    .itx_overrun_inc      (itx_overrun_inc),
    .itx_overrun_index    (itx_overrun_index),
    .itx_blocks           (itx_blocks),
    .bist_en              (bist_en),
    .itx_bist_sel         (itx_bist_sel),
    .bist_we              (bist_we),
    .bist_addr            (bist_addr),
    .bist_wdata           (bist_wdata),
    .itx_bist_rdata       (itx_bist_rdata)
  );

  // ISOCHRONOUS RECEIVE
  rx_router u_rxroute (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .rst_iso_n       (rst_iso_n),
    .iso_block       (iso_block),
    .rx_rd_en        (rx_rd_en),
    .rx_rd_data      (rx_rd_data),
    .rx_rd_empty     (rx_rd_empty),
    .rxiso_valid     (rxiso_valid),
    .rxiso_ready     (rxiso_ready),
    .rxiso_data      (rxiso_data),
    .rxasync_valid   (rxasync_valid),
    .rxasync_ready   (rxasync_ready),
    .rxasync_data    (rxasync_data),
    .rxasync_response(rxasync_response)
  );

  iso_rx #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) u_irx (
    .clk                  (clk_core),
    .rst_n                (rst_iso_n),
    .iso_block            (iso_block),
    .iso_reset_busy       (iso_reset_busy),
    .scan_en              (scan_en_in),
    .rxiso_valid          (rxiso_valid),
    .rxiso_ready          (rxiso_ready),
    .rxiso_data           (rxiso_data),
    .cycle_time_core      (cycle_time_core),
    .cycle_time_core_valid(cycle_time_core_valid),
    .ctx_enable           (ctx_enable),
    .ctx_direction        (ctx_direction),
    .ctx_port             (ctx_port),
    .ctx_channel          (ctx_channel),
    .ctx_bank             (ctx_bank),
    .ctx_base             (ctx_base),
    .ctx_size             (ctx_size),
    .ctx_dbs              (ctx_dbs),
    .ctx_dbc              (ctx_dbc),
    .ctx_fmt              (ctx_fmt),
    .ctx_syt_log2         (ctx_syt_log2),
    .ctx_block_period     (ctx_block_period),
    .irx_dbc_sample       (irx_dbc_sample),
    .irx_dbc_sample_index (irx_dbc_sample_index),
    .irx_dbc_wr           (irx_dbc_wr),
    .irx_dbc_index        (irx_dbc_index),
    .irx_dbc_value        (irx_dbc_value),
    .irx_overrun_inc      (irx_overrun_inc),
    .irx_overrun_index    (irx_overrun_index),
    .irx_cip_error_inc    (irx_cip_error_inc),
    .irx_cip_error_index  (irx_cip_error_index),
    .irx_dbc_error_inc    (irx_dbc_error_inc),
    .irx_dbc_error_index  (irx_dbc_error_index),
    .irx_blocks           (irx_blocks),
    .sout0_wr_en          (sout0_wr_en),
    .sout0_wr_data        (sout0_wr_data),
    .sout0_wr_room        (sout0_wr_room),
    .sout1_wr_en          (sout1_wr_en),
    .sout1_wr_data        (sout1_wr_data),
    .sout1_wr_room        (sout1_wr_room),
    .bist_en              (bist_en),
    .irx_bist_sel         (irx_bist_sel),
    .bist_we              (bist_we),
    .bist_addr            (bist_addr),
    .bist_wdata           (bist_wdata),
    .irx_bist_rdata       (irx_bist_rdata),
    .bist_cut             (irx_bist_cut)
  );

  // SPI AND REGISTERS
  // The SPI word and toggle flops take the core reset. SCK runs while it is released only in a
  // frame that rst_n has cut, in which no word completes, so their D inputs hold the reset value.
  spi_slave u_spi (
    .clk             (clk_spi),
    .rst_n           (rst_core_n),
    .rst_frame_n     (rst_n_in),
    .rst_spi_n       (rst_spi_n),
    .spi_cs_n        (spi_cs_n_in),
    .spi_mosi        (spi_mosi_in),
    .spi_miso_out    (spi_miso_out),
    .spi_miso_oe     (spi_miso_oe),
    .spi_word        (spi_word),
    .spi_word_command(spi_word_command),
    .spi_word_toggle (spi_word_toggle),
    .spi_load_toggle (spi_load_toggle),
    .spi_read_data   (spi_read_data)
  );

  register_file u_regs (
    .clk                   (clk_core),
    .rst_n                 (rst_core_n),
    .spi_word              (spi_word),
    .spi_word_command      (spi_word_command),
    .spi_word_toggle       (spi_word_toggle),
    .spi_load_toggle       (spi_load_toggle),
    .spi_read_data         (spi_read_data),
    .spi_irq_n_out         (spi_irq_n_out),
    .cfg_link_enable       (cfg_link_enable),
    .cfg_cycle_master      (cfg_cycle_master),
    .cfg_cycle_timer_enable(cfg_cycle_timer_enable),
    .cfg_node_id           (cfg_node_id),
    .cfg_lps               (cfg_lps),
    .phy_req_toggle        (phy_req_toggle),
    .phy_req_write         (phy_req_write),
    .phy_req_addr          (phy_req_addr),
    .phy_req_data          (phy_req_data),
    .phy_done_toggle       (phy_done_toggle),
    .phy_rd_data           (phy_rd_data),
    .ev_header_crc_toggle  (ev_header_crc_toggle),
    .ev_data_crc_toggle    (ev_data_crc_toggle),
    .ev_bus_reset_toggle   (ev_bus_reset_toggle),
    .ev_cycle_lost_toggle  (ev_cycle_lost_toggle),
    .cycle_time_core       (cycle_time_core),
    .cycle_time_core_valid (cycle_time_core_valid),
    .linkon_event          (linkon_event),
    .iso_reset_req         (iso_reset_req),
    .iso_reset_busy        (iso_reset_busy),
    .link_reset_req        (link_reset_req),
    .link_reset_busy       (link_reset_busy),
    .ctx_wr                (ctx_wr),
    .ctx_rd                (ctx_rd),
    .ctx_index             (ctx_index),
    .ctx_reg               (ctx_reg),
    .ctx_wdata             (ctx_wdata),
    .ctx_rdata             (ctx_rdata),
    .aq_wr                 (aq_wr),
    .aq_rd                 (aq_rd),
    .aq_pop                (aq_pop),
    .aq_rd_skip            (aq_rd_skip),
    .aq_addr               (aq_addr),
    .aq_wdata              (aq_wdata),
    .aq_rdata              (aq_rdata),
    .aq_rvalid             (aq_rvalid),
    .aq_rempty             (aq_rempty),
    .aq_rx_req_event       (aq_rx_req_event),
    .aq_rx_rsp_event       (aq_rx_rsp_event),
    .aq_tx_done_event      (aq_tx_done_event),
    .aq_tx_error_event     (aq_tx_error_event),
    .bist_start            (bist_start),
    .bist_inject           (bist_inject),
    .bist_busy             (bist_busy),
    .bist_done             (bist_done),
    .bist_fail_mask        (bist_fail_mask)
  );

  // ASYNCHRONOUS QUEUES
  async_queues u_aq (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .scan_en             (scan_en_in),
    .aq_wr               (aq_wr),
    .aq_rd               (aq_rd),
    .aq_pop              (aq_pop),
    .aq_rd_skip          (aq_rd_skip),
    .aq_addr             (aq_addr),
    .aq_wdata            (aq_wdata),
    .aq_rdata            (aq_rdata),
    .aq_rvalid           (aq_rvalid),
    .aq_rempty           (aq_rempty),
    .aq_rx_req_event     (aq_rx_req_event),
    .aq_rx_rsp_event     (aq_rx_rsp_event),
    .aq_tx_done_event    (aq_tx_done_event),
    .aq_tx_error_event   (aq_tx_error_event),
    .txasync_wr_en       (txasync_wr_en),
    .txasync_wr_data     (txasync_wr_data),
    .txasync_wr_room     (txasync_wr_room),
    .tx_outcome_toggle   (tx_outcome_toggle),
    .tx_outcome_ack      (tx_outcome_ack),
    .tx_outcome_missing  (tx_outcome_missing),
    .tx_outcome_broadcast(tx_outcome_broadcast),
    .rxasync_valid       (rxasync_valid),
    .rxasync_ready       (rxasync_ready),
    .rxasync_data        (rxasync_data),
    .rxasync_response    (rxasync_response),
    .rxreq_freed_gray    (rxreq_freed_gray),
    .rxrsp_freed_gray    (rxrsp_freed_gray),
    .bist_en             (bist_en),
    .aq_bist_sel         (aq_bist_sel),
    .bist_we             (bist_we),
    .bist_addr           (bist_addr[7:0]),
    .bist_wdata          (bist_wdata),
    .aq_bist_rdata       (aq_bist_rdata)
  );

  // MEMORY BIST
  memory_bist u_mbist (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .bist_start    (bist_start),
    .bist_inject   (bist_inject),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail_mask(bist_fail_mask),
    .bist_en       (bist_en),
    .itx_bist_sel  (itx_bist_sel),
    .irx_bist_sel  (irx_bist_sel),
    .aq_bist_sel   (aq_bist_sel),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .itx_bist_rdata(itx_bist_rdata),
    .irx_bist_rdata(irx_bist_rdata),
    .aq_bist_rdata (aq_bist_rdata)
  );

  // LINK POWER STATUS
  lps_control u_lps (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .cfg_lps      (cfg_lps),
    .phy_lps_out  (phy_lps_out),
    .phy_linkon_in(phy_linkon_in),
    .linkon_event (linkon_event)
  );

endmodule
