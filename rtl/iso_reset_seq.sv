// Self-timed soft reset sequence of the isochronous engines.
module iso_reset_seq (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic hold_reset,               // a BIST run, which overwrites the engines' memories
  input  logic held,                     // stream inputs and isochronous transmit stopped, synchronized
  output logic busy,
  output logic iso_hold,
  output logic iso_block,
  output logic iso_abort,
  output logic iso_reset_n
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_HELD,
    BLOCK,
    RESET,
    RELEASE,
    WAIT_RELEASE
  } state_t;

  state_t     state_q;
  logic [3:0] count_q;
  logic       hold_q;
  logic       block_q;
  logic       abort_q;
  logic       reset_n_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      count_q <= '0;
      hold_q <= 1'b0;
      block_q <= 1'b0;
      abort_q <= 1'b0;
      reset_n_q <= 1'b0;
    end else begin
      abort_q <= 1'b0;
      case (state_q)
        IDLE: begin
          reset_n_q <= 1'b1;
          if (start || hold_reset) begin
            hold_q <= 1'b1;
            state_q <= WAIT_HELD;
          end
        end

        WAIT_HELD: begin
          if (held) begin
            block_q <= 1'b1;
            abort_q <= 1'b1;
            count_q <= 4'd1;
            state_q <= BLOCK;
          end
        end

        // The engines stay blocked to the end of a BIST run and are reset after it, so that no region
        // count or pointer describes data the run has overwritten. The reset must wait, because the
        // bank wrappers' read registers take it too.
        BLOCK: begin
          if (count_q != 4'd0) begin
            count_q <= count_q - 4'd1;
          end else if (!hold_reset) begin
            reset_n_q <= 1'b0;
            count_q <= 4'd15;
            state_q <= RESET;
          end
        end

        RESET: begin
          count_q <= count_q - 4'd1;
          if (count_q == 4'd0) begin
            reset_n_q <= 1'b1;
            count_q <= 4'd1;
            state_q <= RELEASE;
          end
        end

        RELEASE: begin
          count_q <= count_q - 4'd1;
          if (count_q == 4'd0) begin
            block_q <= 1'b0;
            hold_q <= 1'b0;
            state_q <= WAIT_RELEASE;
          end
        end

        WAIT_RELEASE: begin
          if (!held)
            state_q <= IDLE;
        end

        default: state_q <= IDLE;
      endcase
    end
  end

  assign busy = (state_q != IDLE);
  assign iso_hold = hold_q;
  assign iso_block = block_q;
  assign iso_abort = abort_q;
  assign iso_reset_n = reset_n_q;

endmodule
