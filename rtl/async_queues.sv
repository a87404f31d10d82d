// Asynchronous request and response queues between the host and the link.
module async_queues
  import piombino_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // REGISTER PORT
  input  logic         aq_wr,
  input  logic         aq_rd,
  input  logic         aq_pop,
  input  logic         aq_rd_skip,        // read the quadlet after the head
  input  logic [4:0]   aq_addr,
  input  logic [31:0]  aq_wdata,
  output logic [31:0]  aq_rdata,
  output logic         aq_rvalid,
  output logic         aq_rempty,         // no quadlet at the position read
  output logic         aq_rx_req_event,
  output logic         aq_rx_rsp_event,
  output logic         aq_tx_done_event,
  output logic         aq_tx_error_event,

  // TRANSMIT FIFO AND OUTCOME
  output logic         txasync_wr_en,
  output logic [33:0]  txasync_wr_data,
  input  logic [4:0]   txasync_wr_room,
  input  logic         tx_outcome_toggle,
  input  logic [3:0]   tx_outcome_ack,
  input  logic         tx_outcome_missing,
  input  logic         tx_outcome_broadcast,

  // RECEIVE STREAM FROM THE ROUTER
  input  logic         rxasync_valid,
  output logic         rxasync_ready,
  input  logic [33:0]  rxasync_data,      // {tag, quadlet}
  input  logic         rxasync_response,  // 1 for the response queue
  output logic [8:0]   rxreq_freed_gray,  // quadlets freed by the host, Gray-coded
  output logic [8:0]   rxrsp_freed_gray,

  // MEMORY BIST
  input  logic         bist_en,
  input  logic [3:0]   aq_bist_sel,       // txreq, txrsp, rxreq, rxrsp
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [31:0]  bist_wdata,
  output logic [127:0] aq_bist_rdata
);

  localparam logic [8:0] QUEUE_WORDS = 9'd256;
  localparam logic [1:0] RETRY_LIMIT = 2'd3;

  // REGISTER DECODE
  logic [1:0] push_request;
  logic [1:0] commit_request;
  logic       status_read;
  logic [1:0] rx_data_read;
  logic [1:0] rx_status_read;
  logic [1:0] rx_pop;

  assign push_request[0] = aq_wr & (aq_addr == 5'h08);
  assign commit_request[0] = aq_wr & (aq_addr == 5'h09);
  assign push_request[1] = aq_wr & (aq_addr == 5'h0A);
  assign commit_request[1] = aq_wr & (aq_addr == 5'h0B);
  assign status_read = aq_rd & (aq_addr == 5'h0C);
  assign rx_data_read[0] = aq_rd & (aq_addr == 5'h10);
  assign rx_status_read[0] = aq_rd & (aq_addr == 5'h11);
  assign rx_data_read[1] = aq_rd & (aq_addr == 5'h12);
  assign rx_status_read[1] = aq_rd & (aq_addr == 5'h13);
  assign rx_pop[0] = aq_pop & (aq_addr == 5'h10);
  assign rx_pop[1] = aq_pop & (aq_addr == 5'h12);

  // MEMORIES
  logic [3:0]       mem_req;
  logic [3:0]       mem_we;
  logic [7:0]       mem_addr [4];
  logic [31:0]      mem_wdata [4];
  logic [31:0]      mem_rdata [4];

  sram_256x32 u_txreq (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req        (mem_req[0]),
    .we         (mem_we[0]),
    .addr       (mem_addr[0]),
    .wdata      (mem_wdata[0]),
    .rdata      (mem_rdata[0]),
    .bist_en    (bist_en),
    .bist_req   (aq_bist_sel[0]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_256x32 u_txrsp (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req        (mem_req[1]),
    .we         (mem_we[1]),
    .addr       (mem_addr[1]),
    .wdata      (mem_wdata[1]),
    .rdata      (mem_rdata[1]),
    .bist_en    (bist_en),
    .bist_req   (aq_bist_sel[1]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_256x32 u_rxreq (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req        (mem_req[2]),
    .we         (mem_we[2]),
    .addr       (mem_addr[2]),
    .wdata      (mem_wdata[2]),
    .rdata      (mem_rdata[2]),
    .bist_en    (bist_en),
    .bist_req   (aq_bist_sel[2]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_256x32 u_rxrsp (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req        (mem_req[3]),
    .we         (mem_we[3]),
    .addr       (mem_addr[3]),
    .wdata      (mem_wdata[3]),
    .rdata      (mem_rdata[3]),
    .bist_en    (bist_en),
    .bist_req   (aq_bist_sel[3]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  assign aq_bist_rdata = {mem_rdata[3], mem_rdata[2], mem_rdata[1], mem_rdata[0]};

  // TRANSMIT QUEUE POINTERS
  // Pointers carry one wrap bit. Packets lie back to back from tx_free (oldest, kept until its
  // outcome) through tx_commit, and tx_fill runs ahead while the host pushes. Each packet starts
  // with a lengths word (the commit word), so its first push takes two words.
  logic [8:0]  tx_fill [2];
  logic [8:0]  tx_commit [2];
  logic [8:0]  tx_free [2];
  logic [7:0]  queued [2];                 // committed packets not yet freed
  logic [1:0]  push_pending;
  logic [7:0]  push_addr [2];
  logic [1:0]  lengths_pending;
  logic [7:0]  lengths_addr [2];
  logic [31:0] push_data;
  logic [1:0]  commit_good;
  logic [1:0]  commit_bad;
  logic [1:0]  tx_release;
  logic [8:0]  send_length;                // lengths word and quadlets of the packet in flight
  logic        send_void;                  // packet in flight when BIST cleared the queues
  logic [3:0]  queued_field;

  for (genvar queue = 0; queue < 2; queue++) begin : gen_tx_queue
    logic       packet_open;
    logic [8:0] used;
    logic       push_room;
    logic [9:0] pushed_quadlets;
    logic [9:0] packet_words;

    assign packet_open = tx_fill[queue] != tx_commit[queue];
    assign used = tx_fill[queue] - tx_free[queue];
    assign push_room = packet_open ? (used != QUEUE_WORDS) : (used < QUEUE_WORDS - 9'd1);
    assign pushed_quadlets = {1'b0, tx_fill[queue] - tx_commit[queue]} - 10'd1;
    assign packet_words = {7'd0, aq_wdata[18:16]} + {1'b0, aq_wdata[8:0]};
    assign commit_good[queue] = commit_request[queue] && aq_wdata[18:16] != 3'd0 && packet_words == pushed_quadlets;
    assign commit_bad[queue] = commit_request[queue] && !commit_good[queue];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tx_fill[queue] <= '0;
        tx_commit[queue] <= '0;
        tx_free[queue] <= '0;
        queued[queue] <= '0;
        push_pending[queue] <= 1'b0;
        push_addr[queue] <= '0;
        lengths_pending[queue] <= 1'b0;
        lengths_addr[queue] <= '0;
      end else begin
        push_pending[queue] <= 1'b0;
        lengths_pending[queue] <= 1'b0;
        if (push_request[queue] && push_room) begin
          push_pending[queue] <= 1'b1;
          if (packet_open) begin
            push_addr[queue] <= tx_fill[queue][7:0];
            tx_fill[queue] <= tx_fill[queue] + 9'd1;
          end else begin
            push_addr[queue] <= tx_fill[queue][7:0] + 8'd1;
            tx_fill[queue] <= tx_fill[queue] + 9'd2;
          end
        end

        // A commit that does not match the pushed quadlets drops them.
        if (commit_good[queue]) begin
          tx_commit[queue] <= tx_fill[queue];
          lengths_pending[queue] <= 1'b1;
          lengths_addr[queue] <= tx_commit[queue][7:0];
        end else if (commit_bad[queue]) begin
          tx_fill[queue] <= tx_commit[queue];
        end

        if (tx_release[queue]) begin
          tx_free[queue] <= tx_free[queue] + send_length;
        end

        if (commit_good[queue] && !tx_release[queue]) begin
          queued[queue] <= queued[queue] + 8'd1;
        end else if (!commit_good[queue] && tx_release[queue]) begin
          queued[queue] <= queued[queue] - 8'd1;
        end

        // BIST overwrites the queue, so its packets are lost.
        if (bist_en) begin
          tx_fill[queue] <= '0;
          tx_commit[queue] <= '0;
          tx_free[queue] <= '0;
          queued[queue] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_request != 2'b00 || commit_good != 2'b00) begin
      push_data <= aq_wdata;
    end
  end

  // The status field is four bits wide and saturates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_field <= '0;
    end else if ({1'b0, queued[0]} + {1'b0, queued[1]} > 9'd15) begin
      queued_field <= 4'd15;
    end else begin
      queued_field <= queued[0][3:0] + queued[1][3:0];
    end
  end

  // TRANSMIT SEQUENCER
  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_LENGTHS,
    SEND_LENGTHS_WAIT,
    SEND_SLOTS,
    SEND_WAIT
  } send_state_t;

  typedef enum logic [1:0] {
    SLOT_HEADER,
    SLOT_HEADER_CRC,
    SLOT_DATA,
    SLOT_DATA_CRC
  } slot_kind_t;

  send_state_t send_state;
  slot_kind_t  slot_kind;
  logic        send_queue;               // 1 for the response queue
  logic        retry_hold;
  logic [1:0]  retries;
  logic [7:0]  slot_addr;
  logic [2:0]  header_left;
  logic [8:0]  data_left;
  logic        slot_first;
  logic [2:0]  in_flight;
  logic        port_free;
  logic        lengths_read;
  logic        slot_send;
  logic        slot_is_crc;
  logic        slot_last;
  logic        pick_response;
  logic        queue_ready;
  logic [3:0]  pipe_lengths;
  logic [31:0] tx_word;

  assign pick_response = retry_hold ? send_queue : (queued[1] != 8'd0);
  assign queue_ready = (queued[0] != 8'd0) || (queued[1] != 8'd0);

  // Reads stop while a push or a lengths write to the same memory is on its way, because the
  // write takes the port in the next cycle.
  assign port_free = !push_request[send_queue] && !push_pending[send_queue] && !commit_request[send_queue] && !lengths_pending[send_queue];
  assign lengths_read = (send_state == SEND_LENGTHS) && port_free && !bist_en;
  assign slot_send = (send_state == SEND_SLOTS) && ({2'd0, in_flight} + 5'd2 < txasync_wr_room) && port_free && !bist_en;
  assign slot_is_crc = (slot_kind == SLOT_HEADER_CRC) || (slot_kind == SLOT_DATA_CRC);
  assign slot_last = (slot_kind == SLOT_DATA_CRC) || (slot_kind == SLOT_HEADER_CRC && data_left == 9'd0);

  // BIST CUT
  // BIST takes the memories in the cycle that it starts, so the slot then on the memory pins reads for the
  // BIST. A packet caught in its slots gets no more reads, and that slot is replaced by a last word that
  // holds the running CRC uninverted. It is never the right CRC, so no receiver takes the packet. A packet
  // whose first word has not passed the memory pins is dropped whole.
  logic [3:0] pipe_valid;
  logic [1:0] pipe_tag [4];
  logic       bist_cut;
  logic       cut_first;
  logic       tail_added;
  logic       first_killed;

  assign bist_cut = bist_en && (send_state == SEND_SLOTS);
  assign cut_first = slot_first || (pipe_valid[0] && pipe_tag[0] == TAG_FIRST);
  assign tail_added = bist_cut && !cut_first && !pipe_valid[0];
  assign first_killed = bist_cut && cut_first && pipe_valid[0];

  // OUTCOME CROSSING
  logic       outcome_sync;
  logic       outcome_ref;
  logic [1:0] start_count;
  logic       outcome_event;
  logic       outcome_taken;

  sync_2ff #(.WIDTH(1)) u_sync_outcome (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tx_outcome_toggle),
    .q     (outcome_sync)
  );

  // The reference follows the toggle for three cycles after reset, so the core takes the sys
  // side's state as its own. An outcome that arrives while the packet is still being pushed
  // waits for SEND_WAIT, because a link reset reports missing before the push has ended.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
      outcome_ref <= 1'b0;
    end else begin
      if (start_count != 2'd3) begin
        start_count <= start_count + 2'd1;
      end
      if (start_count != 2'd3 || send_state == SEND_IDLE || outcome_taken) begin
        outcome_ref <= outcome_sync;
      end
    end
  end

  assign outcome_event = (start_count == 2'd3) && (outcome_sync != outcome_ref);

  // OUTCOME DECISION
  logic outcome_success;
  logic outcome_busy;
  logic outcome_retry;

  assign outcome_success = tx_outcome_broadcast || (!tx_outcome_missing && (tx_outcome_ack == ACK_COMPLETE || tx_outcome_ack == ACK_PENDING));
  assign outcome_busy = !tx_outcome_broadcast && !tx_outcome_missing && (tx_outcome_ack == ACK_BUSY_X || tx_outcome_ack == ACK_BUSY_A || tx_outcome_ack == ACK_BUSY_B);
  assign outcome_retry = outcome_busy && (retries != RETRY_LIMIT) && !send_void;

  logic [3:0] last_ack;
  logic       last_missing;
  logic [1:0] last_retries;

  assign outcome_taken = outcome_event && (send_state == SEND_WAIT);
  assign tx_release[0] = outcome_taken && !outcome_retry && !send_void && !send_queue;
  assign tx_release[1] = outcome_taken && !outcome_retry && !send_void && send_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state <= SEND_IDLE;
      slot_kind <= SLOT_HEADER;
      send_queue <= 1'b0;
      retry_hold <= 1'b0;
      retries <= '0;
      slot_addr <= '0;
      header_left <= '0;
      data_left <= '0;
      send_length <= '0;
      send_void <= 1'b0;
      slot_first <= 1'b0;
      last_ack <= '0;
      last_missing <= 1'b0;
      last_retries <= '0;
      aq_tx_done_event <= 1'b0;
      aq_tx_error_event <= 1'b0;
    end else begin
      aq_tx_done_event <= 1'b0;
      aq_tx_error_event <= commit_bad != 2'b00;
      case (send_state)
        SEND_IDLE: begin
          send_void <= 1'b0;
          if (queue_ready && !bist_en) begin
            send_state <= SEND_LENGTHS;
            send_queue <= pick_response;
            slot_addr <= tx_free[pick_response][7:0];
          end
        end

        // A packet not yet begun when BIST starts is dropped with its queue.
        SEND_LENGTHS: begin
          if (bist_en) begin
            send_state <= SEND_IDLE;
          end else if (lengths_read) begin
            send_state <= SEND_LENGTHS_WAIT;
            slot_addr <= slot_addr + 8'd1;
          end
        end

        SEND_LENGTHS_WAIT: begin
          if (bist_en) begin
            send_state <= SEND_IDLE;
          end else if (pipe_lengths[3]) begin
            send_state <= SEND_SLOTS;
            slot_kind <= SLOT_HEADER;
            slot_first <= 1'b1;
            header_left <= tx_word[18:16];
            data_left <= tx_word[8:0];
            send_length <= {6'd0, tx_word[18:16]} + tx_word[8:0] + 9'd1;
          end
        end

        SEND_SLOTS: begin
          if (bist_en) begin
            send_state <= cut_first ? SEND_IDLE : SEND_WAIT;
          end else if (slot_send) begin
            slot_first <= 1'b0;
            case (slot_kind)
              SLOT_HEADER: begin
                slot_addr <= slot_addr + 8'd1;
                header_left <= header_left - 3'd1;
                if (header_left == 3'd1) begin
                  slot_kind <= SLOT_HEADER_CRC;
                end
              end
              SLOT_HEADER_CRC: begin
                slot_kind <= SLOT_DATA;
                if (data_left == 9'd0) begin
                  send_state <= SEND_WAIT;
                end
              end
              SLOT_DATA: begin
                slot_addr <= slot_addr + 8'd1;
                data_left <= data_left - 9'd1;
                if (data_left == 9'd1) begin
                  slot_kind <= SLOT_DATA_CRC;
                end
              end
              default: begin
                send_state <= SEND_WAIT;
              end
            endcase
          end
        end

        SEND_WAIT: begin
          if (outcome_event) begin
            last_ack <= tx_outcome_missing ? 4'd0 : tx_outcome_ack;
            last_missing <= tx_outcome_missing;
            last_retries <= retries;
            send_state <= SEND_IDLE;
            if (outcome_retry) begin
              retries <= retries + 2'd1;
              retry_hold <= 1'b1;
            end else begin
              retries <= '0;
              retry_hold <= 1'b0;
              aq_tx_done_event <= outcome_success;
              aq_tx_error_event <= !outcome_success;
            end
          end
        end

        default: begin
          send_state <= SEND_IDLE;
        end
      endcase

      // A packet already in the transmit FIFO is finished and waits for its outcome, but frees
      // nothing, because BIST has cleared the pointers.
      if (bist_en) begin
        retry_hold <= 1'b0;
        if (send_state == SEND_SLOTS || send_state == SEND_WAIT) begin
          send_void <= 1'b1;
        end else begin
          retries <= '0;
        end
      end
    end
  end

  // TRANSMIT READ PIPELINE
  // Slot on the memory pins (stage 1), macro read (stage 2), wrapper data (stage 3), CRC and
  // output register (stage 4). The memory data is registered once before the CRC. A lengths
  // read takes the same stages and writes nothing to the FIFO.
  logic [3:0]  pipe_crc;
  logic [3:1]  pipe_bad;
  logic        pipe_queue [3];
  logic [7:0]  slot_addr_q;
  logic [31:0] tx_crc;
  logic [1:0]  slot_tag;

  assign slot_tag = slot_first ? TAG_FIRST : (slot_last ? TAG_LAST : TAG_MIDDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_crc <= '0;
      pipe_bad <= '0;
      pipe_lengths <= '0;
      for (int stage = 0; stage < 4; stage++) begin
        pipe_tag[stage] <= '0;
      end
      for (int stage = 0; stage < 3; stage++) begin
        pipe_queue[stage] <= 1'b0;
      end
      slot_addr_q <= '0;
    end else begin
      pipe_valid <= {pipe_valid[2:1], bist_cut ? !cut_first : pipe_valid[0], slot_send};
      pipe_crc <= {pipe_crc[2:1], pipe_crc[0] || bist_cut, slot_is_crc};
      pipe_bad <= {pipe_bad[2:1], bist_cut};
      pipe_lengths <= {pipe_lengths[2:0], lengths_read};
      pipe_tag[0] <= slot_tag;
      pipe_queue[0] <= send_queue;
      for (int stage = 1; stage < 4; stage++) begin
        pipe_tag[stage] <= pipe_tag[stage - 1];
      end
      if (bist_cut) begin
        pipe_tag[1] <= TAG_LAST;
      end
      for (int stage = 1; stage < 3; stage++) begin
        pipe_queue[stage] <= pipe_queue[stage - 1];
      end
      slot_addr_q <= slot_addr;
    end
  end

  always_ff @(posedge clk) begin
    tx_word <= pipe_queue[2] ? mem_rdata[1] : mem_rdata[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_crc <= CRC32_PRESET;
      txasync_wr_en <= 1'b0;
      txasync_wr_data <= '0;
      in_flight <= '0;
    end else begin
      txasync_wr_en <= pipe_valid[3];
      if (pipe_valid[3]) begin
        if (pipe_crc[3]) begin
          txasync_wr_data <= {pipe_tag[3], pipe_bad[3] ? tx_crc : ~tx_crc};
          tx_crc <= CRC32_PRESET;
        end else begin
          txasync_wr_data <= {pipe_tag[3], tx_word};
          tx_crc <= crc32_quadlet(tx_crc, tx_word);
        end
      end
      in_flight <= in_flight + 3'(slot_send) + 3'(tail_added) - 3'(txasync_wr_en) - 3'(first_killed);
    end
  end

  // TRANSMIT MEMORY PORTS
  for (genvar queue = 0; queue < 2; queue++) begin : gen_tx_port
    logic slot_read;

    assign slot_read = ((pipe_valid[0] && !pipe_crc[0]) || pipe_lengths[0]) && (pipe_queue[0] == queue[0]);
    assign mem_req[queue] = push_pending[queue] || lengths_pending[queue] || slot_read;
    assign mem_we[queue] = push_pending[queue] || lengths_pending[queue];
    assign mem_addr[queue] = push_pending[queue] ? push_addr[queue] : (lengths_pending[queue] ? lengths_addr[queue] : slot_addr_q);
    assign mem_wdata[queue] = push_data;
  end

  // RECEIVE QUEUE STATE
  logic [8:0]  rx_commit [2];
  logic [8:0]  rx_commit_next [2];
  logic [8:0]  rx_read [2];
  logic [7:0]  rx_packets [2];
  logic [8:0]  host_left [2];             // quadlets left in the packet at the head
  logic [31:0] peek_word [2][2];           // head and the quadlet behind it, as last read
  logic [8:0]  rx_used [2];

  assign rx_used[0] = rx_commit[0] - rx_read[0];
  assign rx_used[1] = rx_commit[1] - rx_read[1];

  // RECEIVE WRITER
  // Every packet that reaches the writer has room, because the link takes a packet only
  // against the quadlets that the host has freed.
  logic        rx_open;
  logic        rx_discard;                 // open packet began before BIST
  logic        rx_queue;                   // 1 for the response queue
  logic [8:0]  rx_start;
  logic [8:0]  rx_count;
  logic [3:0]  rx_tcode;
  logic        length_pending;
  logic [1:0]  host_read_q;
  logic        rx_accept;
  logic [1:0]  rx_tag;
  logic        rx_target;
  logic [7:0]  rx_base;
  logic [7:0]  rx_offset;
  logic        rx_write;
  logic        length_write;
  logic [1:0]  rx_committed;
  logic [1:0]  rx_discarded;

  // The writer holds the router off while BIST owns the memories.
  assign rxasync_ready = (host_read_q == 2'b00) && !length_pending && !bist_en;
  assign rx_accept = rxasync_valid && rxasync_ready;
  assign rx_tag = rxasync_data[33:32];
  assign rx_target = (rx_tag == TAG_FIRST) ? rxasync_response : rx_queue;
  assign rx_base = (rx_tag == TAG_FIRST) ? rx_commit[rx_target][7:0] : rx_start[7:0];
  assign rx_offset = (rx_tag == TAG_FIRST) ? 8'd1 : 8'(rx_count + 9'd1);
  assign rx_write = rx_accept && ((rx_tag == TAG_FIRST) || (rx_open && rx_tag != TAG_MARKER));
  assign length_write = length_pending && (host_read_q == 2'b00);
  assign rx_committed[0] = length_write && !rx_discard && !rx_queue;
  assign rx_committed[1] = length_write && !rx_discard && rx_queue;
  assign rx_discarded[0] = length_write && rx_discard && !rx_queue;
  assign rx_discarded[1] = length_write && rx_discard && rx_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_open <= 1'b0;
      rx_discard <= 1'b0;
      rx_queue <= 1'b0;
      rx_start <= '0;
      rx_count <= '0;
      rx_tcode <= '0;
      length_pending <= 1'b0;
    end else begin
      if (length_write) begin
        length_pending <= 1'b0;
        rx_open <= 1'b0;
      end

      // A marker inside a packet aborts it, and the commit pointer never moved for it.
      if (rx_accept) begin
        case (rx_tag)
          TAG_FIRST: begin
            rx_open <= 1'b1;
            rx_discard <= 1'b0;
            rx_queue <= rxasync_response;
            rx_start <= rx_commit[rxasync_response];
            rx_count <= 9'd1;
            rx_tcode <= rxasync_data[7:4];
          end
          TAG_MARKER: begin
            rx_open <= 1'b0;
          end
          default: begin
            if (rx_open) begin
              rx_count <= rx_count + 9'd1;
              if (rx_tag == TAG_LAST) begin
                length_pending <= 1'b1;
              end
            end
          end
        endcase
      end

      // The words that a packet open across BIST wrote before it are lost, so the packet is
      // written to its end and then skipped, which keeps the link's count of taken quadlets.
      if (bist_en) begin
        rx_discard <= 1'b1;
      end
    end
  end

  // RECEIVE HOST READS
  logic [1:0]  host_read_skip;
  logic [1:0]  host_read_real;
  logic [1:0]  read_pipe_valid;
  logic [1:0]  read_pipe_queue;
  logic [1:0]  read_pipe_skip;
  logic [1:0]  read_pipe_real;
  logic [7:0]  host_read_addr [2];
  logic        status_valid;
  logic [31:0] status_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_q <= '0;
      host_read_skip <= '0;
      host_read_real <= '0;
      host_read_addr[0] <= '0;
      host_read_addr[1] <= '0;
      read_pipe_valid <= '0;
      read_pipe_queue <= '0;
      read_pipe_skip <= '0;
      read_pipe_real <= '0;
    end else begin
      for (int queue = 0; queue < 2; queue++) begin
        host_read_q[queue] <= rx_data_read[queue];
        if (rx_data_read[queue]) begin
          host_read_skip[queue] <= aq_rd_skip;
          host_read_real[queue] <= rx_used[queue] > {8'd0, aq_rd_skip};
          host_read_addr[queue] <= rx_read[queue][7:0] + {7'd0, aq_rd_skip};
        end
      end
      read_pipe_valid <= {read_pipe_valid[0], host_read_q != 2'b00};
      read_pipe_queue <= {read_pipe_queue[0], host_read_q[1]};
      read_pipe_skip <= {read_pipe_skip[0], host_read_q[1] ? host_read_skip[1] : host_read_skip[0]};
      read_pipe_real <= {read_pipe_real[0], host_read_q[1] ? host_read_real[1] : host_read_real[0]};
    end
  end

  // RECEIVE MEMORY PORTS
  for (genvar queue = 0; queue < 2; queue++) begin : gen_rx_port
    logic writer_here;
    logic length_here;

    assign writer_here = rx_write && (rx_target == queue[0]);
    assign length_here = length_write && (rx_queue == queue[0]);
    assign mem_req[2 + queue] = (host_read_q[queue] && host_read_real[queue]) || writer_here || length_here;
    assign mem_we[2 + queue] = !host_read_q[queue];
    assign mem_addr[2 + queue] = host_read_q[queue] ? host_read_addr[queue] : (length_here ? rx_start[7:0] : (rx_base + rx_offset));
    assign mem_wdata[2 + queue] = length_here ? {7'd0, rx_count, 12'd0, rx_tcode} : rxasync_data[31:0];
  end

  // RECEIVE POINTERS AND COUNTS
  logic [8:0] rx_freed [2];

  for (genvar queue = 0; queue < 2; queue++) begin : gen_rx_queue
    logic peek_here;
    logic head_pop;

    assign peek_here = read_pipe_valid[1] && (read_pipe_queue[1] == queue[0]) && read_pipe_real[1];
    assign head_pop = rx_pop[queue] && rx_used[queue] != 9'd0;
    assign rx_commit_next[queue] = (rx_committed[queue] || rx_discarded[queue]) ? rx_start + rx_count + 9'd1 : rx_commit[queue];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rx_commit[queue] <= '0;
        rx_read[queue] <= '0;
        rx_packets[queue] <= '0;
        host_left[queue] <= '0;
        peek_word[queue][0] <= '0;
        peek_word[queue][1] <= '0;
        rx_freed[queue] <= '0;
      end else begin
        rx_commit[queue] <= rx_commit_next[queue];

        if (head_pop) begin
          rx_read[queue] <= rx_read[queue] + 9'd1;
          peek_word[queue][0] <= peek_word[queue][1];
          if (host_left[queue] == 9'd0) begin
            host_left[queue] <= peek_word[queue][0][24:16];
          end else begin
            host_left[queue] <= host_left[queue] - 9'd1;
          end
        end else if (peek_here) begin
          peek_word[queue][read_pipe_skip[1]] <= mem_rdata[2 + queue];
        end

        if (rx_committed[queue] && !(head_pop && host_left[queue] == 9'd0)) begin
          rx_packets[queue] <= rx_packets[queue] + 8'd1;
        end else if (!rx_committed[queue] && head_pop && host_left[queue] == 9'd0) begin
          rx_packets[queue] <= rx_packets[queue] - 8'd1;
        end

        // A discarded packet and a BIST run leave the queue empty behind the commit pointer.
        if (rx_discarded[queue] || bist_en) begin
          rx_read[queue] <= rx_commit_next[queue];
        end
        if (bist_en) begin
          rx_packets[queue] <= '0;
          host_left[queue] <= '0;
          peek_word[queue][0] <= '0;
          peek_word[queue][1] <= '0;
        end

        // The freed count trails rx_read by one step per cycle, so that its Gray code changes
        // one bit at a time when rx_read jumps.
        if (rx_freed[queue] != rx_read[queue]) begin
          rx_freed[queue] <= rx_freed[queue] + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aq_rx_req_event <= 1'b0;
      aq_rx_rsp_event <= 1'b0;
      rxreq_freed_gray <= '0;
      rxrsp_freed_gray <= '0;
    end else begin
      aq_rx_req_event <= rx_committed[0] && !bist_en;
      aq_rx_rsp_event <= rx_committed[1] && !bist_en;
      rxreq_freed_gray <= rx_freed[0] ^ (rx_freed[0] >> 1);
      rxrsp_freed_gray <= rx_freed[1] ^ (rx_freed[1] >> 1);
    end
  end

  // REGISTER READ RETURN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
      status_word <= '0;
    end else begin
      status_valid <= status_read || (rx_status_read != 2'b00);
      if (status_read) begin
        status_word <= {16'd0, queued_field, 2'd0, last_missing, send_state != SEND_IDLE, 2'd0, last_retries, last_ack};
      end else if (rx_status_read[1]) begin
        status_word <= {7'd0, rx_used[1], 8'd0, rx_packets[1]};
      end else begin
        status_word <= {7'd0, rx_used[0], 8'd0, rx_packets[0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aq_rvalid <= 1'b0;
      aq_rdata <= '0;
      aq_rempty <= 1'b0;
    end else begin
      aq_rvalid <= status_valid || read_pipe_valid[1];
      if (read_pipe_valid[1]) begin
        aq_rdata <= read_pipe_real[1] ? mem_rdata[2 + {1'b0, read_pipe_queue[1]}] : 32'd0;
        aq_rempty <= !read_pipe_real[1];
      end else begin
        aq_rdata <= status_word;
        aq_rempty <= 1'b0;
      end
    end
  end

endmodule
