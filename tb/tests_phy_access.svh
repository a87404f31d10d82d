  // ACCESS HELD BY A CYCLE START
  // The write frame ends 300 ns after the first data of the next cycle start, so that the access waits behind
  // the cycle start and goes out after the IsoReq, when a transmit context is enabled.
  task automatic access_in_cycle_start(logic [31:0] word);
    realtime boundary;
    boundary = next_boundary();
    wait_until(boundary + phy.cycle_start_delay_ns + 300.0 - 48 * 2 * SPI_HALF_NS);
    reg_write(REG_PHY_ACCESS, word);
  endtask

  function automatic int last_request(int kind);
    for (int index = phy.request_log.size() - 1; index >= 0; index--)
      if (phy.request_log[index].kind == kind)
        return index;
    return -1;
  endfunction

  // READ REPLIES
  // A status that begins before the RdReg's stop bit is no reply, even when its address matches. The first
  // status begins in the cycle of bit 8, the second ends at the start bit, which follows the IsoReq by 9 cycles.
  task automatic read_reply_after_stop();
    logic [31:0] value;
    int iso;
    int read;
    wait_cycle_starts(1);
    wait_cycles(500);
    phy.registers[0] = 8'hDE;
    fork
      phy.status_at_transfer_bit(16'hC000, 7);
      reg_write(REG_PHY_ACCESS, 32'h8000_0000);
    join
    phy_access_wait(value);
    if (value[23:16] !== 8'hDE)
      fail($sformatf("PHY_ACCESS: read of register 0 gives %02h, %s", value[23:16],
                     "taken from a status that began before the RdReg's stop bit, expected DE"));

    wait_cycle_starts(1);
    phy.registers[0] = 8'hB5;
    access_in_cycle_start(32'h8000_0000);
    phy.status_at_transfer_bit(16'hC000, 2);
    phy_access_wait(value);
    iso = last_request(REQ_ISO);
    read = last_request(REQ_READ);
    if (iso >= 0 && read >= 0)
      note($sformatf("RdReg start bit %0d cycles after the IsoReq's, status ended at cycle %0d",
                     phy.request_log[read].start_cycle - phy.request_log[iso].start_cycle,
                     phy.status_end_cycle - phy.request_log[iso].start_cycle));
    if (value[23:16] !== 8'hB5)
      fail($sformatf("PHY_ACCESS: read of register 0 gives %02h, %s", value[23:16],
                     "taken from a status that ended at the RdReg's start bit, expected B5"));
    phy.registers[0] = 8'h00;
  endtask

  // READ FORMAT
  // The write is held behind a received cycle start, which keeps it off LREQ for about 1.3 us, and PHY_ACCESS
  // is read in that time.
  task automatic phy_access_format();
    logic [31:0] value;
    realtime sample_time;
    realtime limit;
    int write;
    wait_cycle_starts(1);
    access_in_cycle_start(32'h4100_0048);
    sample_time = $realtime + 16 * 2 * SPI_HALF_NS;
    reg_read(REG_PHY_ACCESS, value);
    if ((value & 32'hFF00_FFFF) !== 32'h8000_0000)
      fail($sformatf("PHY_ACCESS: bit 31 not busy while the register write is pending (reads %08h)", value));
    phy_access_wait(value);
    limit = $realtime + 10000.0;
    while (phy.registers[1] !== 8'h48 && $realtime < limit)
      wait_cycles(4);
    write = last_request(REQ_WRITE);
    if (write < 0 || phy.request_log[write].start_time < sample_time)
      fail("PHY_ACCESS: the register write was on LREQ before PHY_ACCESS was read");
    if (phy.registers[1] !== 8'h48)
      fail($sformatf("PHY_ACCESS: PHY register 1 holds %02h after a write of 48", phy.registers[1]));

    phy_access(0, 9, 0, value);
    reg_write(REG_PHY_ACCESS, 32'h4400_00C6);
    #(30000.0);
    reg_read(REG_PHY_ACCESS, value);
    if (value !== {8'h00, phy.registers[9], 16'h0000})
      fail($sformatf("PHY_ACCESS: reads %08h after a write of register 4, expected %08h (written fields read 0)",
                     value, {8'h00, phy.registers[9], 16'h0000}));
    if (phy.registers[4] !== 8'hC6)
      fail($sformatf("PHY_ACCESS: PHY register 4 holds %02h after a write of C6", phy.registers[4]));
  endtask

  // LINK RESET IN AN ACCESS
  // The RdReg goes out during a 480-byte packet for another node at S100, so its status waits behind the packet
  // while the link reset is written.
  task automatic link_reset_in_access();
    quadlet_t header[$];
    quadlet_t data[$];
    bus_packet packet;
    logic [31:0] value;
    realtime reset_time;
    int requests;
    int original;
    wait_cycle_starts(1);
    wait_cycles(500);
    write_request(16'hFFC5, 9, 120, 77, header, data);
    packet = build_async(header, data, FAULT_NONE);
    packet.speed = S100;
    packet.expect_ack = 0;
    phy.urgent_queue.push_back(packet);
    while (phy.urgent_queue.size() != 0)
      @(negedge phy_sysclk);
    wait_cycles(40);
    requests = phy.request_log.size();
    reg_write(REG_PHY_ACCESS, 32'h8100_0000);
    open_loss_window();
    reg_write(REG_CONTROL, control | CONTROL_LINK_RESET);
    reset_time = $realtime;
    original = request_read_after(requests, 1, 0.0);
    if (original < 0 || phy.request_log[original].start_time > reset_time)
      fail("PHY_ACCESS: the read of register 1 was not on LREQ before the link reset");
    wait_control_clear(CONTROL_LINK_RESET, 20000.0, "link reset in a PHY register read");
    reg_write(REG_PHY_ACCESS, 32'h8C00_0000);

    wait_done(packet);
    do
      reg_read(REG_PHY_ACCESS, value);
    while (value[31] && $realtime < packet.end_time + 20000.0);
    if (value[31])
      fail($sformatf("PHY_ACCESS: busy (%08h) %0.0f us after the packet, %s", value,
                     ($realtime - packet.end_time) / 1000.0, "the read written after the link reset is not served"));
    else if (value[23:16] !== phy.registers[12])
      fail($sformatf("PHY_ACCESS: read of register 12 after the link reset gives %02h, expected %02h", value[23:16],
                     phy.registers[12]));
    if (request_read_after(requests, 1, reset_time) >= 0)
      fail("PHY_ACCESS: the read of register 1 cut by the link reset was sent again");
    wait_cycle_starts(1);
    close_loss_window();
  endtask

  function automatic int request_read_after(int from_index, int address, realtime after);
    for (int index = from_index; index < phy.request_log.size(); index++)
      if (phy.request_log[index].kind == REQ_READ && phy.request_log[index].address == address
          && phy.request_log[index].start_time > after)
        return index;
    return -1;
  endfunction

  // BUS RESET IN A TRANSFER
  // The bus reset status starts at the given bit of the IsoReq, so the WrReg that follows it begins in the last
  // cycles of the status or in the first cycle after it. After the status only the WrReg may appear, whole,
  // besides a new IsoReq.
  task automatic bus_reset_in_transfer(int bit_index);
    logic [31:0] value;
    int first;
    bit write_seen;
    wait_cycle_starts(1);
    close_loss_window();
    open_loss_window();
    phy.registers[3] = 8'h00;
    access_in_cycle_start(32'h4300_001D);
    phy.status_at_transfer_bit(16'h2000, bit_index);
    first = phy.request_log.size();
    wait_cycles(200);
    write_seen = 0;
    for (int index = first; index < phy.request_log.size(); index++) begin
      if (phy.request_log[index].start_cycle < phy.status_end_cycle || phy.request_log[index].kind == REQ_ISO)
        continue;
      if (!write_seen && phy.request_log[index].kind == REQ_WRITE && phy.request_log[index].address == 3
          && phy.request_log[index].data == 8'h1D)
        write_seen = 1;
      else
        fail($sformatf("LREQ at a bus reset (IsoReq bit %0d): request type %0d, address %0d, data %02h %s",
                       bit_index, phy.request_log[index].kind, phy.request_log[index].address,
                       phy.request_log[index].data, "after the status was never made"));
    end
    if (!write_seen)
      fail($sformatf("LREQ at a bus reset (IsoReq bit %0d): the cut WrReg of register 3 was not sent again whole",
                     bit_index));
    phy_access_wait(value);
    if (phy.registers[3] !== 8'h1D)
      fail($sformatf("LREQ at a bus reset (IsoReq bit %0d): PHY register 3 holds %02h", bit_index, phy.registers[3]));
  endtask

  task automatic bus_reset_in_transfers();
    bus_reset_in_transfer(2);
    bus_reset_in_transfer(3);
    bus_reset_in_transfer(5);
    wait_cycle_starts(1);
    close_loss_window();
  endtask

  // FAIRREQ DURING A REGISTER ACCESS
  // A committed request waits for fairness while the PHY sends no arbitration reset gap of its own. The gap status
  // is then placed so that the FairReq becomes due at a chosen bit of a WrReg or RdReg on LREQ, using the status to
  // FairReq delay and the SPI frame to start bit latency measured first. Both requests must reach the PHY whole and
  // one after the other, the access must complete with the right data, and the packet must be sent.
  int fair_delay;
  real access_latency;
  string fair_positions;
  string fair_starts;

  function automatic int first_request(int from_index, int kind);
    for (int index = from_index; index < phy.request_log.size(); index++)
      if (phy.request_log[index].kind == kind)
        return index;
    return -1;
  endfunction

  // The main loop is kept off the bus until the status has ended.
  task automatic send_gap_status(output longint start_cycle);
    start_cycle = phy.cycle;
    phy.idle = -12;
    phy.send_status(16'hC000);
  endtask

  task automatic fair_request_in_access(bit write, int position, int label, inout int covered);
    quadlet_t header[$];
    quadlet_t data[$];
    bus_packet packet;
    logic [7:0] written;
    logic [31:0] value;
    realtime anchor;
    longint status_cycle;
    string what;
    int requests;
    int access;
    int fair;
    int bits;
    int due;
    if (next_boundary() + phy.cycle_start_delay_ns - $realtime < 40000.0) begin
      wait_cycle_starts(1);
      wait_cycles(100);
    end
    write_request(16'hFFC5, label, 0, 200 + label, header, data);
    host_send(0, header, data, 1);
    wait_cycles(40);

    // access start bit at the anchor, gap status timed to the chosen bit
    bits = write ? 17 : 9;
    written = 8'(8'h90 + label);
    @(negedge phy_sysclk);
    anchor = $realtime + 250 * SYSCLK_NS;
    requests = phy.request_log.size();
    fork
      begin
        wait_until(anchor - access_latency);
        reg_write(REG_PHY_ACCESS, write ? {8'h4D, 16'h0000, written} : 32'h8D00_0000);
      end
      begin
        wait_until(anchor + (position - 1 - fair_delay) * SYSCLK_NS + 0.1);
        send_gap_status(status_cycle);
      end
    join
    phy_access_wait(value);
    what = $sformatf("FairReq in a %s (due at bit %0d)", write ? "WrReg" : "RdReg", position);
    expect_async(header, data, 30000.0, packet, what);
    wait_cycles(20);

    // both frames whole and apart
    access = first_request(requests, write ? REQ_WRITE : REQ_READ);
    fair = first_request(requests, REQ_FAIR);
    for (int index = requests; index < phy.request_log.size(); index++)
      if (index != access && index != fair)
        fail($sformatf("%s: extra LREQ frame of type %0d, address %0d, data %02h", what,
                       phy.request_log[index].kind, phy.request_log[index].address, phy.request_log[index].data));
    if (access < 0) begin
      fail($sformatf("%s: no %s on LREQ", what, write ? "WrReg" : "RdReg"));
      return;
    end
    if (phy.request_log[access].address != 13 || (write && phy.request_log[access].data != written)) begin
      fail($sformatf("%s: the %s on LREQ has address %0d and data %02h, expected 13 and %02h", what,
                     write ? "WrReg" : "RdReg", phy.request_log[access].address, phy.request_log[access].data,
                     write ? written : 8'h00));
      return;
    end
    if (fair < 0) begin
      fail($sformatf("%s: no whole FairReq on LREQ", what));
      return;
    end
    due = int'(status_cycle + fair_delay - phy.request_log[access].start_cycle) + 1;
    fair_positions = {fair_positions, $sformatf(" %0d", due)};
    fair_starts = {fair_starts,
                   $sformatf(" %0d", phy.request_log[fair].start_cycle - phy.request_log[access].start_cycle + 1)};
    if (due >= 2 && due <= bits)
      covered++;
    if (phy.request_log[fair].start_cycle > phy.request_log[access].start_cycle) begin
      if (phy.request_log[fair].start_cycle < phy.request_log[access].start_cycle + bits)
        fail($sformatf("%s: FairReq start bit %0d cycles after the access start bit, inside its %0d bits", what,
                       phy.request_log[fair].start_cycle - phy.request_log[access].start_cycle, bits));
    end else if (phy.request_log[access].start_cycle < phy.request_log[fair].start_cycle + 8) begin
      fail($sformatf("%s: access start bit %0d cycles after the FairReq start bit, inside its 8 bits", what,
                     phy.request_log[access].start_cycle - phy.request_log[fair].start_cycle));
    end

    // register contents
    if (write) begin
      if (phy.registers[13] !== written)
        fail($sformatf("%s: PHY register 13 holds %02h, expected %02h", what, phy.registers[13], written));
      phy_access(0, 13, 0, value);
      if (value[23:16] !== written)
        fail($sformatf("%s: PHY register 13 reads back %02h, expected %02h", what, value[23:16], written));
    end else if (value[23:16] !== phy.registers[13]) begin
      fail($sformatf("%s: read of PHY register 13 gives %02h, expected %02h", what, value[23:16], phy.registers[13]));
    end
  endtask

  task automatic fair_requests_in_accesses();
    quadlet_t header[$];
    quadlet_t data[$];
    bus_packet packet;
    logic [31:0] value;
    realtime frame_start;
    longint status_cycle;
    int requests;
    int request;
    int covered[2];
    note("phy_timing: FairReq due during a PHY register write or read on LREQ");
    phy.hold_arb_reset_gap = 1;
    wait_cycle_starts(1);
    wait_cycles(200);

    // close the open fairness interval
    phy.status_queue.push_back(16'hC000);
    wait_cycles(40);
    write_request(16'hFFC5, 40, 0, 240, header, data);
    host_send(0, header, data, 1);
    expect_async(header, data, 30000.0, packet, "FairReq in an access: first request");

    // gap status to FairReq with LREQ free
    write_request(16'hFFC5, 41, 0, 241, header, data);
    host_send(0, header, data, 1);
    wait_cycles(100);
    requests = phy.request_log.size();
    @(negedge phy_sysclk);
    #0.1;
    send_gap_status(status_cycle);
    expect_async(header, data, 30000.0, packet, "FairReq in an access: request after a gap status");
    request = first_request(requests, REQ_FAIR);
    if (request < 0) begin
      fail("FairReq in an access: no FairReq after the arbitration reset gap status");
      phy.hold_arb_reset_gap = 0;
      return;
    end
    fair_delay = int'(phy.request_log[request].start_cycle - status_cycle);

    // SPI frame to WrReg start bit
    wait_cycles(100);
    requests = phy.request_log.size();
    @(negedge phy_sysclk);
    frame_start = $realtime;
    reg_write(REG_PHY_ACCESS, 32'h4D00_005A);
    phy_access_wait(value);
    request = first_request(requests, REQ_WRITE);
    if (request < 0) begin
      fail("FairReq in an access: no register write seen on LREQ");
      phy.hold_arb_reset_gap = 0;
      return;
    end
    access_latency = phy.request_log[request].start_time - frame_start;

    // sweep over the transfer bits
    covered = '{0, 0};
    fair_positions = "";
    fair_starts = "";
    for (int position = 2; position <= 17; position += 3)
      fair_request_in_access(1, position, 10 + position, covered[1]);
    for (int position = 2; position <= 8; position += 3)
      fair_request_in_access(0, position, 30 + position, covered[0]);
    note($sformatf("FairReq in an access: status to FairReq %0d cycles, due at access bits%s, started at bits%s",
                   fair_delay, fair_positions, fair_starts));
    if (covered[1] == 0)
      fail("FairReq in an access: no FairReq became due while a WrReg was on LREQ, the case is not covered");
    if (covered[0] == 0)
      fail("FairReq in an access: no FairReq became due while a RdReg was on LREQ, the case is not covered");
    phy.hold_arb_reset_gap = 0;
  endtask
