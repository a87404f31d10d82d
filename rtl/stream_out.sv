// Stream output port fed from the core.
module stream_out (
  input  logic        clk,
  input  logic        rst_n,

  // PORT
  output logic [7:0]  port_data,
  output logic        port_valid,
  output logic        port_start,

  // ISO RESET HOLD
  input  logic        sout_hold,
  output logic        sout_held,
  input  logic        sout_cut,             // the core cut the open block at a BIST start

  // CORE SIDE
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        iso_block,
  input  logic        core_wr_en,
  input  logic [32:0] core_wr_data,         // tag {1, context, DBS, 3'b0, ticks}
  output logic [4:0]  core_wr_room
);

  logic        rd_en;
  logic [32:0] rd_data;
  logic        rd_empty;
  logic        unused_full;
  logic        head_tag;
  logic        head_data;
  logic        word_idle;
  logic        block_open;
  logic        send_tag;
  logic        send_word;
  logic        take_tag;
  logic        tag_held_q;
  logic [4:0]  tag_context_q;
  logic [7:0]  tag_words_q;
  logic [7:0]  words_left_q;
  logic        held_q;
  logic [1:0]  cut_age_q;
  logic        cut_end;
  logic [1:0]  bytes_left_q;
  logic [23:0] shift_q;
  logic [7:0]  data_q;
  logic        valid_q;
  logic        start_q;

  // FIFO FROM CORE
  async_fifo #(
    .WIDTH     (33),
    .DEPTH_LOG2(4)
  ) u_fifo (
    .wclk   (clk_core),
    .wrst_n (rst_core_n),
    .wr_en  (core_wr_en & ~iso_block),
    .wdata  (core_wr_data),
    .wfull  (unused_full),
    .wr_room(core_wr_room),
    .rclk   (clk),
    .rrst_n (rst_n),
    .rd_en  (rd_en),
    .rdata  (rd_data),
    .rempty (rd_empty)
  );

  // BLOCK FRAMING
  // The tag word is held back until the first data word has crossed, because the block must leave
  // back to back and the crossing of that word would otherwise open a gap after the tag byte. A block
  // whose tag has left is sent to its last word, also under the hold, and the port then reports itself
  // held. Under the hold no tag is sent, and a held tag and every word outside an open block are
  // discarded, so that only whole blocks leave the port. A block cut by a BIST start gets no more words,
  // so the port ends it once it has sent what its FIFO holds. The cut flag crosses in two flops and the
  // FIFO's write pointer in two flops and the empty flag, and either may resolve a cycle late, so the
  // block ends only when the FIFO is still empty three cycles after the cut is seen: every word that the
  // core wrote before the cut has been read by then.
  assign head_tag   = ~rd_empty & rd_data[32];
  assign head_data  = ~rd_empty & ~rd_data[32];
  assign word_idle  = (bytes_left_q == 2'd0);
  assign block_open = (words_left_q != 8'd0);
  assign send_tag   = word_idle & tag_held_q & ~sout_hold & ~block_open & head_data;
  assign rd_en      = word_idle & ~rd_empty & ~send_tag;
  assign take_tag   = rd_en & head_tag & ~sout_hold;
  assign send_word  = rd_en & head_data & block_open;
  assign cut_end    = (cut_age_q == 2'd3) & rd_empty & word_idle & block_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cut_age_q <= '0;
    else if (!sout_cut)
      cut_age_q <= '0;
    else if (cut_age_q != 2'd3)
      cut_age_q <= cut_age_q + 2'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_held_q <= 1'b0;
      tag_context_q <= '0;
      tag_words_q <= '0;
      words_left_q <= '0;
    end else begin
      if (take_tag) begin
        tag_held_q <= 1'b1;
        tag_context_q <= rd_data[31:27];
        tag_words_q <= rd_data[26:19];
      end else if (send_tag || sout_hold) begin
        tag_held_q <= 1'b0;
      end

      if (take_tag || cut_end)
        words_left_q <= '0;
      else if (send_tag)
        words_left_q <= tag_words_q;
      else if (send_word)
        words_left_q <= words_left_q - 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held_q <= 1'b0;
    else
      held_q <= sout_hold & ~block_open & word_idle;
  end

  assign sout_held = held_q;

  // BYTE SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes_left_q <= '0;
      shift_q <= '0;
    end else if (!word_idle) begin
      bytes_left_q <= bytes_left_q - 2'd1;
      shift_q <= {shift_q[15:0], 8'd0};
    end else if (send_word) begin
      bytes_left_q <= 2'd3;
      shift_q <= rd_data[23:0];
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end else if (!word_idle) begin
      data_q <= shift_q[23:16];
      valid_q <= 1'b1;
      start_q <= 1'b0;
    end else if (send_tag) begin
      data_q <= {3'd0, tag_context_q};
      valid_q <= 1'b1;
      start_q <= 1'b1;
    end else if (send_word) begin
      data_q <= rd_data[31:24];
      valid_q <= 1'b1;
      start_q <= 1'b0;
    end else begin
      data_q <= '0;
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end
  end

  assign port_data = data_q;
  assign port_valid = valid_q;
  assign port_start = start_q;

endmodule
