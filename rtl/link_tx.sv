// Link transmit sequencer for isochronous, asynchronous, ack and cycle start packets.
module link_tx
  import piombino_pkg::*;
#(
  parameter logic [1:0] ASYNC_SPEED = 2'b00   // S100
) (
  input  logic        clk,
  input  logic        rst_n,              // sys reset, crossing flops
  input  logic        rst_link_n,         // link soft reset, protocol state
  input  logic        clk_core,
  input  logic        rst_core_n,

  // CONFIGURATION FROM CORE
  input  logic        cfg_link_enable,
  input  logic        cfg_cycle_master,
  input  logic [15:0] cfg_node_id,        // clk_core
  output logic [15:0] node_id,            // clk, for link_rx too

  // ISOCHRONOUS RESET
  input  logic        iso_hold,           // synchronized
  output logic        iso_held,           // no isochronous packet on the bus

  // ISOCHRONOUS FIFO
  output logic        txiso_rd_en,
  input  logic [39:0] txiso_rd_data,      // {cycle, speed, tag, quadlet}
  input  logic        txiso_rd_empty,
  input  logic        txiso_rd_block,     // link reset, reads are not taken

  // ASYNCHRONOUS FIFO
  output logic        txasync_rd_en,
  input  logic [33:0] txasync_rd_data,
  input  logic        txasync_rd_empty,

  // OUTCOME TO QUEUES
  output logic        tx_outcome_toggle,
  output logic [3:0]  tx_outcome_ack,
  output logic        tx_outcome_missing,
  output logic        tx_outcome_broadcast,

  // CYCLE TIMER
  input  logic        cycle_begin,
  input  logic        cycle_jump,
  input  logic [31:0] cycle_time,

  // PHY STATUS AND CYCLE START
  input  logic        status_valid,
  input  logic        status_arb_reset_gap,
  input  logic        status_subaction_gap,
  input  logic        status_bus_reset,
  input  logic        cycle_start_rx,
  output logic        iso_armed,
  output logic [1:0]  iso_speed,
  input  logic        fast_iso_req,

  // BUS REQUEST
  output logic        bus_req,
  output logic [2:0]  bus_req_type,
  output logic [1:0]  bus_req_speed,
  input  logic        bus_req_ack,
  input  logic        grant,

  // TRANSMIT BYTES
  output logic [1:0]  tx_speed,
  output logic        tx_valid,
  output logic [7:0]  tx_byte,
  output logic        tx_last,
  output logic        tx_release,
  input  logic        tx_take,
  input  logic        tx_busy,

  // ACKS FROM RECEIVER
  input  logic        rx_done,
  input  logic        ack_valid,
  input  logic [3:0]  ack_code,
  input  logic        ack_send_valid,
  input  logic [3:0]  ack_send_code,
  input  logic [1:0]  ack_send_speed
);

  localparam logic [2:0] REQ_IMM  = 3'b000;
  localparam logic [2:0] REQ_ISO  = 3'b001;
  localparam logic [2:0] REQ_PRI  = 3'b010;
  localparam logic [2:0] REQ_FAIR = 3'b011;

  localparam logic [1:0] SPEED_S100 = 2'b00;

  localparam logic [8:0] ACK_TIMEOUT = 9'd492;  // 10 us of SYSCLK

  localparam logic [15:0] NODE_ID_RESET = 16'hFFC0;

  // CONFIGURATION SYNC
  logic        link_enable;
  logic        cycle_master;

  sync_2ff #(.WIDTH(2)) u_cfg_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({cfg_link_enable, cfg_cycle_master}),
    .q     ({link_enable, cycle_master})
  );

  // NODE ID CROSSING
  // The host may write NODE_ID at any time, so the word is held in clk_core and
  // taken whole on a request toggle. Either side recovers from a reset of the other.
  // The held word is the difference from the reset value, so that its flops reset to 0.
  // A flop that resets to 1 becomes an inverted flop in synthesis and loses its name,
  // which the crossing list needs.
  logic [15:0] node_id_hold_q;
  logic        node_id_request_q;
  logic        node_id_request;
  logic        node_id_ack_q;
  logic        node_id_ack;

  sync_2ff #(.WIDTH(1)) u_node_id_ack_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (node_id_ack_q),
    .q     (node_id_ack)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      node_id_hold_q    <= '0;
      node_id_request_q <= 1'b0;
    end else if ((node_id_request_q == node_id_ack) && (node_id_hold_q != (cfg_node_id ^ NODE_ID_RESET))) begin
      node_id_hold_q    <= cfg_node_id ^ NODE_ID_RESET;
      node_id_request_q <= ~node_id_request_q;
    end
  end

  sync_2ff #(.WIDTH(1)) u_node_id_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (node_id_request_q),
    .q     (node_id_request)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_id       <= NODE_ID_RESET;
      node_id_ack_q <= 1'b0;
    end else if (node_id_request != node_id_ack_q) begin
      node_id       <= node_id_hold_q ^ NODE_ID_RESET;
      node_id_ack_q <= node_id_request;
    end
  end

  // FIFO HEADS
  logic [1:0] iso_tag;
  logic [1:0] iso_head_speed;
  logic       iso_head_current;           // head word belongs to the timer's cycle
  logic [1:0] async_tag;
  logic       iso_head_due;
  logic       async_head_first;

  assign iso_tag          = txiso_rd_data[33:32];
  assign iso_head_speed   = txiso_rd_data[35:34];
  assign iso_head_current = (txiso_rd_data[39:36] == cycle_time[15:12]);
  assign async_tag        = txasync_rd_data[33:32];
  assign iso_head_due     = !txiso_rd_empty && (iso_tag == TAG_FIRST) && iso_head_current;
  assign async_head_first = !txasync_rd_empty && (async_tag == TAG_FIRST);

  // SEQUENCER STATE
  typedef enum logic [1:0] {
    KIND_ACK,
    KIND_CYCLE,
    KIND_ISO,
    KIND_ASYNC
  } kind_t;

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_SEND,
    SEQ_FLUSH,                            // rest of a packet cut short on the bus
    SEQ_WAIT_ACK
  } seq_t;

  seq_t        seq_q;
  kind_t       kind_q;
  logic        round_active_q;
  logic        iso_period_q;
  logic        fairness_q;
  logic        ack_owed_q;
  logic [3:0]  ack_owed_code_q;
  logic [1:0]  ack_owed_speed_q;
  logic        cycle_pending_q;
  logic [31:0] cycle_value_q;
  logic [3:0]  flight_count_q;            // bus request on LREQ, not yet the PHY's
  logic [2:0]  flight_type_q;
  logic [1:0]  flight_speed_q;
  logic        held_valid_q;              // request the PHY holds
  logic [2:0]  held_type_q;
  logic [1:0]  held_speed_q;
  logic        held_fresh_q;              // held taken from LREQ in the last cycle
  logic        prior_valid_q;             // held before that
  logic [1:0]  prior_speed_q;
  logic        release_q;
  logic        broadcast_q;
  logic [8:0]  ack_timer_q;

  logic        bus_reset;
  logic        arb_reset_gap;
  logic        subaction_gap;

  // ISOCHRONOUS STOP
  // During an isochronous reset, and from a cycle jump until the next cycle begins, every queued isochronous
  // word is dropped and no IsoReq is made.
  logic jump_q;
  logic iso_stop;
  logic drain;

  assign iso_stop = iso_hold || jump_q || drain;

  assign bus_reset     = status_valid && status_bus_reset;
  assign arb_reset_gap = status_valid && status_arb_reset_gap;
  assign subaction_gap = status_valid && status_subaction_gap;

  // GRANTED SPEED
  // A grant is for the request the PHY holds, also while a newer one is still on LREQ.
  // The grant pulse comes a cycle after the PHY interface decided to hold or release,
  // so in the cycle after held changes it still belongs to the prior request.
  // The speed is unknown only after a link reset, and then every packet may go.
  function automatic logic [1:0] bus_speed(input logic [1:0] speed);
    bus_speed = (speed == 2'b11) ? SPEED_S100 : speed;
  endfunction

  logic       granted_known;
  logic [1:0] granted_speed;

  assign granted_known = (grant && held_fresh_q) ? prior_valid_q : held_valid_q;
  assign granted_speed = (grant && held_fresh_q) ? prior_speed_q : held_speed_q;

  // GRANT CHOICE
  logic  can_ack;
  logic  can_cycle;
  logic  can_iso;
  logic  can_async;
  logic  can_send;
  kind_t choice;

  assign can_ack   = ack_owed_q && (!granted_known || bus_speed(ack_owed_speed_q) == granted_speed);
  assign can_cycle = cycle_pending_q && (!granted_known || granted_speed == SPEED_S100);
  assign can_iso   = round_active_q && iso_head_due && !iso_stop && (!granted_known || bus_speed(iso_head_speed) == granted_speed);
  assign can_async = !iso_period_q && fairness_q && async_head_first && (!granted_known || bus_speed(ASYNC_SPEED) == granted_speed);
  assign can_send  = link_enable && (seq_q == SEQ_IDLE) && (can_ack || can_cycle || can_iso || can_async);

  always_comb begin
    if (can_ack) begin
      choice = KIND_ACK;
    end else if (can_cycle) begin
      choice = KIND_CYCLE;
    end else if (can_iso) begin
      choice = KIND_ISO;
    end else begin
      choice = KIND_ASYNC;
    end
  end

  assign tx_release = (seq_q != SEQ_SEND) && !can_send;

  // BUS REQUESTS
  // The PHY keeps only the last request, so a request is sent again whenever
  // the one it holds is not the one wanted now.
  logic       want;
  logic [2:0] want_type;
  logic [1:0] want_speed;

  always_comb begin
    want       = 1'b1;
    want_type  = REQ_FAIR;
    want_speed = ASYNC_SPEED;
    if (ack_owed_q) begin
      want_type  = REQ_IMM;
      want_speed = ack_owed_speed_q;
    end else if (cycle_pending_q) begin
      want_type  = REQ_PRI;
      want_speed = SPEED_S100;
    end else if (round_active_q && iso_head_due && !iso_stop) begin
      want_type  = REQ_ISO;
      want_speed = iso_head_speed;
    end else if (!(!iso_period_q && fairness_q && async_head_first) || seq_q != SEQ_IDLE) begin
      want = 1'b0;
    end
  end

  // The request that the PHY will hold once LREQ is idle
  logic       next_held_valid;
  logic [2:0] next_held_type;
  logic [1:0] next_held_speed;

  assign next_held_valid = (flight_count_q != '0) || held_valid_q;
  assign next_held_type  = (flight_count_q != '0) ? flight_type_q : held_type_q;
  assign next_held_speed = (flight_count_q != '0) ? flight_speed_q : held_speed_q;

  assign bus_req       = link_enable && want && !tx_busy && (seq_q == SEQ_IDLE) &&
                         !(next_held_valid && next_held_type == want_type && next_held_speed == bus_speed(want_speed));
  assign bus_req_type  = want_type;
  assign bus_req_speed = want_speed;
  assign iso_armed     = link_enable && !round_active_q && iso_head_due && !iso_stop;
  assign iso_speed     = iso_head_speed;
  assign iso_held      = iso_hold && !((seq_q == SEQ_SEND) && (kind_q == KIND_ISO));

  // TRANSMIT WORDS
  logic [31:0] word_q;
  logic [1:0]  lane_q;
  logic        word_last_q;
  logic        word_valid_q;
  logic [2:0]  cycle_word_q;
  logic [31:0] cycle_crc_q;
  logic        end_of_word;
  logic        fifo_empty;
  logic [1:0]  fifo_tag;
  logic [31:0] fifo_data;
  logic [31:0] cycle_crc_next;
  logic [31:0] cycle_next_word;

  assign tx_byte     = word_q[31:24];
  assign tx_valid    = word_valid_q;
  assign tx_last     = word_last_q && (lane_q == 2'd3);
  assign end_of_word = tx_take && (lane_q == 2'd3);

  assign fifo_empty = (kind_q == KIND_ISO) ? txiso_rd_empty : txasync_rd_empty;
  assign fifo_tag   = (kind_q == KIND_ISO) ? iso_tag : async_tag;
  assign fifo_data  = (kind_q == KIND_ISO) ? txiso_rd_data[31:0] : txasync_rd_data[31:0];

  assign cycle_crc_next = crc32_byte(cycle_crc_q, word_q[31:24]);

  always_comb begin
    case (cycle_word_q)
      3'd0:    cycle_next_word = {node_id, 16'hFFFF};
      3'd1:    cycle_next_word = 32'hF000_0200;
      3'd2:    cycle_next_word = cycle_value_q;
      default: cycle_next_word = ~cycle_crc_next;
    endcase
  end

  // FIFO READS
  logic start_send;
  logic send_pop;
  logic iso_idle_pop;
  logic async_idle_pop;
  logic flush_pop;
  logic start_async;

  assign start_send = grant && !release_q && can_send;
  assign send_pop   = (seq_q == SEQ_SEND) && end_of_word && !word_last_q && (kind_q == KIND_ISO || kind_q == KIND_ASYNC) && !fifo_empty && (fifo_tag != TAG_FIRST);
  assign start_async = start_send && (choice == KIND_ASYNC);
  assign flush_pop  = (seq_q == SEQ_FLUSH) && !fifo_empty;

  // A packet whose cycle has passed is dropped word by word, as are markers and the rest of a cut packet.
  // During an isochronous reset every packet is dropped, because the reset can cut any of them.
  // For six cycles after a cycle begins a first word of a passed cycle stays at the head, so that the builder
  // still finds it unread and cuts that packet short instead of writing it whole at the pace of the drop.
  // The builder decides in its first core cycle on the new cycle number, which the timer snapshot brings at
  // most 122 ns after the cycle begins, from a FIFO room at least 17 ns old. The hold is kept that short
  // because every stale word waits behind it, and so does the IsoReq after an S400 cycle start that follows a
  // stalled round. A later decision costs time only, since the builder then writes the packet whole and its
  // words are dropped here.
  logic [2:0] begin_wait_q;
  logic       stale_first_kept;

  assign stale_first_kept = ((begin_wait_q != '0) || cycle_begin) && (iso_tag == TAG_FIRST) && !iso_head_current && !iso_stop;
  assign iso_idle_pop     = !txiso_rd_empty && (!iso_head_due || iso_stop) && !stale_first_kept;
  assign async_idle_pop = !txasync_rd_empty && (async_tag != TAG_FIRST);

  always_comb begin
    txiso_rd_en   = 1'b0;
    txasync_rd_en = 1'b0;
    if (start_send && choice == KIND_ISO) begin
      txiso_rd_en = 1'b1;
    end else if (start_send && choice == KIND_ASYNC) begin
      txasync_rd_en = 1'b1;
    end else if (send_pop || flush_pop) begin
      txiso_rd_en   = (kind_q == KIND_ISO);
      txasync_rd_en = (kind_q == KIND_ASYNC);
    end else if (seq_q == SEQ_IDLE) begin
      txiso_rd_en   = iso_idle_pop;
      txasync_rd_en = async_idle_pop;
    end else begin
      txiso_rd_en = iso_idle_pop && kind_q != KIND_ISO;
    end
  end

  // RESET DRAIN
  // Each isochronous reset leaves one abort marker in the FIFO, behind every word queued before it.
  // Dropping goes on until that marker has been read, also after the hold ends, because a link reset
  // can stop the reads for longer than the hold lasts and the packet that the reset cut would then be
  // sent up to its marker. These flops sit on the sys reset so that a link reset does not clear them.
  logic       hold_q;
  logic [1:0] drain_count_q;
  logic       hold_begin;
  logic       abort_mark_read;

  assign hold_begin      = iso_hold && !hold_q;
  assign abort_mark_read = txiso_rd_en && !txiso_rd_block && !txiso_rd_empty && (iso_tag == TAG_MARKER) &&
                           txiso_rd_data[0] && drain;
  assign drain           = (drain_count_q != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q        <= 1'b0;
      drain_count_q <= '0;
    end else begin
      hold_q <= iso_hold;
      if (hold_begin && !abort_mark_read && drain_count_q != 2'd3) begin
        drain_count_q <= drain_count_q + 2'd1;
      end else if (abort_mark_read && !hold_begin) begin
        drain_count_q <= drain_count_q - 2'd1;
      end
    end
  end

  // OUTCOME
  // rst_link_q is low in the first cycle out of a link reset, so that an
  // outcome cut by the reset is reported once.
  logic rst_link_q;

  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      rst_link_q <= 1'b0;
    end else begin
      rst_link_q <= 1'b1;
    end
  end

  // These flops and packet_open_q sit on the sys reset, so a link reset neither
  // repeats nor loses an outcome that the queues wait for.
  logic packet_open_q;
  logic report;
  logic [3:0] report_ack;
  logic report_missing;
  logic report_broadcast;
  logic ack_code_known;

  assign ack_code_known = (ack_code == ACK_COMPLETE) || (ack_code == ACK_PENDING) || (ack_code == ACK_BUSY_X) ||
                          (ack_code == ACK_BUSY_A) || (ack_code == ACK_BUSY_B) || (ack_code == ACK_DATA_ERROR) ||
                          (ack_code == ACK_TYPE_ERROR);

  always_comb begin
    report           = 1'b0;
    report_ack       = ACK_COMPLETE;
    report_missing   = 1'b0;
    report_broadcast = 1'b0;
    if (!packet_open_q) begin
      report = 1'b0;
    end else if (!rst_link_q) begin
      report         = 1'b1;
      report_missing = 1'b1;
    end else if (seq_q == SEQ_WAIT_ACK) begin
      if (rx_done && ack_valid && ack_code_known) begin
        report     = 1'b1;
        report_ack = ack_code;
      end else if (rx_done || subaction_gap || bus_reset || ack_timer_q == '0) begin
        report         = 1'b1;
        report_missing = 1'b1;
      end
    end else if (seq_q == SEQ_IDLE && kind_q == KIND_ASYNC && broadcast_q) begin
      report           = 1'b1;
      report_broadcast = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open_q        <= 1'b0;
      tx_outcome_toggle    <= 1'b0;
      tx_outcome_ack       <= '0;
      tx_outcome_missing   <= 1'b0;
      tx_outcome_broadcast <= 1'b0;
    end else begin
      if (report || start_async) begin
        packet_open_q <= start_async;
      end
      if (report) begin
        tx_outcome_toggle    <= ~tx_outcome_toggle;
        tx_outcome_ack       <= report_missing ? 4'b0000 : report_ack;
        tx_outcome_missing   <= report_missing;
        tx_outcome_broadcast <= report_broadcast;
      end
    end
  end

  // SEQUENCER
  logic own_cycle_done;
  logic cycle_start_event;

  assign own_cycle_done    = (seq_q == SEQ_SEND) && (kind_q == KIND_CYCLE) && !tx_busy && !word_valid_q;
  assign cycle_start_event = cycle_start_rx || own_cycle_done;

  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      seq_q            <= SEQ_IDLE;
      kind_q           <= KIND_ACK;
      round_active_q   <= 1'b0;
      jump_q           <= 1'b0;
      begin_wait_q     <= '0;
      iso_period_q     <= 1'b0;
      fairness_q       <= 1'b0;
      ack_owed_q       <= 1'b0;
      ack_owed_code_q  <= '0;
      ack_owed_speed_q <= '0;
      cycle_pending_q  <= 1'b0;
      cycle_value_q    <= '0;
      flight_count_q   <= '0;
      flight_type_q    <= '0;
      flight_speed_q   <= '0;
      held_valid_q     <= 1'b0;
      held_type_q      <= '0;
      held_speed_q     <= '0;
      held_fresh_q     <= 1'b0;
      prior_valid_q    <= 1'b0;
      prior_speed_q    <= '0;
      release_q        <= 1'b0;
      broadcast_q      <= 1'b0;
      ack_timer_q      <= '0;
      word_q           <= '0;
      lane_q           <= '0;
      word_last_q      <= 1'b0;
      word_valid_q     <= 1'b0;
      cycle_word_q     <= '0;
      cycle_crc_q      <= '1;
      tx_speed         <= '0;
    end else begin
      release_q <= tx_release;

      // held request
      // A bus request loaded in cycle L has its stop bit on the pad in L+8, so the
      // PHY's grant of it reaches the PHY interface in L+10 at the earliest.
      held_fresh_q <= 1'b0;
      if (flight_count_q != '0) begin
        flight_count_q <= flight_count_q - 4'd1;
      end
      if (fast_iso_req) begin
        flight_count_q <= 4'd8;
        flight_type_q  <= REQ_ISO;
        flight_speed_q <= bus_speed(iso_speed);
      end else if (bus_req_ack) begin
        flight_count_q <= 4'd9;
        flight_type_q  <= bus_req_type;
        flight_speed_q <= bus_speed(bus_req_speed);
      end
      if (flight_count_q == 4'd1) begin
        held_valid_q  <= 1'b1;
        held_type_q   <= flight_type_q;
        held_speed_q  <= flight_speed_q;
        held_fresh_q  <= 1'b1;
        prior_valid_q <= held_valid_q;
        prior_speed_q <= held_speed_q;
      end else if (grant && !held_fresh_q) begin
        held_valid_q <= 1'b0;
      end
      if (bus_reset) begin
        flight_count_q <= '0;
        held_valid_q   <= 1'b0;
        held_fresh_q   <= 1'b0;
      end

      // periods and fairness
      if (cycle_start_event) begin
        iso_period_q <= 1'b1;
      end else if (subaction_gap) begin
        iso_period_q <= 1'b0;
      end
      if (arb_reset_gap || bus_reset) begin
        fairness_q <= 1'b1;
      end else if (start_async) begin
        fairness_q <= 1'b0;
      end

      // acks owed
      if (bus_reset) begin
        ack_owed_q <= 1'b0;
      end else if (ack_send_valid && link_enable) begin
        ack_owed_q       <= 1'b1;
        ack_owed_code_q  <= ack_send_code;
        ack_owed_speed_q <= ack_send_speed;
      end else if (start_send && choice == KIND_ACK) begin
        ack_owed_q <= 1'b0;
      end

      // cycle master
      if (cycle_begin && cycle_master && link_enable) begin
        cycle_pending_q <= 1'b1;
      end else if (start_send && choice == KIND_CYCLE) begin
        cycle_pending_q <= 1'b0;
      end else if (!cycle_master) begin
        cycle_pending_q <= 1'b0;
      end
      if (start_send && choice == KIND_CYCLE) begin
        cycle_value_q <= cycle_time;
      end

      if (cycle_begin) begin
        begin_wait_q <= 3'd5;
      end else if (begin_wait_q != '0) begin
        begin_wait_q <= begin_wait_q - 3'd1;
      end

      // cycle jump
      if (cycle_jump) begin
        jump_q <= 1'b1;
      end else if (cycle_begin) begin
        jump_q <= 1'b0;
      end

      // rounds
      // A cycle start reopens sending even if a round is still open. The marker of an older round can
      // be popped just after it, so only a marker of the timer's cycle closes the round.
      if (cycle_start_event) begin
        round_active_q <= 1'b1;
      end else if (bus_reset || cycle_begin || (txiso_rd_en && iso_tag == TAG_MARKER && !txiso_rd_data[0] && iso_head_current)) begin
        round_active_q <= 1'b0;
      end

      // packet sequence
      case (seq_q)
        SEQ_IDLE: begin
          broadcast_q <= 1'b0;
          if (start_send) begin
            seq_q        <= SEQ_SEND;
            kind_q       <= choice;
            lane_q       <= (choice == KIND_ACK) ? 2'd3 : 2'd0;
            word_valid_q <= 1'b1;
            cycle_word_q <= '0;
            cycle_crc_q  <= '1;
            case (choice)
              KIND_ACK: begin
                // a one-byte word, started at its last lane
                word_q      <= {ack_owed_code_q, ~ack_owed_code_q, 24'd0};
                word_last_q <= 1'b1;
                tx_speed    <= ack_owed_speed_q;
              end
              KIND_CYCLE: begin
                word_q      <= 32'hFFFF_0080;
                word_last_q <= 1'b0;
                tx_speed    <= SPEED_S100;
              end
              KIND_ISO: begin
                word_q      <= txiso_rd_data[31:0];
                word_last_q <= 1'b0;
                tx_speed    <= iso_head_speed;
              end
              default: begin
                word_q      <= txasync_rd_data[31:0];
                word_last_q <= 1'b0;
                tx_speed    <= ASYNC_SPEED;
                broadcast_q <= (txasync_rd_data[31:16] == 16'hFFFF);
              end
            endcase
          end
        end

        SEQ_SEND: begin
          if (tx_take) begin
            lane_q      <= lane_q + 2'd1;
            word_q      <= {word_q[23:0], 8'd0};
            cycle_crc_q <= cycle_crc_next;
          end
          if (end_of_word) begin
            if (word_last_q) begin
              word_valid_q <= 1'b0;
            end else if (kind_q == KIND_CYCLE) begin
              word_q       <= cycle_next_word;
              word_last_q  <= (cycle_word_q == 3'd3);
              cycle_word_q <= cycle_word_q + 3'd1;
            end else if (send_pop && fifo_tag != TAG_MARKER) begin
              word_q      <= fifo_data;
              word_last_q <= (fifo_tag == TAG_LAST);
            end else begin
              word_valid_q <= 1'b0;
              if (fifo_empty) begin
                seq_q <= SEQ_FLUSH;
              end
            end
          end
          if (!tx_busy && !word_valid_q) begin
            seq_q       <= (kind_q == KIND_ASYNC && !broadcast_q) ? SEQ_WAIT_ACK : SEQ_IDLE;
            ack_timer_q <= ACK_TIMEOUT;
          end
        end

        SEQ_FLUSH: begin
          if (flush_pop && (fifo_tag == TAG_LAST || fifo_tag == TAG_MARKER)) begin
            seq_q <= SEQ_SEND;
          end
        end

        default: begin
          ack_timer_q <= ack_timer_q - 9'd1;
          if (report) begin
            seq_q <= SEQ_IDLE;
          end
        end
      endcase
    end
  end

endmodule
