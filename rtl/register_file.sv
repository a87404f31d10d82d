// Host register file with the SPI word crossing and read prefetch.
module register_file (
  input  logic        clk,
  input  logic        rst_n,

  // SPI WORDS
  input  logic [31:0] spi_word,
  input  logic        spi_word_command,
  input  logic        spi_word_toggle,
  input  logic        spi_load_toggle,
  output logic [31:0] spi_read_data,
  output logic        spi_irq_n_out,

  // LINK CONFIGURATION
  output logic        cfg_link_enable,
  output logic        cfg_cycle_master,
  output logic        cfg_cycle_timer_enable,
  output logic [15:0] cfg_node_id,
  output logic        cfg_lps,

  // PHY REGISTER ACCESS
  output logic        phy_req_toggle,
  output logic        phy_req_write,
  output logic [3:0]  phy_req_addr,
  output logic [7:0]  phy_req_data,
  input  logic        phy_done_toggle,
  input  logic [7:0]  phy_rd_data,

  // LINK EVENTS
  input  logic        ev_header_crc_toggle,
  input  logic        ev_data_crc_toggle,
  input  logic        ev_bus_reset_toggle,
  input  logic        ev_cycle_lost_toggle,
  input  logic [31:0] cycle_time_core,
  input  logic        cycle_time_core_valid,
  input  logic        linkon_event,

  // SOFT RESETS
  output logic        iso_reset_req,
  input  logic        iso_reset_busy,
  output logic        link_reset_req,
  input  logic        link_reset_busy,

  // CONTEXTS
  output logic        ctx_wr,
  output logic        ctx_rd,
  output logic [4:0]  ctx_index,
  output logic [2:0]  ctx_reg,
  output logic [31:0] ctx_wdata,
  input  logic [31:0] ctx_rdata,

  // ASYNC QUEUES
  output logic        aq_wr,
  output logic        aq_rd,
  output logic        aq_pop,
  output logic        aq_rd_skip,         // read the quadlet after the head
  output logic [4:0]  aq_addr,            // word address 0x008 to 0x01F
  output logic [31:0] aq_wdata,
  input  logic [31:0] aq_rdata,
  input  logic        aq_rvalid,
  input  logic        aq_rempty,          // no quadlet at the position read
  input  logic        aq_rx_req_event,
  input  logic        aq_rx_rsp_event,
  input  logic        aq_tx_done_event,
  input  logic        aq_tx_error_event,

  // MEMORY BIST
  output logic        bist_start,
  output logic        bist_inject,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [11:0] bist_fail_mask
);

  // REGISTER ADDRESSES
  localparam logic [4:0] ADDR_ID = 5'h00;
  localparam logic [4:0] ADDR_CONTROL = 5'h01;
  localparam logic [4:0] ADDR_STATUS = 5'h02;
  localparam logic [4:0] ADDR_IRQ_MASK = 5'h03;
  localparam logic [4:0] ADDR_NODE_ID = 5'h04;
  localparam logic [4:0] ADDR_CYCLE_TIME = 5'h05;
  localparam logic [4:0] ADDR_PHY_ACCESS = 5'h06;
  localparam logic [4:0] ADDR_BIST_RESULT = 5'h07;
  localparam logic [4:0] ADDR_TX_REQ_DATA = 5'h08;
  localparam logic [4:0] ADDR_TX_RSP_DATA = 5'h0A;
  localparam logic [4:0] ADDR_TX_STATUS = 5'h0C;
  localparam logic [4:0] ADDR_RX_REQ_DATA = 5'h10;
  localparam logic [4:0] ADDR_RX_RSP_STATUS = 5'h13;
  localparam logic [4:0] ADDR_ERROR_COUNT = 5'h14;
  localparam logic [31:0] CHIP_ID = 32'h1394_0A01;

  // CROSSING SYNCHRONIZERS
  logic [1:0] spi_sync;
  logic [4:0] link_sync;

  sync_2ff #(.WIDTH(2)) u_sync_spi (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({spi_load_toggle, spi_word_toggle}),
    .q     (spi_sync)
  );

  sync_2ff #(.WIDTH(5)) u_sync_link (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({phy_done_toggle, ev_cycle_lost_toggle, ev_bus_reset_toggle, ev_data_crc_toggle, ev_header_crc_toggle}),
    .q     (link_sync)
  );

  // TOGGLE REFERENCES
  // For three cycles after reset the references follow the synchronized toggles, because the SPI
  // word flops and the link flops need not leave reset in the same state as the core.
  // The link references also follow during a link reset, which clears or moves the toggles on the sys side.
  logic [1:0] start_count;
  logic       armed;
  logic [1:0] spi_ref;
  logic [4:0] link_ref;
  logic       word_event;
  logic       load_event;
  logic [4:0] link_event;

  assign armed = (start_count == 2'd3);
  assign word_event = armed & (spi_sync[0] ^ spi_ref[0]);
  assign load_event = armed & (spi_sync[1] ^ spi_ref[1]);
  assign link_event = (armed & ~link_reset_busy) ? (link_sync ^ link_ref) : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
      spi_ref <= '0;
      link_ref <= '0;
    end else begin
      if (!armed) begin
        start_count <= start_count + 2'd1;
      end
      spi_ref <= spi_sync;
      link_ref <= link_sync;
    end
  end

  // WORD CAPTURE
  logic [31:0] host_word;
  logic        host_command;
  logic        word_valid;
  logic        load_valid;

  always_ff @(posedge clk) begin
    if (word_event) begin
      host_word <= spi_word;
      host_command <= spi_word_command;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      word_valid <= word_event;
      load_valid <= load_event;
    end
  end

  // FRAME ADDRESS
  logic [11:0] access_addr;
  logic        access_read;
  logic        addr_local;
  logic        addr_context;
  logic        addr_fifo_port;
  logic        addr_pop_port;
  logic        addr_queue_read;
  logic        write_valid;
  logic        fetch_req;

  assign addr_local = (access_addr[11:5] == 7'd0);
  assign addr_context = (access_addr[11:8] == 4'd1) & (access_addr[2:0] < 3'd6);
  assign addr_fifo_port = addr_local & (access_addr[4:0] == ADDR_TX_REQ_DATA || access_addr[4:0] == ADDR_TX_RSP_DATA || access_addr[4:0] == ADDR_RX_REQ_DATA || access_addr[4:0] == 5'h12);
  assign addr_pop_port = addr_local & (access_addr[4:0] == ADDR_RX_REQ_DATA || access_addr[4:0] == 5'h12);
  assign addr_queue_read = addr_local & (access_addr[4:0] == ADDR_TX_STATUS || (access_addr[4:0] >= ADDR_RX_REQ_DATA && access_addr[4:0] <= ADDR_RX_RSP_STATUS));
  assign write_valid = word_valid & ~host_command & ~access_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_addr <= '0;
      access_read <= 1'b0;
      fetch_req <= 1'b0;
    end else begin
      fetch_req <= 1'b0;
      if (word_valid && host_command) begin
        access_addr <= host_word[11:0];
        access_read <= host_word[15];
        fetch_req <= host_word[15];
      end else if (write_valid || load_valid) begin
        if (!addr_fifo_port) begin
          access_addr <= access_addr + 12'd1;
        end
        fetch_req <= load_valid;
      end
    end
  end

  // QUEUE POP TRACKING
  // The word for the next load is fetched while the current one shifts out, and a load also
  // happens on the last edge of a frame. A quadlet is therefore popped only at the load after
  // its own, once all its bits are out, and while it is unpopped the fetch reads the quadlet
  // behind it.
  logic load_seen;
  logic shift_word_real;
  logic next_word_real;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_seen <= 1'b0;
      shift_word_real <= 1'b0;
      next_word_real <= 1'b0;
    end else begin
      if (word_valid && host_command) begin
        load_seen <= 1'b0;
        shift_word_real <= 1'b0;
      end else if (load_valid) begin
        load_seen <= 1'b1;
        shift_word_real <= next_word_real;
      end
      if (fetch_req) begin
        next_word_real <= 1'b0;
      end else if (aq_rvalid && addr_pop_port) begin
        next_word_real <= ~aq_rempty;
      end
    end
  end

  // LOCAL WRITE STROBES
  logic write_local;
  logic write_control;
  logic write_status;
  logic write_irq_mask;
  logic write_node_id;
  logic write_phy_access;

  assign write_local = write_valid & addr_local;
  assign write_control = write_local & (access_addr[4:0] == ADDR_CONTROL);
  assign write_status = write_local & (access_addr[4:0] == ADDR_STATUS);
  assign write_irq_mask = write_local & (access_addr[4:0] == ADDR_IRQ_MASK);
  assign write_node_id = write_local & (access_addr[4:0] == ADDR_NODE_ID);
  assign write_phy_access = write_local & (access_addr[4:0] == ADDR_PHY_ACCESS);

  // CONTROL
  logic control_link_enable;
  logic control_cycle_master;
  logic control_lps;
  logic control_cycle_timer_enable;
  logic control_bist_inject;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_link_enable <= 1'b0;
      control_cycle_master <= 1'b0;
      control_lps <= 1'b1;
      control_cycle_timer_enable <= 1'b1;
      control_bist_inject <= 1'b0;
      link_reset_req <= 1'b0;
      iso_reset_req <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      link_reset_req <= write_control & host_word[2] & ~link_reset_busy;
      iso_reset_req <= write_control & host_word[3] & ~iso_reset_busy;
      bist_start <= write_control & host_word[8] & ~bist_busy;
      if (write_control) begin
        control_link_enable <= host_word[0];
        control_cycle_master <= host_word[1];
        control_lps <= host_word[4];
        control_cycle_timer_enable <= host_word[5];
        control_bist_inject <= host_word[9];
      end
    end
  end

  assign cfg_link_enable = control_link_enable;
  assign cfg_cycle_master = control_cycle_master;
  assign cfg_lps = control_lps;
  assign cfg_cycle_timer_enable = control_cycle_timer_enable;
  assign bist_inject = control_bist_inject;

  // STATUS AND INTERRUPT
  logic [11:0] status;
  logic [11:0] status_set;
  logic [11:0] irq_mask;

  assign status_set[0] = linkon_event;
  assign status_set[1] = aq_rx_req_event;
  assign status_set[2] = aq_rx_rsp_event;
  assign status_set[3] = aq_tx_done_event;
  assign status_set[4] = link_event[0];
  assign status_set[5] = link_event[1];
  assign status_set[6] = link_event[3];
  assign status_set[7] = bist_done;
  assign status_set[8] = bist_done & (bist_fail_mask != 12'd0);
  assign status_set[9] = link_event[2];
  assign status_set[10] = link_event[4];
  assign status_set[11] = aq_tx_error_event;

  // A new event wins over a write-one-to-clear of the same bit in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      irq_mask <= '0;
      spi_irq_n_out <= 1'b1;
    end else begin
      if (write_status) begin
        status <= (status & ~host_word[11:0]) | status_set;
      end else begin
        status <= status | status_set;
      end
      if (write_irq_mask) begin
        irq_mask <= host_word[11:0];
      end
      spi_irq_n_out <= ((status & irq_mask) == 12'd0);
    end
  end

  // NODE ID AND CYCLE TIME
  logic [15:0] node_id;
  logic [31:0] cycle_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_id <= 16'hFFC0;
    end else if (write_node_id) begin
      node_id <= host_word[15:0];
    end
  end

  assign cfg_node_id = node_id;

  always_ff @(posedge clk) begin
    if (cycle_time_core_valid) begin
      cycle_time <= cycle_time_core;
    end
  end

  // PHY REGISTER ACCESS
  // A link reset ends the access in flight, and u_phy drops it as well.
  logic       phy_busy;
  logic [7:0] phy_last_read;
  logic       phy_start;

  // Bit 31 (read) takes precedence when the host sets both request bits.
  assign phy_start = write_phy_access & (host_word[31] | host_word[30]) & ~phy_busy & ~link_reset_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_busy <= 1'b0;
      phy_last_read <= '0;
      phy_req_toggle <= 1'b0;
      phy_req_write <= 1'b0;
      phy_req_addr <= '0;
      phy_req_data <= '0;
    end else begin
      if (phy_start) begin
        phy_busy <= 1'b1;
        phy_req_write <= ~host_word[31];
        phy_req_addr <= host_word[27:24];
        phy_req_data <= host_word[7:0];
        phy_req_toggle <= ~phy_req_toggle;
      end else if (link_event[4]) begin
        phy_busy <= 1'b0;
        if (phy_busy && !phy_req_write) begin
          phy_last_read <= phy_rd_data;
        end
      end else if (link_reset_busy) begin
        phy_busy <= 1'b0;
      end
    end
  end

  // ERROR COUNTERS
  logic [15:0] header_crc_errors;
  logic [15:0] data_crc_errors;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_crc_errors <= '0;
      data_crc_errors <= '0;
    end else begin
      if (link_event[0] && header_crc_errors != 16'hFFFF) begin
        header_crc_errors <= header_crc_errors + 16'd1;
      end
      if (link_event[1] && data_crc_errors != 16'hFFFF) begin
        data_crc_errors <= data_crc_errors + 16'd1;
      end
    end
  end

  // BIST RESULT
  logic bist_result_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_result_done <= 1'b0;
    end else if (bist_start) begin
      bist_result_done <= 1'b0;
    end else if (bist_done) begin
      bist_result_done <= 1'b1;
    end
  end

  // QUEUE AND CONTEXT REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aq_wr <= 1'b0;
      aq_rd <= 1'b0;
      aq_pop <= 1'b0;
      aq_rd_skip <= 1'b0;
      ctx_wr <= 1'b0;
      ctx_rd <= 1'b0;
    end else begin
      aq_wr <= write_local & (access_addr[4:2] == 3'b010);
      aq_rd <= fetch_req & addr_queue_read;
      aq_pop <= load_valid & addr_pop_port & load_seen & shift_word_real;
      if (fetch_req) begin
        aq_rd_skip <= shift_word_real;
      end
      ctx_wr <= write_valid & addr_context;
      ctx_rd <= fetch_req & addr_context;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid || fetch_req || load_valid) begin
      aq_addr <= access_addr[4:0];
      ctx_index <= access_addr[7:3];
      ctx_reg <= access_addr[2:0];
    end
    if (write_valid) begin
      aq_wdata <= host_word;
      ctx_wdata <= host_word;
    end
  end

  // LOCAL READ MUX
  logic [31:0] local_value;
  logic [31:0] read_local_q;

  always_comb begin
    local_value = '0;
    case (access_addr[4:0])
      ADDR_ID: local_value = CHIP_ID;
      ADDR_CONTROL: local_value = {22'd0, control_bist_inject, bist_busy, 2'd0, control_cycle_timer_enable, control_lps, iso_reset_busy, link_reset_busy, control_cycle_master, control_link_enable};
      ADDR_STATUS: local_value = {20'd0, status};
      ADDR_IRQ_MASK: local_value = {20'd0, irq_mask};
      ADDR_NODE_ID: local_value = {16'd0, node_id};
      ADDR_CYCLE_TIME: local_value = cycle_time;
      ADDR_PHY_ACCESS: local_value = {phy_busy, 7'd0, phy_last_read, 16'd0};
      ADDR_BIST_RESULT: local_value = {bist_result_done, 19'd0, bist_fail_mask};
      ADDR_ERROR_COUNT: local_value = {data_crc_errors, header_crc_errors};
      default: local_value = '0;
    endcase
  end

  // READ FETCH
  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_LOCAL,
    FETCH_CONTEXT_REQ,
    FETCH_CONTEXT_DATA,
    FETCH_QUEUE
  } fetch_state_t;

  fetch_state_t fetch_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      read_local_q <= '0;
      spi_read_data <= '0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (fetch_req) begin
            read_local_q <= addr_local ? local_value : 32'd0;
            if (addr_queue_read) begin
              fetch_state <= FETCH_QUEUE;
            end else if (addr_context) begin
              fetch_state <= FETCH_CONTEXT_REQ;
            end else begin
              fetch_state <= FETCH_LOCAL;
            end
          end
        end
        FETCH_LOCAL: begin
          spi_read_data <= read_local_q;
          fetch_state <= FETCH_IDLE;
        end
        FETCH_CONTEXT_REQ: begin
          fetch_state <= FETCH_CONTEXT_DATA;
        end
        FETCH_CONTEXT_DATA: begin
          spi_read_data <= ctx_rdata;
          fetch_state <= FETCH_IDLE;
        end
        FETCH_QUEUE: begin
          if (aq_rvalid) begin
            spi_read_data <= aq_rdata;
            fetch_state <= FETCH_IDLE;
          end
        end
        default: begin
          fetch_state <= FETCH_IDLE;
        end
      endcase
    end
  end

endmodule
