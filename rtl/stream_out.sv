// Stream output port fed from the core.
module stream_out (
  input  logic        clk,
  input  logic        rst_n,

  // PORT
  output logic [7:0]  port_data,
  output logic        port_valid,
  output logic        port_start,

  // CORE SIDE
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        iso_block,
  input  logic        core_wr_en,
  input  logic [32:0] core_wr_data,
  output logic [4:0]  core_wr_room
);

  logic        rd_en;
  logic [32:0] rd_data;
  logic        rd_empty;
  logic        unused_full;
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

  // BYTE SEQUENCER
  assign rd_en = (bytes_left_q == 2'd0) & ~rd_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes_left_q <= '0;
      shift_q <= '0;
    end else if (bytes_left_q != 2'd0) begin
      bytes_left_q <= bytes_left_q - 2'd1;
      shift_q <= {shift_q[15:0], 8'd0};
    end else if (rd_en & ~rd_data[32]) begin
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
    end else if (bytes_left_q != 2'd0) begin
      data_q <= shift_q[23:16];
      valid_q <= 1'b1;
      start_q <= 1'b0;
    end else if (rd_en) begin
      data_q <= rd_data[32] ? {3'd0, rd_data[31:27]} : rd_data[31:24];
      valid_q <= 1'b1;
      start_q <= rd_data[32];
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
