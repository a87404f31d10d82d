// Writes stream input blocks into the transmit regions of their contexts.

module itx_bank_writer #(
  parameter int NUM_CHANNELS = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          iso_block,

  // STREAM INPUT FIFOS
  output logic                          sin0_rd_en,
  input  logic [32:0]                   sin0_rd_data,
  input  logic                          sin0_rd_empty,
  output logic                          sin1_rd_en,
  input  logic [32:0]                   sin1_rd_data,
  input  logic                          sin1_rd_empty,

  // CONTEXT FIELDS
  input  logic [NUM_CHANNELS-1:0]       ctx_enable,
  input  logic [NUM_CHANNELS-1:0]       ctx_direction,
  input  logic [NUM_CHANNELS-1:0]       ctx_port,
  input  logic [NUM_CHANNELS-1:0][1:0]  ctx_bank,
  input  logic [NUM_CHANNELS-1:0][8:0]  ctx_base,
  input  logic [NUM_CHANNELS-1:0][9:0]  ctx_size,
  input  logic [NUM_CHANNELS-1:0][7:0]  ctx_dbs,

  // REGION STATE
  input  logic [NUM_CHANNELS-1:0][8:0]  region_write_offset,
  input  logic [NUM_CHANNELS-1:0][8:0]  region_read_offset,
  input  logic [NUM_CHANNELS-1:0][7:0]  region_blocks,

  // BANK WRITE REQUEST
  output logic                          write_req,       // held until granted
  output logic [1:0]                    write_bank,
  output logic [8:0]                    write_addr,
  output logic [31:0]                   write_data,
  output logic                          write_commit,    // last quadlet of a block
  output logic [4:0]                    write_commit_index,
  output logic [8:0]                    write_commit_offset,
  input  logic                          write_grant,

  // OVERRUN COUNT
  output logic                          overrun_inc,
  output logic [4:0]                    overrun_index
);

  typedef enum logic [2:0] {
    WRITER_IDLE,
    WRITER_LOOKUP,
    WRITER_DIFFERENCE,
    WRITER_FREE,
    WRITER_DECIDE,
    WRITER_STAMP
  } writer_state_t;

  writer_state_t state;

  // INPUT REGISTER
  logic        input_valid;
  logic        input_port;
  logic        input_start;
  logic [31:0] input_data;
  logic        input_consume;
  logic        last_port;
  logic        pop;
  logic        pop_port;
  logic        sin0_ready;
  logic        sin1_ready;

  assign sin0_ready = !sin0_rd_empty && !iso_block;
  assign sin1_ready = !sin1_rd_empty && !iso_block;
  assign pop = (!input_valid || input_consume) && (sin0_ready || sin1_ready);
  assign pop_port = (sin0_ready && sin1_ready) ? !last_port : sin1_ready;
  assign sin0_rd_en = pop && !pop_port;
  assign sin1_rd_en = pop && pop_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_port <= 1'b0;
      input_start <= 1'b0;
      last_port <= 1'b0;
    end else begin
      if (pop) begin
        input_valid <= 1'b1;
        input_port <= pop_port;
        input_start <= pop_port ? sin1_rd_data[32] : sin0_rd_data[32];
        last_port <= pop_port;
      end else if (input_consume) begin
        input_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      input_data <= pop_port ? sin1_rd_data[31:0] : sin0_rd_data[31:0];
  end

  // PORT STATE
  logic [1:0]       port_active;
  logic [1:0][4:0]  port_index;
  logic [1:0][1:0]  port_bank;
  logic [1:0][8:0]  port_base;
  logic [1:0][9:0]  port_size;
  logic [1:0][8:0]  port_offset;
  logic [1:0][7:0]  port_remaining;

  // TAG LOOKUP
  logic [4:0]            tag_index;
  logic [15:0]           tag_ticks;
  logic                  tag_port;
  logic                  lookup_usable;
  logic                  lookup_port_match;
  logic                  lookup_other_busy;
  logic [1:0]            lookup_bank;
  logic [8:0]            lookup_base;
  logic [9:0]            lookup_size;
  logic [7:0]            lookup_dbs;
  logic [8:0]            lookup_write_offset;
  logic [8:0]            lookup_read_offset;
  logic [7:0]            lookup_blocks;
  logic [NUM_CHANNELS-1:0] tag_select;        // one-hot, empty for an index beyond the contexts

  // FREE SPACE
  logic signed [10:0] offset_difference;
  logic               region_empty;
  logic               blocks_full;
  logic [8:0]         stride;
  logic [10:0]        free_quadlets;
  logic               block_fits;

  assign block_fits = (free_quadlets >= {2'b00, stride});

  // REQUEST SOURCE
  logic        current_port;
  logic [8:0]  current_offset;
  logic [9:0]  offset_plus_one;
  logic [8:0]  next_offset;
  logic        request_free;

  assign current_port = (state == WRITER_STAMP) ? tag_port : input_port;
  assign current_offset = port_offset[current_port];
  assign offset_plus_one = {1'b0, current_offset} + 10'd1;
  assign next_offset = (offset_plus_one == port_size[current_port]) ? 9'd0 : offset_plus_one[8:0];
  assign request_free = !write_req || write_grant;

  // PORT CANCEL
  // A block in progress is abandoned once its context is off or receives, so that its commit can
  // never land in the region cleared meanwhile. Its remaining quadlets are then ignored.
  logic [1:0] port_cancel;

  always_comb begin
    port_cancel = '0;
    for (int p = 0; p < 2; p++)
      for (int n = 0; n < NUM_CHANNELS; n++)
        if (port_index[p] == 5'(n))
          port_cancel[p] = port_active[p] && (!ctx_enable[n] || ctx_direction[n]);
  end

  // A tag waits for the request register to drain, so that the region snapshot taken next already
  // holds the commit of the previous block.
  always_comb begin
    input_consume = 1'b0;
    if ((state == WRITER_IDLE) && input_valid) begin
      if (input_start)
        input_consume = !write_req;
      else if (port_active[input_port])
        input_consume = request_free;
      else
        input_consume = 1'b1;
    end
  end

  // WRITER STATE MACHINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WRITER_IDLE;
      port_active <= '0;
      port_index <= '0;
      port_bank <= '0;
      port_base <= '0;
      port_size <= '0;
      port_offset <= '0;
      port_remaining <= '0;
      tag_index <= '0;
      tag_select <= '0;
      tag_ticks <= '0;
      tag_port <= 1'b0;
      write_req <= 1'b0;
      write_commit <= 1'b0;
      overrun_inc <= 1'b0;
      overrun_index <= '0;
    end else begin
      overrun_inc <= 1'b0;
      if (write_grant)
        write_req <= 1'b0;

      case (state)
        WRITER_IDLE: begin
          if (input_valid && input_consume) begin
            if (input_start) begin
              // A tag ends any partial block of its port, which is never committed.
              port_active[input_port] <= 1'b0;
              tag_index <= input_data[31:27];
              for (int n = 0; n < NUM_CHANNELS; n++)
                tag_select[n] <= (input_data[31:27] == 5'(n));
              tag_ticks <= input_data[15:0];
              tag_port <= input_port;
              state <= WRITER_LOOKUP;
            end else if (port_active[input_port]) begin
              write_req <= 1'b1;
              write_commit <= (port_remaining[input_port] == 8'd1);
              port_offset[input_port] <= next_offset;
              port_remaining[input_port] <= port_remaining[input_port] - 8'd1;
              if (port_remaining[input_port] == 8'd1)
                port_active[input_port] <= 1'b0;
            end
          end
        end

        WRITER_LOOKUP: begin
          state <= WRITER_DIFFERENCE;
        end

        WRITER_DIFFERENCE: begin
          state <= WRITER_FREE;
        end

        WRITER_FREE: begin
          state <= WRITER_DECIDE;
        end

        // A context takes blocks only from the input port its PORT bit names. The other port can still
        // be writing the same context only after a PORT change, and the new tag is then dropped, so
        // that two blocks never share a write offset.
        WRITER_DECIDE: begin
          if (lookup_usable && lookup_port_match && !lookup_other_busy && !blocks_full
              && block_fits) begin
            port_active[tag_port] <= 1'b1;
            port_index[tag_port] <= tag_index;
            port_bank[tag_port] <= lookup_bank;
            port_base[tag_port] <= lookup_base;
            port_size[tag_port] <= lookup_size;
            port_offset[tag_port] <= lookup_write_offset;
            port_remaining[tag_port] <= lookup_dbs;
            state <= WRITER_STAMP;
          end else begin
            overrun_inc <= lookup_usable;
            overrun_index <= tag_index;
            state <= WRITER_IDLE;
          end
        end

        WRITER_STAMP: begin
          if (request_free) begin
            write_req <= 1'b1;
            write_commit <= (port_remaining[tag_port] == 8'd0);
            port_offset[tag_port] <= next_offset;
            if (port_remaining[tag_port] == 8'd0)
              port_active[tag_port] <= 1'b0;
            state <= WRITER_IDLE;
          end
        end

        default: begin
          state <= WRITER_IDLE;
        end
      endcase

      for (int p = 0; p < 2; p++)
        if (port_cancel[p])
          port_active[p] <= 1'b0;
    end
  end

  // REQUEST DATA
  logic load_data;
  logic load_stamp;

  assign load_data = (state == WRITER_IDLE) && input_valid && !input_start && port_active[input_port]
                     && request_free;
  assign load_stamp = (state == WRITER_STAMP) && request_free;

  always_ff @(posedge clk) begin
    if (load_data || load_stamp) begin
      write_bank <= port_bank[current_port];
      write_addr <= port_base[current_port] + current_offset;
      write_data <= load_stamp ? {1'b1, 15'd0, tag_ticks} : input_data;
      write_commit_index <= port_index[current_port];
      write_commit_offset <= next_offset;
    end
  end

  // REGION SNAPSHOT
  logic       select_usable;
  logic       select_port_match;
  logic [1:0] select_bank;
  logic [8:0] select_base;
  logic [9:0] select_size;
  logic [7:0] select_dbs;
  logic [8:0] select_write_offset;
  logic [8:0] select_read_offset;
  logic [7:0] select_blocks;

  always_comb begin
    select_usable = 1'b0;
    select_port_match = 1'b0;
    select_bank = '0;
    select_base = '0;
    select_size = '0;
    select_dbs = '0;
    select_write_offset = '0;
    select_read_offset = '0;
    select_blocks = '0;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      select_usable |= tag_select[n] & ctx_enable[n] & ~ctx_direction[n];
      select_port_match |= tag_select[n] & (ctx_port[n] == tag_port);
      select_bank |= {2{tag_select[n]}} & ctx_bank[n];
      select_base |= {9{tag_select[n]}} & ctx_base[n];
      select_size |= {10{tag_select[n]}} & ctx_size[n];
      select_dbs |= {8{tag_select[n]}} & ctx_dbs[n];
      select_write_offset |= {9{tag_select[n]}} & region_write_offset[n];
      select_read_offset |= {9{tag_select[n]}} & region_read_offset[n];
      select_blocks |= {8{tag_select[n]}} & region_blocks[n];
    end
  end

  always_ff @(posedge clk) begin
    if (state == WRITER_LOOKUP) begin
      lookup_usable <= select_usable;
      lookup_port_match <= select_port_match;
      lookup_other_busy <= port_active[!tag_port] && (port_index[!tag_port] == tag_index);
      lookup_bank <= select_bank;
      lookup_base <= select_base;
      lookup_size <= select_size;
      lookup_dbs <= select_dbs;
      lookup_write_offset <= select_write_offset;
      lookup_read_offset <= select_read_offset;
      lookup_blocks <= select_blocks;
    end

    if (state == WRITER_DIFFERENCE) begin
      offset_difference <= $signed({2'b00, lookup_read_offset}) - $signed({2'b00, lookup_write_offset});
      region_empty <= (lookup_blocks == 8'd0);
      blocks_full <= (lookup_blocks == 8'hFF);
      stride <= {1'b0, lookup_dbs} + 9'd1;
    end

    // With blocks buffered, equal offsets mean a full region.
    if (state == WRITER_FREE) begin
      if (region_empty)
        free_quadlets <= {1'b0, lookup_size};
      else if (offset_difference >= 11'sd0)
        free_quadlets <= offset_difference;
      else
        free_quadlets <= offset_difference + {1'b0, lookup_size};
    end
  end

endmodule
