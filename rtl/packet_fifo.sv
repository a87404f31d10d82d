// Packet FIFO between clock domains with block and abort controls.
module packet_fifo #(
  parameter int WIDTH = 34,               // tag in bits 33:32, side bits above it
  parameter bit MARK_EVERY_ABORT = 1'b0   // abort marker quadlet 1, also with no packet open
) (
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic [4:0]       wr_room,
  input  logic             wr_abort,
  input  logic             wr_block,
  input  logic             rclk,
  input  logic             rrst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  input  logic             rd_block
);

  import piombino_pkg::*;

  logic             fifo_wr_en;
  logic [WIDTH-1:0] fifo_wdata;
  logic             fifo_full;
  logic [4:0]       fifo_room;
  logic             writer_en;
  logic             open_q;
  logic             abort_pending_q;
  logic             push_marker;

  // WRITER STATE
  assign writer_en = wr_en & ~wr_block & ~abort_pending_q;

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n)
      open_q <= 1'b0;
    else if (push_marker)
      open_q <= 1'b0;
    else if (writer_en)
      open_q <= (wr_data[33:32] == TAG_FIRST) | (open_q & (wr_data[33:32] == TAG_MIDDLE));
  end

  // ABORT MARKER
  // The marker waits for room while the writer is held off, because the reader can leave the FIFO full
  // for a long time. With MARK_EVERY_ABORT each abort leaves exactly one marker, so the reader can drop
  // everything queued before the abort by dropping up to its marker.
  localparam logic [31:0] ABORT_QUADLET = MARK_EVERY_ABORT ? 32'd1 : 32'd0;

  assign push_marker = abort_pending_q & ~fifo_full;

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n)
      abort_pending_q <= 1'b0;
    else if (wr_abort & (open_q | MARK_EVERY_ABORT))
      abort_pending_q <= 1'b1;
    else if (push_marker)
      abort_pending_q <= 1'b0;
  end

  assign fifo_wr_en = writer_en | push_marker;
  assign fifo_wdata = push_marker ? WIDTH'({TAG_MARKER, ABORT_QUADLET}) : wr_data;
  assign wr_room = abort_pending_q ? 5'd0 : fifo_room;

  // FIFO
  async_fifo #(
    .WIDTH     (WIDTH),
    .DEPTH_LOG2(4)
  ) u_fifo (
    .wclk   (wclk),
    .wrst_n (wrst_n),
    .wr_en  (fifo_wr_en),
    .wdata  (fifo_wdata),
    .wfull  (fifo_full),
    .wr_room(fifo_room),
    .rclk   (rclk),
    .rrst_n (rrst_n),
    .rd_en  (rd_en & ~rd_block),
    .rdata  (rd_data),
    .rempty (rd_empty)
  );

endmodule
