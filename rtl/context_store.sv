// Channel contexts of the isochronous engines, held in flops.

module context_store #(
  parameter int NUM_CHANNELS = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // REGISTER ACCESS
  input  logic                          ctx_wr,
  input  logic                          ctx_rd,
  input  logic [4:0]                    ctx_index,
  input  logic [2:0]                    ctx_reg,
  input  logic [31:0]                   ctx_wdata,
  output logic [31:0]                   ctx_rdata,

  // CONTEXT FIELDS
  output logic [NUM_CHANNELS-1:0]       ctx_enable,
  output logic [NUM_CHANNELS-1:0]       ctx_direction,
  output logic [NUM_CHANNELS-1:0]       ctx_port,
  output logic [NUM_CHANNELS-1:0][5:0]  ctx_channel,
  output logic [NUM_CHANNELS-1:0][1:0]  ctx_speed,
  output logic [NUM_CHANNELS-1:0][3:0]  ctx_sy,
  output logic [NUM_CHANNELS-1:0][7:0]  ctx_max_blocks,
  output logic [NUM_CHANNELS-1:0][1:0]  ctx_bank,
  output logic [NUM_CHANNELS-1:0][8:0]  ctx_base,
  output logic [NUM_CHANNELS-1:0][9:0]  ctx_size,
  output logic [NUM_CHANNELS-1:0][5:0]  ctx_sid,
  output logic [NUM_CHANNELS-1:0][7:0]  ctx_dbs,
  output logic [NUM_CHANNELS-1:0][1:0]  ctx_fn,
  output logic [NUM_CHANNELS-1:0][2:0]  ctx_qpc,
  output logic [NUM_CHANNELS-1:0]       ctx_sph,
  output logic [NUM_CHANNELS-1:0][7:0]  ctx_dbc,
  output logic [NUM_CHANNELS-1:0][5:0]  ctx_fmt,
  output logic [NUM_CHANNELS-1:0][7:0]  ctx_fdf,
  output logic [NUM_CHANNELS-1:0][3:0]  ctx_syt_log2,
  output logic [NUM_CHANNELS-1:0][15:0] ctx_transfer_delay,
  output logic [NUM_CHANNELS-1:0][15:0] ctx_block_period,

  // ENGINE UPDATES
  input  logic                          itx_dbc_wr,
  input  logic [4:0]                    itx_dbc_index,
  input  logic [7:0]                    itx_dbc_value,
  input  logic                          irx_dbc_wr,
  input  logic [4:0]                    irx_dbc_index,
  input  logic [7:0]                    irx_dbc_value,
  input  logic                          itx_dbc_sample,    // engine takes ctx_dbc for a packet
  input  logic [4:0]                    itx_dbc_sample_index,
  input  logic                          itx_drop_sample,   // drop engine takes ctx_dbc for a dropped packet
  input  logic [4:0]                    itx_drop_sample_index,
  input  logic                          irx_dbc_sample,
  input  logic [4:0]                    irx_dbc_sample_index,
  input  logic                          itx_overrun_inc,
  input  logic [4:0]                    itx_overrun_index,
  input  logic                          irx_overrun_inc,
  input  logic [4:0]                    irx_overrun_index,
  input  logic                          irx_cip_error_inc,
  input  logic [4:0]                    irx_cip_error_index,
  input  logic                          irx_dbc_error_inc,
  input  logic [4:0]                    irx_dbc_error_index,
  input  logic [NUM_CHANNELS-1:0][7:0]  itx_blocks,
  input  logic [NUM_CHANNELS-1:0][7:0]  irx_blocks
);

  // WRITE DECODE
  // Host writes take effect one cycle after ctx_wr, so that the index decode and its fanout to every
  // context register get a cycle each.
  logic [NUM_CHANNELS-1:0] select;
  logic [NUM_CHANNELS-1:0] write_select;
  logic                    write_pending;
  logic [2:0]              write_reg;
  logic [31:0]             write_data;
  logic                    write_control;
  logic                    write_region;
  logic                    write_cip0;
  logic                    write_cip1;
  logic                    write_timing;
  logic                    write_status;

  always_comb begin
    for (int n = 0; n < NUM_CHANNELS; n++)
      select[n] = (ctx_index == 5'(n));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_select <= '0;
      write_reg <= '0;
    end else begin
      write_pending <= ctx_wr;
      write_select <= select;
      write_reg <= ctx_reg;
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_wr)
      write_data <= ctx_wdata;
  end

  assign write_control = write_pending && (write_reg == 3'd0);
  assign write_region = write_pending && (write_reg == 3'd1);
  assign write_cip0 = write_pending && (write_reg == 3'd2);
  assign write_cip1 = write_pending && (write_reg == 3'd3);
  assign write_timing = write_pending && (write_reg == 3'd4);
  assign write_status = write_pending && (write_reg == 3'd5);

  // STATUS COUNTERS
  logic [NUM_CHANNELS-1:0]      dbc_written;   // host DBC not yet taken by an engine
  logic [NUM_CHANNELS-1:0][7:0] overrun_count;
  logic [NUM_CHANNELS-1:0][7:0] cip_error_count;
  logic [NUM_CHANNELS-1:0][7:0] dbc_error_count;

  // CONTEXT REGISTERS
  for (genvar n = 0; n < NUM_CHANNELS; n++) begin : gen_context
    logic overrun_hit;
    logic cip_error_hit;
    logic dbc_error_hit;
    logic dbc_sample_hit;

    assign overrun_hit = (itx_overrun_inc && (itx_overrun_index == 5'(n)))
                      || (irx_overrun_inc && (irx_overrun_index == 5'(n)));
    assign cip_error_hit = irx_cip_error_inc && (irx_cip_error_index == 5'(n));
    assign dbc_error_hit = irx_dbc_error_inc && (irx_dbc_error_index == 5'(n));
    assign dbc_sample_hit = (itx_dbc_sample && (itx_dbc_sample_index == 5'(n)))
                         || (itx_drop_sample && (itx_drop_sample_index == 5'(n)))
                         || (irx_dbc_sample && (irx_dbc_sample_index == 5'(n)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ctx_enable[n] <= 1'b0;
        ctx_direction[n] <= 1'b0;
        ctx_port[n] <= 1'b0;
        ctx_channel[n] <= '0;
        ctx_speed[n] <= '0;
        ctx_sy[n] <= '0;
        ctx_max_blocks[n] <= '0;
        ctx_bank[n] <= '0;
        ctx_base[n] <= '0;
        ctx_size[n] <= '0;
        ctx_sid[n] <= '0;
        ctx_dbs[n] <= '0;
        ctx_fn[n] <= '0;
        ctx_qpc[n] <= '0;
        ctx_sph[n] <= 1'b0;
        ctx_dbc[n] <= '0;
        dbc_written[n] <= 1'b0;
        ctx_fmt[n] <= '0;
        ctx_fdf[n] <= '0;
        ctx_syt_log2[n] <= '0;
        ctx_transfer_delay[n] <= '0;
        ctx_block_period[n] <= '0;
        overrun_count[n] <= '0;
        cip_error_count[n] <= '0;
        dbc_error_count[n] <= '0;
      end else begin
        if (write_control && write_select[n]) begin
          ctx_enable[n] <= write_data[0];
          ctx_direction[n] <= write_data[1];
          ctx_port[n] <= write_data[2];
          ctx_channel[n] <= write_data[13:8];
          ctx_speed[n] <= write_data[17:16];
          ctx_sy[n] <= write_data[23:20];
          ctx_max_blocks[n] <= write_data[31:24];
        end

        if (write_region && write_select[n]) begin
          ctx_bank[n] <= write_data[1:0];
          ctx_base[n] <= write_data[12:4];
          ctx_size[n] <= write_data[25:16];
        end

        // A host write wins over an engine update in the same cycle. An update is also dropped while
        // the host value has not been taken yet, because that update belongs to a packet that began
        // with the DBC the host has just replaced.
        if (write_cip0 && write_select[n]) begin
          ctx_sid[n] <= write_data[5:0];
          ctx_dbs[n] <= write_data[15:8];
          ctx_fn[n] <= write_data[17:16];
          ctx_qpc[n] <= write_data[20:18];
          ctx_sph[n] <= write_data[21];
          ctx_dbc[n] <= write_data[31:24];
        end else if (itx_dbc_wr && (itx_dbc_index == 5'(n)) && !dbc_written[n]) begin
          ctx_dbc[n] <= itx_dbc_value;
        end else if (irx_dbc_wr && (irx_dbc_index == 5'(n)) && !dbc_written[n]) begin
          ctx_dbc[n] <= irx_dbc_value;
        end

        if (write_cip0 && write_select[n])
          dbc_written[n] <= 1'b1;
        else if (dbc_sample_hit)
          dbc_written[n] <= 1'b0;

        if (write_cip1 && write_select[n]) begin
          ctx_fmt[n] <= write_data[5:0];
          ctx_fdf[n] <= write_data[15:8];
          ctx_syt_log2[n] <= write_data[19:16];
        end

        if (write_timing && write_select[n]) begin
          ctx_transfer_delay[n] <= write_data[15:0];
          ctx_block_period[n] <= write_data[31:16];
        end

        // Counters saturate, and any write to CTX_STATUS clears them.
        if (write_status && write_select[n]) begin
          overrun_count[n] <= '0;
          cip_error_count[n] <= '0;
          dbc_error_count[n] <= '0;
        end else begin
          if (overrun_hit && (overrun_count[n] != 8'hFF))
            overrun_count[n] <= overrun_count[n] + 8'd1;
          if (cip_error_hit && (cip_error_count[n] != 8'hFF))
            cip_error_count[n] <= cip_error_count[n] + 8'd1;
          if (dbc_error_hit && (dbc_error_count[n] != 8'hFF))
            dbc_error_count[n] <= dbc_error_count[n] + 8'd1;
        end
      end
    end
  end

  // READ SELECT
  logic [31:0] control_word;
  logic [31:0] region_word;
  logic [31:0] cip0_word;
  logic [31:0] cip1_word;
  logic [31:0] timing_word;
  logic [31:0] status_word;
  logic [31:0] read_word;

  always_comb begin
    control_word = '0;
    region_word = '0;
    cip0_word = '0;
    cip1_word = '0;
    timing_word = '0;
    status_word = '0;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      control_word |= {32{select[n]}} & {ctx_max_blocks[n], ctx_sy[n], 2'b00, ctx_speed[n], 2'b00,
                                         ctx_channel[n], 5'd0, ctx_port[n], ctx_direction[n], ctx_enable[n]};
      region_word |= {32{select[n]}} & {6'd0, ctx_size[n], 3'd0, ctx_base[n], 2'b00, ctx_bank[n]};
      cip0_word |= {32{select[n]}} & {ctx_dbc[n], 2'b00, ctx_sph[n], ctx_qpc[n], ctx_fn[n], ctx_dbs[n],
                                      2'b00, ctx_sid[n]};
      cip1_word |= {32{select[n]}} & {12'd0, ctx_syt_log2[n], ctx_fdf[n], 2'b00, ctx_fmt[n]};
      timing_word |= {32{select[n]}} & {ctx_block_period[n], ctx_transfer_delay[n]};
      status_word |= {32{select[n]}} & {ctx_direction[n] ? irx_blocks[n] : itx_blocks[n],
                                        dbc_error_count[n], cip_error_count[n], overrun_count[n]};
    end
  end

  always_comb begin
    case (ctx_reg)
      3'd0:    read_word = control_word;
      3'd1:    read_word = region_word;
      3'd2:    read_word = cip0_word;
      3'd3:    read_word = cip1_word;
      3'd4:    read_word = timing_word;
      3'd5:    read_word = status_word;
      default: read_word = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ctx_rdata <= '0;
    else if (ctx_rd)
      ctx_rdata <= read_word;
  end

endmodule
