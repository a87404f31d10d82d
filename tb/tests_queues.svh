  // QUEUE HELPERS
  function automatic void read_request(logic [15:0] destination, int label, output quadlet_t header[$]);
    header = '{{destination, 6'(label), 2'b01, 4'h4, 4'h0}, {BENCH_NODE_ID, 16'hFFFF},
               32'hF000_0400 + 32'(label << 4)};
  endfunction

  function automatic void write_response(int label, output quadlet_t header[$]);
    header = '{{CHIP_NODE_ID, 6'(label), 2'b01, 4'h2, 4'h0}, {BENCH_NODE_ID, 16'h0000}, 32'h0};
  endfunction

  // Length quadlet, then header and data, with the length quadlet's unlisted bits left unchecked.
  function automatic void expect_queued(quadlet_t header[$], quadlet_t data[$], inout quadlet_t words[$],
                                        inout quadlet_t masks[$]);
    words.push_back({16'(header.size() + data.size()), 12'h000, header[0][7:4]});
    masks.push_back(32'hFFFF_000F);
    foreach (header[index]) begin
      words.push_back(header[index]);
      masks.push_back('1);
    end
    foreach (data[index]) begin
      words.push_back(data[index]);
      masks.push_back('1);
    end
  endfunction

  task automatic expect_queue_status(bit response, int packets, int quadlets, string what);
    logic [31:0] value;
    reg_read(response ? REG_RX_RSP_STATUS : REG_RX_REQ_STATUS, value);
    if (value !== {7'b0, 9'(quadlets), 8'b0, 8'(packets)})
      fail($sformatf("%s: receive queue status %08h, expected %0d packets in %0d quadlets", what, value, packets,
                     quadlets));
  endtask

  // The whole queue is read in one burst, as many quadlets as the status gives, so that it ends empty.
  task automatic drain_and_check(bit response, quadlet_t words[$], quadlet_t masks[$], string what);
    logic [31:0] value;
    quadlet_t read[$];
    int used;
    reg_read(response ? REG_RX_RSP_STATUS : REG_RX_REQ_STATUS, value);
    used = int'(value[24:16]);
    if (used != words.size())
      fail($sformatf("%s: %0d quadlets queued, expected %0d", what, used, words.size()));
    if (used > 0)
      spi.read(response ? REG_RX_RSP_DATA : REG_RX_REQ_DATA, used, read);
    foreach (words[index])
      if (index < used && ((read[index] ^ words[index]) & masks[index]) != 0) begin
        fail($sformatf("%s: queue quadlet %0d is %08h, expected %08h", what, index, read[index], words[index]));
        break;
      end
    expect_queue_empty(response, {what, ", after the read"});
  endtask

  task automatic send_packets(bus_packet packets[$]);
    foreach (packets[index])
      phy.async_queue.push_back(packets[index]);
    wait_done(packets[packets.size() - 1]);
  endtask

  // RECEIVE QUEUE ROOM
  // Each packet for this node is taken only when the queue has room for its length quadlet, header and data.
  task automatic receive_queue_room();
    quadlet_t header[$];
    quadlet_t data[$];
    quadlet_t words[$];
    quadlet_t masks[$];
    quadlet_t none[$];
    bus_packet packet;
    bus_packet packets[$];
    note("async: receive queue room from the packet's own size, 257 quadlets into an empty queue, exact fill");
    watchdog_ns = 4000000.0;

    // 257 quadlets into an empty queue
    write_request(CHIP_NODE_ID, 30, 252, 30, header, data);
    packet = build_async(header, data, FAULT_NONE);
    send_async_packet(packet);
    if (packet.ack_received != ACK_BUSY_X)
      fail($sformatf("RX room: block write of 257 queue quadlets into an empty queue acknowledged %0d, expected busy_X",
                     packet.ack_received));
    expect_queue_status(0, 0, 0, "RX room: request queue after the 257-quadlet block write");

    // 155 quadlets with 116 used
    words = {};
    masks = {};
    packets = {};
    for (int index = 0; index < 29; index++) begin
      read_request(CHIP_NODE_ID, index, header);
      packets.push_back(build_async(header, none, FAULT_NONE));
      expect_queued(header, none, words, masks);
    end
    send_packets(packets);
    foreach (packets[index])
      if (packets[index].ack_received != ACK_PENDING)
        fail($sformatf("RX room: quadlet read request %0d acknowledged %0d", index, packets[index].ack_received));
    expect_queue_status(0, 29, 116, "RX room: 29 quadlet read requests");
    write_request(CHIP_NODE_ID, 31, 150, 31, header, data);
    packet = build_async(header, data, FAULT_NONE);
    send_async_packet(packet);
    if (packet.ack_received != ACK_BUSY_X)
      fail($sformatf("RX room: block write of 155 queue quadlets with 116 of 256 used acknowledged %0d, expected busy_X",
                     packet.ack_received));

    // broadcast quadlet write with 120 used
    read_request(CHIP_NODE_ID, 29, header);
    packet = build_async(header, none, FAULT_NONE);
    send_async_packet(packet);
    if (packet.ack_received != ACK_PENDING)
      fail($sformatf("RX room: quadlet read request 29 acknowledged %0d", packet.ack_received));
    expect_queued(header, none, words, masks);
    write_request(BROADCAST_ID, 32, 0, 32, header, data);
    packet = build_async(header, data, FAULT_NONE);
    send_async_packet(packet);
    expect_queued(header, data, words, masks);
    expect_queue_status(0, 31, 125, "RX room: broadcast quadlet write with 120 of 256 quadlets used");

    // exact fill to 256, then one more
    write_request(CHIP_NODE_ID, 33, 126, 33, header, data);
    packet = build_async(header, data, FAULT_NONE);
    send_async_packet(packet);
    if (packet.ack_received != ACK_PENDING)
      fail($sformatf("RX room: block write of 131 queue quadlets with 125 of 256 used acknowledged %0d, expected pending",
                     packet.ack_received));
    else
      expect_queued(header, data, words, masks);
    read_request(CHIP_NODE_ID, 34, header);
    packet = build_async(header, none, FAULT_NONE);
    send_async_packet(packet);
    if (packet.ack_received != ACK_BUSY_X)
      fail($sformatf("RX room: quadlet read request into a full queue acknowledged %0d, expected busy_X",
                     packet.ack_received));
    drain_and_check(0, words, masks, "RX room: request queue");

    // 5 quadlets with 120 used in the response queue
    words = {};
    masks = {};
    packets = {};
    for (int index = 0; index < 30; index++) begin
      write_response(index, header);
      packets.push_back(build_async(header, none, FAULT_NONE));
      expect_queued(header, none, words, masks);
    end
    send_packets(packets);
    foreach (packets[index])
      if (packets[index].ack_received != ACK_COMPLETE)
        fail($sformatf("RX room: write response %0d acknowledged %0d", index, packets[index].ack_received));
    expect_queue_status(1, 30, 120, "RX room: 30 write responses");
    header = '{{CHIP_NODE_ID, 6'd30, 2'b01, 4'h6, 4'h0}, {BENCH_NODE_ID, 16'h0000}, 32'h0, 32'h5EED_0030};
    packet = build_async(header, none, FAULT_NONE);
    send_async_packet(packet);
    if (packet.ack_received != ACK_COMPLETE)
      fail($sformatf("RX room: quadlet read response of 5 queue quadlets with 120 of 256 used acknowledged %0d, expected complete",
                     packet.ack_received));
    else
      expect_queued(header, none, words, masks);
    drain_and_check(1, words, masks, "RX room: response queue");
  endtask

  // TRANSMIT QUEUE DEPTH
  // Five requests of 12 quadlets are committed while the fair grant is withheld.
  task automatic transmit_queue_depth();
    quadlet_t header[$];
    quadlet_t data[$];
    bus_packet packet;
    logic [31:0] value;
    note("async: five requests committed behind a withheld fair grant are all kept and sent in order");
    phy.fair_hold = 1;
    for (int index = 0; index < 5; index++) begin
      write_request(16'hFFC5, 40 + index, 8, 40 + index, header, data);
      host_send(0, header, data, 1);
    end
    reg_read(REG_TX_STATUS, value);
    if (value[15:12] != 5)
      fail($sformatf("TX queue: %0d packets queued after five commits of 12 quadlets, expected 5 (ASYNC_TX_STATUS %08h)",
                     value[15:12], value));
    phy.fair_hold = 0;
    for (int index = 0; index < 5; index++) begin
      write_request(16'hFFC5, 40 + index, 8, 40 + index, header, data);
      expect_async(header, data, 40000.0, packet, $sformatf("TX queue: committed packet %0d of 5", index));
    end
    wait_cycles(200);
    reg_read(REG_TX_STATUS, value);
    if (value[15:12] != 0 || value[8])
      fail($sformatf("TX queue: ASYNC_TX_STATUS %08h after the five packets went out", value));
  endtask

  // LINK RESET IN A TRANSMITTED PACKET
  // A 150-quadlet block read response lasts about 50 us at S100, and the link reset lands about 70 bytes in.
  task automatic link_reset_in_async_packet();
    quadlet_t header[$];
    quadlet_t data[$];
    bus_packet packet;
    logic [31:0] value;
    note("async: link reset while a 150-quadlet response is on the bus, then a later request");
    header = '{{16'hFFC5, 6'd50, 2'b01, 4'h7, 4'h0}, {CHIP_NODE_ID, 16'h0000}, 32'h0, {16'd600, 16'h0000}};
    data = {};
    for (int index = 0; index < 150; index++)
      data.push_back(block_quadlet(6, 50, 0, index + 1));
    clear_status();
    phy.ack_script = '{ACK_NONE};
    open_loss_window();
    fork
      host_send(1, header, data, 1);
      begin
        @(phy.link_data_start);
        wait_cycles(4 * 40);
        reg_write(REG_CONTROL, control | CONTROL_LINK_RESET);
      end
    join
    wait_control_clear(CONTROL_LINK_RESET, 20000.0, "link reset in an asynchronous packet");
    wait_cycles(1000);
    phy.ack_script = {};
    async_from_link = {};
    close_loss_window();
    reg_read(REG_STATUS, value);
    if (!value[STATUS_TX_ERROR])
      fail($sformatf("TX outcome: no TX_ERROR after a link reset cut the packet in flight (STATUS %08h)", value));
    reg_read(REG_TX_STATUS, value);
    if (!value[9] || value[8] || value[15:12] != 0)
      fail($sformatf("TX outcome: ASYNC_TX_STATUS %08h after a link reset cut the packet in flight, expected missing and the packet freed",
                     value));

    write_request(16'hFFC5, 51, 0, 51, header, data);
    host_send(0, header, data, 1);
    expect_async(header, data, 60000.0, packet, "TX outcome: request committed after the link reset");
  endtask

  // RECEIVE QUEUES AFTER BIST
  // Three responses of 8 quadlets are left in the queue across a BIST run, which overwrites them.
  task automatic queue_before_bist();
    quadlet_t header[$];
    bus_packet packets[$];
    note("bist: receive queues read empty after a run that overwrote queued packets, and traffic follows");
    link_up(0);
    for (int index = 0; index < 3; index++) begin
      header = '{{CHIP_NODE_ID, 6'(60 + index), 2'b01, 4'h7, 4'h0}, {BENCH_NODE_ID, 16'h0000}, 32'h0,
                 {16'd12, 16'h0000}};
      packets.push_back(build_async(header, '{32'h0B15_0000 + 32'(index), 32'h0B15_0100, 32'h0B15_0200},
                                    FAULT_NONE));
    end
    send_packets(packets);
    expect_queue_status(1, 3, 24, "BIST queues: three block read responses before BIST");
    set_control(CONTROL_RESET_VALUE);
  endtask

  task automatic queues_after_bist();
    quadlet_t none[$];
    quadlet_t header[$];
    quadlet_t data[$];
    quadlet_t words[$];
    quadlet_t masks[$];
    bus_packet packet;
    expect_queue_status(1, 0, 0, "BIST queues: response queue after BIST");
    expect_queue_status(0, 0, 0, "BIST queues: request queue after BIST");

    // The host reads the 24 quadlets it had seen queued, which BIST has overwritten.
    spi.read(REG_RX_RSP_DATA, 24, words);
    expect_queue_status(1, 0, 0, "BIST queues: response queue after reading the overwritten quadlets");

    link_up(0);
    words = {};
    masks = {};
    header = '{{CHIP_NODE_ID, 6'd63, 2'b01, 4'h6, 4'h0}, {BENCH_NODE_ID, 16'h0000}, 32'h0, 32'h0B15_0300};
    packet = build_async(header, none, FAULT_NONE);
    send_async_packet(packet);
    if (packet.ack_received != ACK_COMPLETE)
      fail($sformatf("BIST queues: response after BIST acknowledged %0d", packet.ack_received));
    expect_queued(header, none, words, masks);
    expect_queue_status(1, 1, 5, "BIST queues: one response after BIST");
    drain_and_check(1, words, masks, "BIST queues: response queue after BIST");
    words = {};
    masks = {};
    write_request(CHIP_NODE_ID, 62, 8, 62, header, data);
    packet = build_async(header, data, FAULT_NONE);
    send_async_packet(packet);
    if (packet.ack_received != ACK_PENDING)
      fail($sformatf("BIST queues: request after BIST acknowledged %0d", packet.ack_received));
    expect_queued(header, data, words, masks);
    drain_and_check(0, words, masks, "BIST queues: request queue after BIST");
    set_control(CONTROL_RESET_VALUE);
  endtask

  // RST_N IN AN SPI BURST
  // A four-word burst from IRQ_MASK has rst_n low for 100 ns in its second word. No word of the frame
  // may land after the reset, so CONTROL keeps its reset value and the chip keeps LPS.
  task automatic reset_in_spi_burst();
    logic [31:0] words[$];
    logic [31:0] value;
    note("resets: rst_n in the second word of a four-word SPI burst, then a normal frame");
    words = '{32'h0000_0000, 32'h0000_FFC3, 32'h0000_0023, 32'h0000_0FFF};
    phy.reset_window = 1;
    fork
      spi.write(REG_IRQ_MASK, words);
      begin
        #((16 + 32 + 12) * 2 * SPI_HALF_NS);
        rst_n = 1'b0;
        bench_flush();
        phy.pending_iso = 0;
        phy.pending_fair = 0;
        phy.pending_pri = 0;
        phy.pending_imm = 0;
        #(100.0);
        rst_n = 1'b1;
      end
    join
    reg_read(REG_CONTROL, value);
    if ((value & 32'h0000_033F) !== CONTROL_RESET_VALUE)
      fail($sformatf("SPI frame after rst_n: CONTROL reads %08h, expected its reset value %08h", value,
                     CONTROL_RESET_VALUE));
    expect_reg(REG_NODE_ID, 32'h0000_FFC0, '1, "SPI frame after rst_n: NODE_ID");
    expect_reg(REG_IRQ_MASK, 32'h0, '1, "SPI frame after rst_n: IRQ_MASK");

    // next frame
    reg_write(REG_IRQ_MASK, 32'h0000_0A05);
    expect_reg(REG_IRQ_MASK, 32'h0000_0A05, '1, "SPI frame after rst_n: next frame to IRQ_MASK");

    // The cycle timer restarted with rst_n, so traffic waits until received cycle starts have loaded it.
    link_up(0);
    wait_cycle_starts(1);
    phy.reset_window = 0;
  endtask

  // BIST AGAINST THE PUSH ENGINE
  // Two quadlet write requests wait behind a withheld fair grant. The grant is given at a set moment, and BIST
  // is started so that it lands in the core cycles where the acknowledge of the first request has freed it and
  // the lengths quadlet of the second is being read. The offset is from the grant to the start of the CONTROL
  // frame. The second request may be lost or sent whole, and nothing else may leave the link. After the run the
  // queue must read empty and carry a later request.
  // The callers' offsets of -372 and -344 ns hit that window of four core cycles with the present latencies,
  // and the pins cannot show whether a run landed in it, so they must be found again when those latencies change.
  task automatic bist_at_push_start(real offset_ns);
    quadlet_t first[$];
    quadlet_t second[$];
    quadlet_t later[$];
    quadlet_t none[$];
    quadlet_t expected[$];
    bus_packet packet;
    realtime grant_time;
    logic [31:0] result;
    logic [31:0] value;
    int first_seen;
    int second_seen;
    if (next_boundary() - $realtime < 30000.0)
      wait_cycle_starts(1);
    async_from_link = {};
    phy.fair_hold = 1;
    write_request(16'hFFC5, 52, 0, 52, first, none);
    write_request(16'hFFC5, 53, 0, 53, second, none);
    host_send(0, first, none, 1);
    host_send(0, second, none, 1);
    while (!phy.pending_fair)
      wait_cycles(4);
    wait_cycles(60);
    @(negedge phy_sysclk);
    grant_time = $realtime + 200 * SYSCLK_NS + 1.0;
    fork
      begin
        wait_until(grant_time);
        phy.fair_hold = 0;
      end
      begin
        wait_until(grant_time + offset_ns);
        run_bist(0, result);
      end
    join
    if (result !== 32'h8000_0000)
      fail($sformatf("BIST at a push start (%0.0f ns): BIST_RESULT %08h", offset_ns, result));

    // whole packets only, each one sent once
    wait_cycles(400);
    first_seen = 0;
    second_seen = 0;
    while (async_from_link.size() > 0) begin
      packet = async_from_link.pop_front();
      expected = first;
      expected.push_back(crc_of(first));
      if (packet.bytes.size() == 20 && packet.quadlet(0) === first[0]) begin
        first_seen++;
      end else if (packet.bytes.size() == 20 && packet.quadlet(0) === second[0]) begin
        second_seen++;
        expected = second;
        expected.push_back(crc_of(second));
      end else begin
        fail($sformatf("BIST at a push start (%0.0f ns): link sent %0d bytes starting %08h %08h, not a committed request",
                       offset_ns, packet.bytes.size(), packet.quadlet(0), packet.quadlet(1)));
        continue;
      end
      foreach (expected[index])
        if (packet.quadlet(index) !== expected[index]) begin
          fail($sformatf("BIST at a push start (%0.0f ns): request %0d quadlet %0d is %08h, expected %08h", offset_ns,
                         second_seen > 0 ? 53 : 52, index, packet.quadlet(index), expected[index]));
          break;
        end
    end
    if (first_seen != 1 || second_seen > 1)
      fail($sformatf("BIST at a push start (%0.0f ns): first request sent %0d times, second %0d times", offset_ns,
                     first_seen, second_seen));
    note($sformatf("BIST at a push start (%0.0f ns): second request %s", offset_ns,
                   second_seen > 0 ? "sent" : "lost"));

    // queue after the run
    reg_read(REG_TX_STATUS, value);
    if (value[15:12] != 0 || value[8])
      fail($sformatf("BIST at a push start (%0.0f ns): ASYNC_TX_STATUS %08h after the run, expected an empty queue",
                     offset_ns, value));
    write_request(16'hFFC5, 54, 4, 54, later, expected);
    host_send(0, later, expected, 1);
    expect_async(later, expected, 40000.0, packet, $sformatf("BIST at a push start (%0.0f ns): request after the run",
                                                            offset_ns));
    wait_cycles(400);
    if (async_from_link.size() != 0)
      fail($sformatf("BIST at a push start (%0.0f ns): %0d more packets after the request that followed the run",
                     offset_ns, async_from_link.size()));
    async_from_link = {};
  endtask

  // BIST IN A TRANSMITTED PACKET
  // BIST is started while a block packet goes out at S100, and the CONTROL write completes when a set number of
  // its bytes are on the bus. The link may send the packet as committed, or end it so that no receiver takes it
  // (cut short, or with a wrong length or CRC). A packet that a receiver would take must carry exactly the
  // committed quadlets. The write is started 29 bytes ahead, the time its frame takes at S100.
  function automatic int header_quadlets_of(int tcode);
    case (tcode)
      4'h2, 4'h4: return 3;
      4'h0, 4'h1, 4'h5, 4'h6, 4'h7, 4'h9, 4'hB: return 4;
      default: return 0;
    endcase
  endfunction

  function automatic bit taken_by_receiver(bus_packet packet);
    quadlet_t header[$];
    quadlet_t data[$];
    int header_quadlets;
    int words;
    if (packet.truncated || packet.bytes.size() % 4 != 0)
      return 0;
    header_quadlets = header_quadlets_of(packet.tcode());
    if (header_quadlets == 0 || packet.quadlets() < header_quadlets + 1)
      return 0;
    for (int index = 0; index < header_quadlets; index++)
      header.push_back(packet.quadlet(index));
    if (packet.quadlet(header_quadlets) !== crc_of(header))
      return 0;
    if (!(packet.tcode() inside {4'h1, 4'h7, 4'h9, 4'hB}))
      return packet.quadlets() == header_quadlets + 1;

    // block packets
    words = (int'(header[3][31:16]) + 3) / 4;
    if (words == 0)
      return packet.quadlets() == header_quadlets + 1 || packet.quadlets() == header_quadlets + 2;
    if (packet.quadlets() != header_quadlets + words + 2)
      return 0;
    for (int index = 0; index < words; index++)
      data.push_back(packet.quadlet(header_quadlets + 1 + index));
    return packet.quadlet(header_quadlets + 1 + words) === crc_of(data);
  endfunction

  task automatic bist_in_async_packet(bit response, int data_quadlets, int bytes_on_bus);
    quadlet_t header[$];
    quadlet_t data[$];
    quadlet_t expected[$];
    bus_packet previous;
    bus_packet sent;
    bus_packet packet;
    logic [31:0] result;
    logic [31:0] value;
    string what;
    string dropped;
    int waited;
    int bytes_at_write;
    int whole;
    int index;
    what = $sformatf("BIST in a %0d-quadlet block %s at byte %0d", data_quadlets, response ? "read response" :
                     "write request", bytes_on_bus);
    if (response) begin
      header = '{{16'hFFC5, 6'd55, 2'b01, 4'h7, 4'h0}, {CHIP_NODE_ID, 16'h0000}, 32'h0,
                 {16'(4 * data_quadlets), 16'h0000}};
      for (int word = 0; word < data_quadlets; word++)
        data.push_back(block_quadlet(6, 55, bytes_on_bus, word + 1));
    end else begin
      write_request(16'hFFC5, 56, data_quadlets, bytes_on_bus % 32, header, data);
    end
    expected = header;
    expected.push_back(crc_of(header));
    foreach (data[word])
      expected.push_back(data[word]);
    expected.push_back(crc_of(data));

    // packet start
    async_from_link = {};
    clear_status();
    previous = phy.link_packet;
    host_send(response, header, data, 1);
    waited = 0;
    while (!(phy.link_packet != previous && phy.link_packet.request == REQ_FAIR && phy.link_packet.bytes.size() > 0)
           && waited < 5000) begin
      wait_cycles(1);
      waited++;
    end
    if (waited == 5000) begin
      fail($sformatf("%s: no packet on the bus within 100 us of the commit", what));
      return;
    end
    sent = phy.link_packet;

    // BIST_START write
    while (sent.bytes.size() < bytes_on_bus - 29 && !sent.done)
      wait_cycles(1);
    if (sent.done)
      fail($sformatf("%s: the packet ended after %0d bytes, before BIST was started", what, sent.bytes.size()));

    // Traffic during BIST may be lost, so the PHY model does not judge grants until the run has ended.
    phy.reset_window = 1;
    fork
      run_bist(0, result);
      begin
        @(posedge spi_cs_n);
        bytes_at_write = sent.bytes.size();
      end
    join
    if (result !== 32'h8000_0000)
      fail($sformatf("%s: BIST_RESULT %08h", what, result));
    while (!sent.done)
      wait_cycles(16);
    wait_cycles(400);
    phy.reset_window = 0;

    // packets from the link
    if (async_from_link.size() == 0)
      fail($sformatf("%s: no asynchronous packet from the link", what));
    whole = 0;
    dropped = "none";
    while (async_from_link.size() > 0) begin
      packet = async_from_link.pop_front();
      if (!taken_by_receiver(packet)) begin
        dropped = $sformatf("%s%0d bytes", dropped == "none" ? "" : {dropped, ", "}, packet.bytes.size());
        continue;
      end
      for (index = 0; index < expected.size() && index < packet.quadlets(); index++)
        if (packet.quadlet(index) !== expected[index])
          break;
      if (index < expected.size() && index < packet.quadlets())
        fail($sformatf("%s: the link sent %0d quadlets with good CRCs, and quadlet %0d is %08h where %08h was committed",
                       what, packet.quadlets(), index, packet.quadlet(index), expected[index]));
      else if (packet.quadlets() != expected.size())
        fail($sformatf("%s: the link sent %0d quadlets with good CRCs where %0d were committed", what,
                       packet.quadlets(), expected.size()));
      else
        whole++;
    end
    note($sformatf("%s: write completed with %0d bytes on the bus, %0d sent whole, not taken: %s", what,
                   bytes_at_write, whole, dropped));

    // queue after the run
    reg_read(REG_TX_STATUS, value);
    if (value[15:12] != 0 || value[8])
      fail($sformatf("%s: ASYNC_TX_STATUS %08h after the run, expected an empty queue", what, value));
    clear_status();
    write_request(16'hFFC5, 57, 4, 57, header, data);
    host_send(0, header, data, 1);
    expect_async(header, data, 40000.0, packet, {what, ": request after the run"});
    wait_cycles(400);
    if (async_from_link.size() != 0)
      fail($sformatf("%s: %0d more packets after the request that followed the run", what, async_from_link.size()));
    async_from_link = {};
  endtask

  // BIST IN A TRANSMITTED ISOCHRONOUS PACKET
  // A transmit context on channel 7 sends a full-rate burst of MAX_BLOCKS blocks in one S100 packet, and the CONTROL
  // write that starts BIST completes when a set number of its bytes are on the bus. The link may send the packet as
  // written, or end it so that no receiver takes it. Any packet of the context with good CRCs, this one or a later
  // one, must carry only blocks that were written to the context.
  localparam int BIST_ISO_CHANNEL = 7;

  function automatic string block_words(bus_packet packet, int first_quadlet, int dbs);
    string words;
    words = "";
    for (int index = 0; index < dbs; index++)
      words = {words, index == 0 ? "" : " ", $sformatf("%08h", packet.quadlet(first_quadlet + index))};
    return words;
  endfunction

  function automatic string written_words(int n, int seq, int dbs);
    string words;
    words = "";
    for (int index = 0; index < dbs; index++)
      words = {words, index == 0 ? "" : " ", $sformatf("%08h", block_quadlet(0, n, seq, index))};
    return words;
  endfunction

  task automatic bist_in_iso_packet(int n, int dbs, int max_blocks, int bytes_on_bus);
    context_t c;
    bus_packet previous;
    bus_packet sent;
    bus_packet packet;
    quadlet_t q0;
    quadlet_t head;
    logic [31:0] result;
    string what;
    string shape;
    string outcome;
    int quadlets;
    int first_seq;
    int next_seq;
    int seq;
    int blocks;
    int base;
    int waited;
    int bytes_at_write;
    int bad_blocks;
    int first_bad;
    int later;
    watchdog_ns = $realtime + 1500000.0;
    what = $sformatf("BIST in an S100 packet of context %0d (DBS %0d, %0d blocks) at byte %0d", n, dbs, max_blocks,
                     bytes_on_bus);
    quadlets = 5 + dbs * max_blocks;
    c = tx_context(n);
    c.channel = BIST_ISO_CHANNEL;
    c.speed = S100;
    c.dbs = dbs;
    c.max_blocks = max_blocks;
    c.enable = 1'b1;
    traffic_unchecked = 1;
    iso_captured = {};
    iso_capture = 1;
    configure_context(n, c);

    // full-rate burst, whole before the next cycle boundary
    if (next_boundary() - $realtime < 40000.0)
      wait_cycle_starts(1);
    first_seq = tx_source_seq[n];
    for (int block = 0; block < max_blocks; block++) begin
      if (c.port)
        source1.push_block(n, tx_source_seq[n], dbs);
      else
        source0.push_block(n, tx_source_seq[n], dbs);
      tx_source_seq[n]++;
    end
    while (source0.backlog() > 0 || source1.backlog() > 0)
      wait_cycles(20);
    if (next_boundary() - $realtime < ROUND_MARGIN_NS)
      fail($sformatf("%s: the burst ended %0.0f ns before the cycle boundary", what, next_boundary() - $realtime));

    // packet start
    wait_until(next_boundary());
    wait_cycle_starts(1);
    previous = phy.link_packet;
    waited = 0;
    while (!(phy.link_packet != previous && phy.link_packet.request == REQ_ISO && phy.link_packet.bytes.size() >= 4)
           && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    sent = phy.link_packet;
    q0 = sent.quadlet(0);
    if (waited == 2000 || int'(q0[13:8]) != BIST_ISO_CHANNEL || int'(q0[31:16]) != 4 * (quadlets - 3)) begin
      fail($sformatf("%s: the round's packet starts %08h, expected channel %0d and data_length %0d", what, q0,
                     BIST_ISO_CHANNEL, 4 * (quadlets - 3)));
      disable_grace[n] = 1;
      enable_context(n, 0);
      iso_capture = 0;
      iso_captured = {};
      traffic_unchecked = 0;
      return;
    end

    // BIST_START write, started 29 bytes ahead
    while (sent.bytes.size() < bytes_on_bus - 29 && !sent.done)
      wait_cycles(1);
    if (sent.done)
      fail($sformatf("%s: the packet ended after %0d bytes, before BIST was started", what, sent.bytes.size()));
    phy.reset_window = 1;
    fork
      run_bist(0, result);
      begin
        @(posedge spi_cs_n);
        bytes_at_write = sent.bytes.size();
      end
    join
    if (result !== 32'h8000_0000)
      fail($sformatf("%s: BIST_RESULT %08h", what, result));
    while (!sent.done)
      wait_cycles(16);

    // one round after the run
    wait_cycle_starts(1);
    wait_cycles(400);
    phy.reset_window = 0;
    iso_capture = 0;

    // packet on the bus at the write
    if (!whole_iso_packet(sent, shape)) begin
      outcome = $sformatf("not taken (%s)", shape);
    end else if (sent.quadlets() != quadlets) begin
      fail($sformatf("%s: the link sent %0d quadlets with good header and data CRCs where %0d were written", what,
                     sent.quadlets(), quadlets));
      outcome = "wrong length";
    end else begin
      bad_blocks = 0;
      first_bad = -1;
      for (int block = 0; block < max_blocks; block++) begin
        base = 4 + block * dbs;
        if (block_words(sent, base, dbs) != written_words(n, first_seq + block, dbs)) begin
          bad_blocks++;
          if (first_bad < 0)
            first_bad = block;
        end
      end
      if (bad_blocks > 0) begin
        fail($sformatf("%s: the link sent all %0d quadlets with good header and data CRCs, and %0d of %0d blocks differ from those written",
                       what, sent.quadlets(), bad_blocks, max_blocks));
        fail($sformatf("%s: block %0d of %0d is %s, written as %s", what, first_bad + 1, max_blocks,
                       block_words(sent, 4 + first_bad * dbs, dbs), written_words(n, first_seq + first_bad, dbs)));
        outcome = "sent with good CRCs over unwritten words";
      end else begin
        outcome = "sent as written";
      end
    end

    // later packets of the context
    next_seq = first_seq + (outcome == "sent as written" ? max_blocks : 0);
    later = 0;
    foreach (iso_captured[index]) begin
      packet = iso_captured[index];
      if (packet == sent || packet.start_time < sent.start_time)
        continue;
      q0 = packet.quadlet(0);
      if (int'(q0[13:8]) != BIST_ISO_CHANNEL || !whole_iso_packet(packet, shape))
        continue;
      later++;
      if ((packet.quadlets() - 5) % dbs != 0) begin
        fail($sformatf("%s: a later packet of %0d quadlets with good CRCs is not whole blocks of DBS %0d", what,
                       packet.quadlets(), dbs));
        continue;
      end
      blocks = (packet.quadlets() - 5) / dbs;
      for (int block = 0; block < blocks; block++) begin
        base = 4 + block * dbs;
        head = packet.quadlet(base);
        seq = int'(head[23:0]);
        if (head[31:24] != {3'b000, 5'(n)} || seq < next_seq || seq >= first_seq + max_blocks
            || block_words(packet, base, dbs) != written_words(n, seq, dbs)) begin
          fail($sformatf("%s: a packet %0.0f us after the one at the write carries %s as block %0d of %0d with good CRCs, not a written block",
                         what, (packet.start_time - sent.start_time) / 1000.0, block_words(packet, base, dbs), block + 1,
                         blocks));
          break;
        end
        next_seq = seq + 1;
      end
    end
    note($sformatf("%s: write completed with %0d bytes on the bus, packet %s, %0d later packets with good CRCs", what,
                   bytes_at_write, outcome, later));

    // The round after the run is on the bus already, so the context is quiet once disabled.
    disable_grace[n] = 1;
    enable_context(n, 0);
    iso_captured = {};
    traffic_unchecked = 0;
  endtask

  // BIST AT THE DATA CRC
  // With DBS 7 at S100 the builder holds every packet's data CRC for about two microseconds while the transmit FIFO
  // has no room for it, from about byte 180 to byte 204 of an eight-block packet on the bus. A BIST start there cuts
  // the packet, and its context's DBC must not advance for it. The first packet of the context with good CRCs after
  // the run carries the cut packet's DBC, or that DBC plus MAX_BLOCKS where the packet went out whole.
  task automatic bist_at_data_crc(int n, int dbs, int max_blocks, int bytes_on_bus[$]);
    context_t c;
    bus_packet previous;
    bus_packet sent;
    bus_packet after;
    quadlet_t q0;
    logic [31:0] result;
    string what;
    string shape;
    string outcome;
    int quadlets;
    int waited;
    int bytes_at_write;
    int sent_dbc;
    int expected_dbc;
    int cut;
    watchdog_ns = $realtime + 800000.0 * bytes_on_bus.size();
    quadlets = 5 + dbs * max_blocks;
    c = tx_context(n);
    c.channel = BIST_ISO_CHANNEL;
    c.speed = S100;
    c.dbs = dbs;
    c.max_blocks = max_blocks;
    c.enable = 1'b1;
    traffic_unchecked = 1;
    configure_context(n, c);
    cut = 0;

    foreach (bytes_on_bus[run]) begin
      what = $sformatf("BIST at byte %0d of %0d in an S100 packet of context %0d", bytes_on_bus[run], 4 * quadlets, n);
      iso_captured = {};
      iso_capture = 1;

      // full-rate burst
      if (next_boundary() - $realtime < 40000.0)
        wait_cycle_starts(1);
      for (int block = 0; block < max_blocks; block++) begin
        if (c.port)
          source1.push_block(n, tx_source_seq[n], dbs);
        else
          source0.push_block(n, tx_source_seq[n], dbs);
        tx_source_seq[n]++;
      end
      while (source0.backlog() > 0 || source1.backlog() > 0)
        wait_cycles(20);
      if (next_boundary() - $realtime < ROUND_MARGIN_NS)
        fail($sformatf("%s: the burst ended %0.0f ns before the cycle boundary", what, next_boundary() - $realtime));

      // packet start and its DBC
      wait_until(next_boundary());
      wait_cycle_starts(1);
      previous = phy.link_packet;
      waited = 0;
      while (!(phy.link_packet != previous && phy.link_packet.request == REQ_ISO && phy.link_packet.bytes.size() >= 12)
             && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
      sent = phy.link_packet;
      q0 = sent.quadlet(0);
      if (waited == 2000 || int'(q0[13:8]) != BIST_ISO_CHANNEL || int'(q0[31:16]) != 4 * (quadlets - 3)) begin
        fail($sformatf("%s: the round's packet starts %08h, expected channel %0d and data_length %0d", what, q0,
                       BIST_ISO_CHANNEL, 4 * (quadlets - 3)));
        break;
      end
      sent_dbc = int'(sent.quadlet(2) & 32'hFF);

      // BIST_START write, started 29 bytes ahead
      while (sent.bytes.size() < bytes_on_bus[run] - 29 && !sent.done)
        wait_cycles(1);
      if (sent.done)
        fail($sformatf("%s: the packet ended after %0d bytes, before BIST was started", what, sent.bytes.size()));
      phy.reset_window = 1;
      fork
        run_bist(0, result);
        begin
          @(posedge spi_cs_n);
          bytes_at_write = sent.bytes.size();
        end
      join
      if (result !== 32'h8000_0000)
        fail($sformatf("%s: BIST_RESULT %08h", what, result));
      wait_control_clear(CONTROL_ISO_RESET, 50000.0, {what, ": engines' reset after the run"});
      while (!sent.done)
        wait_cycles(16);

      // first round after the run
      wait_cycle_starts(1);
      wait_cycles(400);
      phy.reset_window = 0;
      iso_capture = 0;
      if (whole_iso_packet(sent, shape)) begin
        outcome = "sent whole";
        expected_dbc = (sent_dbc + max_blocks) % 256;
      end else begin
        outcome = $sformatf("cut (%s)", shape);
        expected_dbc = sent_dbc;
        cut++;
      end
      after = null;
      foreach (iso_captured[index]) begin
        q0 = iso_captured[index].quadlet(0);
        if (iso_captured[index].start_time > sent.start_time && int'(q0[13:8]) == BIST_ISO_CHANNEL
            && whole_iso_packet(iso_captured[index], shape)) begin
          after = iso_captured[index];
          break;
        end
      end
      if (after == null) begin
        fail($sformatf("%s: no packet of the context with good CRCs in the round after the run", what));
      end else begin
        if (int'(after.quadlet(2) & 32'hFF) != expected_dbc)
          fail($sformatf("%s: packet with DBC %0d %s, and the first packet after the run carries DBC %0d, expected %0d",
                         what, sent_dbc, outcome, int'(after.quadlet(2) & 32'hFF), expected_dbc));
        note($sformatf("%s: write completed with %0d bytes on the bus, packet with DBC %0d %s, next DBC %0d", what,
                       bytes_at_write, sent_dbc, outcome, int'(after.quadlet(2) & 32'hFF)));
      end
      iso_captured = {};
    end
    if (cut == 0)
      fail($sformatf("BIST at the data CRC: no run of context %0d cut its packet", n));

    disable_grace[n] = 1;
    enable_context(n, 0);
    iso_capture = 0;
    traffic_unchecked = 0;
  endtask
