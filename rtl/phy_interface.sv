// PHY-link port with receive, transmit and link request serializers.
module phy_interface
  import piombino_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,              // sys reset, crossing flops
  input  logic        rst_link_n,         // link soft reset, protocol state
  input  logic        link_block,         // link reset sequence running

  // PADS
  input  logic [1:0]  phy_ctl_in,
  output logic [1:0]  phy_ctl_out,
  output logic        phy_ctl_oe,
  input  logic [7:0]  phy_d_in,
  output logic [7:0]  phy_d_out,
  output logic        phy_d_oe,
  output logic        phy_lreq_out,

  // CONFIGURATION FROM CORE
  input  logic        cfg_link_enable,
  input  logic [15:0] node_id,            // from link_tx

  // PHY REGISTER ACCESS
  input  logic        phy_req_toggle,
  input  logic        phy_req_write,
  input  logic [3:0]  phy_req_addr,
  input  logic [7:0]  phy_req_data,
  output logic        phy_done_toggle,
  output logic [7:0]  phy_rd_data,
  output logic        ev_bus_reset_toggle,

  // RECEIVE BYTES
  output logic        rx_start,           // pulse, speed code seen
  output logic        rx_byte_valid,
  output logic [7:0]  rx_byte,
  output logic        rx_end,             // pulse, ctl back to idle
  output logic [1:0]  rx_speed,           // 00 S100, 01 S200, 10 S400
  output logic        rx_active,

  // STATUS
  output logic        status_valid,
  output logic        status_arb_reset_gap,
  output logic        status_subaction_gap,
  output logic        status_bus_reset,

  // CYCLE START DETECT
  output logic        cycle_start_rx,     // pulse, good cycle start at byte 20
  output logic [31:0] cycle_start_time,
  input  logic        iso_armed,
  input  logic [1:0]  iso_speed,
  output logic        fast_iso_req,       // pulse, IsoReq loaded by the fast path

  // BUS REQUEST
  input  logic        bus_req,            // level, held until bus_req_ack
  input  logic [2:0]  bus_req_type,
  input  logic [1:0]  bus_req_speed,
  output logic        bus_req_ack,
  output logic        grant,

  // TRANSMIT BYTES
  input  logic [1:0]  tx_speed,
  input  logic        tx_valid,
  input  logic [7:0]  tx_byte,
  input  logic        tx_last,
  input  logic        tx_release,         // nothing to send, release on grant
  output logic        tx_take,
  output logic        tx_busy             // bus owned from grant to release
);

  localparam logic [1:0] CTL_IDLE    = 2'b00;
  localparam logic [1:0] CTL_STATUS  = 2'b01;
  localparam logic [1:0] CTL_RECEIVE = 2'b10;
  localparam logic [1:0] CTL_GRANT   = 2'b11;

  localparam logic [1:0] SPEED_S100 = 2'b00;
  localparam logic [1:0] SPEED_S200 = 2'b01;
  localparam logic [1:0] SPEED_S400 = 2'b10;

  localparam logic [2:0] REQ_IMM = 3'b000;
  localparam logic [2:0] REQ_ISO = 3'b001;

  // CONFIGURATION SYNC
  logic link_enable;

  sync_2ff #(.WIDTH(1)) u_enable_sync (
    .clk   (clk),
    .rst_n (rst_link_n),
    .d     (cfg_link_enable),
    .q     (link_enable)
  );

  // PAD INPUT REGISTERS
  logic [1:0] ctl_in_q;
  logic [7:0] d_in_q;

  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      ctl_in_q <= CTL_IDLE;
      d_in_q   <= '0;
    end else begin
      ctl_in_q <= phy_ctl_in;
      d_in_q   <= phy_d_in;
    end
  end

  // The pads read back our own drive, so inputs are ignored while the link
  // owns the bus and for the one cycle of input register delay after release.
  logic       own_drive_q;
  logic       listen;
  logic [1:0] ctl;

  assign listen = ~tx_busy & ~own_drive_q;
  assign ctl    = listen ? ctl_in_q : CTL_IDLE;

  // STATUS RECEIVER
  logic [13:0] status_shift_q;
  logic [2:0]  status_count_q;
  logic        status_start;
  logic        status_done;
  logic [15:0] status_word;

  assign status_start = (ctl == CTL_STATUS) && (status_count_q == 3'd0);
  assign status_done  = (ctl == CTL_STATUS) && (status_count_q == 3'd7);
  assign status_word  = {status_shift_q[13:0], d_in_q[7:6]};

  // BUS RESET CUT
  // The bus reset bit is in the second bit pair of the status. The LREQ
  // transfer in flight is stopped there, and no request starts until the
  // status has ended and u_link_tx has taken it, because the PHY discards the
  // transfer and would read any bit after the status as a start bit.
  logic reset_cut;
  logic reset_hold_q;
  logic lreq_stop;

  assign reset_cut = (ctl == CTL_STATUS) && (status_count_q == 3'd1) && d_in_q[7];
  assign lreq_stop = reset_cut || reset_hold_q;

  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      reset_hold_q <= 1'b0;
    end else begin
      reset_hold_q <= reset_cut || (reset_hold_q && (ctl == CTL_STATUS));
    end
  end

  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      status_shift_q       <= '0;
      status_count_q       <= '0;
      status_valid         <= 1'b0;
      status_arb_reset_gap <= 1'b0;
      status_subaction_gap <= 1'b0;
      status_bus_reset     <= 1'b0;
    end else begin
      status_valid <= status_done;
      if (ctl == CTL_STATUS) begin
        status_shift_q <= status_word[13:0];
        status_count_q <= status_count_q + 3'd1;
      end else begin
        status_count_q <= '0;
      end
      if (status_done) begin
        status_arb_reset_gap <= status_word[15];
        status_subaction_gap <= status_word[14];
        status_bus_reset     <= status_word[13];
      end
    end
  end

  // RECEIVE DESERIALIZER
  typedef enum logic [1:0] {
    RX_IDLE,
    RX_DATA_ON,
    RX_DATA
  } rx_state_t;

  rx_state_t  rx_state_q;
  logic [1:0] rx_phase_q;
  logic [5:0] rx_shift_q;
  logic       rx_byte_done;
  logic [7:0] rx_byte_next;

  always_comb begin
    rx_byte_done = 1'b0;
    rx_byte_next = d_in_q;
    case (rx_speed)
      SPEED_S400: begin
        rx_byte_done = 1'b1;
      end
      SPEED_S200: begin
        rx_byte_done = rx_phase_q[0];
        rx_byte_next = {rx_shift_q[3:0], d_in_q[7:4]};
      end
      default: begin
        rx_byte_done = (rx_phase_q == 2'd3);
        rx_byte_next = {rx_shift_q, d_in_q[7:6]};
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      rx_state_q    <= RX_IDLE;
      rx_phase_q    <= '0;
      rx_shift_q    <= '0;
      rx_speed      <= SPEED_S100;
      rx_start      <= 1'b0;
      rx_end        <= 1'b0;
      rx_byte_valid <= 1'b0;
      rx_byte       <= '0;
    end else begin
      rx_start      <= 1'b0;
      rx_end        <= 1'b0;
      rx_byte_valid <= 1'b0;
      case (rx_state_q)
        RX_IDLE,
        RX_DATA_ON: begin
          if (ctl != CTL_RECEIVE) begin
            rx_state_q <= RX_IDLE;
          end else if (d_in_q == 8'hFF) begin
            rx_state_q <= RX_DATA_ON;
          end else begin
            rx_state_q <= RX_DATA;
            rx_phase_q <= '0;
            rx_start   <= 1'b1;
            if (d_in_q[7:4] == 4'b0101) begin
              rx_speed <= SPEED_S400;
            end else if (d_in_q[7:4] == 4'b0100) begin
              rx_speed <= SPEED_S200;
            end else begin
              rx_speed <= SPEED_S100;
            end
          end
        end
        default: begin
          if (ctl != CTL_RECEIVE) begin
            rx_state_q <= RX_IDLE;
            rx_end     <= 1'b1;
          end else begin
            rx_phase_q <= rx_phase_q + 2'd1;
            rx_shift_q <= rx_byte_next[5:0];
            if (rx_byte_done) begin
              rx_phase_q    <= '0;
              rx_byte_valid <= 1'b1;
              rx_byte       <= rx_byte_next;
            end
          end
        end
      endcase
    end
  end

  assign rx_active = (rx_state_q == RX_DATA);

  // CYCLE START DETECT
  // Works on the registered byte stream. A cycle start is recognised at its
  // twentieth byte, without waiting for ctl to return to idle.
  logic [4:0]  byte_index_q;
  logic [31:0] header_crc_q;
  logic        maybe_cycle_start_q;
  logic [7:0]  expected_crc_byte;
  logic        byte_matches;
  logic        cycle_start_found;

  always_comb begin
    case (byte_index_q[1:0])
      2'd0:    expected_crc_byte = ~header_crc_q[31:24];
      2'd1:    expected_crc_byte = ~header_crc_q[23:16];
      2'd2:    expected_crc_byte = ~header_crc_q[15:8];
      default: expected_crc_byte = ~header_crc_q[7:0];
    endcase
  end

  always_comb begin
    if (byte_index_q[4]) begin
      byte_matches = (rx_byte == expected_crc_byte);
    end else if (byte_index_q == 5'd0 || byte_index_q == 5'd1) begin
      byte_matches = (rx_byte == 8'hFF);
    end else if (byte_index_q == 5'd3) begin
      byte_matches = (rx_byte[7:4] == 4'h8);
    end else begin
      byte_matches = 1'b1;
    end
  end

  assign cycle_start_found = rx_byte_valid & maybe_cycle_start_q & byte_matches & (byte_index_q == 5'd19);

  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      byte_index_q        <= '0;
      header_crc_q        <= '1;
      maybe_cycle_start_q <= 1'b1;
      cycle_start_time    <= '0;
      cycle_start_rx      <= 1'b0;
    end else begin
      cycle_start_rx <= cycle_start_found;
      if (rx_state_q == RX_IDLE) begin
        byte_index_q        <= '0;
        header_crc_q        <= '1;
        maybe_cycle_start_q <= 1'b1;
      end else if (rx_byte_valid) begin
        if (byte_index_q != 5'd31) begin
          byte_index_q <= byte_index_q + 5'd1;
        end
        if (!byte_index_q[4]) begin
          header_crc_q <= crc32_byte(header_crc_q, rx_byte);
        end
        if (byte_index_q[4:2] == 3'd3) begin
          cycle_start_time <= {cycle_start_time[23:0], rx_byte};
        end
        if (!byte_matches || byte_index_q >= 5'd20) begin
          maybe_cycle_start_q <= 1'b0;
        end
      end
    end
  end

  // Register, fair and priority requests wait from the start of every receive until link_tx has
  // either entered the isochronous period or taken the ack decision that link_rx gives one cycle
  // after rx_end, three cycles after the end of the packet. A request loaded late in a packet for
  // this node would otherwise still be on LREQ when the ImmReq for its acknowledge is due.
  // A packet for another node or a stream packet (tcode A) is never acknowledged, so the wait ends
  // at its second or fourth byte. A broadcast also holds them while it may be a cycle start, and a
  // good cycle start keeps them waiting to its end, so that the IsoReq always finds LREQ free.
  logic request_hold;
  logic receive_end_q;
  logic destination_high_q;               // first destination byte is this node's
  logic ack_free_q;                       // packet on the bus needs no acknowledge

  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      receive_end_q      <= 1'b0;
      destination_high_q <= 1'b0;
      ack_free_q         <= 1'b0;
    end else begin
      receive_end_q <= rx_end;
      if (rx_state_q == RX_IDLE) begin
        ack_free_q <= 1'b0;
      end else if (rx_byte_valid) begin
        if (byte_index_q == 5'd0) begin
          destination_high_q <= (rx_byte == node_id[15:8]);
        end
        if (byte_index_q == 5'd1 && !(destination_high_q && rx_byte == node_id[7:0])) begin
          ack_free_q <= 1'b1;
        end
        if (byte_index_q == 5'd3 && rx_byte[7:4] == 4'hA) begin
          ack_free_q <= 1'b1;
        end
      end
    end
  end

  assign request_hold = (((ctl == CTL_RECEIVE) || (rx_state_q != RX_IDLE)) && (maybe_cycle_start_q || !ack_free_q)) ||
                        ((rx_state_q != RX_IDLE) && (ctl != CTL_RECEIVE)) || rx_end || receive_end_q;

  // REGISTER ACCESS HANDSHAKE
  logic       access_req;
  logic       access_pending;
  logic       access_sent_q;              // LREQ loaded, waiting for end or answer
  logic       access_done;
  logic       access_read_done;

  sync_2ff #(.WIDTH(1)) u_access_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (phy_req_toggle),
    .q     (access_req)
  );

  assign access_pending = (access_req != phy_done_toggle);

  // LREQ SERIALIZER
  // lreq_q is the pad output register and the first stage of the shifter. The
  // count covers one idle cycle after the stop bit before the next start bit.
  logic        lreq_q;
  logic [15:0] lreq_rest_q;
  logic [4:0]  lreq_count_q;
  logic        lreq_free;
  logic        lreq_ready;
  logic        fast_pending_q;
  logic        load_fast;
  logic        load_bus;
  logic        load_access;
  logic        bus_req_allowed;

  assign lreq_free       = (lreq_count_q == '0);
  assign lreq_ready      = lreq_free && !lreq_stop;
  assign bus_req_allowed = link_enable && bus_req && (!request_hold || bus_req_type == REQ_IMM || bus_req_type == REQ_ISO);
  assign load_fast       = lreq_ready && link_enable && (fast_pending_q || (cycle_start_found && iso_armed));
  assign load_bus        = lreq_ready && !load_fast && bus_req_allowed;
  assign load_access     = lreq_ready && !load_fast && !load_bus && access_pending && !access_sent_q && !request_hold;
  assign bus_req_ack     = load_bus;

  function automatic logic [2:0] lreq_speed(input logic [1:0] speed);
    lreq_speed = {speed == SPEED_S400, speed == SPEED_S200, 1'b0};
  endfunction

  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      lreq_q         <= 1'b0;
      lreq_rest_q    <= '0;
      lreq_count_q   <= '0;
      fast_pending_q <= 1'b0;
      fast_iso_req   <= 1'b0;
    end else begin
      fast_iso_req <= load_fast;
      if (load_fast) begin
        fast_pending_q <= 1'b0;
      end else if (cycle_start_found && iso_armed && link_enable) begin
        fast_pending_q <= 1'b1;
      end

      if (load_fast) begin
        lreq_q       <= 1'b1;
        lreq_rest_q  <= {REQ_ISO, lreq_speed(iso_speed), 1'b0, 9'd0};
        lreq_count_q <= 5'd8;
      end else if (load_bus) begin
        lreq_q       <= 1'b1;
        lreq_rest_q  <= {bus_req_type, lreq_speed(bus_req_speed), 1'b0, 9'd0};
        lreq_count_q <= 5'd8;
      end else if (load_access && phy_req_write) begin
        lreq_q       <= 1'b1;
        lreq_rest_q  <= {3'b101, phy_req_addr, phy_req_data, 1'b0};
        lreq_count_q <= 5'd17;
      end else if (load_access) begin
        lreq_q       <= 1'b1;
        lreq_rest_q  <= {3'b100, phy_req_addr, 1'b0, 8'd0};
        lreq_count_q <= 5'd9;
      end else if (lreq_stop) begin
        lreq_q       <= 1'b0;
        lreq_count_q <= '0;
      end else if (!lreq_free) begin
        lreq_q       <= lreq_rest_q[15];
        lreq_rest_q  <= {lreq_rest_q[14:0], 1'b0};
        lreq_count_q <= lreq_count_q - 5'd1;
      end
    end
  end

  assign phy_lreq_out = lreq_q;

  // REGISTER ACCESS COMPLETION
  // A write is done when its stop bit has left with no status under way, and
  // a read when a status that began after its stop bit carries its address.
  // A status that begins with the stop bit on LREQ or earlier is never the
  // reply. A bus reset status cuts the access, which is sent again whole after
  // the status. A link reset ends the access on both sides: the core drops its
  // busy flag, and the done toggle follows the request toggle here.
  logic reply_open_q;                     // stop bit of the access has left
  logic status_reply_q;                   // status under way began after it

  assign access_done      = access_sent_q && phy_req_write && lreq_free && (ctl != CTL_STATUS);
  assign access_read_done = access_sent_q && !phy_req_write && status_done && status_reply_q && !status_word[12] && (status_word[11:8] == phy_req_addr);

  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      access_sent_q  <= 1'b0;
      reply_open_q   <= 1'b0;
      status_reply_q <= 1'b0;
    end else begin
      if (load_access) begin
        access_sent_q <= 1'b1;
      end else if (access_done || access_read_done || reset_cut) begin
        access_sent_q <= 1'b0;
      end

      if (load_access) begin
        reply_open_q <= 1'b0;
      end else if (access_sent_q && lreq_free) begin
        reply_open_q <= 1'b1;
      end

      if (status_start) begin
        status_reply_q <= access_sent_q && reply_open_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_done_toggle <= 1'b0;
      phy_rd_data     <= '0;
    end else if (access_read_done) begin
      phy_done_toggle <= ~phy_done_toggle;
      phy_rd_data     <= status_word[7:0];
    end else if (access_done) begin
      phy_done_toggle <= ~phy_done_toggle;
    end else if (link_block) begin
      phy_done_toggle <= access_req;
    end
  end

  // BUS RESET EVENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_bus_reset_toggle <= 1'b0;
    end else if (status_done && status_word[13]) begin
      ev_bus_reset_toggle <= ~ev_bus_reset_toggle;
    end
  end

  // TRANSMIT SERIALIZER
  typedef enum logic [1:0] {
    TX_OFF,
    TX_HOLD,
    TX_DATA,
    TX_END
  } tx_state_t;

  tx_state_t  tx_state_q;
  logic [1:0] tx_phase_q;
  logic [5:0] tx_rest_q;                  // bits of the current byte not yet sent
  logic       tx_last_q;
  logic [1:0] ctl_out_q;
  logic [7:0] d_out_q;
  logic       oe_q;
  logic       byte_boundary;
  logic [1:0] phase_last;

  assign phase_last    = (tx_speed == SPEED_S400) ? 2'd0 : (tx_speed == SPEED_S200) ? 2'd1 : 2'd3;
  assign byte_boundary = (tx_state_q == TX_HOLD) || ((tx_state_q == TX_DATA) && (tx_phase_q == phase_last));
  assign tx_take       = byte_boundary && tx_valid && !((tx_state_q == TX_DATA) && tx_last_q);
  assign tx_busy       = (tx_state_q != TX_OFF);

  function automatic logic [7:0] first_bits(input logic [1:0] speed, input logic [7:0] data);
    case (speed)
      SPEED_S400: first_bits = data;
      SPEED_S200: first_bits = {data[7:4], 4'd0};
      default:    first_bits = {data[7:6], 6'd0};
    endcase
  endfunction

  always_ff @(posedge clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      tx_state_q  <= TX_OFF;
      tx_phase_q  <= '0;
      tx_rest_q   <= '0;
      tx_last_q   <= 1'b0;
      ctl_out_q   <= CTL_IDLE;
      d_out_q     <= '0;
      oe_q        <= 1'b0;
      own_drive_q <= 1'b0;
      grant       <= 1'b0;
    end else begin
      own_drive_q <= oe_q;
      grant       <= 1'b0;
      case (tx_state_q)
        TX_OFF: begin
          oe_q      <= 1'b0;
          ctl_out_q <= CTL_IDLE;
          d_out_q   <= '0;
          if (link_enable && ctl == CTL_GRANT) begin
            tx_state_q <= tx_release ? TX_END : TX_HOLD;
            grant      <= 1'b1;
            oe_q       <= 1'b1;
            ctl_out_q  <= tx_release ? CTL_IDLE : CTL_STATUS;
          end
        end
        TX_HOLD,
        TX_DATA: begin
          if (tx_take) begin
            tx_state_q <= TX_DATA;
            tx_phase_q <= '0;
            tx_last_q  <= tx_last;
            tx_rest_q  <= (tx_speed == SPEED_S200) ? {tx_byte[3:0], 2'd0} : tx_byte[5:0];
            ctl_out_q  <= CTL_RECEIVE;
            d_out_q    <= first_bits(tx_speed, tx_byte);
          end else if (byte_boundary && (tx_state_q == TX_DATA || tx_release)) begin
            tx_state_q <= TX_END;
            ctl_out_q  <= CTL_IDLE;
            d_out_q    <= '0;
          end else if (tx_state_q == TX_DATA) begin
            tx_phase_q <= tx_phase_q + 2'd1;
            if (tx_speed == SPEED_S200) begin
              d_out_q   <= {tx_rest_q[5:2], 4'd0};
              tx_rest_q <= {tx_rest_q[1:0], 4'd0};
            end else begin
              d_out_q   <= {tx_rest_q[5:4], 6'd0};
              tx_rest_q <= {tx_rest_q[3:0], 2'd0};
            end
          end
        end
        default: begin
          tx_state_q <= TX_OFF;
          oe_q       <= 1'b0;
        end
      endcase
    end
  end

  assign phy_ctl_out = ctl_out_q;
  assign phy_d_out   = d_out_q;
  assign phy_ctl_oe  = oe_q;
  assign phy_d_oe    = oe_q;

endmodule
