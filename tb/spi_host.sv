module spi_host
  import piombino_bench::*;
(
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  wire  miso,
  input  wire  miso_driven
);

  real cs_high_ns = 50.0;
  int frames = 0;
  int errors = 0;
  int edges_in_frame = 0;              // rising SCK edges since spi_cs_n fell
  realtime cs_fall_time;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  always @(negedge cs_n) begin
    edges_in_frame = 0;
    cs_fall_time = $realtime;
  end

  always @(posedge sck)
    if (cs_n === 1'b0)
      edges_in_frame++;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: spi host at %0.0f ns: %s", $realtime, message);
  endfunction

  // One bit: MOSI set in the low phase, MISO sampled 1 ns before the rising edge when the bit is used.
  task automatic shift_bit(logic out_bit, bit used, output logic in_bit);
    mosi = out_bit;
    #(SPI_HALF_NS - 1.0);
    in_bit = 1'b0;
    if (used) begin
      // The path from spi_cs_n to the MISO enable is timed over two SCK periods.
      assert (edges_in_frame >= 2)
        else fail($sformatf("MISO sampled at rising SCK edge %0d after spi_cs_n fell", edges_in_frame + 1));
      assert (miso_driven === 1'b1 && (miso === 1'b0 || miso === 1'b1))
        else fail($sformatf("MISO is %s at a sample %0.0f ns after spi_cs_n fell", miso_driven === 1'b1 ? "unknown"
                            : "not driven", $realtime - cs_fall_time));
      in_bit = miso;
    end
    #1.0;
    sck = 1'b1;
    #(SPI_HALF_NS);
  endtask

  task automatic end_frame();
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    frames++;
    #(cs_high_ns - 5.0);
    if (miso_driven !== 1'b0)
      fail("MISO is driven with spi_cs_n high");
    #5.0;
  endtask

  task automatic shift_word(logic [31:0] out_word, bit used, output logic [31:0] in_word, input bit last);
    logic in_bit;
    for (int index = 31; index >= 0; index--) begin
      shift_bit(out_word[index], used, in_bit);
      in_word[index] = in_bit;
      if (index > 0 || !last)
        sck = 1'b0;
    end
  endtask

  task automatic shift_command(bit read, int address);
    logic in_bit;
    logic [15:0] command;
    command = {read, 3'b000, 4'(address >> 8), 8'(address)};
    for (int index = 15; index >= 0; index--) begin
      shift_bit(command[index], 1'b0, in_bit);
      sck = 1'b0;
    end
  endtask

  // REQUESTS
  // Every frame runs in the one server process below, so that callers stay small.
  localparam int FRAME_WRITE = 0;
  localparam int FRAME_READ = 1;
  localparam int FRAME_CUT = 2;

  class frame_request;
    int kind;
    int address;
    int count;
    logic [31:0] words[$];
    bit done;
  endclass

  frame_request requests[$];
  event request_posted;
  event frame_done;

  task automatic write(int address, logic [31:0] words[$]);
    frame_request request;
    request = new();
    request.kind = FRAME_WRITE;
    request.address = address;
    request.words = words;
    requests.push_back(request);
    ->request_posted;
    while (!request.done)
      @(frame_done);
  endtask

  task automatic read(int address, int count, output logic [31:0] words[$]);
    frame_request request;
    request = new();
    request.kind = FRAME_READ;
    request.address = address;
    request.count = count;
    requests.push_back(request);
    ->request_posted;
    while (!request.done)
      @(frame_done);
    words = request.words;
  endtask

  // Frame cut after a number of data bits, with CS raised in the low phase.
  task automatic write_cut(int address, logic [31:0] word, int data_bits);
    frame_request request;
    request = new();
    request.kind = FRAME_CUT;
    request.address = address;
    request.count = data_bits;
    request.words = '{word};
    requests.push_back(request);
    ->request_posted;
    while (!request.done)
      @(frame_done);
  endtask

  initial begin
    frame_request request;
    logic in_bit;
    logic [31:0] word;
    forever begin
      while (requests.size() == 0)
        @(request_posted);
      request = requests.pop_front();
      cs_n = 1'b0;
      shift_command(request.kind == FRAME_READ, request.address);
      case (request.kind)
        FRAME_WRITE: begin
          foreach (request.words[index])
            shift_word(request.words[index], 1'b0, word, index == request.words.size() - 1);
        end
        FRAME_READ: begin
          for (int index = 0; index < 8; index++) begin
            shift_bit(1'b0, 1'b1, in_bit);
            if (in_bit !== 1'b0)
              fail($sformatf("MISO is 1 in bit %0d of the turnaround byte", index));
            sck = 1'b0;
          end
          request.words = {};
          for (int index = 0; index < request.count; index++) begin
            shift_word(32'h0, 1'b1, word, index == request.count - 1);
            request.words.push_back(word);
          end
        end
        default: begin
          word = request.words[0];
          for (int index = 31; index > 31 - request.count; index--) begin
            shift_bit(word[index], 1'b0, in_bit);
            sck = 1'b0;
          end
          #(SPI_HALF_NS / 2);
        end
      endcase
      end_frame();
      request.done = 1;
      ->frame_done;
    end
  end

endmodule
