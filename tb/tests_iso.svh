  // ISOCHRONOUS DIRECTED CASES

  // blocks of a captured packet, as {ctx, seq} heads, for one channel
  task automatic captured_blocks(int channel, int dbs, output int heads[$], output int packets);
    quadlet_t q0;
    quadlet_t first;
    int words;
    heads = {};
    packets = 0;
    foreach (iso_captured[index]) begin
      q0 = iso_captured[index].quadlet(0);
      if (int'(q0[13:8]) != channel)
        continue;
      packets++;
      words = (int'(q0[31:16]) + 3) / 4;
      for (int block = 0; 2 + block * dbs < words; block++) begin
        first = iso_captured[index].quadlet(4 + block * dbs);
        heads.push_back(int'(first[28:0]));
      end
    end
  endtask

  // ISOREQ WITH 252 BLOCKS
  task automatic isoreq_large_round();
    context_t c;
    real delay_before;
    int blocks;
    int completed_before;
    delay_before = phy.cycle_start_delay_ns;
    phy.cycle_start_delay_ns = 0.0;
    c = default_context();
    c.channel = 50;
    c.dbs = 1;
    c.bank = 0;
    c.base = 0;
    c.size = 512;
    c.max_blocks = 252;
    c.enable = 1'b1;
    configure_context(0, c);
    tx_last_seq[0] = tx_source_seq[0] - 1;
    wait_cycle_starts(2);

    // The bus is idle at the cycle begin, so the cycle start ends about 83 SYSCLK cycles after it.
    completed_before = source0.completed[0];
    push_tx_blocks(0, 252);
    wait_until(next_boundary() - 20000.0);
    if (source0.completed[0] - completed_before != 252)
      fail("isoreq case: 252 blocks not complete before the round");
    tx_recording[0] = 1;
    phy.r3_latency = {};
    phy.r3_speed = {};
    wait_cycle_starts(1);
    wait_cycles(400);
    if (phy.r3_latency.size() == 0)
      fail("IsoReq after cycle start: none with 252 blocks of DBS 1 ready");
    else if (phy.r3_latency[0] > 5)
      fail($sformatf("IsoReq after cycle start: start bit %0d SYSCLK cycles after the last byte with 252 blocks of DBS 1 ready, limit 5",
                     phy.r3_latency[0]));
    wait_cycles(1500);
    blocks = tx_records[0].size() > 0 ? tx_records[0][0].blocks : -1;
    if (blocks != 252)
      fail($sformatf("isoreq case: the measured round sent %0d blocks, expected 252", blocks));
    tx_recording[0] = 0;
    tx_records[0].delete();
    disable_grace[0] = 1;
    enable_context(0, 0);
    phy.cycle_start_delay_ns = delay_before;
  endtask

  // BLOCKS ON THE PORT THAT PORT DOES NOT NAME
  // Context 1 reads sin0. Blocks 100 and up go to sin1, alone, ahead of, behind and with a block on sin0.
  localparam int PORT_CONTEXT = 1;
  localparam int PORT_CHANNEL = 51;

  task automatic port_blocks_push();
    context_t c;
    c = default_context();
    c.channel = PORT_CHANNEL;
    c.dbs = 7;
    c.bank = 1;
    c.base = 0;
    c.size = 256;
    c.max_blocks = 8;
    c.enable = 1'b1;
    configure_context(PORT_CONTEXT, c);
    wait_cycles(100);

    source1.push_block(PORT_CONTEXT, 100, 7);
    wait_cycles(100);
    source1.push_block(PORT_CONTEXT, 101, 7);
    wait_cycles(10);
    source0.push_block(PORT_CONTEXT, 0, 7);
    wait_cycles(100);
    source0.push_block(PORT_CONTEXT, 1, 7);
    wait_cycles(10);
    source1.push_block(PORT_CONTEXT, 102, 7);
    wait_cycles(100);
    source0.push_block(PORT_CONTEXT, 2, 7);
    source1.push_block(PORT_CONTEXT, 103, 7);
    wait_cycles(100);
    source0.push_block(PORT_CONTEXT, 3, 7);
  endtask

  task automatic port_blocks_check();
    logic [31:0] status;
    int heads[$];
    int packets;
    int expected;
    captured_blocks(PORT_CHANNEL, 7, heads, packets);
    expected = 0;
    foreach (heads[index]) begin
      if (heads[index] >> 24 != PORT_CONTEXT)
        fail($sformatf("PORT: context %0d packet carries a block headed %08h", PORT_CONTEXT, heads[index]));
      else if ((heads[index] & 24'hFFFFFF) >= 100)
        fail($sformatf("PORT: context %0d sent block %0d from sin1, which its PORT bit does not name",
                       PORT_CONTEXT, heads[index] & 24'hFFFFFF));
      else if ((heads[index] & 24'hFFFFFF) != expected)
        fail($sformatf("PORT: context %0d sent sin0 block %0d where block %0d was due", PORT_CONTEXT,
                       heads[index] & 24'hFFFFFF, expected));
      else
        expected++;
    end
    if (expected != 4)
      fail($sformatf("PORT: context %0d sent %0d of its 4 blocks from sin0 in %0d packets", PORT_CONTEXT, expected,
                     packets));
    read_context_status(PORT_CONTEXT, status);
    if (status[7:0] != 4)
      fail($sformatf("PORT: context %0d counts %0d overrun blocks for the 4 blocks tagged on sin1", PORT_CONTEXT,
                     status[7:0]));
    disable_grace[PORT_CONTEXT] = 1;
    enable_context(PORT_CONTEXT, 0);
  endtask

  // SYT WITH A LARGE TRANSFER_DELAY
  // A stamp near tick 41000 (cycle 13 of the 16-cycle range) puts stamp + TRANSFER_DELAY above 98304.
  localparam int SYT_STAMP_TICKS = 41000;

  task automatic large_delay_push();
    context_t c;
    int delays[2] = '{60705, 65535};
    longint phase;
    for (int k = 0; k < 2; k++) begin
      c = default_context();
      c.channel = 52 + k;
      c.dbs = 2;
      c.bank = 2;
      c.base = 256 * k;
      c.size = 255;
      c.max_blocks = 4;
      c.syt_log2 = 0;
      c.transfer_delay = delays[k];
      c.enable = 1'b1;
      configure_context(2 + k, c);
    end
    phase = (longint'(SYT_STAMP_TICKS) - ticks_at($realtime) % TICK_WRAP + TICK_WRAP) % TICK_WRAP;
    wait_until($realtime + phase * TICK_NS);
    @(negedge phy_sysclk);
    source0.push_block(2, 0, 2);
    source0.push_block(3, 0, 2);
  endtask

  task automatic large_delay_check();
    quadlet_t q0;
    quadlet_t cip1;
    longint stamp;
    longint expected;
    int reference;
    int difference;
    int found;
    reference = syt_reference_valid ? syt_reference : -60;
    for (int k = 0; k < 2; k++) begin
      found = 0;
      stamp = ticks_at(source0.tag_time[(longint'(2 + k) << 32)]);
      expected = (stamp + contexts[2 + k].transfer_delay) % TICK_WRAP;
      foreach (iso_captured[index]) begin
        q0 = iso_captured[index].quadlet(0);
        if (int'(q0[13:8]) != contexts[2 + k].channel || q0[31:16] != 16'd16)
          continue;
        found++;
        cip1 = iso_captured[index].quadlet(3);
        difference = signed_ticks_difference(longint'(cip1[15:12]) * TICKS_PER_CYCLE + cip1[11:0], expected);
        if (cip1[11:0] > 12'd3071 || difference < reference - 8 || difference > reference + 8)
          fail($sformatf("SYT: context %0d with TRANSFER_DELAY %0d sends SYT %04h for the stamp near tick %0d, expected (stamp + TRANSFER_DELAY) mod 49152 = %04h",
                         2 + k, contexts[2 + k].transfer_delay, cip1[15:0], (stamp + reference + TICK_WRAP) % TICK_WRAP,
                         syt_of_ticks((expected + reference + TICK_WRAP) % TICK_WRAP)));
      end
      if (found != 1)
        fail($sformatf("SYT: context %0d sent %0d packets with its one block", 2 + k, found));
    end
    for (int n = 2; n < 4; n++) begin
      disable_grace[n] = 1;
      enable_context(n, 0);
    end
  endtask

  task automatic iso_context_cases();
    watchdog_ns = $realtime + 3000000.0;
    note("contexts: IsoReq within 5 cycles of the cycle start with 252 blocks of DBS 1 in the round");
    note("contexts: blocks for a transmit context on the port its PORT bit does not name are overruns");
    note("contexts: SYT with TRANSFER_DELAY 60705 and 65535 for a stamp late in the 16-cycle range");
    stop_streams();
    chip_reset(200.0);
    wait_cycles(4);
    link_up(0);
    wait_cycle_starts(1);
    isoreq_large_round();

    // Both cases run together, each checked from its own channel.
    traffic_unchecked = 1;
    iso_captured = {};
    iso_capture = 1;
    port_blocks_push();
    large_delay_push();
    wait_cycle_starts(2);
    wait_cycles(200);
    iso_capture = 0;
    port_blocks_check();
    large_delay_check();
    iso_captured = {};
    wait_cycle_starts(1);
    for (int n = 0; n < 4; n++)
      disable_grace[n] = 0;
    traffic_unchecked = 0;
  endtask

  // OUTPUT BLOCKS AT AN ISOCHRONOUS RESET
  bit frame_watch = 0;
  int frame_bytes = -1;                // data bytes of the open block on sout0, -1 between blocks
  int frame_expected = 0;
  int frame_whole = 0;

  always @(negedge phy_sysclk) begin
    if (frame_watch) begin
      if (sout0_valid === 1'b1 && sout0_start === 1'b1) begin
        if (frame_bytes >= 0)
          fail($sformatf("ISO_RESET: block on sout0 cut after %0d of %0d data bytes by the next tag", frame_bytes,
                         frame_expected));
        if (sin0_ready !== 1'b1)
          fail("ISO_RESET: block begins on sout0 while the isochronous engines are held in reset");
        frame_bytes = 0;
      end else if (sout0_valid === 1'b1) begin
        if (frame_bytes < 0) begin
          fail("ISO_RESET: data byte on sout0 outside a block");
        end else begin
          frame_bytes++;
          if (frame_bytes == frame_expected) begin
            frame_whole++;
            frame_bytes = -1;
          end
        end
      end else if (frame_bytes >= 0) begin
        fail($sformatf("ISO_RESET: sout0_valid falls after %0d of %0d data bytes of a block", frame_bytes,
                       frame_expected));
        frame_bytes = -1;
      end
    end
  end

  task automatic iso_reset_output_block();
    context_t c;
    realtime write_begin;
    realtime write_ns;
    realtime watch_begin;
    realtime tag_time;
    int whole_before;
    watchdog_ns = $realtime + 2000000.0;
    note("soft_resets: iso reset while a block of DBS 40 is on sout0, whole blocks only, none begins in reset");
    stop_streams();
    chip_reset(200.0);
    wait_cycles(4);
    link_up(0);
    c = rx_context(8);
    c.port = 1'b0;
    c.channel = 46;
    c.dbs = 40;
    c.bank = 3;
    c.base = 0;
    c.size = 492;
    c.block_period = 384;
    c.enable = 1'b1;
    configure_context(6, c);
    frame_expected = 4 * c.dbs;
    write_begin = $realtime;
    reg_write(REG_IRQ_MASK, 32'h0);
    write_ns = $realtime - write_begin;
    wait_cycle_starts(1);
    start_rx_stream(6, 8, 3000);
    rx_streaming[6] = 1;
    frame_watch = 1;
    watch_begin = $realtime;
    while (frame_whole < 3 && $realtime - watch_begin < 3.0 * CYCLE_NS)
      wait_cycles(16);

    // The write ends 200 ns after the next tag, which follows one BLOCK_PERIOD after this one.
    while (!(sout0_valid === 1'b1 && sout0_start === 1'b1))
      @(negedge phy_sysclk);
    tag_time = $realtime;
    wait_until(tag_time + 384 * TICK_NS + 200.0 - write_ns);
    open_loss_window();
    traffic_unchecked = 1;
    whole_before = frame_whole;
    reg_write(REG_CONTROL, control | CONTROL_ISO_RESET);
    wait_control_clear(CONTROL_ISO_RESET, 20000.0, "iso reset with a block on sout0");
    wait_cycle_starts(2);
    wait_cycles(1000);
    if (frame_whole == whole_before)
      fail($sformatf("ISO_RESET: %0d whole blocks on sout0 after the reset", frame_whole - whole_before));
    frame_watch = 0;
    stop_streams();
    enable_context(6, 0);
    wait_cycles(200);
    close_loss_window();
    traffic_unchecked = 0;
  endtask

  // DUE BLOCKS ON BOTH OUTPUT PORTS
  // Contexts 5 (DBS 254) and 8 (DBS 255) send on sout0 and context 13 (DBS 1) on sout1, and block k of all three
  // is due at the same tick. Context 13 also has a block due one to four ticks earlier, and the common tick moves
  // by one tick a round, so the release logic meets the due blocks after a different history each round.
  localparam int WAIT_ROUNDS = 4;
  localparam int WAIT_DELAY_TICKS = 1500;

  task automatic output_port_wait();
    int wait_contexts[3] = '{5, 8, 13};
    int wait_dbs[3] = '{254, 255, 1};
    int first_index[3];
    longint due[WAIT_ROUNDS];
    context_t c;
    realtime first;
    realtime released[3];
    int lateness;
    int waited;
    int limit;
    watchdog_ns = $realtime + 1000000.0;
    note("receive: a due block waits for at most one block of the other output port");
    enable_context(8, 0);
    enable_context(9, 0);
    enable_context(12, 0);
    wait_cycles(200);

    for (int index = 0; index < 3; index++) begin
      c = rx_context(8);
      c.port = wait_contexts[index] == 13;
      c.channel = 36 + index;
      c.dbs = wait_dbs[index];
      c.bank = index;
      c.base = 0;
      c.size = 2 * (c.dbs + 1);
      c.syt_log2 = 0;
      c.block_period = TICKS_PER_CYCLE;
      c.enable = 1'b1;
      configure_context(wait_contexts[index], c);
      start_rx_stream(wait_contexts[index], 1, 0);
      first_index[index] = rx_out_time[wait_contexts[index]].size();
    end

    // The port-0 blocks wait for each other, which the usual release window does not allow for.
    rx_timing_check = 0;
    for (int round = 0; round < WAIT_ROUNDS; round++) begin
      wait_cycle_starts(1);
      wait_cycles(2);
      due[round] = ticks_at($realtime) + WAIT_DELAY_TICKS + round;
      contexts[13].block_period = 1 + round;
      rebase_rx_stream(5, WAIT_DELAY_TICKS + round);
      rebase_rx_stream(8, WAIT_DELAY_TICKS + round);
      rebase_rx_stream(13, WAIT_DELAY_TICKS - 1);
      phy.iso_queue.push_back(build_rx_packet(5, 1, FAULT_NONE));
      phy.iso_queue.push_back(build_rx_packet(8, 1, FAULT_NONE));
      phy.iso_queue.push_back(build_rx_packet(13, 2, FAULT_NONE));

      // The context 13 packet is sent last, well after this write.
      reg_write(context_address(13, 4), context_timing_word(contexts[13]));
    end
    wait_until($realtime + WAIT_DELAY_TICKS * TICK_NS + 50000.0);
    rx_timing_check = 1;

    limit = 1 + 4 * wait_dbs[1];
    for (int round = 0; round < WAIT_ROUNDS; round++) begin
      int position[3];
      position = '{first_index[0] + round, first_index[1] + round, first_index[2] + 2 * round + 1};
      first = -1.0;
      foreach (wait_contexts[index]) begin
        released[index] = -1.0;
        if (rx_out_time[wait_contexts[index]].size() > position[index])
          released[index] = rx_out_time[wait_contexts[index]][position[index]];
        if (released[index] < 0.0)
          fail($sformatf("WAIT: context %0d never released its block of round %0d", wait_contexts[index], round));
        else if (first < 0.0 || released[index] < first)
          first = released[index];
      end
      if (released[2] < 0.0 || first < 0.0)
        continue;
      lateness = int'(ticks_at(first) - due[round]);
      if (lateness < rx_early_limit || lateness > rx_late_limit)
        fail($sformatf("WAIT: first block of round %0d released %0d ticks from its presentation time", round,
                       lateness));
      waited = int'((released[2] - first) / SYSCLK_NS);
      if (waited > limit)
        fail($sformatf("WAIT: round %0d, context 13 block on the idle sout1 began %0d SYSCLK cycles after the first due block (sout0 tags %0d and %0d cycles after it), limit %0d",
                       round, waited, int'((released[0] - first) / SYSCLK_NS),
                       int'((released[1] - first) / SYSCLK_NS), limit));
    end
    foreach (wait_contexts[index])
      enable_context(wait_contexts[index], 0);
  endtask

  // TRANSMIT CONTEXT DISABLED DURING ITS PACKET
  // A cycle start 12 to 18 us late holds an S100 packet of five DBS 27 blocks in the builder while the host disables
  // the context at 9 us and enables it again at 23 us. Each re-enable is followed by four or five new blocks, which
  // make the packet in progress at the next disable, so every round checks both sides.
  localparam int REENABLE_CONTEXT = 0;
  localparam int REENABLE_CHANNEL = 56;
  localparam int REENABLE_DBS = 27;
  localparam int REENABLE_REGION_BLOCKS = 10;

  task automatic check_reenable_packet(bus_packet packet, int round, int first_seq, int blocks, int dbc);
    quadlet_t q0;
    quadlet_t cip0;
    quadlet_t first;
    quadlet_t data[$];
    int words;
    int seq;
    if (packet.truncated) begin
      fail($sformatf("REENABLE: packet %0d is cut after %0d bytes", round, packet.bytes.size()));
      return;
    end
    q0 = packet.quadlet(0);
    words = (int'(q0[31:16]) + 3) / 4;
    if (words != 2 + blocks * REENABLE_DBS || packet.quadlets() != words + 3) begin
      fail($sformatf("REENABLE: packet %0d has data_length %0d in %0d quadlets, expected %0d blocks", round,
                     q0[31:16], packet.quadlets(), blocks));
      return;
    end
    for (int index = 0; index < words; index++)
      data.push_back(packet.quadlet(2 + index));
    if (packet.quadlet(2 + words) !== crc_of(data))
      fail($sformatf("REENABLE: packet %0d data CRC %08h, expected %08h", round, packet.quadlet(2 + words),
                     crc_of(data)));
    cip0 = data[0];
    if (dbc >= 0 && int'(cip0[7:0]) != dbc)
      fail($sformatf("REENABLE: packet %0d has DBC %0d, the host wrote %0d before it", round, cip0[7:0], dbc));
    for (int block = 0; block < blocks; block++) begin
      seq = first_seq + block;
      first = data[2 + block * REENABLE_DBS];
      if (first !== block_quadlet(0, REENABLE_CONTEXT, seq, 0)) begin
        fail($sformatf("REENABLE: packet %0d block %0d begins %08h, expected block %0d (%08h)", round, block, first,
                       seq, block_quadlet(0, REENABLE_CONTEXT, seq, 0)));
        continue;
      end
      for (int index = 1; index < REENABLE_DBS; index++)
        if (data[2 + block * REENABLE_DBS + index] !== block_quadlet(0, REENABLE_CONTEXT, seq, index)) begin
          fail($sformatf("REENABLE: packet %0d block %0d quadlet %0d is %08h, expected %08h", round, seq, index,
                         data[2 + block * REENABLE_DBS + index], block_quadlet(0, REENABLE_CONTEXT, seq, index)));
          break;
        end
    end
  endtask

  task automatic disable_during_packet();
    real delays[3] = '{12000.0, 15000.0, 18000.0};
    real delay_before;
    context_t c;
    realtime boundary;
    realtime write_begin;
    realtime write_ns;
    logic [31:0] status;
    int round_first[$];
    int round_blocks[$];
    int round_dbc[$];
    int packets;
    int count;
    int dbc;
    watchdog_ns = $realtime + 2000000.0;
    note("contexts: a transmit context disabled while its packet waits for the grant sends it whole, and after the re-enable sends only new blocks");
    stop_streams();
    delay_before = phy.cycle_start_delay_ns;
    traffic_unchecked = 1;

    c = default_context();
    c.channel = REENABLE_CHANNEL;
    c.speed = S100;
    c.dbs = REENABLE_DBS;
    c.max_blocks = 5;
    c.bank = 0;
    c.base = 0;
    c.size = REENABLE_REGION_BLOCKS * (REENABLE_DBS + 1);
    c.enable = 1'b1;
    configure_context(REENABLE_CONTEXT, c);
    write_begin = $realtime;
    reg_write(REG_IRQ_MASK, 32'h0);
    write_ns = $realtime - write_begin;

    // first packet
    boundary = next_boundary();
    if (boundary - $realtime < 45000.0)
      boundary += CYCLE_NS;
    wait_until(boundary - 40000.0);
    round_first.push_back(tx_source_seq[REENABLE_CONTEXT]);
    round_blocks.push_back(5);
    round_dbc.push_back(c.dbc);
    push_tx_blocks(REENABLE_CONTEXT, 5);
    phy.cycle_start_delay_ns = delays[0];
    wait_until(boundary - 5000.0);
    iso_captured = {};
    iso_capture = 1;

    for (int round = 0; round < 3; round++) begin
      wait_until(boundary + 9000.0 - write_ns);
      enable_context(REENABLE_CONTEXT, 0);
      wait_until(boundary + 23000.0 - 2.0 * write_ns);
      dbc = (70 * round + 30) % 256;
      contexts[REENABLE_CONTEXT].dbc = dbc;
      reg_write(context_address(REENABLE_CONTEXT, 2), context_cip0_word(contexts[REENABLE_CONTEXT]));
      enable_context(REENABLE_CONTEXT, 1);
      read_context_status(REENABLE_CONTEXT, status);
      if (status[31:24] != 0)
        fail($sformatf("REENABLE: round %0d, %0d blocks buffered right after the re-enable, expected 0", round,
                       status[31:24]));

      // new blocks
      count = 4 + round % 2;
      round_first.push_back(tx_source_seq[REENABLE_CONTEXT]);
      round_blocks.push_back(count);
      round_dbc.push_back(dbc);
      push_tx_blocks(REENABLE_CONTEXT, count);
      wait_until(boundary + 80000.0);
      read_context_status(REENABLE_CONTEXT, status);
      if (status[31:24] != count)
        fail($sformatf("REENABLE: round %0d, %0d blocks buffered in a region of %0d with %0d written since the re-enable",
                       round, status[31:24], REENABLE_REGION_BLOCKS, count));
      phy.cycle_start_delay_ns = round < 2 ? delays[round + 1] : delay_before;
      boundary = next_boundary();
    end
    wait_until(boundary + 70000.0);
    iso_capture = 0;

    packets = 0;
    foreach (iso_captured[index]) begin
      quadlet_t q0;
      q0 = iso_captured[index].quadlet(0);
      if (int'(q0[13:8]) != REENABLE_CHANNEL)
        continue;
      if (packets < round_first.size())
        check_reenable_packet(iso_captured[index], packets, round_first[packets], round_blocks[packets],
                              round_dbc[packets]);
      packets++;
    end
    if (packets != round_first.size())
      fail($sformatf("REENABLE: %0d packets in %0d rounds", packets, round_first.size()));
    iso_captured = {};
    enable_context(REENABLE_CONTEXT, 0);
    traffic_unchecked = 0;
  endtask

  // STALE ROUND WITH FULL REGIONS
  // Sixteen DBS 1 contexts hold up to 64 blocks each when a cycle start with a wrong header CRC leaves the round's
  // first packet unsent, so the builder stalls on a full transmit FIFO. At the next cycle begin the rest of the
  // round is dropped, and the good cycle start that follows on the idle bus must still get its IsoReq in time.
  localparam int STALE_CONTEXTS = 16;
  localparam int STALE_STEPS = 3;

  task automatic write_max_blocks(int value);
    for (int n = 0; n < STALE_CONTEXTS; n++) begin
      contexts[n].max_blocks = value;
      reg_write(context_address(n, 0), context_control_word(contexts[n]));
    end
  endtask

  task automatic push_stale_blocks(int count);
    for (int n = 0; n < STALE_CONTEXTS; n++)
      for (int k = 0; k < count; k++) begin
        if (contexts[n].port)
          source1.push_block(n, tx_source_seq[n], 1);
        else
          source0.push_block(n, tx_source_seq[n], 1);
        tx_source_seq[n]++;
      end
    while (source0.backlog() > 0 || source1.backlog() > 0)
      wait_cycles(20);
    wait_cycles(20);
  endtask

  // Every packet must continue the DBC and block order, with the dropped blocks skipped once at the stale cycle.
  task automatic check_stale_packets(int step, realtime stale_begin, int dropped, inout int next_dbc[STALE_CONTEXTS],
                                     inout int next_seq[STALE_CONTEXTS]);
    quadlet_t q0;
    quadlet_t cip0;
    int n;
    int blocks;
    int seq;
    string shape;
    bit skipped[STALE_CONTEXTS];
    bit reported[STALE_CONTEXTS];
    foreach (iso_captured[index]) begin
      q0 = iso_captured[index].quadlet(0);
      n = int'(q0[13:8]) - 20;
      if (n < 0 || n >= STALE_CONTEXTS)
        continue;
      if (!whole_iso_packet(iso_captured[index], shape)) begin
        fail($sformatf("STALE: step %0d, context %0d sent %s, not a whole packet", step, n, shape));
        continue;
      end
      if (iso_captured[index].start_time >= stale_begin - CYCLE_NS && iso_captured[index].start_time < stale_begin) begin
        fail($sformatf("STALE: step %0d, context %0d sent a packet after the cycle start with the wrong header CRC",
                       step, n));
        continue;
      end
      if (iso_captured[index].start_time > stale_begin && !skipped[n]) begin
        skipped[n] = 1;
        next_dbc[n] = (next_dbc[n] + dropped) % 256;
        next_seq[n] += dropped;
      end
      cip0 = iso_captured[index].quadlet(2);
      blocks = (int'(q0[31:16]) - 8) / 4;
      if (int'(cip0[7:0]) != next_dbc[n] && !reported[n]) begin
        reported[n] = 1;
        fail($sformatf("STALE: step %0d, context %0d packet at %0.0f ns after the stale cycle has DBC %0d, expected %0d (%0d blocks dropped)",
                       step, n, iso_captured[index].start_time - stale_begin, cip0[7:0], next_dbc[n], dropped));
      end
      for (int block = 0; block < blocks; block++) begin
        seq = int'(iso_captured[index].quadlet(4 + block)) & 24'hFFFFFF;
        if (iso_captured[index].quadlet(4 + block) !== block_quadlet(0, n, next_seq[n], 0) && !reported[n]) begin
          reported[n] = 1;
          fail($sformatf("STALE: step %0d, context %0d packet at %0.0f ns after the stale cycle carries block %0d where block %0d was due",
                         step, n, iso_captured[index].start_time - stale_begin, seq, next_seq[n]));
        end
        next_seq[n] = seq + 1;
      end
      next_dbc[n] = (int'(cip0[7:0]) + blocks) % 256;
    end
    for (n = 0; n < STALE_CONTEXTS; n++) begin
      if (!skipped[n])
        fail($sformatf("STALE: step %0d, context %0d sent no packet after the stale cycle", step, n));
      else if (next_seq[n] != tx_source_seq[n] && !reported[n])
        fail($sformatf("STALE: step %0d, context %0d sent blocks up to %0d of %0d", step, n, next_seq[n] - 1,
                       tx_source_seq[n] - 1));
    end
  endtask

  task automatic stale_round_full_regions();
    real delays[STALE_STEPS] = '{0.0, 90.0, 180.0};
    int filled[STALE_STEPS] = '{64, 40, 64};
    int follow[STALE_STEPS] = '{30, 7, 3};
    int next_dbc[STALE_CONTEXTS];
    int next_seq[STALE_CONTEXTS];
    context_t c;
    bus_packet fake;
    quadlet_t header[$];
    quadlet_t good[$];
    logic [31:0] status;
    realtime boundary;
    realtime stale_begin;
    int cycles_after_begin;
    int packets;
    watchdog_ns = $realtime + 3000000.0;
    note("contexts: IsoReq within 5 cycles of the cycle start after a stale round of sixteen full DBS 1 regions");
    restart_link(0);
    phy.cycle_start_delay_ns = 1000.0;
    traffic_unchecked = 1;
    for (int n = 0; n < STALE_CONTEXTS; n++) begin
      c = tx_context(n);
      c.channel = 20 + n;
      c.port = n % 2;
      c.dbs = 1;
      c.bank = n % 4;
      c.base = (n / 4) * 128;
      c.size = 128;
      c.max_blocks = 0;
      c.enable = 1'b1;
      configure_context(n, c);
      next_dbc[n] = c.dbc;
      next_seq[n] = tx_source_seq[n];
    end
    wait_cycle_starts(1);

    // The read offset enters the steps at 0, then at 30 blocks with 40 buffered, then at 13 blocks.
    for (int step = 0; step < STALE_STEPS; step++) begin
      iso_captured = {};
      iso_capture = 1;

      // regions filled under MAX_BLOCKS 0
      push_stale_blocks(filled[step]);
      for (int n = 0; n < STALE_CONTEXTS; n++) begin
        read_context_status(n, status);
        if (status[31:24] != filled[step])
          fail($sformatf("STALE: step %0d, context %0d holds %0d blocks before the stale round, expected %0d", step, n,
                         status[31:24], filled[step]));
      end
      boundary = next_boundary();
      wait_until(boundary + 5000.0);
      write_max_blocks(64);

      // bad cycle start in place of the next one
      boundary = next_boundary();
      stale_begin = boundary + CYCLE_NS;
      phy.skip_cycle_starts = 1;
      header = '{32'hFFFF_0000, {BENCH_NODE_ID, 16'hFFFF}, 32'hF000_0200, cycle_time_of_ticks(ticks_at(boundary))};
      good = header;
      good[0] = 32'hFFFF_0080;
      fake = new();
      fake.speed = S100;
      foreach (good[index])
        fake.add_quadlet(good[index]);
      fake.add_quadlet(crc_of(header));
      wait_until(boundary + 4000.0);
      phy.urgent_queue.push_back(fake);
      wait_done(fake);
      phy.cycle_start_delay_ns = delays[step];
      phy.r3_latency = {};
      phy.r3_speed = {};
      wait_cycle_starts(1);
      cycles_after_begin = int'(($realtime - stale_begin) / SYSCLK_NS);
      for (int waited = 0; waited < 1000 && phy.r3_latency.size() == 0; waited += 20)
        wait_cycles(20);
      if (phy.r3_latency.size() == 0)
        fail($sformatf("STALE: step %0d, no IsoReq after the cycle start that follows the stale round", step));
      else if (phy.r3_latency[0] > 5 || phy.r3_latency[0] < 1)
        fail($sformatf("STALE: step %0d, IsoReq start bit %0d SYSCLK cycles after the last byte of the cycle start that follows a stale round of %0d blocks a context, limit 5",
                       step, phy.r3_latency[0], filled[step]));
      else
        note($sformatf("contexts: stale round step %0d, cycle start ends %0d SYSCLK cycles after the cycle begin, IsoReq start bit %0d after it",
                       step, cycles_after_begin, phy.r3_latency[0]));
      phy.cycle_start_delay_ns = 1000.0;

      // dropped blocks released
      wait_until(stale_begin + 20000.0);
      for (int n = 0; n < STALE_CONTEXTS; n++) begin
        read_context_status(n, status);
        if (status[31:24] != 0)
          fail($sformatf("STALE: step %0d, context %0d holds %0d blocks after its %0d were dropped, expected 0", step, n,
                         status[31:24], filled[step]));
      end

      // next blocks after the dropped ones
      // MAX_BLOCKS goes back to 0 only once the whole round is on the bus, because the builder waits for FIFO room.
      push_stale_blocks(follow[step]);
      wait_cycle_starts(1);
      packets = 0;
      for (int waited = 0; waited < 5000 && packets < STALE_CONTEXTS; waited += 50) begin
        wait_cycles(50);
        packets = 0;
        foreach (iso_captured[index])
          if (iso_captured[index].start_time > stale_begin + CYCLE_NS)
            packets++;
      end
      write_max_blocks(0);
      iso_capture = 0;
      check_stale_packets(step, stale_begin, filled[step], next_dbc, next_seq);
    end
    iso_captured = {};
    traffic_unchecked = 0;
    for (int n = 0; n < STALE_CONTEXTS; n++) begin
      disable_grace[n] = 1;
      enable_context(n, 0);
    end
    wait_cycle_starts(1);
    close_loss_window();
  endtask

  // STALE ROUND AT A DATA CRC
  // The cycle start of a round is lost while context 0 waits for FIFO room to write its data CRC, with the first
  // quadlet of its packet still queued. The next cycle begin must cut that packet and drop the blocks of contexts 1
  // to 15 at once, not after the link starts to drop the queued words six SYSCLK cycles into the cycle. The read of
  // CTX_STATUS for context 1 begins 400 ns before the cycle begin, so its fetch, 16 SCK periods and a few core
  // cycles into the frame, falls about 400 ns after it. The cycle start after the stale round goes out with no
  // delay at the given speed. At S400 it ends about 22 SYSCLK cycles after the cycle begin, early enough that a
  // builder still writing the data CRC of the cut packet delays the next IsoReq past its limit. S100 hides that.
  task automatic stale_round_data_crc(int cycle_start_speed);
    context_t c;
    logic [31:0] status;
    realtime boundary;
    realtime stale_begin;
    longint starts;
    int cycles_after_begin;
    real delay_ns;
    int speed;
    string label;
    watchdog_ns = $realtime + 2000000.0;
    label = $sformatf("S%0d", 100 << cycle_start_speed);
    note($sformatf("contexts: a stale round cuts a packet that waits to write its data CRC and drops the later contexts at once, %s cycle start",
                   label));
    restart_link(0);
    traffic_unchecked = 1;
    for (int n = 0; n < STALE_CONTEXTS; n++) begin
      c = tx_context(n);
      c.channel = 20 + n;
      c.port = 0;
      c.dbs = n == 0 ? 10 : 1;
      c.bank = n % 4;
      c.base = (n / 4) * 128;
      c.size = 8 * (c.dbs + 1);
      c.max_blocks = 0;
      c.enable = 1'b1;
      configure_context(n, c);
    end
    for (int n = 0; n < STALE_CONTEXTS; n++)
      for (int k = 0; k < 3; k++) begin
        source0.push_block(n, tx_source_seq[n], contexts[n].dbs);
        tx_source_seq[n]++;
      end
    wait_cycle_starts(1);

    // Fourteen quadlets of context 0 leave the FIFO two words of room.
    boundary = next_boundary();
    wait_until(boundary + 5000.0);
    for (int n = 0; n < STALE_CONTEXTS; n++) begin
      contexts[n].max_blocks = n == 0 ? 1 : 8;
      reg_write(context_address(n, 0), context_control_word(contexts[n]));
    end

    // round left without its cycle start
    boundary = next_boundary();
    stale_begin = boundary + CYCLE_NS;
    phy.skip_cycle_starts = 1;
    wait_until(stale_begin - 600.0);
    delay_ns = phy.cycle_start_delay_ns;
    speed = phy.cycle_start_speed;
    phy.cycle_start_delay_ns = 0.0;
    phy.cycle_start_speed = cycle_start_speed;
    phy.r3_latency = {};
    phy.r3_speed = {};
    wait_until(stale_begin - 400.0);
    starts = phy.cycle_starts_sent;
    fork
      begin
        wait (phy.cycle_starts_sent != starts);
        cycles_after_begin = int'(($realtime - stale_begin) / SYSCLK_NS);
      end
      read_context_status(1, status);
    join
    if (status[31:24] != 0)
      fail($sformatf("STALE CRC: %s, context 1 holds %0d blocks 400 ns after the cycle begin that made the round stale, expected 0",
                     label, status[31:24]));

    // IsoReq after the next cycle start
    for (int waited = 0; waited < 1000 && phy.r3_latency.size() == 0; waited += 20)
      wait_cycles(20);
    if (phy.r3_latency.size() == 0)
      fail($sformatf("STALE CRC: %s, no IsoReq after the cycle start that follows the stale round", label));
    else if (phy.r3_latency[0] > 5 || phy.r3_latency[0] < 1)
      fail($sformatf("STALE CRC: %s, IsoReq start bit %0d SYSCLK cycles after the last byte of the cycle start, limit 5",
                     label, phy.r3_latency[0]));
    else
      note($sformatf("contexts: stale round at a data CRC, %s cycle start ends %0d SYSCLK cycles after the cycle begin, IsoReq start bit %0d after it",
                     label, cycles_after_begin, phy.r3_latency[0]));
    phy.cycle_start_delay_ns = delay_ns;
    phy.cycle_start_speed = speed;

    // close
    traffic_unchecked = 0;
    for (int n = 0; n < STALE_CONTEXTS; n++) begin
      disable_grace[n] = 1;
      enable_context(n, 0);
    end
    wait_cycle_starts(1);
    close_loss_window();
  endtask

  // DROP BEFORE THE FIRST BUILD AFTER A CIP0 WRITE
  // Twelve contexts get their registers while disabled, and are then enabled and given four blocks each within one
  // cycle, so the round of the next cycle start is the first to reach them. Contexts 1 to 7 fill that cycle at S100
  // and the next cycle begins near the end of context 7's packet, so context 9's packet is cut and those of contexts
  // 11 to 15 are dropped before any packet of theirs was built. Every context's DBC must still count all four blocks.
  localparam int DROP_CONTEXTS = 12;
  localparam int DROP_BLOCKS = 4;

  task automatic drop_after_cip0_write();
    int numbers[DROP_CONTEXTS] = '{1, 2, 3, 4, 6, 7, 9, 11, 12, 13, 14, 15};
    int sizes[DROP_CONTEXTS] = '{12, 13, 14, 15, 16, 16, 13, 14, 15, 16, 12, 13};
    int written[DROP_CONTEXTS] = '{16, 32, 48, 64, 96, 112, 206, 255, 54, 245, 246, 241};
    int first_seq[32];
    int sent[32];
    int after[32];
    int checked[32];
    int wrong[32];
    int wrong_dbc[32];
    int wrong_blocks[32];
    int wrong_expected[32];
    realtime wrong_time[32];
    bit in_round[32];
    bit early[32];
    context_t c;
    logic [31:0] status;
    quadlet_t q0;
    quadlet_t cip0;
    realtime round_begin;
    realtime stale_begin;
    realtime last_start;
    realtime last_end;
    string shape;
    int n;
    int blocks;
    int dbc;
    int expected;
    int seq;
    watchdog_ns = $realtime + 2000000.0;
    note("contexts: DBC advanced by the blocks of a packet dropped before the context's first build after a CTX_CIP0 write");
    restart_link(0);
    traffic_unchecked = 1;

    // registers while disabled
    foreach (numbers[k]) begin
      n = numbers[k];
      c = tx_context(n);
      c.port = k % 2;
      c.speed = n == 13 ? S200 : n == 14 ? S400 : S100;
      c.dbs = sizes[k];
      c.dbc = written[k];
      c.max_blocks = DROP_BLOCKS;
      c.bank = k % 4;
      c.base = (k / 4) * 128;
      c.size = 5 * (c.dbs + 1);
      configure_context(n, c);
    end

    // enabled and filled between two rounds
    wait_cycle_starts(1);
    round_begin = next_boundary();
    stale_begin = round_begin + CYCLE_NS;
    foreach (numbers[k]) begin
      n = numbers[k];
      enable_context(n, 1);
      first_seq[n] = tx_source_seq[n];
      for (int block = 0; block < DROP_BLOCKS; block++) begin
        if (contexts[n].port)
          source1.push_block(n, tx_source_seq[n], contexts[n].dbs);
        else
          source0.push_block(n, tx_source_seq[n], contexts[n].dbs);
        tx_source_seq[n]++;
      end
    end
    while (source0.backlog() > 0 || source1.backlog() > 0)
      wait_cycles(20);
    foreach (numbers[k]) begin
      read_context_status(numbers[k], status);
      if (status[31:24] != DROP_BLOCKS)
        fail($sformatf("CIP0 DROP: context %0d holds %0d blocks before its first round, expected %0d", numbers[k],
                       status[31:24], DROP_BLOCKS));
    end
    if ($realtime > round_begin - ROUND_MARGIN_NS)
      fail($sformatf("CIP0 DROP: setup ends %0.0f ns before the round, margin %0.0f ns", round_begin - $realtime,
                     ROUND_MARGIN_NS));

    // round, stale cycle and two rounds after it
    iso_captured = {};
    iso_capture = 1;
    wait_until(stale_begin + CYCLE_NS + 50000.0);
    iso_capture = 0;

    // DBC CHECK
    // A packet with blocks carries the DBC of its first block. A packet without blocks after the stale cycle comes
    // when all four blocks are gone, sent or dropped, so it carries the written DBC plus four.
    foreach (numbers[k]) begin
      n = numbers[k];
      sent[n] = 0;
      after[n] = 0;
      checked[n] = 0;
      wrong[n] = 0;
      in_round[n] = 0;
      early[n] = 0;
    end
    foreach (iso_captured[index]) begin
      q0 = iso_captured[index].quadlet(0);
      n = int'(q0[13:8]) - 10;
      if (n < 0 || n >= 16 || !contexts[n].enable)
        continue;
      if (iso_captured[index].start_time < stale_begin)
        early[n] = 1;
      if (!whole_iso_packet(iso_captured[index], shape))
        continue;
      cip0 = iso_captured[index].quadlet(2);
      dbc = int'(cip0[7:0]);
      blocks = (int'(q0[31:16]) - 8) / (4 * contexts[n].dbs);
      if (iso_captured[index].start_time < stale_begin && blocks == DROP_BLOCKS)
        in_round[n] = 1;
      if (iso_captured[index].start_time < stale_begin && n == 7) begin
        last_start = iso_captured[index].start_time;
        last_end = iso_captured[index].end_time;
      end
      if (blocks > 0) begin
        seq = int'(iso_captured[index].quadlet(4)) & 24'hFFFFFF;
        expected = (contexts[n].dbc + seq - first_seq[n]) % 256;
      end else if (iso_captured[index].start_time > stale_begin) begin
        expected = (contexts[n].dbc + DROP_BLOCKS) % 256;
      end else begin
        expected = (contexts[n].dbc + sent[n]) % 256;
      end
      sent[n] += blocks;
      checked[n]++;
      if (iso_captured[index].start_time > stale_begin)
        after[n]++;
      if (dbc != expected) begin
        if (wrong[n] == 0) begin
          wrong_dbc[n] = dbc;
          wrong_blocks[n] = blocks;
          wrong_expected[n] = expected;
          wrong_time[n] = iso_captured[index].start_time - stale_begin;
        end
        wrong[n]++;
      end
    end

    // case reached
    for (n = 1; n <= 7; n++)
      if (contexts[n].enable && !in_round[n])
        fail($sformatf("CIP0 DROP: context %0d sent no packet of %0d blocks in the round of the first cycle start", n,
                       DROP_BLOCKS));
    if (in_round[7] && (last_start > stale_begin || last_end < stale_begin))
      fail($sformatf("CIP0 DROP: context 7's packet is on the bus from %0.0f to %0.0f ns of its cycle, not across the next cycle begin",
                     last_start - round_begin, last_end - round_begin));
    else if (in_round[7])
      note($sformatf("contexts: drop after a CIP0 write, context 7's packet on the bus from %0.0f to %0.0f ns of its %0.0f ns cycle",
                     last_start - round_begin, last_end - round_begin, CYCLE_NS));
    for (n = 11; n <= 14; n++)
      if (early[n])
        fail($sformatf("CIP0 DROP: context %0d sent a packet before the next cycle began, so it was built", n));

    // DBC after the drop
    foreach (numbers[k]) begin
      n = numbers[k];
      if (after[n] == 0)
        fail($sformatf("CIP0 DROP: context %0d sent no packet after the stale cycle", n));
      else if (wrong[n] > 0)
        fail($sformatf("CIP0 DROP: context %0d, packet at %0.0f ns from the stale cycle begin carries DBC %0d with %0d blocks, expected %0d, the written DBC %0d plus %0d blocks before it (%0d of %0d packets wrong)",
                       n, wrong_time[n], wrong_dbc[n], wrong_blocks[n], wrong_expected[n], contexts[n].dbc,
                       (wrong_expected[n] - contexts[n].dbc + 256) % 256, wrong[n], checked[n]));
    end

    // close
    iso_captured = {};
    traffic_unchecked = 0;
    foreach (numbers[k]) begin
      disable_grace[numbers[k]] = 1;
      enable_context(numbers[k], 0);
    end
    wait_cycle_starts(1);
    foreach (numbers[k])
      disable_grace[numbers[k]] = 0;
    close_loss_window();
  endtask
