// Channel match of a received packet against every receive context.

module irx_channel_match #(
  parameter int NUM_CHANNELS = 16,
  parameter int INDEX_BITS   = $clog2(NUM_CHANNELS)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         compare,
  input  logic [5:0]                   channel,
  input  logic [NUM_CHANNELS-1:0]      ctx_enable,
  input  logic [NUM_CHANNELS-1:0]      ctx_direction,
  input  logic [NUM_CHANNELS-1:0][5:0] ctx_channel,
  output logic                         hit,
  output logic [INDEX_BITS-1:0]        index
);

  logic [NUM_CHANNELS-1:0] match_q;
  logic                    hit_next;
  logic [INDEX_BITS-1:0]   index_next;

  // COMPARE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_q <= '0;
    end else if (compare) begin
      for (int i = 0; i < NUM_CHANNELS; i++) begin
        match_q[i] <= ctx_enable[i] & ctx_direction[i] & (ctx_channel[i] == channel);
      end
    end
  end

  // ENCODE
  // Two contexts on one channel is a host error, and the lower index wins.
  always_comb begin
    hit_next   = 1'b0;
    index_next = '0;
    for (int i = NUM_CHANNELS - 1; i >= 0; i--) begin
      if (match_q[i]) begin
        hit_next   = 1'b1;
        index_next = INDEX_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit   <= 1'b0;
      index <= '0;
    end else begin
      hit   <= hit_next;
      index <= index_next;
    end
  end

endmodule
