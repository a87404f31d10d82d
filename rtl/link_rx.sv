// Link receive path with CRC checks, ack decision and the receive FIFO writer.
module link_rx
  import piombino_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,              // sys reset, crossing flops
  input  logic        rst_link_n,         // link soft reset, protocol state

  // CONFIGURATION FROM CORE
  input  logic        cfg_link_enable,
  input  logic [15:0] node_id,            // from link_tx, in clk

  // RECEIVE BYTES
  input  logic        rx_start,
  input  logic        rx_byte_valid,
  input  logic [7:0]  rx_byte,
  input  logic        rx_end,
  input  logic [1:0]  rx_speed,

  // QUEUE QUADLETS FREED BY THE HOST
  input  logic [8:0]  rxreq_freed_gray,
  input  logic [8:0]  rxrsp_freed_gray,

  // RECEIVE FIFO
  output logic        rx_wr_en,
  output logic [33:0] rx_wr_data,
  input  logic [4:0]  rx_wr_room,
  input  logic        link_block,         // FIFO drops writes

  // ACKS
  output logic        rx_done,            // pulse, any receive ended
  output logic        ack_valid,          // with rx_done, the receive was one good ack byte
  output logic [3:0]  ack_code,
  output logic        ack_send_valid,     // pulse at packet end, this node owes an ack
  output logic [3:0]  ack_send_code,
  output logic [1:0]  ack_send_speed,

  // EVENTS
  output logic        ev_header_crc_toggle,
  output logic        ev_data_crc_toggle
);

  // CONFIGURATION SYNC
  logic        link_enable;

  sync_2ff #(.WIDTH(1)) u_cfg_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_link_enable),
    .q     (link_enable)
  );

  // TCODE TABLE
  logic [3:0] q0_tcode;
  logic [2:0] q0_header_quadlets;         // 0 for a tcode this link does not take
  logic       q0_has_data;
  logic       q0_request;

  always_comb begin
    q0_tcode           = rx_byte[7:4];
    q0_header_quadlets = 3'd4;
    q0_has_data        = 1'b0;
    q0_request         = 1'b0;
    case (q0_tcode)
      4'h0:    q0_request = 1'b1;
      4'h1:    begin q0_request = 1'b1; q0_has_data = 1'b1; end
      4'h2:    q0_header_quadlets = 3'd3;
      4'h4:    begin q0_request = 1'b1; q0_header_quadlets = 3'd3; end
      4'h5:    q0_request = 1'b1;
      4'h6:    ;
      4'h7:    q0_has_data = 1'b1;
      4'h8:    ;
      4'h9:    begin q0_request = 1'b1; q0_has_data = 1'b1; end
      4'hA:    begin q0_header_quadlets = 3'd1; q0_has_data = 1'b1; end
      4'hB:    q0_has_data = 1'b1;
      default: q0_header_quadlets = 3'd0;
    endcase
  end

  // QUADLET ASSEMBLY
  logic [23:0] quad_shift_q;
  logic [1:0]  byte_lane_q;
  logic [1:0]  byte_total_q;              // saturates at 2, enough to tell an ack
  logic [7:0]  first_byte_q;
  logic        quad_done;
  logic [31:0] quad;

  assign quad_done = rx_byte_valid && (byte_lane_q == 2'd3);
  assign quad      = {quad_shift_q, rx_byte};

  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      quad_shift_q <= '0;
      byte_lane_q  <= '0;
      byte_total_q <= '0;
      first_byte_q <= '0;
    end else if (rx_start) begin
      byte_lane_q  <= '0;
      byte_total_q <= '0;
    end else if (rx_byte_valid) begin
      quad_shift_q <= {quad_shift_q[15:0], rx_byte};
      byte_lane_q  <= byte_lane_q + 2'd1;
      if (byte_total_q != 2'd2) begin
        byte_total_q <= byte_total_q + 2'd1;
      end
      if (byte_total_q == 2'd0) begin
        first_byte_q <= rx_byte;
      end
    end
  end

  // PACKET STATE
  typedef enum logic [2:0] {
    RX_IDLE,
    RX_HEADER,
    RX_HEADER_CRC,
    RX_DATA,
    RX_DATA_CRC,
    RX_SKIP
  } rx_state_t;

  rx_state_t   state_q;
  logic [31:0] crc_q;
  logic [31:0] header_q [4];
  logic [2:0]  header_quadlets_q;
  logic        has_data_q;
  logic        request_q;
  logic [3:0]  tcode_q;
  logic [14:0] quad_count_q;
  logic [14:0] data_quads_q;
  logic        accept_q;                  // packet is being written
  logic        ack_due_q;
  logic [3:0]  ack_code_q;

  logic        crc_match;
  logic [15:0] destination;
  logic        for_this_node;
  logic        broadcast;
  logic        room;
  logic [14:0] packet_words_q;            // length word, header and data quadlets
  logic [8:0]  free_q [2];                // request and response queue
  logic [15:0] data_length;
  logic [14:0] data_quads;
  logic        header_good;
  logic        header_bad;
  logic        header_take;
  logic        data_quad;
  logic        data_end;
  logic        data_bad;
  logic        truncated;
  logic        overflow;

  logic        flushing_q;
  logic [1:0]  flush_index_q;
  logic [31:0] pending_q;
  logic        opened_q;                  // first word of the packet written
  logic        close_q;
  logic        close_bad_q;
  logic        abort_q;
  logic        room_ok;
  logic        header_only_end;

  assign crc_match     = (quad == ~crc_q);
  assign destination   = header_q[0][31:16];
  assign for_this_node = (destination == node_id);
  assign broadcast     = (destination == 16'hFFFF);
  assign room          = packet_words_q <= {6'd0, free_q[request_q ? 0 : 1]};
  assign data_length   = (tcode_q == TCODE_ISOCHRONOUS) ? header_q[0][31:16] : header_q[3][31:16];
  assign data_quads    = data_length[15:2] + {13'd0, data_length[1:0] != 2'd0};

  assign header_good = quad_done && (state_q == RX_HEADER_CRC) && crc_match;
  assign header_bad  = quad_done && (state_q == RX_HEADER_CRC) && !crc_match;
  assign data_quad   = quad_done && (state_q == RX_DATA) && accept_q;
  assign data_end    = quad_done && (state_q == RX_DATA_CRC) && accept_q;
  assign data_bad    = data_end && !crc_match;
  assign truncated   = rx_end && accept_q && ((state_q == RX_DATA) || (state_q == RX_DATA_CRC));

  // Isochronous packets are all written, the router matches channels. Cycle
  // starts and packets for other nodes are dropped, and so is an isochronous
  // packet without data, which would be a one-word packet in the FIFO. An
  // abort marker still waiting for room makes the next packet busy.
  always_comb begin
    header_take = 1'b0;
    if (abort_q) begin
      header_take = 1'b0;
    end else if (tcode_q == TCODE_ISOCHRONOUS) begin
      header_take = (data_quads != '0);
    end else if (tcode_q != TCODE_CYCLE_START) begin
      header_take = (for_this_node || broadcast) && room;
    end
  end

  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      state_q           <= RX_IDLE;
      crc_q             <= '1;
      header_q          <= '{default: '0};
      header_quadlets_q <= '0;
      has_data_q        <= 1'b0;
      request_q         <= 1'b0;
      tcode_q           <= '0;
      quad_count_q      <= '0;
      data_quads_q      <= '0;
      accept_q          <= 1'b0;
      ack_due_q         <= 1'b0;
      ack_code_q        <= '0;
    end else begin
      if (rx_byte_valid && (state_q == RX_HEADER || state_q == RX_DATA)) begin
        crc_q <= crc32_byte(crc_q, rx_byte);
      end

      if (rx_start) begin
        state_q      <= link_enable ? RX_HEADER : RX_SKIP;
        crc_q        <= '1;
        quad_count_q <= '0;
        accept_q     <= 1'b0;
        ack_due_q    <= 1'b0;
      end else if (rx_end) begin
        state_q   <= RX_IDLE;
        accept_q  <= 1'b0;
        ack_due_q <= 1'b0;
      end else if (quad_done) begin
        quad_count_q <= quad_count_q + 15'd1;
        case (state_q)
          RX_HEADER: begin
            header_q[quad_count_q[1:0]] <= quad;
            if (quad_count_q == '0) begin
              tcode_q           <= q0_tcode;
              header_quadlets_q <= q0_header_quadlets;
              has_data_q        <= q0_has_data;
              request_q         <= q0_request;
              if (q0_header_quadlets == 3'd0) begin
                state_q <= RX_SKIP;
              end else if (q0_header_quadlets == 3'd1) begin
                state_q      <= RX_HEADER_CRC;
                quad_count_q <= '0;
              end
            end else if (quad_count_q[2:0] == header_quadlets_q - 3'd1) begin
              state_q      <= RX_HEADER_CRC;
              quad_count_q <= '0;
            end
          end
          RX_HEADER_CRC: begin
            crc_q        <= '1;
            quad_count_q <= '0;
            data_quads_q <= data_quads;
            state_q      <= RX_SKIP;
            if (crc_match) begin
              accept_q   <= header_take;
              ack_due_q  <= for_this_node && (tcode_q != TCODE_ISOCHRONOUS) && (tcode_q != TCODE_CYCLE_START);
              ack_code_q <= !header_take ? ACK_BUSY_X : request_q ? ACK_PENDING : ACK_COMPLETE;
              if (header_take && has_data_q && data_quads != '0) begin
                state_q <= RX_DATA;
              end
            end
          end
          RX_DATA: begin
            if (quad_count_q == data_quads_q - 15'd1) begin
              state_q <= RX_DATA_CRC;
            end
          end
          RX_DATA_CRC: begin
            state_q <= RX_SKIP;
            if (!crc_match) begin
              ack_code_q <= ACK_DATA_ERROR;
            end
          end
          default: ;
        endcase
      end

      if (overflow && !rx_end) begin
        accept_q   <= 1'b0;
        ack_code_q <= ACK_BUSY_X;
      end
    end
  end

  // FIFO WRITER
  // Header words wait in header_q until the header CRC is good. The newest
  // word is held back in pending_q until it is known whether it is the last,
  // and whether the data CRC marks it bad.

  assign room_ok         = (rx_wr_room >= 5'd2);
  assign header_only_end = header_good && header_take && !(has_data_q && data_quads != '0);
  assign overflow        = !room_ok && accept_q && ((flushing_q && !abort_q) || data_quad);

  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      flushing_q    <= 1'b0;
      flush_index_q <= '0;
      pending_q     <= '0;
      opened_q      <= 1'b0;
      close_q       <= 1'b0;
      close_bad_q   <= 1'b0;
      abort_q       <= 1'b0;
      rx_wr_en      <= 1'b0;
      rx_wr_data    <= '0;
    end else begin
      rx_wr_en <= 1'b0;

      if (header_good && header_take) begin
        pending_q     <= header_q[header_quadlets_q[1:0] - 2'd1];
        flushing_q    <= (header_quadlets_q != 3'd1);
        flush_index_q <= '0;
        opened_q      <= 1'b0;
        close_q       <= header_only_end;
        close_bad_q   <= 1'b0;
      end else if (overflow) begin
        flushing_q <= 1'b0;
        close_q    <= 1'b0;
        abort_q    <= opened_q;
      end else if (truncated) begin
        flushing_q <= 1'b0;
        close_q    <= 1'b0;
        abort_q    <= opened_q;
      end else if (flushing_q) begin
        rx_wr_en      <= 1'b1;
        rx_wr_data    <= {(flush_index_q == 2'd0) ? TAG_FIRST : TAG_MIDDLE, header_q[flush_index_q]};
        opened_q      <= 1'b1;
        flush_index_q <= flush_index_q + 2'd1;
        if ({1'b0, flush_index_q} == header_quadlets_q - 3'd2) begin
          flushing_q <= 1'b0;
        end
      end else if (data_quad) begin
        rx_wr_en   <= 1'b1;
        rx_wr_data <= {opened_q ? TAG_MIDDLE : TAG_FIRST, pending_q};
        opened_q   <= 1'b1;
        pending_q  <= quad;
      end else if (data_end) begin
        close_q     <= 1'b1;
        close_bad_q <= data_bad;
      end else if (close_q && room_ok) begin
        rx_wr_en   <= 1'b1;
        rx_wr_data <= {close_bad_q ? TAG_MARKER : TAG_LAST, pending_q};
        close_q    <= 1'b0;
        opened_q   <= 1'b0;
      end else if (abort_q && room_ok) begin
        rx_wr_en   <= 1'b1;
        rx_wr_data <= {TAG_MARKER, 32'd0};
        abort_q    <= 1'b0;
        opened_q   <= 1'b0;
      end
    end
  end

  // ACK RECEIVE AND ACK DUE
  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      rx_done        <= 1'b0;
      ack_valid      <= 1'b0;
      ack_code       <= '0;
      ack_send_valid <= 1'b0;
      ack_send_code  <= '0;
      ack_send_speed <= '0;
    end else begin
      rx_done        <= rx_end;
      ack_valid      <= rx_end && (byte_total_q == 2'd1) && (first_byte_q[7:4] == ~first_byte_q[3:0]);
      ack_send_valid <= rx_end && ack_due_q;
      if (rx_end) begin
        ack_code       <= first_byte_q[7:4];
        ack_send_code  <= truncated ? ACK_DATA_ERROR : ack_code_q;
        ack_send_speed <= rx_speed;
      end
    end
  end

  // RECEIVE QUEUE CREDIT
  // Quadlets taken are counted here and quadlets freed by host reads in the core, so the room
  // of a queue covers every packet taken and not yet read, including those still in the FIFO.
  logic [8:0] freed_gray [2];
  logic [8:0] freed [2];
  logic [8:0] committed_q [2];            // packets whose last word entered the FIFO
  logic [8:0] held_q;                     // packet taken and not yet closed by a last word or marker
  logic       held_response_q;
  logic       commit_write;

  sync_2ff #(.WIDTH(18)) u_freed_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({rxrsp_freed_gray, rxreq_freed_gray}),
    .q     ({freed_gray[1], freed_gray[0]})
  );

  for (genvar queue = 0; queue < 2; queue++) begin : gen_freed
    for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : gen_bit
      assign freed[queue][bit_index] = ^freed_gray[queue][8:bit_index];
    end
  end

  // A last word written while the link reset blocks the FIFO is lost, and the FIFO ends the
  // packet with a marker, so it is not counted.
  assign commit_write = rx_wr_en && (rx_wr_data[33:32] == TAG_LAST) && !link_block;

  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      packet_words_q  <= '0;
      held_q          <= '0;
      held_response_q <= 1'b0;
    end else begin
      packet_words_q <= {12'd0, header_quadlets_q} + 15'd1 + (has_data_q ? data_quads : 15'd0);
      if (header_good && header_take) begin
        held_q          <= (tcode_q == TCODE_ISOCHRONOUS) ? 9'd0 : packet_words_q[8:0];
        held_response_q <= !request_q;
      end else if ((rx_wr_en && rx_wr_data[33]) || overflow || truncated || data_bad) begin
        held_q <= '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_q <= '{default: '0};
      free_q      <= '{default: '0};
    end else begin
      if (commit_write) begin
        committed_q[held_response_q] <= committed_q[held_response_q] + held_q;
      end
      for (int queue = 0; queue < 2; queue++) begin
        free_q[queue] <= 9'd256 - (committed_q[queue] - freed[queue]) - ((held_response_q == queue[0]) ? held_q : 9'd0);
      end
    end
  end

  // ERROR EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_header_crc_toggle <= 1'b0;
      ev_data_crc_toggle   <= 1'b0;
    end else begin
      if (header_bad) begin
        ev_header_crc_toggle <= ~ev_header_crc_toggle;
      end
      if (data_bad) begin
        ev_data_crc_toggle <= ~ev_data_crc_toggle;
      end
    end
  end

endmodule
