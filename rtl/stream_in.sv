// Stream input port with arrival timestamps.
module stream_in (
  input  logic        clk,
  input  logic        rst_n,

  // PORT
  input  logic [7:0]  port_data,
  input  logic        port_valid,
  input  logic        port_start,
  output logic        port_ready,
  input  logic [15:0] cycle_ticks,

  // ISO RESET HOLD
  input  logic        sin_hold,
  output logic        sin_held,

  // CORE SIDE
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        iso_block,
  input  logic        core_rd_en,
  output logic [32:0] core_rd_data,
  output logic        core_rd_empty
);

  logic [7:0]  data_q;
  logic        start_q;
  logic        take_q;
  logic        ready_q;
  logic        held_q;
  logic [1:0]  byte_count_q;
  logic [23:0] partial_q;
  logic        wr_en;
  logic [32:0] wr_data;
  logic [4:0]  wr_room;
  logic        unused_full;

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      start_q <= 1'b0;
      take_q <= 1'b0;
    end else begin
      data_q <= port_data;
      start_q <= port_start;
      take_q <= port_valid & ready_q;
    end
  end

  // QUADLET ASSEMBLY
  // A start byte always opens a new block, and any partial quadlet before it is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count_q <= '0;
      partial_q <= '0;
    end else if (take_q) begin
      if (start_q) begin
        byte_count_q <= '0;
      end else begin
        byte_count_q <= byte_count_q + 2'd1;
        partial_q <= {partial_q[15:0], data_q};
      end
    end
  end

  assign wr_en = take_q & (start_q | (byte_count_q == 2'd3));
  assign wr_data = start_q ? {1'b1, data_q[4:0], 11'd0, cycle_ticks} : {1'b0, partial_q, data_q};

  // READY
  // Three entries must stay free, because up to three words are already on their way when ready falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      held_q <= 1'b0;
    end else begin
      ready_q <= (wr_room >= 5'd3) & ~sin_hold;
      held_q <= sin_hold & ~ready_q;
    end
  end

  assign port_ready = ready_q;
  assign sin_held = held_q;

  // FIFO TO CORE
  async_fifo #(
    .WIDTH     (33),
    .DEPTH_LOG2(4)
  ) u_fifo (
    .wclk   (clk),
    .wrst_n (rst_n),
    .wr_en  (wr_en),
    .wdata  (wr_data),
    .wfull  (unused_full),
    .wr_room(wr_room),
    .rclk   (clk_core),
    .rrst_n (rst_core_n),
    .rd_en  (core_rd_en & ~iso_block),
    .rdata  (core_rd_data),
    .rempty (core_rd_empty)
  );

endmodule
