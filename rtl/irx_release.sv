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
  output logic [32:0]                   sout0_wr_data,
  output logic [32:0]                   sout1_wr_data,
  input  logic [4:0]                    sout0_wr_room,
  input  logic [4:0]                    sout1_wr_room,

  // BLOCK DONE
  output logic [NUM_CHANNELS-1:0]       held,              // block of the context being moved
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

  // Each output port has its own lane, which moves one block at a time for the contexts on that
  // port. The lanes share the bank read pipeline in alternate cycles (slot_q), and a lane ends
  // its block only in its own slot, so that one read and one done occur in a cycle.
  logic                             slot_q;
  logic [NUM_CHANNELS-1:0][8:0]     read_ptr_q;

  release_state_t [1:0]             state_q;
  logic [1:0][INDEX_BITS-1:0]       scan_q;
  logic [1:0][INDEX_BITS-1:0]       index_q;
  logic [1:0][1:0]                  bank_q;
  logic [1:0][8:0]                  base_q;
  logic [1:0][9:0]                  size_q;
  logic [1:0][7:0]                  dbs_q;
  logic [1:0][8:0]                  ptr_q;
  logic [1:0][7:0]                  issued_q;
  logic [1:0][7:0]                  returned_q;
  logic [1:0][3:0]                  in_flight_q;
  logic [1:0][15:0]                 block_ticks_q;
  logic [1:0][15:0]                 elapsed_q;
  logic [1:0][1:0]                  written_q;
  logic                             hold_q;

  logic                             read_req_q;
  logic [1:0]                       read_bank_q;
  logic [8:0]                       read_addr_q;
  logic                             read_data_q;
  logic                             read_lane_q;
  logic [1:0]                       pipe_valid_q;
  logic [1:0]                       pipe_data_q;
  logic [1:0]                       pipe_lane_q;
  logic [1:0][1:0]                  pipe_bank_q;
  logic                             rdata_valid_q;
  logic                             rdata_is_data_q;
  logic                             rdata_lane_q;
  logic [31:0]                      rdata_q;

  logic [1:0]                       sout_wr_q;
  logic [1:0][32:0]                 sout_data_q;

  logic [1:0][4:0]                  port_room;
  logic [1:0][8:0]                  ptr_next;
  logic [1:0][INDEX_BITS-1:0]       scan_next;
  logic [1:0]                       candidate;
  logic [1:0]                       poll_read;
  logic [1:0]                       issue_read;
  logic [1:0]                       send_tag;
  logic [1:0]                       reached;
  logic [1:0]                       lane_rdata;
  logic [1:0]                       lane_data;

  assign port_room = {sout1_wr_room, sout0_wr_room};

  // READ SLOT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 1'b0;
      hold_q <= 1'b1;
    end else begin
      slot_q <= ~slot_q;
      hold_q <= hold;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : gen_lane

    // CONTEXT SCAN
    // A context whose port is changed by the host while the other lane moves its block is
    // skipped, so that its blocks stay in order.
    assign scan_next[p] = (scan_q[p] == INDEX_BITS'(NUM_CHANNELS - 1)) ? '0 : scan_q[p] + 1'b1;
    assign ptr_next[p]  = ({1'b0, ptr_q[p]} + 10'd1 == size_q[p]) ? 9'd0 : ptr_q[p] + 9'd1;
    assign reached[p]   = (elapsed_q[p] < TICKS_HALF);
    assign candidate[p] = ctx_has_block[scan_q[p]] && (ctx_port[scan_q[p]] == 1'(p)) &&
                          !((state_q[1-p] != RELEASE_SCAN) && (index_q[1-p] == scan_q[p]));
    assign lane_rdata[p] = rdata_valid_q && (rdata_lane_q == 1'(p));
    assign lane_data[p]  = lane_rdata[p] && rdata_is_data_q;

    // OUTPUT CREDIT
    // A word counts against the FIFO room from its read until two cycles after its write,
    // to cover the write side room count updating late.
    // No block begins during an isochronous reset. A block already begun is read to its end, because
    // the output port may have sent its tag and must finish it before the engines are reset.
    // No block begins for a context that was disabled after the lane chose it.
    assign send_tag[p]   = (state_q[p] == RELEASE_DECIDE) && reached[p] && !hold_q &&
                           ctx_has_block[index_q[p]] && (port_room[p] > {1'b0, in_flight_q[p]});
    assign poll_read[p]  = (state_q[p] == RELEASE_POLL) && (slot_q == 1'(p));
    assign issue_read[p] = (state_q[p] == RELEASE_SEND) && (slot_q == 1'(p)) && (issued_q[p] != dbs_q[p]) &&
                           (port_room[p] > {1'b0, in_flight_q[p]} + 5'd1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_flight_q[p] <= '0;
        written_q[p]   <= '0;
      end else begin
        written_q[p]   <= {written_q[p][0], sout_wr_q[p]};
        in_flight_q[p] <= in_flight_q[p] + {3'b0, issue_read[p] | send_tag[p]} - {3'b0, written_q[p][1]};
      end
    end

    // SEQUENCE
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q[p]       <= RELEASE_SCAN;
        scan_q[p]        <= '0;
        index_q[p]       <= '0;
        bank_q[p]        <= '0;
        base_q[p]        <= '0;
        size_q[p]        <= '0;
        dbs_q[p]         <= '0;
        ptr_q[p]         <= '0;
        issued_q[p]      <= '0;
        returned_q[p]    <= '0;
        block_ticks_q[p] <= '0;
        elapsed_q[p]     <= '0;
      end else begin
        case (state_q[p])
          RELEASE_SCAN: begin
            if (candidate[p]) begin
              index_q[p] <= scan_q[p];
              state_q[p] <= RELEASE_LOAD;
            end else begin
              scan_q[p] <= scan_next[p];
            end
          end

          RELEASE_LOAD: begin
            bank_q[p]  <= ctx_bank[index_q[p]];
            base_q[p]  <= ctx_base[index_q[p]];
            size_q[p]  <= ctx_size[index_q[p]];
            dbs_q[p]   <= ctx_dbs[index_q[p]];
            ptr_q[p]   <= read_ptr_q[index_q[p]];
            state_q[p] <= RELEASE_POLL;
          end

          RELEASE_POLL: begin
            if (poll_read[p]) begin
              ptr_q[p]   <= ptr_next[p];
              state_q[p] <= RELEASE_WAIT;
            end
          end

          RELEASE_WAIT: begin
            if (lane_rdata[p]) begin
              block_ticks_q[p] <= rdata_q[15:0];
              elapsed_q[p]     <= ticks_sub(now_ticks, rdata_q[15:0]);
              state_q[p]       <= RELEASE_DECIDE;
            end
          end

          RELEASE_DECIDE: begin
            if (send_tag[p]) begin
              issued_q[p]   <= '0;
              returned_q[p] <= '0;
              state_q[p]    <= RELEASE_SEND;
            end else begin
              scan_q[p]  <= scan_next[p];
              state_q[p] <= RELEASE_SCAN;
            end
          end

          RELEASE_SEND: begin
            if (issue_read[p]) begin
              ptr_q[p]    <= ptr_next[p];
              issued_q[p] <= issued_q[p] + 8'd1;
            end
            if (lane_data[p]) begin
              returned_q[p] <= returned_q[p] + 8'd1;
            end
            // A zero DBS can only come from a host write after the block was stored.
            if ((lane_data[p] && returned_q[p] + 8'd1 == dbs_q[p]) || dbs_q[p] == 8'd0) begin
              state_q[p] <= RELEASE_DONE;
            end
          end

          default: begin
            if (slot_q == 1'(p)) begin
              scan_q[p]  <= scan_next[p];
              state_q[p] <= RELEASE_SCAN;
            end
          end
        endcase
      end
    end

    // STREAM WRITE
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sout_wr_q[p]   <= 1'b0;
        sout_data_q[p] <= '0;
      end else begin
        sout_wr_q[p] <= send_tag[p] | lane_data[p];
        if (send_tag[p]) begin
          sout_data_q[p] <= {1'b1, 5'(index_q[p]), dbs_q[p], 3'b0, block_ticks_q[p]};
        end else begin
          sout_data_q[p] <= {1'b0, rdata_q};
        end
      end
    end

  end

  // BLOCK DONE
  always_comb begin
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      held[i] = ((state_q[0] != RELEASE_SCAN) && (index_q[0] == INDEX_BITS'(i))) ||
                ((state_q[1] != RELEASE_SCAN) && (index_q[1] == INDEX_BITS'(i)));
    end
  end

  assign done          = (state_q[slot_q] == RELEASE_DONE);
  assign index         = index_q[slot_q];
  assign done_quadlets = {1'b0, dbs_q[slot_q]} + 9'd1;

  // READ POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr_q <= '0;
    end else begin
      for (int i = 0; i < NUM_CHANNELS; i++) begin
        if (ctx_clear[i]) begin
          read_ptr_q[i] <= '0;
        end else if (done && index == INDEX_BITS'(i)) begin
          read_ptr_q[i] <= ptr_q[slot_q];
        end
      end
    end
  end

  // READ REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_req_q  <= 1'b0;
      read_data_q <= 1'b0;
      read_lane_q <= 1'b0;
      read_bank_q <= '0;
      read_addr_q <= '0;
    end else begin
      read_req_q  <= |(poll_read | issue_read);
      read_data_q <= |issue_read;
      read_lane_q <= slot_q;
      read_bank_q <= bank_q[slot_q];
      read_addr_q <= base_q[slot_q] + ptr_q[slot_q];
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
      pipe_lane_q     <= '0;
      pipe_bank_q     <= '0;
      rdata_valid_q   <= 1'b0;
      rdata_is_data_q <= 1'b0;
      rdata_lane_q    <= 1'b0;
    end else begin
      pipe_valid_q    <= {pipe_valid_q[0], read_req_q};
      pipe_data_q     <= {pipe_data_q[0], read_data_q};
      pipe_lane_q     <= {pipe_lane_q[0], read_lane_q};
      pipe_bank_q     <= {pipe_bank_q[0], read_bank_q};
      rdata_valid_q   <= pipe_valid_q[1];
      rdata_is_data_q <= pipe_data_q[1];
      rdata_lane_q    <= pipe_lane_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_valid_q[1]) begin
      rdata_q <= bank_rdata[pipe_bank_q[1]*32 +: 32];
    end
  end

  assign sout0_wr_en   = sout_wr_q[0];
  assign sout1_wr_en   = sout_wr_q[1];
  assign sout0_wr_data = sout_data_q[0];
  assign sout1_wr_data = sout_data_q[1];

endmodule
