// Isochronous transmit engine with its four transmit banks.

module iso_tx
  import piombino_pkg::*;
#(
  parameter int NUM_CHANNELS = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          iso_block,

  // STREAM INPUT FIFOS
  output logic                          sin0_rd_en,
  input  logic [32:0]                   sin0_rd_data,
  input  logic                          sin0_rd_empty,
  output logic                          sin1_rd_en,
  input  logic [32:0]                   sin1_rd_data,
  input  logic                          sin1_rd_empty,

  // ISO TRANSMIT FIFO
  output logic                          txiso_wr_en,
  output logic [39:0]                   txiso_wr_data,     // {cycle, speed, tag, quadlet}
  input  logic [4:0]                    txiso_wr_room,

  // CYCLE TIME
  input  logic [31:0]                   cycle_time_core,
  input  logic                          cycle_time_core_valid,

  // CONTEXT FIELDS
  input  logic [NUM_CHANNELS-1:0]       ctx_enable,
  input  logic [NUM_CHANNELS-1:0]       ctx_direction,
  input  logic [NUM_CHANNELS-1:0]       ctx_port,
  input  logic [NUM_CHANNELS-1:0][5:0]  ctx_channel,
  input  logic [NUM_CHANNELS-1:0][1:0]  ctx_speed,
  input  logic [NUM_CHANNELS-1:0][3:0]  ctx_sy,
  input  logic [NUM_CHANNELS-1:0][7:0]  ctx_max_blocks,
  input  logic [NUM_CHANNELS-1:0][1:0]  ctx_bank,
  input  logic [NUM_CHANNELS-1:0][8:0]  ctx_base,
  input  logic [NUM_CHANNELS-1:0][9:0]  ctx_size,
  input  logic [NUM_CHANNELS-1:0][5:0]  ctx_sid,
  input  logic [NUM_CHANNELS-1:0][7:0]  ctx_dbs,
  input  logic [NUM_CHANNELS-1:0][1:0]  ctx_fn,
  input  logic [NUM_CHANNELS-1:0][2:0]  ctx_qpc,
  input  logic [NUM_CHANNELS-1:0]       ctx_sph,
  input  logic [NUM_CHANNELS-1:0][7:0]  ctx_dbc,
  input  logic [NUM_CHANNELS-1:0][5:0]  ctx_fmt,
  input  logic [NUM_CHANNELS-1:0][7:0]  ctx_fdf,
  input  logic [NUM_CHANNELS-1:0][3:0]  ctx_syt_log2,
  input  logic [NUM_CHANNELS-1:0][15:0] ctx_transfer_delay,

  // CONTEXT UPDATES
  output logic                          itx_dbc_sample,
  output logic [4:0]                    itx_dbc_sample_index,
  output logic                          itx_drop_sample,
  output logic [4:0]                    itx_drop_sample_index,
  output logic                          itx_dbc_wr,
  output logic [4:0]                    itx_dbc_index,
  output logic [7:0]                    itx_dbc_value,
  output logic                          itx_overrun_inc,
  output logic [4:0]                    itx_overrun_index,
  output logic [NUM_CHANNELS-1:0][7:0]  itx_blocks,

  // MEMORY BIST
  input  logic                          bist_en,
  input  logic [3:0]                    itx_bist_sel,
  input  logic                          bist_we,
  input  logic [8:0]                    bist_addr,
  input  logic [31:0]                   bist_wdata,
  output logic [127:0]                  itx_bist_rdata
);

  // REGION STATE
  logic [NUM_CHANNELS-1:0][8:0] region_write_offset;
  logic [NUM_CHANNELS-1:0][8:0] region_read_offset;
  logic [NUM_CHANNELS-1:0][7:0] region_blocks;

  logic        write_req;
  logic [1:0]  write_bank;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic        write_commit;
  logic [4:0]  write_commit_index;
  logic [8:0]  write_commit_offset;
  logic        write_grant;
  logic        release_block;
  logic [4:0]  release_index;
  logic [8:0]  release_offset;
  logic [7:0]  release_count;

  // PACKET IN PROGRESS
  // A packet with blocks holds its region slots from the builder's sample to its DBC update, and its
  // region is not cleared meanwhile, because the builder still reads the old slots. If its context is
  // switched off, the write offset and the block count are tracked in mark and old_count. Blocks
  // written after a re-enable go behind the old ones, and the old ones are dropped when the packet ends.
  logic                    packet_open;
  logic                    packet_end;        // the builder's DBC update of the sampled packet
  logic                    packet_orphan;     // context was off while the packet was held
  logic [4:0]              packet_context;
  logic [NUM_CHANNELS-1:0] packet_select;
  logic [NUM_CHANNELS-1:0] region_clear;
  logic [NUM_CHANNELS-1:0] region_readable;
  logic                    sample_readable;
  logic                    packet_held;
  logic                    packet_off;
  logic                    packet_restore;
  logic [8:0]              packet_write_offset;
  logic [7:0]              packet_blocks;
  logic [7:0]              packet_release;
  logic [8:0]              mark;
  logic [7:0]              old_count;
  logic [7:0]              new_blocks;

  assign packet_held = packet_open && !packet_end;
  assign packet_release = (release_block && (release_index == packet_context)) ? release_count : 8'd0;

  always_comb begin
    sample_readable = 1'b0;
    packet_off = 1'b0;
    packet_write_offset = '0;
    packet_blocks = '0;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      packet_select[n] = (packet_context == 5'(n));
      sample_readable |= region_readable[n] && (itx_dbc_sample_index == 5'(n));
      packet_off |= region_clear[n] && packet_select[n];
      packet_write_offset |= {9{packet_select[n]}} & region_write_offset[n];
      packet_blocks |= {8{packet_select[n]}} & region_blocks[n];
    end
  end

  assign packet_restore = packet_end && packet_orphan && !packet_off;

  // The host's count of a held context is registered, which keeps the held context's select and the
  // subtraction off the status read path. It is one cycle old, and 0 from the cycle after the disable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      new_blocks <= '0;
    else if (packet_held && packet_off)
      new_blocks <= '0;
    else
      new_blocks <= packet_blocks - old_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_orphan <= 1'b0;
      packet_context <= '0;
    end else if (itx_dbc_sample) begin
      packet_open <= sample_readable;
      packet_orphan <= 1'b0;
      packet_context <= itx_dbc_sample_index;
    end else if (packet_end) begin
      packet_open <= 1'b0;
      packet_orphan <= 1'b0;
    end else if (packet_open && packet_off) begin
      packet_orphan <= 1'b1;
    end
  end

  // Both are loaded on every cycle the context is off, so a second disable takes them anew.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark <= '0;
      old_count <= '0;
    end else if (packet_held && packet_off) begin
      mark <= packet_write_offset;
      old_count <= packet_blocks - packet_release;
    end else if (packet_orphan) begin
      old_count <= old_count - packet_release;
    end
  end

  // RELEASE OR RESTORE
  // A release never falls in the cycle of a packet end, so the two share one offset and one count.
  logic [8:0] take_offset;
  logic [7:0] take_count;

  assign take_offset = packet_end ? mark : release_offset;
  assign take_count = packet_end ? old_count : release_count;

  // A context that is off or set to receive loses its buffered blocks, except those of a held packet.
  for (genvar n = 0; n < NUM_CHANNELS; n++) begin : gen_region
    logic commit_hit;
    logic take_hit;

    assign region_clear[n] = !ctx_enable[n] || ctx_direction[n];
    assign region_readable[n] = (region_blocks[n] != 8'd0) && (ctx_max_blocks[n] != 8'd0);
    // A commit still queued at the disable is dropped, because a held region is not cleared.
    assign commit_hit = write_req && write_grant && write_commit && (write_commit_index == 5'(n))
                        && !region_clear[n];
    assign take_hit = (release_block && (release_index == 5'(n))) || (packet_restore && packet_select[n]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        region_write_offset[n] <= '0;
        region_read_offset[n] <= '0;
        region_blocks[n] <= '0;
      end else if (region_clear[n] && !(packet_held && packet_select[n])) begin
        region_write_offset[n] <= '0;
        region_read_offset[n] <= '0;
        region_blocks[n] <= '0;
      end else begin
        if (commit_hit)
          region_write_offset[n] <= write_commit_offset;
        if (take_hit)
          region_read_offset[n] <= take_offset;
        if (commit_hit || take_hit)
          region_blocks[n] <= region_blocks[n] + {7'd0, commit_hit} - (take_hit ? take_count : 8'd0);
      end
    end

    // The old blocks of a held packet are never shown to the host.
    assign itx_blocks[n] = (packet_orphan && packet_select[n]) ? new_blocks : region_blocks[n];
  end

  // STREAM WRITER
  itx_bank_writer #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) u_writer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .iso_block           (iso_block),
    .sin0_rd_en          (sin0_rd_en),
    .sin0_rd_data        (sin0_rd_data),
    .sin0_rd_empty       (sin0_rd_empty),
    .sin1_rd_en          (sin1_rd_en),
    .sin1_rd_data        (sin1_rd_data),
    .sin1_rd_empty       (sin1_rd_empty),
    .ctx_enable          (ctx_enable),
    .ctx_direction       (ctx_direction),
    .ctx_port            (ctx_port),
    .ctx_bank            (ctx_bank),
    .ctx_base            (ctx_base),
    .ctx_size            (ctx_size),
    .ctx_dbs             (ctx_dbs),
    .region_write_offset (region_write_offset),
    .region_read_offset  (region_read_offset),
    .region_blocks       (region_blocks),
    .write_req           (write_req),
    .write_bank          (write_bank),
    .write_addr          (write_addr),
    .write_data          (write_data),
    .write_commit        (write_commit),
    .write_commit_index  (write_commit_index),
    .write_commit_offset (write_commit_offset),
    .write_grant         (write_grant),
    .overrun_inc         (itx_overrun_inc),
    .overrun_index       (itx_overrun_index)
  );

  // PACKET BUILDER
  logic            read_req;
  logic [1:0]      read_bank;
  logic [8:0]      read_addr;
  logic [3:0][31:0] bank_rdata;
  logic            build_wr_en;

  itx_packet_builder #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) u_builder (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .iso_block             (iso_block),
    .bist_en               (bist_en),
    .cycle_time_core       (cycle_time_core),
    .cycle_time_core_valid (cycle_time_core_valid),
    .ctx_enable            (ctx_enable),
    .ctx_direction         (ctx_direction),
    .ctx_channel           (ctx_channel),
    .ctx_speed             (ctx_speed),
    .ctx_sy                (ctx_sy),
    .ctx_max_blocks        (ctx_max_blocks),
    .ctx_bank              (ctx_bank),
    .ctx_base              (ctx_base),
    .ctx_size              (ctx_size),
    .ctx_sid               (ctx_sid),
    .ctx_dbs               (ctx_dbs),
    .ctx_fn                (ctx_fn),
    .ctx_qpc               (ctx_qpc),
    .ctx_sph               (ctx_sph),
    .ctx_dbc               (ctx_dbc),
    .ctx_fmt               (ctx_fmt),
    .ctx_fdf               (ctx_fdf),
    .ctx_syt_log2          (ctx_syt_log2),
    .ctx_transfer_delay    (ctx_transfer_delay),
    .region_read_offset    (region_read_offset),
    .region_blocks         (region_blocks),
    .release_block         (release_block),
    .release_index         (release_index),
    .release_offset        (release_offset),
    .release_count         (release_count),
    .read_req              (read_req),
    .read_bank             (read_bank),
    .read_addr             (read_addr),
    .bank_rdata            (bank_rdata),
    .txiso_wr_en           (build_wr_en),
    .txiso_wr_data         (txiso_wr_data),
    .txiso_wr_room         (txiso_wr_room),
    .itx_dbc_sample        (itx_dbc_sample),
    .itx_dbc_sample_index  (itx_dbc_sample_index),
    .itx_drop_sample       (itx_drop_sample),
    .itx_drop_sample_index (itx_drop_sample_index),
    .itx_dbc_wr            (itx_dbc_wr),
    .itx_dbc_index         (itx_dbc_index),
    .itx_dbc_value         (itx_dbc_value),
    .itx_packet_end        (packet_end)
  );

  // STALE ROUND DROP
  // A round still being built when the core's timer shows the next cycle is
  // dropped here, whole packets and markers, because the link would drop it
  // anyway and could only do so one word per SYSCLK cycle, which delays the
  // new round behind it. A packet whose first word went out is kept whole.
  logic [3:0] cycle_low_q;
  logic       stale_packet_q;
  logic [1:0] build_tag;
  logic       build_current;
  logic       stale_word;

  assign build_tag     = txiso_wr_data[33:32];
  assign build_current = (txiso_wr_data[39:36] == cycle_low_q);

  always_comb begin
    case (build_tag)
      TAG_FIRST,
      TAG_MARKER: stale_word = !build_current;
      default:    stale_word = stale_packet_q;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_low_q    <= '0;
      stale_packet_q <= 1'b0;
    end else begin
      if (cycle_time_core_valid) begin
        cycle_low_q <= cycle_time_core[15:12];
      end
      if (build_wr_en && (build_tag == TAG_FIRST)) begin
        stale_packet_q <= !build_current;
      end
    end
  end

  assign txiso_wr_en = build_wr_en && !stale_word;

  // BANK ARBITRATION
  // The reader never waits. A write to the bank being read stays in its register and goes next cycle.
  // The enable is registered here because iso_block and bist_en come from flops across the core,
  // and both only change while the engine is idle or about to be reset.
  logic functional;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      functional <= 1'b0;
    end else begin
      functional <= !iso_block && !bist_en;
    end
  end

  assign write_grant = functional && !(read_req && (read_bank == write_bank));

  // TRANSMIT BANKS
  logic [3:0]      bank_req;
  logic [3:0]      bank_we;
  logic [3:0][8:0] bank_addr;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_req[b] = functional && ((read_req && (read_bank == 2'(b))) || (write_req && (write_bank == 2'(b))));
      bank_we[b] = !(read_req && (read_bank == 2'(b)));
      bank_addr[b] = bank_we[b] ? write_addr : read_addr;
    end
  end

  sram_512x32 u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req        (bank_req[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wdata      (write_data),
    .rdata      (bank_rdata[0]),
    .bist_en    (bist_en),
    .bist_req   (itx_bist_sel[0]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_512x32 u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req        (bank_req[1]),
    .we         (bank_we[1]),
    .addr       (bank_addr[1]),
    .wdata      (write_data),
    .rdata      (bank_rdata[1]),
    .bist_en    (bist_en),
    .bist_req   (itx_bist_sel[1]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_512x32 u_bank2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req        (bank_req[2]),
    .we         (bank_we[2]),
    .addr       (bank_addr[2]),
    .wdata      (write_data),
    .rdata      (bank_rdata[2]),
    .bist_en    (bist_en),
    .bist_req   (itx_bist_sel[2]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_512x32 u_bank3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req        (bank_req[3]),
    .we         (bank_we[3]),
    .addr       (bank_addr[3]),
    .wdata      (write_data),
    .rdata      (bank_rdata[3]),
    .bist_en    (bist_en),
    .bist_req   (itx_bist_sel[3]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  assign itx_bist_rdata = bank_rdata;

endmodule
