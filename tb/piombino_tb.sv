module piombino_tb;
  import piombino_bench::*;

  // PADS
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire phy_sysclk;
  wire [1:0] phy_ctl;
  wire [7:0] phy_d;
  wire phy_lreq;
  wire phy_lps;
  wire phy_linkon;
  wire [7:0] sin0_data;
  wire sin0_valid;
  wire sin0_start;
  wire sin0_ready;
  wire [7:0] sin1_data;
  wire sin1_valid;
  wire sin1_start;
  wire sin1_ready;
  wire spi_sck;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  wire spi_miso_driven;
  wire spi_irq_n;
  wire [7:0] sout0_data;
  wire sout0_valid;
  wire sout0_start;
  wire [7:0] sout1_data;
  wire sout1_valid;
  wire sout1_start;

  piombino dut (
    .phy_sysclk (phy_sysclk),
    .phy_ctl    (phy_ctl),
    .phy_d      (phy_d),
    .phy_lreq   (phy_lreq),
    .phy_lps    (phy_lps),
    .phy_linkon (phy_linkon),
    .sin0_data  (sin0_data),
    .sin0_valid (sin0_valid),
    .sin0_start (sin0_start),
    .sin0_ready (sin0_ready),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .spi_irq_n  (spi_irq_n),
    .sin1_data  (sin1_data),
    .sin1_valid (sin1_valid),
    .sin1_start (sin1_start),
    .sin1_ready (sin1_ready),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .sout0_data (sout0_data),
    .sout0_valid(sout0_valid),
    .sout0_start(sout0_start),
    .sout1_data (sout1_data),
    .sout1_valid(sout1_valid),
    .sout1_start(sout1_start)
  );

  phy_model phy (
    .sysclk(phy_sysclk),
    .ctl   (phy_ctl),
    .d     (phy_d),
    .lreq  (phy_lreq),
    .lps   (phy_lps),
    .linkon(phy_linkon)
  );

  // The pad's drive is decoded here because z does not survive a module port in Verilator.
  assign spi_miso_driven = spi_miso !== 1'bz;

  spi_host spi (
    .sck        (spi_sck),
    .cs_n       (spi_cs_n),
    .mosi       (spi_mosi),
    .miso       (spi_miso),
    .miso_driven(spi_miso_driven)
  );

  // SCAN DRIVE
  // In test mode the low four data bits of each stream input carry scan data from the bench.
  wire [7:0] source0_data;
  wire [7:0] source1_data;
  bit scan_drive = 0;
  logic [3:0] scan_in0 = 4'h0;
  logic [3:0] scan_in1 = 4'h0;

  assign sin0_data = scan_drive ? {source0_data[7:4], scan_in0} : source0_data;
  assign sin1_data = scan_drive ? {source1_data[7:4], scan_in1} : source1_data;

  stream_source source0 (
    .clk  (phy_sysclk),
    .data (source0_data),
    .valid(sin0_valid),
    .start(sin0_start),
    .ready(sin0_ready)
  );

  stream_source source1 (
    .clk  (phy_sysclk),
    .data (source1_data),
    .valid(sin1_valid),
    .start(sin1_start),
    .ready(sin1_ready)
  );

  stream_sink sink0 (
    .clk  (phy_sysclk),
    .data (sout0_data),
    .valid(sout0_valid),
    .start(sout0_start)
  );

  stream_sink sink1 (
    .clk  (phy_sysclk),
    .data (sout1_data),
    .valid(sout1_valid),
    .start(sout1_start)
  );

  // CORE CLOCK
  real core_period_ns = 8.680;
  bit core_clock_hold = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = core_clock_hold ? 1'b0 : ~core_clk;
    end
  end

  // ERRORS AND WATCHDOG
  int errors = 0;
  string test_name = "workload";
  real watchdog_ns = 3000000.0;
  int seed = 1;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL: at %0.0f ns: %s", $realtime, message);
    if (errors > 40)
      finish_test();
  endtask

  function automatic int total_errors();
    return errors + phy.errors + spi.errors + sink0.errors + sink1.errors;
  endfunction

  task automatic finish_test();
    int total;
    total = total_errors();
    $display("%s: %0d errors, %0.0f ns simulated", test_name, total, $realtime);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    while ($realtime < watchdog_ns)
      #(100000.0);
    fail($sformatf("watchdog expired in test %s", test_name));
    finish_test();
  end

  task automatic note(string message);
    $display("[%0.0f ns] %s", $realtime, message);
  endtask

  task automatic wait_done(bus_packet packet);
    while (!packet.done)
      @(phy.packet_done);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge phy_sysclk);
  endtask

  task automatic wait_cycle_starts(int count);
    repeat (count) @(phy.cycle_start_done);
  endtask

  // REGISTER ACCESS
  logic [31:0] control = CONTROL_RESET_VALUE;
  task automatic reg_write(int address, logic [31:0] value);
    logic [31:0] words[$];
    words = '{value};
    spi.write(address, words);
  endtask

  task automatic reg_read(int address, output logic [31:0] value);
    logic [31:0] words[$];
    spi.read(address, 1, words);
    value = words[0];
  endtask

  task automatic expect_reg(int address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, value,
                     expected, mask));
  endtask

  task automatic set_control(logic [31:0] value);
    control = value;
    reg_write(REG_CONTROL, value);
  endtask

  task automatic wait_control_clear(logic [31:0] bits, real limit_ns, string what);
    logic [31:0] value;
    realtime begin_time;
    begin_time = $realtime;
    do begin
      reg_read(REG_CONTROL, value);
      if ($realtime - begin_time > limit_ns) begin
        fail($sformatf("%s: CONTROL %08h still busy", what, value));
        return;
      end
    end while ((value & bits) != 0);
  endtask

  task automatic clear_status();
    reg_write(REG_STATUS, 32'h0000_0FFF);
  endtask

  task automatic expect_status_bit(int bit_index, bit expected, string what);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (value[bit_index] !== expected)
      fail($sformatf("%s: STATUS bit %0d is %0b (STATUS %08h)", what, bit_index, value[bit_index], value));
  endtask

  task automatic phy_access(bit write, int address, int data, output logic [31:0] result);
    realtime begin_time;
    reg_write(REG_PHY_ACCESS, {~write, write, 2'b00, 4'(address), 16'h0000, 8'(data)});
    begin_time = $realtime;
    do begin
      reg_read(REG_PHY_ACCESS, result);
      if ($realtime - begin_time > 60000.0) begin
        fail($sformatf("PHY register access to %0d stays busy", address));
        return;
      end
    end while (result[31]);
  endtask

  // CONTEXTS
  context_t contexts[32];

  function automatic int context_address(int n, int k);
    return REG_CONTEXT + 8 * n + k;
  endfunction

  task automatic configure_context(int n, context_t c);
    logic [31:0] words[$];
    contexts[n] = c;
    contexts[n].enable = 1'b0;
    words = '{context_region_word(c), context_cip0_word(c), context_cip1_word(c), context_timing_word(c)};
    spi.write(context_address(n, 1), words);
    reg_write(context_address(n, 5), 32'h0);
    if (c.direction) begin
      if (c.port)
        sink1.block_bytes[n] = 4 * c.dbs;
      else
        sink0.block_bytes[n] = 4 * c.dbs;
    end
    tx_next_dbc[n] = -1;
    tx_last_seq[n] = -1;
    rx_last_out[n] = -1;
    if (c.enable)
      enable_context(n, 1);
  endtask

  task automatic enable_context(int n, bit enable);
    contexts[n].enable = enable;
    reg_write(context_address(n, 0), context_control_word(contexts[n]));
  endtask

  function automatic int find_tx_context(int channel);
    for (int n = 0; n < 32; n++)
      if ((contexts[n].enable || disable_grace[n]) && !contexts[n].direction && contexts[n].channel == channel)
        return n;
    return -1;
  endfunction

  // CHANGES WHILE ENABLED
  context_t contexts_before[32];       // settings before a write to an enabled context
  bit reconfigure_open[32];
  int packets_before_settings[32];
  int dbc_written[32];                 // DBC written by the host and not seen yet, else -1
  int packets_before_dbc[32];
  bit disable_grace[32];               // a disabled context may still end the packet it had

  function automatic bit packet_matches(bus_packet packet, context_t c);
    quadlet_t q0;
    quadlet_t cip0;
    quadlet_t cip1;
    int blocks;
    q0 = packet.quadlet(0);
    cip0 = packet.quadlet(2);
    cip1 = packet.quadlet(3);
    blocks = c.dbs > 0 ? ((int'(q0[31:16]) + 3) / 4 - 2) / c.dbs : 0;
    return int'(q0[3:0]) == c.sy && packet.speed == c.speed && int'(cip0[29:24]) == c.sid
           && int'(cip0[15:14]) == c.fn && int'(cip0[13:11]) == c.qpc && cip0[10] == c.sph
           && int'(cip1[29:24]) == c.fmt && int'(cip1[23:16]) == transmit_fdf(c, blocks);
  endfunction

  // TRANSMIT SCOREBOARD
  localparam real ROUND_MARGIN_NS = 3000.0;  // boundary to round start, with the stream port latency
  int tx_next_dbc[32];
  int tx_last_seq[32];
  int tx_packets[32];
  int tx_blocks[32];
  int tx_cycle_packets[32];
  int tx_empty_packets = 0;
  int tx_truncated = 0;
  bit tx_loss_window = 0;
  bit tx_cycle_check = 0;
  bit syt_reference_valid = 0;
  int syt_reference = 0;
  int syt_checks = 0;
  int tx_source_seq[32];
  int tx_loss_until[32];
  real tx_block_interval_ns[32];
  realtime tx_next_due[32];
  int tx_block_limit[32];
  realtime tx_last_start[32];

  // PACKET RECORDS
  typedef struct {
    realtime start_time;
    int dbc;
    int blocks;
    quadlet_t cip1;
    int anchor;                        // sequence number of the SYT block, else -1
    int syt_offset;                    // SYT against arrival plus TRANSFER_DELAY, in ticks
  } tx_record_t;
  tx_record_t tx_records[32][$];
  bit tx_recording[32];

  function automatic bit block_sent(int ctx, int seq);
    longint key;
    key = (longint'(ctx) << 32) | longint'(seq);
    if (contexts[ctx].port)
      return source1.complete.exists(key);
    return source0.complete.exists(key);
  endfunction

  function automatic bit block_done_before(int ctx, int seq, realtime moment);
    longint key;
    key = (longint'(ctx) << 32) | longint'(seq);
    if (contexts[ctx].port)
      return source1.complete.exists(key) && source1.complete_time[key] < moment;
    return source0.complete.exists(key) && source0.complete_time[key] < moment;
  endfunction

  function automatic realtime block_tag_time(int ctx, int seq);
    longint key;
    key = (longint'(ctx) << 32) | longint'(seq);
    if (contexts[ctx].port)
      return source1.tag_time[key];
    return source0.tag_time[key];
  endfunction

  task automatic check_iso_packet(bus_packet packet);
    quadlet_t q0;
    quadlet_t data[$];
    quadlet_t header[$];
    quadlet_t cip0;
    quadlet_t cip1;
    int length;
    int words;
    int n;
    int blocks;
    int dbc;
    int seq;
    int interval;
    int anchor;
    int difference;
    longint expected_ticks;
    realtime boundary;
    context_t c;

    if (packet.truncated || packet.bytes.size() < 16 || packet.bytes.size() % 4 != 0) begin
      tx_truncated++;
      if (!tx_loss_window)
        fail($sformatf("isochronous transmission of %0d bytes is cut", packet.bytes.size()));
      return;
    end
    q0 = packet.quadlet(0);
    header = '{q0};
    length = int'(q0[31:16]);
    words = (length + 3) / 4;
    if (packet.quadlet(1) !== crc_of(header)) begin
      fail($sformatf("isochronous header CRC %08h, expected %08h", packet.quadlet(1), crc_of(header)));
      return;
    end
    n = find_tx_context(int'(q0[13:8]));
    if (n < 0) begin
      if (!tx_loss_window)
        fail($sformatf("isochronous packet on channel %0d, which no transmit context uses", q0[13:8]));
      return;
    end
    c = contexts[n];
    if (packet.quadlets() != words + 3 && tx_loss_window) begin
      tx_truncated++;
      return;
    end
    if (packet.quadlets() != words + 3) begin
      fail($sformatf("context %0d: data_length %0d but %0d quadlets sent", n, length, packet.quadlets()));
      return;
    end
    for (int index = 0; index < words; index++)
      data.push_back(packet.quadlet(2 + index));
    if (packet.quadlet(2 + words) !== crc_of(data) && tx_loss_window) begin
      tx_truncated++;
      return;
    end
    if (packet.quadlet(2 + words) !== crc_of(data))
      fail($sformatf("context %0d: data CRC %08h, expected %08h", n, packet.quadlet(2 + words), crc_of(data)));
    if (reconfigure_open[n] && words >= 2) begin
      if (packet_matches(packet, contexts[n])) begin
        reconfigure_open[n] = 0;
      end else if (packet_matches(packet, contexts_before[n])) begin
        c = contexts_before[n];
        packets_before_settings[n]++;
      end
    end
    if (q0[15:14] != 2'b01 || q0[7:4] != 4'hA || int'(q0[3:0]) != c.sy)
      fail($sformatf("context %0d: header quadlet %08h has wrong tag, tcode or sy", n, q0));
    if (packet.speed != c.speed)
      fail($sformatf("context %0d: requested speed %0d, context speed %0d", n, packet.speed, c.speed));
    if (length < 8 || length % 4 != 0) begin
      fail($sformatf("context %0d: data_length %0d", n, length));
      return;
    end

    // CIP header
    cip0 = data[0];
    cip1 = data[1];
    if (cip0[31:30] != 2'b00 || int'(cip0[29:24]) != c.sid || int'(cip0[23:16]) != c.dbs
        || int'(cip0[15:14]) != c.fn || int'(cip0[13:11]) != c.qpc || cip0[10] != c.sph || cip0[9:8] != 2'b00)
      fail($sformatf("context %0d: CIP0 %08h does not match the context", n, cip0));
    if (cip1[31:30] != 2'b10 || int'(cip1[29:24]) != c.fmt)
      fail($sformatf("context %0d: CIP1 %08h does not match the context", n, cip1));
    if ((words - 2) % c.dbs != 0) begin
      fail($sformatf("context %0d: %0d data quadlets is not whole blocks of %0d", n, words - 2, c.dbs));
      return;
    end
    blocks = (words - 2) / c.dbs;
    if (int'(cip1[23:16]) != transmit_fdf(c, blocks))
      fail($sformatf("context %0d: CIP1 %08h with %0d blocks, expected FDF %02h", n, cip1, blocks,
                     transmit_fdf(c, blocks)));
    if (blocks > c.max_blocks)
      fail($sformatf("context %0d: %0d blocks above MAX_BLOCKS %0d", n, blocks, c.max_blocks));
    dbc = int'(cip0[7:0]);
    if (dbc_written[n] >= 0) begin
      if (dbc == dbc_written[n])
        dbc_written[n] = -1;
      else if (packets_before_dbc[n] == 0 && (tx_next_dbc[n] < 0 || dbc == tx_next_dbc[n]))
        packets_before_dbc[n]++;
      else
        fail($sformatf("context %0d: DBC %0d, the host wrote %0d", n, dbc, dbc_written[n]));
    end else if (tx_next_dbc[n] >= 0 && dbc != tx_next_dbc[n] && !tx_loss_window) begin
      fail($sformatf("context %0d: DBC %0d, expected %0d", n, dbc, tx_next_dbc[n]));
    end
    tx_next_dbc[n] = (dbc + blocks) % 256;
    tx_packets[n]++;
    tx_cycle_packets[n]++;
    tx_last_start[n] = packet.start_time;
    tx_blocks[n] += blocks;
    if (blocks == 0)
      tx_empty_packets++;

    // blocks
    anchor = -1;
    interval = 1 << c.syt_log2;
    for (int block = 0; block < blocks; block++) begin
      quadlet_t first;
      first = data[2 + block * c.dbs];
      seq = int'(first[23:0]);
      if (first[31:29] != 3'b000 || int'(first[28:24]) != n) begin
        fail($sformatf("context %0d: block %0d starts with %08h, not this context's data", n, block, first));
        continue;
      end
      if (!block_sent(n, seq))
        fail($sformatf("context %0d: block %0d was never completed at the stream port", n, seq));
      if (seq <= tx_last_seq[n])
        fail($sformatf("context %0d: block %0d after block %0d", n, seq, tx_last_seq[n]));
      else if (seq != tx_last_seq[n] + 1 && tx_last_seq[n] >= 0 && !tx_loss_window && seq > tx_loss_until[n])
        fail($sformatf("context %0d: blocks %0d to %0d lost", n, tx_last_seq[n] + 1, seq - 1));
      tx_last_seq[n] = seq;
      for (int index = 1; index < c.dbs; index++)
        if (data[2 + block * c.dbs + index] !== block_quadlet(0, n, seq, index)) begin
          fail($sformatf("context %0d: block %0d quadlet %0d is %08h, expected %08h", n, seq, index,
                         data[2 + block * c.dbs + index], block_quadlet(0, n, seq, index)));
          break;
        end
      if (anchor < 0 && (dbc + block) % interval == 0)
        anchor = seq;
    end

    // A round takes every block complete at its cycle boundary, so an older block left out means a late round.
    boundary = $floor(packet.start_time / CYCLE_NS) * CYCLE_NS;
    if (blocks < c.max_blocks && !tx_loss_window
        && block_done_before(n, tx_last_seq[n] + 1, boundary - ROUND_MARGIN_NS))
      fail($sformatf("context %0d: block %0d was complete before the cycle boundary and is missing", n,
                     tx_last_seq[n] + 1));

    // SYT against the arrival time of the anchor block
    if (anchor < 0) begin
      if (cip1[15:0] != 16'hFFFF)
        fail($sformatf("context %0d: SYT %04h in a packet without an anchor block", n, cip1[15:0]));
    end else if (block_sent(n, anchor)) begin
      expected_ticks = ticks_at(block_tag_time(n, anchor)) + c.transfer_delay;
      difference = signed_ticks_difference(ticks_of_syt(cip1[15:0]), expected_ticks);
      syt_checks++;
      if (!syt_reference_valid) begin
        syt_reference_valid = 1;
        syt_reference = difference;
        note($sformatf("SYT offset against the bench timer: %0d ticks", difference));
        if (difference < -160 || difference > 40)
          fail($sformatf("context %0d: SYT %04h is %0d ticks from arrival plus TRANSFER_DELAY", n, cip1[15:0],
                         difference));
      end else if (difference < syt_reference - 3 || difference > syt_reference + 3) begin
        fail($sformatf("context %0d: SYT %04h is %0d ticks off, reference %0d", n, cip1[15:0], difference,
                       syt_reference));
      end
    end

    if (tx_recording[n]) begin
      tx_record_t record;
      record.start_time = packet.start_time;
      record.dbc = dbc;
      record.blocks = blocks;
      record.cip1 = cip1;
      record.anchor = anchor;
      record.syt_offset = difference;
      tx_records[n].push_back(record);
    end
  endtask

  // RECEIVE GENERATOR AND SCOREBOARD
  int rx_seq[32];
  int rx_dbc[32];
  longint rx_base[32];
  longint rx_expected[longint];
  bit rx_dropped[longint];
  int rx_last_out[32];
  longint rx_loss_until[32];
  int rx_blocks_out[32];
  realtime rx_out_time[32][$];
  bit rx_loss_window = 0;
  bit rx_timing_check = 1;
  int rx_blocks_per_packet[32];
  bit rx_streaming[32];
  int rx_sent_blocks = 0;
  int rx_early_limit = -4;
  int rx_late_limit = 300;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_HEADER_CRC = 1;
  localparam int FAULT_DATA_CRC = 2;
  localparam int FAULT_DBS = 3;
  localparam int FAULT_FMT = 4;
  localparam int FAULT_CHANNEL = 5;
  localparam int FAULT_DBC_JUMP = 6;
  localparam int FAULT_CIP_TAG = 7;

  function automatic longint rx_key(int ctx, int seq);
    return (longint'(ctx) << 32) | longint'(seq);
  endfunction

  // The first packet goes out after the next cycle start, so the delay counts from there.
  function automatic void start_rx_stream(int n, int blocks_per_packet, longint delay_ticks);
    rx_seq[n] = 0;
    rx_dbc[n] = contexts[n].dbc;
    rx_base[n] = ticks_at($realtime) + TICKS_PER_CYCLE + delay_ticks;
    rx_blocks_per_packet[n] = blocks_per_packet;
    rx_last_out[n] = -1;
    rx_loss_until[n] = -1;
  endfunction

  // Moves the time base so that the next block is presented a delay from now.
  function automatic void rebase_rx_stream(int n, longint delay_ticks);
    rx_base[n] = ticks_at($realtime) + delay_ticks - longint'(rx_seq[n]) * contexts[n].block_period;
  endfunction

  function automatic bus_packet build_rx_packet(int n, int blocks, int fault);
    bus_packet packet;
    context_t c;
    quadlet_t header[$];
    quadlet_t data[$];
    quadlet_t crc;
    int dbs;
    int fmt;
    int channel;
    int interval;
    logic [15:0] syt;
    c = contexts[n];
    packet = new();
    packet.speed = S400;
    dbs = fault == FAULT_DBS ? c.dbs + 1 : c.dbs;
    fmt = fault == FAULT_FMT ? c.fmt ^ 6'h01 : c.fmt;
    channel = fault == FAULT_CHANNEL ? 63 : c.channel;
    if (fault == FAULT_DBC_JUMP)
      rx_dbc[n] = (rx_dbc[n] + (1 << c.syt_log2)) % 256;
    interval = 1 << c.syt_log2;
    syt = 16'hFFFF;
    for (int block = 0; block < blocks; block++)
      if (syt == 16'hFFFF && (rx_dbc[n] + block) % interval == 0)
        syt = syt_of_ticks(rx_base[n] + longint'(rx_seq[n] + block) * c.block_period);
    data.push_back({2'b00, 6'(c.sid), 8'(dbs), 2'(c.fn), 3'(c.qpc), c.sph, 2'b00, 8'(rx_dbc[n])});
    data.push_back({fault == FAULT_CIP_TAG ? 2'b00 : 2'b10, 6'(fmt), 8'(c.fdf), syt});
    for (int block = 0; block < blocks; block++)
      for (int index = 0; index < c.dbs; index++)
        data.push_back(block_quadlet(1, n, rx_seq[n] + block, index));
    header.push_back({16'(4 * data.size()), 2'b01, 6'(channel), 4'hA, 4'(c.sy)});
    packet.add_quadlet(header[0]);
    crc = crc_of(header);
    packet.add_quadlet(fault == FAULT_HEADER_CRC ? ~crc : crc);
    foreach (data[index])
      packet.add_quadlet(data[index]);
    crc = crc_of(data);
    packet.add_quadlet(fault == FAULT_DATA_CRC ? ~crc : crc);
    for (int block = 0; block < blocks; block++) begin
      if (fault == FAULT_NONE || fault == FAULT_DBC_JUMP)
        rx_expected[rx_key(n, rx_seq[n] + block)] = rx_base[n] + longint'(rx_seq[n] + block) * c.block_period;
      else
        rx_dropped[rx_key(n, rx_seq[n] + block)] = 1;
    end

    // A dropped packet takes no time from the stream, so the next block keeps its presentation time.
    if (fault != FAULT_NONE && fault != FAULT_DBC_JUMP)
      rx_base[n] -= longint'(blocks) * c.block_period;
    rx_seq[n] += blocks;
    if (fault == FAULT_NONE || fault == FAULT_DBC_JUMP)
      rx_dbc[n] = (rx_dbc[n] + blocks) % 256;
    rx_sent_blocks += blocks;
    return packet;
  endfunction

  function automatic bit rx_skippable(int n, int from_seq, int to_seq);
    longint key;
    for (int seq = from_seq; seq < to_seq; seq++) begin
      key = rx_key(n, seq);
      if (rx_dropped.exists(key))
        continue;
      if (rx_expected.exists(key) && rx_expected[key] <= rx_loss_until[n])
        continue;
      return 0;
    end
    return 1;
  endfunction

  task automatic check_rx_block(int port, output_block_t block);
    int n;
    int seq;
    int lateness;
    quadlet_t first;
    n = block.ctx;
    if (!contexts[n].direction || contexts[n].port != port) begin
      fail($sformatf("block for context %0d on output %0d", n, port));
      return;
    end
    if (block.words.size() != contexts[n].dbs) begin
      fail($sformatf("context %0d: output block of %0d quadlets", n, block.words.size()));
      return;
    end
    first = block.words[0];
    seq = int'(first[23:0]);
    if (first[31:29] != 3'b001 || int'(first[28:24]) != n) begin
      fail($sformatf("context %0d: output block starts with %08h", n, first));
      return;
    end
    if (!rx_expected.exists(rx_key(n, seq))) begin
      fail($sformatf("context %0d: block %0d was never sent in a good packet", n, seq));
      return;
    end
    if (seq <= rx_last_out[n])
      fail($sformatf("context %0d: output block %0d after %0d", n, seq, rx_last_out[n]));
    else if (seq != rx_last_out[n] + 1 && !rx_loss_window && !rx_skippable(n, rx_last_out[n] + 1, seq))
      fail($sformatf("context %0d: output blocks %0d to %0d lost", n, rx_last_out[n] + 1, seq - 1));
    rx_last_out[n] = seq;
    for (int index = 1; index < block.words.size(); index++)
      if (block.words[index] !== block_quadlet(1, n, seq, index)) begin
        fail($sformatf("context %0d: output block %0d quadlet %0d is %08h", n, seq, index, block.words[index]));
        break;
      end
    lateness = int'(ticks_at(block.time_ns) - rx_expected[rx_key(n, seq)]);
    if (rx_timing_check && (lateness < rx_early_limit || lateness > rx_late_limit))
      fail($sformatf("context %0d: block %0d released %0d ticks from its presentation time", n, seq, lateness));
    rx_blocks_out[n]++;
    rx_out_time[n].push_back(block.time_ns);
  endtask

  // ASYNCHRONOUS SCOREBOARD
  bus_packet async_from_link[$];
  int async_packets_sent = 0;
  bus_packet cycle_starts_from_link[$];

  task automatic expect_async(quadlet_t header[$], quadlet_t data[$], real limit_ns, output bus_packet packet,
                              input string what);
    realtime begin_time;
    quadlet_t expected[$];
    begin_time = $realtime;
    packet = null;
    while (async_from_link.size() == 0 && $realtime - begin_time < limit_ns)
      wait_cycles(8);
    if (async_from_link.size() == 0) begin
      fail($sformatf("%s: no asynchronous packet from the link", what));
      return;
    end
    packet = async_from_link.pop_front();
    expected = header;
    expected.push_back(crc_of(header));
    if (data.size() > 0) begin
      foreach (data[index])
        expected.push_back(data[index]);
      expected.push_back(crc_of(data));
    end
    if (packet.bytes.size() != 4 * expected.size()) begin
      fail($sformatf("%s: %0d bytes sent, expected %0d", what, packet.bytes.size(), 4 * expected.size()));
      return;
    end
    foreach (expected[index])
      if (packet.quadlet(index) !== expected[index]) begin
        fail($sformatf("%s: quadlet %0d is %08h, expected %08h", what, index, packet.quadlet(index),
                       expected[index]));
        return;
      end
  endtask

  function automatic logic [31:0] commit_word(int header_quadlets, int data_quadlets);
    return {13'b0, 3'(header_quadlets), 7'b0, 9'(data_quadlets)};
  endfunction

  task automatic host_send(bit response, quadlet_t header[$], quadlet_t data[$], bit burst);
    quadlet_t words[$];
    int data_register;
    data_register = response ? REG_TX_RSP_DATA : REG_TX_REQ_DATA;
    words = header;
    foreach (data[index])
      words.push_back(data[index]);
    if (burst)
      spi.write(data_register, words);
    else
      foreach (words[index])
        reg_write(data_register, words[index]);
    reg_write(response ? REG_TX_RSP_COMMIT : REG_TX_REQ_COMMIT, commit_word(header.size(), data.size()));
  endtask

  task automatic host_receive(bit response, output quadlet_t words[$], output int tcode);
    logic [31:0] value;
    int length;
    words = {};
    tcode = -1;
    reg_read(response ? REG_RX_RSP_STATUS : REG_RX_REQ_STATUS, value);
    if (value[7:0] == 0)
      return;
    reg_read(response ? REG_RX_RSP_DATA : REG_RX_REQ_DATA, value);
    length = int'(value[31:16]);
    tcode = int'(value[3:0]);
    if (length == 0 || length > 80) begin
      fail($sformatf("receive queue length quadlet %08h", value));
      return;
    end
    spi.read(response ? REG_RX_RSP_DATA : REG_RX_REQ_DATA, length, words);
  endtask

  function automatic bus_packet build_async(quadlet_t header[$], quadlet_t data[$], int fault);
    bus_packet packet;
    quadlet_t crc;
    packet = new();
    packet.speed = S400;
    packet.expect_ack = 1;
    foreach (header[index])
      packet.add_quadlet(header[index]);
    crc = crc_of(header);
    packet.add_quadlet(fault == FAULT_HEADER_CRC ? crc ^ 32'h0000_0100 : crc);
    if (data.size() > 0) begin
      foreach (data[index])
        packet.add_quadlet(data[index]);
      crc = crc_of(data);
      packet.add_quadlet(fault == FAULT_DATA_CRC ? crc ^ 32'h8000_0000 : crc);
    end
    return packet;
  endfunction

  function automatic void write_request(logic [15:0] destination, int label, int quadlets, int salt,
                                        output quadlet_t header[$], output quadlet_t data[$]);
    header = {};
    data = {};
    header.push_back({destination, 6'(label), 2'b01, quadlets == 0 ? 4'h0 : 4'h1, 4'h0});
    header.push_back({BENCH_NODE_ID, 16'hFFFF});
    header.push_back(32'hF000_0000 + 32'(salt << 4));
    if (quadlets == 0) begin
      header.push_back(block_quadlet(4, salt, label, 1));
    end else begin
      header.push_back({16'(4 * quadlets), 16'h0000});
      for (int index = 0; index < quadlets; index++)
        data.push_back(block_quadlet(5, salt, label, index + 1));
    end
  endfunction

  task automatic send_async_packet(bus_packet packet);
    phy.async_queue.push_back(packet);
    wait_done(packet);
  endtask

  task automatic check_received(bit response, quadlet_t header[$], quadlet_t data[$], string what);
    quadlet_t words[$];
    int tcode;
    host_receive(response, words, tcode);
    if (tcode < 0) begin
      fail($sformatf("%s: receive queue is empty", what));
      return;
    end
    if (tcode != int'(header[0][7:4]))
      fail($sformatf("%s: length quadlet gives tcode %0h", what, tcode));
    if (words.size() != header.size() + data.size()) begin
      fail($sformatf("%s: %0d quadlets queued, expected %0d", what, words.size(), header.size() + data.size()));
      return;
    end
    foreach (header[index])
      if (words[index] !== header[index])
        fail($sformatf("%s: header quadlet %0d is %08h, expected %08h", what, index, words[index], header[index]));
    foreach (data[index])
      if (words[header.size() + index] !== data[index]) begin
        fail($sformatf("%s: data quadlet %0d is %08h, expected %08h", what, index, words[header.size() + index],
                       data[index]));
        break;
      end
  endtask

  task automatic expect_queue_empty(bit response, string what);
    logic [31:0] value;
    reg_read(response ? REG_RX_RSP_STATUS : REG_RX_REQ_STATUS, value);
    if (value[7:0] != 0 || value[24:16] != 0)
      fail($sformatf("%s: receive queue status %08h, expected empty", what, value));
  endtask

  // DISPATCH
  bit traffic_unchecked = 0;           // isochronous packets and output blocks taken without checks
  bit iso_capture = 0;                 // isochronous packets from the link are also kept in iso_captured
  bus_packet iso_captured[$];

  always @(negedge phy_sysclk) begin
    bus_packet packet;
    while (phy.from_link.size() > 0) begin
      packet = phy.from_link.pop_front();
      if (iso_capture && packet.tcode() == 4'hA)
        iso_captured.push_back(packet);
      if (traffic_unchecked && packet.tcode() == 4'hA)
        continue;
      if (packet.bytes.size() < 4) begin
        if (!tx_loss_window && !phy.reset_window)
          fail($sformatf("link sent %0d bytes after a grant of type %0d", packet.bytes.size(), packet.request));
      end else if (packet.tcode() == 4'hA) begin
        check_iso_packet(packet);
      end else if (packet.tcode() == 4'h8) begin
        cycle_starts_from_link.push_back(packet);
      end else begin
        async_from_link.push_back(packet);
        async_packets_sent++;
      end
    end
    while (sink0.blocks.size() > 0)
      if (traffic_unchecked)
        void'(sink0.blocks.pop_front());
      else
        check_rx_block(0, sink0.blocks.pop_front());
    while (sink1.blocks.size() > 0)
      if (traffic_unchecked)
        void'(sink1.blocks.pop_front());
      else
        check_rx_block(1, sink1.blocks.pop_front());
  end

  // STREAM GENERATORS
  always @(negedge phy_sysclk) begin
    for (int n = 0; n < 32; n++)
      if (tx_block_interval_ns[n] > 0.0 && $realtime >= tx_next_due[n] && tx_block_limit[n] != 0) begin
        if (contexts[n].port)
          source1.push_block(n, tx_source_seq[n], contexts[n].dbs);
        else
          source0.push_block(n, tx_source_seq[n], contexts[n].dbs);
        tx_source_seq[n]++;
        tx_next_due[n] += tx_block_interval_ns[n];
        if (tx_block_limit[n] > 0)
          tx_block_limit[n]--;
      end
  end

  task automatic start_tx_stream(int n, int blocks_per_cycle, real phase_ns);
    tx_block_interval_ns[n] = CYCLE_NS / blocks_per_cycle;
    tx_next_due[n] = $realtime + phase_ns;
    tx_block_limit[n] = -1;
  endtask

  task automatic stop_streams();
    for (int n = 0; n < 32; n++) begin
      tx_block_interval_ns[n] = 0.0;
      rx_streaming[n] = 0;
    end
  endtask

  initial begin
    forever begin
      @(phy.cycle_start_done);
      for (int n = 0; n < 32; n++)
        if (tx_cycle_packets[n] > 1)
          fail($sformatf("context %0d sent %0d packets between two cycle starts", n, tx_cycle_packets[n]));
      if (tx_cycle_check)
        for (int n = 0; n < 32; n++)
          if (contexts[n].enable && !contexts[n].direction && tx_cycle_packets[n] != 1) begin
            fail($sformatf("context %0d sent %0d packets in the last cycle", n, tx_cycle_packets[n]));
          end
      for (int n = 0; n < 32; n++)
        tx_cycle_packets[n] = 0;
      for (int n = 0; n < 32; n++)
        if (rx_streaming[n])
          phy.iso_queue.push_back(build_rx_packet(n, rx_blocks_per_packet[n], FAULT_NONE));
    end
  end

  // MONITOR START
  // In gate-level runs every flop starts at a random value, and the resets act only from the first clock edge
  // with rst_n low. The stream sinks and the LREQ decoder start one SYSCLK cycle later.
  initial begin
    @(posedge phy_sysclk);
    @(negedge phy_sysclk);
    phy.armed = 1;
    sink0.armed = 1;
    sink1.armed = 1;
  end

  // RESET MONITORS
  // Sampled 1 ns after the falling edge, so that a reset asserted on that edge has reached the flops.
  always @(negedge phy_sysclk) begin
    #1.0;
    if (rst_n === 1'b0) begin
      if (sin0_ready !== 1'b0 || sin1_ready !== 1'b0)
        fail("stream input ready while rst_n is low");
      if (sout0_valid === 1'b1 || sout1_valid === 1'b1)
        fail("stream output valid while rst_n is low");
      if (phy_lreq === 1'b1)
        fail("LREQ driven while rst_n is low");
    end
  end

  // INTERRUPT MONITOR
  int irq_falls = 0;
  realtime irq_fall_time;
  realtime irq_rise_time;

  always @(negedge spi_irq_n) begin
    irq_falls++;
    irq_fall_time = $realtime;
  end

  always @(posedge spi_irq_n)
    irq_rise_time = $realtime;

  // STREAM READY MONITOR
  realtime ready_low_since[2];
  realtime ready_low_longest[2];
  bit ready_watch = 0;

  always @(negedge phy_sysclk) begin
    if (ready_watch) begin
      if (sin0_ready !== 1'b1) begin
        if (ready_low_since[0] < 0)
          ready_low_since[0] = $realtime;
        else if ($realtime - ready_low_since[0] > ready_low_longest[0])
          ready_low_longest[0] = $realtime - ready_low_since[0];
      end else
        ready_low_since[0] = -1;
      if (sin1_ready !== 1'b1) begin
        if (ready_low_since[1] < 0)
          ready_low_since[1] = $realtime;
        else if ($realtime - ready_low_since[1] > ready_low_longest[1])
          ready_low_longest[1] = $realtime - ready_low_since[1];
      end else
        ready_low_since[1] = -1;
    end
  end

  task automatic watch_ready();
    ready_low_since = '{-1.0, -1.0};
    ready_low_longest = '{0.0, 0.0};
    ready_watch = 1;
  endtask

  // BRING-UP
  task automatic bench_flush();
    source0.flush();
    source1.flush();
    sink0.flush();
    sink1.flush();
    stop_streams();
    for (int n = 0; n < 32; n++) begin
      contexts[n] = default_context();
      tx_next_dbc[n] = -1;
      tx_last_seq[n] = -1;
      rx_last_out[n] = -1;
      tx_cycle_packets[n] = 0;
      tx_loss_until[n] = -1;
      rx_loss_until[n] = -1;
      reconfigure_open[n] = 0;
      dbc_written[n] = -1;
      disable_grace[n] = 0;
      tx_recording[n] = 0;
      tx_records[n].delete();
    end
    syt_reference_valid = 0;
    phy.iso_queue = {};
    control = CONTROL_RESET_VALUE;
  endtask

  task automatic open_loss_window();
    phy.reset_window = 1;
    tx_loss_window = 1;
    rx_loss_window = 1;
    sink0.reset_window = 1;
    sink1.reset_window = 1;
  endtask

  // Blocks sent up to now may be missing later, and blocks sent from now on may not.
  task automatic close_loss_window();
    longint horizon;
    for (int n = 0; n < 32; n++) begin
      horizon = rx_base[n] + longint'(rx_seq[n]) * contexts[n].block_period;
      if (horizon > rx_loss_until[n])
        rx_loss_until[n] = horizon;
      tx_loss_until[n] = tx_source_seq[n];
      tx_next_dbc[n] = -1;
    end
    phy.reset_window = 0;
    tx_loss_window = 0;
    rx_loss_window = 0;
    sink0.reset_window = 0;
    sink1.reset_window = 0;
  endtask

  task automatic chip_reset(real low_ns);
    rst_n = 1'b0;
    bench_flush();
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic link_up(bit master);
    reg_write(REG_NODE_ID, {16'h0, CHIP_NODE_ID});
    set_control(CONTROL_RESET_VALUE | CONTROL_LINK_ENABLE | (master ? CONTROL_CYCLE_MASTER : 32'h0));
  endtask

  function automatic context_t tx_context(int n);
    context_t c;
    c = default_context();
    c.direction = 1'b0;
    c.port = n >= 4;
    c.channel = 10 + n;
    c.sy = n % 16;
    c.bank = (n / 2) % 4;
    c.base = (n % 2) * 256;
    c.size = 252;
    c.sid = 2;
    c.dbs = 8;
    c.dbc = 16 * n;
    c.max_blocks = 12;
    c.transfer_delay = 1200 + 40 * n;
    return c;
  endfunction

  function automatic context_t rx_context(int n);
    context_t c;
    c = default_context();
    c.direction = 1'b1;
    c.port = n >= 12;
    c.channel = 20 + n;
    c.sy = 0;
    c.bank = ((n - 8) / 2) % 4;
    c.base = ((n - 8) % 2) * 256;
    c.size = 253;
    c.sid = 5;
    c.dbs = 10;
    c.dbc = 0;
    c.block_period = 384;
    return c;
  endfunction

  `include "piombino_tests.svh"

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    bench_flush();
    $display("test %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period_ns);
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "async": test_async();
      "phy_timing": test_phy_timing();
      "receive": test_receive();
      "resets": test_resets();
      "soft_resets": test_soft_resets();
      "power": test_power();
      "bist": test_bist();
      "master": test_master();
      "contexts": test_contexts();
      "scan": test_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
