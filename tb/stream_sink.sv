module stream_sink
  import piombino_bench::*;
(
  input wire       clk,
  input wire [7:0] data,
  input wire       valid,
  input wire       start
);

  int block_bytes[32];                  // DBS x 4 of each receive context
  output_block_t blocks[$];
  bit open = 0;
  bit gap_reported = 0;
  int gaps = 0;
  int expected = 0;
  logic [7:0] assembly[$];
  int errors = 0;
  bit reset_window = 0;
  bit scan_mode = 0;                   // the data pads carry scan outputs
  bit armed = 0;                       // set once the chip reset has acted
  output_block_t current;
  bit logging = 0;                     // every byte with valid goes to byte_log
  logic [8:0] byte_log[$];             // {start, data}

  function automatic void fail(string message);
    if (scan_mode)
      return;
    errors++;
    $display("BENCH FAIL: %m at %0.0f ns: %s", $realtime, message);
  endfunction

  function automatic void finish_block();
    quadlet_t word;
    current.words = {};
    for (int index = 0; index + 3 < assembly.size(); index += 4) begin
      word = {assembly[index], assembly[index + 1], assembly[index + 2], assembly[index + 3]};
      current.words.push_back(word);
    end
    blocks.push_back(current);
    open = 0;
  endfunction

  always @(negedge clk) begin
    if (!armed) begin
      open = 0;
    end else if (valid === 1'b1) begin
      if (start === 1'b1) begin
        if (open && !reset_window)
          fail($sformatf("block of context %0d cut after %0d of %0d bytes", current.ctx, assembly.size(), expected));
        open = 1;
        gap_reported = 0;
        current.ctx = int'(data[4:0]);
        current.time_ns = $realtime - SYSCLK_HIGH_NS;
        expected = block_bytes[current.ctx];
        assembly = {};
        if (data[7:5] != 3'b000)
          fail($sformatf("tag byte %02h has bits 7:5 set", data));
        if (expected == 0) begin
          fail($sformatf("block for context %0d, which has no output", current.ctx));
          open = 0;
        end
      end else if (!open) begin
        if (!reset_window)
          fail("data byte outside a block");
      end else begin
        assembly.push_back(data);
        if (assembly.size() == expected)
          finish_block();
      end
    end else if (open && !gap_reported) begin
      // The block stays open so that its data and release time are still checked.
      gaps++;
      gap_reported = 1;
      if (!reset_window)
        fail($sformatf("gap inside the block of context %0d after %0d bytes", current.ctx, assembly.size()));
    end
  end

  always @(negedge clk)
    if (armed && logging && valid === 1'b1)
      byte_log.push_back({start === 1'b1, data});

  // A chip reset (rst_n) ends the block on the port, whose other bytes never come.
  function automatic void flush();
    open = 0;
  endfunction

endmodule
