  // LINK TRANSMIT AND ARBITRATION
  // The loss window stays open until the caller's first cycle starts, because the timer is loaded only then.
  task automatic restart_link(bit master);
    open_loss_window();
    rst_n = 1'b0;
    bench_flush();
    phy.pending_iso = 0;
    phy.pending_fair = 0;
    phy.pending_pri = 0;
    phy.pending_imm = 0;
    phy.iso_held = 0;
    phy.async_queue = {};
    #(200.0);
    rst_n = 1'b1;
    wait_cycles(4);
    link_up(master);
    async_from_link = {};
  endtask

  function automatic bit whole_iso_packet(bus_packet packet, output string shape);
    quadlet_t q0;
    quadlet_t header[$];
    quadlet_t data[$];
    int words;
    shape = $sformatf("%0d bytes", packet.bytes.size());
    if (packet.truncated || packet.bytes.size() < 16 || packet.bytes.size() % 4 != 0)
      return 0;
    q0 = packet.quadlet(0);
    words = (int'(q0[31:16]) + 3) / 4;
    shape = $sformatf("%0d quadlets, data_length %0d", packet.quadlets(), q0[31:16]);
    if (q0[7:4] != 4'hA || packet.quadlets() != words + 3)
      return 0;
    header = '{q0};
    for (int index = 0; index < words; index++)
      data.push_back(packet.quadlet(2 + index));
    return packet.quadlet(1) === crc_of(header) && packet.quadlet(2 + words) === crc_of(data);
  endfunction

  // FAIRREQ AT A CYCLE START
  // Fairness opens with an arbitration reset gap status that ends one idle cycle before a good cycle start, while
  // a request waits. The FairReq must not start before the subaction gap that ends the isochronous period.
  task automatic fair_request_at_cycle_start();
    quadlet_t header[$];
    quadlet_t data[$];
    bus_packet packet;
    longint first_data;
    longint gap_end;
    int requests;
    restart_link(0);
    phy.hold_arb_reset_gap = 1;
    phy.cycle_start_speed = S100;
    wait_cycle_starts(1);
    close_loss_window();
    write_request(16'hFFC5, 9, 0, 190, header, data);
    host_send(0, header, data, 1);
    wait_cycles(100);
    requests = phy.request_log.size();
    phy.gap_status_before_cycle_start = 1;
    wait_cycle_starts(1);
    first_data = phy.cycle_start_first_data;
    while (!(phy.last_status_word == 16'h4000 && phy.last_status_cycle > first_data))
      wait_cycles(1);
    gap_end = phy.last_status_cycle;
    wait_cycles(20);
    for (int index = requests; index < phy.request_log.size(); index++)
      if (phy.request_log[index].kind == REQ_FAIR && phy.request_log[index].start_cycle >= first_data
          && phy.request_log[index].start_cycle <= gap_end)
        fail($sformatf("FairReq: start bit %0d SYSCLK cycles after the last byte of a good cycle start, inside the isochronous period",
                       phy.request_log[index].start_cycle - phy.cycle_start_last_byte));
    expect_async(header, data, 30000.0, packet, "request after the isochronous period");
    phy.hold_arb_reset_gap = 0;
  endtask

  // FAIRREQ BEFORE AN ACKNOWLEDGE
  // A commit completes shortly before the end of a received quadlet read request for this node. The ImmReq must
  // be the first request that starts after the packet, with no FairReq ahead of it.
  task automatic commit_before_read(real lead_ns, int label, int settle_cycles);
    quadlet_t header[$];
    quadlet_t data[$];
    quadlet_t read_header[$];
    quadlet_t no_data[$];
    bus_packet read;
    bus_packet packet;
    realtime commit_start;
    realtime packet_push;
    int requests;
    int imm;
    write_request(16'hFFC5, label, 0, 200 + label, header, data);
    read_header = '{{CHIP_NODE_ID, 6'(label), 2'b01, 4'h4, 4'h0}, {BENCH_NODE_ID, 16'hFFFF}, 32'hF000_0400};
    read = build_async(read_header, no_data, FAULT_NONE);

    // packet from the first negedge after the push, 19 SYSCLK cycles to its end at S400
    spi.write(REG_TX_REQ_DATA, header);
    wait_cycles(settle_cycles);
    packet_push = $realtime + 150 * SYSCLK_NS + 1.0;
    commit_start = packet_push + 19 * SYSCLK_NS - lead_ns - 47.5 * 2 * SPI_HALF_NS;
    requests = phy.request_log.size();
    fork
      begin
        wait_until(commit_start);
        reg_write(REG_TX_REQ_COMMIT, commit_word(header.size(), 0));
      end
      begin
        wait_until(packet_push);
        phy.urgent_queue.push_back(read);
        wait_done(read);
      end
    join
    wait_cycles(40);
    imm = -1;
    for (int index = requests; index < phy.request_log.size(); index++)
      if (phy.request_log[index].kind == REQ_IMM && phy.request_log[index].start_cycle > read.last_cycle) begin
        imm = index;
        break;
      end
    if (imm < 0)
      fail($sformatf("ImmReq: none after a request for this node, commit %0.1f ns before its end", lead_ns));
    for (int index = requests; index < imm; index++)
      if (phy.request_log[index].kind == REQ_FAIR && phy.request_log[index].start_cycle > read.last_cycle)
        fail($sformatf("FairReq: start bit %0d SYSCLK cycles after a request for this node, before its ImmReq (commit %0.1f ns before the end)",
                       phy.request_log[index].start_cycle - read.last_cycle, lead_ns));
    if (read.ack_received != ACK_PENDING)
      fail($sformatf("fair_before_ack %0d: quadlet read acknowledged %0d", label, read.ack_received));
    expect_async(header, data, 30000.0, packet, $sformatf("request committed %0.1f ns before a received end", lead_ns));
    check_received(0, read_header, no_data, $sformatf("quadlet read %0d", label));
  endtask

  task automatic fair_request_before_ack(real lead_ns, int label);
    restart_link(0);
    wait_cycle_starts(1);
    close_loss_window();
    commit_before_read(lead_ns, label, 1500);
  endtask

  // The commit lead is stepped by less than a SYSCLK cycle over six cycles, so one step loads the FairReq in
  // every cycle near the last byte of the read. A step keeps clear of the cycle start, where the IsoReq goes first.
  task automatic fair_request_before_ack_sweep();
    real lead_ns;
    restart_link(0);
    wait_cycle_starts(1);
    close_loss_window();
    for (int step = 0; step < 9; step++) begin
      lead_ns = 145.0 + 15.0 * step;
      if (next_boundary() + phy.cycle_start_delay_ns - $realtime < 30000.0) begin
        wait_cycle_starts(1);
        wait_cycles(100);
      end
      commit_before_read(lead_ns, 20 + step, 200);
    end
  endtask

  // GRANT OF A HELD ISOREQ
  // Context 0 sends at S100 and context 1 at S200. The PHY holds context 0's IsoReq through one cycle, then grants
  // it during the link's next IsoReq, and grants the request it then holds during the IsoReq for context 1.
  task automatic held_iso_grant();
    context_t c;
    int packets[2];
    int speeds[2];
    string shape;
    restart_link(0);
    phy.cycle_start_speed = S100;
    speeds = '{S100, S200};
    for (int n = 0; n < 2; n++) begin
      c = tx_context(n);
      c.speed = speeds[n];
      c.enable = 1'b1;
      configure_context(n, c);
    end
    wait_cycle_starts(2);
    close_loss_window();
    phy.iso_grants_withheld = 1;
    wait_cycles(200);
    phy.iso_grants_withheld = 0;
    phy.iso_grants_in_request = 2;

    // An idle cycle and release on a grant is allowed, so the PHY model does not judge grants here.
    phy.reset_window = 1;
    phy.grant_logging = 1;
    phy.grant_log = {};
    wait_cycle_starts(1);
    packets = '{tx_packets[0], tx_packets[1]};
    wait_cycles(1500);
    if (phy.iso_grants_in_request != 0)
      fail($sformatf("held IsoReq: %0d scripted grants not given", phy.iso_grants_in_request));
    foreach (phy.grant_log[index]) begin
      bus_packet packet;
      packet = phy.grant_log[index];
      if (packet.bytes.size() == 0)
        continue;
      if (!whole_iso_packet(packet, shape))
        fail($sformatf("IsoReq grant: %s sent on the grant of a request at speed %0d, not a packet at the granted speed",
                       shape, packet.speed));
    end
    for (int n = 0; n < 2; n++)
      if (tx_packets[n] != packets[n] + 1)
        fail($sformatf("IsoReq grant: context %0d sent %0d packets at its speed %0d after the held grants, expected 1", n,
                       tx_packets[n] - packets[n], speeds[n]));
    phy.grant_logging = 0;
    phy.reset_window = 0;
    phy.iso_held = 0;
    phy.iso_grants_in_request = 0;
    for (int n = 0; n < 2; n++) begin
      disable_grace[n] = 1;
      enable_context(n, 0);
    end
  endtask

  // ISOREQ AFTER A DROPPED ROUND
  // Three contexts carry twelve blocks a cycle. One cycle start has a wrong header CRC, so its round stays in the
  // FIFO, and the next cycle start ends about 210 SYSCLK cycles after its cycle begins.
  task automatic iso_request_after_dropped_round();
    context_t c;
    bus_packet fake;
    quadlet_t header[$];
    quadlet_t good[$];
    realtime boundary;
    restart_link(0);
    phy.cycle_start_speed = S100;
    phy.cycle_start_delay_ns = 4000.0;
    wait_cycle_starts(1);
    for (int n = 0; n < 3; n++) begin
      c = tx_context(n);
      c.enable = 1'b1;
      configure_context(n, c);
      start_tx_stream(n, 12, 300.0 + 1900.0 * n);
    end
    wait_cycle_starts(2);

    // bad cycle start in place of the next one
    boundary = next_boundary();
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
    phy.cycle_start_delay_ns = 2500.0;
    phy.r3_latency = {};
    phy.r3_speed = {};
    wait_cycle_starts(1);
    for (int waited = 0; waited < 1000 && phy.r3_latency.size() == 0; waited += 20)
      wait_cycles(20);
    if (phy.r3_latency.size() == 0)
      fail("IsoReq after a dropped round: no IsoReq after the next good cycle start");
    else if (phy.r3_latency[0] > 5 || phy.r3_latency[0] < 1)
      fail($sformatf("IsoReq after a dropped round: start bit %0d SYSCLK cycles after the last byte of the cycle start, limit 5",
                     phy.r3_latency[0]));
    phy.r3_latency = {};
    phy.r3_speed = {};
    phy.cycle_start_delay_ns = 4000.0;
    stop_streams();
    for (int n = 0; n < 3; n++) begin
      disable_grace[n] = 1;
      enable_context(n, 0);
    end
    wait_cycle_starts(1);
    close_loss_window();
  endtask

  // ISOREQ AFTER A CUT ROUND
  // Twelve contexts of DBS 12 to 16 with four blocks a cycle need more than a cycle at S100, so every round is
  // still on the bus when the next cycle begins. Each step sends one cycle start 0 to 4.5 us after the bus is free,
  // which moves the round and so the packet on the bus at the next cycle begin and the builder's place in the
  // packet after it. The next cycle start follows that packet as soon as the bus is free. The IsoReq of every
  // round must start within five SYSCLK cycles of its cycle start.
  task automatic iso_request_after_cut_round();
    context_t c;
    int packets;
    int cycles;
    real delay_ns;
    restart_link(0);
    delay_ns = phy.cycle_start_delay_ns;
    phy.cycle_start_speed = S100;
    for (int n = 0; n < 12; n++) begin
      c = tx_context(n);
      c.dbs = 12 + n % 5;
      c.bank = n % 4;
      c.base = (n / 4) * 170;
      c.size = 8 * (c.dbs + 1);
      c.max_blocks = 4;
      c.speed = n % 4 == 3 ? S200 : S100;
      c.enable = 1'b1;
      configure_context(n, c);
      start_tx_stream(n, 4, 300.0 + 150.0 * n);
    end
    wait_cycle_starts(1);

    // a delayed cycle start, then one at the end of the cut round
    cycles = 8;
    packets = 0;
    for (int n = 0; n < 12; n++)
      packets -= tx_packets[n];
    phy.r3_latency = {};
    phy.r3_speed = {};
    for (int step = 0; step < cycles / 2; step++) begin
      phy.cycle_start_delay_ns = 1500.0 * step;
      wait_cycle_starts(1);
      phy.cycle_start_delay_ns = 0.0;
      wait_cycle_starts(1);
    end
    wait_cycles(40);
    for (int n = 0; n < 12; n++)
      packets += tx_packets[n];
    if (packets >= 12 * cycles)
      fail($sformatf("IsoReq after a cut round: %0d packets in %0d cycles, so no round was cut", packets, cycles));
    if (phy.r3_latency.size() < cycles)
      fail($sformatf("IsoReq after a cut round: %0d IsoReq latencies for %0d cycle starts", phy.r3_latency.size(),
                     cycles));
    foreach (phy.r3_latency[index])
      if (phy.r3_latency[index] > 5 || phy.r3_latency[index] < 1)
        fail($sformatf("IsoReq after a cut round: start bit %0d SYSCLK cycles after the last byte of cycle start %0d, limit 5",
                       phy.r3_latency[index], index));
    phy.r3_latency = {};
    phy.r3_speed = {};
    phy.cycle_start_delay_ns = delay_ns;
    stop_streams();
    for (int n = 0; n < 12; n++) begin
      disable_grace[n] = 1;
      enable_context(n, 0);
    end
    wait_cycle_starts(1);
    close_loss_window();
  endtask

  // ISOREQ AFTER A STALLED ROUND AT S400
  // Every other cycle start has a wrong header CRC. All cycle starts go at S400 right at the cycle begin, so the
  // round of a bad one still holds its first packet in the FIFO when the next cycle begins, and the good cycle
  // start after it ends about 23 SYSCLK cycles later. The first good cycle start follows a round that was sent.
  task automatic iso_request_after_stalled_round(int count);
    context_t c;
    int latencies[$];
    string list;
    int speed;
    real delay_ns;
    int measured;
    int pairs;
    restart_link(0);
    speed = phy.cycle_start_speed;
    delay_ns = phy.cycle_start_delay_ns;
    phy.cycle_start_speed = S400;
    phy.cycle_start_delay_ns = 0.0;
    for (int n = 0; n < count; n++) begin
      c = tx_context(n);
      c.port = n % 2;
      c.dbs = 2;
      c.bank = n % 4;
      c.base = (n / 4) * 128;
      c.size = 128;
      c.max_blocks = 4;
      c.speed = S400;
      c.enable = 1'b1;
      configure_context(n, c);
      start_tx_stream(n, 2, 300.0 + 150.0 * n);
    end
    wait_cycle_starts(2);
    wait_cycles(200);

    // one cycle after a sent round, then bad and good cycle starts in turn
    // Each step waits out the latest IsoReq and its eight bits, so that the next step counts only its own.
    pairs = 3;
    for (int step = 0; step <= pairs; step++) begin
      if (step > 0)
        phy.bad_cycle_start_crc = 1;
      measured = phy.r3_latency.size();
      wait_cycle_starts(1);
      wait_cycles(200);
      if (phy.r3_latency.size() == measured)
        latencies.push_back(-1);
      else
        latencies.push_back(phy.r3_latency[measured]);
    end

    list = "";
    foreach (latencies[index])
      list = {list, $sformatf(" %0d", latencies[index])};
    note($sformatf("IsoReq after a stalled round, %0d contexts: start bit latencies%s (first after a sent round)",
                   count, list));
    foreach (latencies[index])
      if (latencies[index] < 0)
        fail($sformatf("IsoReq after a stalled round: no IsoReq after good cycle start %0d, %0d contexts", index,
                       count));
      else if (latencies[index] > 5 || latencies[index] < 1)
        fail($sformatf("IsoReq after a %s round: start bit %0d SYSCLK cycles after the last byte of good cycle start %0d, %0d contexts, limit 5",
                       index == 0 ? "sent" : "stalled", latencies[index], index, count));

    // close
    phy.r3_latency = {};
    phy.r3_speed = {};
    phy.cycle_start_speed = speed;
    phy.cycle_start_delay_ns = delay_ns;
    stop_streams();
    for (int n = 0; n < count; n++) begin
      disable_grace[n] = 1;
      enable_context(n, 0);
    end
    wait_cycle_starts(1);
    close_loss_window();
  endtask

  // ISOREQ FOR HIGH CONTEXT NUMBERS
  // The stalled round case with two high transmit contexts and none below them, so the builder has far to go
  // before the first packet of a round. Two good cycle starts follow sent rounds, then every other one has a
  // wrong header CRC. The IsoReq after every good cycle start must start within five SYSCLK cycles.
  // The latency moves with the phase of the core clock to SYSCLK, which drifts by about a twelfth of a core
  // period each cycle, so seven stalled rounds are taken to cover most phases.
  task automatic iso_request_high_contexts(int first, int second);
    context_t c;
    int numbers[2];
    int packets[2];
    int latencies[$];
    longint last_bytes[$];
    string list;
    int speed;
    real delay_ns;
    int measured;
    string round;
    restart_link(0);
    speed = phy.cycle_start_speed;
    delay_ns = phy.cycle_start_delay_ns;
    phy.cycle_start_speed = S400;
    phy.cycle_start_delay_ns = 0.0;
    numbers = '{first, second};
    foreach (numbers[index]) begin
      c = tx_context(numbers[index]);
      c.port = index;
      c.dbs = 2;
      c.bank = index;
      c.base = 0;
      c.size = 128;
      c.max_blocks = 4;
      c.speed = S400;
      c.enable = 1'b1;
      configure_context(numbers[index], c);
      start_tx_stream(numbers[index], 2, 300.0 + 150.0 * index);
    end
    wait_cycle_starts(2);
    wait_cycles(200);
    foreach (numbers[index])
      packets[index] = tx_packets[numbers[index]];

    // two sent rounds, then bad and good cycle starts in turn
    for (int step = 0; step < 9; step++) begin
      if (step >= 2)
        phy.bad_cycle_start_crc = 1;
      measured = phy.r3_latency.size();
      wait_cycle_starts(1);
      last_bytes.push_back(phy.cycle_start_last_byte);
      wait_cycles(200);
      latencies.push_back(phy.r3_latency.size() == measured ? -1 : phy.r3_latency[measured]);
    end

    list = "";
    foreach (latencies[index])
      list = {list, $sformatf(" %0d", latencies[index])};
    note($sformatf("IsoReq for contexts %0d and %0d: start bit latencies%s (first two after sent rounds)", first,
                   second, list));
    foreach (latencies[index]) begin
      round = index < 2 ? "sent" : "stalled";
      if (latencies[index] < 0)
        fail($sformatf("IsoReq for contexts %0d and %0d: none after good cycle start %0d", first, second, index));
      else if (latencies[index] > 5 || latencies[index] < 1)
        fail($sformatf("IsoReq for contexts %0d and %0d after a %s round: start bit %0d SYSCLK cycles after the last byte of good cycle start %0d (edges %0d and %0d), limit 5",
                       first, second, round, latencies[index], index, last_bytes[index],
                       last_bytes[index] + latencies[index]));
    end
    foreach (numbers[index])
      if (tx_packets[numbers[index]] == packets[index])
        fail($sformatf("IsoReq for contexts %0d and %0d: context %0d sent no whole packet in the measured cycles", first,
                       second, numbers[index]));

    // close
    phy.r3_latency = {};
    phy.r3_speed = {};
    phy.cycle_start_speed = speed;
    phy.cycle_start_delay_ns = delay_ns;
    stop_streams();
    foreach (numbers[index]) begin
      disable_grace[numbers[index]] = 1;
      enable_context(numbers[index], 0);
    end
    wait_cycle_starts(1);
    close_loss_window();
  endtask

  // ISOCHRONOUS RESET AGAINST A WAITING PACKET
  // The round's packet of a DBS 30 context at S200 waits in the FIFO for a cycle start 7.7 us after the cycle
  // begin, and CONTROL.ISO_RESET lands while it waits. Every packet sent must be whole.
  task automatic iso_reset_waiting_packet(real reset_ns);
    context_t c;
    realtime boundary;
    string shape;
    restart_link(0);
    phy.cycle_start_delay_ns = 7700.0;
    c = tx_context(0);
    c.dbs = 30;
    c.size = 496;
    c.speed = S200;
    c.max_blocks = 4;
    c.enable = 1'b1;
    configure_context(0, c);
    start_tx_stream(0, 2, 300.0);
    wait_cycle_starts(2);
    phy.grant_logging = 1;
    phy.grant_log = {};
    boundary = next_boundary();
    wait_until(boundary + reset_ns - 47.5 * 2 * SPI_HALF_NS);
    reg_write(REG_CONTROL, control | CONTROL_ISO_RESET);
    wait_control_clear(CONTROL_ISO_RESET, 20000.0, "iso reset with a packet waiting");
    wait_cycle_starts(1);
    wait_cycles(800);
    foreach (phy.grant_log[index])
      if (phy.grant_log[index].bytes.size() > 0 && !whole_iso_packet(phy.grant_log[index], shape))
        fail($sformatf("ISO_RESET: a packet cut by the reset %0.0f ns into the round went out with %s", reset_ns,
                       shape));
    phy.grant_logging = 0;
    stop_streams();
    disable_grace[0] = 1;
    enable_context(0, 0);
    phy.cycle_start_delay_ns = 4000.0;
    wait_cycle_starts(2);
    close_loss_window();
  endtask

  // LINK AND ISOCHRONOUS RESET AGAINST A WAITING ROUND
  // Four contexts of DBS 2 to 8 queue their round for a cycle start 7.7 us after the cycle begin, and one CONTROL
  // write sets LINK_RESET and ISO_RESET together 0.5 to 2.9 us into the round. Context 0 carries one block a
  // cycle, so its packet of seven quadlets leaves the FIFO room to begin the packet of context 1, and the resets
  // cut that one. A packet of that cycle may be lost, but every packet sent must be whole.
  task automatic both_resets_waiting_round();
    context_t c;
    realtime boundary;
    string shape;
    real reset_ns;
    restart_link(0);
    phy.cycle_start_delay_ns = 7700.0;
    for (int n = 0; n < 4; n++) begin
      c = tx_context(n);
      c.dbs = 2 + 2 * n;
      c.size = 8 * (c.dbs + 1);
      c.max_blocks = 4;
      c.speed = n % 2 ? S200 : S100;
      c.enable = 1'b1;
      configure_context(n, c);
      start_tx_stream(n, n == 0 ? 1 : 4, 300.0 + 200.0 * n);
    end
    wait_cycle_starts(1);
    for (int step = 0; step < 4; step++) begin
      reset_ns = 500.0 + 800.0 * step;
      phy.grant_logging = 1;
      phy.grant_log = {};
      boundary = next_boundary();
      wait_until(boundary + reset_ns - 47.5 * 2 * SPI_HALF_NS);
      reg_write(REG_CONTROL, control | CONTROL_LINK_RESET | CONTROL_ISO_RESET);
      wait_control_clear(CONTROL_LINK_RESET | CONTROL_ISO_RESET, 20000.0, "link and iso reset with a round waiting");
      wait_cycle_starts(1);
      wait_cycles(1500);
      foreach (phy.grant_log[index])
        if (phy.grant_log[index].bytes.size() > 0 && !whole_iso_packet(phy.grant_log[index], shape))
          fail($sformatf("LINK_RESET with ISO_RESET: a packet cut by the resets %0.0f ns into the round went out with %s",
                         reset_ns, shape));
    end
    phy.grant_logging = 0;
    stop_streams();
    for (int n = 0; n < 4; n++) begin
      disable_grace[n] = 1;
      enable_context(n, 0);
    end
    phy.cycle_start_delay_ns = 4000.0;
    wait_cycle_starts(1);
    close_loss_window();
  endtask

  // CYCLE MASTER OFFSET AT THE GRANT
  // A packet to another node keeps the bus busy over the cycle begin, so the PriReq is granted about 300 ticks
  // late. The cycle start must carry the timer as it stands when it goes out.
  task automatic cycle_start_offset_at_grant();
    quadlet_t header[$];
    quadlet_t data[$];
    quadlet_t q3;
    bus_packet busy;
    bus_packet start;
    longint begin_cycle;
    int pri;
    int expected;
    pri = -1;
    for (int index = phy.request_log.size() - 1; index >= 0 && pri < 0; index--)
      if (phy.request_log[index].kind == REQ_PRI)
        pri = index;
    if (pri < 0) begin
      fail("cycle master: no PriReq seen");
      return;
    end
    write_request(OTHER_NODE_ID, 3, 32, 230, header, data);
    busy = build_async(header, data, FAULT_NONE);
    busy.speed = S100;
    busy.expect_ack = 0;
    begin_cycle = phy.request_log[pri].start_cycle;
    while (begin_cycle < phy.cycle + 100)
      begin_cycle += 2 * TICKS_PER_CYCLE;
    while (phy.cycle < begin_cycle - 60)
      wait_cycles(1);
    pri = phy.request_log.size();
    cycle_starts_from_link = {};
    phy.urgent_queue.push_back(busy);
    while (cycle_starts_from_link.size() == 0 && phy.cycle < begin_cycle + 1500)
      wait_cycles(1);
    if (cycle_starts_from_link.size() == 0) begin
      fail("cycle master: no cycle start after a busy bus");
      return;
    end
    start = cycle_starts_from_link.pop_front();
    while (pri < phy.request_log.size() && phy.request_log[pri].kind != REQ_PRI)
      pri++;
    if (pri >= phy.request_log.size()) begin
      fail("cycle master: no PriReq for the late cycle start");
      return;
    end
    q3 = start.quadlet(3);
    expected = int'(start.first_cycle - phy.request_log[pri].start_cycle) / 2;
    note($sformatf("cycle master: PriReq granted %0d SYSCLK cycles after it started, offset %0d",
                   start.first_cycle - phy.request_log[pri].start_cycle, q3[11:0]));
    if (int'(q3[11:0]) < expected - 3 || int'(q3[11:0]) > expected + 4)
      fail($sformatf("cycle master: cycle start sent %0d ticks into the cycle carries offset %0d, not the timer at the grant",
                     expected, q3[11:0]));
  endtask

