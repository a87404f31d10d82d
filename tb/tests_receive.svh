  // RECEIVE CONTEXT ENABLED AGAIN UNDER ITS BLOCK OR PACKET
  // Context 14 takes DBS 120 blocks, one a packet, released 512 ticks apart on sout1. The host writes ENABLE 0 and
  // ENABLE 1 while the first of three buffered blocks is read from the region, and once while an S100 packet is
  // still being written into it.
  localparam int RESTART_CONTEXT = 14;
  localparam int RESTART_CHANNEL = 41;
  localparam int RESTART_DBS = 120;
  localparam int RESTART_PERIOD = 512;
  localparam int RESTART_DELAY_TICKS = 1200;

  int restart_tags = 0;                // block tags of the context on sout1
  realtime restart_tag_time = 0.0;

  always @(negedge phy_sysclk)
    if (sout1_valid === 1'b1 && sout1_start === 1'b1 && int'(sout1_data[4:0]) == RESTART_CONTEXT) begin
      restart_tags++;
      restart_tag_time = $realtime - SYSCLK_HIGH_NS;
    end

  // The packets go after the next cycle start and continue the DBC of the last packet, dropped or not.
  task automatic restart_fill(int packets, output realtime begun);
    bus_packet last;
    logic [31:0] status;
    wait_cycle_starts(1);
    begun = $realtime;
    rebase_rx_stream(RESTART_CONTEXT, RESTART_DELAY_TICKS);
    for (int index = 0; index < packets; index++) begin
      last = build_rx_packet(RESTART_CONTEXT, 1, FAULT_NONE);
      phy.iso_queue.push_back(last);
    end
    wait_done(last);
    read_context_status(RESTART_CONTEXT, status);
    if (status[31:24] != packets)
      fail($sformatf("RX_REENABLE: %0d blocks buffered after %0d new packets of one block", status[31:24], packets));
  endtask

  task automatic restart_expect_empty(string when);
    logic [31:0] status;
    read_context_status(RESTART_CONTEXT, status);
    if (status[31:24] != 0)
      fail($sformatf("RX_REENABLE: %s, %0d blocks buffered, expected 0", when, status[31:24]));
  endtask

  task automatic receive_reenable_during_output();
    real offsets[3] = '{200.0, 1300.0, 2400.0};
    context_t c;
    bus_packet long_packet;
    logic [31:0] status;
    realtime begun;
    realtime tag_time;
    int first_seq;
    int tags_before;
    int out_before;
    watchdog_ns = $realtime + 1500000.0;
    note("receive: a context disabled and enabled again while its block is output or its packet written drops the blocks it held");
    c = rx_context(RESTART_CONTEXT);
    c.port = 1'b1;
    c.channel = RESTART_CHANNEL;
    c.dbs = RESTART_DBS;
    c.bank = 3;
    c.base = 0;
    c.size = 4 * (RESTART_DBS + 1);
    c.syt_log2 = 0;
    c.block_period = RESTART_PERIOD;
    c.enable = 1'b1;
    configure_context(RESTART_CONTEXT, c);
    start_rx_stream(RESTART_CONTEXT, 1, 0);

    // re-enable during the output block
    foreach (offsets[round]) begin
      first_seq = rx_seq[RESTART_CONTEXT];
      tags_before = restart_tags;
      restart_fill(3, begun);
      while (restart_tags == tags_before && $realtime < begun + RESTART_DELAY_TICKS * TICK_NS + 20000.0)
        @(negedge phy_sysclk);
      if (restart_tags == tags_before) begin
        fail($sformatf("RX_REENABLE: round %0d, block %0d never output", round, first_seq));
        return;
      end
      tag_time = restart_tag_time;
      out_before = rx_blocks_out[RESTART_CONTEXT];
      wait_until(tag_time + offsets[round]);
      enable_context(RESTART_CONTEXT, 0);
      enable_context(RESTART_CONTEXT, 1);
      note($sformatf("RX_REENABLE: round %0d, ENABLE 0 from %0.0f ns and ENABLE 1 until %0.0f ns after the tag", round,
                     offsets[round], $realtime - tag_time));
      restart_expect_empty($sformatf("round %0d, right after ENABLE 1", round));

      // The block takes 481 SYSCLK cycles, and the next one was due 512 ticks after it.
      wait_until(tag_time + 12000.0);
      if (rx_blocks_out[RESTART_CONTEXT] != out_before + 1 || rx_last_out[RESTART_CONTEXT] != first_seq)
        fail($sformatf("RX_REENABLE: round %0d, block %0d under way not output whole (%0d blocks checked, last %0d)",
                       round, first_seq, rx_blocks_out[RESTART_CONTEXT] - out_before, rx_last_out[RESTART_CONTEXT]));
      wait_until(tag_time + 3.0 * RESTART_PERIOD * TICK_NS);
      if (restart_tags != tags_before + 1)
        fail($sformatf("RX_REENABLE: round %0d, %0d blocks output after the block under way at the re-enable", round,
                       restart_tags - tags_before - 1));
      restart_expect_empty($sformatf("round %0d, after the dropped blocks were due", round));
      for (int seq = first_seq + 1; seq < rx_seq[RESTART_CONTEXT]; seq++)
        rx_dropped[rx_key(RESTART_CONTEXT, seq)] = 1;
    end

    // re-enable while an S100 packet of two blocks is written, after its first block is in the region
    first_seq = rx_seq[RESTART_CONTEXT];
    tags_before = restart_tags;
    wait_cycle_starts(1);
    begun = $realtime;
    rebase_rx_stream(RESTART_CONTEXT, 2200);
    long_packet = build_rx_packet(RESTART_CONTEXT, 2, FAULT_NONE);
    long_packet.speed = S100;
    phy.iso_queue.push_back(long_packet);
    while (phy.iso_queue.size() != 0)
      @(negedge phy_sysclk);
    wait_until(long_packet.start_time + 45000.0);
    enable_context(RESTART_CONTEXT, 0);
    enable_context(RESTART_CONTEXT, 1);
    if (long_packet.done)
      fail("RX_REENABLE: the S100 packet ended before ENABLE 1");
    restart_expect_empty("S100 packet, right after ENABLE 1");
    wait_done(long_packet);
    wait_until(begun + 114000.0);
    if (restart_tags != tags_before)
      fail($sformatf("RX_REENABLE: %0d blocks output from the S100 packet under way at the re-enable",
                     restart_tags - tags_before));
    restart_expect_empty("after the S100 packet");
    for (int seq = first_seq; seq < rx_seq[RESTART_CONTEXT]; seq++)
      rx_dropped[rx_key(RESTART_CONTEXT, seq)] = 1;

    // new blocks after the last re-enable
    first_seq = rx_seq[RESTART_CONTEXT];
    tags_before = restart_tags;
    out_before = rx_blocks_out[RESTART_CONTEXT];
    restart_fill(2, begun);
    wait_until(begun + (RESTART_DELAY_TICKS + RESTART_PERIOD) * TICK_NS + 20000.0);
    if (restart_tags != tags_before + 2 || rx_blocks_out[RESTART_CONTEXT] != out_before + 2
        || rx_last_out[RESTART_CONTEXT] != first_seq + 1)
      fail($sformatf("RX_REENABLE: %0d tags and %0d blocks checked of 2 new blocks, last %0d, expected %0d",
                     restart_tags - tags_before, rx_blocks_out[RESTART_CONTEXT] - out_before,
                     rx_last_out[RESTART_CONTEXT], first_seq + 1));
    read_context_status(RESTART_CONTEXT, status);
    if (status[31:24] != 0 || status[7:0] != 0)
      fail($sformatf("RX_REENABLE: CTX_STATUS %08h after the new blocks, expected no block buffered and no overrun",
                     status));
    if (status[23:16] != 0)
      fail($sformatf("RX_REENABLE: %0d DBC discontinuities in a stream whose DBC never jumps", status[23:16]));
    enable_context(RESTART_CONTEXT, 0);
  endtask

  // BIST AGAINST THE STREAM OUTPUTS
  // Contexts 10 (sout0) and 15 (sout1) each get one block of DBS 120, due 120 ticks apart, while transmit context 1
  // sends 125 quadlets at S100, which delays the engines' block. The CONTROL write that starts BIST completes about
  // 6.4 us after the sout0 tag, when sout0 is about two thirds through its block and sout1 about one sixth. Every
  // byte on the two ports must belong, in order, to a block that the PHY sent. A block may end short or come whole,
  // but never with other words and never twice. After the run the host writes ISO_RESET before any later block.
  // Both ports then hold a cut block that has ended, so the sequence has no block to wait for and takes about
  // 28 core and 8 SYSCLK cycles (0.45 us) with the link idle. A CONTROL read begun 2 us after the write must show
  // ISO_RESET 0 with sin0_ready and sin1_ready high. That bound stays well below the 9.8 us that a whole block
  // takes on a port, so a sequence that waits for a block fails. A block sent to each context after the reset
  // must come out whole.
  localparam int STREAM_BIST_DBS = 120;
  localparam int STREAM_BIST_SPACING = 120;          // ticks between the two blocks' presentation times
  localparam real STREAM_BIST_LEAD_NS = 4000.0;      // sout0 tag to the start of the CONTROL frame
  localparam int STREAM_BIST_AFTER_TICKS = 1000;
  localparam int STREAM_BIST_TX_CONTEXT = 1;
  localparam int STREAM_BIST_TX_DBS = 12;
  localparam int STREAM_BIST_TX_BLOCKS = 10;
  localparam real STREAM_BIST_RESET_AT_NS = 20000.0;     // cycle start to the ISO_RESET write, bus idle by then
  localparam real STREAM_BIST_RESET_LIMIT_NS = 2000.0;

  int stream_bist_last[2];              // last block delivered on each port, else -1
  int stream_bist_bytes[longint];       // data bytes delivered, by rx_key

  function automatic int stream_bist_context(int port);
    return port ? 15 : 10;
  endfunction

  function automatic void stream_log(int port, output logic [8:0] bytes[$]);
    if (port)
      bytes = sink1.byte_log;
    else
      bytes = sink0.byte_log;
  endfunction

  // Data bytes of the block under way on a port, or -1 when its last block is whole.
  function automatic int stream_bytes_open(int port);
    logic [8:0] log[$];
    int count;
    stream_log(port, log);
    count = 0;
    for (int index = log.size() - 1; index >= 0; index--) begin
      if (log[index][8])
        return count < 4 * STREAM_BIST_DBS ? count : -1;
      count++;
    end
    return -1;
  endfunction

  // A quadlet as delivered, with dashes for the bytes that never came.
  function automatic string delivered_word(logic [7:0] bytes[$], int index);
    string text;
    text = "";
    for (int offset = 0; offset < 4; offset++)
      if (4 * index + offset < bytes.size())
        text = {text, $sformatf("%02h", bytes[4 * index + offset])};
      else
        text = {text, "--"};
    return text;
  endfunction

  function automatic bit word_matches(logic [7:0] bytes[$], int index, quadlet_t expected);
    for (int offset = 0; offset < 4 && 4 * index + offset < bytes.size(); offset++)
      if (bytes[4 * index + offset] !== expected[31 - 8 * offset -: 8])
        return 0;
    return 1;
  endfunction

  task automatic stream_bist_block(int port, int tag, logic [7:0] bytes[$]);
    string shape;
    string got;
    string expected;
    int n;
    int seq;
    int wrong;
    int first_wrong;
    n = stream_bist_context(port);
    if (tag != n) begin
      fail($sformatf("BIST in stream output: sout%0d sent tag %02h and %0d bytes, expected context %0d", port, tag,
                     bytes.size(), n));
      return;
    end
    if (bytes.size() == 0)
      return;

    // which block
    seq = -1;
    for (int candidate = stream_bist_last[port] + 1; candidate < rx_seq[n] && seq < 0; candidate++)
      if (word_matches(bytes, 0, block_quadlet(1, n, candidate, 0)))
        seq = candidate;
    if (seq < 0) begin
      if (stream_bist_last[port] >= 0 && word_matches(bytes, 0, block_quadlet(1, n, stream_bist_last[port], 0)))
        fail($sformatf("BIST in stream output: sout%0d sent block %0d of context %0d again (%0d bytes)", port,
                       stream_bist_last[port], n, bytes.size()));
      else
        fail($sformatf("BIST in stream output: sout%0d sent %0d bytes for context %0d starting %s, not a block received after block %0d",
                       port, bytes.size(), n, delivered_word(bytes, 0), stream_bist_last[port]));
      return;
    end
    stream_bist_last[port] = seq;
    stream_bist_bytes[rx_key(n, seq)] = bytes.size();
    if (bytes.size() > 4 * STREAM_BIST_DBS)
      fail($sformatf("BIST in stream output: sout%0d sent %0d bytes for block %0d of context %0d, which has %0d",
                     port, bytes.size(), seq, n, 4 * STREAM_BIST_DBS));
    shape = bytes.size() >= 4 * STREAM_BIST_DBS ? "whole" : $sformatf("short, %0d of %0d bytes", bytes.size(),
                                                                       4 * STREAM_BIST_DBS);

    // words against those received
    wrong = 0;
    first_wrong = -1;
    for (int index = 0; index < STREAM_BIST_DBS && 4 * index < bytes.size(); index++)
      if (!word_matches(bytes, index, block_quadlet(1, n, seq, index))) begin
        wrong++;
        if (first_wrong < 0)
          first_wrong = index;
      end
    if (wrong == 0)
      return;
    got = "";
    expected = "";
    for (int index = first_wrong; index < first_wrong + 4 && index < STREAM_BIST_DBS && 4 * index < bytes.size();
         index++) begin
      got = {got, index == first_wrong ? "" : " ", delivered_word(bytes, index)};
      expected = {expected, index == first_wrong ? "" : " ", $sformatf("%08h", block_quadlet(1, n, seq, index))};
    end
    fail($sformatf("BIST in stream output: sout%0d block %0d of context %0d (%s) has %0d of %0d quadlets unlike those received",
                   port, seq, n, shape, wrong, (bytes.size() + 3) / 4));
    fail($sformatf("BIST in stream output: sout%0d block %0d quadlets %0d on are %s, received as %s", port, seq,
                   first_wrong, got, expected));
  endtask

  task automatic stream_bist_check_port(int port);
    logic [8:0] log[$];
    logic [7:0] bytes[$];
    int tag;
    stream_log(port, log);
    tag = -1;
    for (int index = 0; index <= log.size(); index++) begin
      if (index == log.size() || log[index][8]) begin
        if (tag >= 0)
          stream_bist_block(port, tag, bytes);
        else if (bytes.size() > 0)
          fail($sformatf("BIST in stream output: sout%0d sent %0d bytes before its first tag", port, bytes.size()));
        if (index < log.size())
          tag = int'(log[index][7:0]);
        bytes = {};
      end else begin
        bytes.push_back(log[index][7:0]);
      end
    end
  endtask

  function automatic string stream_bist_outcome(int port, int seq);
    longint key;
    key = rx_key(stream_bist_context(port), seq);
    if (!stream_bist_bytes.exists(key))
      return "not sent";
    if (stream_bist_bytes[key] >= 4 * STREAM_BIST_DBS)
      return "whole";
    return $sformatf("short after %0d bytes", stream_bist_bytes[key]);
  endfunction

  task automatic bist_in_stream_output();
    context_t c;
    logic [31:0] result;
    realtime boundary;
    realtime tag_time;
    realtime write_time;
    realtime pushed;
    realtime reset_written;
    logic [31:0] value;
    longint delay;
    int n;
    int before_seq[2];
    int after_seq[2];
    int bytes_at_write[2];
    int bytes_at_reset[2];
    int bus_bytes;
    int under_way;
    watchdog_ns = $realtime + 1500000.0;
    note("bist: a run started while blocks go out on both stream outputs cuts them or leaves them whole, never with other words");
    note("bist: an iso reset after that run finishes within 2 us, and later blocks come out whole");

    // contexts
    for (int port = 0; port < 2; port++) begin
      n = stream_bist_context(port);
      c = rx_context(n);
      c.port = 1'(port);
      c.dbs = STREAM_BIST_DBS;
      c.bank = port ? 3 : 1;
      c.base = 0;
      c.size = 2 * (STREAM_BIST_DBS + 1);
      c.syt_log2 = 0;
      c.enable = 1'b1;
      configure_context(n, c);
      start_rx_stream(n, 1, 0);
      stream_bist_last[port] = -1;
    end
    c = tx_context(STREAM_BIST_TX_CONTEXT);
    c.speed = S100;
    c.dbs = STREAM_BIST_TX_DBS;
    c.max_blocks = STREAM_BIST_TX_BLOCKS;
    c.enable = 1'b1;
    configure_context(STREAM_BIST_TX_CONTEXT, c);
    traffic_unchecked = 1;
    sink0.byte_log = {};
    sink1.byte_log = {};
    sink0.logging = 1;
    sink1.logging = 1;

    // blocks due early in the next cycle, whose round sends the burst at S100
    wait_cycle_starts(1);
    boundary = next_boundary();
    delay = longint'((boundary + 10000.0 - $realtime) / TICK_NS);
    for (int port = 0; port < 2; port++) begin
      n = stream_bist_context(port);
      rebase_rx_stream(n, delay + port * STREAM_BIST_SPACING);
      before_seq[port] = rx_seq[n];
      phy.iso_queue.push_back(build_rx_packet(n, 1, FAULT_NONE));
    end
    for (int block = 0; block < STREAM_BIST_TX_BLOCKS; block++) begin
      source0.push_block(STREAM_BIST_TX_CONTEXT, tx_source_seq[STREAM_BIST_TX_CONTEXT], STREAM_BIST_TX_DBS);
      tx_source_seq[STREAM_BIST_TX_CONTEXT]++;
    end

    // sout0 tag
    while (sink0.byte_log.size() == 0 && $realtime < boundary + 40000.0)
      @(negedge phy_sysclk);
    if (sink0.byte_log.size() == 0)
      fail("BIST in stream output: no block on sout0 by 40 us after the cycle boundary");
    tag_time = $realtime - SYSCLK_HIGH_NS;

    // BIST_START write
    wait_until(tag_time + STREAM_BIST_LEAD_NS);
    phy.reset_window = 1;
    sink0.reset_window = 1;
    sink1.reset_window = 1;
    fork
      run_bist(0, result);
      begin
        @(posedge spi_cs_n);
        write_time = $realtime;
        for (int port = 0; port < 2; port++)
          bytes_at_write[port] = stream_bytes_open(port);
        bus_bytes = -1;
        if (phy.link_packet != null && phy.link_packet.request == REQ_ISO && !phy.link_packet.done)
          bus_bytes = phy.link_packet.bytes.size();
      end
    join
    if (result !== 32'h8000_0000)
      fail($sformatf("BIST in stream output: BIST_RESULT %08h", result));
    wait_control_clear(CONTROL_ISO_RESET, 50000.0, "BIST in stream output: engines' reset after the run");

    // iso reset before any later block
    for (int port = 0; port < 2; port++) begin
      bytes_at_reset[port] = stream_bytes_open(port);
      if (bytes_at_reset[port] < 0)
        fail($sformatf("BIST in stream output: sout%0d has no cut block before the iso reset, expected its block cut by the run",
                       port));
    end
    wait_cycle_starts(1);
    wait_until($realtime + STREAM_BIST_RESET_AT_NS);
    watch_ready();
    reg_write(REG_CONTROL, control | CONTROL_ISO_RESET);
    reset_written = $realtime;
    wait_until(reset_written + STREAM_BIST_RESET_LIMIT_NS);
    reg_read(REG_CONTROL, value);
    ready_watch = 0;
    if ((value & CONTROL_ISO_RESET) != 0)
      fail($sformatf("BIST in stream output: CONTROL reads %08h in a read begun %0.1f us after the ISO_RESET write, expected ISO_RESET 0",
                     value, STREAM_BIST_RESET_LIMIT_NS / 1000.0));
    if (sin0_ready !== 1'b1 || sin1_ready !== 1'b1)
      fail($sformatf("BIST in stream output: sin0_ready %b and sin1_ready %b %0.1f us after the ISO_RESET write, expected both high",
                     sin0_ready, sin1_ready, ($realtime - reset_written) / 1000.0));
    else if (ready_low_longest[0] < 16 * core_period_ns || ready_low_longest[1] < 16 * core_period_ns)
      fail($sformatf("BIST in stream output: sin0_ready low for %0.0f ns and sin1_ready for %0.0f ns after the ISO_RESET write, expected the 16 core cycles of reset at least",
                     ready_low_longest[0], ready_low_longest[1]));
    note($sformatf("BIST in stream output: iso reset written with sout0 cut after %0d bytes and sout1 after %0d, CONTROL %08h %0.1f us later, sin0_ready low for %0.0f ns and sin1_ready for %0.0f ns",
                   bytes_at_reset[0], bytes_at_reset[1], value, STREAM_BIST_RESET_LIMIT_NS / 1000.0,
                   ready_low_longest[0], ready_low_longest[1]));

    // A stuck sequence is told apart from a slow one.
    if ((value & CONTROL_ISO_RESET) != 0)
      wait_control_clear(CONTROL_ISO_RESET, 50000.0, "BIST in stream output: iso reset after the run");
    phy.reset_window = 0;

    // a block on each port after the reset
    sink0.flush();
    sink1.flush();
    sink0.reset_window = 0;
    sink1.reset_window = 0;
    wait_cycle_starts(1);
    pushed = $realtime;
    for (int port = 0; port < 2; port++) begin
      n = stream_bist_context(port);
      rebase_rx_stream(n, STREAM_BIST_AFTER_TICKS);
      after_seq[port] = rx_seq[n];
      phy.iso_queue.push_back(build_rx_packet(n, 1, FAULT_NONE));
    end
    wait_until(pushed + STREAM_BIST_AFTER_TICKS * TICK_NS + 15000.0);
    sink0.logging = 0;
    sink1.logging = 0;

    // bytes on the ports
    stream_bist_bytes.delete();
    for (int port = 0; port < 2; port++)
      stream_bist_check_port(port);
    // A block counts as under way while more of it is still to be read than the output FIFO holds.
    under_way = 0;
    for (int port = 0; port < 2; port++) begin
      if (bytes_at_write[port] >= 0 && bytes_at_write[port] < 4 * STREAM_BIST_DBS - 80)
        under_way++;
      if (stream_bist_outcome(port, after_seq[port]) != "whole")
        fail($sformatf("BIST in stream output: sout%0d block %0d, received after the run and the iso reset, %s, expected whole", port,
                       after_seq[port], stream_bist_outcome(port, after_seq[port])));
    end
    if (under_way == 0)
      fail($sformatf("BIST in stream output: the write completed with sout0 at byte %0d and sout1 at byte %0d, so no block was under way",
                     bytes_at_write[0], bytes_at_write[1]));
    note($sformatf("BIST in stream output: write completed %0.0f ns after the sout0 tag, sout0 at byte %0d and sout1 at byte %0d of %0d, S100 packet at byte %0d of %0d; sout0 block %s, sout1 block %s",
                   write_time - tag_time, bytes_at_write[0], bytes_at_write[1], 4 * STREAM_BIST_DBS, bus_bytes,
                   4 * (5 + STREAM_BIST_TX_DBS * STREAM_BIST_TX_BLOCKS), stream_bist_outcome(0, before_seq[0]),
                   stream_bist_outcome(1, before_seq[1])));

    for (int port = 0; port < 2; port++)
      enable_context(stream_bist_context(port), 0);
    disable_grace[STREAM_BIST_TX_CONTEXT] = 1;
    enable_context(STREAM_BIST_TX_CONTEXT, 0);
    sink0.byte_log = {};
    sink1.byte_log = {};
    traffic_unchecked = 0;
  endtask
