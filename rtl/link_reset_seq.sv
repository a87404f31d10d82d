// Soft reset sequence of the link, started from the core.
module link_reset_seq (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic start,
  output logic busy,
  input  logic clk_sys,
  input  logic rst_sys_n,
  output logic link_block,
  output logic link_abort,
  output logic link_reset_n
);

  typedef enum logic [1:0] {
    IDLE,
    BLOCK,
    RESET,
    RELEASE
  } state_t;

  logic       request_toggle_q;
  logic       done_toggle_core;
  logic       request_toggle_sys;
  state_t     state_q;
  logic [2:0] count_q;
  logic       seen_toggle_q;
  logic       done_toggle_q;
  logic       block_q;
  logic       abort_q;
  logic       reset_n_q;

  // CORE SIDE
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      request_toggle_q <= 1'b0;
    else if (start & ~busy)
      request_toggle_q <= ~request_toggle_q;
  end

  sync_2ff u_done_sync (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (done_toggle_q),
    .q    (done_toggle_core)
  );

  assign busy = request_toggle_q ^ done_toggle_core;

  // SYS SIDE
  sync_2ff u_request_sync (
    .clk  (clk_sys),
    .rst_n(rst_sys_n),
    .d    (request_toggle_q),
    .q    (request_toggle_sys)
  );

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      state_q <= IDLE;
      count_q <= '0;
      seen_toggle_q <= 1'b0;
      done_toggle_q <= 1'b0;
      block_q <= 1'b0;
      abort_q <= 1'b0;
      reset_n_q <= 1'b0;
    end else begin
      abort_q <= 1'b0;
      case (state_q)
        IDLE: begin
          reset_n_q <= 1'b1;
          if (request_toggle_sys != seen_toggle_q) begin
            seen_toggle_q <= request_toggle_sys;
            block_q <= 1'b1;
            abort_q <= 1'b1;
            count_q <= 3'd1;
            state_q <= BLOCK;
          end
        end

        BLOCK: begin
          count_q <= count_q - 3'd1;
          if (count_q == 3'd0) begin
            reset_n_q <= 1'b0;
            count_q <= 3'd7;
            state_q <= RESET;
          end
        end

        RESET: begin
          count_q <= count_q - 3'd1;
          if (count_q == 3'd0) begin
            reset_n_q <= 1'b1;
            count_q <= 3'd1;
            state_q <= RELEASE;
          end
        end

        RELEASE: begin
          count_q <= count_q - 3'd1;
          if (count_q == 3'd0) begin
            block_q <= 1'b0;
            done_toggle_q <= ~done_toggle_q;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign link_block = block_q;
  assign link_abort = abort_q;
  assign link_reset_n = reset_n_q;

endmodule
