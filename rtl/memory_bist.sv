// March C- test of all twelve SRAMs through their BIST ports.
module memory_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_start,        // pulse
  input  logic         bist_inject,       // CONTROL.BIST_INJECT
  output logic         bist_busy,
  output logic         bist_done,         // pulse at the end of a run
  output logic [11:0]  bist_fail_mask,    // held until the next start
  output logic         bist_en,
  output logic [3:0]   itx_bist_sel,
  output logic [3:0]   irx_bist_sel,
  output logic [3:0]   aq_bist_sel,
  output logic         bist_we,
  output logic [8:0]   bist_addr,
  output logic [31:0]  bist_wdata,
  input  logic [127:0] itx_bist_rdata,
  input  logic [127:0] irx_bist_rdata,
  input  logic [127:0] aq_bist_rdata
);

  localparam logic [3:0] LAST_MEMORY = 4'd11;
  localparam logic [3:0] INJECT_MEMORY = 4'd5;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // SEQUENCER STATE
  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_RUN,
    BIST_DRAIN
  } bist_state_t;

  bist_state_t state;
  logic [3:0]  memory;
  logic [2:0]  element;                 // March C- element 0 to 5
  logic [8:0]  address;
  logic        second_op;               // write half of a read-write element
  logic [2:0]  drain_count;
  logic        inject_run;

  // ELEMENT DECODE
  logic [8:0] last_address;
  logic       descending;
  logic       element_read_write;
  logic       op_read;
  logic       read_ones;
  logic       write_ones;
  logic       address_end;
  logic [8:0] next_start;

  assign last_address = (memory < 4'd8) ? 9'd511 : 9'd255;
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign element_read_write = (element != 3'd0) && (element != LAST_ELEMENT);
  assign op_read = (element == LAST_ELEMENT) || (element_read_write && !second_op);
  assign read_ones = (element == 3'd2) || (element == 3'd4);
  assign write_ones = (element == 3'd1) || (element == 3'd3);
  assign address_end = descending ? (address == 9'd0) : (address == last_address);
  assign next_start = (element == 3'd2 || element == 3'd3) ? last_address : 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      memory <= '0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      drain_count <= '0;
      inject_run <= 1'b0;
    end else begin
      case (state)
        BIST_IDLE: begin
          if (bist_start) begin
            state <= BIST_RUN;
            memory <= '0;
            element <= '0;
            address <= '0;
            second_op <= 1'b0;
            inject_run <= bist_inject;
          end
        end

        BIST_RUN: begin
          if (element_read_write && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!address_end) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element != LAST_ELEMENT) begin
              element <= element + 3'd1;
              address <= next_start;
            end else if (memory != LAST_MEMORY) begin
              memory <= memory + 4'd1;
              element <= '0;
              address <= '0;
            end else begin
              state <= BIST_DRAIN;
              drain_count <= '0;
            end
          end
        end

        BIST_DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd5) begin
            state <= BIST_IDLE;
          end
        end

        default: begin
          state <= BIST_IDLE;
        end
      endcase
    end
  end

  // MEMORY PORT OUTPUTS
  logic [11:0] memory_select;

  always_comb begin
    memory_select = '0;
    memory_select[memory] = (state == BIST_RUN);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      itx_bist_sel <= '0;
      irx_bist_sel <= '0;
      aq_bist_sel <= '0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      bist_wdata <= '0;
    end else begin
      bist_en <= (state != BIST_IDLE) || bist_start;
      itx_bist_sel <= memory_select[3:0];
      irx_bist_sel <= memory_select[7:4];
      aq_bist_sel <= memory_select[11:8];
      bist_we <= (state == BIST_RUN) && !op_read;
      bist_addr <= address;
      bist_wdata <= {32{write_ones}};
    end
  end

  // READ CHECK PIPELINE
  // A read on the pins in cycle t returns on the wrapper rdata in cycle t+2. The selected word
  // is registered once more before the compare because the banks sit in the die corners.
  logic [3:0]  check_valid;
  logic [3:0]  check_memory [4];
  logic [2:0]  check_ones;
  logic [31:0] read_word;
  logic [31:0] expected_word;
  logic [31:0] selected_word;
  logic [383:0] all_rdata;

  assign all_rdata = {aq_bist_rdata, irx_bist_rdata, itx_bist_rdata};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_ones <= '0;
      for (int stage = 0; stage < 4; stage++) begin
        check_memory[stage] <= '0;
      end
    end else begin
      check_valid <= {check_valid[2:0], (state == BIST_RUN) && op_read};
      check_ones <= {check_ones[1:0], read_ones};
      check_memory[0] <= memory;
      for (int stage = 1; stage < 4; stage++) begin
        check_memory[stage] <= check_memory[stage - 1];
      end
    end
  end

  always_comb begin
    selected_word = '0;
    for (int index = 0; index < 12; index++) begin
      if (check_memory[2] == index[3:0]) begin
        selected_word = all_rdata[index * 32 +: 32];
      end
    end
  end

  // BIST_INJECT flips bit 0 of the expected word for memory 5 so that a run shows a failure.
  always_ff @(posedge clk) begin
    read_word <= selected_word;
    expected_word <= {{31{check_ones[2]}}, check_ones[2] ^ (inject_run && check_memory[2] == INJECT_MEMORY)};
  end

  // FAILURE MASK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail_mask <= '0;
      bist_done <= 1'b0;
    end else begin
      bist_done <= (state == BIST_DRAIN) && (drain_count == 3'd5);
      if (bist_start && state == BIST_IDLE) begin
        bist_fail_mask <= '0;
      end else if (check_valid[3] && read_word != expected_word) begin
        bist_fail_mask[check_memory[3]] <= 1'b1;
      end
    end
  end

  assign bist_busy = (state != BIST_IDLE);

endmodule
