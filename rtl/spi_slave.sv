// SPI mode 0 slave shift register and bit counter.
module spi_slave (
  input  logic        clk,                // spi_sck
  input  logic        rst_n,              // chip reset, word and toggle flops only
  input  logic        rst_frame_n,        // chip reset pad, ends the frame
  input  logic        rst_spi_n,          // frame reset, bit counter and shift registers
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso_out,
  output logic        spi_miso_oe,
  output logic [31:0] spi_word,           // completed command or write word, held
  output logic        spi_word_command,   // spi_word holds the command and address
  output logic        spi_word_toggle,
  output logic        spi_load_toggle,    // a read word was loaded for shifting out
  input  logic [31:0] spi_read_data       // core side, held between loads
);

  // FRAME STATE
  logic [4:0]  bit_count;
  logic        header_done;
  logic        frame_read;
  logic [30:0] shift_in;
  logic [31:0] shift_out;

  logic word_end;
  logic frame_start;
  logic frame_live;
  logic header_end;
  logic write_end;
  logic load_point;

  // The counter wraps every 32 bits. The header ends on bit 16, write words on bits 48, 80 and
  // so on (count 15), and read words are loaded on bits 24, 56 and so on (count 23).
  assign word_end = (bit_count == 5'd15);
  assign frame_start = (bit_count == 5'd0) & ~header_done;
  assign header_end = word_end & ~header_done;
  assign write_end = word_end & header_done & ~frame_read & frame_live;
  assign load_point = (bit_count == 5'd23) & header_done & frame_read & frame_live;

  // FRAME CUT
  // rst_n clears frame_live and the first SCK edge of a frame sets it, so that a chip reset in
  // the middle of a frame ends the frame and its remaining words are ignored. frame_live takes
  // the pad reset without a synchronizer, because SCK may run while rst_n rises. Its D input then
  // equals the reset value, and the next frame starts after rst_n has risen.
  always_ff @(posedge clk or negedge rst_frame_n) begin
    if (!rst_frame_n) begin
      frame_live <= 1'b0;
    end else if (frame_start) begin
      frame_live <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      bit_count <= '0;
      header_done <= 1'b0;
      frame_read <= 1'b0;
      shift_in <= '0;
    end else begin
      bit_count <= bit_count + 5'd1;
      shift_in <= {shift_in[29:0], spi_mosi};
      if (header_end) begin
        header_done <= 1'b1;
        frame_read <= shift_in[14];
      end
    end
  end

  // MISO SHIFT
  // MISO is launched on the rising edge and sampled by the host on the next one, so a word is
  // loaded on the last edge of the byte or word before it.
  always_ff @(posedge clk or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      shift_out <= '0;
    end else if (load_point) begin
      shift_out <= spi_read_data;
    end else begin
      shift_out <= {shift_out[30:0], 1'b0};
    end
  end

  assign spi_miso_out = shift_out[31];
  assign spi_miso_oe = ~spi_cs_n;

  // COMPLETED WORDS
  // These flops are not cleared by spi_cs_n, so a word survives the host raising CS right after
  // its last edge while the core is still synchronizing the toggle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_word <= '0;
      spi_word_command <= 1'b0;
      spi_word_toggle <= 1'b0;
      spi_load_toggle <= 1'b0;
    end else begin
      if (header_end && frame_live) begin
        spi_word <= {16'd0, shift_in[14:0], spi_mosi};
        spi_word_command <= 1'b1;
        spi_word_toggle <= ~spi_word_toggle;
      end else if (write_end) begin
        spi_word <= {shift_in, spi_mosi};
        spi_word_command <= 1'b0;
        spi_word_toggle <= ~spi_word_toggle;
      end
      if (load_point) begin
        spi_load_toggle <= ~spi_load_toggle;
      end
    end
  end

endmodule
