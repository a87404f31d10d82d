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
