  // COMMON TEST TASKS
  task automatic wait_until(realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  function automatic realtime next_boundary();
    longint cycle_number;
    cycle_number = cycle_number_of_ticks(ticks_at($realtime));
    return realtime'(cycle_number + 1) * TICKS_PER_CYCLE * TICK_NS;
  endfunction

  task automatic release_reset_with_access(string what);
    logic [31:0] value;
    fork
      rst_n = 1'b1;
      reg_read(REG_ID, value);
    join
    if (value !== CHIP_ID)
      fail($sformatf("%s: first access after reset reads ID %08h", what, value));
  endtask

  task automatic enable_all_workload_contexts();
    for (int n = 0; n < 8; n++) begin
      context_t c;
      c = tx_context(n);
      c.enable = 1'b1;
      configure_context(n, c);
    end
    for (int n = 8; n < 16; n++) begin
      context_t c;
      c = rx_context(n);
      c.enable = 1'b1;
      configure_context(n, c);
    end
  endtask

  task automatic start_workload_streams(int tx_blocks, int rx_blocks);
    for (int n = 0; n < 8; n++)
      start_tx_stream(n, tx_blocks, (n % 4) * 3900.0 + 500.0);
    for (int n = 8; n < 16; n++) begin
      start_rx_stream(n, rx_blocks, 4608 + (n % 4) * 96);
      rx_streaming[n] = 1;
    end
  endtask

  task automatic check_drained(string what);
    for (int n = 0; n < 32; n++) begin
      if (contexts[n].enable && !contexts[n].direction && tx_block_interval_ns[n] == 0.0 && tx_source_seq[n] > 0
          && tx_last_seq[n] != tx_source_seq[n] - 1)
        fail($sformatf("%s: context %0d sent blocks up to %0d of %0d, stream input backlog %0d bytes", what, n,
                       tx_last_seq[n], tx_source_seq[n], contexts[n].port ? source1.backlog() : source0.backlog()));
      if (contexts[n].enable && contexts[n].direction && rx_seq[n] > 0 && rx_last_out[n] != rx_seq[n] - 1
          && !rx_skippable(n, rx_last_out[n] + 1, rx_seq[n]))
        fail($sformatf("%s: context %0d released blocks up to %0d of %0d", what, n, rx_last_out[n], rx_seq[n]));
    end
  endtask

  task automatic read_context_status(int n, output logic [31:0] value);
    reg_read(context_address(n, 5), value);
  endtask

  // Counters must be zero in clean traffic, and blocks buffered must match what the bench has sent and seen.
  // A receive block may be released while its status is read, hence the margin of one.
  task automatic check_context_status(string what);
    logic [31:0] value;
    int expected;
    for (int n = 0; n < 16; n++) begin
      if (!contexts[n].enable)
        continue;
      read_context_status(n, value);
      if (contexts[n].direction)
        expected = rx_seq[n] - (rx_last_out[n] + 1);
      else
        expected = (contexts[n].port ? source1.completed[n] : source0.completed[n]) - (tx_last_seq[n] + 1);
      if (value[23:0] != 0)
        fail($sformatf("%s: context %0d CTX_STATUS %08h counts errors in clean traffic", what, n, value));
      if (int'(value[31:24]) < expected - 1 || int'(value[31:24]) > expected)
        fail($sformatf("%s: context %0d has %0d blocks buffered, expected %0d", what, n, value[31:24], expected));
    end
  endtask

  task automatic print_traffic(string what);
    int tx_total;
    int rx_total;
    tx_total = 0;
    rx_total = 0;
    for (int n = 0; n < 32; n++) begin
      tx_total += tx_blocks[n];
      rx_total += rx_blocks_out[n];
    end
    note($sformatf("%s: %0d transmit blocks checked, %0d receive blocks checked, %0d SYT checks, %0d CIP-only packets",
                   what, tx_total, rx_total, syt_checks, tx_empty_packets));
  endtask

  // ASYNCHRONOUS LOAD
  // The host keeps up to three block write requests queued, and a second process checks them in order.
  bit request_load = 0;
  bit request_sending = 0;
  int requests_queued = 0;
  int requests_checked = 0;
  bit request_checker_done = 1;

  function automatic void load_request(int index, output quadlet_t header[$], output quadlet_t data[$]);
    write_request(16'hFFC5, index % 64, 8 + 8 * (index % 2), 200 + index, header, data);
  endfunction

  task automatic queue_requests();
    quadlet_t header[$];
    quadlet_t data[$];
    while (request_load) begin
      if (requests_queued - requests_checked >= 3) begin
        wait_cycles(16);
        continue;
      end
      request_sending = 1;
      load_request(requests_queued, header, data);
      host_send(0, header, data, 1);
      requests_queued++;
      request_sending = 0;
    end
  endtask

  task automatic check_requests();
    quadlet_t header[$];
    quadlet_t data[$];
    bus_packet packet;
    request_checker_done = 0;
    while (request_load || request_sending || requests_checked < requests_queued) begin
      if (requests_checked == requests_queued) begin
        wait_cycles(16);
        continue;
      end
      load_request(requests_checked, header, data);
      expect_async(header, data, 2.0 * CYCLE_NS, packet, $sformatf("queued request %0d", requests_checked));
      if (packet == null)
        break;
      if (packet.request != REQ_FAIR)
        fail($sformatf("queued request %0d sent after a grant of type %0d", requests_checked, packet.request));
      if (packet.ack_sent != ACK_PENDING)
        fail($sformatf("queued request %0d acknowledged %0d by the bench", requests_checked, packet.ack_sent));
      requests_checked++;
    end
    request_checker_done = 1;
  endtask

  task automatic start_request_load();
    request_load = 1;
    request_checker_done = 0;
    fork
      queue_requests();
      check_requests();
    join_none
  endtask

  task automatic stop_request_load(string what);
    logic [31:0] value;
    request_load = 0;
    while (!request_checker_done)
      wait_cycles(64);
    wait_cycles(200);
    reg_read(REG_TX_STATUS, value);
    if (value[3:0] != ACK_PENDING || value[5:4] != 0 || value[8] || value[9] || value[15:12] != 0)
      fail($sformatf("%s: ASYNC_TX_STATUS %08h after the queued requests", what, value));
    expect_status_bit(STATUS_TX_ERROR, 0, {what, ": TX_ERROR after the queued requests"});
  endtask

  // WORKLOAD
  task automatic test_workload();
    realtime start_time;
    realtime end_time;
    real share_sum;
    int share_count;
    int worst_r3;
    int requests_before;
    note("workload: 8 transmit and 8 receive contexts at S400, all four stream ports, iso share over two cycles");
    note("workload: checks headers, CIP, DBC, SYT, data and CRC of every packet, data and release of every block");
    note("workload: block write requests queued over SPI throughout, sent and acknowledged in every cycle (S1)");
    chip_reset(200.0);
    wait_cycles(4);
    expect_reg(REG_ID, CHIP_ID, '1, "ID");
    link_up(0);
    enable_all_workload_contexts();
    wait_cycle_starts(1);
    start_workload_streams(8, 8);
    wait_cycle_starts(1);
    start_request_load();
    wait_cycle_starts(2);
    tx_cycle_check = 1;
    phy.r3_latency = {};
    start_time = $realtime;
    for (int cycle = 0; cycle < 2; cycle++) begin
      requests_before = async_packets_sent;
      wait_cycle_starts(1);
      if (async_packets_sent == requests_before)
        fail($sformatf("workload: no queued request sent in measured cycle %0d", cycle));
      note($sformatf("workload: %0d queued requests sent in measured cycle %0d", async_packets_sent - requests_before,
                     cycle));
    end
    end_time = $realtime;
    tx_cycle_check = 0;
    stop_request_load("workload");
    share_sum = 0.0;
    share_count = 0;
    foreach (phy.share_log[index])
      if (phy.share_start[index] >= start_time - 1.0 && phy.share_start[index] < end_time - 1.0) begin
        note($sformatf("cycle at %0.0f ns: isochronous share %0.2f %%", phy.share_start[index], phy.share_log[index]));
        share_sum += phy.share_log[index];
        share_count++;
      end
    if (share_count < 2)
      fail($sformatf("workload: %0d measured cycles", share_count));
    else
      $display("FIGURE iso_share_pct %0.2f", share_sum / share_count);
    $display("FIGURE workload_start_ns %0d", longint'(start_time));
    $display("FIGURE workload_end_ns %0d", longint'(end_time));
    worst_r3 = 0;
    foreach (phy.r3_latency[index])
      if (phy.r3_latency[index] > worst_r3)
        worst_r3 = phy.r3_latency[index];
    note($sformatf("workload: latest IsoReq start %0d SYSCLK cycles after a cycle start", worst_r3));
    for (int n = 0; n < 8; n++)
      if (tx_packets[n] < 5 || tx_blocks[n] < 24)
        fail($sformatf("workload: context %0d sent %0d packets with %0d blocks", n, tx_packets[n], tx_blocks[n]));

    stop_streams();
    wait_cycle_starts(1);
    wait_cycles(1000);
    check_context_status("workload");
    wait_cycle_starts(2);
    check_drained("workload");
    print_traffic("workload");
  endtask

  // REGISTERS AND SPI
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] words[$];
    logic [31:0] expected[$];
    logic [31:0] masks[5];
    longint chip_ticks;
    longint bench_ticks;
    note("registers: reset values, read and write of every field, context registers, SPI bursts at 20 MHz (R1)");
    note("registers: CS raised half a period after the last edge (R2), CS cut in mid word, first access after reset");
    note("registers: STATUS write-one-to-clear, interrupt pin, PHY register access, bus reset, cycle time");
    note("registers: a STATUS bit set by hardware while the host clears it stays set");
    rst_n = 1'b0;
    #(200.0);
    release_reset_with_access("rst_n");
    expect_reg(REG_CONTROL, CONTROL_RESET_VALUE, 32'h0000_033F, "CONTROL reset value");
    expect_reg(REG_STATUS, 32'h0, 32'h0000_0FFE, "STATUS reset value");
    expect_reg(REG_IRQ_MASK, 32'h0, '1, "IRQ_MASK reset value");
    expect_reg(REG_NODE_ID, 32'h0000_FFC0, '1, "NODE_ID reset value");
    expect_reg(REG_ERROR_COUNT, 32'h0, '1, "ERROR_COUNT reset value");
    expect_reg(REG_RX_REQ_STATUS, 32'h0, '1, "request receive queue after reset");
    expect_reg(REG_RX_RSP_STATUS, 32'h0, '1, "response receive queue after reset");
    expect_reg(REG_BIST_RESULT, 32'h0, '1, "BIST_RESULT reset value");
    if (spi_irq_n !== 1'b1)
      fail("spi_irq_n low after reset");

    // plain registers
    reg_write(REG_IRQ_MASK, 32'hFFFF_FFFF);
    expect_reg(REG_IRQ_MASK, 32'h0000_0FFF, '1, "IRQ_MASK all ones");
    reg_write(REG_IRQ_MASK, 32'h0000_0A5A);
    expect_reg(REG_IRQ_MASK, 32'h0000_0A5A, '1, "IRQ_MASK pattern");
    reg_write(REG_IRQ_MASK, 32'h0);
    reg_write(REG_NODE_ID, 32'hABCD_1234);
    expect_reg(REG_NODE_ID, 32'h0000_1234, '1, "NODE_ID pattern");
    reg_write(REG_NODE_ID, {16'h0, CHIP_NODE_ID});
    expect_reg(REG_NODE_ID, {16'h0, CHIP_NODE_ID}, '1, "NODE_ID");
    set_control(CONTROL_RESET_VALUE | CONTROL_BIST_INJECT | CONTROL_CYCLE_MASTER);
    expect_reg(REG_CONTROL, control, 32'h0000_0233, "CONTROL pattern");
    set_control(CONTROL_RESET_VALUE);
    expect_reg(REG_CONTROL, CONTROL_RESET_VALUE, 32'h0000_0233, "CONTROL back");

    // context registers, one burst write per context and burst reads
    masks = '{32'hFFF3_3F07, 32'h03FF_1FF3, 32'hFF3F_FF3F, 32'h000F_FF3F, 32'hFFFF_FFFF};
    for (int n = 0; n < 32; n += 3) begin
      words = {};
      for (int k = 0; k < 5; k++)
        words.push_back($urandom() & ~32'h0000_0001);
      spi.write(context_address(n, 0), words);
      spi.read(context_address(n, 0), 5, expected);
      for (int k = 0; k < 5; k++) begin
        value = n < 16 ? words[k] & masks[k] : 32'h0;
        if ((expected[k] & masks[k]) !== value)
          fail($sformatf("context %0d register %0d reads %08h, wrote %08h", n, k, expected[k], words[k]));
        if ((expected[k] & ~masks[k]) != 0)
          fail($sformatf("context %0d register %0d unlisted bits read %08h", n, k, expected[k] & ~masks[k]));
      end
      if (n < 16) begin
        reg_read(context_address(n, 2), value);
        if (value !== (words[2] & masks[2]))
          fail($sformatf("context %0d CIP0 single read %08h", n, value));
      end
    end
    spi.read(REG_ID, 6, words);
    if (words[0] !== CHIP_ID || words[1] !== CONTROL_RESET_VALUE || words[3] !== 32'h0
        || words[4] !== {16'h0, CHIP_NODE_ID})
      fail($sformatf("burst read from ID: %08h %08h %08h %08h %08h", words[0], words[1], words[2], words[3],
                     words[4]));

    // CS cut inside a word, then a frame half a period later
    spi.cs_high_ns = 25.0;
    spi.write_cut(REG_NODE_ID, 32'h0000_1111, 20);
    expect_reg(REG_NODE_ID, {16'h0, CHIP_NODE_ID}, '1, "NODE_ID after a cut frame");
    spi.write_cut(REG_IRQ_MASK, 32'h0000_0FFF, 5);
    spi.write_cut(REG_IRQ_MASK, 32'h0000_0FFF, 0);
    expect_reg(REG_IRQ_MASK, 32'h0, '1, "IRQ_MASK after cut frames");
    spi.cs_high_ns = 50.0;

    // link, PHY registers, status and interrupt
    link_up(0);
    wait_cycle_starts(2);
    reg_write(REG_IRQ_MASK, 32'h0000_0600);
    clear_status();
    phy_access(1, 5, 8'hA5, value);
    if (phy.registers[5] !== 8'hA5)
      fail($sformatf("PHY register 5 holds %02h after a write of A5", phy.registers[5]));
    expect_status_bit(STATUS_PHY_REG_DONE, 1, "PHY register write");
    wait_cycles(4);
    if (spi_irq_n !== 1'b0)
      fail("spi_irq_n high with PHY_REG_DONE set and unmasked");
    reg_write(REG_STATUS, 32'h0000_0400);
    expect_status_bit(STATUS_PHY_REG_DONE, 0, "PHY_REG_DONE cleared");
    wait_cycles(4);
    if (spi_irq_n !== 1'b1)
      fail("spi_irq_n low after STATUS was cleared");
    phy_access(0, 9, 0, value);
    if (value[23:16] !== 8'h99)
      fail($sformatf("PHY register 9 read gives %02h, expected 99", value[23:16]));
    phy_access(0, 5, 0, value);
    if (value[23:16] !== 8'hA5)
      fail($sformatf("PHY register 5 read gives %02h, expected A5", value[23:16]));
    if (phy.register_writes != 1 || phy.register_reads != 2)
      fail($sformatf("PHY saw %0d register writes and %0d reads", phy.register_writes, phy.register_reads));
    phy.report_bus_reset();
    wait_cycles(100);
    expect_status_bit(STATUS_BUS_RESET, 1, "bus reset status");
    if (spi_irq_n !== 1'b0)
      fail("spi_irq_n high with BUS_RESET set and unmasked");
    reg_write(REG_STATUS, 32'h0000_0200);
    expect_status_bit(STATUS_BUS_RESET, 0, "BUS_RESET cleared");
    reg_write(REG_IRQ_MASK, 32'h0);

    // cycle time snapshot against the bench timer, taken during the turnaround byte
    bench_ticks = ticks_at($realtime + 16 * 2 * SPI_HALF_NS);
    reg_read(REG_CYCLE_TIME, value);
    chip_ticks = longint'(value[24:12]) * 3072 + longint'(value[11:0]);
    if (value[24:12] >= 8000 || value[11:0] >= 3072)
      fail($sformatf("CYCLE_TIME %08h out of range", value));
    if (signed_ticks_difference(chip_ticks % TICK_WRAP, bench_ticks % TICK_WRAP) < -150
        || signed_ticks_difference(chip_ticks % TICK_WRAP, bench_ticks % TICK_WRAP) > 40)
      fail($sformatf("CYCLE_TIME %08h is %0d ticks from the bench timer", value,
                     signed_ticks_difference(chip_ticks % TICK_WRAP, bench_ticks % TICK_WRAP)));

    status_set_against_clear();
    phy_access_format();
  endtask

  // STATUS SET AGAINST CLEAR
  task automatic push_bad_header(output bus_packet packet, output realtime pushed);
    quadlet_t header[$];
    quadlet_t data[$];
    write_request(CHIP_NODE_ID, 30, 0, 30, header, data);
    packet = build_async(header, data, FAULT_HEADER_CRC);
    packet.expect_ack = 0;
    pushed = $realtime;
    phy.urgent_queue.push_back(packet);
  endtask

  // A header CRC error sets STATUS bit 4 while the host clears that bit, with the clear swept over the set in
  // 2 ns steps. The bit must be seen set on spi_irq_n in every step, and STATUS must agree with the pin after.
  task automatic status_set_against_clear();
    bus_packet packet;
    logic [31:0] value;
    logic [31:0] errors_before;
    realtime pushed;
    realtime clear_start;
    real set_delay;
    real clear_delay;
    real lead;
    real wait_ns;
    int falls;
    int stayed_set;
    int cleared;
    phy.master_enable = 0;
    wait_cycles(200);
    reg_write(REG_IRQ_MASK, 32'h1 << STATUS_HEADER_CRC_ERROR);
    clear_status();
    reg_read(REG_ERROR_COUNT, errors_before);

    // set and clear latencies
    @(negedge phy_sysclk);
    #1.0;
    falls = irq_falls;
    push_bad_header(packet, pushed);
    wait_done(packet);
    wait_cycles(40);
    if (irq_falls == falls || spi_irq_n !== 1'b0) begin
      fail("header CRC error does not assert spi_irq_n");
      return;
    end
    set_delay = irq_fall_time - pushed;
    clear_start = $realtime;
    reg_write(REG_STATUS, 32'h1 << STATUS_HEADER_CRC_ERROR);
    wait_cycles(20);
    if (spi_irq_n !== 1'b1) begin
      fail("STATUS clear does not release spi_irq_n");
      return;
    end
    clear_delay = irq_rise_time - clear_start;
    note($sformatf("registers: STATUS set %0.1f ns after the packet is queued, cleared %0.1f ns after the frame starts",
                   set_delay, clear_delay));

    stayed_set = 0;
    cleared = 0;
    for (int step = -12; step <= 12; step++) begin
      wait_cycles(80);
      @(negedge phy_sysclk);
      #1.0;
      falls = irq_falls;
      lead = set_delay - clear_delay + 2.0 * step;
      wait_ns = lead < 0.0 ? SYSCLK_NS * $ceil(-lead / SYSCLK_NS) : 0.0;
      fork
        begin
          #(wait_ns + lead);
          reg_write(REG_STATUS, 32'h1 << STATUS_HEADER_CRC_ERROR);
        end
        begin
          #(wait_ns);
          push_bad_header(packet, pushed);
          wait_done(packet);
        end
      join
      wait_cycles(20);
      if (irq_falls == falls)
        fail($sformatf("STATUS race step %0d: the header CRC error never showed on spi_irq_n", step));
      reg_read(REG_STATUS, value);
      if (value[STATUS_HEADER_CRC_ERROR] !== !spi_irq_n)
        fail($sformatf("STATUS race step %0d: STATUS %08h with spi_irq_n %b", step, value, spi_irq_n));
      if (value[STATUS_HEADER_CRC_ERROR]) begin
        stayed_set++;
        reg_write(REG_STATUS, 32'h1 << STATUS_HEADER_CRC_ERROR);
      end else begin
        cleared++;
      end
    end
    note($sformatf("registers: STATUS race left the bit set in %0d steps and cleared in %0d", stayed_set, cleared));
    if (stayed_set == 0 || cleared == 0)
      fail($sformatf("STATUS race: %0d steps left the bit set and %0d cleared it, so the sweep missed the set",
                     stayed_set, cleared));
    expect_reg(REG_ERROR_COUNT, errors_before + 32'd26, 32'h0000_FFFF, "ERROR_COUNT after the STATUS race");
    reg_write(REG_IRQ_MASK, 32'h0);
    phy.master_enable = 1;
    wait_cycle_starts(1);
  endtask

  `include "tests_queues.svh"

  // ASYNCHRONOUS QUEUES
  task automatic test_async();
    quadlet_t header[$];
    quadlet_t data[$];
    quadlet_t words[$];
    bus_packet packet;
    bus_packet sent[$];
    logic [31:0] value;
    logic [31:0] errors_before;
    int tcode;
    int accepted;
    int busy;
    note("async: requests and responses through the queues over SPI, acknowledges, retry after busy, missing ack");
    note("async: received requests and responses, header and data CRC errors, other node, broadcast, queue full");
    chip_reset(200.0);
    wait_cycles(4);
    link_up(0);
    wait_cycle_starts(1);

    // quadlet write request, written one quadlet a frame
    write_request(16'hFFC5, 1, 0, 1, header, data);
    host_send(0, header, data, 0);
    expect_async(header, data, 40000.0, packet, "quadlet write request");
    if (packet != null && packet.request != REQ_FAIR)
      fail($sformatf("request sent after a grant of type %0d", packet.request));
    wait_cycles(200);
    reg_read(REG_TX_STATUS, value);
    if (value[3:0] != ACK_PENDING || value[8] || value[9] || value[5:4] != 0)
      fail($sformatf("ASYNC_TX_STATUS %08h after ack_pending", value));
    expect_status_bit(STATUS_TX_DONE, 1, "TX_DONE");

    // block write request in one burst, busy twice then complete
    phy.ack_script = '{ACK_BUSY_X, ACK_BUSY_A, ACK_COMPLETE};
    write_request(16'hFFC5, 2, 16, 2, header, data);
    host_send(0, header, data, 1);
    for (int attempt = 0; attempt < 3; attempt++)
      expect_async(header, data, 60000.0, packet, $sformatf("block write attempt %0d", attempt));
    wait_cycles(300);
    if (async_from_link.size() != 0)
      fail("packet sent again after ack_complete");
    reg_read(REG_TX_STATUS, value);
    if (value[3:0] != ACK_COMPLETE || value[5:4] != 2 || value[8])
      fail($sformatf("ASYNC_TX_STATUS %08h after two busy acknowledges", value));

    // retries run out
    phy.ack_script = '{ACK_BUSY_B, ACK_BUSY_B, ACK_BUSY_B, ACK_BUSY_B};
    write_request(16'hFFC5, 3, 4, 3, header, data);
    host_send(0, header, data, 1);
    for (int attempt = 0; attempt < 4; attempt++)
      expect_async(header, data, 60000.0, packet, $sformatf("busy attempt %0d", attempt));
    wait_cycle_starts(2);
    if (async_from_link.size() != 0)
      fail($sformatf("%0d packets after the last retry", async_from_link.size()));
    async_from_link = {};
    reg_read(REG_TX_STATUS, value);
    if (value[3:0] != ACK_BUSY_B || value[8])
      fail($sformatf("ASYNC_TX_STATUS %08h after retries ran out", value));

    // response with ack complete
    header = '{{16'hFFC5, 6'd1, 2'b01, 4'h2, 4'h0}, {CHIP_NODE_ID, 16'h0000}, 32'h0000_0000};
    data = {};
    host_send(1, header, data, 1);
    expect_async(header, data, 40000.0, packet, "write response");
    wait_cycles(200);
    reg_read(REG_TX_STATUS, value);
    if (value[3:0] != ACK_COMPLETE)
      fail($sformatf("ASYNC_TX_STATUS %08h after the response", value));

    // missing acknowledge
    phy.ack_script = '{ACK_NONE};
    write_request(16'hFFC5, 4, 0, 4, header, data);
    host_send(0, header, data, 1);
    expect_async(header, data, 40000.0, packet, "unacknowledged request");
    wait_cycle_starts(1);
    if (async_from_link.size() != 0)
      fail("packet sent again after a missing acknowledge");
    async_from_link = {};
    reg_read(REG_TX_STATUS, value);
    if (!value[9])
      fail($sformatf("ASYNC_TX_STATUS %08h does not flag the missing acknowledge", value));

    // broadcast request needs no acknowledge
    write_request(BROADCAST_ID, 5, 0, 5, header, data);
    host_send(0, header, data, 1);
    expect_async(header, data, 40000.0, packet, "broadcast request");
    if (packet != null && packet.ack_sent != ACK_NONE)
      fail("bench acknowledged a broadcast");
    wait_cycle_starts(1);
    if (async_from_link.size() != 0)
      fail("broadcast sent again");
    async_from_link = {};

    // received quadlet and block write requests, queue read in bursts (R1)
    clear_status();
    write_request(CHIP_NODE_ID, 6, 0, 6, header, data);
    packet = build_async(header, data, FAULT_NONE);
    send_async_packet(packet);
    if (packet.ack_received != ACK_PENDING)
      fail($sformatf("received quadlet write acknowledged %0d", packet.ack_received));
    expect_status_bit(STATUS_RX_REQ, 1, "RX_REQ");
    check_received(0, header, data, "received quadlet write");
    write_request(CHIP_NODE_ID, 7, 64, 7, header, data);
    packet = build_async(header, data, FAULT_NONE);
    send_async_packet(packet);
    if (packet.ack_received != ACK_PENDING)
      fail($sformatf("received block write acknowledged %0d", packet.ack_received));
    check_received(0, header, data, "received block write");
    expect_queue_empty(0, "request queue after reading");

    // received response
    header = '{{CHIP_NODE_ID, 6'd9, 2'b01, 4'h6, 4'h0}, {BENCH_NODE_ID, 16'h0000}, 32'h0, 32'hCAFE_F00D};
    data = {};
    packet = build_async(header, data, FAULT_NONE);
    send_async_packet(packet);
    if (packet.ack_received != ACK_COMPLETE)
      fail($sformatf("received response acknowledged %0d", packet.ack_received));
    expect_status_bit(STATUS_RX_RSP, 1, "RX_RSP");
    check_received(1, header, data, "received read response");
    expect_queue_empty(1, "response queue after reading");

    // header CRC, data CRC, other node, broadcast
    reg_read(REG_ERROR_COUNT, errors_before);
    clear_status();
    write_request(CHIP_NODE_ID, 10, 8, 10, header, data);
    packet = build_async(header, data, FAULT_HEADER_CRC);
    send_async_packet(packet);
    if (packet.ack_received != ACK_NONE)
      fail($sformatf("packet with a bad header CRC acknowledged %0d", packet.ack_received));
    packet = build_async(header, data, FAULT_DATA_CRC);
    send_async_packet(packet);
    if (packet.ack_received != ACK_DATA_ERROR)
      fail($sformatf("packet with a bad data CRC acknowledged %0d", packet.ack_received));
    expect_reg(REG_ERROR_COUNT, errors_before + 32'h0001_0001, '1, "ERROR_COUNT after CRC errors");
    expect_status_bit(STATUS_HEADER_CRC_ERROR, 1, "HEADER_CRC_ERROR");
    expect_status_bit(STATUS_DATA_CRC_ERROR, 1, "DATA_CRC_ERROR");
    write_request(OTHER_NODE_ID, 11, 0, 11, header, data);
    packet = build_async(header, data, FAULT_NONE);
    send_async_packet(packet);
    if (packet.ack_received != ACK_NONE)
      fail("packet for another node acknowledged");
    expect_queue_empty(0, "request queue after CRC errors and another node's packet");
    write_request(BROADCAST_ID, 12, 0, 12, header, data);
    packet = build_async(header, data, FAULT_NONE);
    send_async_packet(packet);
    if (packet.ack_received != ACK_NONE)
      fail("broadcast acknowledged");
    check_received(0, header, data, "received broadcast");

    // queue full: busy_X and nothing partial queued
    sent = {};
    for (int index = 0; index < 5; index++) begin
      write_request(CHIP_NODE_ID, 20 + index, 64, 20 + index, header, data);
      packet = build_async(header, data, FAULT_NONE);
      sent.push_back(packet);
      phy.async_queue.push_back(packet);
    end
    wait_done(sent[4]);
    accepted = 0;
    busy = 0;
    foreach (sent[index]) begin
      if (sent[index].ack_received == ACK_PENDING)
        accepted++;
      else if (sent[index].ack_received == ACK_BUSY_X)
        busy++;
      else
        fail($sformatf("block write %0d into a filling queue acknowledged %0d", index, sent[index].ack_received));
    end
    if (accepted < 1 || busy < 1)
      fail($sformatf("queue full: %0d accepted and %0d busy of 5", accepted, busy));
    foreach (sent[index])
      if (sent[index].ack_received == ACK_PENDING) begin
        write_request(CHIP_NODE_ID, 20 + index, 64, 20 + index, header, data);
        check_received(0, header, data, $sformatf("accepted block write %0d", index));
      end
    expect_queue_empty(0, "request queue after the full test");
    foreach (sent[index])
      if (sent[index].ack_received == ACK_BUSY_X) begin
        write_request(CHIP_NODE_ID, 20 + index, 64, 20 + index, header, data);
        packet = build_async(header, data, FAULT_NONE);
        send_async_packet(packet);
        if (packet.ack_received != ACK_PENDING)
          fail($sformatf("retried block write %0d acknowledged %0d", index, packet.ack_received));
        check_received(0, header, data, $sformatf("retried block write %0d", index));
      end
    receive_queue_room();
    transmit_queue_depth();
    link_reset_in_async_packet();
  endtask

  // PHY TIMING (R3)
  task automatic check_r3(int speed, int count, string what);
    int worst;
    worst = 0;
    if (phy.r3_latency.size() < count)
      fail($sformatf("%s: %0d IsoReq latencies measured, expected %0d", what, phy.r3_latency.size(), count));
    foreach (phy.r3_latency[index]) begin
      if (phy.r3_speed[index] != speed)
        continue;
      if (phy.r3_latency[index] > worst)
        worst = phy.r3_latency[index];
      if (phy.r3_latency[index] > 5 || phy.r3_latency[index] < 1)
        fail($sformatf("%s: IsoReq start bit %0d SYSCLK cycles after the last byte", what, phy.r3_latency[index]));
    end
    $display("FIGURE r3_%s_cycles %0d", what, worst);
    phy.r3_latency = {};
    phy.r3_speed = {};
  endtask

  task automatic held_write_cycle_start(int speed, int address, int data, string what);
    logic [31:0] value;
    realtime boundary;
    phy.cycle_start_speed = speed;
    wait_cycle_starts(1);
    boundary = next_boundary();
    wait_until(boundary - 2000.0);
    phy.write_seen = 0;
    phy.cycle_start_on_write = 1;
    phy.r3_latency = {};
    phy.r3_speed = {};
    wait_until(boundary + 2000.0);
    reg_write(REG_PHY_ACCESS, {2'b01, 2'b00, 4'(address), 16'h0000, 8'(data)});
    wait_cycle_starts(1);
    // The PHY model logs the IsoReq only once its eight bits are in.
    wait_cycles(40);
    if (phy.cycle_start_on_write)
      fail($sformatf("%s: cycle start was never released", what));
    check_r3(speed, 1, what);
    reg_read(REG_PHY_ACCESS, value);
    if (value[31])
      fail($sformatf("%s: PHY_ACCESS still busy", what));
    if (phy.registers[address] !== 8'(data))
      fail($sformatf("%s: PHY register %0d holds %02h", what, address, phy.registers[address]));
  endtask

  task automatic false_cycle_start(int speed, string what);
    bus_packet fake;
    quadlet_t header[$];
    quadlet_t good[$];
    realtime boundary;
    realtime fake_end;
    realtime real_end;
    logic [31:0] previous;
    logic [31:0] current;
    int requests;
    reg_read(REG_ERROR_COUNT, previous);
    phy.cycle_start_speed = speed;
    phy.cycle_start_delay_ns = 8000.0;
    wait_cycle_starts(1);
    boundary = next_boundary();
    header = '{32'hFFFF_0000, {BENCH_NODE_ID, 16'hFFFF}, 32'hF000_0200, cycle_time_of_ticks(ticks_at(boundary))};
    good = header;
    good[0] = 32'hFFFF_0080;
    fake = new();
    fake.speed = speed;
    foreach (good[index])
      fake.add_quadlet(good[index]);
    fake.add_quadlet(crc_of(header));
    wait_until(boundary + 4000.0);
    requests = phy.request_log.size();
    phy.urgent_queue.push_back(fake);
    wait_done(fake);
    fake_end = $realtime;
    phy.r3_latency = {};
    phy.r3_speed = {};
    wait_cycle_starts(1);
    real_end = $realtime;
    // The PHY model logs the IsoReq only once its eight bits are in.
    wait_cycles(40);
    for (int index = requests; index < phy.request_log.size(); index++)
      if (phy.request_log[index].kind == REQ_ISO && phy.request_log[index].start_time < boundary + 8000.0)
        fail($sformatf("%s: IsoReq %0.0f ns after a cycle start with a bad header CRC", what,
                       phy.request_log[index].start_time - fake_end));
    check_r3(speed, 1, {what, "_after"});
    phy.cycle_start_delay_ns = 4000.0;
    reg_read(REG_ERROR_COUNT, current);
    if (current[15:0] != previous[15:0] + 1)
      fail($sformatf("%s: header CRC errors went from %0d to %0d", what, previous[15:0], current[15:0]));
  endtask

  // A PHY register read or an asynchronous request is timed to become due while a cycle start is received, from
  // its latency measured in the middle of a cycle. The PHY model fails a request that starts inside the cycle
  // start, and here the IsoReq must be the first request after it.
  task automatic make_request(bit fair, int step, output quadlet_t header[$], output quadlet_t data[$]);
    write_request(16'hFFC5, step, 0, 140 + step, header, data);
    if (fair)
      host_send(0, header, data, 1);
    else
      reg_write(REG_PHY_ACCESS, {2'b10, 2'b00, 4'((3 * step + 1) % 16), 24'h0});
  endtask

  task automatic finish_request(bit fair, int step, quadlet_t header[$], quadlet_t data[$], string what);
    bus_packet packet;
    logic [31:0] value;
    if (fair) begin
      expect_async(header, data, CYCLE_NS, packet, $sformatf("%s step %0d", what, step));
    end else begin
      phy_access_wait(value);
      if (value[23:16] !== phy.registers[(3 * step + 1) % 16])
        fail($sformatf("%s step %0d: PHY register read gives %02h", what, step, value[23:16]));
    end
  endtask

  function automatic int request_after(int from_index, bit fair, realtime after);
    for (int index = from_index; index < phy.request_log.size(); index++)
      if (phy.request_log[index].kind == (fair ? REQ_FAIR : REQ_READ) && phy.request_log[index].start_time > after)
        return index;
    return -1;
  endfunction

  task automatic requests_at_cycle_start(bit fair, int speed, int steps, inout real latency, input string what);
    quadlet_t header[$];
    quadlet_t data[$];
    realtime boundary;
    realtime frame_end;
    real frame_ns;
    real first_data;
    real span;
    longint last_byte;
    longint starts_before;
    int requests;
    int index;
    frame_ns = (fair ? 144 + 48 : 48) * 2 * SPI_HALF_NS + (fair ? spi.cs_high_ns : 0.0);
    phy.cycle_start_speed = speed;

    // latency away from cycle starts
    if (latency < 0.0) begin
      wait_cycle_starts(1);
      wait_cycles(2000);
      requests = phy.request_log.size();
      frame_end = $realtime + frame_ns;
      make_request(fair, 0, header, data);
      wait_cycles(400);
      index = request_after(requests, fair, frame_end);
      if (index < 0) begin
        fail($sformatf("%s: no request after the frame", what));
        return;
      end
      latency = phy.request_log[index].start_time - frame_end;
      note($sformatf("%s: request starts %0.0f ns after its SPI frame", what, latency));
      finish_request(fair, 0, header, data, what);
    end

    // due across the cycle start
    first_data = phy.cycle_start_delay_ns + 2 * SYSCLK_NS;
    span = 20 * (speed == S400 ? 1 : 4) * SYSCLK_NS;
    for (int step = 1; step <= steps; step++) begin
      boundary = next_boundary();
      frame_end = boundary + first_data + span * (step - 0.5) / steps - latency;
      if (frame_end - frame_ns < $realtime + 100.0) begin
        boundary += CYCLE_NS;
        frame_end += CYCLE_NS;
      end
      requests = phy.request_log.size();
      starts_before = phy.cycle_starts_sent;
      wait_until(frame_end - frame_ns);
      make_request(fair, step, header, data);
      while (phy.cycle_starts_sent == starts_before)
        wait_cycles(1);
      last_byte = phy.cycle_start_last_byte;
      wait_cycles(400);
      index = request_after(requests, fair, frame_end);
      if (index < 0)
        fail($sformatf("%s step %0d: no request seen", what, step));
      else if (phy.request_log[index].start_cycle <= last_byte)
        fail($sformatf("%s step %0d: request started before the end of the cycle start", what, step));
      index = -1;
      for (int entry = phy.request_log.size() - 1; entry >= requests; entry--)
        if (phy.request_log[entry].start_cycle > last_byte)
          index = entry;
      if (index < 0 || phy.request_log[index].kind != REQ_ISO)
        fail($sformatf("%s step %0d: the first request after the cycle start is of type %0d, not IsoReq", what, step,
                       index < 0 ? -1 : phy.request_log[index].kind));
      finish_request(fair, step, header, data, what);
    end
  endtask

  task automatic phy_access_wait(output logic [31:0] value);
    realtime begin_time;
    begin_time = $realtime;
    do begin
      reg_read(REG_PHY_ACCESS, value);
      if ($realtime - begin_time > 60000.0) begin
        fail("PHY register access stays busy");
        return;
      end
    end while (value[31]);
  endtask

  task automatic test_phy_timing();
    context_t c;
    logic [31:0] value;
    real latency;
    note("phy_timing: cycle start to IsoReq at most 5 SYSCLK cycles at S100 and S400 (R3)");
    note("phy_timing: PHY register write in flight at a cycle start, false cycle start with a bad header CRC");
    note("phy_timing: FairReq at a cycle start and before an ImmReq, held IsoReq grants, IsoReq after a dropped or stalled round");
    note("phy_timing: cycle lost without a cycle start, LREQ rules during a received cycle start");
    note("phy_timing: register reads and fair requests arriving during a cycle start wait behind the IsoReq");
    watchdog_ns = 18000000.0;
    chip_reset(200.0);
    wait_cycles(4);
    phy.cycle_start_delay_ns = 4000.0;
    link_up(0);
    c = tx_context(0);
    c.enable = 1'b1;
    configure_context(0, c);
    wait_cycle_starts(2);
    phy.r3_latency = {};
    phy.r3_speed = {};
    wait_cycle_starts(3);
    check_r3(S100, 3, "s100");
    phy.cycle_start_speed = S400;
    wait_cycle_starts(2);
    phy.r3_latency = {};
    phy.r3_speed = {};
    wait_cycle_starts(3);
    check_r3(S400, 3, "s400");

    held_write_cycle_start(S100, 3, 8'h3C, "write_s100");
    held_write_cycle_start(S400, 7, 8'hC3, "write_s400");
    false_cycle_start(S100, "false_s100");
    false_cycle_start(S400, "false_s400");

    // requests during a cycle start
    latency = -1.0;
    requests_at_cycle_start(0, S100, 4, latency, "read_s100");
    requests_at_cycle_start(0, S400, 3, latency, "read_s400");
    latency = -1.0;
    requests_at_cycle_start(1, S100, 4, latency, "fair_s100");

    // a missing cycle start
    phy.cycle_start_speed = S100;
    wait_cycle_starts(1);
    clear_status();
    wait_cycle_starts(2);
    expect_status_bit(STATUS_CYCLE_LOST, 0, "CYCLE_LOST with every cycle start present");
    phy.skip_cycle_starts = 1;
    wait_cycle_starts(2);
    expect_status_bit(STATUS_CYCLE_LOST, 1, "CYCLE_LOST after a missing cycle start");
    if (tx_packets[0] < 8)
      fail($sformatf("phy_timing: %0d CIP-only packets", tx_packets[0]));
    read_reply_after_stop();
    bus_reset_in_transfers();

    // link transmit and arbitration
    fair_request_at_cycle_start();
    fair_request_before_ack(120.0, 1);
    held_iso_grant();
    iso_request_after_dropped_round();
    iso_request_after_cut_round();
    iso_request_after_stalled_round(2);
    iso_request_after_stalled_round(16);
    iso_request_high_contexts(11, 15);
    iso_request_high_contexts(14, 15);
    fair_request_before_ack_sweep();
    fair_requests_in_accesses();
  endtask

  // ISOCHRONOUS RECEIVE
  task automatic test_receive();
    context_t c;
    logic [31:0] previous;
    logic [31:0] current;
    logic [31:0] errors_before;
    real spacing;
    real worst;
    note("receive: 48 kHz non-blocking receive, six blocks a packet, output spacing one block period (R4)");
    note("receive: CIP errors, DBC discontinuity, unknown channel, header and data CRC errors, region overrun");
    chip_reset(200.0);
    wait_cycles(4);
    link_up(0);

    c = rx_context(8);
    c.dbs = 2;
    c.size = 240;
    c.block_period = 512;
    c.syt_log2 = 3;
    c.channel = 33;
    c.enable = 1'b1;
    configure_context(8, c);
    c = rx_context(12);
    c.dbs = 4;
    c.size = 250;
    c.channel = 34;
    c.enable = 1'b1;
    configure_context(12, c);
    c = rx_context(9);
    c.dbs = 2;
    c.size = 9;
    c.block_period = 512;
    c.channel = 35;
    c.enable = 1'b1;
    configure_context(9, c);
    wait_cycle_starts(1);
    start_rx_stream(8, 6, 4000);
    rx_streaming[8] = 1;
    start_rx_stream(12, 8, 3000);
    rx_streaming[12] = 1;
    reg_read(REG_ERROR_COUNT, errors_before);
    wait_cycle_starts(2);

    // faults on context 12
    read_context_status(12, previous);
    phy.iso_queue.push_back(build_rx_packet(12, 8, FAULT_DBS));
    wait_cycle_starts(1);
    phy.iso_queue.push_back(build_rx_packet(12, 8, FAULT_FMT));
    wait_cycle_starts(1);
    phy.iso_queue.push_back(build_rx_packet(12, 8, FAULT_CIP_TAG));
    phy.iso_queue.push_back(build_rx_packet(12, 8, FAULT_CHANNEL));
    wait_cycle_starts(1);
    phy.iso_queue.push_back(build_rx_packet(12, 8, FAULT_HEADER_CRC));
    phy.iso_queue.push_back(build_rx_packet(12, 8, FAULT_DATA_CRC));
    wait_cycle_starts(1);
    rx_streaming[12] = 0;
    phy.iso_queue.push_back(build_rx_packet(12, 8, FAULT_DBC_JUMP));
    wait_cycle_starts(1);
    rx_streaming[12] = 1;
    wait_cycle_starts(1);
    read_context_status(12, current);
    if (current[15:8] != previous[15:8] + 3)
      fail($sformatf("context 12: CIP errors went from %0d to %0d", previous[15:8], current[15:8]));
    if (current[23:16] != previous[23:16] + 1)
      fail($sformatf("context 12: DBC discontinuities went from %0d to %0d", previous[23:16], current[23:16]));
    reg_read(REG_ERROR_COUNT, current);
    if (current[15:0] != errors_before[15:0] + 1 || current[31:16] != errors_before[31:16] + 1)
      fail($sformatf("ERROR_COUNT went from %08h to %08h", errors_before, current));

    // overrun on context 9: nine quadlets hold three blocks
    read_context_status(9, previous);
    start_rx_stream(9, 6, 4000);
    rx_loss_window = 1;
    phy.iso_queue.push_back(build_rx_packet(9, 6, FAULT_NONE));
    wait_cycle_starts(1);
    // The packet is sent after the cycle start, so the status is read once it is in.
    wait_cycles(400);
    read_context_status(9, current);
    if (current[7:0] != previous[7:0] + 3)
      fail($sformatf("context 9: overrun blocks went from %0d to %0d", previous[7:0], current[7:0]));
    if (current[31:24] > 3)
      fail($sformatf("context 9: %0d blocks buffered in a region of three", current[31:24]));
    wait_cycle_starts(2);
    rx_loss_window = 0;
    if (rx_blocks_out[9] != 3)
      fail($sformatf("context 9: %0d blocks released, expected 3", rx_blocks_out[9]));
    for (int seq = 3; seq < 6; seq++)
      rx_dropped[rx_key(9, seq)] = 1;

    stop_streams();
    wait_cycle_starts(3);
    check_drained("receive");

    // R4 spacing
    worst = 0.0;
    for (int index = 1; index < rx_out_time[8].size(); index++) begin
      spacing = rx_out_time[8][index] - rx_out_time[8][index - 1];
      if (spacing - 512 * TICK_NS > worst)
        worst = spacing - 512 * TICK_NS;
      if (512 * TICK_NS - spacing > worst)
        worst = 512 * TICK_NS - spacing;
    end
    if (rx_out_time[8].size() < 30)
      fail($sformatf("context 8: %0d blocks released", rx_out_time[8].size()));
    if (worst > 500.0)
      fail($sformatf("context 8: block spacing off by up to %0.0f ns from %0.0f ns", worst, 512 * TICK_NS));
    $display("FIGURE r4_spacing_error_ns %0d", int'(worst));
    output_port_wait();
    receive_reenable_during_output();
    print_traffic("receive");
  endtask

  // BIST
  task automatic run_bist(bit inject, output logic [31:0] result);
    realtime begin_time;
    set_control(control | (inject ? CONTROL_BIST_INJECT : 32'h0) | CONTROL_BIST_START);
    control = control & ~CONTROL_BIST_START;
    begin_time = $realtime;
    do begin
      #(20000.0);
      reg_read(REG_BIST_RESULT, result);
      if ($realtime - begin_time > 2500000.0) begin
        fail("BIST does not finish");
        return;
      end
    end while (!result[31]);
    note($sformatf("BIST finished after %0.0f us, BIST_RESULT %08h", ($realtime - begin_time) / 1000.0, result));
  endtask

  task automatic test_bist();
    logic [31:0] result;
    logic [31:0] value;
    int previous[32];
    watchdog_ns = 9000000.0;
    note("bist: March C- over the 12 SRAMs passes, then BIST_INJECT reports memory 5");
    note("bist: a run started in traffic passes, and traffic resumes after an iso reset");
    chip_reset(200.0);
    wait_cycles(4);
    queue_before_bist();
    clear_status();
    run_bist(0, result);
    if (result !== 32'h8000_0000)
      fail($sformatf("BIST_RESULT %08h after a clean run", result));
    reg_read(REG_STATUS, value);
    if (!value[STATUS_BIST_DONE] || value[STATUS_BIST_FAIL])
      fail($sformatf("STATUS %08h after a clean BIST", value));
    expect_reg(REG_CONTROL, CONTROL_RESET_VALUE, 32'h0000_0133, "CONTROL after BIST");
    queues_after_bist();
    clear_status();
    run_bist(1, result);
    if (result !== 32'h8000_0020)
      fail($sformatf("BIST_RESULT %08h with BIST_INJECT, expected memory 5 alone", result));
    expect_status_bit(STATUS_BIST_FAIL, 1, "BIST_FAIL with BIST_INJECT");
    set_control(CONTROL_RESET_VALUE);

    // the memories work current BIST
    link_up(0);
    begin
      quadlet_t header[$];
      quadlet_t data[$];
      bus_packet packet;
      write_request(CHIP_NODE_ID, 3, 32, 3, header, data);
      packet = build_async(header, data, FAULT_NONE);
      send_async_packet(packet);
      check_received(0, header, data, "block write after BIST");
    end

    // BIST in traffic
    start_small_traffic();
    wait_cycle_starts(3);
    open_loss_window();
    traffic_unchecked = 1;
    clear_status();
    run_bist(0, result);
    if (result !== 32'h8000_0000)
      fail($sformatf("BIST_RESULT %08h after a run in traffic", result));
    reg_read(REG_STATUS, value);
    if (!value[STATUS_BIST_DONE] || value[STATUS_BIST_FAIL])
      fail($sformatf("STATUS %08h after a BIST in traffic", value));

    // The march leaves its backgrounds in the regions, so the engines are reset before traffic is checked again.
    soft_reset(CONTROL_ISO_RESET, "iso reset after BIST");
    wait_cycle_starts(1);
    traffic_unchecked = 0;
    end_soft_reset_window();
    for (int n = 0; n < 32; n++)
      previous[n] = tx_packets[n] + rx_blocks_out[n];
    wait_cycle_starts(3);
    if (tx_packets[0] + rx_blocks_out[0] == previous[0] || tx_packets[4] < 2 || rx_blocks_out[8] == previous[8]
        || rx_blocks_out[12] == previous[12])
      fail("traffic did not resume after BIST and an iso reset");
    quadlet_exchange(44, "exchange after BIST in traffic");
    stop_streams();
    wait_cycle_starts(3);
    check_drained("bist");
    print_traffic("bist");

    // BIST at the start of a push
    for (int n = 0; n < 16; n += 4) begin
      disable_grace[n] = 1;
      enable_context(n, 0);
    end
    wait_cycle_starts(1);
    bist_at_push_start(-372.0);
    bist_at_push_start(-344.0);

    // BIST in a packet on the bus
    note("bist: a run started in an asynchronous packet at S100 leaves it whole or unreadable, never wrong with good CRCs");
    bist_in_async_packet(1, 124, 101);
    bist_in_async_packet(1, 64, 65);
    bist_in_async_packet(0, 151, 300);
    bist_in_async_packet(0, 163, 528);

    // BIST in an isochronous packet on the bus
    note("bist: a run started in an isochronous packet at S100 leaves it whole or unreadable, never wrong with good CRCs");
    bist_in_iso_packet(1, 8, 8, 144);
    bist_in_iso_packet(13, 11, 10, 174);
    bist_in_iso_packet(4, 14, 11, 199);

    // BIST while blocks go out on the stream outputs
    bist_in_stream_output();

    // BIST while a data CRC waits for FIFO room
    note("bist: a packet cut at its data CRC leaves its context's DBC unchanged for the first packet after the run");
    bist_at_data_crc(2, 7, 8, '{184, 192, 200});
  endtask

  // LINK POWER (R10)
  task automatic test_power();
    context_t c;
    logic [31:0] value;
    realtime stopped_at;
    note("power: LPS low stops SYSCLK, SPI and LinkOn work without it, LPS high restarts the link (R10)");
    chip_reset(200.0);
    wait_cycles(4);
    link_up(0);
    c = tx_context(0);
    c.enable = 1'b1;
    configure_context(0, c);
    wait_cycle_starts(2);
    reg_write(REG_IRQ_MASK, 32'h0000_0001);
    clear_status();
    phy.stop_on_lps = 1;
    set_control(control & ~CONTROL_LPS);
    #(500.0);
    if (phy_lps !== 1'b0)
      fail("phy_lps still high 500 ns after LPS was cleared");
    #(1500.0);
    if (phy.clock_enable)
      fail("PHY model did not stop SYSCLK");
    stopped_at = $realtime;
    tx_loss_window = 1;
    expect_reg(REG_ID, CHIP_ID, '1, "ID with SYSCLK stopped");
    expect_reg(REG_CONTROL, control, 32'h0000_0033, "CONTROL with SYSCLK stopped");
    phy.pulse_linkon(600.0);
    #(1000.0);
    expect_status_bit(STATUS_LINKON, 1, "LINKON with SYSCLK stopped");
    if (spi_irq_n !== 1'b0)
      fail("spi_irq_n high with LINKON set and unmasked");
    reg_write(REG_STATUS, 32'h1);
    expect_status_bit(STATUS_LINKON, 0, "LINKON cleared");
    reg_write(REG_PHY_ACCESS, {2'b10, 2'b00, 4'd2, 24'h0});
    #(2000.0);
    reg_read(REG_PHY_ACCESS, value);
    if (!value[31])
      fail("PHY register read finished while SYSCLK was stopped");
    if ($realtime - stopped_at < 5000.0 || phy.clock_enable)
      fail("SYSCLK was not stopped through the whole check");

    set_control(control | CONTROL_LPS);
    #(500.0);
    if (phy_lps !== 1'b1)
      fail("phy_lps still low 500 ns after LPS was set");
    #(1000.0);
    if (!phy.clock_enable)
      fail("PHY model did not restart SYSCLK");
    reg_write(REG_IRQ_MASK, 32'h0);
    wait_cycle_starts(2);
    reg_read(REG_PHY_ACCESS, value);
    if (value[31] || value[23:16] != 8'h22)
      fail($sformatf("PHY_ACCESS %08h after SYSCLK returned, expected register 2 = 22", value));
    tx_loss_window = 0;
    tx_next_dbc[0] = -1;
    tx_packets[0] = 0;
    wait_cycle_starts(3);
    if (tx_packets[0] < 2)
      fail($sformatf("%0d packets after the link woke up", tx_packets[0]));
    phy_access(1, 4, 8'h5A, value);
    if (phy.registers[4] !== 8'h5A)
      fail("PHY register write after wake-up lost");
  endtask

  // CYCLE MASTER AND PROGRESS
  bit async_pump = 0;
  int async_pumped = 0;

  task automatic pump_async();
    quadlet_t header[$];
    quadlet_t data[$];
    bus_packet packet;
    while (async_pump) begin
      write_request(16'hFFC5, async_pumped % 64, 16, 40 + async_pumped, header, data);
      host_send(0, header, data, 1);
      async_pumped++;
      expect_async(header, data, 400000.0, packet, $sformatf("pumped request %0d", async_pumped));
    end
  endtask

  task automatic test_master();
    bus_packet packet;
    logic [31:0] q3;
    logic [31:0] last_q3;
    realtime last_time;
    int async_cycles[$];
    int async_before;
    note("master: the chip as cycle master sends a cycle start every 125 us at S100 after a PriReq");
    note("master: eight transmit contexts and asynchronous requests both progress in every cycle");
    note("master: a cycle start granted late carries the timer offset at its grant");
    chip_reset(200.0);
    wait_cycles(4);
    phy.master_enable = 0;
    link_up(1);
    for (int n = 0; n < 8; n++) begin
      context_t c;
      c = tx_context(n);
      c.enable = 1'b1;
      configure_context(n, c);
    end
    for (int n = 0; n < 8; n++)
      start_tx_stream(n, 4, n * 1900.0);
    wait_cycle_starts(3);
    async_pump = 1;
    fork
      pump_async();
    join_none
    wait_cycle_starts(1);
    tx_cycle_check = 1;
    cycle_starts_from_link = {};
    for (int cycle = 0; cycle < 4; cycle++) begin
      async_before = async_pumped;
      wait_cycle_starts(1);
      async_cycles.push_back(async_pumped - async_before);
    end
    tx_cycle_check = 0;
    async_pump = 0;
    foreach (async_cycles[index])
      if (async_cycles[index] < 1)
        fail($sformatf("master: no asynchronous packet in cycle %0d", index));

    // cycle starts
    if (cycle_starts_from_link.size() < 4)
      fail($sformatf("master: %0d cycle starts", cycle_starts_from_link.size()));
    foreach (cycle_starts_from_link[index]) begin
      quadlet_t header[$];
      packet = cycle_starts_from_link[index];
      for (int word = 0; word < 4; word++)
        header.push_back(packet.quadlet(word));
      if (packet.bytes.size() != 20 || header[0] !== 32'hFFFF_0080 || header[1] !== {CHIP_NODE_ID, 16'hFFFF}
          || header[2] !== 32'hF000_0200 || packet.quadlet(4) !== crc_of(header))
        fail($sformatf("master: cycle start %08h %08h %08h %08h %08h", header[0], header[1], header[2], header[3],
                       packet.quadlet(4)));
      if (packet.request != REQ_PRI || packet.speed != S100)
        fail($sformatf("master: cycle start after request %0d at speed %0d", packet.request, packet.speed));
      q3 = header[3];
      if (q3[11:0] > 200)
        fail($sformatf("master: cycle start offset %0d", q3[11:0]));
      if (index > 0) begin
        if (q3[24:12] != (last_q3[24:12] + 1) % 8000)
          fail($sformatf("master: cycle count %0d after %0d", q3[24:12], last_q3[24:12]));
        if (packet.start_time - last_time < CYCLE_NS - 5000.0 || packet.start_time - last_time > CYCLE_NS + 5000.0)
          fail($sformatf("master: cycle starts %0.0f ns apart", packet.start_time - last_time));
      end
      last_q3 = q3;
      last_time = packet.start_time;
    end
    stop_streams();
    wait_cycle_starts(2);
    check_drained("master");
    cycle_start_offset_at_grant();
    print_traffic("master");
  endtask

  // CONTEXTS CHANGED WHILE ENABLED
  task automatic write_dbc(int n, int value);
    contexts[n].dbc = value;
    dbc_written[n] = value;
    packets_before_dbc[n] = 0;
    reg_write(context_address(n, 2), context_cip0_word(contexts[n]));
  endtask

  task automatic reconfigure(int n, int k, context_t c);
    logic [31:0] word;
    contexts_before[n] = contexts[n];
    packets_before_settings[n] = 0;
    reconfigure_open[n] = 1;
    c.enable = contexts[n].enable;
    contexts[n] = c;
    case (k)
      0: word = context_control_word(c);
      2: word = context_cip0_word(c);
      default: word = context_cip1_word(c);
    endcase
    if (k == 2) begin
      dbc_written[n] = c.dbc;
      packets_before_dbc[n] = 0;
    end
    reg_write(context_address(n, k), word);
  endtask

  task automatic expect_reconfigured(int n, string what);
    if (reconfigure_open[n])
      fail($sformatf("%s: context %0d never sent a packet with the new settings", what, n));
    if (packets_before_settings[n] > 1)
      fail($sformatf("%s: context %0d sent %0d packets with the old settings after the write", what, n,
                     packets_before_settings[n]));
    if (dbc_written[n] >= 0)
      fail($sformatf("%s: context %0d never sent the DBC %0d that the host wrote", what, n, dbc_written[n]));
    reconfigure_open[n] = 0;
    dbc_written[n] = -1;
  endtask

  // NO-DATA PACKETS
  // Contexts 4 and 5 are AM824 without a block to send (case a, context 5 through MAX_BLOCKS 0), context 6 is
  // AM824 with 1 to 128 blocks (case b), and contexts 7 to 12 carry the six FMT codes one bit away from 0x10
  // (case c). Every power-of-two block count and these codes catch a NO-DATA decision that ignores one bit.
  localparam int NO_DATA_FIRST = 4;
  localparam int NO_DATA_LAST = 12;
  localparam int NO_DATA_MINIMUM = 4;

  task automatic push_tx_blocks(int n, int count);
    tx_block_interval_ns[n] = 200.0;
    tx_next_due[n] = $realtime;
    tx_block_limit[n] = count;
  endtask

  task automatic wait_tx_packet(int n, string what);
    int packets_before;
    realtime begin_time;
    packets_before = tx_packets[n];
    begin_time = $realtime;
    while (tx_packets[n] == packets_before && $realtime - begin_time < 2.0 * CYCLE_NS)
      wait_cycles(16);
    if (tx_packets[n] == packets_before)
      fail($sformatf("%s: context %0d sent no packet in two cycles", what, n));
  endtask

  task automatic no_data_packets();
    int fmt_codes[6] = '{6'h00, 6'h11, 6'h12, 6'h14, 6'h18, 6'h30};
    int fdf_codes[6] = '{8'h5A, 8'h96, 8'h69, 8'h0F, 8'hF0, 8'h33};
    context_t c;
    tx_record_t record;
    logic [31:0] status;
    bit sizes_seen[int];
    int no_data[32];
    int after_data;
    int anchored;
    int unanchored;
    int next_dbc;
    int fdf;
    int syt;
    string where;

    // SETUP
    for (int n = NO_DATA_FIRST; n <= NO_DATA_LAST; n++) begin
      c = tx_context(n);
      c.bank = 2;
      c.enable = 1'b1;
      case (n)
        4: begin
          c.fdf = 8'h3C;
          c.base = 0;
          c.size = 144;
        end
        5: begin
          c.fdf = 8'hC3;
          c.base = 160;
          c.size = 90;
          c.max_blocks = 0;
        end
        6: begin
          c.fdf = 8'hA5;
          c.bank = 3;
          c.base = 0;
          c.size = 400;
          c.dbs = 1;
          c.dbc = 3;
          c.syt_log2 = 2;
          c.max_blocks = 200;
        end
        default: begin
          c.fmt = fmt_codes[n - 7];
          c.fdf = fdf_codes[n - 7];
          c.base = 256 + 40 * (n - 7);
          c.size = 36;
        end
      endcase
      configure_context(n, c);
      tx_recording[n] = 1;
    end

    // TRAFFIC
    for (int step = 0; step < 8; step++) begin
      wait_tx_packet(6, "no-data case b");
      push_tx_blocks(6, 1 << step);
      if (step == 0) begin
        push_tx_blocks(4, 3);
        push_tx_blocks(5, 2);
      end
      if (step == 4)
        push_tx_blocks(4, 2);
    end
    wait_tx_packet(6, "no-data case b");
    wait_tx_packet(6, "no-data case b");
    read_context_status(5, status);
    if (status[31:24] != 2)
      fail($sformatf("no-data case a: context 5 holds %0d blocks with MAX_BLOCKS 0, expected 2", status[31:24]));
    for (int n = NO_DATA_FIRST; n <= NO_DATA_LAST; n++) begin
      tx_recording[n] = 0;
      disable_grace[n] = 1;
      enable_context(n, 0);
    end

    // CASE CHECKS
    after_data = 0;
    anchored = 0;
    unanchored = 0;
    for (int n = NO_DATA_FIRST; n <= NO_DATA_LAST; n++) begin
      no_data[n] = 0;
      next_dbc = contexts[n].dbc;
      foreach (tx_records[n][index]) begin
        record = tx_records[n][index];
        fdf = int'(record.cip1[23:16]);
        syt = int'(record.cip1[15:0]);
        where = $sformatf("no-data: context %0d packet %0d (FMT %02h, %0d blocks, CIP1 %08h)", n, index,
                          contexts[n].fmt, record.blocks, record.cip1);
        if (record.dbc != next_dbc)
          fail($sformatf("%s: DBC %0d, expected %0d from the packet before", where, record.dbc, next_dbc));
        next_dbc = (record.dbc + record.blocks) % 256;

        // case c
        if (n >= 7) begin
          if (record.blocks != 0 || fdf != contexts[n].fdf || syt != 16'hFFFF)
            fail($sformatf("%s: expected no block, FDF %02h and SYT FFFF", where, contexts[n].fdf));
          else
            no_data[n]++;
          continue;
        end

        // case a
        if (record.blocks == 0) begin
          if (fdf != 8'hFF || syt != 16'hFFFF)
            fail($sformatf("%s: expected FDF FF and SYT FFFF", where));
          else if (index > 0 && (n != 5 || block_done_before(5, 1, record.start_time)))
            no_data[n]++;
          if (n == 4 && index > 0 && tx_records[n][index - 1].blocks > 0)
            after_data++;
          continue;
        end
        if (n == 5)
          fail($sformatf("%s: blocks sent with MAX_BLOCKS 0", where));
        else if (fdf != contexts[n].fdf)
          fail($sformatf("%s: expected FDF %02h", where, contexts[n].fdf));

        // case b
        if (n == 6) begin
          sizes_seen[record.blocks] = 1;
          if (record.anchor < 0) begin
            unanchored++;
            if (syt != 16'hFFFF)
              fail($sformatf("%s: DBC %0d has no SYT block, expected SYT FFFF", where, record.dbc));
          end else begin
            anchored++;
            if (syt == 16'hFFFF || !syt_reference_valid || record.syt_offset < syt_reference - 3
                || record.syt_offset > syt_reference + 3)
              fail($sformatf("%s: SYT %0d ticks from arrival plus TRANSFER_DELAY", where, record.syt_offset));
          end
        end
      end
    end

    // CASES SEEN
    for (int n = NO_DATA_FIRST; n <= NO_DATA_LAST; n++)
      if (n != 6 && no_data[n] < NO_DATA_MINIMUM)
        fail($sformatf("no-data case %s: context %0d sent %0d checked packets, expected at least %0d",
                       n >= 7 ? "c" : "a", n, no_data[n], NO_DATA_MINIMUM));
    if (after_data == 0)
      fail("no-data case a: context 4 sent no packet without a block right after one with blocks");
    for (int step = 0; step < 8; step++)
      if (!sizes_seen.exists(1 << step))
        fail($sformatf("no-data case b: no packet of %0d blocks", 1 << step));
    if (anchored == 0 || unanchored == 0)
      fail($sformatf("no-data case b: %0d packets with an SYT block and %0d without", anchored, unanchored));
    note($sformatf("contexts: %0d and %0d NO-DATA packets, %0d packets of 1 to 128 blocks, %0d to %0d per other FMT",
                   no_data[4], no_data[5], anchored + unanchored, no_data[7], no_data[12]));

    wait_cycle_starts(2);
    for (int n = NO_DATA_FIRST; n <= NO_DATA_LAST; n++)
      disable_grace[n] = 0;
    stop_streams();
  endtask

  task automatic test_contexts();
    context_t c;
    realtime boundary;
    int previous[32];
    logic [31:0] status;
    int first_new;
    watchdog_ns = 9000000.0;
    note("contexts: FDF 0xFF in AM824 packets without a block, the context's FDF in every other packet");
    note("contexts: DBC written around the start of a round, the host value is never lost (host write wins)");
    note("contexts: control, CIP0 and CIP1 rewritten while enabled, each taking effect at the next packet");
    note("contexts: a context disabled during its packet ends that packet and stops, the others keep every cycle");
    note("contexts: all sixteen contexts receive at once, each on its own channel");
    chip_reset(200.0);
    wait_cycles(4);
    link_up(0);
    no_data_packets();
    for (int n = 0; n < 4; n++) begin
      c = tx_context(n);
      c.enable = 1'b1;
      configure_context(n, c);
    end
    for (int n = 0; n < 4; n++)
      start_tx_stream(n, 4, n * 1900.0 + 300.0);
    wait_cycle_starts(3);
    tx_cycle_check = 1;

    // DBC writes around the round start
    for (int step = 0; step < 8; step++) begin
      boundary = next_boundary();
      wait_until(boundary - 48 * 2 * SPI_HALF_NS - 500.0 + 200.0 * step);
      write_dbc(0, (37 * step + 5) % 256);
      // A write after the round has taken the DBC goes out in the packet after the next cycle start's.
      wait_cycle_starts(2);
      wait_tx_packet(0, $sformatf("DBC step %0d", step));
      expect_reconfigured(0, $sformatf("DBC step %0d", step));
    end

    // settings during the round
    boundary = next_boundary();
    wait_until(boundary + 6000.0);
    c = contexts[1];
    c.sy = 9;
    c.speed = S200;
    c.max_blocks = 6;
    reconfigure(1, 0, c);
    c = contexts[2];
    c.fmt = 6'h20;
    c.fdf = 8'h05;
    reconfigure(2, 3, c);
    c = contexts[3];
    c.sid = 7;
    c.fn = 1;
    c.qpc = 2;
    c.sph = 1'b1;
    c.dbc = 100;
    reconfigure(3, 2, c);
    wait_cycle_starts(3);
    for (int n = 1; n < 4; n++)
      expect_reconfigured(n, "settings while enabled");

    // context 2 disabled during its packet
    wait_cycle_starts(1);
    boundary = next_boundary();
    wait_until(boundary + (tx_last_start[2] - (boundary - CYCLE_NS)) + 1000.0 - 48 * 2 * SPI_HALF_NS);
    disable_grace[2] = 1;
    enable_context(2, 0);
    wait_cycle_starts(2);
    for (int n = 0; n < 32; n++)
      previous[n] = tx_packets[n];
    disable_grace[2] = 0;
    wait_cycle_starts(3);
    if (tx_packets[2] != previous[2])
      fail($sformatf("contexts: context 2 sent %0d packets after it was disabled", tx_packets[2] - previous[2]));
    for (int n = 0; n < 4; n++)
      if (n != 2 && tx_packets[n] < previous[n] + 3)
        fail($sformatf("contexts: context %0d sent %0d packets in three cycles", n, tx_packets[n] - previous[n]));
    if (tx_truncated != 0)
      fail($sformatf("contexts: %0d isochronous packets cut", tx_truncated));

    tx_cycle_check = 0;

    // context 15 disabled with blocks buffered
    // MAX_BLOCKS 1 against a burst of six blocks keeps several of them in the region at the disable.
    c = tx_context(15);
    c.max_blocks = 1;
    c.enable = 1'b1;
    configure_context(15, c);
    start_tx_stream(15, 8, 300.0);
    tx_block_limit[15] = 6;
    wait_cycle_starts(2);
    read_context_status(15, status);
    if (status[31:24] < 2)
      fail($sformatf("contexts: context 15 holds %0d blocks before the disable, expected at least 2",
                     status[31:24]));
    disable_grace[15] = 1;
    enable_context(15, 0);
    wait_cycle_starts(2);
    disable_grace[15] = 0;
    read_context_status(15, status);
    if (status[31:24] != 0)
      fail($sformatf("contexts: context 15 still holds %0d blocks after the disable", status[31:24]));

    // A block left over from before the disable now fails the order check.
    first_new = tx_source_seq[15];
    tx_last_seq[15] = first_new - 1;
    tx_next_dbc[15] = -1;
    previous[15] = tx_blocks[15];
    enable_context(15, 1);
    start_tx_stream(15, 8, 300.0);
    tx_block_limit[15] = 3;
    wait_cycle_starts(5);
    if (tx_last_seq[15] != first_new + 2 || tx_blocks[15] != previous[15] + 3)
      fail($sformatf("contexts: context 15 sent %0d blocks after re-enabling, the last %0d, expected %0d to %0d",
                     tx_blocks[15] - previous[15], tx_last_seq[15], first_new, first_new + 2));
    disable_grace[15] = 1;
    enable_context(15, 0);

    stop_streams();
    wait_cycle_starts(3);
    check_drained("contexts");

    // every context as a receiver
    for (int n = 0; n < 4; n++) begin
      disable_grace[n] = 1;
      enable_context(n, 0);
    end
    wait_cycle_starts(2);
    for (int n = 0; n < 16; n++) begin
      disable_grace[n] = 0;
      c = rx_context(8);
      c.channel = 40 + n;
      c.port = n % 2;
      c.bank = n % 4;
      c.base = (n / 4) * 128;
      c.size = 120;
      c.dbs = 2;
      c.block_period = TICKS_PER_CYCLE / 2;
      c.enable = 1'b1;
      configure_context(n, c);
    end
    for (int n = 0; n < 16; n++) begin
      start_rx_stream(n, 2, 3000 + 40 * n);
      rx_streaming[n] = 1;
    end
    wait_cycle_starts(4);
    wait_cycles(2000);
    check_context_status("contexts");
    stop_streams();
    wait_cycle_starts(3);
    check_drained("contexts");
    for (int n = 0; n < 16; n++)
      if (rx_blocks_out[n] < 6)
        fail($sformatf("contexts: receive context %0d released %0d blocks", n, rx_blocks_out[n]));
    iso_context_cases();
    disable_during_packet();
    stale_round_full_regions();
    stale_round_data_crc(S100);
    stale_round_data_crc(S400);
    drop_after_cip0_write();
    print_traffic("contexts");
  endtask

  // SCAN SHIFT
  // A pattern is shifted into every chain after a flush of zeros, and each output must show it whole after a
  // fixed lag. The lag is found, not assumed, because the chains are stitched only in the layout.
  localparam int SCAN_FLUSH = 6000;
  localparam int SCAN_PATTERN = 64;

  task automatic test_scan();
    bit pattern[8][SCAN_PATTERN];
    bit seen[8][$];
    int lag;
    int index;
    bit match;
    logic [31:0] value;
    int writes;
    real functional_period_ns;
    watchdog_ns = 1000000.0;
    note("scan: test_mode and scan_en shift a pattern through each of the eight chains at 50 MHz");
    note("scan: rst_n with every clock stopped in test mode, then no PHY access until the host asks for one");
    chip_reset(200.0);
    wait_cycles(4);

    // reset in test mode with the clocks stopped
    // One write leaves the PHY access toggle at 1. With the synchronizers bypassed and no clock edge during
    // rst_n, only the asynchronous reset can clear the stages behind it.
    phy_access(1'b1, 5, 8'h5A, value);
    functional_period_ns = core_period_ns;
    phy.scan_mode = 1;
    @(negedge core_clk);
    core_clock_hold = 1;
    #(40.0);
    test_mode = 1'b1;
    #(40.0);
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    #(40.0);
    core_period_ns = 20.0;
    core_clock_hold = 0;
    repeat (64) begin
      @(negedge core_clk);
      if (phy_lreq !== 1'b0) begin
        fail("scan: LREQ driven after rst_n in test mode with no PHY access asked for");
        break;
      end
    end
    @(negedge core_clk);
    core_clock_hold = 1;
    #(40.0);
    test_mode = 1'b0;
    #(40.0);
    core_period_ns = functional_period_ns;
    core_clock_hold = 0;
    phy.scan_mode = 0;

    // next access goes out once
    wait_cycles(8);
    writes = phy.register_writes;
    phy_access(1'b1, 6, 8'hA5, value);
    wait_cycles(64);
    if (phy.register_writes != writes + 1)
      fail($sformatf("scan: one PHY register write after the reset gave %0d on LREQ", phy.register_writes - writes));
    chip_reset(200.0);
    wait_cycles(4);
    for (int chain = 0; chain < 8; chain++)
      for (int bit_index = 0; bit_index < SCAN_PATTERN; bit_index++)
        pattern[chain][bit_index] = bit_index == 0 ? 1'b1 : 1'($urandom_range(1));

    // The clock is held low around each mode change, as the stagger requires.
    phy.scan_mode = 1;
    sink0.scan_mode = 1;
    sink1.scan_mode = 1;
    traffic_unchecked = 1;
    scan_drive = 1;
    @(negedge core_clk);
    core_clock_hold = 1;
    #(40.0);
    test_mode = 1'b1;
    #(40.0);
    scan_en = 1'b1;
    #(40.0);
    core_period_ns = 20.0;
    core_clock_hold = 0;

    for (int cycle = 0; cycle < 2 * SCAN_FLUSH + SCAN_PATTERN; cycle++) begin
      @(negedge core_clk);
      for (int group = 0; group < 4; group++) begin
        seen[2 * group].push_back(sout1_data[group] === 1'b1);
        seen[2 * group + 1].push_back(sout0_data[group] === 1'b1);
      end
      index = cycle - SCAN_FLUSH;
      for (int group = 0; group < 4; group++) begin
        scan_in1[group] = index >= 0 && index < SCAN_PATTERN ? pattern[2 * group][index] : 1'b0;
        scan_in0[group] = index >= 0 && index < SCAN_PATTERN ? pattern[2 * group + 1][index] : 1'b0;
      end
    end

    for (int chain = 0; chain < 8; chain++) begin
      lag = -1;
      for (int offset = 1; offset < SCAN_FLUSH && lag < 0; offset++) begin
        match = 1;
        for (int bit_index = 0; bit_index < SCAN_PATTERN && match; bit_index++)
          if (seen[chain][SCAN_FLUSH + offset + bit_index] != pattern[chain][bit_index])
            match = 0;
        if (match)
          lag = offset;
      end
      if (lag < 0)
        fail($sformatf("scan: chain %0d never shows its pattern", chain));
      else
        note($sformatf("scan: chain %0d shifts its pattern out after %0d cycles", chain, lag));
    end

    @(negedge core_clk);
    core_clock_hold = 1;
    #(40.0);
    scan_en = 1'b0;
    #(40.0);
    test_mode = 1'b0;
    scan_drive = 0;
  endtask

  // RESETS
  task automatic start_small_traffic();
    context_t c;
    link_up(0);
    for (int n = 0; n < 2; n++) begin
      c = tx_context(n * 4);
      c.enable = 1'b1;
      configure_context(n * 4, c);
    end
    for (int n = 8; n < 16; n += 4) begin
      c = rx_context(n);
      c.enable = 1'b1;
      configure_context(n, c);
    end
    start_tx_stream(0, 8, 300.0);
    start_tx_stream(4, 8, 2300.0);
    start_rx_stream(8, 8, 4608);
    start_rx_stream(12, 8, 4700);
    rx_streaming[8] = 1;
    rx_streaming[12] = 1;
  endtask

  task automatic expect_reset_values(string what);
    expect_reg(REG_CONTROL, CONTROL_RESET_VALUE, 32'h0000_033F, {what, ": CONTROL"});
    expect_reg(REG_NODE_ID, 32'h0000_FFC0, '1, {what, ": NODE_ID"});
    expect_reg(REG_IRQ_MASK, 32'h0, '1, {what, ": IRQ_MASK"});
    expect_reg(REG_RX_REQ_STATUS, 32'h0, '1, {what, ": request queue"});
    expect_reg(context_address(0, 0), 32'h0, '1, {what, ": context 0"});
  endtask

  task automatic quadlet_exchange(int label, string what);
    quadlet_t header[$];
    quadlet_t data[$];
    bus_packet packet;
    write_request(CHIP_NODE_ID, label, 0, label, header, data);
    packet = build_async(header, data, FAULT_NONE);
    send_async_packet(packet);
    if (packet.ack_received != ACK_PENDING)
      fail($sformatf("%s: request acknowledged %0d", what, packet.ack_received));
    check_received(0, header, data, what);
  endtask

  task automatic pulse_reset_mid_traffic(real low_ns, string what);
    open_loss_window();
    rst_n = 1'b0;
    bench_flush();
    phy.pending_iso = 0;
    phy.pending_fair = 0;
    phy.pending_pri = 0;
    phy.pending_imm = 0;
    phy.async_queue = {};
    #(low_ns);
    release_reset_with_access(what);
    expect_reset_values(what);
    wait_cycles(50);
    close_loss_window();
    async_from_link = {};
  endtask

  task automatic soft_reset(logic [31:0] bits, string what);
    open_loss_window();
    reg_write(REG_CONTROL, control | bits);
    wait_control_clear(bits, 20000.0, what);
  endtask

  task automatic end_soft_reset_window();
    wait_cycle_starts(2);
    close_loss_window();
  endtask

  task automatic test_resets();
    logic [31:0] value;
    quadlet_t header[$];
    quadlet_t data[$];
    bus_packet packet;
    int previous[32];
    int register_requests;
    watchdog_ns = 5000000.0;
    note("resets: rst_n, link reset, iso reset and spi_cs_n alone in mid-traffic, each followed by an access");
    note("resets: rst_n at its 100 ns minimum swept over a packet crossing, resets together, random start times");
    note("resets: stream ready low while the iso engines are in reset");
    chip_reset(200.0);
    wait_cycles(4);
    start_small_traffic();
    wait_cycle_starts(3);

    // rst_n at a random moment of traffic
    // One PHY read leaves the access toggle at 1, so a synchronizer that kept it through rst_n would show.
    phy_access(0, 2, 0, value);
    register_requests = phy.register_reads + phy.register_writes;
    wait_cycles($urandom_range(6000));
    pulse_reset_mid_traffic(100.0, "rst_n in traffic");
    start_small_traffic();
    wait_cycle_starts(3);
    for (int n = 0; n < 32; n++)
      previous[n] = tx_packets[n] + rx_blocks_out[n];
    wait_cycle_starts(1);
    if (tx_packets[0] + rx_blocks_out[0] == previous[0] || rx_blocks_out[8] == 0)
      fail("traffic did not resume after rst_n");
    if (phy.register_reads + phy.register_writes != register_requests)
      fail("PHY register request sent after rst_n without a host access");
    expect_reg(REG_PHY_ACCESS, 32'h0, 32'hC000_0000, "PHY_ACCESS after rst_n");

    // SPI write while rst_n is low is ignored
    open_loss_window();
    rst_n = 1'b0;
    bench_flush();
    reg_write(REG_IRQ_MASK, 32'h0000_0FFF);
    #(300.0);
    rst_n = 1'b1;
    wait_cycles(2);
    expect_reg(REG_IRQ_MASK, 32'h0, '1, "IRQ_MASK written during rst_n");
    close_loss_window();

    // minimum rst_n swept over the crossing of a received packet
    link_up(0);
    wait_cycle_starts(1);
    for (int offset = 0; offset < 8; offset++) begin
      write_request(CHIP_NODE_ID, offset, 4, 50 + offset, header, data);
      packet = build_async(header, data, FAULT_NONE);
      packet.expect_ack = 0;
      phy.reset_window = 1;
      phy.urgent_queue.push_back(packet);
      wait_done(packet);
      wait_cycles(offset);
      phy.reset_window = 1;
      rst_n = 1'b0;
      bench_flush();
      #(100.0);
      release_reset_with_access($sformatf("rst_n %0d cycles after a packet", offset));
      expect_queue_empty(0, $sformatf("rst_n %0d cycles after a packet", offset));
      phy.pending_imm = 0;
      phy.reset_window = 0;
      link_up(0);
      quadlet_exchange(60 + offset, $sformatf("exchange after rst_n sweep step %0d", offset));
    end

    // rst_n and a cut SPI frame together, then CS alone in the middle of a frame
    fork
      spi.write_cut(REG_IRQ_MASK, 32'h0000_0FFF, 12);
      begin
        #(1400.0);
        rst_n = 1'b0;
        bench_flush();
        #(100.0);
        rst_n = 1'b1;
      end
    join
    expect_reset_values("rst_n with a cut frame");
    link_up(0);
    reg_write(REG_IRQ_MASK, 32'h0000_0003);
    spi.cs_high_ns = 25.0;
    spi.write_cut(REG_IRQ_MASK, 32'h0000_0FFF, 31);
    expect_reg(REG_IRQ_MASK, 32'h0000_0003, '1, "IRQ_MASK after CS cut one bit short");
    spi.cs_high_ns = 50.0;
    reg_write(REG_IRQ_MASK, 32'h0);
    reset_in_spi_burst();

    // iso reset swept against the stream input crossings
    start_small_traffic();
    wait_cycle_starts(2);
    for (int step = 0; step < 8; step++) begin
      #(11.0 * step + 3.0);
      watch_ready();
      soft_reset(CONTROL_ISO_RESET, $sformatf("iso reset step %0d", step));
      ready_watch = 0;
      if (ready_low_longest[0] < 16 * core_period_ns || ready_low_longest[1] < 16 * core_period_ns)
        fail($sformatf("iso reset step %0d: ready low for %0.0f and %0.0f ns only", step, ready_low_longest[0],
                       ready_low_longest[1]));
      #(3000.0);
    end
    end_soft_reset_window();
    for (int n = 0; n < 32; n++)
      previous[n] = tx_packets[n];
    wait_cycle_starts(3);
    if (tx_packets[0] < previous[0] + 2 || tx_packets[4] < previous[4] + 2)
      fail("transmit did not resume after the iso resets");

    // link reset swept against received packets
    for (int step = 0; step < 6; step++) begin
      wait_cycles(37 * step);
      soft_reset(CONTROL_LINK_RESET, $sformatf("link reset step %0d", step));
      #(2000.0);
    end
    end_soft_reset_window();
    quadlet_exchange(70, "exchange after link resets");

    // both soft resets together
    soft_reset(CONTROL_LINK_RESET | CONTROL_ISO_RESET, "link and iso reset together");
    end_soft_reset_window();
    quadlet_exchange(71, "exchange after both soft resets");
    for (int n = 0; n < 32; n++)
      previous[n] = tx_packets[n];
    wait_cycle_starts(3);
    if (tx_packets[0] < previous[0] + 2)
      fail("transmit did not resume after both soft resets");
    stop_streams();
    wait_cycle_starts(3);
    check_drained("resets");
    print_traffic("resets");
    link_reset_in_access();
  endtask

  // SOFT RESETS IN FLIGHT (R12 and the second review cases)
  task automatic test_soft_resets();
    quadlet_t header[$];
    quadlet_t data[$];
    bus_packet packet;
    bus_packet iso;
    context_t c;
    realtime boundary;
    int previous;
    watchdog_ns = 7000000.0;
    note("soft_resets: iso reset during a 64-quadlet block write, the host reads the whole request (R12)");
    note("soft_resets: link reset during a transmitted and during a received isochronous packet");
    note("soft_resets: iso resets over 5 us while an asynchronous request follows an isochronous packet");
    note("soft_resets: iso reset while a packet waits in the FIFO for its grant, no malformed packet");
    chip_reset(200.0);
    wait_cycles(4);
    link_up(0);
    c = rx_context(8);
    c.enable = 1'b1;
    configure_context(8, c);
    c = tx_context(0);
    c.enable = 1'b1;
    c.dbs = 16;
    c.size = 510;
    c.max_blocks = 12;
    configure_context(0, c);
    start_tx_stream(0, 12, 0.0);
    start_rx_stream(8, 8, 4608);
    wait_cycle_starts(3);

    // R12: iso reset lands at three points of a block write that follows an isochronous packet
    for (int step = 0; step < 3; step++) begin
      write_request(CHIP_NODE_ID, step, 64, 80 + step, header, data);
      packet = build_async(header, data, FAULT_NONE);
      rebase_rx_stream(8, 3000);
      iso = build_rx_packet(8, 8, FAULT_NONE);
      open_loss_window();
      fork
        begin
          phy.async_queue.push_back(iso);
          phy.async_queue.push_back(packet);
        end
        begin
          wait_done(iso);
          #(1500.0 * step);
          reg_write(REG_CONTROL, control | CONTROL_ISO_RESET);
        end
      join
      wait_done(packet);
      wait_control_clear(CONTROL_ISO_RESET, 20000.0, "iso reset during a block write");
      if (packet.ack_received != ACK_PENDING)
        fail($sformatf("R12 step %0d: block write acknowledged %0d", step, packet.ack_received));
      check_received(0, header, data, $sformatf("R12 step %0d", step));
      end_soft_reset_window();
    end

    // link reset in the middle of a transmitted isochronous packet of about 16 us
    wait_cycle_starts(1);
    previous = tx_truncated;
    boundary = next_boundary();
    open_loss_window();
    wait_until(boundary + phy.cycle_start_delay_ns + 6000.0 - 2500.0);
    reg_write(REG_CONTROL, control | CONTROL_LINK_RESET);
    wait_control_clear(CONTROL_LINK_RESET, 20000.0, "link reset in a transmitted packet");
    end_soft_reset_window();
    if (tx_truncated == previous)
      note("link reset did not cut a transmitted packet");
    previous = tx_packets[0];
    wait_cycle_starts(3);
    if (tx_packets[0] < previous + 2)
      fail("transmit did not resume after a link reset in a packet");

    // link reset in the middle of a received isochronous packet, sent at S100 to last 28 us
    rebase_rx_stream(8, 3000);
    iso = build_rx_packet(8, 8, FAULT_NONE);
    iso.speed = S100;
    open_loss_window();
    fork
      phy.urgent_queue.push_back(iso);
      begin
        while (phy.urgent_queue.size() != 0)
          @(negedge phy_sysclk);
        #(1000.0);
        reg_write(REG_CONTROL, control | CONTROL_LINK_RESET);
      end
    join
    wait_control_clear(CONTROL_LINK_RESET, 20000.0, "link reset in a received packet");
    end_soft_reset_window();
    quadlet_exchange(90, "exchange after a link reset in a received packet");

    // iso resets over 5 us while an asynchronous request follows an isochronous packet
    for (int step = 0; step < 4; step++) begin
      write_request(CHIP_NODE_ID, 40 + step, 8, 100 + step, header, data);
      packet = build_async(header, data, FAULT_NONE);
      rebase_rx_stream(8, 3000);
      iso = build_rx_packet(8, 8, FAULT_NONE);
      open_loss_window();
      fork
        begin
          for (int repeat_index = 0; repeat_index < 3; repeat_index++)
            reg_write(REG_CONTROL, control | CONTROL_ISO_RESET);
        end
        begin
          #(400.0 + 1200.0 * step);
          phy.urgent_queue.push_back(iso);
          phy.urgent_queue.push_back(packet);
        end
      join
      wait_done(packet);
      wait_control_clear(CONTROL_ISO_RESET, 20000.0, "repeated iso resets");
      if (packet.ack_received != ACK_PENDING)
        fail($sformatf("iso resets step %0d: request acknowledged %0d", step, packet.ack_received));
      check_received(0, header, data, $sformatf("request behind an isochronous packet, step %0d", step));
      end_soft_reset_window();
    end
    stop_streams();
    wait_cycle_starts(3);
    check_drained("soft_resets");
    iso_reset_waiting_packet(2400.0);
    both_resets_waiting_round();
    iso_reset_output_block();
    print_traffic("soft_resets");
  endtask

  `include "tests_phy_access.svh"
  `include "tests_link_tx.svh"
  `include "tests_iso.svh"
  `include "tests_receive.svh"
