// Builds one CIP packet per transmit context in each round and writes it to the transmit FIFO.

module itx_packet_builder
  import piombino_pkg::*;
#(
  parameter int NUM_CHANNELS = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          iso_block,
  input  logic                          bist_en,

  // CYCLE TIME
  input  logic [31:0]                   cycle_time_core,
  input  logic                          cycle_time_core_valid,

  // CONTEXT FIELDS
  input  logic [NUM_CHANNELS-1:0]       ctx_enable,
  input  logic [NUM_CHANNELS-1:0]       ctx_direction,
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

  // REGION STATE
  input  logic [NUM_CHANNELS-1:0][8:0]  region_read_offset,
  input  logic [NUM_CHANNELS-1:0][7:0]  region_blocks,
  output logic                          release_block,
  output logic [4:0]                    release_index,
  output logic [8:0]                    release_offset,
  output logic [7:0]                    release_count,

  // BANK READ
  output logic                          read_req,
  output logic [1:0]                    read_bank,
  output logic [8:0]                    read_addr,
  input  logic [3:0][31:0]              bank_rdata,

  // ISO TRANSMIT FIFO
  output logic                          txiso_wr_en,
  output logic [39:0]                   txiso_wr_data,     // {cycle, speed, tag, quadlet}
  input  logic [4:0]                    txiso_wr_room,

  // DBC UPDATE
  output logic                          itx_dbc_sample,
  output logic [4:0]                    itx_dbc_sample_index,
  output logic                          itx_drop_sample,    // the drop engine takes ctx_dbc
  output logic [4:0]                    itx_drop_sample_index,
  output logic                          itx_dbc_wr,
  output logic [4:0]                    itx_dbc_index,
  output logic [7:0]                    itx_dbc_value,
  output logic                          itx_packet_end     // the DBC update ends the sampled packet
);

  localparam int INDEX_BITS = $clog2(NUM_CHANNELS);

  // Words are issued only while the FIFO shows at least this much room. Up to eight issued words can
  // still be on their way (five pipeline stages and the room register), so nothing is ever dropped.
  localparam logic [4:0] ROOM_NEEDED = 5'd9;

  typedef enum logic [3:0] {
    BUILD_IDLE,
    BUILD_SCAN,
    BUILD_SETUP,
    BUILD_WALK,
    BUILD_STAMP_READ,
    BUILD_STAMP_WAIT,
    BUILD_SYT_REDUCE,
    BUILD_SYT_CONVERT,
    BUILD_HEADER,
    BUILD_EMIT,
    BUILD_SKIP,
    BUILD_READ,
    BUILD_DATA_CRC,
    BUILD_NEXT,
    BUILD_MARKER,
    BUILD_DROP
  } build_state_t;

  typedef enum logic [2:0] {
    WORD_HEADER,
    WORD_HEADER_CRC,
    WORD_CIP,
    WORD_DATA,
    WORD_DATA_CRC,
    WORD_MARKER,
    WORD_STAMP,
    WORD_CUT
  } word_kind_t;

  build_state_t state;

  // ROUND TRIGGER
  logic [12:0] cycle_count;
  logic [12:0] round_count;
  logic        cycle_known;               // a snapshot has arrived since reset
  logic        round_armed;
  logic        round_due;
  logic        any_transmit;
  logic        room_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      cycle_known <= 1'b0;
      round_armed <= 1'b0;
      round_due <= 1'b0;
      any_transmit <= 1'b0;
      room_ok <= 1'b0;
    end else begin
      if (cycle_time_core_valid) begin
        cycle_count <= cycle_time_core[24:12];
        cycle_known <= 1'b1;
      end
      round_armed <= cycle_known;
      round_due <= round_armed && (cycle_count != round_count);
      any_transmit <= |(ctx_enable & ~ctx_direction);
      room_ok <= (txiso_wr_room >= ROOM_NEEDED) && !iso_block;
    end
  end

  // PACKET FIELDS
  logic [INDEX_BITS-1:0]   scan_index;
  logic [NUM_CHANNELS-1:0] scan_select;       // one-hot copy of scan_index
  logic                    scan_usable;
  logic                    scan_dropping;    // a drop of a stale round is pending here
  logic [5:0]              packet_channel;
  logic [1:0]              packet_speed;
  logic [3:0]              packet_sy;
  logic [7:0]              packet_max_blocks;
  logic [1:0]              packet_bank;
  logic [8:0]              packet_base;
  logic [9:0]              packet_size;
  logic [5:0]              packet_sid;
  logic [7:0]              packet_dbs;
  logic [1:0]              packet_fn;
  logic [2:0]              packet_qpc;
  logic                    packet_sph;
  logic [7:0]              packet_dbc;
  logic [5:0]              packet_fmt;
  logic [7:0]              packet_fdf;
  logic [3:0]              packet_syt_log2;
  logic [15:0]             packet_transfer_delay;
  logic [8:0]              packet_offset;
  logic [7:0]              packet_blocks;

  // CONTEXT PICK
  // The scan jumps straight to the lowest transmit context above the current one, so that the first
  // packet of a round starts at the same time whatever its context number.
  logic [NUM_CHANNELS-1:0] transmit_mask;
  logic [NUM_CHANNELS-1:0] first_pick;
  logic [NUM_CHANNELS-1:0] later_mask;
  logic [NUM_CHANNELS-1:0] next_pick;
  logic [INDEX_BITS-1:0]   first_pick_index;
  logic [INDEX_BITS-1:0]   next_pick_index;
  logic                    later_any;

  assign transmit_mask = ctx_enable & ~ctx_direction;
  assign first_pick = transmit_mask & (~transmit_mask + NUM_CHANNELS'(1));
  assign later_mask = transmit_mask & ~(scan_select | (scan_select - NUM_CHANNELS'(1)));
  assign next_pick = later_mask & (~later_mask + NUM_CHANNELS'(1));
  assign later_any = |later_mask;

  always_comb begin
    first_pick_index = '0;
    next_pick_index = '0;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      if (first_pick[n])
        first_pick_index = INDEX_BITS'(n);
      if (next_pick[n])
        next_pick_index = INDEX_BITS'(n);
    end
  end

  assign scan_usable = |(scan_select & transmit_mask);

  localparam int FIELD_BITS = 120;

  logic [FIELD_BITS-1:0] selected_fields;

  always_comb begin
    selected_fields = '0;
    for (int n = 0; n < NUM_CHANNELS; n++)
      selected_fields |= {FIELD_BITS{scan_select[n]}}
                         & {ctx_channel[n], ctx_speed[n], ctx_sy[n], ctx_max_blocks[n], ctx_bank[n], ctx_base[n], ctx_size[n],
                            ctx_sid[n], ctx_dbs[n], ctx_fn[n], ctx_qpc[n], ctx_sph[n], ctx_dbc[n], ctx_fmt[n],
                            ctx_fdf[n], ctx_syt_log2[n], ctx_transfer_delay[n], region_read_offset[n],
                            region_blocks[n]};
  end

  always_ff @(posedge clk) begin
    if (state == BUILD_SCAN) begin
      {packet_channel, packet_speed, packet_sy, packet_max_blocks, packet_bank, packet_base, packet_size, packet_sid,
       packet_dbs, packet_fn, packet_qpc, packet_sph, packet_dbc, packet_fmt, packet_fdf, packet_syt_log2,
       packet_transfer_delay, packet_offset, packet_blocks} <= selected_fields;
    end
  end

  // PACKET SETUP
  logic [7:0] block_count;
  logic [7:0] setup_blocks;
  logic [7:0] syt_mask;
  logic [7:0] syt_block;
  logic [8:0] stride;

  assign setup_blocks = (packet_blocks < packet_max_blocks) ? packet_blocks : packet_max_blocks;

  always_ff @(posedge clk) begin
    if (state == BUILD_SETUP) begin
      block_count <= setup_blocks;
      syt_mask <= (packet_syt_log2 >= 4'd8) ? 8'hFF : 8'((9'd1 << packet_syt_log2) - 9'd1);
      stride <= {1'b0, packet_dbs} + 9'd1;
    end
  end

  assign syt_block = (8'd0 - packet_dbc) & syt_mask;

  // PAYLOAD AND SYT BLOCK
  // Shift and add over the eight bits of the block counts, most significant bit first, so the header
  // waits eight cycles whatever the number of blocks. The blocks of a region fit in its size, so the
  // offset of the SYT block wraps at most once.
  logic [3:0]  walk_step;
  logic [2:0]  walk_bit;
  logic        walk_done;
  logic [9:0]  payload_quadlets;
  logic [9:0]  syt_distance;
  logic        syt_found;
  logic [10:0] syt_sum;
  logic        syt_fits;
  logic [8:0]  syt_wrapped;
  logic [8:0]  syt_offset;

  assign walk_bit = 3'd7 - walk_step[2:0];
  assign walk_done = walk_step[3];
  assign syt_sum = {2'b00, packet_offset} + {1'b0, syt_distance};
  assign syt_fits = (syt_sum < {1'b0, packet_size});
  assign syt_wrapped = 9'(syt_sum - {1'b0, packet_size});

  always_ff @(posedge clk) begin
    if (state == BUILD_SETUP) begin
      walk_step <= '0;
      payload_quadlets <= '0;
      syt_distance <= '0;
    end else if (state == BUILD_WALK) begin
      syt_found <= (syt_block < block_count);
      if (walk_done) begin
        syt_offset <= syt_fits ? syt_sum[8:0] : syt_wrapped;
      end else begin
        walk_step <= walk_step + 4'd1;
        payload_quadlets <= {payload_quadlets[8:0], 1'b0} + (block_count[walk_bit] ? {2'b00, packet_dbs} : 10'd0);
        syt_distance <= {syt_distance[8:0], 1'b0} + (syt_block[walk_bit] ? {1'b0, stride} : 10'd0);
      end
    end
  end

  // SYT
  logic [16:0] stamp_sum;
  logic [15:0] stamp_ticks;
  logic [15:0] syt_value;
  logic        stamp_arrived;
  logic [31:0] stage4_word;
  logic [1:0]  stamp_upper_reduced;

  // The sum can reach 114686, more than twice the tick range. Because 49152 is 3 << 14, the sum
  // modulo 49152 keeps its low 14 bits and takes its top three bits modulo 3.
  always_comb begin
    case (stamp_sum[16:14])
      3'd1, 3'd4, 3'd7: stamp_upper_reduced = 2'd1;
      3'd2, 3'd5:       stamp_upper_reduced = 2'd2;
      default:          stamp_upper_reduced = 2'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (stamp_arrived)
      stamp_sum <= {1'b0, stage4_word[15:0]} + {1'b0, packet_transfer_delay};
    if (state == BUILD_SYT_REDUCE)
      stamp_ticks <= {stamp_upper_reduced, stamp_sum[13:0]};
    if (state == BUILD_SETUP)
      syt_value <= 16'hFFFF;
    else if (state == BUILD_SYT_CONVERT)
      syt_value <= ticks_to_syt(stamp_ticks);
  end

  // HEADER WORDS
  logic [31:0] header_word;
  logic [31:0] cip0_word;
  logic [31:0] cip1_word;
  logic [15:0] data_length;

  assign data_length = {4'd0, payload_quadlets, 2'b00} + 16'd8;

  // An AM824 packet (FMT 0x10) without a data block is a NO-DATA packet with FDF 0xFF
  // (IEC 61883-6, Audio and Music Data Transmission Protocol).
  localparam logic [5:0] FMT_AM824 = 6'h10;
  logic [7:0] cip1_fdf;

  assign cip1_fdf = (packet_fmt == FMT_AM824 && block_count == 8'd0) ? 8'hFF : packet_fdf;

  always_ff @(posedge clk) begin
    if (state == BUILD_HEADER) begin
      header_word <= {data_length, 2'b01, packet_channel, TCODE_ISOCHRONOUS, packet_sy};
      cip0_word <= {2'b00, packet_sid, packet_dbs, packet_fn, packet_qpc, packet_sph, 2'b00, packet_dbc};
      cip1_word <= {2'b10, packet_fmt, cip1_fdf, syt_value};
    end
  end

  // READ SEQUENCE
  logic [1:0] emit_count;
  logic [7:0] blocks_left;
  logic [7:0] quadlets_left;
  logic [8:0] read_offset;
  logic [9:0] read_offset_plus_one;
  logic [8:0] read_offset_next;

  assign read_offset_plus_one = {1'b0, read_offset} + 10'd1;
  assign read_offset_next = (read_offset_plus_one == packet_size) ? 9'd0 : read_offset_plus_one[8:0];

  // STALE ROUND
  // Once the core's timer shows a cycle after the round's, the link drops what is left of the round. A packet
  // not yet begun is then dropped here with its blocks, all in one release and without reading them, and the
  // round ends without a marker, so that the next round starts at once.
  logic       round_stale;
  logic [9:0] cut_offset_sum;
  logic [8:0] cut_offset_wrapped;
  logic [8:0] cut_offset_next;

  assign round_stale = (cycle_count != round_count);
  assign cut_offset_sum = {1'b0, read_offset} + {2'b00, quadlets_left};
  assign cut_offset_wrapped = 9'(cut_offset_sum - packet_size);
  assign cut_offset_next = (cut_offset_sum >= packet_size) ? cut_offset_wrapped : cut_offset_sum[8:0];

  // DROPPED BLOCKS
  // The product is registered before the release, to keep the multiplier off the offset wrap. The dropped
  // blocks lie in the region, so their span is at most SIZE and the new offset wraps at most once.
  logic       drop_counted;               // drop_span holds the product
  logic [9:0] drop_span;
  logic [9:0] drop_offset_sum;
  logic [8:0] drop_offset_wrapped;
  logic [8:0] drop_offset_next;

  always_ff @(posedge clk) begin
    if (state == BUILD_DROP)
      drop_span <= {2'b00, blocks_left} * {1'b0, stride};
  end

  assign drop_offset_sum = {1'b0, read_offset} + drop_span;
  assign drop_offset_wrapped = 9'(drop_offset_sum - packet_size);
  assign drop_offset_next = (drop_offset_sum >= packet_size) ? drop_offset_wrapped : drop_offset_sum[8:0];

  // DROP ENGINE
  // A stale round ends once its current context is dropped, so that the next round begins at once. The packets
  // of the later contexts are dropped here meanwhile, lowest context first, and the builder waits at a context
  // whose drop is still pending. A drop counts the blocks complete when it starts, up to MAX_BLOCKS, and takes
  // four core cycles. Its release and DBC update wait for a cycle in which the builder makes neither, and a
  // context switched off during the drop is left alone, because its region is cleared.
  logic       build_release;
  logic [4:0] build_release_index;
  logic [8:0] build_release_offset;
  logic [7:0] build_release_count;
  logic       build_dbc_wr;
  logic [4:0] build_dbc_index;
  logic [7:0] build_dbc_value;

  typedef enum logic [1:0] {
    DROP_IDLE,
    DROP_COUNT,
    DROP_SPAN,
    DROP_FIRE
  } drop_state_t;

  drop_state_t             drop_state;
  logic [NUM_CHANNELS-1:0] drop_pending;
  logic [NUM_CHANNELS-1:0] drop_pick;        // lowest pending context, one-hot
  logic [NUM_CHANNELS-1:0] drop_select;
  logic [4:0]              drop_index;
  logic [4:0]              drop_pick_index;
  logic                    drop_void;
  logic [7:0]              drop_blocks;
  logic [7:0]              drop_max_blocks;
  logic [8:0]              drop_stride;
  logic [8:0]              drop_offset;
  logic [9:0]              drop_size;
  logic [7:0]              drop_dbc;
  logic [9:0]              drop_product;
  logic [9:0]              drop_engine_sum;
  logic [8:0]              drop_engine_offset;
  logic                    drop_on;          // the context is still set to transmit
  logic                    drop_fire;
  logic                    stale_marks;

  assign drop_pick = drop_pending & (~drop_pending + NUM_CHANNELS'(1));

  always_comb begin
    drop_pick_index = '0;
    for (int n = 0; n < NUM_CHANNELS; n++)
      if (drop_pick[n])
        drop_pick_index = 5'(n);
  end

  assign scan_dropping = |(scan_select & drop_pending);
  assign drop_on = |(drop_select & ctx_enable & ~ctx_direction);
  assign drop_engine_sum = {1'b0, drop_offset} + drop_product;
  assign drop_engine_offset = (drop_engine_sum >= drop_size) ? 9'(drop_engine_sum - drop_size) : drop_engine_sum[8:0];
  assign drop_fire = (drop_state == DROP_FIRE) && !build_release && !build_dbc_wr && drop_on && !drop_void
                     && (drop_blocks != 8'd0);

  // The builder marks the later contexts in the cycle that it leaves a stale round.
  assign stale_marks = round_stale && ((state == BUILD_SCAN) || (state == BUILD_NEXT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_state <= DROP_IDLE;
      drop_pending <= '0;
      drop_select <= '0;
      drop_index <= '0;
      drop_void <= 1'b0;
    end else begin
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        if (!ctx_enable[n] || ctx_direction[n])
          drop_pending[n] <= 1'b0;
        else if (stale_marks && (n > int'(scan_index) || (n == int'(scan_index) && state == BUILD_SCAN)))
          drop_pending[n] <= 1'b1;
        else if (drop_state == DROP_FIRE && drop_select[n] && (drop_fire || drop_void || !drop_on || drop_blocks == 8'd0))
          drop_pending[n] <= 1'b0;
      end

      case (drop_state)
        DROP_IDLE: begin
          drop_void <= 1'b0;
          if (drop_pending != '0) begin
            drop_select <= drop_pick;
            drop_index <= drop_pick_index;
            drop_state <= DROP_COUNT;
          end
        end
        DROP_COUNT: begin
          drop_state <= DROP_SPAN;
        end
        DROP_SPAN: begin
          drop_state <= DROP_FIRE;
        end
        default: begin
          if (drop_fire || drop_void || !drop_on || drop_blocks == 8'd0)
            drop_state <= DROP_IDLE;
        end
      endcase
      if (drop_state != DROP_IDLE && !drop_on)
        drop_void <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (drop_state == DROP_COUNT) begin
      drop_blocks <= '0;
      drop_max_blocks <= '0;
      drop_stride <= '0;
      drop_offset <= '0;
      drop_size <= '0;
      drop_dbc <= '0;
      for (int n = 0; n < NUM_CHANNELS; n++)
        if (drop_select[n]) begin
          drop_blocks <= region_blocks[n];
          drop_max_blocks <= ctx_max_blocks[n];
          drop_stride <= {1'b0, ctx_dbs[n]} + 9'd1;
          drop_offset <= region_read_offset[n];
          drop_size <= ctx_size[n];
          drop_dbc <= ctx_dbc[n];
        end
    end
    if (drop_state == DROP_SPAN) begin
      if (drop_blocks > drop_max_blocks)
        drop_blocks <= drop_max_blocks;
      drop_product <= ((drop_blocks > drop_max_blocks) ? {2'b00, drop_max_blocks} : {2'b00, drop_blocks})
                      * {1'b0, drop_stride};
    end
  end

  // RELEASE AND DBC PORTS
  assign release_block = build_release || drop_fire;
  assign release_index = build_release ? build_release_index : drop_index;
  assign release_offset = build_release ? build_release_offset : drop_engine_offset;
  assign release_count = build_release ? build_release_count : drop_blocks;
  assign itx_drop_sample = (drop_state == DROP_COUNT);
  assign itx_drop_sample_index = drop_index;
  assign itx_dbc_wr = build_dbc_wr || drop_fire;
  assign itx_dbc_index = build_dbc_wr ? build_dbc_index : drop_index;
  assign itx_dbc_value = build_dbc_wr ? build_dbc_value : drop_dbc + drop_blocks;
  assign itx_packet_end = build_dbc_wr;

  // PACKET IN THE FIFO
  // Once the round is stale, the packet being written is cut short too if its first word never entered the
  // FIFO or is still in it, because the link reads a first word of a passed cycle only to drop it. The room
  // comes through a synchronizer as deep as the timer snapshot's, and the round turns stale a cycle after the
  // snapshot, so a first word still counted in the FIFO was not read before the link's timer left the round's
  // cycle. The link keeps such a word at the head for six SYSCLK cycles after the cycle begins, so this test is
  // made before it can go. A packet whose first word has left is built whole, since the link is sending it.
  logic       packet_queued;              // first word passed into the FIFO
  logic [4:0] packet_words;               // words of it written, first included
  logic       write_first;
  logic       first_unread;
  logic       abandon;

  assign write_first = txiso_wr_en && (txiso_wr_data[33:32] == TAG_FIRST)
                       && (txiso_wr_data[39:36] == cycle_count[3:0]);
  assign first_unread = packet_queued && ((5'd16 - txiso_wr_room) >= packet_words);
  assign abandon = round_stale && !iso_block && (!packet_queued || first_unread)
                   && ((state == BUILD_EMIT) || (state == BUILD_SKIP) || (state == BUILD_READ)
                       || (state == BUILD_DATA_CRC));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_queued <= 1'b0;
      packet_words <= '0;
    end else if (write_first) begin
      packet_queued <= 1'b1;
      packet_words <= 5'd1;
    end else if (state == BUILD_NEXT) begin
      packet_queued <= 1'b0;
    end else if (txiso_wr_en && packet_queued && packet_words != 5'd31) begin
      packet_words <= packet_words + 5'd1;
    end
  end

  // BIST CUT
  // BIST takes the banks in the cycle that it starts, so a data read then on the bank pins reads for the
  // BIST. From that cycle on the builder issues no word until the engines are reset after the run. A packet
  // caught with its first word issued and its data CRC not yet issued ends with a last word that holds the
  // running CRC uninverted, which is never the right CRC, so no receiver takes it. That word replaces the
  // data read on the pins, or follows the words issued before.
  logic bist_stop;                        // BIST has started since reset
  logic stopped;
  logic packet_open;                      // first word issued, data CRC not yet
  logic cut_stage1;
  logic cut_issue;

  assign stopped = bist_en || bist_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_stop <= 1'b0;
    else if (bist_en)
      bist_stop <= 1'b1;
  end

  // ISSUE
  logic        issue;
  logic        issue_read;
  word_kind_t  issue_kind;
  logic [31:0] issue_word;
  logic [8:0]  issue_offset;

  always_comb begin
    issue = 1'b0;
    issue_read = 1'b0;
    issue_kind = WORD_MARKER;
    issue_word = '0;
    issue_offset = read_offset;
    case (state)
      BUILD_STAMP_READ: begin
        issue = !iso_block && !stopped;
        issue_read = !iso_block && !stopped;
        issue_kind = WORD_STAMP;
        issue_offset = syt_offset;
      end
      BUILD_EMIT: begin
        issue = room_ok && !abandon && !stopped;
        case (emit_count)
          2'd0: begin
            issue_kind = WORD_HEADER;
            issue_word = header_word;
          end
          2'd1: begin
            issue_kind = WORD_HEADER_CRC;
          end
          2'd2: begin
            issue_kind = WORD_CIP;
            issue_word = cip0_word;
          end
          default: begin
            issue_kind = WORD_CIP;
            issue_word = cip1_word;
          end
        endcase
      end
      BUILD_READ: begin
        issue = room_ok && !abandon && !stopped;
        issue_read = room_ok && !abandon && !stopped;
        issue_kind = WORD_DATA;
      end
      BUILD_DATA_CRC: begin
        issue = room_ok && !abandon && !stopped;
        issue_kind = WORD_DATA_CRC;
      end
      BUILD_MARKER: begin
        issue = room_ok && !round_stale && !stopped;
        issue_kind = WORD_MARKER;
        issue_word = {28'd0, round_count[3:0]};
      end
      default: begin
        issue = 1'b0;
      end
    endcase
  end

  // BUILDER STATE MACHINE
  logic [4:0] packet_index;

  assign packet_index = 5'(scan_index);

  // The packet fields are taken in the last scan cycle, and the DBC in them from then on belongs to
  // this packet.
  assign itx_dbc_sample = (state == BUILD_SCAN) && scan_usable && !scan_dropping && !round_stale;
  assign itx_dbc_sample_index = packet_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BUILD_IDLE;
      round_count <= '0;
      scan_index <= '0;
      scan_select <= '0;
      emit_count <= '0;
      blocks_left <= '0;
      quadlets_left <= '0;
      read_offset <= '0;
      build_release <= 1'b0;
      build_release_index <= '0;
      build_release_offset <= '0;
      build_release_count <= '0;
      drop_counted <= 1'b0;
      build_dbc_wr <= 1'b0;
      build_dbc_index <= '0;
      build_dbc_value <= '0;
    end else begin
      build_release <= 1'b0;
      build_dbc_wr <= 1'b0;

      case (state)
        // A round with no transmit context is skipped, so no end-of-round markers pile up in the FIFO
        // while every context is off.
        // The cycle in which a reset ends gets no round. A packet of that cycle may have been sent
        // before the reset, and a second one would follow the same cycle start.
        BUILD_IDLE: begin
          if (!round_armed) begin
            round_count <= cycle_count;
          end else if (round_due) begin
            round_count <= cycle_count;
            scan_index <= first_pick_index;
            scan_select <= first_pick;
            if (any_transmit)
              state <= BUILD_SCAN;
          end
        end

        BUILD_SCAN: begin
          if (round_stale)
            state <= BUILD_IDLE;
          else if (scan_usable && scan_dropping)
            state <= BUILD_SCAN;
          else if (scan_usable)
            state <= BUILD_SETUP;
          else if (later_any) begin
            scan_index <= next_pick_index;
            scan_select <= next_pick;
          end else
            state <= BUILD_MARKER;
        end

        // A stale round's packet needs no walk, only its block count.
        BUILD_SETUP: begin
          blocks_left <= setup_blocks;
          read_offset <= packet_offset;
          if (!round_stale)
            state <= BUILD_WALK;
          else if (setup_blocks == 8'd0)
            state <= BUILD_NEXT;
          else
            state <= BUILD_DROP;
        end

        BUILD_WALK: begin
          if (walk_done)
            state <= (syt_found && !round_stale) ? BUILD_STAMP_READ : BUILD_HEADER;
        end

        BUILD_STAMP_READ: begin
          if (issue)
            state <= BUILD_STAMP_WAIT;
        end

        BUILD_STAMP_WAIT: begin
          if (stamp_arrived)
            state <= BUILD_SYT_REDUCE;
        end

        BUILD_SYT_REDUCE: begin
          state <= BUILD_SYT_CONVERT;
        end

        BUILD_SYT_CONVERT: begin
          state <= BUILD_HEADER;
        end

        BUILD_HEADER: begin
          emit_count <= '0;
          blocks_left <= block_count;
          read_offset <= packet_offset;
          state <= round_stale ? BUILD_DROP : BUILD_EMIT;
        end

        BUILD_DROP: begin
          if (blocks_left == 8'd0) begin
            state <= BUILD_NEXT;
          end else if (!drop_counted) begin
            drop_counted <= 1'b1;
          end else begin
            drop_counted <= 1'b0;
            read_offset <= drop_offset_next;
            build_release <= 1'b1;
            build_release_index <= packet_index;
            build_release_offset <= drop_offset_next;
            build_release_count <= blocks_left;
            blocks_left <= '0;
            state <= BUILD_NEXT;
          end
        end

        BUILD_EMIT: begin
          if (abandon) begin
            state <= BUILD_DROP;
          end else if (issue) begin
            emit_count <= emit_count + 2'd1;
            if (emit_count == 2'd3)
              state <= (blocks_left == 8'd0) ? BUILD_DATA_CRC : BUILD_SKIP;
          end
        end

        // Step over the timestamp quadlet at the head of each block.
        BUILD_SKIP: begin
          if (abandon) begin
            state <= BUILD_DROP;
          end else begin
            read_offset <= read_offset_next;
            quadlets_left <= packet_dbs;
            if (packet_dbs == 8'd0) begin
              build_release <= 1'b1;
              build_release_index <= packet_index;
              build_release_offset <= read_offset_next;
              build_release_count <= 8'd1;
              blocks_left <= blocks_left - 8'd1;
              if (blocks_left == 8'd1)
                state <= BUILD_DATA_CRC;
            end else begin
              state <= BUILD_READ;
            end
          end
        end

        // A block cut short is released at its end.
        BUILD_READ: begin
          if (abandon) begin
            read_offset <= cut_offset_next;
            build_release <= 1'b1;
            build_release_index <= packet_index;
            build_release_offset <= cut_offset_next;
            build_release_count <= 8'd1;
            blocks_left <= blocks_left - 8'd1;
            state <= (blocks_left == 8'd1) ? BUILD_NEXT : BUILD_DROP;
          end else if (issue) begin
            read_offset <= read_offset_next;
            quadlets_left <= quadlets_left - 8'd1;
            if (quadlets_left == 8'd1) begin
              build_release <= 1'b1;
              build_release_index <= packet_index;
              build_release_offset <= read_offset_next;
              build_release_count <= 8'd1;
              blocks_left <= blocks_left - 8'd1;
              state <= (blocks_left == 8'd1) ? BUILD_DATA_CRC : BUILD_SKIP;
            end
          end
        end

        BUILD_DATA_CRC: begin
          if (issue || abandon)
            state <= BUILD_NEXT;
        end

        BUILD_NEXT: begin
          build_dbc_wr <= (block_count != 8'd0);
          build_dbc_index <= packet_index;
          build_dbc_value <= packet_dbc + block_count;
          if (round_stale) begin
            state <= BUILD_IDLE;
          end else if (later_any) begin
            scan_index <= next_pick_index;
            scan_select <= next_pick;
            state <= BUILD_SCAN;
          end else begin
            state <= BUILD_MARKER;
          end
        end

        BUILD_MARKER: begin
          if (issue || round_stale)
            state <= BUILD_IDLE;
        end

        default: begin
          state <= BUILD_IDLE;
        end
      endcase
    end
  end

  // PIPELINE VALIDS
  logic       stage2_valid;
  logic       stage3_valid;
  logic       stage4_valid;
  word_kind_t stage1_kind;
  word_kind_t stage2_kind;
  word_kind_t stage3_kind;
  word_kind_t stage4_kind;
  logic       stage1_valid;

  assign cut_stage1 = bist_en && stage1_valid && (stage1_kind == WORD_DATA);
  assign cut_issue = stopped && packet_open && !cut_stage1 && room_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      packet_open <= 1'b0;
    else if (cut_stage1 || cut_issue || abandon || (issue && issue_kind == WORD_DATA_CRC))
      packet_open <= 1'b0;
    else if (issue && issue_kind == WORD_HEADER)
      packet_open <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      read_req <= 1'b0;
    end else begin
      stage1_valid <= issue || cut_issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      read_req <= issue_read;
    end
  end

  word_kind_t issue_or_cut_kind;
  word_kind_t stage1_or_cut_kind;

  assign issue_or_cut_kind = cut_issue ? WORD_CUT : issue_kind;
  assign stage1_or_cut_kind = cut_stage1 ? WORD_CUT : stage1_kind;

  assign stamp_arrived = stage4_valid && (stage4_kind == WORD_STAMP);

  // CYCLE 1, ADDRESS TO BANK
  logic [31:0] stage1_word;

  always_ff @(posedge clk) begin
    stage1_kind <= issue_or_cut_kind;
    stage1_word <= issue_word;
    if (issue_read) begin
      read_bank <= packet_bank;
      read_addr <= packet_base + issue_offset;
    end
  end

  // CYCLE 2, BANK TO WRAPPER REGISTER
  logic [31:0] stage2_word;
  logic [1:0]  stage2_bank;
  logic [31:0] stage3_word;
  logic [1:0]  stage3_bank;

  always_ff @(posedge clk) begin
    stage2_kind <= stage1_or_cut_kind;
    stage2_word <= stage1_word;
    stage2_bank <= read_bank;
    stage3_kind <= stage2_kind;
    stage3_word <= stage2_word;
    stage3_bank <= stage2_bank;
  end

  // CYCLE 3, BANK MUX
  logic stage3_from_bank;

  assign stage3_from_bank = (stage3_kind == WORD_DATA) || (stage3_kind == WORD_STAMP);

  always_ff @(posedge clk) begin
    stage4_kind <= stage3_kind;
    stage4_word <= stage3_from_bank ? bank_rdata[stage3_bank] : stage3_word;
  end

  // CYCLE 4, CRC AND FIFO WRITE
  // The speed goes with the first word only, which the link reads for its request. The fields of the
  // next packet are taken at least four words later, so packet_speed still holds for the header here.
  // The first word and the end-of-round marker also carry the low bits of the round's cycle number,
  // which the link compares with its own timer. round_count holds for the header in the same way, but
  // the next round can start while the marker is still in the pipeline, so the marker carries its cycle
  // number in its word.
  logic [31:0] crc;
  logic [31:0] crc_start;
  logic [31:0] crc_next;
  logic        crc_load;

  assign crc_start = (stage4_kind == WORD_HEADER) ? CRC32_PRESET : crc;
  assign crc_next = crc32_quadlet(crc_start, stage4_word);
  assign crc_load = stage4_valid && ((stage4_kind == WORD_HEADER) || (stage4_kind == WORD_CIP)
                                     || (stage4_kind == WORD_DATA));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= CRC32_PRESET;
      txiso_wr_en <= 1'b0;
    end else begin
      if (stage4_valid && (stage4_kind == WORD_HEADER_CRC))
        crc <= CRC32_PRESET;
      else if (crc_load)
        crc <= crc_next;
      txiso_wr_en <= stage4_valid && (stage4_kind != WORD_STAMP);
    end
  end

  always_ff @(posedge clk) begin
    case (stage4_kind)
      WORD_HEADER:     txiso_wr_data <= {round_count[3:0], packet_speed, TAG_FIRST, stage4_word};
      WORD_HEADER_CRC: txiso_wr_data <= {4'd0, 2'b00, TAG_MIDDLE, ~crc};
      WORD_DATA_CRC:   txiso_wr_data <= {4'd0, 2'b00, TAG_LAST, ~crc};
      WORD_CUT:        txiso_wr_data <= {4'd0, 2'b00, TAG_LAST, crc};
      WORD_MARKER:     txiso_wr_data <= {stage4_word[3:0], 2'b00, TAG_MARKER, 32'd0};
      default:         txiso_wr_data <= {4'd0, 2'b00, TAG_MIDDLE, stage4_word};
    endcase
  end

endmodule
