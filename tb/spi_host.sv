module spi_host
  import piombino_bench::*;
(
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  wire  miso
);

  real cs_high_ns = 50.0;
  int frames = 0;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // One bit: MOSI set in the low phase, MISO sampled 1 ns before the rising edge.
  task automatic shift_bit(logic out_bit, output logic in_bit);
    mosi = out_bit;
    #(SPI_HALF_NS - 1.0);
    in_bit = miso === 1'b1;
    #1.0;
    sck = 1'b1;
    #(SPI_HALF_NS);
  endtask

  task automatic end_frame();
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    frames++;
    #(cs_high_ns);
  endtask

  task automatic shift_word(logic [31:0] out_word, output logic [31:0] in_word, input bit last);
    logic in_bit;
    for (int index = 31; index >= 0; index--) begin
      shift_bit(out_word[index], in_bit);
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
      shift_bit(command[index], in_bit);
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
            shift_word(request.words[index], word, index == request.words.size() - 1);
        end
        FRAME_READ: begin
          for (int index = 0; index < 8; index++) begin
            shift_bit(1'b0, in_bit);
            sck = 1'b0;
          end
          request.words = {};
          for (int index = 0; index < request.count; index++) begin
            shift_word(32'h0, word, index == request.count - 1);
            request.words.push_back(word);
          end
        end
        default: begin
          word = request.words[0];
          for (int index = 31; index > 31 - request.count; index--) begin
            shift_bit(word[index], in_bit);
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
