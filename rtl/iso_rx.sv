// Isochronous receive engine with its four receive banks.

module iso_rx
  import piombino_pkg::*;
#(
  parameter int NUM_CHANNELS = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,             // rst_iso_n
  input  logic                          iso_block,
  input  logic                          iso_reset_busy,
  input  logic                          scan_en,

  // PACKETS FROM THE ROUTER
  input  logic                          rxiso_valid,
  output logic                          rxiso_ready,
  input  logic [33:0]                   rxiso_data,

  // CYCLE TIME
  input  logic [31:0]                   cycle_time_core,
  input  logic                          cycle_time_core_valid,

  // CONTEXT FIELDS
  input  logic [NUM_CHANNELS-1:0]       ctx_enable,
  input  logic [NUM_CHANNELS-1:0]       ctx_direction,
  input  logic [NUM_CHANNELS-1:0]       ctx_port,
  input  logic [NUM_CHANNELS-1:0][5:0]  ctx_channel,
  input  logic [NUM_CHANNELS-1:0][1:0]  ctx_bank,
  input  logic [NUM_CHANNELS-1:0][8:0]  ctx_base,
  input  logic [NUM_CHANNELS-1:0][9:0]  ctx_size,
  input  logic [NUM_CHANNELS-1:0][7:0]  ctx_dbs,
  input  logic [NUM_CHANNELS-1:0][7:0]  ctx_dbc,
  input  logic [NUM_CHANNELS-1:0][5:0]  ctx_fmt,
  input  logic [NUM_CHANNELS-1:0][3:0]  ctx_syt_log2,
  input  logic [NUM_CHANNELS-1:0][15:0] ctx_block_period,

  // CONTEXT UPDATES
  output logic                          irx_dbc_sample,
  output logic [4:0]                    irx_dbc_sample_index,
  output logic                          irx_dbc_wr,
  output logic [4:0]                    irx_dbc_index,
  output logic [7:0]                    irx_dbc_value,
  output logic                          irx_overrun_inc,
  output logic [4:0]                    irx_overrun_index,
  output logic                          irx_cip_error_inc,
  output logic [4:0]                    irx_cip_error_index,
  output logic                          irx_dbc_error_inc,
  output logic [4:0]                    irx_dbc_error_index,
  output logic [NUM_CHANNELS-1:0][7:0]  irx_blocks,

  // STREAM OUTPUT FIFOS
  output logic                          sout0_wr_en,
  output logic [32:0]                   sout0_wr_data,     // {start, quadlet}
  input  logic [4:0]                    sout0_wr_room,
  output logic                          sout1_wr_en,
  output logic [32:0]                   sout1_wr_data,
  input  logic [4:0]                    sout1_wr_room,

  // MEMORY BIST
  input  logic                          bist_en,
  input  logic [3:0]                    irx_bist_sel,
  input  logic                          bist_we,
  input  logic [8:0]                    bist_addr,
  input  logic [31:0]                   bist_wdata,
  output logic [127:0]                  irx_bist_rdata,
  output logic                          bist_cut           // stream outputs cut by a BIST start
);

  localparam int INDEX_BITS = $clog2(NUM_CHANNELS);

  typedef enum logic [3:0] {
    WRITE_IDLE,
    WRITE_COMPARE,
    WRITE_SELECT,
    WRITE_FIELDS,
    WRITE_CIP0,
    WRITE_CIP1,
    WRITE_TIME,
    WRITE_BLOCK,
    WRITE_DATA,
    WRITE_SKIP,
    WRITE_COMMIT
  } write_state_t;

  // CURRENT TIME
  logic [15:0] now_ticks_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_ticks_q <= '0;
    end else if (cycle_time_core_valid) begin
      now_ticks_q <= syt_to_ticks(cycle_time_core[15:0]);
    end
  end

  // INPUT REGISTER
  logic        ready_q;
  logic        in_valid_q;
  logic [33:0] in_data_q;
  logic        take;
  logic [1:0]  in_tag;
  logic [31:0] in_word;

  assign rxiso_ready = ready_q & ~in_valid_q & ~iso_block;
  assign in_tag      = in_data_q[33:32];
  assign in_word     = in_data_q[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      in_valid_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      if (rxiso_valid && rxiso_ready) begin
        in_valid_q <= 1'b1;
      end else if (take) begin
        in_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rxiso_valid && rxiso_ready) begin
      in_data_q <= rxiso_data;
    end
  end

  // CHANNEL MATCH
  logic [NUM_CHANNELS-1:0] clear_pending_q;
  logic                  compare;
  logic                  match_hit;
  logic [INDEX_BITS-1:0] match_index;

  irx_channel_match #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_match (
    .clk           (clk),
    .rst_n         (rst_n),
    .compare       (compare),
    .channel       (in_word[13:8]),
    .ctx_enable    (ctx_enable & ~clear_pending_q),
    .ctx_direction (ctx_direction),
    .ctx_channel   (ctx_channel),
    .hit           (match_hit),
    .index         (match_index)
  );

  // WRITER STATE
  write_state_t          state_q;
  write_state_t          state_next;
  logic                  q0_cip_q;               // Q0 tag field says CIP
  logic [INDEX_BITS-1:0] pkt_index_q;
  logic [1:0]            pkt_bank_q;
  logic [8:0]            pkt_base_q;
  logic [9:0]            pkt_size_q;
  logic [7:0]            pkt_dbs_q;
  logic [8:0]            pkt_block_quadlets_q;   // DBS + 1
  logic [5:0]            pkt_fmt_q;
  logic [7:0]            pkt_ctx_dbc_q;
  logic [3:0]            pkt_syt_log2_q;
  logic [15:0]           pkt_period_q;
  logic [7:0]            cip_dbc_q;
  logic [8:0]            pkt_ptr_q;
  logic [8:0]            commit_ptr_q;
  logic [9:0]            pkt_quadlets_q;
  logic [9:0]            need_q;                 // quadlets of the packet so far plus the next block
  logic [8:0]            pkt_blocks_q;
  logic [7:0]            block_count_q;
  logic [7:0]            word_count_q;
  logic                  block_drop_q;
  logic [9:0]            used_sel_q;

  logic                  wr_req_q;
  logic [1:0]            wr_bank_q;
  logic [8:0]            wr_addr_q;
  logic [31:0]           wr_data_q;
  logic                  wr_grant;
  logic                  wr_free;
  logic                  wr_load;
  logic [31:0]           wr_load_data;

  logic [8:0]            ptr_inc;
  logic                  room_ok;
  logic                  block_end;
  logic                  cip0_ok;
  logic                  cip1_ok;
  logic                  time_start;
  logic                  time_advance;
  logic                  time_abort;
  logic                  time_ready;
  logic [15:0]           block_time;
  logic                  commit_now;
  logic                  overrun_event;
  logic                  cip_error_event;
  logic                  writer_busy;

  assign ptr_inc   = ({1'b0, pkt_ptr_q} + 10'd1 == pkt_size_q) ? 9'd0 : pkt_ptr_q + 9'd1;
  assign room_ok   = ({1'b0, used_sel_q} + {1'b0, need_q}) <= {1'b0, pkt_size_q};
  assign block_end = (word_count_q + 8'd1 == pkt_dbs_q);
  assign cip0_ok   = (in_word[31:30] == 2'b00) && (in_word[23:16] == pkt_dbs_q) && (pkt_dbs_q != 8'd0);
  assign cip1_ok   = (in_word[31:30] == 2'b10) && (in_word[29:24] == pkt_fmt_q);
  assign wr_free   = ~wr_req_q | wr_grant;

  // WRITER CONTROL
  // A first word inside a packet cannot come from the router, which closes an open packet
  // with a marker first. It is left in the input register and ends the packet as an abort.
  always_comb begin
    state_next      = state_q;
    take            = 1'b0;
    compare         = 1'b0;
    wr_load         = 1'b0;
    wr_load_data    = in_word;
    time_start      = 1'b0;
    time_advance    = 1'b0;
    time_abort      = 1'b0;
    commit_now      = 1'b0;
    overrun_event   = 1'b0;
    cip_error_event = 1'b0;
    case (state_q)
      WRITE_IDLE: begin
        if (in_valid_q) begin
          take = 1'b1;
          if (in_tag == TAG_FIRST) begin
            compare    = 1'b1;
            state_next = WRITE_COMPARE;
          end
        end
      end

      WRITE_COMPARE: begin
        state_next = WRITE_SELECT;
      end

      WRITE_SELECT: begin
        if (!match_hit) begin
          state_next = WRITE_SKIP;
        end else if (!q0_cip_q) begin
          cip_error_event = 1'b1;
          state_next      = WRITE_SKIP;
        end else begin
          state_next = WRITE_FIELDS;
        end
      end

      WRITE_FIELDS: begin
        state_next = WRITE_CIP0;
      end

      WRITE_CIP0: begin
        if (in_valid_q) begin
          if (in_tag == TAG_FIRST) begin
            state_next = WRITE_IDLE;
          end else begin
            take = 1'b1;
            if (in_tag == TAG_MARKER) begin
              state_next = WRITE_IDLE;
            end else if (in_tag == TAG_LAST || !cip0_ok) begin
              cip_error_event = 1'b1;
              if (in_tag == TAG_LAST) begin
                state_next = WRITE_IDLE;
              end else begin
                state_next = WRITE_SKIP;
              end
            end else begin
              state_next = WRITE_CIP1;
            end
          end
        end
      end

      WRITE_CIP1: begin
        if (in_valid_q) begin
          if (in_tag == TAG_FIRST) begin
            state_next = WRITE_IDLE;
          end else begin
            take = 1'b1;
            if (in_tag == TAG_MARKER) begin
              state_next = WRITE_IDLE;
            end else if (!cip1_ok) begin
              cip_error_event = 1'b1;
              if (in_tag == TAG_LAST) begin
                state_next = WRITE_IDLE;
              end else begin
                state_next = WRITE_SKIP;
              end
            end else if (in_tag == TAG_LAST) begin
              state_next = WRITE_COMMIT;
            end else begin
              time_start = 1'b1;
              state_next = WRITE_TIME;
            end
          end
        end
      end

      WRITE_TIME: begin
        if (time_ready) begin
          state_next = WRITE_BLOCK;
        end
      end

      WRITE_BLOCK: begin
        if (!room_ok) begin
          overrun_event = 1'b1;
          state_next    = WRITE_DATA;
        end else if (wr_free) begin
          wr_load      = 1'b1;
          wr_load_data = {16'h8000, block_time};
          state_next   = WRITE_DATA;
        end
      end

      WRITE_DATA: begin
        if (in_valid_q) begin
          if (in_tag == TAG_FIRST) begin
            time_abort = 1'b1;
            state_next = WRITE_IDLE;
          end else if (in_tag == TAG_MARKER) begin
            take       = 1'b1;
            time_abort = 1'b1;
            state_next = WRITE_IDLE;
          end else if (block_drop_q || wr_free) begin
            take         = 1'b1;
            wr_load      = ~block_drop_q;
            time_advance = block_end;
            if (in_tag == TAG_LAST) begin
              state_next = WRITE_COMMIT;
            end else if (block_end) begin
              state_next = WRITE_BLOCK;
            end
          end
        end
      end

      WRITE_SKIP: begin
        if (in_valid_q) begin
          if (in_tag == TAG_FIRST) begin
            state_next = WRITE_IDLE;
          end else begin
            take = 1'b1;
            if (in_tag[1]) begin
              state_next = WRITE_IDLE;
            end
          end
        end
      end

      // The last write must reach the bank before the blocks are counted, because the release
      // side may read a block in the cycle after its count rises.
      default: begin
        if (!wr_req_q) begin
          commit_now = 1'b1;
          state_next = WRITE_IDLE;
        end
      end
    endcase
  end

  assign writer_busy = (state_q != WRITE_IDLE) && (state_q != WRITE_COMPARE) &&
                       (state_q != WRITE_SELECT) && (state_q != WRITE_SKIP);

  // PER-CONTEXT STATE
  logic [NUM_CHANNELS-1:0]      ctx_active;
  logic [NUM_CHANNELS-1:0]      ctx_busy;
  logic [NUM_CHANNELS-1:0]      ctx_clear;
  logic [NUM_CHANNELS-1:0]      ctx_has_block;
  logic [NUM_CHANNELS-1:0][8:0] write_ptr_q;
  logic [NUM_CHANNELS-1:0][9:0] used_q;
  logic [NUM_CHANNELS-1:0][8:0] blocks_q;
  logic [NUM_CHANNELS-1:0]      release_held;
  logic [INDEX_BITS-1:0]        release_index;
  logic                         release_done;
  logic [8:0]                   release_quadlets;

  // A context is cleared while it is not an enabled receive context, but never under a packet
  // or a block that is still being moved. A context disabled under one keeps its clear pending
  // until that move ends, even if it is enabled again first. Meanwhile it matches no packet,
  // offers no block and reads 0 blocks.
  for (genvar i = 0; i < NUM_CHANNELS; i++) begin : gen_context
    assign ctx_active[i]    = ctx_enable[i] & ctx_direction[i];
    assign ctx_busy[i]      = (writer_busy && pkt_index_q == INDEX_BITS'(i)) | release_held[i];
    assign ctx_clear[i]     = (~ctx_active[i] | clear_pending_q[i]) & ~ctx_busy[i];
    assign ctx_has_block[i] = ctx_active[i] & ~clear_pending_q[i] & (blocks_q[i] != 9'd0);
    assign irx_blocks[i]    = clear_pending_q[i] ? 8'd0 : blocks_q[i][8] ? 8'hFF : blocks_q[i][7:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending_q <= '0;
    end else begin
      clear_pending_q <= (clear_pending_q | ~ctx_active) & ctx_busy;
    end
  end

  // COUNT UPDATES
  // A packet commit and a block release can land in the same cycle. The new counts of both
  // contexts are formed once here instead of with an adder pair in every context.
  logic       same_context;
  logic [9:0] commit_used;
  logic [8:0] commit_blocks;
  logic [9:0] release_used;
  logic [8:0] release_blocks;

  assign same_context   = release_done && (release_index == pkt_index_q);
  assign commit_used    = used_q[pkt_index_q] + pkt_quadlets_q - (same_context ? {1'b0, release_quadlets} : 10'd0);
  assign commit_blocks  = blocks_q[pkt_index_q] + pkt_blocks_q - (same_context ? 9'd1 : 9'd0);
  assign release_used   = used_q[release_index] - {1'b0, release_quadlets};
  assign release_blocks = blocks_q[release_index] - 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      used_q      <= '0;
      blocks_q    <= '0;
    end else begin
      for (int i = 0; i < NUM_CHANNELS; i++) begin
        if (ctx_clear[i]) begin
          write_ptr_q[i] <= '0;
          used_q[i]      <= '0;
          blocks_q[i]    <= '0;
        end else if (commit_now && pkt_index_q == INDEX_BITS'(i)) begin
          write_ptr_q[i] <= commit_ptr_q;
          used_q[i]      <= commit_used;
          blocks_q[i]    <= commit_blocks;
        end else if (release_done && release_index == INDEX_BITS'(i)) begin
          used_q[i]   <= release_used;
          blocks_q[i] <= release_blocks;
        end
      end
    end
  end

  // WRITER REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q              <= WRITE_IDLE;
      q0_cip_q             <= 1'b0;
      pkt_index_q          <= '0;
      pkt_bank_q           <= '0;
      pkt_base_q           <= '0;
      pkt_size_q           <= '0;
      pkt_dbs_q            <= '0;
      pkt_block_quadlets_q <= '0;
      pkt_fmt_q            <= '0;
      pkt_ctx_dbc_q        <= '0;
      pkt_syt_log2_q       <= '0;
      pkt_period_q         <= '0;
      cip_dbc_q            <= '0;
      pkt_ptr_q            <= '0;
      commit_ptr_q         <= '0;
      pkt_quadlets_q       <= '0;
      need_q               <= '0;
      pkt_blocks_q         <= '0;
      block_count_q        <= '0;
      word_count_q         <= '0;
      block_drop_q         <= 1'b0;
      used_sel_q           <= '0;
    end else begin
      state_q    <= state_next;
      used_sel_q <= used_q[pkt_index_q];

      // Packet header
      if (state_q == WRITE_IDLE && compare) begin
        q0_cip_q <= (in_word[15:14] == 2'b01);
      end
      if (state_q == WRITE_SELECT) begin
        pkt_index_q <= match_index;
      end

      // Context fields, sampled once a packet
      if (state_q == WRITE_FIELDS) begin
        pkt_bank_q           <= ctx_bank[pkt_index_q];
        pkt_base_q           <= ctx_base[pkt_index_q];
        pkt_size_q           <= ctx_size[pkt_index_q];
        pkt_dbs_q            <= ctx_dbs[pkt_index_q];
        pkt_block_quadlets_q <= {1'b0, ctx_dbs[pkt_index_q]} + 9'd1;
        pkt_fmt_q            <= ctx_fmt[pkt_index_q];
        pkt_ctx_dbc_q        <= ctx_dbc[pkt_index_q];
        pkt_syt_log2_q       <= ctx_syt_log2[pkt_index_q];
        pkt_period_q         <= ctx_block_period[pkt_index_q];
        pkt_ptr_q            <= write_ptr_q[pkt_index_q];
        commit_ptr_q         <= write_ptr_q[pkt_index_q];
        pkt_quadlets_q       <= '0;
        need_q               <= {2'b0, ctx_dbs[pkt_index_q]} + 10'd1;
        pkt_blocks_q         <= '0;
        block_count_q        <= '0;
      end

      if (state_q == WRITE_CIP0 && take) begin
        cip_dbc_q <= in_word[7:0];
      end

      // Block start
      if (state_q == WRITE_BLOCK && state_next == WRITE_DATA) begin
        block_drop_q <= ~room_ok;
        word_count_q <= '0;
      end

      if (wr_load) begin
        pkt_ptr_q <= ptr_inc;
      end

      // Block end
      if (state_q == WRITE_DATA && take && in_tag != TAG_MARKER) begin
        word_count_q <= word_count_q + 8'd1;
        if (block_end) begin
          block_count_q <= block_count_q + 8'd1;
          if (!block_drop_q) begin
            pkt_quadlets_q <= pkt_quadlets_q + {1'b0, pkt_block_quadlets_q};
            need_q         <= need_q + {1'b0, pkt_block_quadlets_q};
            pkt_blocks_q   <= pkt_blocks_q + 9'd1;
            commit_ptr_q   <= ptr_inc;
          end
        end
      end
    end
  end

  // PRESENTATION TIME
  irx_presentation #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_presentation (
    .clk          (clk),
    .rst_n        (rst_n),
    .now_ticks    (now_ticks_q),
    .ctx_clear    (ctx_clear),
    .start        (time_start),
    .start_index  (pkt_index_q),
    .start_dbc    (cip_dbc_q),
    .start_syt    (in_word[15:0]),
    .syt_log2     (pkt_syt_log2_q),
    .block_period (pkt_period_q),
    .advance      (time_advance),
    .commit       (commit_now),
    .abort        (time_abort),
    .ready        (time_ready),
    .block_time   (block_time)
  );

  // WRITE BUFFER
  logic        read_req;
  logic [1:0]  read_bank;
  logic [8:0]  read_addr;

  assign wr_grant = wr_req_q & ~(read_req && read_bank == wr_bank_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_req_q <= 1'b0;
    end else if (wr_load) begin
      wr_req_q <= 1'b1;
    end else if (wr_grant) begin
      wr_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_load) begin
      wr_bank_q <= pkt_bank_q;
      wr_addr_q <= pkt_base_q + pkt_ptr_q;
      wr_data_q <= wr_load_data;
    end
  end

  // CONTEXT UPDATES
  assign irx_dbc_sample       = (state_q == WRITE_FIELDS);
  assign irx_dbc_sample_index = 5'(pkt_index_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irx_dbc_wr          <= 1'b0;
      irx_dbc_index       <= '0;
      irx_dbc_value       <= '0;
      irx_dbc_error_inc   <= 1'b0;
      irx_dbc_error_index <= '0;
      irx_overrun_inc     <= 1'b0;
      irx_overrun_index   <= '0;
      irx_cip_error_inc   <= 1'b0;
      irx_cip_error_index <= '0;
    end else begin
      irx_dbc_wr          <= commit_now;
      irx_dbc_index       <= 5'(pkt_index_q);
      irx_dbc_value       <= cip_dbc_q + block_count_q;
      irx_dbc_error_inc   <= commit_now & (cip_dbc_q != pkt_ctx_dbc_q);
      irx_dbc_error_index <= 5'(pkt_index_q);
      irx_overrun_inc     <= overrun_event;
      irx_overrun_index   <= 5'(pkt_index_q);
      irx_cip_error_inc   <= cip_error_event;
      irx_cip_error_index <= (state_q == WRITE_SELECT) ? 5'(match_index) : 5'(pkt_index_q);
    end
  end

  // RELEASE
  logic [127:0] bank_rdata;
  logic         release_sout0_wr;
  logic         release_sout1_wr;
  logic [32:0]  release_sout0_data;
  logic [32:0]  release_sout1_data;

  irx_release #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_release (
    .clk           (clk),
    .rst_n         (rst_n),
    .now_ticks     (now_ticks_q),
    .hold          (iso_reset_busy),
    .ctx_has_block (ctx_has_block),
    .ctx_clear     (ctx_clear),
    .ctx_port      (ctx_port),
    .ctx_bank      (ctx_bank),
    .ctx_base      (ctx_base),
    .ctx_size      (ctx_size),
    .ctx_dbs       (ctx_dbs),
    .read_req      (read_req),
    .read_bank     (read_bank),
    .read_addr     (read_addr),
    .bank_rdata    (bank_rdata),
    .sout0_wr_en   (release_sout0_wr),
    .sout1_wr_en   (release_sout1_wr),
    .sout0_wr_data (release_sout0_data),
    .sout1_wr_data (release_sout1_data),
    .sout0_wr_room (sout0_wr_room),
    .sout1_wr_room (sout1_wr_room),
    .held          (release_held),
    .index         (release_index),
    .done          (release_done),
    .done_quadlets (release_quadlets)
  );

  // BIST CUT
  // BIST takes the banks in the cycle that it starts, so a block being moved then would go on with words
  // read for the BIST. The stream outputs take no word from that cycle until the engines are reset after
  // the run, and such a block ends short. The output ports learn of the cut through bist_cut, so that the
  // isochronous reset does not wait for the rest of that block.
  logic bist_stop;                        // BIST has started since reset
  logic release_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_stop <= 1'b0;
    else if (bist_en)
      bist_stop <= 1'b1;
  end

  assign release_open = !iso_block && !bist_stop;
  assign bist_cut = bist_stop;
  assign sout0_wr_en   = release_sout0_wr & release_open;
  assign sout0_wr_data = release_sout0_data;
  assign sout1_wr_en   = release_sout1_wr & release_open;
  assign sout1_wr_data = release_sout1_data;

  // BANK PORTS
  // The release side has priority, because its reads run in a fixed pipeline.
  logic [3:0]       bank_req;
  logic [3:0]       bank_we;
  logic [3:0][8:0]  bank_addr;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_req[b]  = ((read_req && read_bank == 2'(b)) || (wr_req_q && wr_bank_q == 2'(b))) && !iso_block && !bist_en;
      bank_we[b]   = !(read_req && read_bank == 2'(b));
      bank_addr[b] = (read_req && read_bank == 2'(b)) ? read_addr : wr_addr_q;
    end
  end

  sram_512x32 u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req        (bank_req[0]),
    .we         (bank_we[0]),
    .addr       (bank_addr[0]),
    .wdata      (wr_data_q),
    .rdata      (bank_rdata[31:0]),
    .bist_en    (bist_en),
    .bist_req   (irx_bist_sel[0]),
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
    .wdata      (wr_data_q),
    .rdata      (bank_rdata[63:32]),
    .bist_en    (bist_en),
    .bist_req   (irx_bist_sel[1]),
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
    .wdata      (wr_data_q),
    .rdata      (bank_rdata[95:64]),
    .bist_en    (bist_en),
    .bist_req   (irx_bist_sel[2]),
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
    .wdata      (wr_data_q),
    .rdata      (bank_rdata[127:96]),
    .bist_en    (bist_en),
    .bist_req   (irx_bist_sel[3]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  assign irx_bist_rdata = bank_rdata;

endmodule
