// Release of buffered receive blocks to the stream outputs at their presentation time.

module irx_release
  import piombino_pkg::*;
#(
  parameter int NUM_CHANNELS = 16,
  parameter int INDEX_BITS   = $clog2(NUM_CHANNELS)
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [15:0]                   now_ticks,
  input  logic                          hold,              // isochronous reset under way

  // CONTEXTS
  input  logic [NUM_CHANNELS-1:0]       ctx_has_block,
  input  logic [NUM_CHANNELS-1:0]       ctx_clear,
  input  logic [NUM_CHANNELS-1:0]       ctx_port,
  input  logic [NUM_CHANNELS-1:0][1:0]  ctx_bank,
  input  logic [NUM_CHANNELS-1:0][8:0]  ctx_base,
  input  logic [NUM_CHANNELS-1:0][9:0]  ctx_size,
  input  logic [NUM_CHANNELS-1:0][7:0]  ctx_dbs,

  // BANK READS
  output logic                          read_req,
  output logic [1:0]                    read_bank,
  output logic [8:0]                    read_addr,
  input  logic [127:0]                  bank_rdata,

  // STREAM OUTPUT FIFOS
  output logic                          sout0_wr_en,
  output logic                          sout1_wr_en,
  output logic [32:0]                   sout_wr_data,
  input  logic [4:0]                    sout0_wr_room,
  input  logic [4:0]                    sout1_wr_room,

  // BLOCK DONE
  output logic                          busy,
  output logic [INDEX_BITS-1:0]         index,
  output logic                          done,
  output logic [8:0]                    done_quadlets      // timestamp and data quadlets freed
);

  localparam logic [15:0] TICKS_HALF = 16'd24576;

  typedef enum logic [2:0] {
    RELEASE_SCAN,
    RELEASE_LOAD,
    RELEASE_POLL,
    RELEASE_WAIT,
    RELEASE_DECIDE,
    RELEASE_SEND,
    RELEASE_DONE
  } release_state_t;

  release_state_t                   state_q;
  logic [INDEX_BITS-1:0]            scan_q;
  logic [INDEX_BITS-1:0]            index_q;
  logic [NUM_CHANNELS-1:0][8:0]     read_ptr_q;
  logic                             port_q;
  logic [1:0]                       bank_q;
  logic [8:0]                       base_q;
  logic [9:0]                       size_q;
  logic [7:0]                       dbs_q;
  logic [8:0]                       ptr_q;
  logic [8:0]                       ptr_next;
  logic [7:0]                       issued_q;
  logic [7:0]                       returned_q;
  logic [3:0]                       in_flight_q;
  logic [15:0]                      block_ticks_q;
  logic [15:0]                      elapsed_q;
  logic                             hold_q;

  logic                             read_req_q;
  logic [1:0]                       read_bank_q;
  logic [8:0]                       read_addr_q;
  logic                             read_data_q;
  logic [1:0]                       pipe_valid_q;
  logic [1:0]                       pipe_data_q;
  logic [1:0][1:0]                  pipe_bank_q;
  logic                             rdata_valid_q;
  logic                             rdata_is_data_q;
  logic [31:0]                      rdata_q;

  logic                             sout0_wr_q;
  logic                             sout1_wr_q;
  logic [32:0]                      sout_data_q;
  logic [1:0]                       written_q;

  logic [4:0]                       port_room;
  logic                             issue_read;
  logic                             send_tag;
  logic                             wrote_word;
  logic                             reached;
  logic [INDEX_BITS-1:0]            scan_next;

  // CONTEXT SCAN
  assign scan_next = (scan_q == INDEX_BITS'(NUM_CHANNELS - 1)) ? '0 : scan_q + 1'b1;
  assign ptr_next  = ({1'b0, ptr_q} + 10'd1 == size_q) ? 9'd0 : ptr_q + 9'd1;
  assign port_room = port_q ? sout1_wr_room : sout0_wr_room;
  assign reached   = (elapsed_q < TICKS_HALF);

  // OUTPUT CREDIT
  // A word counts against the FIFO room from its read until two cycles after its write,
  // to cover the write side room count updating late.
  // No block begins during an isochronous reset. A block already begun is read to its end, because
  // the output port may have sent its tag and must finish it before the engines are reset.
  assign send_tag   = (state_q == RELEASE_DECIDE) && reached && !hold_q && (port_room > {1'b0, in_flight_q});
  assign issue_read = (state_q == RELEASE_SEND) && (issued_q != dbs_q) && (port_room > {1'b0, in_flight_q} + 5'd1);
  assign wrote_word = sout0_wr_q | sout1_wr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight_q <= '0;
      written_q   <= '0;
      hold_q      <= 1'b1;
    end else begin
      hold_q      <= hold;
      written_q   <= {written_q[0], wrote_word};
      in_flight_q <= in_flight_q + {3'b0, issue_read | send_tag} - {3'b0, written_q[1]};
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= RELEASE_SCAN;
      scan_q        <= '0;
      index_q       <= '0;
      port_q        <= 1'b0;
      bank_q        <= '0;
      base_q        <= '0;
      size_q        <= '0;
      dbs_q         <= '0;
      ptr_q         <= '0;
      issued_q      <= '0;
      returned_q    <= '0;
      block_ticks_q <= '0;
      elapsed_q     <= '0;
    end else begin
      case (state_q)
        RELEASE_SCAN: begin
          if (ctx_has_block[scan_q]) begin
            index_q <= scan_q;
            state_q <= RELEASE_LOAD;
          end else begin
            scan_q <= scan_next;
          end
        end

        RELEASE_LOAD: begin
          port_q  <= ctx_port[index_q];
          bank_q  <= ctx_bank[index_q];
          base_q  <= ctx_base[index_q];
          size_q  <= ctx_size[index_q];
          dbs_q   <= ctx_dbs[index_q];
          ptr_q   <= read_ptr_q[index_q];
          state_q <= RELEASE_POLL;
        end

        RELEASE_POLL: begin
          ptr_q   <= ptr_next;
          state_q <= RELEASE_WAIT;
        end

        RELEASE_WAIT: begin
          if (rdata_valid_q) begin
            block_ticks_q <= rdata_q[15:0];
            elapsed_q     <= ticks_sub(now_ticks, rdata_q[15:0]);
            state_q       <= RELEASE_DECIDE;
          end
        end

        RELEASE_DECIDE: begin
          if (send_tag) begin
            issued_q   <= '0;
            returned_q <= '0;
            state_q    <= RELEASE_SEND;
          end else begin
            scan_q  <= scan_next;
            state_q <= RELEASE_SCAN;
          end
        end

        RELEASE_SEND: begin
          if (issue_read) begin
            ptr_q    <= ptr_next;
            issued_q <= issued_q + 8'd1;
          end
          if (rdata_valid_q && rdata_is_data_q) begin
            returned_q <= returned_q + 8'd1;
          end
          // A zero DBS can only come from a host write after the block was stored.
          if ((rdata_valid_q && rdata_is_data_q && returned_q + 8'd1 == dbs_q) || dbs_q == 8'd0) begin
            state_q <= RELEASE_DONE;
          end
        end

        default: begin
          scan_q  <= scan_next;
          state_q <= RELEASE_SCAN;
        end
      endcase
    end
  end

  assign busy          = (state_q != RELEASE_SCAN);
  assign index         = index_q;
  assign done          = (state_q == RELEASE_DONE);
  assign done_quadlets = {1'b0, dbs_q} + 9'd1;

  // READ POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr_q <= '0;
    end else begin
      for (int i = 0; i < NUM_CHANNELS; i++) begin
        if (ctx_clear[i]) begin
          read_ptr_q[i] <= '0;
        end else if (done && index_q == INDEX_BITS'(i)) begin
          read_ptr_q[i] <= ptr_q;
        end
      end
    end
  end

  // READ REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_req_q  <= 1'b0;
      read_data_q <= 1'b0;
      read_bank_q <= '0;
      read_addr_q <= '0;
    end else begin
      read_req_q  <= (state_q == RELEASE_POLL) | issue_read;
      read_data_q <= issue_read;
      read_bank_q <= bank_q;
      read_addr_q <= base_q + ptr_q;
    end
  end

  assign read_req  = read_req_q;
  assign read_bank = read_bank_q;
  assign read_addr = read_addr_q;

  // READ DATA
  // Two cycles through the macro and the wrapper register, then the bank mux into rdata_q.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid_q    <= '0;
      pipe_data_q     <= '0;
      pipe_bank_q     <= '0;
      rdata_valid_q   <= 1'b0;
      rdata_is_data_q <= 1'b0;
    end else begin
      pipe_valid_q    <= {pipe_valid_q[0], read_req_q};
      pipe_data_q     <= {pipe_data_q[0], read_data_q};
      pipe_bank_q     <= {pipe_bank_q[0], read_bank_q};
      rdata_valid_q   <= pipe_valid_q[1];
      rdata_is_data_q <= pipe_data_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_valid_q[1]) begin
      rdata_q <= bank_rdata[pipe_bank_q[1]*32 +: 32];
    end
  end

  // STREAM WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sout0_wr_q  <= 1'b0;
      sout1_wr_q  <= 1'b0;
      sout_data_q <= '0;
    end else begin
      sout0_wr_q <= (send_tag | (rdata_valid_q & rdata_is_data_q)) & ~port_q;
      sout1_wr_q <= (send_tag | (rdata_valid_q & rdata_is_data_q)) & port_q;
      if (send_tag) begin
        sout_data_q <= {1'b1, 5'(index_q), dbs_q, 3'b0, block_ticks_q};
      end else begin
        sout_data_q <= {1'b0, rdata_q};
      end
    end
  end

  assign sout0_wr_en  = sout0_wr_q;
  assign sout1_wr_en  = sout1_wr_q;
  assign sout_wr_data = sout_data_q;

endmodule
