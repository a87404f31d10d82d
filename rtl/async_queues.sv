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
  output logic         rxreq_room,
  output logic         rxrsp_room,

  // MEMORY BIST
  input  logic         bist_en,
  input  logic [3:0]   aq_bist_sel,       // txreq, txrsp, rxreq, rxrsp
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [31:0]  bist_wdata,
  output logic [127:0] aq_bist_rdata
);

  localparam logic [8:0] QUEUE_WORDS = 9'd256;
  // Room is judged on committed words only, so it must cover the packet being acknowledged and
  // one earlier packet still in the receive FIFO: two of 4 header and 64 data quadlets plus a
  // length word each.
  localparam logic [8:0] ROOM_WORDS = 9'd138;
  localparam logic [1:0] RETRY_LIMIT = 2'd3;
  localparam int DESCRIPTORS = 4;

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
  // outcome) through tx_commit, and tx_fill runs ahead while the host pushes.
  logic [8:0]  tx_fill [2];
  logic [8:0]  tx_commit [2];
  logic [8:0]  tx_free [2];
  logic [2:0]  desc_header [2][DESCRIPTORS];
  logic [8:0]  desc_data [2][DESCRIPTORS];
  logic [1:0]  desc_write [2];
  logic [1:0]  desc_read [2];
  logic [2:0]  desc_count [2];
  logic [1:0]  push_pending;
  logic [7:0]  push_addr [2];
  logic [31:0] push_data;
  logic [1:0]  commit_good;
  logic [1:0]  commit_bad;
  logic [1:0]  tx_release;

  for (genvar queue = 0; queue < 2; queue++) begin : gen_tx_queue
    logic [8:0] pushed;
    logic [9:0] packet_words;

    assign pushed = tx_fill[queue] - tx_commit[queue];
    assign packet_words = {7'd0, aq_wdata[18:16]} + {1'b0, aq_wdata[8:0]};
    assign commit_good[queue] = commit_request[queue] && aq_wdata[18:16] != 3'd0 && packet_words == {1'b0, pushed} && desc_count[queue] != 3'(DESCRIPTORS);
    assign commit_bad[queue] = commit_request[queue] && !commit_good[queue];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tx_fill[queue] <= '0;
        tx_commit[queue] <= '0;
        tx_free[queue] <= '0;
        desc_write[queue] <= '0;
        desc_read[queue] <= '0;
        desc_count[queue] <= '0;
        push_pending[queue] <= 1'b0;
        push_addr[queue] <= '0;
      end else begin
        push_pending[queue] <= 1'b0;
        if (push_request[queue] && (tx_fill[queue] - tx_free[queue]) != QUEUE_WORDS) begin
          push_pending[queue] <= 1'b1;
          push_addr[queue] <= tx_fill[queue][7:0];
          tx_fill[queue] <= tx_fill[queue] + 9'd1;
        end

        // A commit that does not match the pushed quadlets drops them.
        if (commit_good[queue]) begin
          tx_commit[queue] <= tx_fill[queue];
          desc_write[queue] <= desc_write[queue] + 2'd1;
        end else if (commit_bad[queue]) begin
          tx_fill[queue] <= tx_commit[queue];
        end

        if (tx_release[queue]) begin
          tx_free[queue] <= tx_free[queue] + {6'd0, desc_header[queue][desc_read[queue]]} + desc_data[queue][desc_read[queue]];
          desc_read[queue] <= desc_read[queue] + 2'd1;
        end

        if (commit_good[queue] && !tx_release[queue]) begin
          desc_count[queue] <= desc_count[queue] + 3'd1;
        end else if (!commit_good[queue] && tx_release[queue]) begin
          desc_count[queue] <= desc_count[queue] - 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (commit_good[queue]) begin
        desc_header[queue][desc_write[queue]] <= aq_wdata[18:16];
        desc_data[queue][desc_write[queue]] <= aq_wdata[8:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_request != 2'b00) begin
      push_data <= aq_wdata;
    end
  end

  // TRANSMIT SEQUENCER
  typedef enum logic [1:0] {
    SEND_IDLE,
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
  logic        slot_send;
  logic        slot_is_crc;
  logic        slot_last;
  logic        pick_response;
  logic        queue_ready;

  assign pick_response = retry_hold ? send_queue : (desc_count[1] != 3'd0);
  assign queue_ready = (desc_count[0] != 3'd0) || (desc_count[1] != 3'd0);

  // Slots stop while a push to the same memory is on its way, because the push takes the port
  // in the next cycle.
  assign slot_send = (send_state == SEND_SLOTS) && ({2'd0, in_flight} + 5'd2 < txasync_wr_room) && !push_request[send_queue] && !push_pending[send_queue];
  assign slot_is_crc = (slot_kind == SLOT_HEADER_CRC) || (slot_kind == SLOT_DATA_CRC);
  assign slot_last = (slot_kind == SLOT_DATA_CRC) || (slot_kind == SLOT_HEADER_CRC && data_left == 9'd0);

  // OUTCOME CROSSING
  logic       outcome_sync;
  logic       outcome_ref;
  logic [1:0] start_count;
  logic       outcome_event;

  sync_2ff #(.WIDTH(1)) u_sync_outcome (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tx_outcome_toggle),
    .q     (outcome_sync)
  );

  // The reference follows the toggle for three cycles after reset, so the core takes the sys
  // side's state as its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
      outcome_ref <= 1'b0;
    end else begin
      if (start_count != 2'd3) begin
        start_count <= start_count + 2'd1;
      end
      outcome_ref <= outcome_sync;
    end
  end

  assign outcome_event = (start_count == 2'd3) && (outcome_sync != outcome_ref);

  // OUTCOME DECISION
  logic outcome_success;
  logic outcome_busy;
  logic outcome_retry;

  assign outcome_success = tx_outcome_broadcast || (!tx_outcome_missing && (tx_outcome_ack == ACK_COMPLETE || tx_outcome_ack == ACK_PENDING));
  assign outcome_busy = !tx_outcome_broadcast && !tx_outcome_missing && (tx_outcome_ack == ACK_BUSY_X || tx_outcome_ack == ACK_BUSY_A || tx_outcome_ack == ACK_BUSY_B);
  assign outcome_retry = outcome_busy && (retries != RETRY_LIMIT);

  logic       outcome_taken;
  logic [3:0] last_ack;
  logic       last_missing;
  logic [1:0] last_retries;

  assign outcome_taken = outcome_event && (send_state == SEND_WAIT);
  assign tx_release[0] = outcome_taken && !outcome_retry && !send_queue;
  assign tx_release[1] = outcome_taken && !outcome_retry && send_queue;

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
          if (queue_ready && !bist_en) begin
            send_state <= SEND_SLOTS;
            send_queue <= pick_response;
            slot_kind <= SLOT_HEADER;
            slot_first <= 1'b1;
            slot_addr <= tx_free[pick_response][7:0];
            header_left <= desc_header[pick_response][desc_read[pick_response]];
            data_left <= desc_data[pick_response][desc_read[pick_response]];
          end
        end

        SEND_SLOTS: begin
          if (slot_send) begin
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
    end
  end

  // TRANSMIT READ PIPELINE
  // Slot on the memory pins (stage 1), macro read (stage 2), wrapper data (stage 3), CRC and
  // output register (stage 4). The memory data is registered once before the CRC.
  logic [3:0]  pipe_valid;
  logic [3:0]  pipe_crc;
  logic [1:0]  pipe_tag [4];
  logic        pipe_queue [3];
  logic [7:0]  slot_addr_q;
  logic [31:0] tx_word;
  logic [31:0] tx_crc;
  logic [1:0]  slot_tag;

  assign slot_tag = slot_first ? TAG_FIRST : (slot_last ? TAG_LAST : TAG_MIDDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_crc <= '0;
      for (int stage = 0; stage < 4; stage++) begin
        pipe_tag[stage] <= '0;
      end
      for (int stage = 0; stage < 3; stage++) begin
        pipe_queue[stage] <= 1'b0;
      end
      slot_addr_q <= '0;
    end else begin
      pipe_valid <= {pipe_valid[2:0], slot_send};
      pipe_crc <= {pipe_crc[2:0], slot_is_crc};
      pipe_tag[0] <= slot_tag;
      pipe_queue[0] <= send_queue;
      for (int stage = 1; stage < 4; stage++) begin
        pipe_tag[stage] <= pipe_tag[stage - 1];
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
          txasync_wr_data <= {pipe_tag[3], ~tx_crc};
          tx_crc <= CRC32_PRESET;
        end else begin
          txasync_wr_data <= {pipe_tag[3], tx_word};
          tx_crc <= crc32_quadlet(tx_crc, tx_word);
        end
      end
      if (slot_send && !txasync_wr_en) begin
        in_flight <= in_flight + 3'd1;
      end else if (!slot_send && txasync_wr_en) begin
        in_flight <= in_flight - 3'd1;
      end
    end
  end

  // TRANSMIT MEMORY PORTS
  for (genvar queue = 0; queue < 2; queue++) begin : gen_tx_port
    logic slot_read;

    assign slot_read = pipe_valid[0] && !pipe_crc[0] && (pipe_queue[0] == queue[0]);
    assign mem_req[queue] = push_pending[queue] || slot_read;
    assign mem_we[queue] = push_pending[queue];
    assign mem_addr[queue] = push_pending[queue] ? push_addr[queue] : slot_addr_q;
    assign mem_wdata[queue] = push_data;
  end

  // RECEIVE QUEUE STATE
  logic [8:0]  rx_commit [2];
  logic [8:0]  rx_read [2];
  logic [7:0]  rx_packets [2];
  logic [8:0]  host_left [2];             // quadlets left in the packet at the head
  logic [31:0] peek_word [2][2];           // head and the quadlet behind it, as last read
  logic [8:0]  rx_used [2];

  assign rx_used[0] = rx_commit[0] - rx_read[0];
  assign rx_used[1] = rx_commit[1] - rx_read[1];

  // RECEIVE WRITER
  logic        rx_open;
  logic        rx_dropping;
  logic        rx_queue;                   // 1 for the response queue
  logic [8:0]  rx_start;
  logic [8:0]  rx_count;
  logic [3:0]  rx_tcode;
  logic        length_pending;
  logic        length_settle;
  logic [8:0]  rx_used_q [2];
  logic [1:0]  host_read_q;
  logic        rx_accept;
  logic [1:0]  rx_tag;
  logic        rx_target;
  logic [7:0]  rx_base;
  logic [8:0]  rx_offset;
  logic        rx_fits;
  logic        rx_write;
  logic        length_write;
  logic [1:0]  rx_committed;

  // The writer judges room from registered counts. It pauses one cycle after each commit so that
  // those counts include the packet just committed. It also holds the router off while BIST owns
  // the memories.
  assign rxasync_ready = (host_read_q == 2'b00) && !length_pending && !length_settle && !bist_en;
  assign rx_accept = rxasync_valid && rxasync_ready;
  assign rx_tag = rxasync_data[33:32];
  assign rx_target = (rx_tag == TAG_FIRST) ? rxasync_response : rx_queue;
  assign rx_base = (rx_tag == TAG_FIRST) ? rx_commit[rx_target][7:0] : rx_start[7:0];
  assign rx_offset = (rx_tag == TAG_FIRST) ? 9'd1 : rx_count + 9'd1;
  assign rx_fits = ({1'b0, rx_used_q[rx_target]} + {1'b0, rx_offset} + 10'd1) <= {1'b0, QUEUE_WORDS};
  assign rx_write = rx_accept && rx_fits && ((rx_tag == TAG_FIRST) || (rx_open && !rx_dropping && rx_tag != TAG_MARKER));
  assign length_write = length_pending && (host_read_q == 2'b00);
  assign rx_committed[0] = length_write && !rx_queue;
  assign rx_committed[1] = length_write && rx_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_open <= 1'b0;
      rx_dropping <= 1'b0;
      rx_queue <= 1'b0;
      rx_start <= '0;
      rx_count <= '0;
      rx_tcode <= '0;
      length_pending <= 1'b0;
      length_settle <= 1'b0;
      rx_used_q[0] <= '0;
      rx_used_q[1] <= '0;
    end else begin
      length_settle <= length_write;
      rx_used_q[0] <= rx_used[0];
      rx_used_q[1] <= rx_used[1];
      if (length_write) begin
        length_pending <= 1'b0;
        rx_open <= 1'b0;
      end

      // A marker inside a packet aborts it, and the commit pointer never moved for it.
      if (rx_accept) begin
        case (rx_tag)
          TAG_FIRST: begin
            rx_open <= 1'b1;
            rx_queue <= rxasync_response;
            rx_start <= rx_commit[rxasync_response];
            rx_count <= 9'd1;
            rx_tcode <= rxasync_data[7:4];
            rx_dropping <= !rx_fits;
          end
          TAG_MARKER: begin
            rx_open <= 1'b0;
          end
          default: begin
            if (rx_open && !rx_dropping) begin
              if (rx_fits) begin
                rx_count <= rx_count + 9'd1;
                if (rx_tag == TAG_LAST) begin
                  length_pending <= 1'b1;
                end
              end else begin
                rx_dropping <= 1'b1;
              end
            end
            if (rx_tag == TAG_LAST && (rx_dropping || !rx_fits)) begin
              rx_open <= 1'b0;
            end
          end
        endcase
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
    assign mem_addr[2 + queue] = host_read_q[queue] ? host_read_addr[queue] : (length_here ? rx_start[7:0] : (rx_base + rx_offset[7:0]));
    assign mem_wdata[2 + queue] = length_here ? {7'd0, rx_count, 12'd0, rx_tcode} : rxasync_data[31:0];
  end

  // RECEIVE POINTERS AND COUNTS
  for (genvar queue = 0; queue < 2; queue++) begin : gen_rx_queue
    logic peek_here;

    assign peek_here = read_pipe_valid[1] && (read_pipe_queue[1] == queue[0]) && read_pipe_real[1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rx_commit[queue] <= '0;
        rx_read[queue] <= '0;
        rx_packets[queue] <= '0;
        host_left[queue] <= '0;
        peek_word[queue][0] <= '0;
        peek_word[queue][1] <= '0;
      end else begin
        if (rx_committed[queue]) begin
          rx_commit[queue] <= rx_start + rx_count + 9'd1;
        end

        if (rx_pop[queue] && rx_used[queue] != 9'd0) begin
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

        if (rx_committed[queue] && !(rx_pop[queue] && rx_used[queue] != 9'd0 && host_left[queue] == 9'd0)) begin
          rx_packets[queue] <= rx_packets[queue] + 8'd1;
        end else if (!rx_committed[queue] && rx_pop[queue] && rx_used[queue] != 9'd0 && host_left[queue] == 9'd0) begin
          rx_packets[queue] <= rx_packets[queue] - 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aq_rx_req_event <= 1'b0;
      aq_rx_rsp_event <= 1'b0;
      rxreq_room <= 1'b0;
      rxrsp_room <= 1'b0;
    end else begin
      aq_rx_req_event <= rx_committed[0];
      aq_rx_rsp_event <= rx_committed[1];
      rxreq_room <= (QUEUE_WORDS - rx_used[0]) >= ROOM_WORDS;
      rxrsp_room <= (QUEUE_WORDS - rx_used[1]) >= ROOM_WORDS;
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
        status_word <= {16'd0, desc_count[0] + desc_count[1] + 4'd0, 2'd0, last_missing, send_state != SEND_IDLE, 2'd0, last_retries, last_ack};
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
