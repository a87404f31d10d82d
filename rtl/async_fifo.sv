// Dual-clock FIFO with Gray-coded pointers.
module async_fifo #(
  parameter int WIDTH = 34,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wclk,
  input  logic                  wrst_n,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wdata,
  output logic                  wfull,
  output logic [DEPTH_LOG2:0]   wr_room,
  input  logic                  rclk,
  input  logic                  rrst_n,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rdata,
  output logic                  rempty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] gray_to_binary(logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] binary;
    binary[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    gray_to_binary = binary;
  endfunction

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [DEPTH_LOG2:0] wbin_q;
  logic [DEPTH_LOG2:0] wgray_q;
  logic [DEPTH_LOG2:0] wbin_next;
  logic [DEPTH_LOG2:0] rgray_wclk;
  logic [DEPTH_LOG2:0] rbin_wclk;
  logic [DEPTH_LOG2:0] wr_room_q;
  logic [DEPTH_LOG2:0] rbin_q;
  logic [DEPTH_LOG2:0] rgray_q;
  logic [DEPTH_LOG2:0] rbin_next;
  logic [DEPTH_LOG2:0] rgray_next;
  logic [DEPTH_LOG2:0] wgray_rclk;
  logic                rempty_q;

  // WRITE SIDE
  always_ff @(posedge wclk) begin
    if (wr_en)
      storage[wbin_q[DEPTH_LOG2-1:0]] <= wdata;
  end

  assign wbin_next = wbin_q + (DEPTH_LOG2 + 1)'(wr_en);

  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      wbin_q <= '0;
      wgray_q <= '0;
    end else begin
      wbin_q <= wbin_next;
      wgray_q <= wbin_next ^ (wbin_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH(DEPTH_LOG2 + 1)
  ) u_rgray_sync (
    .clk  (wclk),
    .rst_n(wrst_n),
    .d    (rgray_q),
    .q    (rgray_wclk)
  );

  assign rbin_wclk = gray_to_binary(rgray_wclk);

  // Room is computed from the pointer after this write, so the registered value is never too high.
  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n)
      wr_room_q <= (DEPTH_LOG2 + 1)'(DEPTH);
    else
      wr_room_q <= (DEPTH_LOG2 + 1)'(DEPTH) - (wbin_next - rbin_wclk);
  end

  assign wr_room = wr_room_q;
  assign wfull = (wr_room_q == '0);

  // READ SIDE
  assign rbin_next = rbin_q + (DEPTH_LOG2 + 1)'(rd_en);
  assign rgray_next = rbin_next ^ (rbin_next >> 1);

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      rbin_q <= '0;
      rgray_q <= '0;
      rempty_q <= 1'b1;
    end else begin
      rbin_q <= rbin_next;
      rgray_q <= rgray_next;
      rempty_q <= (rgray_next == wgray_rclk);
    end
  end

  sync_2ff #(
    .WIDTH(DEPTH_LOG2 + 1)
  ) u_wgray_sync (
    .clk  (rclk),
    .rst_n(rrst_n),
    .d    (wgray_q),
    .q    (wgray_rclk)
  );

  assign rdata = storage[rbin_q[DEPTH_LOG2-1:0]];
  assign rempty = rempty_q;

  // CHECKS
  assert property (@(posedge wclk) disable iff (!wrst_n) !(wr_en && wfull))
    else $error("async_fifo: write while full");

  assert property (@(posedge rclk) disable iff (!rrst_n) !(rd_en && rempty))
    else $error("async_fifo: read while empty");

endmodule
