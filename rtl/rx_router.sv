// Receive packet router from the receive FIFO to the isochronous and asynchronous engines.

module rx_router
  import piombino_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,              // rst_core_n
  input  logic        rst_iso_n,
  input  logic        iso_block,

  // RECEIVE FIFO
  output logic        rx_rd_en,
  input  logic [33:0] rx_rd_data,         // {tag, quadlet}
  input  logic        rx_rd_empty,

  // ISOCHRONOUS PACKETS
  output logic        rxiso_valid,
  input  logic        rxiso_ready,
  output logic [33:0] rxiso_data,         // {tag, quadlet}

  // ASYNCHRONOUS PACKETS
  output logic        rxasync_valid,
  input  logic        rxasync_ready,
  output logic [33:0] rxasync_data,       // {tag, quadlet}
  output logic        rxasync_response    // 1 for the response queue
);

  typedef enum logic [2:0] {
    ROUTE_IDLE,
    ROUTE_ISO,
    ROUTE_REQUEST,
    ROUTE_RESPONSE,
    ROUTE_DROP
  } route_t;

  route_t      route_q;
  route_t      route_next;
  logic        iso_valid_q;
  logic [33:0] iso_data_q;
  logic        async_valid_q;
  logic [33:0] async_data_q;
  logic        async_response_q;

  logic        iso_discard;
  logic        head_valid;
  logic [1:0]  head_tag;
  logic        head_closes;
  logic        iso_free;
  logic        async_free;
  logic        pop;
  logic        load_iso;
  logic        load_async;
  logic        abort_open;
  logic        start_response;
  route_t      start_route;

  // HEAD WORD
  assign iso_discard = iso_block | ~rst_iso_n;
  assign head_valid  = ~rx_rd_empty;
  assign head_tag    = rx_rd_data[33:32];
  assign head_closes = head_tag[1];
  assign iso_free    = ~iso_valid_q | rxiso_ready;
  assign async_free  = ~async_valid_q | rxasync_ready;

  // CLASSIFY BY TCODE
  always_comb begin
    start_route    = ROUTE_DROP;
    start_response = 1'b0;
    case (rx_rd_data[7:4])
      TCODE_WRITE_QUADLET, TCODE_WRITE_BLOCK, TCODE_READ_QUADLET, TCODE_READ_BLOCK,
      TCODE_LOCK_REQUEST: begin
        start_route = ROUTE_REQUEST;
      end
      TCODE_WRITE_RESPONSE, TCODE_READ_QUADLET_RESPONSE, TCODE_READ_BLOCK_RESPONSE,
      TCODE_LOCK_RESPONSE: begin
        start_route    = ROUTE_RESPONSE;
        start_response = 1'b1;
      end
      TCODE_ISOCHRONOUS: begin
        if (iso_discard) begin
          start_route = ROUTE_DROP;
        end else begin
          start_route = ROUTE_ISO;
        end
      end
      default: begin
        start_route = ROUTE_DROP;
      end
    endcase
  end

  // ROUTE CONTROL
  // A first word inside an open packet means its end was lost, so the open packet is closed
  // with a marker word before the new one is taken.
  always_comb begin
    route_next = route_q;
    pop        = 1'b0;
    load_iso   = 1'b0;
    load_async = 1'b0;
    abort_open = 1'b0;
    case (route_q)
      ROUTE_IDLE: begin
        if (head_valid) begin
          if (head_tag != TAG_FIRST) begin
            pop = 1'b1;
          end else if (start_route == ROUTE_ISO) begin
            if (iso_free) begin
              pop        = 1'b1;
              load_iso   = 1'b1;
              route_next = ROUTE_ISO;
            end
          end else if (start_route == ROUTE_DROP) begin
            pop        = 1'b1;
            route_next = ROUTE_DROP;
          end else if (async_free) begin
            pop        = 1'b1;
            load_async = 1'b1;
            route_next = start_route;
          end
        end
      end

      ROUTE_ISO: begin
        if (iso_discard) begin
          route_next = ROUTE_DROP;
        end else if (head_valid && iso_free) begin
          if (head_tag == TAG_FIRST) begin
            abort_open = 1'b1;
            load_iso   = 1'b1;
            route_next = ROUTE_IDLE;
          end else begin
            pop      = 1'b1;
            load_iso = 1'b1;
            if (head_closes) begin
              route_next = ROUTE_IDLE;
            end
          end
        end
      end

      ROUTE_REQUEST, ROUTE_RESPONSE: begin
        if (head_valid && async_free) begin
          if (head_tag == TAG_FIRST) begin
            abort_open = 1'b1;
            load_async = 1'b1;
            route_next = ROUTE_IDLE;
          end else begin
            pop        = 1'b1;
            load_async = 1'b1;
            if (head_closes) begin
              route_next = ROUTE_IDLE;
            end
          end
        end
      end

      default: begin
        if (head_valid) begin
          if (head_tag == TAG_FIRST) begin
            route_next = ROUTE_IDLE;
          end else begin
            pop = 1'b1;
            if (head_closes) begin
              route_next = ROUTE_IDLE;
            end
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_q <= ROUTE_IDLE;
    end else begin
      route_q <= route_next;
    end
  end

  // ISOCHRONOUS OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iso_valid_q <= 1'b0;
    end else if (iso_discard) begin
      iso_valid_q <= 1'b0;
    end else if (load_iso) begin
      iso_valid_q <= 1'b1;
    end else if (rxiso_ready) begin
      iso_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_iso) begin
      iso_data_q <= abort_open ? {TAG_MARKER, 32'h0} : rx_rd_data;
    end
  end

  assign rxiso_valid = iso_valid_q & ~iso_discard;
  assign rxiso_data  = iso_data_q;

  // ASYNCHRONOUS OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      async_valid_q <= 1'b0;
    end else if (load_async) begin
      async_valid_q <= 1'b1;
    end else if (rxasync_ready) begin
      async_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_async) begin
      async_data_q <= abort_open ? {TAG_MARKER, 32'h0} : rx_rd_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      async_response_q <= 1'b0;
    end else if (load_async && route_q == ROUTE_IDLE) begin
      async_response_q <= start_response;
    end
  end

  assign rxasync_valid    = async_valid_q;
  assign rxasync_data     = async_data_q;
  assign rxasync_response = async_response_q;

  assign rx_rd_en = pop;

endmodule
