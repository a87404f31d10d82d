// Shared constants, CRC-32 steps and tick arithmetic.
package piombino_pkg;

  // SIZES
  localparam int MAX_CHANNELS = 32;
  localparam int TICKS_PER_CYCLE = 3072;
  localparam int TICKS_MODULO = 49152;   // 16 cycles, 2 ms

  // TRANSACTION CODES
  localparam logic [3:0] TCODE_WRITE_QUADLET = 4'h0;
  localparam logic [3:0] TCODE_WRITE_BLOCK = 4'h1;
  localparam logic [3:0] TCODE_WRITE_RESPONSE = 4'h2;
  localparam logic [3:0] TCODE_READ_QUADLET = 4'h4;
  localparam logic [3:0] TCODE_READ_BLOCK = 4'h5;
  localparam logic [3:0] TCODE_READ_QUADLET_RESPONSE = 4'h6;
  localparam logic [3:0] TCODE_READ_BLOCK_RESPONSE = 4'h7;
  localparam logic [3:0] TCODE_CYCLE_START = 4'h8;
  localparam logic [3:0] TCODE_LOCK_REQUEST = 4'h9;
  localparam logic [3:0] TCODE_ISOCHRONOUS = 4'hA;
  localparam logic [3:0] TCODE_LOCK_RESPONSE = 4'hB;

  // ACK CODES
  localparam logic [3:0] ACK_COMPLETE = 4'h1;
  localparam logic [3:0] ACK_PENDING = 4'h2;
  localparam logic [3:0] ACK_BUSY_X = 4'h4;
  localparam logic [3:0] ACK_BUSY_A = 4'h5;
  localparam logic [3:0] ACK_BUSY_B = 4'h6;
  localparam logic [3:0] ACK_DATA_ERROR = 4'hD;
  localparam logic [3:0] ACK_TYPE_ERROR = 4'hE;

  // PACKET FIFO TAGS
  localparam logic [1:0] TAG_MIDDLE = 2'b00;
  localparam logic [1:0] TAG_FIRST = 2'b01;
  localparam logic [1:0] TAG_LAST = 2'b10;
  localparam logic [1:0] TAG_MARKER = 2'b11;

  // CRC-32
  localparam logic [31:0] CRC32_POLYNOMIAL = 32'h04C1_1DB7;
  localparam logic [31:0] CRC32_PRESET = 32'hFFFF_FFFF;

  function automatic logic [31:0] crc32_quadlet(logic [31:0] crc, logic [31:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 31; i >= 0; i--) begin
      if (value[31] ^ data[i])
        value = {value[30:0], 1'b0} ^ CRC32_POLYNOMIAL;
      else
        value = {value[30:0], 1'b0};
    end
    crc32_quadlet = value;
  endfunction

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 7; i >= 0; i--) begin
      if (value[31] ^ data[i])
        value = {value[30:0], 1'b0} ^ CRC32_POLYNOMIAL;
      else
        value = {value[30:0], 1'b0};
    end
    crc32_byte = value;
  endfunction

  // TICKS AND SYT
  // A tick count splits into a cycle number (ticks / 3072) and an offset. The quotient is found from
  // ticks[15:10] / 3, because 3072 = 3 * 1024.
  function automatic logic [15:0] ticks_to_syt(logic [15:0] ticks);
    logic [5:0] upper;
    logic [3:0] count;
    logic [1:0] remainder;
    upper = ticks[15:10];
    count = 4'd0;
    for (int k = 1; k < 16; k++) begin
      if (upper >= 6'(3 * k))
        count = 4'(k);
    end
    remainder = 2'(upper - 6'({count, 1'b0} + count));
    ticks_to_syt = {count, remainder, ticks[9:0]};
  endfunction

  // The offset field must be below 3072, as on the bus.
  function automatic logic [15:0] syt_to_ticks(logic [15:0] syt);
    logic [5:0] upper;
    upper = 6'({syt[15:12], 1'b0}) + 6'(syt[15:12]);
    syt_to_ticks = {upper, 10'd0} + {4'd0, syt[11:0]};
  endfunction

  function automatic logic [15:0] ticks_add(logic [15:0] a, logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= 17'(TICKS_MODULO))
      sum = sum - 17'(TICKS_MODULO);
    ticks_add = sum[15:0];
  endfunction

  function automatic logic [15:0] ticks_sub(logic [15:0] a, logic [15:0] b);
    logic [16:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    if (a < b)
      difference = difference + 17'(TICKS_MODULO);
    ticks_sub = difference[15:0];
  endfunction

endpackage
