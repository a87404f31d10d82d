module phy_model
  import piombino_bench::*;
(
  output logic       sysclk,
  inout  wire  [1:0] ctl,
  inout  wire  [7:0] d,
  input  wire        lreq,
  input  wire        lps,
  output logic       linkon
);

  localparam int ISO_GAP = 6;
  localparam int SUBACTION_GAP = 24;
  localparam int ARB_RESET_GAP = 48;
  localparam int ACK_GAP = 3;
  localparam int ACK_WAIT = 256;
  localparam int GRANT_WAIT = 24;
  localparam int HOLD_LIMIT = 256;
  localparam int PACKET_LIMIT = 40000;

  // SETTINGS
  bit master_enable = 1;               // bench sends the cycle starts
  real cycle_start_delay_ns = 1000.0;
  int cycle_start_speed = S100;
  int skip_cycle_starts = 0;
  bit bad_cycle_start_crc = 0;         // next cycle start goes out with a wrong header CRC
  bit cycle_start_on_write = 0;        // hold the next cycle start until a WrReg start bit
  bit stop_on_lps = 0;
  bit reset_window = 0;                // truncated transfers are expected
  bit verbose = 0;
  bit scan_mode = 0;                   // the chip is in test mode, so its PHY pads carry no protocol
  bit fair_hold = 0;                   // FairReq held but not granted
  int ack_script[$];
  bit hold_arb_reset_gap = 0;          // no arbitration reset gap status of its own
  bit gap_status_before_cycle_start = 0; // next cycle start follows an arbitration reset gap status
  bit iso_grants_withheld = 0;         // hold every IsoReq without a grant
  int iso_grants_in_request = 0;       // grants of the held IsoReq given in the next LREQ transfer
  bit grant_logging = 0;

  int errors = 0;

  // LOGS
  bus_packet from_link[$];
  bus_packet iso_queue[$];
  bus_packet async_queue[$];
  bus_packet urgent_queue[$];

  typedef struct {
    int kind;
    int speed;
    int address;
    int data;
    longint start_cycle;
    realtime start_time;
  } request_t;

  request_t request_log[$];
  bus_packet grant_log[$];
  logic [15:0] last_status_word;
  longint last_status_cycle = -1;
  bit iso_held = 0;
  int iso_held_speed;
  int r3_latency[$];
  int r3_speed[$];
  real share_log[$];
  realtime share_start[$];
  logic [7:0] registers[16];
  int register_writes = 0;
  int register_reads = 0;
  event cycle_start_done;
  event packet_done;
  event link_data_start;               // first data cycle after a grant
  bus_packet link_packet;              // packet of the latest grant, filled as its bytes arrive
  longint cycle_starts_sent = 0;
  longint cycle_starts_received = 0;
  realtime last_cycle_start_end;

  // CLOCK
  bit clock_enable = 1;
  longint cycle = 0;

  initial sysclk = 1'b0;

  always begin
    #(SYSCLK_LOW_NS);
    if (clock_enable)
      sysclk = 1'b1;
    #(SYSCLK_HIGH_NS);
    sysclk = 1'b0;
  end

  always @(posedge sysclk)
    cycle = cycle + 1;

  initial begin
    forever begin
      @(negedge lps);
      #1000;
      if (stop_on_lps && lps !== 1'b1) begin
        clock_enable = 0;
        wait (lps === 1'b1);
        #200;
        clock_enable = 1;
      end
    end
  end

  initial linkon = 1'b0;

  task automatic pulse_linkon(real width_ns);
    linkon = 1'b1;
    #(width_ns);
    linkon = 1'b0;
  endtask

  function automatic void fail(string message);
    if (scan_mode)
      return;
    errors++;
    $display("BENCH FAIL: phy model at %0.0f ns: %s", $realtime, message);
  endfunction

  // BUS DRIVERS
  logic [1:0] ctl_drive = 2'b00;
  logic [7:0] d_drive = 8'h00;
  bit phy_drives = 1;

  assign ctl = phy_drives ? ctl_drive : 2'bzz;
  assign d = phy_drives ? d_drive : 8'hzz;

  task automatic next_cycle();
    @(negedge sysclk);
  endtask

  function automatic logic [7:0] speed_code(int speed);
    case (speed)
      S200: return 8'h40;
      S400: return 8'h50;
      default: return 8'h00;
    endcase
  endfunction

  function automatic int lreq_speed(int code);
    case (code)
      3'b010: return S200;
      3'b100: return S400;
      default: return S100;
    endcase
  endfunction

  // LREQ RECEIVER
  int lreq_count = 0;
  bit armed = 0;                       // set once the chip reset has acted
  int lreq_length = 8;
  logic [16:0] lreq_bits;
  longint lreq_start_cycle;
  realtime lreq_start_time;
  bit pending_imm = 0;
  bit pending_iso = 0;
  bit pending_pri = 0;
  bit pending_fair = 0;
  int imm_speed;
  int iso_speed;
  int pri_speed;
  int fair_speed;
  logic [15:0] status_queue[$];
  bit write_seen = 0;
  bit first_iso_after_cycle_start = 0;
  longint cycle_start_last_byte = 0;
  longint cycle_start_first_data = -1;
  longint cycle_start_window_end = -1;
  int cycle_start_measure_speed = S100;

  // In test mode the chains shift through the LREQ output register, so the pad is not decoded there.
  always @(negedge sysclk) begin
    if (!armed || scan_mode) begin
      lreq_count = 0;
    end else if (lreq_count == 0) begin
      if (lreq === 1'b1) begin
        lreq_count = 1;
        lreq_bits = 17'd1;
        lreq_start_cycle = cycle;
        lreq_start_time = $realtime;
      end
    end else begin
      lreq_bits = {lreq_bits[15:0], lreq === 1'b1};
      lreq_count++;
      if (lreq_count == 4) begin
        case (lreq_bits[2:0])
          3'b100: lreq_length = 9;
          3'b101: lreq_length = 17;
          3'b000, 3'b001, 3'b010, 3'b011: lreq_length = 8;
          default: begin
            fail($sformatf("LREQ with unknown type %03b", lreq_bits[2:0]));
            lreq_length = 8;
          end
        endcase
        if (lreq_bits[2:0] == 3'b101)
          write_seen = 1;
      end
      if (lreq_count == lreq_length) begin
        decode_request();
        lreq_count = 0;
      end
    end
  end

  function automatic void decode_request();
    request_t request;
    request.start_cycle = lreq_start_cycle;
    request.start_time = lreq_start_time;
    request.address = 0;
    request.data = 0;
    request.speed = S100;
    if (lreq_bits[0] !== 1'b0)
      fail("LREQ stop bit is not 0");
    if (lreq_length == 8) begin
      request.kind = int'(lreq_bits[6:4]);
      request.speed = lreq_speed(int'(lreq_bits[3:1]));
      case (request.kind)
        REQ_IMM: begin
          pending_imm = 1;
          imm_speed = request.speed;
        end
        REQ_ISO: begin
          if (awaiting_cycle_start && !iso_period && !reset_window)
            fail("IsoReq between a cycle boundary and its cycle start");
          pending_iso = 1;
          iso_speed = request.speed;
          if (first_iso_after_cycle_start) begin
            first_iso_after_cycle_start = 0;
            r3_latency.push_back(int'(lreq_start_cycle - cycle_start_last_byte));
            r3_speed.push_back(cycle_start_measure_speed);
          end
        end
        REQ_PRI: begin
          pending_pri = 1;
          pri_speed = request.speed;
        end
        default: begin
          pending_fair = 1;
          fair_speed = request.speed;
        end
      endcase
    end else if (lreq_length == 9) begin
      request.kind = REQ_READ;
      request.address = int'(lreq_bits[4:1]);
      status_queue.push_back({4'b0000, 4'(request.address), registers[request.address]});
      register_reads++;
    end else begin
      request.kind = REQ_WRITE;
      request.address = int'(lreq_bits[12:9]);
      request.data = int'(lreq_bits[8:1]);
      registers[request.address] = lreq_bits[8:1];
      register_writes++;
    end
    if (request.kind inside {REQ_READ, REQ_WRITE, REQ_PRI, REQ_FAIR}
        && cycle_start_first_data >= 0
        && lreq_start_cycle >= cycle_start_first_data
        && (cycle_start_window_end < 0 || lreq_start_cycle <= cycle_start_window_end))
      fail($sformatf("LREQ type %0d started inside a received cycle start", request.kind));
    request_log.push_back(request);
    if (verbose)
      $display("[%0.0f ns] phy: LREQ type %0d speed %0d address %0d data %02h started at cycle %0d", $realtime,
               request.kind, request.speed, request.address, request.data, request.start_cycle);
  endfunction

  // TRANSMIT TO LINK
  task automatic drive_packet(bus_packet packet, bit cycle_start);
    int bits_per_cycle;
    octet_t value;
    packet.start_time = $realtime;
    packet.first_cycle = cycle;
    for (int index = 0; index < packet.data_on; index++) begin
      ctl_drive = 2'b10;
      d_drive = 8'hFF;
      next_cycle();
    end
    ctl_drive = 2'b10;
    d_drive = speed_code(packet.speed);
    next_cycle();
    bits_per_cycle = packet.speed == S400 ? 8 : packet.speed == S200 ? 4 : 2;
    if (cycle_start)
      cycle_start_first_data = cycle;
    foreach (packet.bytes[index]) begin
      value = packet.bytes[index];
      for (int shift = 0; shift < 8; shift += bits_per_cycle) begin
        ctl_drive = 2'b10;
        d_drive = (value << shift) & (8'hFF << (8 - bits_per_cycle));
        packet.last_cycle = cycle;
        next_cycle();
      end
    end
    ctl_drive = 2'b00;
    d_drive = 8'h00;
    packet.end_time = $realtime;
    if (verbose)
      $display("[%0.0f ns] phy: sent %0d bytes at speed %0d, first quadlet %08h", $realtime, packet.bytes.size(),
               packet.speed, packet.quadlet(0));
  endtask

  task automatic send_status(logic [15:0] word);
    for (int index = 0; index < 8; index++) begin
      ctl_drive = 2'b01;
      d_drive = {word[15 - 2 * index -: 2], 6'b0};
      next_cycle();
    end
    last_status_word = word;
    last_status_cycle = cycle - 1;
    ctl_drive = 2'b00;
    d_drive = 8'h00;
  endtask

  task automatic send_ack(int code, int speed);
    bus_packet ack;
    ack = new();
    ack.speed = speed;
    ack.bytes.push_back({4'(code), ~4'(code)});
    drive_packet(ack, 0);
  endtask

  // RECEIVE FROM LINK
  task automatic grant(int kind, int speed, output bus_packet packet);
    int waited;
    int held;
    int bits_per_cycle;
    int bit_count;
    logic [7:0] assembly;
    bit receiving;
    packet = new();
    packet.speed = speed;
    packet.request = kind;
    link_packet = packet;
    if (verbose)
      $display("[%0.0f ns] phy: grant for request type %0d", $realtime, kind);
    bits_per_cycle = speed == S400 ? 8 : speed == S200 ? 4 : 2;
    ctl_drive = 2'b11;
    d_drive = 8'h00;
    next_cycle();
    phy_drives = 0;
    waited = 0;
    held = 0;
    bit_count = 0;
    receiving = 0;
    assembly = 8'h00;
    packet.start_time = $realtime;
    forever begin
      next_cycle();
      if (!receiving) begin
        if (ctl === 2'b10) begin
          receiving = 1;
          packet.first_cycle = cycle;
          ->link_data_start;
        end else if (ctl === 2'b01) begin
          held++;
          if (held > HOLD_LIMIT) begin
            fail("link holds the bus too long");
            break;
          end
          continue;
        end else begin
          waited++;
          if (held > 0 || waited > GRANT_WAIT) begin
            packet.truncated = 1;
            if (!reset_window)
              fail($sformatf("link did not transmit after a grant of type %0d", kind));
            break;
          end
          continue;
        end
      end
      if (ctl !== 2'b10) begin
        packet.last_cycle = cycle - 1;
        break;
      end
      for (int shift = 0; shift < bits_per_cycle; shift++) begin
        assembly = {assembly[6:0], d[7 - shift] === 1'b1};
        bit_count++;
        if (bit_count == 8) begin
          packet.bytes.push_back(assembly);
          bit_count = 0;
        end
      end
      if (packet.bytes.size() > PACKET_LIMIT) begin
        fail("link transmission does not end");
        break;
      end
    end
    if (bit_count != 0)
      packet.truncated = 1;
    packet.end_time = $realtime;
    next_cycle();
    phy_drives = 1;
    ctl_drive = 2'b00;
    d_drive = 8'h00;
    packet.done = 1;
    ->packet_done;
    if (verbose)
      $display("[%0.0f ns] phy: received %0d bytes%s, first quadlet %08h", $realtime, packet.bytes.size(),
               packet.truncated ? " (cut)" : "", packet.quadlet(0));
  endtask

  // ARBITRATION
  int idle = 0;
  bit iso_period = 0;
  bit subaction_status_sent = 1;
  bit arbitration_status_sent = 1;
  bit cycle_start_pending = 0;
  bit awaiting_cycle_start = 0;
  realtime cycle_start_due;
  longint last_cycle_number = -1;
  realtime iso_period_start;
  realtime last_iso_end;
  bit cycle_open = 0;

  function automatic bit ack_expected(bus_packet packet);
    int code;
    code = packet.tcode();
    if (packet.bytes.size() < 12)
      return 0;
    if (code == 4'hA || code == 4'h8 || code == 4'hE)
      return 0;
    return packet.destination() != int'(BROADCAST_ID);
  endfunction

  function automatic int default_ack(bus_packet packet);
    int code;
    code = packet.tcode();
    if (code inside {4'h2, 4'h6, 4'h7, 4'hB})
      return ACK_COMPLETE;
    return ACK_PENDING;
  endfunction

  task automatic close_cycle();
    if (cycle_open && last_iso_end > iso_period_start) begin
      share_log.push_back(100.0 * (last_iso_end - iso_period_start) / CYCLE_NS);
      share_start.push_back(iso_period_start);
    end
    cycle_open = 0;
  endtask

  task automatic open_cycle(bit measure_r3, int speed);
    close_cycle();
    cycle_open = 1;
    iso_period = 1;
    iso_period_start = $realtime;
    last_iso_end = $realtime;
    last_cycle_start_end = $realtime;
    first_iso_after_cycle_start = measure_r3;
    cycle_start_measure_speed = speed;
    ->cycle_start_done;
  endtask

  task automatic handle_from_link(bus_packet packet);
    int code;
    if (grant_logging)
      grant_log.push_back(packet);
    idle = 0;
    subaction_status_sent = 0;
    arbitration_status_sent = 0;
    from_link.push_back(packet);
    if (packet.truncated || packet.bytes.size() < 4)
      return;
    if (packet.tcode() == 4'hA)
      last_iso_end = $realtime;
    if (packet.tcode() == 4'h8 && packet.bytes.size() == 20) begin
      cycle_starts_received++;
      open_cycle(0, packet.speed);
      return;
    end
    if (ack_expected(packet)) begin
      code = ack_script.size() > 0 ? ack_script.pop_front() : default_ack(packet);
      packet.ack_sent = code;
      if (code != ACK_NONE) begin
        repeat (ACK_GAP) next_cycle();
        send_ack(code, packet.speed);
      end
    end
  endtask

  task automatic send_to_link(bus_packet packet);
    int waited;
    bus_packet ack;
    bit cycle_start;
    cycle_start = packet.tcode() == 4'h8 && packet.bytes.size() == 20;
    drive_packet(packet, 0);
    idle = 0;
    subaction_status_sent = 0;
    arbitration_status_sent = 0;
    if (packet.tcode() == 4'hA)
      last_iso_end = $realtime;
    if (!packet.expect_ack) begin
      packet.done = 1;
      ->packet_done;
      return;
    end
    waited = 0;
    while (!pending_imm && waited < ACK_WAIT) begin
      next_cycle();
      waited++;
    end
    if (pending_imm) begin
      while (lreq_count != 0)
        next_cycle();
      pending_imm = 0;
      grant(REQ_IMM, imm_speed, ack);
      if (ack.bytes.size() == 1 && ack.bytes[0][7:4] == ~ack.bytes[0][3:0])
        packet.ack_received = int'(ack.bytes[0][7:4]);
      else if (!reset_window)
        fail($sformatf("malformed acknowledge of %0d bytes", ack.bytes.size()));
      idle = 0;
    end
    packet.done = 1;
    ->packet_done;
  endtask

  task automatic send_cycle_start();
    bus_packet packet;
    logic [31:0] header[$];
    longint now_ticks;
    packet = new();
    packet.speed = cycle_start_speed;
    now_ticks = ticks_at($realtime);
    header = '{32'hFFFF_0080, {BENCH_NODE_ID, 16'hFFFF}, 32'hF000_0200, cycle_time_of_ticks(now_ticks)};
    foreach (header[index])
      packet.add_quadlet(header[index]);
    awaiting_cycle_start = 0;

    // The link takes no cycle from a start with a wrong CRC, so the cycle is closed as a skipped one.
    if (bad_cycle_start_crc) begin
      bad_cycle_start_crc = 0;
      packet.add_quadlet(~crc_of(header));
      drive_packet(packet, 0);
      packet.done = 1;
      ->packet_done;
      idle = 0;
      subaction_status_sent = 0;
      arbitration_status_sent = 0;
      close_cycle();
      iso_period = 0;
      return;
    end

    packet.add_quadlet(crc_of(header));
    cycle_start_window_end = -1;
    drive_packet(packet, 1);
    cycle_start_window_end = packet.last_cycle;
    cycle_start_last_byte = packet.last_cycle;
    packet.done = 1;
    ->packet_done;
    cycle_starts_sent++;
    idle = 0;
    subaction_status_sent = 0;
    arbitration_status_sent = 0;
    open_cycle(1, packet.speed);
  endtask

  initial begin
    bus_packet packet;
    longint cycle_number;
    verbose = $test$plusargs("verbose");
    for (int index = 0; index < 16; index++)
      registers[index] = 8'(index * 17);
    forever begin
      next_cycle();
      idle++;

      // cycle boundary
      cycle_number = cycle_number_of_ticks(ticks_at($realtime));
      if (cycle_number != last_cycle_number) begin
        last_cycle_number = cycle_number;
        if (master_enable) begin
          if (skip_cycle_starts > 0) begin
            skip_cycle_starts--;
            close_cycle();
            iso_period = 0;
          end else begin
            cycle_start_pending = 1;
            awaiting_cycle_start = 1;
            cycle_start_due = $realtime + cycle_start_delay_ns;
          end
        end
      end

      // A withheld IsoReq is granted while the next request is on LREQ, as a PHY that holds the older one.
      if (pending_iso && (iso_grants_withheld || iso_grants_in_request > 0)) begin
        pending_iso = 0;
        iso_held = 1;
        iso_held_speed = iso_speed;
      end
      if (iso_held && iso_grants_in_request > 0 && lreq_count == 4 && idle >= 2) begin
        iso_held = 0;
        iso_grants_in_request--;
        grant(REQ_ISO, iso_held_speed, packet);
        handle_from_link(packet);
        continue;
      end

      // status answers
      if (status_queue.size() > 0 && idle >= 2) begin
        send_status(status_queue.pop_front());
        continue;
      end

      // cycle start, held for a register write when asked
      if (cycle_start_pending && idle >= 2) begin
        if (cycle_start_on_write ? (write_seen || $realtime > cycle_start_due + 20000.0)
                                 : $realtime >= cycle_start_due) begin
          if (cycle_start_on_write && !write_seen)
            fail("no PHY register write arrived before the held cycle start");
          cycle_start_on_write = 0;
          cycle_start_pending = 0;
          if (gap_status_before_cycle_start) begin
            gap_status_before_cycle_start = 0;
            send_status(16'hC000);
            next_cycle();
          end
          send_cycle_start();
          continue;
        end
      end

      // packets that go at the next idle cycle
      if (urgent_queue.size() > 0 && idle >= 2) begin
        packet = urgent_queue.pop_front();
        send_to_link(packet);
        continue;
      end

      // stray immediate request
      if (pending_imm && lreq_count == 0) begin
        pending_imm = 0;
        grant(REQ_IMM, imm_speed, packet);
        if (!reset_window)
          fail("immediate request without a packet to acknowledge");
        handle_from_link(packet);
        continue;
      end

      if (iso_period) begin
        if (idle >= ISO_GAP) begin
          if (pending_iso && lreq_count == 0) begin
            pending_iso = 0;
            grant(REQ_ISO, iso_speed, packet);
            handle_from_link(packet);
            continue;
          end
          if (lreq_count != 0)
            continue;
          if (iso_queue.size() > 0) begin
            packet = iso_queue.pop_front();
            send_to_link(packet);
            continue;
          end
          if (idle >= SUBACTION_GAP)
            iso_period = 0;
        end
        continue;
      end

      // asynchronous period
      if (hold_arb_reset_gap)
        arbitration_status_sent = 1;
      if (idle >= SUBACTION_GAP && !subaction_status_sent) begin
        subaction_status_sent = 1;
        send_status(16'h4000);
        continue;
      end
      if (idle >= ARB_RESET_GAP && !arbitration_status_sent) begin
        arbitration_status_sent = 1;
        send_status(16'hC000);
        continue;
      end
      if (idle >= SUBACTION_GAP && lreq_count == 0) begin
        if (pending_iso) begin
          pending_iso = 0;
          grant(REQ_ISO, iso_speed, packet);
          handle_from_link(packet);
        end else if (pending_pri) begin
          pending_pri = 0;
          grant(REQ_PRI, pri_speed, packet);
          handle_from_link(packet);
        end else if (pending_fair && !fair_hold) begin
          pending_fair = 0;
          grant(REQ_FAIR, fair_speed, packet);
          handle_from_link(packet);
        end else if (async_queue.size() > 0) begin
          packet = async_queue.pop_front();
          send_to_link(packet);
        end
      end
    end
  end

  task automatic report_bus_reset();
    status_queue.push_back(16'h2000);
  endtask

  // STATUS TIMED TO A TRANSFER
  // The status starts at the edge where the PHY samples the given bit of the next LREQ transfer (bit 1 is the
  // start bit). A bus reset status drops the transfer in flight, every bit sampled while it is sent and the held
  // requests, so a 1 that the link sends after the status is read as a new start bit.
  longint status_end_cycle;

  task automatic status_at_transfer_bit(logic [15:0] word, int bit_index);
    bit started;
    started = 0;
    forever begin
      @(negedge sysclk);
      #0.1;
      if (lreq_count == 1)
        started = 1;
      if (started && lreq_count == bit_index)
        break;
    end

    // keeps the main loop off the bus until the status has ended
    idle = -12;
    fork
      send_status(word);
      if (word[13]) begin
        repeat (7) @(negedge sysclk);
        #0.1;
        lreq_count = 0;
        pending_iso = 0;
        pending_pri = 0;
        pending_fair = 0;
      end
    join
    status_end_cycle = cycle;
  endtask

endmodule
