package piombino_bench;

  typedef logic [7:0] octet_t;
  typedef logic [31:0] quadlet_t;

  // TIME BASE
  localparam real SYSCLK_HIGH_NS = 10.172;
  localparam real SYSCLK_LOW_NS = 10.173;
  localparam real SYSCLK_NS = 20.345;
  localparam real TICK_NS = 40.690;
  localparam real SPI_HALF_NS = 25.0;
  localparam int TICKS_PER_CYCLE = 3072;
  localparam int TICK_WRAP = 49152;
  localparam real CYCLE_NS = 125000.0;

  // SPEEDS
  localparam int S100 = 0;
  localparam int S200 = 1;
  localparam int S400 = 2;

  // LREQ TYPES
  localparam int REQ_IMM = 0;
  localparam int REQ_ISO = 1;
  localparam int REQ_PRI = 2;
  localparam int REQ_FAIR = 3;
  localparam int REQ_READ = 4;
  localparam int REQ_WRITE = 5;

  // ACK CODES
  localparam int ACK_NONE = -1;
  localparam int ACK_COMPLETE = 4'h1;
  localparam int ACK_PENDING = 4'h2;
  localparam int ACK_BUSY_X = 4'h4;
  localparam int ACK_BUSY_A = 4'h5;
  localparam int ACK_BUSY_B = 4'h6;
  localparam int ACK_DATA_ERROR = 4'hD;
  localparam int ACK_TYPE_ERROR = 4'hE;

  // REGISTERS
  localparam int REG_ID = 12'h000;
  localparam int REG_CONTROL = 12'h001;
  localparam int REG_STATUS = 12'h002;
  localparam int REG_IRQ_MASK = 12'h003;
  localparam int REG_NODE_ID = 12'h004;
  localparam int REG_CYCLE_TIME = 12'h005;
  localparam int REG_PHY_ACCESS = 12'h006;
  localparam int REG_BIST_RESULT = 12'h007;
  localparam int REG_TX_REQ_DATA = 12'h008;
  localparam int REG_TX_REQ_COMMIT = 12'h009;
  localparam int REG_TX_RSP_DATA = 12'h00A;
  localparam int REG_TX_RSP_COMMIT = 12'h00B;
  localparam int REG_TX_STATUS = 12'h00C;
  localparam int REG_RX_REQ_DATA = 12'h010;
  localparam int REG_RX_REQ_STATUS = 12'h011;
  localparam int REG_RX_RSP_DATA = 12'h012;
  localparam int REG_RX_RSP_STATUS = 12'h013;
  localparam int REG_ERROR_COUNT = 12'h014;
  localparam int REG_CONTEXT = 12'h100;

  localparam logic [31:0] CHIP_ID = 32'h1394_0A01;

  // CONTROL BITS
  localparam logic [31:0] CONTROL_LINK_ENABLE = 32'h001;
  localparam logic [31:0] CONTROL_CYCLE_MASTER = 32'h002;
  localparam logic [31:0] CONTROL_LINK_RESET = 32'h004;
  localparam logic [31:0] CONTROL_ISO_RESET = 32'h008;
  localparam logic [31:0] CONTROL_LPS = 32'h010;
  localparam logic [31:0] CONTROL_TIMER_ENABLE = 32'h020;
  localparam logic [31:0] CONTROL_BIST_START = 32'h100;
  localparam logic [31:0] CONTROL_BIST_INJECT = 32'h200;
  localparam logic [31:0] CONTROL_RESET_VALUE = 32'h030;

  // STATUS BITS
  localparam int STATUS_LINKON = 0;
  localparam int STATUS_RX_REQ = 1;
  localparam int STATUS_RX_RSP = 2;
  localparam int STATUS_TX_DONE = 3;
  localparam int STATUS_HEADER_CRC_ERROR = 4;
  localparam int STATUS_DATA_CRC_ERROR = 5;
  localparam int STATUS_CYCLE_LOST = 6;
  localparam int STATUS_BIST_DONE = 7;
  localparam int STATUS_BIST_FAIL = 8;
  localparam int STATUS_BUS_RESET = 9;
  localparam int STATUS_PHY_REG_DONE = 10;
  localparam int STATUS_TX_ERROR = 11;

  localparam logic [15:0] BENCH_NODE_ID = 16'hFFC1;
  localparam logic [15:0] CHIP_NODE_ID = 16'hFFC2;
  localparam logic [15:0] OTHER_NODE_ID = 16'hFFC7;
  localparam logic [15:0] BROADCAST_ID = 16'hFFFF;

  // CHANNEL CONTEXT
  typedef struct {
    bit enable;
    bit direction;
    bit port;
    int channel;
    int speed;
    int sy;
    int max_blocks;
    int bank;
    int base;
    int size;
    int sid;
    int dbs;
    int fn;
    int qpc;
    bit sph;
    int dbc;
    int fmt;
    int fdf;
    int syt_log2;
    int transfer_delay;
    int block_period;
  } context_t;

  function automatic logic [31:0] context_control_word(context_t c);
    logic [31:0] word;
    word = '0;
    word[0] = c.enable;
    word[1] = c.direction;
    word[2] = c.port;
    word[13:8] = 6'(c.channel);
    word[17:16] = 2'(c.speed);
    word[23:20] = 4'(c.sy);
    word[31:24] = 8'(c.max_blocks);
    return word;
  endfunction

  function automatic logic [31:0] context_region_word(context_t c);
    logic [31:0] word;
    word = '0;
    word[1:0] = 2'(c.bank);
    word[12:4] = 9'(c.base);
    word[25:16] = 10'(c.size);
    return word;
  endfunction

  function automatic logic [31:0] context_cip0_word(context_t c);
    logic [31:0] word;
    word = '0;
    word[5:0] = 6'(c.sid);
    word[15:8] = 8'(c.dbs);
    word[17:16] = 2'(c.fn);
    word[20:18] = 3'(c.qpc);
    word[21] = c.sph;
    word[31:24] = 8'(c.dbc);
    return word;
  endfunction

  function automatic logic [31:0] context_cip1_word(context_t c);
    logic [31:0] word;
    word = '0;
    word[5:0] = 6'(c.fmt);
    word[15:8] = 8'(c.fdf);
    word[19:16] = 4'(c.syt_log2);
    return word;
  endfunction

  function automatic logic [31:0] context_timing_word(context_t c);
    return {16'(c.block_period), 16'(c.transfer_delay)};
  endfunction

  function automatic context_t default_context();
    context_t c;
    c.enable = 1'b0;
    c.direction = 1'b0;
    c.port = 1'b0;
    c.channel = 0;
    c.speed = S400;
    c.sy = 0;
    c.max_blocks = 16;
    c.bank = 0;
    c.base = 0;
    c.size = 256;
    c.sid = 2;
    c.dbs = 8;
    c.fn = 0;
    c.qpc = 0;
    c.sph = 1'b0;
    c.dbc = 0;
    c.fmt = 6'h10;
    c.fdf = 8'h02;
    c.syt_log2 = 3;
    c.transfer_delay = 1500;
    c.block_period = 384;
    return c;
  endfunction

  typedef struct {
    int ctx;
    realtime time_ns;
    quadlet_t words[$];
  } output_block_t;

  // STREAM DATA PATTERN
  function automatic quadlet_t block_quadlet(int direction, int ctx, int seq, int index);
    quadlet_t head;
    quadlet_t mix;
    head = {3'(direction), 5'(ctx), 24'(seq)};
    if (index == 0)
      return head;
    mix = head ^ (32'h9E37_79B9 * 32'(index));
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    return mix;
  endfunction

  // CYCLE TIME
  function automatic longint ticks_at(realtime t);
    return longint'($floor(t / TICK_NS));
  endfunction

  function automatic logic [31:0] cycle_time_of_ticks(longint ticks);
    longint offset;
    longint count;
    longint seconds;
    offset = ticks % 3072;
    count = (ticks / 3072) % 8000;
    seconds = (ticks / (3072 * 8000)) % 128;
    return {7'(seconds), 13'(count), 12'(offset)};
  endfunction

  function automatic longint cycle_number_of_ticks(longint ticks);
    return ticks / 3072;
  endfunction

  function automatic int signed_ticks_difference(longint a, longint b);
    longint diff;
    diff = (a - b) % TICK_WRAP;
    if (diff < 0)
      diff += TICK_WRAP;
    if (diff >= TICK_WRAP / 2)
      diff -= TICK_WRAP;
    return int'(diff);
  endfunction

  // MODEL HOOKS
  function automatic quadlet_t crc_of(quadlet_t words[$]);
    return piombino_model::packet_crc(words);
  endfunction

  function automatic logic [15:0] syt_of_ticks(longint ticks);
    return piombino_model::ticks_to_syt(16'(ticks % TICK_WRAP));
  endfunction

  function automatic int ticks_of_syt(logic [15:0] syt);
    return int'(piombino_model::syt_to_ticks(syt));
  endfunction

  function automatic int transmit_fdf(context_t c, int blocks);
    return int'(piombino_model::transmit_fdf(6'(c.fmt), 8'(c.fdf), blocks));
  endfunction

  // BUS PACKET
  class bus_packet;
    octet_t bytes[$];
    int speed;
    int request;
    int ack_sent;
    int ack_received;
    int data_on;
    bit truncated;
    bit expect_ack;
    bit done;
    longint first_cycle;
    longint last_cycle;
    realtime start_time;
    realtime end_time;

    function new();
      speed = S400;
      request = REQ_ISO;
      ack_sent = ACK_NONE;
      ack_received = ACK_NONE;
      data_on = 1;
      truncated = 0;
      expect_ack = 0;
      done = 0;
    endfunction

    function void add_quadlet(quadlet_t value);
      bytes.push_back(value[31:24]);
      bytes.push_back(value[23:16]);
      bytes.push_back(value[15:8]);
      bytes.push_back(value[7:0]);
    endfunction

    function int quadlets();
      return bytes.size() / 4;
    endfunction

    function quadlet_t quadlet(int index);
      if (4 * index + 3 >= bytes.size())
        return 32'hDEAD_DEAD;
      return {bytes[4 * index], bytes[4 * index + 1], bytes[4 * index + 2], bytes[4 * index + 3]};
    endfunction

    function int tcode();
      if (bytes.size() < 4)
        return -1;
      return int'(bytes[3][7:4]);
    endfunction

    function int destination();
      if (bytes.size() < 4)
        return -1;
      return int'({bytes[0], bytes[1]});
    endfunction
  endclass

endpackage
