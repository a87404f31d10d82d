// Presentation times of the data blocks of a received packet.

module irx_presentation
  import piombino_pkg::*;
#(
  parameter int NUM_CHANNELS = 16,
  parameter int INDEX_BITS   = $clog2(NUM_CHANNELS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [15:0]           now_ticks,
  input  logic [NUM_CHANNELS-1:0] ctx_clear,

  // PACKET
  input  logic                  start,
  input  logic [INDEX_BITS-1:0] start_index,
  input  logic [7:0]            start_dbc,
  input  logic [15:0]           start_syt,
  input  logic [3:0]            syt_log2,
  input  logic [15:0]           block_period,
  input  logic                  advance,
  input  logic                  commit,
  input  logic                  abort,

  // CURRENT BLOCK
  output logic                  ready,
  output logic [15:0]           block_time
);

  localparam logic [16:0] TICKS_WRAP = 17'(TICKS_MODULO);

  typedef enum logic [1:0] {
    TIME_IDLE,
    TIME_MULTIPLY,
    TIME_OFFSET,
    TIME_READY
  } time_state_t;

  time_state_t                         state_q;
  logic [INDEX_BITS-1:0]               index_q;
  logic [7:0]                          dbc_q;
  logic [7:0]                          dbc_mask_q;
  logic                                syt_valid_q;
  logic [15:0]                         syt_ticks_q;
  logic [15:0]                         period_q;
  logic                                base_valid_q;
  logic [15:0]                         base_ticks_q;
  logic [7:0]                          multiplier_q;
  logic [2:0]                          step_q;
  logic [15:0]                         product_q;
  logic [15:0]                         time_q;
  logic                                anchored_q;
  logic [15:0]                         pending_ticks_q;
  logic [7:0]                          pending_dbc_q;

  logic [NUM_CHANNELS-1:0]             anchor_valid_q;
  logic [NUM_CHANNELS-1:0][15:0]       anchor_ticks_q;
  logic [NUM_CHANNELS-1:0][7:0]        anchor_dbc_q;

  logic [15:0]                         product_doubled;
  logic [15:0]                         product_next;
  logic                                is_anchor;

  // Doubling a value below 49152 needs only the top bits corrected, because 49152 is 3 << 14.
  function automatic logic [15:0] ticks_double(logic [15:0] value);
    logic [16:0] doubled;
    doubled = {value, 1'b0};
    if (doubled >= TICKS_WRAP) begin
      doubled = doubled - TICKS_WRAP;
    end
    return doubled[15:0];
  endfunction

  // MULTIPLY STEP
  assign product_doubled = ticks_double(product_q);
  assign product_next    = multiplier_q[7] ? ticks_add(product_doubled, period_q) : product_doubled;

  // ANCHOR BLOCK
  assign is_anchor  = syt_valid_q & ~anchored_q & ((dbc_q & dbc_mask_q) == 8'h00);
  assign block_time = is_anchor ? syt_ticks_q : time_q;
  assign ready      = (state_q == TIME_READY);

  // SEQUENCE
  // The first block extends the last anchor of the context by (DBC - anchor DBC) block periods,
  // computed by shift and add over the eight bits of the difference.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= TIME_IDLE;
      index_q         <= '0;
      dbc_q           <= '0;
      dbc_mask_q      <= '0;
      syt_valid_q     <= 1'b0;
      syt_ticks_q     <= '0;
      period_q        <= '0;
      base_valid_q    <= 1'b0;
      base_ticks_q    <= '0;
      multiplier_q    <= '0;
      step_q          <= '0;
      product_q       <= '0;
      time_q          <= '0;
      anchored_q      <= 1'b0;
      pending_ticks_q <= '0;
      pending_dbc_q   <= '0;
    end else begin
      case (state_q)
        TIME_IDLE: begin
          if (start) begin
            index_q      <= start_index;
            dbc_q        <= start_dbc;
            syt_valid_q  <= (start_syt != 16'hFFFF);
            syt_ticks_q  <= syt_to_ticks(start_syt);
            period_q     <= ({1'b0, block_period} >= TICKS_WRAP) ? 16'({1'b0, block_period} - TICKS_WRAP) : block_period;
            base_valid_q <= anchor_valid_q[start_index];
            base_ticks_q <= anchor_ticks_q[start_index];
            multiplier_q <= start_dbc - anchor_dbc_q[start_index];
            for (int i = 0; i < 8; i++) begin
              dbc_mask_q[i] <= (4'(i) < syt_log2);
            end
            step_q       <= '0;
            product_q    <= '0;
            anchored_q   <= 1'b0;
            state_q      <= TIME_MULTIPLY;
          end
        end

        TIME_MULTIPLY: begin
          product_q    <= product_next;
          multiplier_q <= {multiplier_q[6:0], 1'b0};
          step_q       <= step_q + 3'd1;
          if (step_q == 3'd7) begin
            state_q <= TIME_OFFSET;
          end
        end

        TIME_OFFSET: begin
          time_q  <= base_valid_q ? ticks_add(base_ticks_q, product_q) : now_ticks;
          state_q <= TIME_READY;
        end

        default: begin
          if (commit || abort) begin
            state_q <= TIME_IDLE;
          end else if (advance) begin
            time_q <= ticks_add(block_time, period_q);
            dbc_q  <= dbc_q + 8'd1;
            if (is_anchor) begin
              anchored_q      <= 1'b1;
              pending_ticks_q <= syt_ticks_q;
              pending_dbc_q   <= dbc_q;
            end
          end
        end
      endcase
    end
  end

  // ANCHORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor_valid_q <= '0;
    end else begin
      for (int i = 0; i < NUM_CHANNELS; i++) begin
        if (ctx_clear[i]) begin
          anchor_valid_q[i] <= 1'b0;
        end else if (commit && anchored_q && state_q == TIME_READY && index_q == INDEX_BITS'(i)) begin
          anchor_valid_q[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit && anchored_q && state_q == TIME_READY) begin
      anchor_ticks_q[index_q] <= pending_ticks_q;
      anchor_dbc_q[index_q]   <= pending_dbc_q;
    end
  end

endmodule
