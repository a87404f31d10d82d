module stream_source
  import piombino_bench::*;
(
  input  wire        clk,
  output logic [7:0] data,
  output logic       valid,
  output logic       start,
  input  wire        ready
);

  typedef struct {
    logic [7:0] value;
    bit start;
    bit last;
    longint key;
  } entry_t;

  entry_t pending[$];
  bit presented = 0;
  bit taken_ready;
  entry_t current;

  // per block, keyed by {ctx, seq}
  realtime tag_time[longint];
  bit complete[longint];
  realtime complete_time[longint];
  int completed[32];                   // blocks completed, by context
  longint bytes_taken = 0;
  longint bytes_refused = 0;

  initial begin
    data = 8'h00;
    valid = 1'b0;
    start = 1'b0;
  end

  function automatic longint key_of(int ctx, int seq);
    return (longint'(ctx) << 32) | longint'(seq);
  endfunction

  function automatic void push_block(int ctx, int seq, int dbs);
    entry_t entry;
    quadlet_t word;
    entry.key = key_of(ctx, seq);
    entry.value = 8'(ctx);
    entry.start = 1;
    entry.last = dbs == 0;
    pending.push_back(entry);
    for (int index = 0; index < dbs; index++) begin
      word = block_quadlet(0, ctx, seq, index);
      for (int part = 3; part >= 0; part--) begin
        entry.value = word[8 * part +: 8];
        entry.start = 0;
        entry.last = index == dbs - 1 && part == 0;
        pending.push_back(entry);
      end
    end
  endfunction

  function automatic void flush();
    pending = {};
    presented = 0;
  endfunction

  function automatic int backlog();
    return pending.size();
  endfunction

  // A byte presented at one falling edge is taken at the next rising edge when ready was high.
  always @(negedge clk) begin
    if (presented && taken_ready) begin
      bytes_taken++;
      if (current.start)
        tag_time[current.key] = $realtime - SYSCLK_HIGH_NS;
      if (current.last) begin
        complete[current.key] = 1;
        complete_time[current.key] = $realtime - SYSCLK_HIGH_NS;
        completed[int'(current.key >> 32)]++;
      end
      presented = 0;
      if (pending.size() > 0)
        void'(pending.pop_front());
    end else if (presented) begin
      bytes_refused++;
    end
    if (!presented && pending.size() > 0) begin
      current = pending[0];
      presented = 1;
    end
    if (presented) begin
      data = current.value;
      start = current.start;
      valid = 1'b1;
    end else begin
      data = 8'h00;
      start = 1'b0;
      valid = 1'b0;
    end
    taken_ready = ready === 1'b1;
  end

endmodule
