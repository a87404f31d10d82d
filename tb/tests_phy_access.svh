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

  // REGISTER WRITE ACROSS AN IMMREQ
  // A quadlet read request for this node is received at S400 while a WrReg is on LREQ, its start bit placed from
  // 12 cycles before the last byte to 4 after it, so that the ImmReq becomes due with the WrReg in flight. The
  // write's latency from its SPI frame is measured first. Both requests must reach the PHY whole: the register
  // takes the written value, and the packet is acknowledged pending.
  task automatic write_across_immediate_request();
    quadlet_t header[$];
    quadlet_t none[$];
    bus_packet read;
    realtime frame_start;
    realtime push_time;
    real latency;
    int requests;
    int write;
    int imm;
    int offset;
    int overlaps;
    logic [31:0] value;
    note("phy_timing: PHY register write on LREQ when the ImmReq after a received request becomes due");
    wait_cycle_starts(1);
    wait_cycles(200);
    requests = phy.request_log.size();
    frame_start = $realtime;
    reg_write(REG_PHY_ACCESS, 32'h4D00_005A);
    phy_access_wait(value);
    write = -1;
    for (int index = requests; index < phy.request_log.size(); index++)
      if (phy.request_log[index].kind == REQ_WRITE)
        write = index;
    if (write < 0) begin
      fail("WrReg across an ImmReq: no register write seen on LREQ");
      return;
    end
    latency = phy.request_log[write].start_time - frame_start;

    overlaps = 0;
    for (int step = 0; step < 5; step++) begin
      if (next_boundary() - $realtime < 30000.0) begin
        wait_cycle_starts(1);
        wait_cycles(100);
      end
      read_request(CHIP_NODE_ID, 40 + step, header);
      read = build_async(header, none, FAULT_NONE);

      // The packet starts at the first negedge after the push, with one data-on and one speed cycle.
      @(negedge phy_sysclk);
      push_time = $realtime + 250 * SYSCLK_NS + 1.0;
      frame_start = push_time - 1.0 + (2 + 16 + 4 * step - 12) * SYSCLK_NS - latency;
      requests = phy.request_log.size();
      fork
        begin
          wait_until(frame_start);
          reg_write(REG_PHY_ACCESS, {8'h4D, 16'h0000, 8'(8'hA0 + step)});
        end
        begin
          wait_until(push_time);
          phy.urgent_queue.push_back(read);
          wait_done(read);
        end
      join
      phy_access_wait(value);
      wait_cycles(40);

      write = -1;
      imm = -1;
      for (int index = requests; index < phy.request_log.size(); index++) begin
        if (phy.request_log[index].kind == REQ_WRITE && write < 0)
          write = index;
        if (phy.request_log[index].kind == REQ_IMM && imm < 0)
          imm = index;
      end
      offset = write >= 0 ? int'(phy.request_log[write].start_cycle - read.last_cycle) : 999;
      if (offset <= 6 && offset + 16 >= 6)
        overlaps++;
      if (phy.registers[13] !== 8'(8'hA0 + step))
        fail($sformatf("WrReg across an ImmReq (start bit %0d cycles after the last byte): PHY register 13 holds %02h, expected %02h",
                       offset, phy.registers[13], 8'(8'hA0 + step)));
      if (imm < 0)
        fail($sformatf("WrReg across an ImmReq (start bit %0d cycles after the last byte): no whole ImmReq on LREQ", offset));
      if (read.ack_received != ACK_PENDING)
        fail($sformatf("WrReg across an ImmReq (start bit %0d cycles after the last byte): quadlet read request acknowledged %0d",
                       offset, read.ack_received));
      check_received(0, header, none, $sformatf("WrReg across an ImmReq, quadlet read request %0d", step));
    end
    note($sformatf("WrReg across an ImmReq: %0d of 5 writes on LREQ 6 cycles after the last byte", overlaps));
    if (overlaps == 0)
      fail("WrReg across an ImmReq: no write was on LREQ when the ImmReq became due, the case is not covered");
  endtask
